# ----------------------------------------------------------------------------
# flow.mk   Flow stages from synthesis to placement, and their checks
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
FLOW_DIR    ?= build/flow
DESIGN_JSON ?= design.json
NUM_QUEUES  ?= 12
export FLOW_HOME FLOW_DIR DESIGN_JSON NUM_QUEUES

PLATFORM     := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -no_init -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_init -no_splash -gui
# Yosys's opt_clean recursed past its worker threads' stacks on this design and
# crashed. It runs on the main thread alone, with a large but finite stack.
YOSYS        := ulimit -s 1048576 && YOSYS_MAX_THREADS=1 yosys
STAMP        := python3 flow/stamp.py

FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl flow/restrictions.tcl
FLOW_LATE    := flow/settings.tcl flow/corners.tcl flow/restrictions.tcl
SDC_FILES    := constraints/ember_cp.func.sdc constraints/ember_cp.shared.sdc /opt/signoff/sdc.tcl
CHECKPOINTS  := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb
LATE_CHECKPOINTS := 6_1_cts.odb 6_2_repair.odb 6_3_grt.odb 6_4_route.odb 6_5_eco.odb 6_final.odb

# Platform files read in place by the stages
PLATFORM_FILES := $(sort $(wildcard \
    $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram*.lef \
    $(PLATFORM)/lef/fakeregfile*.lef \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib* \
    $(PLATFORM)/lib/NLDM/fakeram*.lib \
    $(PLATFORM)/lib/NLDM/fakeregfile*.lib \
    $(PLATFORM)/setRC.tcl \
    $(PLATFORM)/openRoad/make_tracks.tcl \
    $(PLATFORM)/liberty_suppressions.tcl))

.PHONY: cells synth floorplan pdn scan place cts repair grt route eco final check-cells-final clock-report power-sources check-cells check-cells-fails check-floorplan check-floorplan-fails FORCE
FORCE:

# Runs one stage with its log; a failed stage leaves no checkpoint behind
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@rm -f $@
	@echo "flow: $(1)"
	@$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; \
	    echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; rm -f $@; exit 1; }
endef

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes
$(FLOW_DIR)/platform.stamp: FORCE
	@test -n "$(PLATFORM_FILES)" || { echo "flow.mk: no ASAP7 platform under $(PLATFORM)"; exit 1; }
	@$(STAMP) $@ $(PLATFORM_FILES)

$(FLOW_DIR)/cells.stamp: $(FLOW_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/cells.py $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/synth.stamp: $(FLOW_DIR)/dont_use.txt FORCE
	@$(STAMP) $@ --design $(DESIGN_JSON) --value NUM_QUEUES=$(NUM_QUEUES) \
	    flow/synth.tcl flow/register_names.py flow/settings.tcl $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/east_pin_order.txt $(FLOW_COMMON) $(SDC_FILES) \
	    $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_COMMON) \
	    $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $(SDC_FILES) \
	    $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/4_scan.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/images.tcl $(FLOW_COMMON) $(SDC_FILES) \
	    $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/5_place.odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(FLOW_LATE) $(SDC_FILES) \
	    $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/repair.stamp: $(FLOW_DIR)/6_1_cts.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/port_reference.tcl $(FLOW_LATE) $(SDC_FILES) \
	    $(FLOW_DIR)/6_1_cts.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/6_2_repair.odb FORCE
	@$(STAMP) $@ flow/grt.tcl flow/congestion.tcl flow/port_reference.tcl $(FLOW_LATE) $(SDC_FILES) \
	    $(FLOW_DIR)/6_2_repair.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/6_3_grt.odb FORCE
	@$(STAMP) $@ flow/route.tcl $(FLOW_LATE) $(SDC_FILES) \
	    $(FLOW_DIR)/6_3_grt.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/route_spef.stamp: $(FLOW_DIR)/6_4_route.odb FORCE
	@$(STAMP) $@ flow/extract.tcl flow/views.tcl flow/settings.tcl $(FLOW_DIR)/6_4_route.odb $(FLOW_DIR)/platform.stamp

