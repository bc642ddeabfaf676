# ----------------------------------------------------------------------------
# route.tcl   Detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# Detailed routing is most of the run time and runs alone, so it takes every
# core but one of the 15-core build machine
set threads 14
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_3_grt.odb
source [file dirname [info script]]/restrictions.tcl
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc

if {![grt::have_routes]} {
    error "route.tcl: 6_3_grt.odb holds no global routes"
}

# ============================================================================
# Detailed routing
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

if {![design_is_routed]} {
    error "route.tcl: nets are left unrouted"
}

# ============================================================================
# Checkpoint
# ============================================================================

tee -file $report_dir/route_area.txt -quiet {report_design_area}
write_db $flow_dir/6_4_route.odb
