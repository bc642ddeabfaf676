# ----------------------------------------------------------------------------
# scan.tcl   Scan flop swap, clock-gate test enable and chain stitching
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/3_pdn.odb
source [file dirname [info script]]/restrictions.tcl
read_sdc constraints/ember_cp.func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc term_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A flop's domain is the clock port its clock pin reaches back to, through
# buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [term_net $inst $pin]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A constant net is driven by a tie cell, directly or through buffers
proc tied_off {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [term_net [$driver getInst] A]
    }
    return 0
}

# ============================================================================
# Flops and their domains
# ============================================================================

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
    error "scan.tcl: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
}

set flops {}
set unknown {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)(x\d+)_ASAP7_75t_(\w+)$} $master -> kind drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            lappend unknown "[$inst getName] ($master)"
        }
        continue
    }
    set domain [clock_port [term_net $inst CLK]]
    if {$domain ni {clk ctrl_clk}} {
        error "scan.tcl: flop [$inst getName] is clocked from '$domain', not from clk or ctrl_clk"
    }
    set twin [dict get $scan_flop_map $kind]${drive}_ASAP7_75t_$flavour
    if {[$db findMaster $twin] eq "NULL"} {
        error "scan.tcl: no scan twin $twin for [$inst getName]"
    }
    lappend flops [list [$inst getName] $domain [expr {$kind eq "DFFLQN"}] $twin]
}
if {[llength $unknown]} {
    error "scan.tcl: sequential cells without a scan rule: [lrange $unknown 0 9]"
}
if {[llength $flops] < $scan_chains} {
    error "scan.tcl: [llength $flops] flops cannot fill $scan_chains chains"
}

# First stages of the reset synchronizers: a chain must not end on one
set first_stages {}
foreach port {rst_n ctrl_rst_n} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
    }
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [term_net $inst Y]
            } elseif {[regexp {^DFF} $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set first_stages [$inst getName] $port
            }
        }
    }
}

# ============================================================================
# Swap to scan twins
# ============================================================================

# SDFH and SDFL store !D in functional mode, as DFFHQN and DFFLQN do, so QN keeps
# its meaning and no inverter is added. The chain itself inverts at every stage
# (QN = !SI), which the chain report records as each chain's parity.
foreach flop $flops {
    lassign $flop name domain negative twin
    set inst [$block findInst $name]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en_net
}

# Clock gates take the test enable from scan_en, so shift clocks every register
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne "NULL" && ![tied_off [$iterm getNet]]} {
            error "scan.tcl: clock gate [$inst getName] has SE on a non-constant net"
        }
        $iterm disconnect
        $iterm connect $scan_en_net
        incr gates
    }
}

# ============================================================================
# Scan ports
# ============================================================================

proc port_bits {block base} {
    set found {}
    foreach term [$block getBTerms] {
        if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
            lappend found [list $bit $term]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set scan_ins  [port_bits $block scan_in]
set scan_outs [port_bits $block scan_out]
if {[llength $scan_ins] != $scan_chains || [llength $scan_outs] != $scan_chains} {
    error "scan.tcl: expected $scan_chains scan_in and scan_out bits"
}

# The RTL ties scan_out low; the tie and its buffers give way to the chain gates
foreach term $scan_outs {
    set net [$term getNet]
    if {![tied_off $net]} {
        error "scan.tcl: [$term getName] is not tied low in the netlist"
    }
    [net_driver $net] disconnect
}

foreach term $scan_ins {
    if {[$term getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$term getName]]
        $term connect $net
    }
}

# Ties and buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            continue
        }
        set output [expr {[string match TIEHI* $master] ? "H" : [string match TIELO* $master] ? "L" : "Y"}]
        set net [term_net $inst $output]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# ============================================================================
# Placement for stitching
# ============================================================================

global_connect
global_placement -density $place_density

# ============================================================================
# Chains by location
# ============================================================================

set domain_flops {clk {} ctrl_clk {}}
foreach flop $flops {
    lassign $flop name domain
    dict lappend domain_flops $domain $name
}

# Chains per domain: the split that keeps the longest chain shortest
set best {}
set total [llength $flops]
for {set ctrl 1} {$ctrl < $scan_chains} {incr ctrl} {
    set longest [expr {max(ceil([llength [dict get $domain_flops ctrl_clk]] / double($ctrl)),
                          ceil([llength [dict get $domain_flops clk]] / double($scan_chains - $ctrl)))}]
    if {![llength $best] || $longest < [lindex $best 1]} {
        set best [list $ctrl $longest]
    }
}
if {![llength [dict get $domain_flops ctrl_clk]]} {
    set best [list 0 [expr {ceil($total / double($scan_chains))}]]
}
set chain_count [dict create ctrl_clk [lindex $best 0] clk [expr {$scan_chains - [lindex $best 0]}]]

proc center {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A synchronizer's second stage rides behind its first, so no chain ends between them
set follower {}
dict for {first port} $first_stages {
    set net [term_net [$block findInst $first] QN]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [term_net $inst Y]
            } elseif {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set follower $first [$inst getName]
            }
        }
    }
    if {![dict exists $follower $first]} {
        error "scan.tcl: synchronizer first stage $first feeds no second stage"
    }
}

set negative_edge {}
foreach flop $flops {
    dict set negative_edge [lindex $flop 0] [lindex $flop 2]
}

