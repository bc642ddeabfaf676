# ----------------------------------------------------------------------------
# write_netlist.tcl   Final netlist, with and without supplies
# ----------------------------------------------------------------------------

source [file dirname [info script]]/views.tcl
read_db [input_file VIEWS_DB]

# Physical-only cells: taps, fill and decaps, which have only supply pins
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_cells [$master getName]
        }
    }
}

# The logic netlist leaves them out, as simulation and timing at the top expect
set netlist_file [output_file VIEWS_NETLIST]
write_verilog -remove_cells $physical_cells $netlist_file
check_output $netlist_file "^module $design_top" {^endmodule}

# The supply netlist keeps every instance and its VDD and VSS pins
set power_netlist_file [output_file VIEWS_POWER_NETLIST]
write_verilog -include_pwr_gnd $power_netlist_file
check_output $power_netlist_file "^module $design_top" {\.VDD\(VDD\)} {\.VSS\(VSS\)} {^endmodule}
