# ----------------------------------------------------------------------------
# gatesim.mk   Gate-level scan shift and X runs on a netlist
# ----------------------------------------------------------------------------

GATESIM_NETLIST ?= build/flow/6_final.v
GATESIM_DIR     ?= build/gatesim
THREADS         ?= 8
NUM_QUEUES      ?= 12
FLOW_HOME       ?= /opt/orfs/flow
FLOW_DIR        ?= build/flow

GATESIM_STEM    := $(basename $(notdir $(GATESIM_NETLIST)))
GATESIM_RUN     := $(GATESIM_DIR)/$(GATESIM_STEM)
GATESIM_TOOLS   := python3 yosys iverilog vvp verilator openroad
GATESIM_TIMEOUT := 3600

# Liberty of every flavour the flow can place, read in place for cell functions
GATESIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATESIM_LIBERTY := $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT, \
                       $(wildcard $(GATESIM_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
GATESIM_MACROS  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GATESIM_MACRO_MODELS := $(foreach macro,$(GATESIM_MACROS),rtl/macros/$(macro).sv)
GATESIM_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

GATESIM_MODELS  := $(GATESIM_RUN)/cells_liberty.v $(GATESIM_RUN)/cells_extra.v tests/gatesim/icg_model.sv \
                   $(GATESIM_MACRO_MODELS)
GATESIM_EXPECT  ?= $(GATESIM_RUN)/scan_expect.hex
GATESIM_SCAN_REPORT   ?= $(FLOW_DIR)/reports/scan_chains.txt
GATESIM_XPROP_PLUSARGS ?=


.PHONY: gatesim gatesim-scan gatesim-xprop gatesim-fails gatesim-tools gatesim-always
gatesim-always:

gatesim: gatesim-scan gatesim-xprop

gatesim-tools:
	@for tool in $(GATESIM_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "gatesim: FAIL missing tool $$tool"; exit 1; }; \
	done
	@test $(words $(GATESIM_LIBERTY)) -eq 15 || \
	    { echo "gatesim: FAIL found $(words $(GATESIM_LIBERTY)) of 15 Liberty files in $(GATESIM_LIB_DIR)"; exit 1; }

# ============================================================================
# Netlist and cell models
# ============================================================================

# The placed checkpoint written out for simulation before the final netlist
# exists. The checkpoint is read as it stands: naming it as a prerequisite
# would let make rerun the flow from here.
$(GATESIM_DIR)/5_place.v: gatesim-always | gatesim-tools
	@test -f $(FLOW_DIR)/5_place.odb || { echo "gatesim: FAIL no checkpoint $(FLOW_DIR)/5_place.odb"; exit 1; }
	@mkdir -p $(GATESIM_DIR)
	@if [ ! -f $@ ] || [ $(FLOW_DIR)/5_place.odb -nt $@ ]; then \
	    echo "gatesim: writing $@"; \
	    NETLIST_DB=$(FLOW_DIR)/5_place.odb NETLIST_OUT=$@.tmp openroad -no_init -no_splash -exit \
	        tests/gatesim/write_netlist.tcl > $(GATESIM_DIR)/5_place.netlist.log 2>&1 && mv $@.tmp $@ || \
	        { tail -20 $(GATESIM_DIR)/5_place.netlist.log; rm -f $@.tmp; exit 1; }; \
	fi

# The netlist and the flow's chain report are copied in when their content
# changes. Naming them as prerequisites would let make rebuild the flow up to
# the final netlist from a gate-level check.
$(GATESIM_RUN)/netlist.v: gatesim-always $(filter $(GATESIM_DIR)/5_place.v,$(GATESIM_NETLIST))
	@test -f $(GATESIM_NETLIST) || { echo "gatesim: FAIL no netlist $(GATESIM_NETLIST)"; exit 1; }
	@mkdir -p $(GATESIM_RUN)
	@cmp -s $(GATESIM_NETLIST) $@ || { echo "gatesim: netlist $(GATESIM_NETLIST)"; cp $(GATESIM_NETLIST) $@; }

$(GATESIM_RUN)/flow_scan_chains.txt: gatesim-always
	@test -f $(GATESIM_SCAN_REPORT) || { echo "gatesim: FAIL no chain report $(GATESIM_SCAN_REPORT)"; exit 1; }
	@mkdir -p $(GATESIM_RUN)
	@cmp -s $(GATESIM_SCAN_REPORT) $@ || cp $(GATESIM_SCAN_REPORT) $@

$(GATESIM_RUN)/cells_liberty.v $(GATESIM_RUN)/cells_extra.v &: $(GATESIM_RUN)/netlist.v tests/gatesim/cell_models.py \
        tests/gatesim/netlist.py tests/gatesim/icg_model.sv $(GATESIM_MACRO_MODELS) | gatesim-tools
	@mkdir -p $(GATESIM_RUN)
	@python3 tests/gatesim/cell_models.py --netlist $(GATESIM_RUN)/netlist.v --liberty $(GATESIM_LIBERTY) \
	    --macro-models $(GATESIM_MACRO_MODELS) --clock-gate-model tests/gatesim/icg_model.sv --num-queues $(NUM_QUEUES) \
	    --out-liberty $(GATESIM_RUN)/cells_liberty.v --out-extra $(GATESIM_RUN)/cells_extra.v

# ============================================================================
# Scan shift
# ============================================================================

$(GATESIM_RUN)/scan_expect.hex: $(GATESIM_RUN)/netlist.v $(GATESIM_RUN)/flow_scan_chains.txt tests/gatesim/scan_chains.py \
        tests/gatesim/liberty.py tests/gatesim/netlist.py | gatesim-tools
	@mkdir -p $(GATESIM_RUN)
	@python3 tests/gatesim/scan_chains.py --netlist $(GATESIM_RUN)/netlist.v --liberty $(GATESIM_LIBERTY) \
	    --macro-models $(GATESIM_MACRO_MODELS) --flow-report $(GATESIM_RUN)/flow_scan_chains.txt \
	    --expect $@ --summary $(GATESIM_RUN)/scan_chains.txt

$(GATESIM_RUN)/scan.vvp: $(GATESIM_RUN)/netlist.v $(GATESIM_MODELS) tests/gatesim/scan_shift_tb.sv
	@echo "gatesim: compiling $@"
	@iverilog -g2012 -s scan_shift_tb -o $@ tests/gatesim/scan_shift_tb.sv $(GATESIM_RUN)/netlist.v $(GATESIM_MODELS) \
	    > $(GATESIM_RUN)/scan_compile.log 2>&1 || { tail -20 $(GATESIM_RUN)/scan_compile.log; rm -f $@; exit 1; }

gatesim-scan: $(GATESIM_RUN)/scan.vvp $(GATESIM_EXPECT) | gatesim-tools
	@echo "gatesim-scan: $(GATESIM_NETLIST) against $(GATESIM_EXPECT)"
	@timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_RUN)/scan.vvp +expect=$(GATESIM_EXPECT) > $(GATESIM_RUN)/scan.log 2>&1; \
	    status=$$?; grep -E "^(chain|SCAN)" $(GATESIM_RUN)/scan.log; \
	    test $$status -eq 0 || { echo "gatesim-scan: FAIL simulator exit $$status, see $(GATESIM_RUN)/scan.log"; exit 1; }; \
	    grep -q "^SCAN FAIL" $(GATESIM_RUN)/scan.log && { echo "gatesim-scan: FAIL"; exit 1; }; \
	    grep -q "^SCAN PASS" $(GATESIM_RUN)/scan.log || { echo "gatesim-scan: FAIL no pass line"; exit 1; }

# ============================================================================
# Four-state run after reset
# ============================================================================

$(GATESIM_RUN)/xprop_probes.svh: $(GATESIM_RUN)/netlist.v doc/interface.rst tests/gatesim/xprop_probes.py \
        tests/gatesim/netlist.py | gatesim-tools
	@mkdir -p $(GATESIM_RUN)
	@python3 tests/gatesim/xprop_probes.py --netlist $(GATESIM_RUN)/netlist.v --interface doc/interface.rst \
	    --macros $(GATESIM_MACROS) --out $@

$(GATESIM_RUN)/xprop.vvp: $(GATESIM_RUN)/netlist.v $(GATESIM_MODELS) $(GATESIM_RUN)/xprop_probes.svh \
        tests/gatesim/xprop_tb.sv rtl/ember_cp_pkg.sv
	@echo "gatesim: compiling $@"
	@iverilog -g2012 -s xprop_tb -DEMBER_NUM_QUEUES=$(NUM_QUEUES) -I $(GATESIM_RUN) -o $@ rtl/ember_cp_pkg.sv \
	    tests/gatesim/xprop_tb.sv $(GATESIM_RUN)/netlist.v $(GATESIM_MODELS) \
	    > $(GATESIM_RUN)/xprop_compile.log 2>&1 || { tail -20 $(GATESIM_RUN)/xprop_compile.log; rm -f $@; exit 1; }

gatesim-xprop: $(GATESIM_RUN)/xprop.vvp | gatesim-tools
	@echo "gatesim-xprop: $(GATESIM_NETLIST) $(GATESIM_XPROP_PLUSARGS)"
	@timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_RUN)/xprop.vvp +period_ns=$(GATESIM_PERIOD) $(GATESIM_XPROP_PLUSARGS) \
	    > $(GATESIM_RUN)/xprop.log 2>&1; \
	    status=$$?; grep -E "^(cycle|macros|outputs|XPROP)" $(GATESIM_RUN)/xprop.log | tail -25; \
	    test $$status -eq 0 || { echo "gatesim-xprop: FAIL simulator exit $$status, see $(GATESIM_RUN)/xprop.log"; exit 1; }; \
	    grep -q "^XPROP FAIL" $(GATESIM_RUN)/xprop.log && { echo "gatesim-xprop: FAIL"; exit 1; }; \
	    grep -q "^XPROP PASS" $(GATESIM_RUN)/xprop.log || { echo "gatesim-xprop: FAIL no pass line"; exit 1; }

