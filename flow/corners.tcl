# ----------------------------------------------------------------------------
# corners.tcl   Slow and fast Liberty for stages from the tree on
# ----------------------------------------------------------------------------

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Setup is repaired at SS and hold at FF in the same session. The fake SRAMs have
# one typical view, which serves both corners.
set fast_libs {}
foreach flavour $flavours {
    set vt [dict get $flavour_vt $flavour]
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
