# ============================================================================
# Makefile  Synthesis and physical flow of sbs_top
# ============================================================================
ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= $(ROOT)/build
SYNTH_DIR    ?= $(BUILD)/synth
NETLIST      ?= $(SYNTH_DIR)/sbs_top.v
WORK_HOME    ?= $(BUILD)/flow
FLOW_VARIANT ?= base

RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
RESULTS    = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(FLOW_VARIANT)
FLOORPLAN  = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
REPORTS    = $(WORK_HOME)/reports/ihp-sg13g2/sbs_top/$(FLOW_VARIANT)
CTS_TCL    = $(addprefix $(ROOT)/flow/,trunk.tcl clock_macro_split.tcl clock_sizing.tcl trunk_balance.tcl ring_balance.tcl cts_post.tcl)
ROUTE_TCL  = $(addprefix $(ROOT)/flow/,fastroute.tcl global_route_pre.tcl global_route_post.tcl decap.tcl)
ECO_TCL    = $(addprefix $(ROOT)/flow/,eco.tcl clock_macro_split.tcl eco_balance.tcl)
REPORT_TCL = $(addprefix $(ROOT)/flow/,trunk_report.tcl clock_power.tcl correlation.tcl layer_rc.tcl regions.tcl \
               eco_function.tcl eco_timing.tcl eco_route.tcl)
