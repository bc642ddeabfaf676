# ----------------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database, from extracted parasitics
# ----------------------------------------------------------------------------
#
# Repairs the setup and hold misses left after detailed routing, judged on
# parasitics extracted from the routed wires rather than on estimates. Changed
# cells are legalised with the rest held in place, the signal wires are
# destroyed (every one, or those of the nets whose pins changed or moved), and
# the router completes the block. With no miss the routed database passes
# through unchanged.

source [file dirname [info script]]/settings.tcl

# Detailed routing runs alone at this stage, as in route.tcl
set threads 14
set with_typical 1
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_4_route.odb
source [file dirname [info script]]/restrictions.tcl
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Margins above the extracted slack, in ps. Hold: for the differences between
# this extraction and the sign-off one. Setup: when the ECO rerouted every
# signal net, the worst setup path lost 16.4 ps to its new wires on the R6 ECO
# (+8.1 to -8.3 ps) and 15.4 ps on R7 (+21.4 to +6.0), both on
# side_write_slot[1] to u_ring_cache.side_code[573] (runs/route_r6.rst,
# section 8, runs/route_r7.rst, section 4); on R7 the 20 ps margin left the
# repair idle at +21.4 ps.
set setup_margin_ps 30
set hold_margin_ps  5

# Extra hold uncertainty, in ps, on the clock pins of the sinks that a clock
# net split moves to a new buffer. The new net has no wires until the router
# runs, so this session times its sinks without wire delay. On R6 the moved
# sinks arrived 0.2 to 10.9 ps later on the routed and extracted wires than
# the ECO had modelled them (FF up to 10.9, TT 10.5, SS 10.7), and all six
# hold misses after that ECO were at such sinks, down to -10.3 ps at FF
# (runs/route_r6.rst, section 9). On R16 a split moved all 20 sinks of a
# leaf to a buffer beside the leaf's driver; hold repaired to +5.0 ps with
# 12 ps of extra ended at -0.1 ps on the rerouted and extracted wires, where
# the new net's wire delay to its far sink was 18.0 ps at FF
# (runs/release_1_3.rst, section 6).
set split_hold_extra_ps 25

# ============================================================================
# Extraction
# ============================================================================