# Which wires the ECO destroys: all, or touched (see flow/eco.tcl)
ECO_REROUTE ?= all
export ECO_REROUTE

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/6_4_route.odb $(FLOW_DIR)/6_4_route.spef FORCE
	@$(STAMP) $@ --value ECO_REROUTE=$(ECO_REROUTE) flow/eco.tcl flow/port_reference.tcl $(FLOW_LATE) $(SDC_FILES) $(FLOW_DIR)/6_4_route.spef \
	    $(FLOW_DIR)/6_4_route.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/6_5_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl flow/images.tcl $(FLOW_LATE) \
	    $(FLOW_DIR)/6_5_eco.odb $(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/platform.stamp

# ============================================================================
# Stages
# ============================================================================

$(FLOW_DIR)/dont_use.txt $(FLOW_DIR)/approved.txt &: $(FLOW_DIR)/cells.stamp
	$(call run_stage,0_cells,python3 flow/cells.py --out $(FLOW_DIR))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,4_scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)
	@IMAGE_DB=$@ IMAGE_PREFIX=$(FLOW_DIR)/reports/5_place $(OPENROAD_GUI) flow/images.tcl \
	    > $(FLOW_DIR)/logs/5_place_images.log 2>&1 || { tail -10 $(FLOW_DIR)/logs/5_place_images.log; rm -f $@; exit 1; }

$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,6_1_cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/6_2_repair.odb: $(FLOW_DIR)/repair.stamp
	$(call run_stage,6_2_repair,$(OPENROAD) flow/repair.tcl)

$(FLOW_DIR)/6_3_grt.odb: $(FLOW_DIR)/grt.stamp
	$(call run_stage,6_3_grt,$(OPENROAD) flow/grt.tcl)
	@IMAGE_DB=$@ IMAGE_PREFIX=$(FLOW_DIR)/reports/6_3_grt $(OPENROAD_GUI) flow/congestion.tcl \
	    > $(FLOW_DIR)/logs/6_3_grt_images.log 2>&1 || { tail -10 $(FLOW_DIR)/logs/6_3_grt_images.log; rm -f $@; exit 1; }

$(FLOW_DIR)/6_4_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,6_4_route,$(OPENROAD) flow/route.tcl)

# The routed wires extracted in a session of their own, which writes no
# database: extraction re-encodes the wires that the ECO keeps
$(FLOW_DIR)/6_4_route.spef: $(FLOW_DIR)/route_spef.stamp
	$(call run_stage,6_4_route_spef,VIEWS_DB=$(FLOW_DIR)/6_4_route.odb VIEWS_SPEF=$@ THREADS=14 $(OPENROAD) flow/extract.tcl)

$(FLOW_DIR)/6_5_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_stage,6_5_eco,$(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)
	@IMAGE_DB=$@ IMAGE_PREFIX=$(FLOW_DIR)/reports/6_final $(OPENROAD_GUI) flow/images.tcl \
	    > $(FLOW_DIR)/logs/6_final_images.log 2>&1 || { tail -10 $(FLOW_DIR)/logs/6_final_images.log; rm -f $@; exit 1; }

cells:     $(FLOW_DIR)/dont_use.txt
synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
scan:      $(FLOW_DIR)/4_scan.odb
place:     $(FLOW_DIR)/5_place.odb
cts:       $(FLOW_DIR)/6_1_cts.odb
repair:    $(FLOW_DIR)/6_2_repair.odb
grt:       $(FLOW_DIR)/6_3_grt.odb
route:     $(FLOW_DIR)/6_4_route.odb
eco:       $(FLOW_DIR)/6_5_eco.odb
final:     $(FLOW_DIR)/6_final.odb

# ============================================================================
# Checks
# ============================================================================

# Approved list and SLVT share at every checkpoint
check-cells: $(FLOW_DIR)/5_place.odb
	@for checkpoint in $(CHECKPOINTS); do \
	    python3 flow/check_cells.py $(FLOW_DIR)/$$checkpoint --approved $(FLOW_DIR)/approved.txt \
	        --report $(FLOW_DIR)/reports/cells_$${checkpoint%%.*}.txt || exit 1; \
	done

