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

# The ECO also loads the typical corner: hold of input paths is worst where the
# tree's insertion delay is long against the input's fixed minimum delay, and
# the last routed layout missed it by 7.9 ps at TT while FF and SS were repaired
set corner_names {slow fast}
if {[info exists with_typical] && $with_typical} {
    lappend corner_names typical
}
define_corners {*}$corner_names
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
if {"typical" in $corner_names} {
    foreach flavour $flavours {
        set vt [dict get $flavour_vt $flavour]
        foreach lib [list \
            $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
            read_liberty -corner typical $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty -corner typical $lib
    }
}
