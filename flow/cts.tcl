# ----------------------------------------------------------------------------
# cts.tcl   Clock trees, branch and macro taps, tree balance
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/5_place.odb
source [file dirname [info script]]/restrictions.tcl
read_sdc constraints/ember_cp.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are routed on M4 to M7, and M5 is the layer they mostly take
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from the registers. Their clock pins are taken off here and tapped from the
# register trees once those are built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set clock [expr {[string match "*ctrl_clk*" [[$iterm getNet] getName]] ? "ctrl_clk" : "clk"}]
        lappend macro_clock_pins [list $iterm $clock]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ============================================================================
# Register trees
# ============================================================================

set tree_buffers   {BUFx12_ASAP7_75t_L}
set root_buffer    BUFx16f_ASAP7_75t_L
# Leaves of 24 to 26 sinks over up to 40 um reached 58 to 70.6 ps of pin slew
# at TT once routed, against the limit of 60 ps (runs/release_1_2.rst,
# sections 4 and 5). Smaller and tighter clusters lower each leaf's load.
set cluster_size   20
set cluster_um     32

clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_um -repair_clock_nets

# Clock-pin slew is judged at TT against 60 ps, which the slow corner's Liberty
# limit does not bind. The tree builder gives a gate's few registers one leaf
# net however far apart they sit: in the last layout a BUFx12 drove 10 flops
# over 83 x 89 um and their pins saw 90 ps at TT (runs/route_r5.rst,
# section 4). Repeaters every 60 um at most bound each leaf's wire.
repair_clock_nets -max_wire_length 60

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# ============================================================================
# Arrivals
# ============================================================================

# The tree builder balances gated branches against free ones coarsely, and its
# delay chains and wires scale differently from SS to FF. Arrivals are therefore
# judged on a blend of both corners, in SS picoseconds: setup is met at SS and
# hold at FF, so neither corner may be left skewed.
proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    return [expr {0.5 * ($slow + $fast / $::corner_ratio)}]
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc clock_root_net {clock_name} {
    return [[[ord::get_db_block] findBTerm $clock_name] getNet]
}

# Register clock pins that a pin's net reaches through buffers and clock gates
proc sinks_of {iterm} {
    set sinks {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "BUF*" $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_of {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Buffers of a clock's tree ahead of its gates, from the port
proc tree_drivers {clock} {
    set drivers {}
    set nets [list [clock_root_net $clock]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            lappend drivers $output
            lappend nets [$output getNet]
        }
    }
    return $drivers
}

set register_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match "ICG*" [$master getName]]} {
        lappend register_pins [$inst findITerm CLK]
    }
}
set slow_total 0.0
set fast_total 0.0
foreach iterm $register_pins {
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set slow_total [expr {$slow_total + [get_property $pin arrival_max_rise]}]
    set fast_total [expr {$fast_total + [get_property $pin arrival_min_rise]}]
}
set corner_ratio [expr {$fast_total / $slow_total}]
puts [format "cts: %d registers, FF to SS arrival ratio %.3f" [llength $register_pins] $corner_ratio]

# ============================================================================
# Balance ctrl_clk to clk
# ============================================================================

# The source latency of ctrl_clk (20 ps late at SS, 20 ps early at FF) is the
# pin's, not the tree's, so it is taken out of the comparison
set source_offset [expr {0.5 * (20.0 - 20.0 / $corner_ratio)}]
set clk_sinks  [sinks_of [lindex [[clock_root_net clk] getITerms] 0]]
set ctrl_sinks [sinks_of [lindex [[clock_root_net ctrl_clk] getITerms] 0]]
set clk_mean  [mean_of $clk_sinks]
set ctrl_mean [expr {[mean_of $ctrl_sinks] - $source_offset}]
puts [format "cts: blended mean insertion clk %.1f ps, ctrl_clk %.1f ps" $clk_mean $ctrl_mean]