check-cells-final: $(FLOW_DIR)/6_final.odb check-cells
	@for checkpoint in $(LATE_CHECKPOINTS); do \
	    python3 flow/check_cells.py $(FLOW_DIR)/$$checkpoint --approved $(FLOW_DIR)/approved.txt \
	        --report $(FLOW_DIR)/reports/cells_$${checkpoint%%.*}.txt || exit 1; \
	done

# Supply feed points for IR analysis, from the power grid
power-sources: $(FLOW_DIR)/3_pdn.odb
	SOURCES_DB=$(FLOW_DIR)/3_pdn.odb SOURCES_OUT=signoff/ember_cp.power.toml $(OPENROAD) flow/power_sources.tcl

# The cell check must fail on each bad netlist, for the stated reason
check-cells-fails: $(FLOW_DIR)/approved.txt
	@for case in "cells_bad_netlist.v:instances off the approved list" "cells_slvt_netlist.v:SLVT share"; do \
	    file=tests/cases/$${case%%:*}; reason=$${case#*:}; \
	    output=$$(python3 flow/check_cells.py $$file --approved $(FLOW_DIR)/approved.txt 2>&1); status=$$?; \
	    printf '%s\n' "$$output"; \
	    if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "FAIL.*$$reason"; then \
	        echo "check-cells-fails: $$file did not fail with '$$reason'"; exit 1; \
	    fi; \
	done; \
	echo "check-cells-fails: both bad netlists failed as expected"; \
	for case in "cells_bad_netlist.v cells_report_clean.txt:masters off the approved list" \
	            "cells_slvt_netlist.v cells_report_clean.txt:final netlist: SLVT share" \
	            "cells_slvt_netlist.v cells_report_off_list.txt:6_4_route.odb: 2 instances off the approved list"; do \
	    inputs=$${case%%:*}; reason=$${case#*:}; \
	    output=$$(python3 flow/cell_usage.py tests/cases/$${inputs%% *} --approved $(FLOW_DIR)/approved.txt \
	        --reports tests/cases/$${inputs#* } --out $(FLOW_DIR)/reports/cell_usage_case.txt 2>&1); status=$$?; \
	    printf '%s\n' "$$output" | tail -1; \
	    if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "FAIL.*$$reason"; then \
	        echo "check-cells-fails: cell usage of $$inputs did not fail with '$$reason'"; exit 1; \
	    fi; \
	done; \
	echo "check-cells-fails: the cell-usage report failed on each bad input as expected"

check-floorplan: $(FLOW_DIR)/5_place.odb
	@CHECK_DB=$(FLOW_DIR)/5_place.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/reports/check_floorplan.txt 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_DIR)/reports/check_floorplan.txt; \
	    test $$status -eq 0 && grep -q "^check_floorplan: PASS" $(FLOW_DIR)/reports/check_floorplan.txt

# The floorplan check must fail on a damaged copy of the placed design, at each damage
FLOORPLAN_DAMAGE := start_utilization macro_orientation macro_grid channel_keepouts pin_sides east_pin_order max_routing_layer scan_chain_count
check-floorplan-fails: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(FLOW_DIR)/tests
	@DAMAGE_IN=$(FLOW_DIR)/5_place.odb DAMAGE_OUT=$(FLOW_DIR)/tests/floorplan_damaged.odb \
	    $(OPENROAD) tests/cases/floorplan_damage.tcl > $(FLOW_DIR)/tests/floorplan_damage.log 2>&1 || \
	    { tail -20 $(FLOW_DIR)/tests/floorplan_damage.log; exit 1; }
	@output=$$(CHECK_DB=$(FLOW_DIR)/tests/floorplan_damaged.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1); status=$$?; \
	    printf '%s\n' "$$output" | grep -E "^(PASS|FAIL|check_floorplan)"; \
	    if [ $$status -ne 1 ]; then echo "check-floorplan-fails: the damaged design did not fail"; exit 1; fi; \
	    for item in $(FLOORPLAN_DAMAGE); do \
	        printf '%s\n' "$$output" | grep -q "^FAIL $$item " || { echo "check-floorplan-fails: $$item not caught"; exit 1; }; \
	    done; \
	    echo "check-floorplan-fails: every damage was caught"
