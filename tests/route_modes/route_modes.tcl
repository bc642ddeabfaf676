# ----------------------------------------------------------------------------
# route_modes.tcl   Which kept wires each detailed-routing mode changes
# ----------------------------------------------------------------------------
#
# Reads a routed database, destroys the wires of ten signal nets spread over
# it, and routes them again: with the router's stock schedule (MODE=stock),
# or with one pass in rip-up mode MODE (0 to 4) and nothing after it. Writes
# the DEF before and after, and the names of the ten nets, to OUT_DIR, for
# wire_diff.py. Each mode needs a session of its own, since a single-step
# routing session ends with its last pass.

set block_db $::env(ROUTED_DB)
set mode     $::env(MODE)
set out_dir  $::env(OUT_DIR)

read_db $block_db
set_thread_count 2
set block [ord::get_db_block]

# Every seventeenth routed signal net from the fourth, ten in all; clock nets
# keep their wires
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    lappend candidates $net
}
if {[llength $candidates] < 3 + 9 * 17 + 1} {
    error "route_modes.tcl: only [llength $candidates] routed signal nets in $block_db"
}
set handle [open $out_dir/destroyed.txt w]
for {set i 0} {$i < 10} {incr i} {
    set net [lindex $candidates [expr {3 + $i * 17}]]
    puts $handle [$net getName]
    odb::dbWire_destroy [$net getWire]
}
close $handle
write_def $out_dir/before.def

set_routing_layers -signal M2-M7
if {$mode eq "stock"} {
    detailed_route -droute_end_iter 64 -verbose 1
} else {
    # Worker size, offset, maze iterations, costs of a violation, a marker and
    # a fixed shape, marker decay, rip-up mode, whether to follow the guides
    detailed_route -single_step_dr -verbose 1
    drt::step_dr 7 0 3 8 32 8 0.95 $mode true
    puts "route_modes: mode $mode, [drt::detailed_route_num_drvs] violations after the pass"
    drt::step_end
}
write_def $out_dir/after.def
