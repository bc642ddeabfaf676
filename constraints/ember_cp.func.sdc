# ----------------------------------------------------------------------------
# ember_cp.func.sdc   Functional mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1111 [get_ports clk]
create_clock -name ctrl_clk -period 2222 [get_ports ctrl_clk]

# ctrl_clk is clk divided by two outside the block, with its rising edges at the
# pin within 20 ps of those of clk. The spread is modeled as source latency.
set_clock_latency -source -early -20 [get_clocks ctrl_clk]
set_clock_latency -source -late   20 [get_clocks ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Scan enable
# ============================================================================

if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # The flow leaves scan_en free so that the shift paths get hold repair. Setup
    # from scan_en and to scan_out belongs to the shift mode's 10 ns period.
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
    # Functional mode: scan shift is off, so scan_out reads 0 and SE pins hold D
    set_case_analysis 0 [get_ports scan_en]
}

# A flop ignores SI while scan_en is low, so scan_in starts no functional path in
# this mode. On the chains of clk it crosses from ctrl_clk with too little of a clk
# cycle left, so it is bound to one ctrl_clk period instead; the shift mode times
# it against its own 10 ns. Hold stays checked.
set_max_delay 2222 -ignore_clock_latency -from [get_ports {scan_in[*]}]

source constraints/ember_cp.shared.sdc

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]

# East, workgroup dispatcher
set east_inputs  [get_ports -filter "direction == input"  wgd_*]
set east_outputs [get_ports -filter "direction == output" wgd_*]
set_input_delay  {*}$clk_arrival -max 720 $east_inputs
set_input_delay  {*}$clk_arrival -min 0   $east_inputs
set_output_delay {*}$clk_arrival -max 720 $east_outputs
set_output_delay {*}$clk_arrival -min 0   $east_outputs

# West, memory fabric
set west_inputs  [get_ports -filter "direction == input"  mf_*]
set west_outputs [get_ports -filter "direction == output" mf_*]
set_input_delay  {*}$clk_arrival -max 500 $west_inputs
set_input_delay  {*}$clk_arrival -min 0   $west_inputs
set_output_delay {*}$clk_arrival -max 500 $west_outputs
set_output_delay {*}$clk_arrival -min 0   $west_outputs

# North, L2 fence and signal ports
set north_inputs  [get_ports -filter "direction == input"  {l2_* sig_*}]
set north_outputs [get_ports -filter "direction == output" {l2_* sig_*}]
set_input_delay  {*}$clk_arrival -max 450 $north_inputs
set_input_delay  {*}$clk_arrival -min 0   $north_inputs
set_output_delay {*}$clk_arrival -max 450 $north_outputs
set_output_delay {*}$clk_arrival -min 0   $north_outputs

# South, registers, interrupt and scan on ctrl_clk
set south_inputs  [get_ports -filter "direction == input"  {axi_* scan_*}]
set south_outputs [get_ports -filter "direction == output" {axi_* irq scan_*}]
set_input_delay  {*}$ctrl_arrival -max 1100 $south_inputs
set_input_delay  {*}$ctrl_arrival -min 0    $south_inputs
set_output_delay {*}$ctrl_arrival -max 1100 $south_outputs
set_output_delay {*}$ctrl_arrival -min 0    $south_outputs
