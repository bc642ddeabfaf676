# ----------------------------------------------------------------------------
# write_def.tcl   DEF of the final database for streaming
# ----------------------------------------------------------------------------

source [file dirname [info script]]/views.tcl
read_db [input_file VIEWS_DB]

set def_file [output_file VIEWS_DEF]
write_def $def_file
check_output $def_file {^COMPONENTS [1-9]} {^NETS [1-9]} {^END DESIGN}
