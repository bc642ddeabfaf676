# ----------------------------------------------------------------------------
# place.tcl   Timing-driven placement and repair at the slow corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/4_scan.odb
source [file dirname [info script]]/restrictions.tcl
read_sdc constraints/ember_cp.func.sdc

# ============================================================================
# Global placement
# ============================================================================

# Every port that switches gets its own buffer beside the pin
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# Each tie output gets its own cell beside its loads
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# ============================================================================
# Repair at SS
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
global_connect

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports and checkpoint
# ============================================================================

set handle [open $report_dir/place_timing.txt w]
puts $handle [format "%-12s %10.1f ps" "wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-12s %10.1f ps" "tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
tee -file $report_dir/place_area.txt -quiet {report_design_area}
tee -file $report_dir/place_worst.txt -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/place_worst.txt -append -quiet {report_tns -digits 1}
tee -file $report_dir/place_worst.txt -append -quiet {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}
tee -file $report_dir/place_worst.txt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $flow_dir/5_place.odb