set chains {}
dict for {domain names} $domain_flops {
    set count [dict get $chain_count $domain]
    if {$count == 0} {
        continue
    }
    set riders [dict values $follower]
    set units {}
    foreach name $names {
        if {$name in $riders} {
            continue
        }
        set members [list $name]
        if {[dict exists $follower $name]} {
            lappend members [dict get $follower $name]
        }
        lappend units [list {*}[center $name] $members]
    }

    # Vertical stripes of equal flop count
    set stripes {}
    set stripe {}
    set taken 0
    foreach unit [lsort -real -index 0 $units] {
        lappend stripe $unit
        incr taken [llength [lindex $unit 2]]
        if {[llength $stripes] < $count - 1 && $taken >= round([llength $names] * ([llength $stripes] + 1) / double($count))} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe

    # Each chain walks up the left half of its stripe and down the right half,
    # so that it starts and ends at the south edge; negative-edge flops lead
    foreach stripe $stripes {
        set half [expr {[llength $stripe] / 2}]
        set left  [lsort -real -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set right [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
        set leading {}
        set trailing {}
        foreach unit [concat $left $right] {
            foreach name [lindex $unit 2] {
                if {[dict get $negative_edge $name]} {
                    lappend leading $name
                } else {
                    lappend trailing $name
                }
            }
        }
        lappend chains [list $domain [concat $leading $trailing]]
    }
}

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
set mean    [expr {[llength $flops] / double($scan_chains)}]
set longest [tcl::mathfunc::max {*}$lengths]
if {[llength $chains] != $scan_chains} {
    error "scan.tcl: built [llength $chains] chains, expected $scan_chains"
}
if {$longest > (1.0 + $scan_balance) * $mean} {
    error "scan.tcl: longest chain $longest is more than [expr {100 * $scan_balance}]% above the mean $mean"
}

# ============================================================================
# Stitching
# ============================================================================

# Chains in order of their first flop's x take the scan_in bits in order of pin x
proc term_x {term} {
    set box [$term getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set bits [lmap entry [lsort -integer -index 1 [lmap term $scan_ins {list [$term getName] [term_x $term]}]] {
    regsub {^scan_in\[(\d+)\]$} [lindex $entry 0] {\1}
}]
set chains [lsort -command {apply {{a b} {
    expr {[lindex [center [lindex [lindex $a 1] 0]] 0] < [lindex [center [lindex [lindex $b 1] 0]] 0] ? -1 : 1}
}}} $chains]

set gate_master [$db findMaster $scan_gate_cell]
set report {}
foreach chain $chains bit $bits {
    lassign $chain domain order
    set source [[lindex $scan_ins $bit] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_scan_q]
            $output connect $net
        }
        set source [$output getNet]
    }

    # scan_out reads 0 unless scan_en is high, as the RTL's tie did
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect [[lindex $scan_outs $bit] getNet]
    set box [[$block findInst [lindex $order end]] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED

    lappend report [format "%-6d %-9s %7d  %-4s  %-40s %s" $bit $domain [llength $order] \
        [expr {[llength $order] % 2 ? "odd" : "even"}] [lindex $order 0] [lindex $order end]]
}

# ============================================================================
# Scan enable tree
# ============================================================================

# One buffer feeds each run of consecutive flops along a chain, and one buffer per
# chain feeds those. Without it scan_en is a single net of every flop, which the
# timing-driven placer re-estimates at every step.
set tree_buffers 0
proc add_buffer {name input output sinks} {
    global db block scan_leaf_cell tree_buffers
    incr tree_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $scan_leaf_cell] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        set x [expr {$x + [$box xMin] / double([llength $sinks])}]
        set y [expr {$y + [$box yMin] / double([llength $sinks])}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc feed_sinks {prefix input sinks} {
    global block scan_leaf_size
    set trunk [odb::dbNet_create $block ${prefix}_trunk]
    set leaves {}
    for {set start 0} {$start < [llength $sinks]} {incr start $scan_leaf_size} {
        set group [lrange $sinks $start [expr {$start + $scan_leaf_size - 1}]]
        set net [odb::dbNet_create $block ${prefix}_[llength $leaves]]
        foreach sink $group {
            $sink disconnect
            $sink connect $net
        }
        lappend leaves [[add_buffer ${prefix}_leaf_[llength $leaves] $trunk $net $group] findITerm A]
    }
    add_buffer ${prefix}_root $input $trunk $leaves
}

foreach chain $chains bit $bits {
    feed_sinks scan_enable_$bit $scan_en_net [lmap name [lindex $chain 1] {[$block findInst $name] findITerm SE}]
}
set gate_sinks {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend gate_sinks [list [$box xMin] [$inst findITerm SE]]
    }
}
if {[llength $gate_sinks]} {
    feed_sinks scan_enable_gates $scan_en_net [lmap entry [lsort -integer -index 0 $gate_sinks] {lindex $entry 1}]
}

global_connect

# ============================================================================
# Report and checkpoint
# ============================================================================

set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-24s %d" "scan flops" [llength $flops]]
puts $handle [format "%-24s %d" "clock gates on scan_en" $gates]
puts $handle [format "%-24s %d" "scan_en tree buffers" $tree_buffers]
puts $handle [format "%-24s %d clk, %d ctrl_clk" "chains" [dict get $chain_count clk] [dict get $chain_count ctrl_clk]]
puts $handle [format "%-24s %.1f" "mean length" $mean]
puts $handle [format "%-24s %d (%.1f%% above the mean)" "longest" $longest [expr {100.0 * ($longest / $mean - 1)}]]
puts $handle [format "%-24s %d" "synchronizer pairs" [dict size $follower]]
puts $handle ""
puts $handle "Every stage inverts (QN = !SI): a chain of odd length shifts its data out inverted."
puts $handle ""
puts $handle [format "%-6s %-9s %7s  %-4s  %-40s %s" bit domain length par first last]
puts $handle [join [lsort -integer -index 0 $report] "\n"]
close $handle

write_db $flow_dir/4_scan.odb