# The earlier tree gets a chain of buffers at its root, of the master that the
# tree builder uses for its own delay chains, grown until it makes up the
# difference
set delay_buffer  BUFx16f_ASAP7_75t_L
set offset        [expr {$clk_mean - $ctrl_mean}]
set early         [expr {$offset > 0 ? "ctrl_clk" : "clk"}]
set root_input    [lindex [[clock_root_net $early] getITerms] 0]
set start_arrival [arrival $root_input]
set port_box      [[$block findBTerm $early] getBBox]
set chain_x       [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set balance_buffers 0
while {$balance_buffers < 40} {
    set chain [expr {[arrival $root_input] - $start_arrival}]
    if {$chain >= abs($offset) - 4.0} {
        break
    }
    set chain_y [expr {[$port_box yMax] / double($dbu) + 1.0 + $balance_buffers * 0.3}]
    insert_buffer -net [[clock_root_net $early] getName] -buffer_cell $delay_buffer \
        -location [list $chain_x $chain_y] -buffer_name clock_balance_$balance_buffers -net_name clock_balance_net
    incr balance_buffers
    estimate_parasitics -placement
}
puts "cts: $balance_buffers delay buffers balance the two trees"

# ============================================================================
# Branch taps
# ============================================================================

# Each clock gate and each leaf buffer of the free trees is a branch. A branch
# whose registers arrive more than 25 ps from the mean is moved to the tree net
# whose driver makes its registers land on the mean, among drivers within 60 um
# that take no more than six moved branches each. Branches closer than that
# stay, since a move shortens the clock path that they share with their
# neighbours, and the scan paths between them then lose more to on-chip
# variation than the move gains. Two passes settle the load that the moves
# themselves shift.
set tap_reach_um  60
set tap_tolerance 25.0
set tap_fanout    6

# Whether a tree driver's output is fed through the given instance. A leaf
# buffer is both a branch and a driver, so a move onto a net below the
# branch itself would close a loop in the tree.
proc fed_through {output inst} {
    set current [$output getInst]
    while {$current ne "NULL"} {
        if {$current eq $inst} {
            return 1
        }
        set input [$current findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set upstream "NULL"
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            }
        }
        set current $upstream
    }
    return 0
}

proc best_driver {drivers wanted x y reach taken exclude} {
    set best {}
    set best_cost 1e12
    foreach output $drivers {
        if {[$output getInst] eq $exclude || [dict exists $taken $output] && [dict get $taken $output] >= $::tap_fanout} {
            continue
        }
        lassign [location $output] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set cost [expr {abs([dict get $::driver_arrival $output] - $wanted) + ($distance > $reach ? 1000.0 + $distance : 0.0)}]
        if {$cost < $best_cost && !($exclude ne {} && [fed_through $output $exclude])} {
            set best_cost $cost
            set best $output
        }
    }
    return $best
}