proc extract_routed {spef_file} {
    global platform_dir
    set rules $platform_dir/rcx_patterns.rules
    if {![file isfile $rules]} {
        error "eco.tcl: no extraction rules $rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef_file
    # The platform gives one set of rules; it serves every corner
    foreach corner $::corner_names {
        read_spef -corner $corner $spef_file
    }
}

# Worst or total negative slack in ps, the SDC's unit
proc slack_ps {kind min_max} {
    if {$kind eq "worst"} {
        return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    }
    return [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
}

proc report_slack {file label} {
    set handle [open $file a]
    puts $handle [format "%-28s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $label \
        [slack_ps worst max] [slack_ps total max] [slack_ps worst min] [slack_ps total min]]
    close $handle
}

# The largest hold uncertainty that a written SDC gives a clock, in the
# session's time unit (the flow's SDC and the written one are both in ps)
proc session_hold_uncertainty {sdc_file} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text "\n"] {
        if {[string match "set_clock_uncertainty*-hold*" $line]} {
            if {![regexp {^set_clock_uncertainty -hold (\S+) \S+$} $line -> value] || ![string is double -strict $value]} {
                error "eco.tcl: cannot read the hold uncertainty in '$line' of $sdc_file"
            }
            lappend found $value
        }
    }
    if {![llength $found]} {
        error "eco.tcl: $sdc_file sets no hold uncertainty"
    }
    return [tcl::mathfunc::max {*}$found]
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# The router's stock schedule stopped on this block in its third pass, on
# scan inputs of untouched flops without an access point (DRT-1231,
# runs/route_r9.rst, section 4). On the flow scripts' example block gcd, with
# the wires of 10 of its 431 routed nets destroyed, the stock schedule moved
# the wires of 5 of the 421 others, one pass in the mode that rips up every
# net of a worker 239, and one pass in the incremental mode none (make
# route-modes; runs/route_r12.rst, section 2). The touched mode therefore
# runs the router a pass at a time: one pass in the incremental mode, which
# routes only the nets without wires, and then passes in the violation mode,
# which rip up only the nets at a violation, with the worker grid's offset
# stepped each pass and the costs doubled every seven passes, until no
# violation is left or 42 passes have run.
proc route_touched {drc_file passes_file attempt} {
    # Rip-up modes of the router's pass arguments
    set violation_mode   0
    set incremental_mode 3
    set handle [open $passes_file a]
    set start [clock seconds]
    detailed_route -output_drc $drc_file -single_step_dr -verbose 1
    puts $handle [format "attempt %d  set-up            %5d s" $attempt [expr {[clock seconds] - $start}]]
    flush $handle
    # Worker size in global-routing cells, offset, maze iterations, costs of
    # a violation, a marker and a fixed shape, marker decay, rip-up mode,
    # whether to stay inside the guides
    set start [clock seconds]
    drt::step_dr 7 0 3 8 32 8 0.95 $incremental_mode true
    set count [drt::detailed_route_num_drvs]
    puts $handle [format "attempt %d  pass  0 incremental %5d s  %6d violations" $attempt \
        [expr {[clock seconds] - $start}] $count]
    flush $handle
    set pass 0
    while {$count > 0 && $pass < 42} {
        incr pass
        set scale  [expr {1 << (($pass - 1) / 7)}]
        set offset [expr {-(($pass - 1) % 7)}]
        set start [clock seconds]
        drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {8 * $scale}] 0.95 \
            $violation_mode false
        set count [drt::detailed_route_num_drvs]
        puts $handle [format "attempt %d  pass %2d violation   %5d s  %6d violations" $attempt $pass \
            [expr {[clock seconds] - $start}] $count]
        flush $handle
    }
    drt::step_end
    close $handle
    if {$count > 0} {
        error "eco.tcl: $count routing violations left after $pass passes in the violation mode"
    }
}

set report $report_dir/eco_timing.txt
file delete -force $report $report_dir/eco_route_passes.txt

# The routed wires were extracted in a session of their own (make's rule for
# 6_4_route.spef): extraction re-encodes the wires in the database and drops
# the router's patches (runs/route_r6.rst, section 8), and this session keeps
# the wires of every net that the repair leaves alone
set route_spef $flow_dir/6_4_route.spef
if {![file isfile $route_spef] || [file size $route_spef] == 0} {
    error "eco.tcl: no extraction of the routed database at $route_spef"
}
foreach corner $::corner_names {
    read_spef -corner $corner $route_spef
}

# Port budgets as strict as sign-off's one-corner sessions read them; every
# slack below is judged against the moved budgets
source [file dirname [info script]]/port_reference.tcl
align_port_references $report_dir/eco_session.sdc $report
report_slack $report "routed, extracted"

# The hold misses on the routed wires by start and end point, for the run
# record: which paths lose hold between the global-route estimates, on which
# the stage before repaired hold to its margin, and the extracted wires
tee -file $report_dir/eco_hold_before.txt -quiet {
    report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format summary -slack_max 0
}

set setup_wns [slack_ps worst max]
set hold_wns  [slack_ps worst min]

# Pins over the slew or capacitance limit on the extracted wires
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set handle [open $report a]
puts $handle [format "%-28s %d pins over the slew or capacitance limit" "routed, extracted" $electrical]
close $handle

# ============================================================================
# Repair
# ============================================================================

# The pins of each signal net with the places and masters of their cells, to
# find the nets that an edit touched: a resized cell keeps its place, but its
# pins' shapes are the new master's
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# A checksum of each routed signal net's wire encoding (every opcode and
# datum of its dbWire), to count the kept wires that the ECO's router changed
proc wire_checksums {block} {
    set checksums [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set data {}
        set count [$wire count]
        for {set i 0} {$i < $count} {incr i} {
            lappend data [$wire getOpcode $i] [$wire getData $i]
        }
        dict set checksums [$net getName] [zlib crc32 $data]
    }
    return $checksums
}

# Clock gates whose output net is slow. The tree builder roots each gated
# branch in a large buffer wherever its registers sit, and an ICGx1 driving
# that wire delayed its branch by 70 to 135 ps against the free tree: scan
# hold missed by 70 ps at SS on the global routes of the last run.
set gate_slew_limit_ps 100
set slow_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        continue
    }
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
    if {$slew > $gate_slew_limit_ps} {
        lappend slow_gates [list $inst $flavour $slew]
    }
}

