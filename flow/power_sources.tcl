# ----------------------------------------------------------------------------
# power_sources.tcl   Supply feed points on the M9 straps
# ----------------------------------------------------------------------------

# Each rail is fed by bumps on a 50 um grid, the two rails offset by 25 um in x.
# A bump lands on a 16 um square pad above M9, which joins every M9 strap of its
# net under it, so each such strap is fed along its centre line inside the pad.
# Sign-off draws each point as a 1.6 um square, and points 2 um apart keep those
# squares inside the pad. A pad over no strap of its net falls back to one point
# on the nearest strap.
read_db $::env(SOURCES_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch  50.0
set starts {VDD {25.0 25.0} VSS {50.0 25.0}}
set pad    16.0
set step   2.0
set half   0.8

set lines {}
lappend lines "# ----------------------------------------------------------------------------"
lappend lines "# ember_cp.power.toml   Supply feed points, written by flow/power_sources.tcl"
lappend lines "# ----------------------------------------------------------------------------"
lappend lines ""
lappend lines "\[power\]"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "power_sources.tcl: no net $net_name in $::env(SOURCES_DB)"
    }

    # M9 straps
    set straps {}
    foreach swire [$net getSWires] {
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

    # Points under each pad
    lassign [dict get $starts $net_name] start_x start_y
    set points [dict create]
    set fallbacks 0
    for {set x $start_x} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $start_y} {$y < $height} {set y [expr {$y + $pitch}]} {
            set found 0
            foreach strap $straps {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) > $pad / 2} {
                    continue
                }
                for {set offset [expr {($step - $pad) / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $step}]} {
                    set point_y [expr {$y + $offset}]
                    if {$point_y - $half >= $low && $point_y + $half <= $high} {
                        dict set points [format {["M9", %.3f, %.3f]} $strap_x $point_y] 1
                        incr found
                    }
                }
            }
            if {$found} {
                continue
            }

            # Nearest strap
            set best {}
            foreach strap $straps {
                lassign $strap strap_x low high
                if {![llength $best] || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $strap_x [expr {min(max($y, $low + 1.0), $high - 1.0)}]]
                }
            }
            dict set points [format {["M9", %.3f, %.3f]} {*}$best] 1
            incr fallbacks
        }
    }
    set points [dict keys $points]
    if {![llength $points]} {
        error "power_sources.tcl: $net_name has no feed point"
    }

    lappend lines "sources.$net_name = \["
    foreach point $points {
        lappend lines "    $point,"
    }
    lappend lines "\]"
    puts "power_sources.tcl: $net_name fed at [llength $points] points, $fallbacks pads on the nearest strap"
}

set handle [open $::env(SOURCES_OUT) w]
puts $handle [join $lines "\n"]
close $handle
