# ----------------------------------------------------------------------------
# grt.tcl   Global routing, repair on routed estimates and antennas
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_2_repair.odb
source [file dirname [info script]]/restrictions.tcl
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc

# ============================================================================
# Layers and capacity
# ============================================================================

# M2 carries most pin access, so it keeps more room for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3-M7 0.25

# ============================================================================
# Global routing
# ============================================================================

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Port budgets against sign-off's reference registers, on the routed clock
# nets (flow/port_reference.tcl and the repair stage)
source [file dirname [info script]]/port_reference.tcl
file delete -force $report_dir/grt_port_reference.txt
align_port_references $report_dir/grt_session.sdc $report_dir/grt_port_reference.txt
tee -file $report_dir/grt_before_repair.txt -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/grt_before_repair.txt -append -quiet {report_worst_slack -min -digits 1}
tee -file $report_dir/grt_before_repair.txt -append -quiet {report_tns -max -digits 1}
tee -file $report_dir/grt_before_repair.txt -append -quiet {report_tns -min -digits 1}

# ============================================================================
# Repair on routed estimates
# ============================================================================

# With 20 ps of hold margin, repair worked on 10,378 endpoints for over 20
# minutes without finishing its first pass; what the routed wires take from
# hold is left to the ECO
set setup_margin_ps 5
set hold_margin_ps  5

global_route -start_incremental
# 10% inside the slew and capacitance limits: on the extracted wires of the
# last layout 14 pins stood up to 9% over the slow corner's slew limit
# (runs/route_r5.rst, section 4)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# A second round on the routes of the first, which moved hold by up to 75 ps.
# Its clock gate with 221 ps of output slew is left to the ECO: swapping its
# master here stopped the stage with EST-0104 (inconsistent parasitics state),
# before and inside incremental routing alike.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_ps
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ============================================================================
# Antennas
# ============================================================================

# The kit has no diode cell, so the router's layer changes are the repair
check_antennas -report_file $report_dir/grt_antennas.txt

# ============================================================================
# Filler and decap
# ============================================================================

# Decap goes first, in the widest gaps, and filler closes the rest. Both are
# placed before detailed routing, since cells added after it can break spacing
# to the wires. A gap takes the threshold implant of its neighbours, so every
# flavour's cells are offered; fill counts toward no threshold share.
set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports and checkpoint
# ============================================================================

tee -file $report_dir/grt_timing.txt -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/grt_timing.txt -append -quiet {report_worst_slack -min -digits 1}
tee -file $report_dir/grt_timing.txt -append -quiet {report_tns -max -digits 1}
tee -file $report_dir/grt_timing.txt -append -quiet {report_tns -min -digits 1}
tee -file $report_dir/grt_area.txt -quiet {report_design_area}
tee -file $report_dir/grt_worst.txt -quiet {
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/grt_worst.txt -append -quiet {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/grt_worst.txt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $flow_dir/6_3_grt.odb
