# ----------------------------------------------------------------------------
# ember_cp.shared.sdc   Derates, port electricals and resets of both modes
# ----------------------------------------------------------------------------

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fake SRAMs have only a typical view, so their delays carry 10% instead of 5%
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$master]
}

# ============================================================================
# Port drivers and loads, clocks included
# ============================================================================

# The block's timing models are written without drivers, since the model writer
# would add the clock port's driver into every arc
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Resets
# ============================================================================

# rst_n is asserted asynchronously at the pin and sampled only by the core reset
# synchronizer on clk. The bound keeps the wire to its first stage within one clk
# period; hold has no meaning for an asynchronous input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n is asynchronous in the same way and sampled only by the control reset
# synchronizer on ctrl_clk, so it is bound to one ctrl_clk period.
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