# Clock nets whose register clock pins are slow at their far end. Sign-off
# holds register clock pins to 60 ps at TT; on the R6 routed database 25 pins
# missed it, up to 70.5 ps, all at the ends of two 24-sink leaf nets whose
# drivers' own output slew was under 40 ps: the wire, not the driver, is slow
# (runs/route_r6.rst, section 6). SS slew read 1.07 times TT there, so a net
# with a register clock pin over 58 ps at SS is split: the sinks over 45 ps
# move to new buffers of the driver's kind.
set clock_slew_limit_ps 58
set clock_split_from_ps 45

# The moved sinks go in groups, each to a buffer of its own at the group's
# centroid. A group whose bounding box spans more than this (width plus
# height, um) is halved at the median of its longer side, down to groups of
# three or fewer. On R16 the 20 sinks of one gated leaf spanned 66 um in x,
# all moved to one buffer at their centroid, and the far sink's clock pin
# read 60.2 ps at TT at sign-off, with 18.0 ps of wire delay at FF behind the
# new buffer (runs/release_1_3.rst, section 6). The limit is the tree's
# cluster diameter (flow/cts.tcl), read here as width plus height.
set clock_split_span_um 32

# Width plus height of the bounding box of a group of {pin x y} items, um
proc group_span {group} {
    set xs {}
    set ys {}
    foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a group of {pin x y} items at the median of its bounding box's
# longer side until each part spans at most span_um or holds three or fewer
proc split_groups {group span_um} {
    if {[llength $group] <= 3 || [group_span $group] <= $span_um} {
        return [list $group]
    }
    set xs {}
    set ys {}
    foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span_um] \
                   [split_groups [lrange $sorted $half end] $span_um]]
}
set slow_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
    # Registers only, as sign-off counts them: a buffer added ahead of the
    # signal-cache macros' clock taps in the first ECO of R6 delayed them past
    # what hold repair had seen once the buffers were legalised, and hold at
    # their inputs read -36.3 ps after routing (runs/route_r6.rst, section 7)
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
        set net [get_nets -of_objects $pin]
        dict set slow_clock_nets [get_full_name $net] 1
    }
}