SETTINGS   = $(ROOT)/flow/config.mk $(filter-out $(CTS_TCL) $(ROUTE_TCL) $(ECO_TCL) $(REPORT_TCL),$(wildcard $(ROOT)/flow/*.tcl)) $(ROOT)/constraints/func.sdc $(ROOT)/constraints/flow.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       SBS_NETLIST=$(NETLIST) SBS_FLOORPLAN=$(FLOORPLAN)

.PHONY: power-sources synth floorplan place check-floorplan check-grid gated-share cts trunk-report route finish base-parasitics eco signoff clean-flow scan-sim xcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(SYNTH_DIR)/sbs_top.v: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/flow/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SBS_RTL="$(addprefix $(ROOT)/,$(RTL))" SBS_SYNTH_DIR=$(SYNTH_DIR) \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c $(ROOT)/flow/synth.tcl
	cat $(SYNTH_DIR)/sbs_top_units.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN)/floorplan.mk: $(NETLIST) $(ROOT)/flow/floorplan.py
	python3 $(ROOT)/flow/floorplan.py $(NETLIST) $(FLOORPLAN)

# ORFS does not see a new outline, so each stage here is run afresh
$(RESULTS)/2_floorplan.odb: $(FLOORPLAN)/floorplan.mk $(SETTINGS)
	$(ORFS) synth
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb check-floorplan check-grid gated-share

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# Feed points of the IR-drop analysis at the chip's TopMetal2 crossings, from
# the TopMetal1 supply pins of the floorplan (committed as
# signoff/power_sources.toml). make signoff writes them again from the final
# database into build/signoff, and sign-off's rebuilt check compares the two.
power-sources: $(RESULTS)/2_floorplan.odb
	openroad -python -exit -no_splash $(ROOT)/flow/power_sources.py $< $(ROOT)/signoff/power_sources.toml

check-grid:
	SBS_ODB=$(RESULTS)/3_place.odb openroad -exit -no_splash $(ROOT)/flow/check_grid.tcl

GATED_ODB ?= $(RESULTS)/3_place.odb

gated-share:
	SBS_ODB=$(GATED_ODB) openroad -exit -no_splash $(ROOT)/flow/gated_share.tcl

MACRO_PLAN ?= $(FLOORPLAN)/macros.tcl

check-floorplan:
	openroad -python -exit -no_splash $(ROOT)/flow/check_floorplan.py \
	    $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(ROOT)/flow/config.mk $(MACRO_PLAN)

# ----------------------------------------------------------------------------
# Scan shift and unknown-value checks
# ----------------------------------------------------------------------------
SCAN_DIR     ?= $(BUILD)/scan
SCAN_ODB     ?= $(RESULTS)/3_place.odb
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/sbs_top_scan.v

scan-sim:
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) \
	    openroad -exit -no_splash $(ROOT)/tests/scan/write_netlist.tcl
	python3 $(ROOT)/tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_DIR)/sim

xcheck:
	python3 $(ROOT)/tests/xcheck/xcheck.py --work $(BUILD)/xcheck

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_TCL)
	$(ORFS) do-cts

# TRUNK_SPEF, a path with %s for the corner, times a routed database
TRUNK_ODB  ?= $(RESULTS)/4_cts.odb
TRUNK_SPEF ?=

trunk-report: $(TRUNK_ODB)
	mkdir -p $(REPORTS)
	SBS_REPORT_ODB=$(TRUNK_ODB) SBS_REPORT_SPEF=$(TRUNK_SPEF) openroad -exit -no_splash $(ROOT)/flow/trunk_report.tcl \
	    > $(REPORTS)/trunk.rpt; status=$$?; cat $(REPORTS)/trunk.rpt; exit $$status

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# fastroute.tcl is read again ahead of global routing, so a change to it
# reroutes the existing clock tree database rather than placing afresh
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_TCL)
	$(ORFS) do-route

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds


# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# One round on the routed database, for a residue that the flow's repair on
# the global routes leaves. It repairs on sign-off's extraction, since the
# flow's SPEF is nominal and hides setup misses at maximum RC, and writes
# 6_1_fill.odb of its own variant, where the flow's final report and GDS run.
ECO_VARIANT  ?= $(FLOW_VARIANT)_eco
BASE_SPEF    ?= $(BUILD)/signoff/$(FLOW_VARIANT)
ECO_RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(ECO_VARIANT)

base-parasitics: $(BASE_SPEF)/report.json

$(BASE_SPEF)/report.json: $(RESULTS)/6_final.gds
	signoff run $(ROOT)/signoff/sbs.toml --only parasitics -D variant=$(FLOW_VARIANT) -j 8 --out $(BASE_SPEF)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(ECO_TCL) $(BASE_SPEF)/report.json
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	SBS_ECO_SOURCE=$(RESULTS)/6_final.odb SBS_ECO_SDC=$(RESULTS)/5_route.sdc \
	    SBS_ECO_SPEF='$(BASE_SPEF)/parasitics/%s_*.spef' SBS_DECAP_TCL=$(ROOT)/flow/decap.tcl \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Joins placed spare cells to signal nets on a routed database (by default
# the timing ECO's) and routes the changed nets again, in a variant of its
# own. METAL_EDITS lists the edits; signoff/sbs_metal.toml holds the result
# to the start database's base layers, placement and logic.
METAL_START   ?= $(ECO_VARIANT)
METAL_VARIANT ?= $(METAL_START)_metal
METAL_EDITS   ?= $(ROOT)/flow/metal_edits.tcl
START_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(METAL_START)
METAL_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(METAL_VARIANT)

.PHONY: metal-eco

metal-eco: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(START_RESULTS)/6_final.gds $(ROOT)/flow/metal_eco.tcl $(ROOT)/flow/eco_route.tcl $(METAL_EDITS)
	mkdir -p $(METAL_RESULTS)
	cp $(START_RESULTS)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt
	SBS_METAL_SOURCE=$(START_RESULTS)/6_final.odb SBS_METAL_SDC=$(START_RESULTS)/6_1_fill.sdc \
	    SBS_METAL_EDITS=$(METAL_EDITS) \
	    $(ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds

# The estimator's window comparisons against the 18-bit sums that they
# stand for, for every input; the form with one term inverted must fail
.PHONY: window-proof

window-proof:
	yosys -q -p "read_slang $(ROOT)/tests/proof/window_compare.sv; synth -top window_compare -flatten; sat -prove ok 1 -verify"
	yosys -q -p "read_slang -D WINDOW_COMPARE_BAD $(ROOT)/tests/proof/window_compare.sv; synth -top window_compare -flatten; sat -prove ok 1 -verify" \
	    2>&1 | grep -q "proof did fail" || { echo "window-proof: the spoiled form did not fail its proof"; exit 1; }
	@echo "window-proof: window comparisons proved equal to the 18-bit sums; the spoiled form fails"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds every stage that changed, runs the sign-off command on the ECO
# round's database (the release; SIGNOFF_VARIANT=$(FLOW_VARIANT) names the
# routed base alone, which keeps the residue that the round mends), then the
# project's own scripts on the same database and the hand-off views. Each
# runs even when an earlier one fails; the target fails if any did.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command
SIGNOFF_VARIANT ?= $(ECO_VARIANT)
SIGNOFF_OUT     ?= $(BUILD)/signoff/sbs
SIGNOFF_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(SIGNOFF_VARIANT)
SPEF_LINKS       = $(BUILD)/signoff/spef
FINAL_ODB        = $(SIGNOFF_RESULTS)/6_final.odb

signoff: $(SIGNOFF_RESULTS)/6_final.gds
	mkdir -p $(SPEF_LINKS)
	openroad -python -exit -no_splash $(ROOT)/flow/power_sources.py $(FINAL_ODB) $(BUILD)/signoff/power_sources.toml
	status=0; \
	signoff run $(ROOT)/signoff/sbs.toml -D variant=$(SIGNOFF_VARIANT) -j $(or $(SIGNOFF_CORES),8) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	ln -sf $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SPEF_LINKS)/slow.spef; \
	ln -sf $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(SPEF_LINKS)/fast.spef; \
	$(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(FINAL_ODB) TRUNK_SPEF=$(SPEF_LINKS)/%s.spef \
	    REPORTS=$(WORK_HOME)/reports/ihp-sg13g2/sbs_top/$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS=$(SIGNOFF_RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory gated-share GATED_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlists, Liberty views, stand-alone SDC, SPEF and the
# trunk report of the final database, with their checks. By default that is
# the database that make signoff signs off (SIGNOFF_VARIANT, the ECO round's,
# which is the release) with the extraction that its sign-off run wrote;
# HANDOFF_ODB, HANDOFF_GDS and HANDOFF_SPEF (%s for the corner) name another.
# Where the SPEF is missing, the views are timed on a nominal extraction of
# their own.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_ODB  ?= $(FINAL_ODB)
HANDOFF_GDS  ?= $(SIGNOFF_RESULTS)/6_final.gds
HANDOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/%s.spef
HANDOFF_JOBS ?= 3

.PHONY: handoff

handoff:
	python3 $(ROOT)/flow/handoff/handoff.py --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) \
	    --spef '$(HANDOFF_SPEF)' --out $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

# ----------------------------------------------------------------------------
# Negative checks
# ----------------------------------------------------------------------------
# Each of the project's own checks is run on a spoiled copy of a good input
# in NEGATIVE_DIR and must fail with its own message. NEGATIVE_CASES names a
# subset; every case runs when it is empty.
NEGATIVE_DIR       ?= $(BUILD)/negative
NEGATIVE_FLOORPLAN ?= $(RESULTS)/2_floorplan.odb
NEGATIVE_PLACE     ?= $(RESULTS)/3_place.odb
NEGATIVE_GRID      ?= $(RESULTS)/3_place.odb
NEGATIVE_CTS       ?= $(RESULTS)/4_cts.odb
NEGATIVE_CHAINS    ?= $(RESULTS)/scan_chains.txt
NEGATIVE_PLAN      ?= $(FLOORPLAN)/macros.tcl
NEGATIVE_CASES     ?=

.PHONY: negative

negative:
	python3 $(ROOT)/tests/negative/negative.py --work $(NEGATIVE_DIR) \
	    --floorplan $(NEGATIVE_FLOORPLAN) --place $(NEGATIVE_PLACE) --grid $(NEGATIVE_GRID) \
	    --cts $(NEGATIVE_CTS) --chains $(NEGATIVE_CHAINS) --plan $(NEGATIVE_PLAN) $(NEGATIVE_CASES)

clean-flow:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(FLOW_VARIANT) $(WORK_HOME)/logs/ihp-sg13g2/sbs_top/$(FLOW_VARIANT) \
	    $(WORK_HOME)/reports/ihp-sg13g2/sbs_top/$(FLOW_VARIANT) $(WORK_HOME)/objects/ihp-sg13g2/sbs_top/$(FLOW_VARIANT) $(FLOORPLAN)
