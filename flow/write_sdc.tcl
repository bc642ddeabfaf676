# ----------------------------------------------------------------------------
# write_sdc.tcl   Sign-off constraints of one mode for hand-off
# ----------------------------------------------------------------------------

source [file dirname [info script]]/views.tcl
set mode $::env(VIEWS_MODE)
read_corner ss
read_db [input_file VIEWS_DB]
read_spef [input_file VIEWS_SPEF]

# Sign-off's constraints: scan_en held by case analysis, not left free as in
# the flow, and port budgets against the built tree's mean arrival
if {[info exists ::scan_enable_free]} {
    error "::scan_enable_free is set; the hand-off constraints are sign-off's"
}
set ::clock_tree_built 1
set mode_sdc constraints/ember_cp.$mode.sdc
if {![file isfile $mode_sdc]} {
    error "no constraints for mode $mode"
}
read_sdc $mode_sdc

set sdc_file [output_file VIEWS_SDC]
write_sdc -no_timestamp $sdc_file

# ============================================================================
# Exception reasons
# ============================================================================

# write_sdc drops comments, so each exception gets its reasons back from this
# table, matched on the whole command; an exception without one stops the view.
# write_sdc merges exceptions of equal value (ctrl_rst_n's bound and scan_in's
# are both one ctrl_clk period), so every reason that matches is written.
set exception_reasons {
    {^set_max_delay .*scan_in}
    "scan_in starts no functional path while scan_en is low. It is bound to one ctrl_clk period, and the shift mode times it against its own period."
    {^set_max_delay .*get_ports \{?(ctrl_)?rst_n\}?\]}
    "Asynchronous reset pin, sampled only by its two-flop synchronizer. The bound keeps the wire to the first stage within one period of that clock."
    {^set_false_path .*(-hold .*get_ports \{?(ctrl_)?rst_n\}?\]|get_ports \{?(ctrl_)?rst_n\}?\].* -hold)}
    "Asynchronous reset pin: hold has no meaning for an input with no timing relation to the clock."
}
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set command ""
set first_line 0
foreach line $lines {
    if {$command eq ""} {
        set first_line [llength $output]
    }
    lappend output $line
    append command [string trimright $line "\\"] " "
    if {[string index $line end] eq "\\"} {
        continue
    }
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)} $command]} {
        set reasons {}
        foreach {pattern text} $exception_reasons {
            if {[regexp -- $pattern $command]} {
                lappend reasons "# $text"
            }
        }
        if {![llength $reasons]} {
            error "write_sdc.tcl: no written reason for the exception '[string trim $command]'"
        }
        set output [linsert $output $first_line {*}$reasons]
    }
    set command ""
}
set handle [open $sdc_file w]
puts -nonewline $handle [join $output "\n"]
close $handle
check_output $sdc_file {^create_clock} {^set_propagated_clock} {^set_case_analysis .*scan_en} \
    {^set_input_delay .*-reference_pin} {^set_output_delay .*-reference_pin}
