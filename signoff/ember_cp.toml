# ----------------------------------------------------------------------------
# ember_cp.toml   Sign-off configuration of the Ember-CP block
# ----------------------------------------------------------------------------

include = ["signoff/ember_cp.limits.toml", "signoff/ember_cp.power.toml"]
design  = "design.json"
patience = 4

related_clocks = [["clk", "ctrl_clk"]]

# CI judges the placed database, a whole run the final one
[vars]
layout = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ember_cp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ember_cp.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain stitching and clock-gate test enables are added by the flow after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response stays 0 (Ember-CP Interface Specification, section 2.2)"

[[allow]]
what   = "constant_output"
names  = ["wgd_disp_desc[15]"]
reason = "descriptor bits 15:11 carry the queue number zero-extended; at the built size of 12 queues bit 15 stays 0 (Ember-CP Interface Specification, section 4)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[1]", "axi_awaddr[0]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored (Ember-CP Interface Specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["sig_upd_addr[2]", "sig_upd_addr[1]", "sig_upd_addr[0]"]
reason = "signal handles are 8-byte aligned and the block uses bits 47:3 (Ember-CP Interface Specification, section 3.4)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "pin resets, asserted asynchronously outside and synchronized in their own domain"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Scan window run
# ============================================================================

# Clocks the block with scan_en high and no shift, which only the RTL can do:
# on the scanned netlist scan_en shifts every chain. It counts for mutants and
# coverage, and gate-level simulation leaves it out.
[[extra_bench]]
top       = "ember_cp_tb"
files     = ["model/ember_ref_pkg.sv", "tb/ember_cp_env.sv", "tb/ember_cp_bench.sv", "tb/ember_cp_tb.sv"]
plusargs  = ["+test=scan_window"]
timescale = "1ns/1ps"
