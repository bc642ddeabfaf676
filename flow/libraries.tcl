# ----------------------------------------------------------------------------
# libraries.tcl   Liberty views for OpenROAD stages
# ----------------------------------------------------------------------------

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Slow corner only: placement repairs setup at SS, and hold waits for the tree
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