# ============================================================================
# Each check seen to fail
# ============================================================================

GATESIM_FAILS := $(GATESIM_DIR)/fails
GATESIM_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Runs a command that must fail with the given text in its output
define expect_failure
	@echo "gatesim-fails: $(1)"
	@output=$$($(2) 2>&1); status=$$?; printf '%s\n' "$$output" > $(GATESIM_FAILS)/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "gatesim-fails: $(1) passed, expected a failure"; exit 1; fi; \
	    printf '%s\n' "$$output" | grep -qE "$(3)" || \
	        { tail -20 $(GATESIM_FAILS)/$(1).log; echo "gatesim-fails: $(1) failed without '$(3)'"; exit 1; }; \
	    printf '%s\n' "$$output" | grep -E "$(3)" | head -3
endef

gatesim-fails: $(GATESIM_RUN)/scan_expect.hex $(GATESIM_RUN)/scan.vvp $(GATESIM_RUN)/xprop.vvp
	@mkdir -p $(GATESIM_FAILS)

# Scan: chain 3 expected one cycle longer than traced
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); word = int(lines[3].split()[0], 16) + 1; \
	    lines[3] = f"{word:08x}  // chain 3, one cycle too long"; open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    $(GATESIM_RUN)/scan_expect.hex $(GATESIM_FAILS)/scan_expect_long.hex
	$(call expect_failure,scan_length,$(GATESIM_MAKE) gatesim-scan GATESIM_EXPECT=$(GATESIM_FAILS)/scan_expect_long.hex,^chain  3 .*FAIL)

