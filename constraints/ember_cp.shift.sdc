# ----------------------------------------------------------------------------
# ember_cp.shift.sdc   Scan shift mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clock pins carry the 100 MHz test clock in phase
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Scan enable
# ============================================================================

# Shift mode: every scan flop takes SI and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]

source constraints/ember_cp.shared.sdc

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]

# Every port gets 49.5% of the test period outside the block
set clk_inputs   [get_ports -filter "direction == input"  {wgd_* mf_* l2_* sig_*}]
set clk_outputs  [get_ports -filter "direction == output" {wgd_* mf_* l2_* sig_*}]
set ctrl_inputs  [get_ports -filter "direction == input"  {axi_* scan_*}]
set ctrl_outputs [get_ports -filter "direction == output" {axi_* irq scan_*}]

# Core clock ports
set_input_delay  {*}$clk_arrival -max 4950 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0    $clk_inputs
set_output_delay {*}$clk_arrival -max 4950 $clk_outputs
set_output_delay {*}$clk_arrival -min 0    $clk_outputs

# Control clock ports, scan included
set_input_delay  {*}$ctrl_arrival -max 4950 $ctrl_inputs
set_input_delay  {*}$ctrl_arrival -min 0    $ctrl_inputs
set_output_delay {*}$ctrl_arrival -max 4950 $ctrl_outputs
set_output_delay {*}$ctrl_arrival -min 0    $ctrl_outputs
