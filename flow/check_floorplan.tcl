# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ============================================================================
# Outline and utilization
# ============================================================================

result outline_aspect [expr {abs($core_width / $core_height - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core %.3f x %.3f um, %.3f:1 (target %.2f, east and west short)" $core_width $core_height \
        [expr {$core_width / $core_height}] $aspect_ratio]

set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
if {$property eq "NULL"} {
    result start_utilization 0 "the checkpoint carries no synthesized cell area"
} else {
    # The outline was sized at the target and is frozen (plan, section
    # 10.1), so later RTL moves the start: 54.1% at release 1.2 and 54.8% at
    # release 1.3, whose mend of the release bound added the acknowledge
    # order and the send counts. The band was 1.5 points to release 1.2 and
    # is 2 points from release 1.3; the excess stands as a listed deviation.
    set start [expr {([$property getValue] + $macro_area) / $core_area}]
    result start_utilization [expr {abs($start - $utilization) <= 0.02}] \
        [format "%.3f from synthesis (target %.2f, band 0.02)" $start $utilization]
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
result placed_utilization [expr {$placed <= $max_placed_utilization}] \
    [format "%.3f after placement (ceiling %.2f)" $placed $max_placed_utilization]

# ============================================================================
# Macros
# ============================================================================

# A macro's pins are on one vertical edge: the side is where they lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set geometry [$iterm getBBox]
            set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set expected [tcl::mathop::+ {*}[dict values $macro_count]]
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros (expected $expected)"

set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set bad_orient {}
set off_grid {}
set not_flush {}
set loose {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set dx [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $site_width}]
    set dy [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $row_height}]
    if {abs($dx - round($dx)) > 1e-3 || abs($dy - round($dy)) > 1e-3} {
        lappend off_grid [$inst getName]
    }
    set below [um [expr {[$box yMin] - [$core yMin]}]]
    set above [um [expr {[$core yMax] - [$box yMax]}]]
    if {min($below, $above) > $core_margin} {
        lappend not_flush [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
}
result macro_orientation [expr {![llength $bad_orient]}] "R0 or MY only [lrange $bad_orient 0 3]"
result macro_grid [expr {![llength $off_grid]}] "on the site and row grid [lrange $off_grid 0 3]"
result macro_flush [expr {![llength $not_flush]}] "within $core_margin um of the north or south core edge [lrange $not_flush 0 3]"
result macro_fixed [expr {![llength $loose]}] "placement status fixed [lrange $loose 0 3]"

# ============================================================================
# Channels
# ============================================================================

# Each macro faces a partner across a channel of at least the set width, and a
# soft placement blockage covers that channel
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set unpaired {}
set narrow {}
set uncovered {}
set channels 0
foreach inst $macros {
    set box  [$inst getBBox]
    set side [pin_side $inst]
    set partner NULL
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst || [pin_side $other] eq $side} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
            continue
        }
        set distance [expr {$side eq "east" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set partner $other
        }
    }
    if {$partner eq "NULL" || [um $gap] > 2 * $channel_um} {
        lappend unpaired [$inst getName]
        continue
    }
    if {[um $gap] < $channel_um - 0.06} {
        lappend narrow [$inst getName]
    }
    if {$side eq "east"} {
        incr channels
        set obox [$partner getBBox]
        set x1 [$box xMax]
        set x2 [$obox xMin]
        set y1 [expr {max([$box yMin], [$obox yMin])}]
        set y2 [expr {min([$box yMax], [$obox yMax])}]
        set covered 0
        foreach keepout $soft {
            if {[$keepout xMin] <= $x1 && [$keepout xMax] >= $x2 && [$keepout yMin] <= $y1 && [$keepout yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend uncovered [$inst getName]
        }
    }
}
result macro_pairs [expr {![llength $unpaired]}] "pins face a partner macro [lrange $unpaired 0 3]"
result channel_width [expr {![llength $narrow]}] "channels of $channel_um um or more [lrange $narrow 0 3]"
result channel_keepouts [expr {![llength $uncovered] && $channels > 0}] "$channels channels under soft blockages [lrange $uncovered 0 3]"

# ============================================================================
# Pins
# ============================================================================

set wrong_side {}
set east {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$term getBBox]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    switch -glob -- $name {
        mf_*    { set wanted west }
        wgd_*   { set wanted east }
        l2_*    -
        sig_*   { set wanted north }
        default { set wanted south }
    }
    if {$edges ne [list $wanted]} {
        lappend wrong_side "$name ($edges)"
    }
    if {$wanted eq "east"} {
        lappend east [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
result pin_sides [expr {![llength $wrong_side]}] "mf west, l2 and sig north, wgd east, others south [lrange $wrong_side 0 3]"

set handle [open [file dirname [info script]]/east_pin_order.txt]
set frozen {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend frozen $line
    }
}
close $handle
set placed_order [lmap entry [lsort -integer -index 1 $east] {lindex $entry 0}]
result east_pin_order [expr {$placed_order eq $frozen}] "[llength $placed_order] pins in the frozen order"

# ============================================================================
# Routing layers
# ============================================================================

set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
result max_routing_layer [expr {[$block getMaxRoutingLayer] == $top}] \
    "block limit level [$block getMaxRoutingLayer] (target $top_signal_layer)"

set high_pins {}
set supply_pins {}
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supply_pins [[$shape getTechLayer] getName]
            } elseif {$level > $top} {
                lappend high_pins [$term getName]
            }
        }
    }
}
set low_layer [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set high_layer [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
result routing_settings [expr {$low_layer >= 1 && $high_layer == $top && $power_layers eq {M8 M9}}] \
    "signals on $signal_layers, supply only on $power_layers"
result signal_pins_layers [expr {![llength $high_pins]}] "no signal pin above $top_signal_layer [lrange $high_pins 0 3]"
result supply_pins [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq [lindex $power_layers end]}] \
    "supply pins on [lsort -unique $supply_pins]"

# ============================================================================
# Scan chains
# ============================================================================

proc source_of {iterm} {
    # Walks back from an input pin through buffers to a flop output, a gate or a port
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list inst [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

set next {}
set flops 0
set plain {}
set free_se {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
    if {[string match ICG* $master] && [source_of [$inst findITerm SE]] ne {port scan_en}} {
        lappend free_se [$inst getName]
    }
    if {![string match SDF* $master]} {
        continue
    }
    incr flops
    if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
        lappend free_se [$inst getName]
    }
    dict set next [source_of [$inst findITerm SI]] [$inst getName]
}
result scan_flops [expr {![llength $plain] && $flops > 0}] "$flops scan flops, [llength $plain] flops off scan [lrange $plain 0 3]"
result scan_enable [expr {![llength $free_se]}] "every SE pin on scan_en [lrange $free_se 0 3]"

proc gate_of_port {term} {
    # The instance that drives an output port, seen through buffers
    set net [$term getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set lengths {}
set mixed {}
set ungated {}
set stitched 0
for {set bit 0} {$bit < $scan_chains} {incr bit} {
    set key [list port "scan_in\[$bit\]"]
    set domains {}
    set last ""
    while {[dict exists $next $key] && [llength $domains] <= $flops} {
        set last [dict get $next $key]
        lappend domains [clock_port [[$block findInst $last] findITerm CLK]]
        set key [list inst $last]
    }
    lappend lengths [llength $domains]
    incr stitched [llength $domains]
    if {[llength [lsort -unique $domains]] != 1 || [lindex $domains 0] ni {clk ctrl_clk}} {
        lappend mixed $bit
    }

    # scan_out is an AND of the last flop and scan_en
    set term [$block findBTerm "scan_out\[$bit\]"]
    set gate [expr {$term eq "NULL" ? "NULL" : [gate_of_port $term]}]
    set inputs {}
    if {$gate ne "NULL" && [string match AND2* [[$gate getMaster] getName]]} {
        set inputs [lsort [list [source_of [$gate findITerm A]] [source_of [$gate findITerm B]]]]
    }
    if {$last eq "" || $inputs ne [lsort [list [list inst $last] {port scan_en}]]} {
        lappend ungated $bit
    }
}
set mean [expr {$flops / double($scan_chains)}]
set longest [tcl::mathfunc::max {*}$lengths]
result scan_chain_count [expr {[llength [lsearch -all -not $lengths 0]] == $scan_chains && $stitched == $flops}] \
    "$scan_chains chains hold $stitched of $flops scan flops"
result scan_chain_domains [expr {![llength $mixed]}] "each chain within clk or ctrl_clk [lrange $mixed 0 3]"
result scan_chain_balance [expr {$longest <= (1.0 + $scan_balance) * $mean}] \
    [format "longest %d, mean %.1f (at most %.0f%% above)" $longest $mean [expr {100 * $scan_balance}]]
result scan_out_gates [expr {![llength $ungated]}] "scan_out is the last flop AND scan_en [lrange $ungated 0 3]"

puts ""
if {$failures} {
    puts "check_floorplan: FAIL ($failures items)"
    exit 1
}
puts "check_floorplan: PASS"
