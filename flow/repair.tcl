# ----------------------------------------------------------------------------
# repair.tcl   Setup and hold repair at SS and FF after the tree
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_1_cts.odb
source [file dirname [info script]]/restrictions.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the mean register arrival, which the SDC finds
# once the tree is built
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc
estimate_parasitics -placement

# Input hold and output budgets as strict as sign-off's one-corner sessions
# read them (flow/port_reference.tcl). Without this the stage repaired input
# hold against a reference register up to 23.7 ps later than sign-off's, and
# 407 of the 420 hold misses on R9's routed wires were inputs from ports.
source [file dirname [info script]]/port_reference.tcl
file delete -force $report_dir/repair_port_reference.txt
align_port_references $report_dir/repair_session.sdc $report_dir/repair_port_reference.txt

# ============================================================================
# Repair
# ============================================================================

set setup_margin_ps 10
set hold_margin_ps  5
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 25
repair_timing -setup -setup_margin 0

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

set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match "hold*" [$inst getName]]} {
        incr hold_buffers
    }
}
set handle [open $report_dir/repair_timing.txt w]
puts $handle [format "%-24s %10d" "hold buffers" $hold_buffers]
close $handle
tee -file $report_dir/repair_timing.txt -append -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/repair_timing.txt -append -quiet {report_worst_slack -min -digits 1}
tee -file $report_dir/repair_timing.txt -append -quiet {report_tns -max -digits 1}
tee -file $report_dir/repair_timing.txt -append -quiet {report_tns -min -digits 1}
tee -file $report_dir/repair_area.txt -quiet {report_design_area}
tee -file $report_dir/repair_worst.txt -quiet {
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/repair_worst.txt -append -quiet {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/repair_worst.txt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $flow_dir/6_2_repair.odb
