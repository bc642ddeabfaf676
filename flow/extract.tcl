# ----------------------------------------------------------------------------
# extract.tcl   Parasitic extraction of the final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/views.tcl
read_db [input_file VIEWS_DB]

# The platform gives one set of rules; it serves every corner
set rules $platform_dir/rcx_patterns.rules
if {![file isfile $rules]} {
    error "no extraction rules $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set spef_file [output_file VIEWS_SPEF]
write_spef $spef_file
check_output $spef_file {^\*SPEF} {^\*D_NET }
puts "extract: [count_lines $spef_file {^\*D_NET }] nets in $spef_file"
