# ----------------------------------------------------------------------------
# clock_report.tcl   Insertion, skew, port-register spread and utilization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# One corner a session, so that no view mixes corners
set corner $::env(REPORT_CORNER)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
source [file dirname [info script]]/restrictions.tcl
set ::clock_tree_built 1
read_sdc constraints/ember_cp.func.sdc
# Extracted wires only, as sign-off times them
if {![info exists ::env(REPORT_SPEF)] || ![file isfile $::env(REPORT_SPEF)]} {
    error "clock_report.tcl: REPORT_SPEF names no extracted parasitics file"
}
read_spef $::env(REPORT_SPEF)
set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
report_worst_slack -max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Limits
# ============================================================================

# The tree of ctrl_clk within 10 ps of that of clk, and cells with macros
# within the placed utilization that the routing margin allows
set balance_limit_ps 10.0

# ============================================================================
# Register arrivals
# ============================================================================

# Each pin at the midpoint of its early and late arrival, and each clock's
# mean as the port budgets count it (the sign-off SDC procedure, registers
# without macros), so that offsets are those the budgets see
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set means [dict create]
foreach clock {clk ctrl_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} {
        error "clock_report.tcl: $clock has no propagated arrival at its registers"
    }
    dict set means $clock $mean
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    dict lappend arrivals [get_full_name $clocks] [arrival $pin]
}

set failures {}
set lines {}
lappend lines "corner      $corner"
lappend lines "parasitics  $parasitics"
lappend lines ""
lappend lines [format "%-10s %8s %10s %10s %10s %10s" clock registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {clock values} $arrivals {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $low \
        [dict get $means $clock] $high [expr {$high - $low}]]
}
set balance [expr {[dict get $means ctrl_clk] - [dict get $means clk]}]
lappend lines ""
lappend lines [format "ctrl_clk mean minus clk mean  %8.1f ps (limit %.0f)" $balance $balance_limit_ps]
if {abs($balance) > $balance_limit_ps} {
    lappend failures "tree balance"
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Worst slack of the paths given, in ps, or a dash where none is timed
proc worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}]
}

# Each pin's lead on its clock's mean, with the worst read paths (launched at
# the pin) and the worst paths into the macro's other inputs: setup in a slow
# session, hold in a fast one. These are figures, not limits: the paths are
# held by sign-off's setup and hold.
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
lappend lines ""
lappend lines "Macro clock pins, $path_delay slack in ps"
lappend lines [format "%-44s %-9s %10s %10s %10s %10s" "macro clock pin" clock "arrival" "lead" "read" "inputs"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins {}
    set data_pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        # By exact name: the escaped brackets of array instances are no
        # pattern for get_pins once the names pass through a list
        set pin [sta::find_pin [$inst getName]/[$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_pins $pin
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend data_pins $pin
        }
    }
    set inputs [worst_slack -to $data_pins -path_delay $path_delay]
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set clock [get_full_name [get_property $pin clocks]]
        set lead [expr {[dict get $means $clock] - [arrival $pin]}]
        set read [worst_slack -from $pin -path_delay $path_delay]
        lappend lines [format "%-44s %-9s %10.1f %10.1f %10s %10s" $name $clock [arrival $pin] $lead $read $inputs]
    }
}

# ============================================================================
# Port registers
# ============================================================================

# Registers and macros that a port reaches through logic alone, by interface,
# against the mean that the port budgets count from. Figures, not limits:
# sign-off holds the port paths to their budgets and the port registers to
# their own mean.
set interfaces {
    east  {wgd_*}
    west  {mf_*}
    north {l2_* sig_*}
    south {axi_* irq}
}
lappend lines ""
lappend lines "Port registers against the clock mean"
lappend lines [format "%-9s %-9s %9s %12s %12s %12s" interface clock registers "early (ps)" "late (ps)" "spread (ps)"]
foreach {interface patterns} $interfaces {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set clock_pins {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
                lappend clock_pins $clock_pin
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {![get_property $pin is_port] && [get_property $pin is_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    set offsets [dict create]
    foreach pin [lsort -unique $clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_full_name $clocks]
        dict lappend offsets $clock [expr {[arrival $pin] - [dict get $means $clock]}]
    }
    if {![dict size $offsets]} {
        error "clock_report.tcl: no register found behind the $interface ports"
    }
    dict for {clock values} $offsets {
        set early [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-9s %-9s %9d %12.1f %12.1f %12.1f" $interface $clock [llength $values] $early $late \
            [expr {$late - $early}]]
    }
}

# ============================================================================
# Utilization
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {$used / $core_area}]
lappend lines ""
lappend lines [format "utilization  %.1f%% of %.0f um2, cells, taps and macros without fill (limit %.0f%%)" \
    [expr {100 * $utilization}] $core_area [expr {100 * $max_placed_utilization}]]
if {$utilization > $max_placed_utilization} {
    lappend failures "utilization"
}

lappend lines ""
if {[llength $failures]} {
    lappend lines "clock_report: FAIL [join $failures {, }]"
} else {
    lappend lines "clock_report: PASS"
}
set handle [open $::env(REPORT_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
