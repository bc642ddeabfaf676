# ----------------------------------------------------------------------------
# power_sources.tcl   Supply feed points on the M9 straps
# ----------------------------------------------------------------------------

# Each rail is fed by bumps on a 50 um grid, the two rails offset by 25 um in x.
# A feed point lands on the M9 strap of its net nearest the bump.
read_db $::env(SOURCES_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch  50.0
set starts {VDD {25.0 25.0} VSS {50.0 25.0}}

set lines {}
lappend lines "# ----------------------------------------------------------------------------"
lappend lines "# ember_cp.power.toml   Supply feed points, written by flow/power_sources.tcl"
lappend lines "# ----------------------------------------------------------------------------"
lappend lines ""
lappend lines "\[power\]"
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} {
        error "power_sources.tcl: $net_name has no M9 strap"
    }
    lassign [dict get $starts $net_name] start_x start_y
    set points {}
    for {set x $start_x} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $start_y} {$y < $height} {set y [expr {$y + $pitch}]} {
            set best {}
            foreach strap $straps {
                lassign $strap strap_x low high
                if {![llength $best] || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $strap_x [expr {min(max($y, $low + 1.0), $high - 1.0)}]]
                }
            }
            lappend points [format {["M9", %.3f, %.3f]} {*}$best]
        }
    }
    lappend lines "sources.$net_name = \["
    foreach point $points {
        lappend lines "    $point,"
    }
    lappend lines "\]"
    puts "power_sources.tcl: $net_name fed at [llength $points] points"
}

set handle [open $::env(SOURCES_OUT) w]
puts $handle [join $lines "\n"]
close $handle
