# ----------------------------------------------------------------------------
# views.mk   Hand-off views of the final database
# ----------------------------------------------------------------------------

FINAL_DB            ?= $(FLOW_DIR)/6_final.odb
FINAL_GDS           ?= $(FLOW_DIR)/6_final.gds
FINAL_NETLIST       ?= $(FLOW_DIR)/6_final.v
FINAL_POWER_NETLIST ?= $(FLOW_DIR)/6_final_pg.v
VIEWS_DIR           ?= $(FLOW_DIR)/views
VIEWS_THREADS       ?= 4
KLAYOUT_PYTHON      ?= $(or $(PYTHON_EXE),python3)

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

VIEW_DEF       := $(VIEWS_DIR)/ember_cp.def
VIEW_LEF       := $(VIEWS_DIR)/ember_cp.lef
VIEW_SPEF      := $(VIEWS_DIR)/ember_cp.spef
VIEW_LIBERTY   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ember_cp_$(corner).lib)
VIEW_SDC       := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ember_cp.$(mode).sdc)
LIBERTY_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/liberty_$(corner).stamp)
SDC_STAMPS     := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc_$(mode).stamp)
VIEW_COMMON    := flow/views.tcl flow/settings.tcl $(VIEWS_DIR)/platform.stamp
VIEW_SESSION   := VIEWS_DB=$(FINAL_DB) THREADS=$(VIEWS_THREADS)