set branch_moves 0
foreach pass {1 2} {
    set clk_mean [mean_of $clk_sinks]
    set driver_arrival [dict create]
    set branches {}
    foreach clock {clk ctrl_clk} {
        set drivers [tree_drivers $clock]
        dict set clock_drivers $clock $drivers
        foreach output $drivers {
            dict set driver_arrival $output [arrival $output]
            foreach iterm [[$output getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[string match "ICG*" $master]} {
                    lappend branches [list $clock $iterm [sinks_of [$inst findITerm GCLK]] {}]
                } elseif {[string match "BUF*" $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    set loads [[[$inst findITerm Y] getNet] getITerms]
                    set registers [sinks_of [$inst findITerm Y]]
                    if {[llength $registers] && [llength $registers] == [llength $loads] - 1} {
                        lappend branches [list $clock $iterm $registers $inst]
                    }
                }
            }
        }
    }
    set taken [dict create]
    set moved 0
    foreach branch $branches {
        lassign $branch clock head registers self
        if {![llength $registers]} {
            continue
        }
        set source_shift [expr {$clock eq "ctrl_clk" ? $source_offset : 0.0}]
        set error [expr {[mean_of $registers] - $source_shift - $clk_mean}]
        if {abs($error) <= $tap_tolerance} {
            continue
        }
        set wanted [expr {[arrival $head] - $error}]
        lassign [location $head] x y
        set output [best_driver [dict get $clock_drivers $clock] $wanted $x $y $tap_reach_um $taken $self]
        if {$output eq "" || [$output getNet] eq [$head getNet]} {
            continue
        }
        $head disconnect
        $head connect [$output getNet]
        dict incr taken $output
        incr moved
    }
    estimate_parasitics -placement
    puts "cts: pass $pass moved $moved of [llength $branches] branches"
    incr branch_moves $moved
}

# ============================================================================
# Balance after the branch moves
# ============================================================================

# The root chain stops up to 4 ps short, and the branch moves then shift both
# means: on the first R8 tree ctrl_clk ended 12 ps early on this blend and
# 22 ps early at SS and at FF alone. The chain grows again while the tree of
# ctrl_clk is more than 8 ps early.
set trim_limit_ps 8.0
while {$balance_buffers < 40} {
    set offset [expr {[mean_of $clk_sinks] - ([mean_of $ctrl_sinks] - $source_offset)}]
    if {$early ne "ctrl_clk" || $offset <= $trim_limit_ps} {
        break
    }
    set chain_y [expr {[$port_box yMax] / double($dbu) + 1.0 + $balance_buffers * 0.3}]
    insert_buffer -net [[clock_root_net ctrl_clk] getName] -buffer_cell $delay_buffer \
        -location [list $chain_x $chain_y] -buffer_name clock_balance_$balance_buffers -net_name clock_balance_net
    incr balance_buffers
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers after the branch moves, ctrl_clk %.1f ps early" $balance_buffers $offset]

# ============================================================================
# Scan chains along the tree
# ============================================================================

# Chains were stitched by location before the tree existed, so neighbours in a
# chain often hang on different leaves, and their scan paths then lose the
# variation of the whole unshared clock path to hold. Each chain keeps its
# flops but takes them leaf by leaf, in the order that its walk first meets
# each leaf. Negative-edge flops still lead, and a flop whose successor also
# takes its output as data (a synchronizer's two stages) keeps that successor.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match "BUF*" [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set restitched 0
set chain_report {}
for {set bit 0} {[$block findInst scan_out_gate_$bit] ne "NULL"} {incr bit} {
    set gate  [$block findInst scan_out_gate_$bit]
    set start [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set order {}
    set flop [next_in_chain $start]
    while {$flop ne ""} {
        lappend order $flop
        set flop [next_in_chain [[$flop findITerm QN] getNet]]
    }
    # The chain must reach the gate from its last flop through buffers alone.
    # Those buffers may also carry the flop's output to functional loads, so
    # the walk only checks the chain's end: the gate's own pin is what moves.
    set tail [$gate findITerm A]
    set walk $tail
    while {[$walk getNet] ne [[[lindex $order end] findITerm QN] getNet]} {
        set driver ""
        foreach iterm [[$walk getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            error "cts: chain $bit does not end at scan_out_gate_$bit"
        }
        set walk [$driver findITerm A]
    }

    set leading {}
    set groups  [dict create]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set flop [lindex $order $index]
        set unit [list $flop]
        set next [lindex $order [expr {$index + 1}]]
        if {$next ne "" && [[$next findITerm D] getNet] eq [[$flop findITerm QN] getNet]} {
            lappend unit $next
            incr index
        }
        if {[string match "SDFL*" [[$flop getMaster] getName]]} {
            lappend leading {*}$unit
        } else {
            dict lappend groups [[$flop findITerm CLK] getNet] {*}$unit
        }
    }
    set new_order [concat $leading {*}[dict values $groups]]
    if {[llength $new_order] != [llength $order]} {
        error "cts: chain $bit lost flops while reordering"
    }

    set source [[lindex $order 0] findITerm SI]
    set source [$source getNet]
    foreach flop $new_order {
        set input [$flop findITerm SI]
        $input disconnect
    }
    foreach flop $new_order {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $source
    incr restitched [llength $new_order]
    lappend chain_report [list $bit [llength $new_order] [dict size $groups] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
}
puts "cts: $restitched flops restitched along the tree in [llength $chain_report] chains"

# ============================================================================
# Macro clock taps
# ============================================================================

# Each macro gets its own buffer beside its clock pins, since their load at the
# end of a tree net slows it by over 100 ps. The buffer hangs on the tree net
# whose driver puts the pins 40 ps ahead of the register mean (review finding
# DR-16), and a second pass corrects for the buffer's own delay.
set tap_lead_ps   40.0
set macro_buffer  BUFx8_ASAP7_75t_L
set buffer_delay  20.0
set clk_mean      [mean_of $clk_sinks]

set macro_groups [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm clock
    dict lappend macro_groups "[[$iterm getInst] getName] $clock" $iterm
}

set macro_taps {}
set index 0
dict for {key pins} $macro_groups {
    lassign $key name clock
    lassign [location [lindex $pins 0]] x y
    set master [[ord::get_db] findMaster $macro_buffer]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net    [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    set inst_box [[[lindex $pins 0] getInst] getBBox]
    set side [expr {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu ? -2.0 : 2.0}]
    $buffer setLocation [expr {round(($x + $side) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend macro_taps [list $clock $buffer $pins]
    incr index
}

foreach pass {1 2} {
    set driver_arrival [dict create]
    foreach clock {clk ctrl_clk} {
        foreach output [dict get $clock_drivers $clock] {
            dict set driver_arrival $output [arrival $output]
        }
    }
    set taken [dict create]
    foreach tap $macro_taps {
        lassign $tap clock buffer pins
        set input [$buffer findITerm A]
        set source_shift [expr {$clock eq "ctrl_clk" ? $source_offset : 0.0}]
        set target [expr {$clk_mean + $source_shift - $tap_lead_ps}]
        if {$pass == 1} {
            set wanted [expr {$target - $buffer_delay}]
        } else {
            set wanted [expr {[arrival $input] - ([arrival [lindex $pins 0]] - $target)}]
        }
        lassign [location $input] x y
        set output [best_driver [dict get $clock_drivers $clock] $wanted $x $y $tap_reach_um $taken ""]
        if {$output eq ""} {
            error "cts: no tree driver of $clock for [$buffer getName]"
        }
        if {[$input getNet] ne [$output getNet]} {
            $input disconnect
            $input connect [$output getNet]
        }
        dict incr taken $output
    }
    estimate_parasitics -placement
}

# ============================================================================
# Legal placement
# ============================================================================

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports and checkpoint
# ============================================================================

set clk_mean [mean_of $clk_sinks]
set tap_report {}
foreach tap $macro_taps {
    lassign $tap clock buffer pins
    foreach pin $pins {
        set source_shift [expr {$clock eq "ctrl_clk" ? $source_offset : 0.0}]
        lappend tap_report [format "%-48s %-9s %-24s %8.1f" \
            [[$pin getInst] getName]/[[$pin getMTerm] getName] $clock [$buffer getName] \
            [expr {$clk_mean + $source_shift - [arrival $pin]}]]
    }
}
set handle [open $report_dir/cts_taps.txt w]
puts $handle [format "%-48s %-9s %-24s %8s" "macro clock pin" clock buffer "lead (ps)"]
puts $handle [join $tap_report "\n"]
close $handle

set handle [open $report_dir/cts_scan_chains.txt w]
puts $handle [format "%-6s %7s %7s  %-40s %s" bit length leaves first last]
foreach entry $chain_report {
    puts $handle [format "%-6d %7d %7d  %-40s %s" {*}$entry]
}
close $handle

# Register clock arrivals in 20 ps bins, by clock and corner
set bins [dict create]
foreach iterm $register_pins {
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set clock [get_full_name [get_property $pin clocks]]
    dict incr bins "$clock SS [expr {int([get_property $pin arrival_max_rise] / 20.0) * 20}]"
    dict incr bins "$clock FF [expr {int([get_property $pin arrival_min_rise] / 20.0) * 20}]"
}

set handle [open $report_dir/cts_timing.txt w]
puts $handle [format "%-32s %10.1f ps" "clk blended mean" $clk_mean]
puts $handle [format "%-32s %10.1f ps" "ctrl_clk blended mean, tree only" [expr {[mean_of $ctrl_sinks] - $source_offset}]]
puts $handle [format "%-32s %10d" "balance buffers" $balance_buffers]
puts $handle [format "%-32s %10d" "branches moved" $branch_moves]
puts $handle "\nregister clock arrivals"
foreach key [lsort -dictionary [dict keys $bins]] {
    puts $handle [format "%-10s %-3s %6s ps %8d" {*}$key [dict get $bins $key]]
}
close $handle

# Slack before repair, with the port budgets counted from the built trees
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc
tee -file $report_dir/cts_timing.txt -append -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/cts_timing.txt -append -quiet {report_worst_slack -min -digits 1}
tee -file $report_dir/cts_timing.txt -append -quiet {report_tns -max -digits 1}
tee -file $report_dir/cts_timing.txt -append -quiet {report_tns -min -digits 1}
tee -file $report_dir/cts_area.txt -quiet {report_design_area}
tee -file $report_dir/cts_skew.txt -quiet {report_clock_skew -digits 1}
tee -file $report_dir/cts_worst.txt -quiet {
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/cts_worst.txt -append -quiet {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/cts_worst.txt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $flow_dir/6_1_cts.odb
