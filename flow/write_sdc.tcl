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
check_output $sdc_file {^create_clock} {^set_propagated_clock} {^set_case_analysis .*scan_en} \
    {^set_input_delay .*-reference_pin} {^set_output_delay .*-reference_pin}
