# ----------------------------------------------------------------------------
# settings.tcl   Flow settings by stage, shared by Yosys and OpenROAD
# ----------------------------------------------------------------------------

set design_top  ember_cp
set flow_dir    $::env(FLOW_DIR)
set report_dir  $flow_dir/reports
set threads     8

# ============================================================================
# Platform, read in place
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t

# Flavours in order of preference: LVT gives the flops and clock gates
set flavours     {L R SL}
set flavour_vt   {L LVT R RVT SL SLVT}

set std_lefs {}
foreach flavour $flavours {
    lappend std_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set macro_count {
    fakeram_256x128     4
    fakeram_256x64      2
    fakeram7_256x32     2
    fakeregfile_128x64  8
    fakeregfile_32x46   2
}
set macro_masters [dict keys $macro_count]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Liberty of the slow corner (SS, 0.63 V, 100 C)
set slow_libs {}
foreach flavour $flavours {
    set vt [dict get $flavour_vt $flavour]
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set dont_use_file $flow_dir/dont_use.txt
set approved_file $flow_dir/approved.txt

# ============================================================================
# Synthesis
# ============================================================================

set clock_period_ps  1111
set synth_flavours   {L SL}
set clock_gate_cell  ICGx1_ASAP7_75t_L
set clock_gate_size  8
set flop_lib         $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set pass_buffer      {BUFx2_ASAP7_75t_L A Y}
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9

# ============================================================================
# Floorplan
# ============================================================================

set utilization      0.53
set aspect_ratio     1.3
# Outline frozen with the east pin order at RTL freeze (run R3's synthesis at
# 53% and 1.3:1, snapped to the macro grid). A later synthesis keeps it.
set core_width_um    228.852
set core_height_um   176.04
set channel_um       8.0
set core_margin      2.16
set pin_layer_ns     M5
set pin_layer_ew     M4
# Signals stop at M7 and M8 and M9 carry only the grid. M1 holds cell pins and
# rails, so global routing starts on M2.
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7
set power_layers     {M8 M9}
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance_um  25
set macro_halo_um    2.0

# ============================================================================
# Power grid
# ============================================================================

# Strap sizes follow the drop estimate in the specification's power section.
# Each pitch is per net; on M5 to M7 the VDD and VSS straps run as close pairs to
# leave routing room, on M8 and M9 they alternate evenly. M8 and M9 carry no
# signal, so their straps repeat every 5.4 um per net: the static drop of the
# last layout arose mostly there, between the bumps (runs/route_r5.rst,
# section 4), and 1.1 um of spacing is above the deck's 1.0 um for wide edges.
# The descriptor register files get wide M5 straps and M6 and M7 straps of
# their own at file_upper_pitch, since their corner had the largest drop.
set rail_width       0.018
set m5_width         0.12
set m5_pitch         5.4
set m5_spacing       0.072
set macro_m5_pitch   2.16
set m6_width         0.288
set m6_pitch         5.4
set m6_spacing       0.096
set m7_width         0.544
set m7_pitch         10.8
set m7_spacing       0.096
set m8_width         1.6
set m8_pitch         5.4
set m8_spacing       1.1
set m9_width         1.6
set m9_pitch         5.4
set m9_spacing       1.1
set file_m5_width    0.312
set file_m5_spacing  0.096
set file_m5_pitch    1.08
set file_upper_pitch 2.7
set rail_m2_endcap   0.010
set cut_pitch_m6_m7  {0.34 0.08}
set cut_pitch_m8_m9  0.114

# ============================================================================
# Scan
# ============================================================================

set scan_chains      16
set scan_balance     0.10
set scan_flop_map    {DFFHQN SDFH DFFLQN SDFL}
set scan_gate_cell   AND2x2_ASAP7_75t_L
set scan_leaf_cell   BUFx4_ASAP7_75t_L
set scan_leaf_size   32

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60

# Cells, buffers and macros over the core after repair; above this the
# routing margin of the 53% start is judged spent
set max_placed_utilization 0.70
set setup_margin_ps  0
set wire_rc_layer    M3
