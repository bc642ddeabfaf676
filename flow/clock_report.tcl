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
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Limits
# ============================================================================

# Port registers stay within the larger of 5% of the period and 30 ps of their
# clock's mean, the tree of ctrl_clk within 10 ps of that of clk, macro clock
# pins 25 to 55 ps ahead of the mean, and cells with macros within the placed
# utilization that the routing margin allows
set spread_limit_ps  [expr {max(30.0, 0.05 * $clock_period_ps)}]
set balance_limit_ps 10.0
set lead_range_ps    {25.0 55.0}

# ============================================================================
# Register arrivals
# ============================================================================

proc rising_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    dict lappend arrivals [get_full_name $clocks] [rising_arrival $pin]
}

set failures {}
set lines {}
lappend lines "corner      $corner"
lappend lines "parasitics  $parasitics"
lappend lines ""
lappend lines [format "%-10s %8s %10s %10s %10s %10s" clock registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set means [dict create]
dict for {clock values} $arrivals {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    lappend lines [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}
foreach clock {clk ctrl_clk} {
    if {![dict exists $means $clock]} {
        error "clock_report.tcl: no register clock pin of $clock has a propagated arrival"
    }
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

lappend lines ""
lappend lines [format "%-44s %-9s %10s %10s" "macro clock pin" clock "arrival" "lead (ps)"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        set clock [get_full_name [get_property $pin clocks]]
        set lead [expr {[dict get $means $clock] - [rising_arrival $pin]}]
        lappend lines [format "%-44s %-9s %10.1f %10.1f" $name $clock [rising_arrival $pin] $lead]
        if {$lead < [lindex $lead_range_ps 0] || $lead > [lindex $lead_range_ps 1]} {
            lappend failures "macro lead $name"
        }
    }
}

# ============================================================================
# Port registers
# ============================================================================

# Registers and macros that a port reaches through logic alone, by interface
set interfaces {
    east  {wgd_*}
    west  {mf_*}
    north {l2_* sig_*}
    south {axi_* irq}
}
lappend lines ""
lappend lines [format "%-6s %-9s %9s %12s %12s %9s" interface clock registers "early (ps)" "late (ps)" "limit"]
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
        dict lappend offsets $clock [expr {[rising_arrival $pin] - [dict get $means $clock]}]
    }
    if {![dict size $offsets]} {
        error "clock_report.tcl: no register found behind the $interface ports"
    }
    dict for {clock values} $offsets {
        set early [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-9s %-9s %9d %12.1f %12.1f %9.1f" $interface $clock [llength $values] $early $late $spread_limit_ps]
        if {max(abs($early), abs($late)) > $spread_limit_ps} {
            lappend failures "port spread $interface $clock"
        }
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
