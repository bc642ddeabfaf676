# ----------------------------------------------------------------------------
# write_abstract.tcl   LEF abstract of the block for the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/views.tcl
read_db [input_file VIEWS_DB]

# Every layer that the block uses, M8 and M9 of the grid included, is closed to
# the top except at the pins. The top joins the supplies on the M9 pin straps.
set lef_file [output_file VIEWS_LEF]
write_abstract_lef -bloat_occupied_layers $lef_file
check_output $lef_file "^MACRO $design_top\$" {^\s+CLASS BLOCK} {^\s+USE POWER} {^\s+USE GROUND}

set ports [llength [[ord::get_db_block] getBTerms]]
set pins [count_lines $lef_file {^\s+PIN \S+}]
if {$pins != $ports} {
    error "$lef_file has $pins pins for $ports ports"
}
puts "write_abstract: $pins pins in $lef_file"