# Scan: chain 5 broken by one flop whose SE is tied low
	@python3 tests/gatesim/damage_netlist.py --netlist $(GATESIM_RUN)/netlist.v --liberty $(GATESIM_LIBERTY) \
	    --macro-models $(GATESIM_MACRO_MODELS) --hold-scan-enable 5 --out $(GATESIM_FAILS)/scan_held.v
	$(call expect_failure,scan_enable,$(GATESIM_MAKE) gatesim-scan GATESIM_NETLIST=$(GATESIM_FAILS)/scan_held.v GATESIM_DIR=$(GATESIM_FAILS),^chain  5 .*FAIL)

# Scan: a flow report whose chain 7 differs from the netlist
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(?m)^(7 +\w+ +)(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 2), text); \
	    open(sys.argv[2], "w").write(text)' $(GATESIM_RUN)/flow_scan_chains.txt $(GATESIM_FAILS)/scan_report_wrong.txt
	$(call expect_failure,scan_report,python3 tests/gatesim/scan_chains.py --netlist $(GATESIM_RUN)/netlist.v \
	    --liberty $(GATESIM_LIBERTY) --macro-models $(GATESIM_MACRO_MODELS) --flow-report $(GATESIM_FAILS)/scan_report_wrong.txt \
	    --expect $(GATESIM_FAILS)/scan_report_wrong.hex --summary $(GATESIM_FAILS)/scan_report_wrong.summary,FAIL chain 7: netlist)

# X: macros that start known, and a control output with an undriven source
	$(call expect_failure,xprop_memory,$(GATESIM_MAKE) gatesim-xprop GATESIM_XPROP_PLUSARGS=+fill_memory,XPROP FAIL .*macro words start known)
	@python3 tests/gatesim/damage_netlist.py --netlist $(GATESIM_RUN)/netlist.v --liberty $(GATESIM_LIBERTY) \
	    --macro-models $(GATESIM_MACRO_MODELS) --float-driver mf_fetch_valid --out $(GATESIM_FAILS)/xprop_floating.v
	$(call expect_failure,xprop_output,$(GATESIM_MAKE) gatesim-xprop GATESIM_NETLIST=$(GATESIM_FAILS)/xprop_floating.v GATESIM_DIR=$(GATESIM_FAILS),mf_fetch_valid is x)

	@echo "gatesim-fails: every check failed on its bad input"