# Platform files read in place by the views
VIEW_PLATFORM_FILES := $(sort $(wildcard \
    $(PLATFORM)/KLayout/asap7.lyt \
    $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram*.lef \
    $(PLATFORM)/lef/fakeregfile*.lef \
    $(PLATFORM)/gds/*.gds \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib* \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib* \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_*.lib* \
    $(PLATFORM)/lib/NLDM/fakeram*.lib \
    $(PLATFORM)/lib/NLDM/fakeregfile*.lib \
    $(PLATFORM)/rcx_patterns.rules \
    $(PLATFORM)/liberty_suppressions.tcl))

# Stream inputs: technology LEF first, then the cells' LEFs and layouts
GDS_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard \
    $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram*.lef \
    $(PLATFORM)/lef/fakeregfile*.lef))
GDS_LAYOUTS := $(sort $(wildcard $(PLATFORM)/gds/*.gds))

# The platform ships no layout for these SRAMs, so each stays an empty cell of
# its name in the GDS, and sign-off treats it as a black box
GDS_BLACK_BOXES := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46

.PHONY: views gds lef liberty netlist spef sdc

# ============================================================================
# Content stamps
# ============================================================================

$(VIEWS_DIR)/platform.stamp: FORCE
	@test -n "$(VIEW_PLATFORM_FILES)" || { echo "views.mk: no ASAP7 platform under $(PLATFORM)"; exit 1; }
	@$(STAMP) $@ $(VIEW_PLATFORM_FILES)

$(VIEWS_DIR)/def.stamp: $(FINAL_DB) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/write_def.tcl $(VIEW_COMMON) $(FINAL_DB)

$(VIEWS_DIR)/gds.stamp: $(VIEW_DEF) FORCE
	@$(STAMP) $@ flow/stream_gds.py $(VIEW_DEF) $(VIEWS_DIR)/platform.stamp --value "BLACK_BOXES=$(GDS_BLACK_BOXES)"

$(VIEWS_DIR)/lef.stamp: $(FINAL_DB) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/write_abstract.tcl $(VIEW_COMMON) $(FINAL_DB)

$(VIEWS_DIR)/netlist.stamp: $(FINAL_DB) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/write_netlist.tcl $(VIEW_COMMON) $(FINAL_DB)

$(VIEWS_DIR)/spef.stamp: $(FINAL_DB) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/extract.tcl $(VIEW_COMMON) $(FINAL_DB)

$(LIBERTY_STAMPS): $(VIEWS_DIR)/liberty_%.stamp: $(FINAL_DB) $(VIEW_SPEF) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/write_timing_model.tcl $(VIEW_COMMON) $(FINAL_DB) $(VIEW_SPEF) \
	    constraints/ember_cp.func.sdc constraints/ember_cp.shared.sdc /opt/signoff/sdc.tcl --value CORNER=$*

$(SDC_STAMPS): $(VIEWS_DIR)/sdc_%.stamp: $(FINAL_DB) $(VIEW_SPEF) $(VIEWS_DIR)/platform.stamp FORCE
	@$(STAMP) $@ flow/write_sdc.tcl $(VIEW_COMMON) $(FINAL_DB) $(VIEW_SPEF) \
	    constraints/ember_cp.$*.sdc constraints/ember_cp.shared.sdc /opt/signoff/sdc.tcl --value MODE=$*

# ============================================================================
# Views
# ============================================================================

$(VIEW_DEF): $(VIEWS_DIR)/def.stamp
	$(call run_stage,views_def,$(VIEW_SESSION) VIEWS_DEF=$@ $(OPENROAD) flow/write_def.tcl)

$(FINAL_GDS): $(VIEWS_DIR)/gds.stamp
	$(call run_stage,views_gds,$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(VIEW_DEF) --top ember_cp \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_LAYOUTS) \
	    --black-box $(GDS_BLACK_BOXES) --out $@)

$(VIEW_LEF): $(VIEWS_DIR)/lef.stamp
	$(call run_stage,views_lef,$(VIEW_SESSION) VIEWS_LEF=$@ $(OPENROAD) flow/write_abstract.tcl)

$(FINAL_NETLIST) $(FINAL_POWER_NETLIST) &: $(VIEWS_DIR)/netlist.stamp
	$(call run_stage,views_netlist,$(VIEW_SESSION) VIEWS_NETLIST=$(FINAL_NETLIST) \
	    VIEWS_POWER_NETLIST=$(FINAL_POWER_NETLIST) $(OPENROAD) flow/write_netlist.tcl)

$(VIEW_SPEF): $(VIEWS_DIR)/spef.stamp
	$(call run_stage,views_spef,$(VIEW_SESSION) VIEWS_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Each corner in a session of its own
$(VIEW_LIBERTY): $(VIEWS_DIR)/ember_cp_%.lib: $(VIEWS_DIR)/liberty_%.stamp
	$(call run_stage,views_liberty_$*,$(VIEW_SESSION) VIEWS_SPEF=$(VIEW_SPEF) VIEWS_CORNER=$* \
	    VIEWS_LIBERTY=$@ $(OPENROAD) flow/write_timing_model.tcl)

$(VIEW_SDC): $(VIEWS_DIR)/ember_cp.%.sdc: $(VIEWS_DIR)/sdc_%.stamp
	$(call run_stage,views_sdc_$*,$(VIEW_SESSION) VIEWS_SPEF=$(VIEW_SPEF) VIEWS_MODE=$* \
	    VIEWS_SDC=$@ $(OPENROAD) flow/write_sdc.tcl)

gds:     $(FINAL_GDS)
lef:     $(VIEW_LEF)
liberty: $(VIEW_LIBERTY)
netlist: $(FINAL_NETLIST) $(FINAL_POWER_NETLIST)
spef:    $(VIEW_SPEF)
sdc:     $(VIEW_SDC)
views:   gds lef liberty netlist spef sdc

# ============================================================================
# Cell usage
# ============================================================================

# Instances by cell and threshold voltage of the final netlist, with the
# approved-list result of every checkpoint
CELL_USAGE   := $(VIEWS_DIR)/ember_cp.cell_usage.txt
CELL_REPORTS := $(foreach checkpoint,$(CHECKPOINTS) $(LATE_CHECKPOINTS),$(FLOW_DIR)/reports/cells_$(basename $(checkpoint)).txt)

.PHONY: cell-usage
cell-usage: check-cells-final $(FINAL_NETLIST)
	@python3 flow/cell_usage.py $(FINAL_NETLIST) --approved $(FLOW_DIR)/approved.txt \
	    --reports $(CELL_REPORTS) --out $(CELL_USAGE)

# =====================================================================

# ============================================================================
# Views as the chip reads them
# ============================================================================

.PHONY: check-views check-views-fails

VIEW_CHECK := python3 flow/check_views.py --settings flow/settings.tcl

check-views: $(FINAL_NETLIST) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC)
	@mkdir -p $(FLOW_DIR)/reports
	@$(VIEW_CHECK) --rtl rtl/ember_cp.sv --num-queues $(NUM_QUEUES) --east-order flow/east_pin_order.txt \
	    --floorplan $(FLOW_DIR)/reports/floorplan.txt --netlist $(FINAL_NETLIST) --lef $(VIEW_LEF) \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/ember_cp_$(corner).lib) \
	    --sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/ember_cp.$(mode).sdc) \
	    --report $(FLOW_DIR)/reports/check_views.txt

# The good case set must pass. Each bad case replaces one view of it and must
# fail with exactly the listed checks, so that no fault hides another.
VIEW_CASES      := tests/cases
VIEW_CASE_GOOD  := netlist=views_good.v lef=views_good.lef ss=views_good_ss.lib tt=views_good_tt.lib ff=views_good_ff.lib \
    func=views_good.func.sdc shift=views_good.shift.sdc
VIEW_CASE_FAULTS := \
    lef=views_bad.lef:lef_macro,lef_size,lef_pins,lef_direction,lef_side,lef_layer,lef_east_order,lef_supply,lef_obs \
    lef=views_unparsed.lef:lef_parse \
    ss=views_bad_ss.lib:lib_pins_ss,lib_direction_ss,lib_clock_ss,lib_arcs_ss,lib_budget_east_ss \
    ff=views_bad_ff.lib:lib_insertion_ff,lib_arcs_ff,lib_budget_east_ff,lib_budget_west_ff,lib_budget_north_ff,lib_budget_south_ff,lib_budget_reset_ff \
    tt=views_bad_tt.lib:lib_cell_tt \
    ff=views_unparsed.lib:lib_parse_ff,lib_budget_east_ff,lib_budget_west_ff,lib_budget_north_ff,lib_budget_south_ff,lib_budget_reset_ff \
    func=views_bad.func.sdc:sdc_objects_func,sdc_clocks_func,sdc_port_delays_func,sdc_loads_func,sdc_reasons_func \
    shift=views_unparsed.sdc:sdc_parse_shift \
    netlist=views_bad.v:lib_arcs_ss,lib_arcs_tt,lib_arcs_ff

check-views-fails:
	@mkdir -p $(FLOW_DIR)/tests
	@run_case() { \
	    local $(VIEW_CASE_GOOD) $$1; \
	    python3 flow/check_views.py --settings flow/settings.tcl --rtl $(VIEW_CASES)/views_case.sv --num-queues 4 \
	        --east-order $(VIEW_CASES)/views_east_order.txt --floorplan $(VIEW_CASES)/views_floorplan.txt \
	        --netlist $(VIEW_CASES)/$$netlist --lef $(VIEW_CASES)/$$lef --liberty ss=$(VIEW_CASES)/$$ss tt=$(VIEW_CASES)/$$tt ff=$(VIEW_CASES)/$$ff \
	        --sdc func=$(VIEW_CASES)/$$func shift=$(VIEW_CASES)/$$shift --report $(FLOW_DIR)/tests/check_views_case.txt; \
	}; \
	output=$$(run_case "" 2>&1); status=$$?; \
	if [ $$status -ne 0 ]; then printf '%s\n' "$$output"; echo "check-views-fails: the good case set failed"; exit 1; fi; \
	echo "check-views-fails: good case set: $$(printf '%s\n' "$$output" | tail -1)"; \
	for case in $(VIEW_CASE_FAULTS); do \
	    view=$${case%%:*}; expected=$$(tr ',' '\n' <<< "$${case#*:}" | sort | tr '\n' ' '); \
	    output=$$(run_case "$$view" 2>&1); status=$$?; \
	    verdict=$$(printf '%s\n' "$$output" | tail -1); \
	    found=$$(tr ' ' '\n' <<< "$${verdict#check_views: FAIL }" | sort | tr '\n' ' '); \
	    echo "check-views-fails: $$view: $$verdict"; \
	    if [ $$status -ne 1 ] || [ "$${verdict%% *}" != "check_views:" ] || [ "$$found" != "$$expected" ]; then \
	        printf '%s\n' "$$output"; echo "check-views-fails: $$view did not fail with exactly: $$expected"; exit 1; \
	    fi; \
	done; \
	echo "check-views-fails: every bad case failed as listed"

# ============================================================================
# Clock report
# ============================================================================

# Clock arrivals, macro leads and port registers on the final extraction,
# one corner a session
CLOCK_CORNERS := SS FF
clock-report: $(FLOW_DIR)/6_final.odb $(VIEW_SPEF)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    REPORT_DB=$(FLOW_DIR)/6_final.odb REPORT_CORNER=$$corner REPORT_SPEF=$(VIEW_SPEF) \
	    REPORT_OUT=$(FLOW_DIR)/reports/clocks_$$corner.txt $(OPENROAD) flow/clock_report.tcl \
	        > $(FLOW_DIR)/logs/clocks_$$corner.log 2>&1 || status=1; \
	    grep "^clock_report" $(FLOW_DIR)/reports/clocks_$$corner.txt 2>/dev/null || \
	        { echo "clock-report: $$corner wrote no verdict, see $(FLOW_DIR)/logs/clocks_$$corner.log"; status=1; }; \
	done; exit $$status
