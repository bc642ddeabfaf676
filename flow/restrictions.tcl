# ----------------------------------------------------------------------------
# restrictions.tcl   Dont-use list, wire parasitics and scan enable
# ----------------------------------------------------------------------------

# Excluded cells stay out of every resizer, tree and fill command
set handle [open $dont_use_file]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $dont_use] < 100} {
    error "restrictions.tcl: $dont_use_file holds [llength $dont_use] cells, expected the full exclusion list"
}
set_dont_use $dont_use

source $platform_dir/setRC.tcl

# Scan enable stays free in the flow so that shift paths are timed for hold
set ::scan_enable_free 1
