# ----------------------------------------------------------------------------
# write_timing_model.tcl   Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output
source [file dirname [info script]]/views.tcl
set corner [string tolower $::env(VIEWS_CORNER)]
read_corner $corner
read_db [input_file VIEWS_DB]
read_spef [input_file VIEWS_SPEF]

# ============================================================================
# Functional constraints as signed off
# ============================================================================

# Port budgets follow the built tree. The ports are left without a driving
# cell, which write_timing_model would add into every arc from the clock pin.
set ::clock_tree_built   1
set ::ideal_port_drivers 1
read_sdc constraints/ember_cp.func.sdc

set lib_file [output_file VIEWS_LIBERTY]
set sdc_probe $lib_file.sdc
write_sdc -no_timestamp $sdc_probe
set drivers [count_lines $sdc_probe {^set_driving_cell}]
file delete $sdc_probe
if {$drivers > 0} {
    error "the functional SDC still sets $drivers port drivers; it must skip set_driving_cell when ::ideal_port_drivers is set"
}

# The top applies its own derates and clock source latency to the model's
# arcs, so the block's are taken off to avoid counting them twice
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file
check_output $lib_file "^library \\(${design_top}_$corner\\)" "^ *cell \\(\"?$design_top\"?\\)" {related_pin}

set ports [llength [[ord::get_db_block] getBTerms]]
set pins [count_lines $lib_file {^ *pin *\(}]
if {$pins != $ports} {
    error "$lib_file has $pins pins for $ports ports"
}
puts "write_timing_model: $corner, $pins pins and [count_lines $lib_file {^ *timing *\(}] arcs"
