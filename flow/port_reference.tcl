# ----------------------------------------------------------------------------
# port_reference.tcl   Port budgets of a multi-corner session against the
#                      reference registers that sign-off picks one corner at a time
# ----------------------------------------------------------------------------
#
# The SDC measures each port budget from the register whose clock arrival is
# nearest the mean (at_mean_arrival). With several corners loaded, that is
# the register nearest the mean at all of them together; sign-off reads one
# corner a session and picks the register nearest that corner's mean. On the
# R6 routed database the two picks differed: the flow's register arrived later
# at FF than sign-off's, so input hold read -2.9 ps in the flow where sign-off
# read -17.8 ps (mf_fill_data[21], runs/route_r6.rst, section 6).
#
# align_port_references finds, for each clock, sign-off's register at every
# loaded corner and the difference d of the session's register against it.
# The session's budgets are then moved by the largest difference in the
# direction that makes each check at least as strict as sign-off's at every
# corner: input minimum and output maximum by the latest d, input maximum and
# output minimum by the earliest. Only this session's constraints change; the
# committed SDC is untouched. A line of the written SDC that it cannot read
# stops the stage.

proc port_reference_pick {clock} {
    # {corner {pin latency}}: the register nearest the mean at each corner on
    # its own, and the latency of every register at each corner
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "port_reference.tcl: clock $clock has no propagated arrival"
    }
    set latency [dict create]
    set best [dict create]
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set label [sta::get_full_name $pin]
        dict for {corner time} [dict get $rising $name] {
            dict set latency $label $corner $time
            set off [expr {abs($time - [dict get $means $corner])}]
            if {![dict exists $best $corner]
                || $off < [lindex [dict get $best $corner] 1]
                || ($off == [lindex [dict get $best $corner] 1] && $label < [lindex [dict get $best $corner] 0])} {
                dict set best $corner [list $label $off]
            }
        }
    }
    return [list $best $latency]
}

proc align_port_references {sdc_file report} {
    write_sdc $sdc_file
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle

    # The written SDC's time unit against the session's, from the clock period
    set scale {}
    foreach line [split $text "\n"] {
        if {[regexp {^create_clock -name clk -period (\S+) } $line -> written]} {
            set scale [expr {[get_property [get_clocks clk] period] / $written}]
        }
    }
    if {$scale eq ""} {
        error "port_reference.tcl: no create_clock for clk in $sdc_file"
    }

    # kind clock min_max value reference port
    set delays {}
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set unreferenced {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{\S+\}\](?: -(?:min|max))? -add_delay \[get_ports \{([^\}]+)\}\]$}
    set fixed 0
    foreach line [split $text "\n"] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp $pattern $line -> kind value clock min_max reference port]} {
            # A delay from the clock's edge, with no reference register,
            # does not move with the pick (ctrl_rst_n)
            if {[regexp $unreferenced $line -> port]} {
                incr fixed
                continue
            }
            error "port_reference.tcl: cannot read '$line' in $sdc_file"
        }
        lappend delays [list $kind $clock $min_max [expr {$value * $scale}] $reference $port]
    }
    if {![llength $delays]} {
        error "port_reference.tcl: no port delay with a reference register in $sdc_file"
    }

    set log [open $report a]
    puts $log [format "%-28s %d delays with a reference register, %d from the clock edge left as they are" \
        "port budgets" [llength $delays] $fixed]
    set shifts [dict create]
    foreach clock [lsort -unique [lmap delay $delays {lindex $delay 1}]] {
        set references [lsort -unique [lmap delay $delays {
            if {[lindex $delay 1] ne $clock} continue
            lindex $delay 4
        }]]
        if {[llength $references] != 1} {
            error "port_reference.tcl: clock $clock has [llength $references] reference registers: $references"
        }
        set reference [lindex $references 0]
        lassign [port_reference_pick $clock] best latency
        if {![dict exists $latency $reference]} {
            error "port_reference.tcl: reference $reference of $clock has no rising latency"
        }
        set late 0.0
        set early 0.0
        dict for {corner pick} $best {
            set pin [lindex $pick 0]
            set d [sta::time_sta_ui [expr {[dict get $latency $reference $corner] - [dict get $latency $pin $corner]}]]
            set late  [expr {max($late, $d)}]
            set early [expr {max($early, -$d)}]
            puts $log [format "%-28s %-8s %-8s sign-off register %s, session's %s later by %.1f ps" \
                "port reference" $clock $corner $pin $reference $d]
        }
        dict set shifts $clock [list $reference $late $early]
        puts $log [format "%-28s %-8s input min and output max moved by %.1f ps, input max and output min by %.1f ps" \
            "port budgets" $clock $late $early]
    }
    close $log

    # Re-issued for the same clock and reference, which replaces the value
    set groups [dict create]
    foreach delay $delays {
        lassign $delay kind clock min_max value reference port
        lassign [dict get $shifts $clock] reference late early
        switch -- $kind/$min_max {
            input/min  { set value [expr {$value - $late}] }
            input/max  { set value [expr {$value + $early}] }
            output/max { set value [expr {$value + $late}] }
            output/min { set value [expr {$value - $early}] }
        }
        dict lappend groups [list $kind $clock $min_max [format %.3f $value] $reference] $port
    }
    dict for {key ports} $groups {
        lassign $key kind clock min_max value reference
        set_${kind}_delay -clock $clock -reference_pin [get_pins $reference] -$min_max $value [get_ports $ports]
    }
}