set edited 0
if {$setup_wns < $setup_margin_ps || $hold_wns < $hold_margin_ps || $electrical > 0 || [llength $slow_gates]
    || [dict size $slow_clock_nets]} {
    set before [net_signatures $block]
    set insts_before [llength [$block getInsts]]
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    # Through the resizer and before the incremental routing starts: a master
    # swapped in the database after incremental routing left the parasitics
    # inconsistent (EST-0104) at global routing
    set handle [open $report a]
    foreach gate $slow_gates {
        lassign $gate inst flavour slew
        replace_cell [$inst getName] ICGx3_ASAP7_75t_$flavour
        puts $handle [format "%-28s %s %s, GCLK slew %.1f ps at SS, now ICGx3" "clock gate" \
            [$inst getName] $flavour $slew]
    }
    close $handle

    remove_fillers
    global_route -start_incremental

    set handle [open $report a]
    set split_sinks {}
    foreach name [dict keys $slow_clock_nets] {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco.tcl: clock net $name has [llength $driver] drivers"
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
        set far {}
        set worst 0.0
        set units [$block getDbUnitsPerMicron]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} {
                continue
            }
            set slew [get_property $load slew_max]
            if {$slew <= $clock_split_from_ps} {
                continue
            }
            set worst [expr {max($worst, $slew)}]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
            lassign [$inst getLocation] x y
            lappend far [list $load [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
        set count [llength $far]
        if {$count < 2} {
            error "eco.tcl: clock net $name has $count sinks over $clock_split_from_ps ps to split off"
        }
        set groups [split_groups $far $clock_split_span_um]
        set group_number 0
        foreach group $groups {
            incr group_number
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach item $group {
                lassign $item load x y
                lappend pins $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend split_sinks [get_full_name $load]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            # Named here: without a base name the command crashed in makeNewInstName
            insert_buffer -buffer_cell $master -net $net -load_pins $pins -location [list $x $y] \
                -buffer_name eco_clock_split -net_name eco_clock_split_net
            puts $handle [format "%-28s %s: group %d of %d, %d of %d sinks within %.1f um, worst %.1f ps at SS, to a new %s at (%.1f, %.1f) um" \
                "clock net split" $name $group_number [llength $groups] [llength $group] $sinks \
                [group_span $group] $worst $master $x $y]
        }
    }
    # A pin's clock uncertainty replaces the clock's own, so the pins get the
    # largest hold uncertainty of the session's constraints plus the extra
    if {[llength $split_sinks]} {
        set split_hold_ps [expr {[session_hold_uncertainty $report_dir/eco_session.sdc] + $split_hold_extra_ps}]
        set_clock_uncertainty -hold $split_hold_ps [get_pins $split_sinks]
        puts $handle [format "%-28s %d moved sinks timed for hold with %.1f ps of clock uncertainty" \
            "clock net split" [llength $split_sinks] $split_hold_ps]
    }
    close $handle

    # Registers and clock gates keep their masters. A register resized by the
    # repair changes the pins of its clock net, whose wires are then destroyed
    # and rerouted with the touched nets: on R14 the setup repair resized two
    # registers of a 25-sink leaf net, its reroute took the far sinks' clock
    # pin slew from 39.1 to 75.8 ps, and the scan input at one of them missed
    # hold by 1.7 ps at sign-off (runs/release_1_3.rst, section 3). On R14's
    # routed database the repair with these masters barred reached +29.9 ps of
    # setup and +5.0 ps of hold, with no register resized.
    set sequential_masters {}
    foreach cell [get_lib_cells */*] {
        if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [get_name $cell]]} {
            lappend sequential_masters $cell
        }
    }
    if {![llength $sequential_masters]} {
        error "eco.tcl: no register masters found to bar from resizing"
    }
    set_dont_use $sequential_masters

    # Slew and capacitance first, 10% inside the limits, as sign-off reads
    # them on its own extraction
    repair_design -slew_margin 10 -cap_margin 10

    # Buffers are only added, never removed, and gates are not cloned, so the
    # routed nets stay as they are wherever no miss is
    repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning

    # Only new and resized cells move: every other placed cell is locked
    # around the legaliser and set free again after it
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [net_signatures $block]
    set touched_nets {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend touched_nets $name
        }
    }
    set touched [llength $touched_nets]
    # Which wires are destroyed: every signal wire (all), and the router
    # completes the block again from the kept global routes; or the touched
    # nets' wires alone (touched), and the router completes them around the
    # kept wires of the rest. The touched mode stopped on R16 with 1,022
    # shorts and spacings on M1 to M3 across 807 nets, the rails among them
    # 214 times, that its violation passes could not rip up (runs/
    # release_1_3.rst, section 6); the mode that reroutes every signal
    # wire routed R7's ECO clean and lost 15.4 ps of setup and 2.3 ps of hold
    # against the repair's margins (runs/route_r7.rst, section 4), inside the
    # margins above. ECO_REROUTE=touched selects the other mode.
    set reroute all
    if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
        set reroute $::env(ECO_REROUTE)
    }
    if {$reroute ni {all touched}} {
        error "eco.tcl: ECO_REROUTE is '$reroute', not all or touched"
    }
    set destroyed 0
    set destroy_nets $touched_nets
    if {$reroute eq "all"} {
        set destroy_nets {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend destroy_nets [$net getName]
            }
        }
    }
    foreach name $destroy_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco.tcl: net $name is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

    set fill_cells {}
    foreach flavour $flavours {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # In the touched mode the router can stop (DRT-1231) on a pin of an
    # untouched net that it finds without an access point. The nets it names
    # lose their wires too, and the router runs again, at most three times;
    # any other stop, or a stop that names no net, is an error.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set kept_before [wire_checksums $block]
    set attempt 0
    set access_nets {}
    while 1 {
        incr attempt
        set route_log $report_dir/eco_route_$attempt.log
        # tee runs the command in a scope of its own, so it is given with
        # its arguments already substituted
        set route_command [list detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
        if {$reroute eq "touched"} {
            set route_command [list route_touched $report_dir/eco_drc.rpt $report_dir/eco_route_passes.txt $attempt]
        }
        if {![catch {tee -file $route_log $route_command} message]} {
            break
        }
        set handle [open $route_log]
        set lines [split [read $handle] "\n"]
        close $handle
        set named {}
        foreach line $lines {
            if {![string match "*DRT-1231*" $line]} {
                continue
            }
            foreach token [regexp -all -inline {[^\s(),]+} $line] {
                set token [string trimright $token .:]
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend named [[$iterm getNet] getName]
                } elseif {[$block findNet $token] ne "NULL"} {
                    lappend named $token
                }
            }
        }
        set named [lsort -unique $named]
        # With every wire destroyed, the named nets have none to lose
        if {![llength $named] || $attempt >= 3 || $reroute eq "all"} {
            error "eco.tcl: detailed routing stopped (attempt $attempt, [llength $named] nets named by DRT-1231): $message"
        }
        set handle [open $report a]
        puts $handle [format "%-28s attempt %d stopped at pin access on %d nets: %s" "routing" $attempt \
            [llength $named] [join [lrange $named 0 9] " "]]
        close $handle
        foreach name $named {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
            lappend access_nets $name
        }
    }
    # The kept wires that routing changed: in the touched mode, those of the
    # nets that the violation passes ripped up, and of any that DRT-1231 named
    set kept_after [wire_checksums $block]
    set changed {}
    dict for {name checksum} $kept_before {
        if {![dict exists $kept_after $name] || [dict get $kept_after $name] ne $checksum} {
            lappend changed $name
        }
    }
    set handle [open $report a]
    puts $handle [format "%-28s %d of %d kept wires changed by the router%s" "routing" [llength $changed] \
        [dict size $kept_before] [expr {[llength $changed] ? ": [join [lrange $changed 0 9] { }]" : ""}]]
    close $handle
    check_antennas -report_file $report_dir/eco_antennas.txt
    if {![design_is_routed]} {
        error "eco.tcl: nets are left unrouted"
    }
    # Written before the extraction below: extract_parasitics re-encodes the
    # wires and drops the router's patches. The final database of R6, written
    # after it, lost them, and sign-off read 19,137 M2 minimum-area and 28,656
    # V1 enclosure misses (runs/route_r6.rst, section 8)
    write_db $flow_dir/6_5_eco.odb

    set handle [open $report a]
    puts $handle [format "%-28s %d instances added, %d nets with changed pins, %d wires destroyed and rerouted (%d more for pin access), %d routing attempts" "edits" \
        [expr {[llength [$block getInsts]] - $insts_before}] $touched $destroyed [llength [lsort -unique $access_nets]] $attempt]
    close $handle
    set edited 1
    # The routed wires of the split nets are extracted now: the moved sinks
    # are reported with the constraints' own uncertainty
    if {[llength $split_sinks]} {
        unset_clock_uncertainty -hold [get_pins $split_sinks]
    }
    extract_routed $flow_dir/6_5_eco.spef
    report_slack $report "after ECO, extracted"

    # The moved sinks' registers on their routed wires, to judge the extra
    # hold uncertainty they were repaired with
    if {[llength $split_sinks]} {
        set worst_moved ""
        foreach name $split_sinks {
            foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == input"] {
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && ($worst_moved eq "" || $slack < $worst_moved)} {
                    set worst_moved $slack
                }
            }
        }
        if {$worst_moved eq ""} {
            error "eco.tcl: no hold slack found at the moved sinks' registers"
        }
        set handle [open $report a]
        puts $handle [format "%-28s %d moved sinks, worst hold slack at their registers %.1f ps" \
            "after ECO, extracted" [llength $split_sinks] $worst_moved]
        close $handle
    }
} else {
    set handle [open $report a]
    puts $handle "no miss above the margins: the routed database passes unchanged"
    close $handle
    # The routed database itself, since this session's extraction has
    # re-encoded its wires
    file copy -force $flow_dir/6_4_route.odb $flow_dir/6_5_eco.odb
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

tee -file $report_dir/eco_worst.txt -quiet {
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/eco_worst.txt -append -quiet {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1
}
tee -file $report_dir/eco_area.txt -quiet {report_design_area}
