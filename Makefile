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
ROUTE_TCL  = $(addprefix $(ROOT)/flow/,fastroute.tcl global_route_post.tcl)
ECO_TCL    = $(addprefix $(ROOT)/flow/,eco.tcl clock_macro_split.tcl)
REPORT_TCL = $(addprefix $(ROOT)/flow/,eco_balance.tcl decap.tcl trunk_report.tcl clock_power.tcl correlation.tcl layer_rc.tcl regions.tcl \
               eco_function.tcl eco_timing.tcl eco_route.tcl)
SETTINGS   = $(ROOT)/flow/config.mk $(filter-out $(CTS_TCL) $(ROUTE_TCL) $(ECO_TCL) $(REPORT_TCL),$(wildcard $(ROOT)/flow/*.tcl)) $(ROOT)/constraints/func.sdc $(ROOT)/constraints/flow.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       SBS_NETLIST=$(NETLIST) SBS_FLOORPLAN=$(FLOORPLAN)

.PHONY: power-sources synth floorplan place check-floorplan check-grid gated-share cts trunk-report route finish base-parasitics eco signoff signoff-1.1 clean-flow scan-sim xcheck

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
# The routed database is extracted by the sign-off command alone, and the ECO
# repairs on those parasitics, since the flow's SPEF is nominal and hides
# setup misses at maximum RC. Each round writes 6_1_fill.odb of its own
# variant, where the flow's final report and GDS are run. A second round
# repairs the first on its own extraction, since the first judges its new
# clock buffers and every rerouted wire without parasitics (route-4: hold
# +0.003 ns after one round).
ECO_VARIANT  ?= $(FLOW_VARIANT)_eco
ECO2_VARIANT ?= $(FLOW_VARIANT)_eco2
BASE_SPEF    ?= $(BUILD)/signoff/$(FLOW_VARIANT)
ECO_SPEF     ?= $(BUILD)/signoff/$(ECO_VARIANT)
ECO_RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(ECO_VARIANT)
ECO2_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(ECO2_VARIANT)

# ECO round: variant, source database, sign-off folder with its parasitics,
# and extra settings. The second round balances the clk_smp branches and
# places the decoupling cells ahead of its detailed routing.
define eco_round
	mkdir -p $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(1)
	SBS_ECO_SOURCE=$(2) SBS_ECO_SDC=$(RESULTS)/5_route.sdc SBS_ECO_SPEF='$(3)/parasitics/%s_*.spef' $(4) \
	    $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

base-parasitics: $(BASE_SPEF)/report.json

$(BASE_SPEF)/report.json: $(RESULTS)/6_final.gds
	signoff run $(ROOT)/signoff/sbs.toml --only parasitics -D variant=$(FLOW_VARIANT) -j 8 --out $(BASE_SPEF)

$(ECO_SPEF)/report.json: $(ECO_RESULTS)/6_final.gds
	signoff run $(ROOT)/signoff/sbs.toml --only parasitics -D variant=$(ECO_VARIANT) -j 8 --out $(ECO_SPEF)

eco: $(ECO2_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(ECO_TCL) $(BASE_SPEF)/report.json
	$(call eco_round,$(ECO_VARIANT),$(RESULTS)/6_final.odb,$(BASE_SPEF))

$(ECO2_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(ECO_TCL) $(ROOT)/flow/eco_balance.tcl $(ROOT)/flow/decap.tcl $(ECO_SPEF)/report.json
	$(call eco_round,$(ECO2_VARIANT),$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF),SBS_ECO_BALANCE=1 SBS_DECAP_TCL=$(ROOT)/flow/decap.tcl)

# ----------------------------------------------------------------------------
# Release 1.2: functional ECO
# ----------------------------------------------------------------------------
# The patches in eco/ are applied to a copy of the project in ECO_COPY, whose
# model writes its own vectors. The copy's build folder holds its synthesis
# and sign-off output and reaches this flow's work folder by a link, and its
# sign-off runs from the copy's root.
ECO_COPY     ?= $(BUILD)/eco/src
ECO_PATCHES   = $(addprefix $(ROOT)/eco/,rtl.patch model.patch tb.patch)
ECO_SOURCES   = $(addprefix $(ROOT)/,$(RTL) design.json) $(wildcard $(ROOT)/tb/*.sv $(ROOT)/model/*.py) \
                $(ROOT)/flow/synth.tcl $(ROOT)/flow/netlist_names.py
ECO_NETLIST   = $(ECO_COPY)/build/synth/sbs_top.v

.PHONY: eco-source eco-synth

eco-source: $(ECO_COPY)/.patched

$(ECO_COPY)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/build/signoff
	rsync -a --exclude /build --exclude /.git --exclude /.ci $(ROOT)/ $(ECO_COPY)/
	ln -s ../../../flow $(ECO_COPY)/build/flow
	for patch in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	cd $(ECO_COPY) && python3 model/gen_vectors.py --out tests/cases >build/gen_vectors.log
	touch $@

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_COPY)/.patched
	$(MAKE) --no-print-directory -C $(ECO_COPY) synth BUILD=$(ECO_COPY)/build

# The window comparisons of the patch against the 18-bit sums that they
# replace, for every input; the form with one term inverted must fail
.PHONY: eco-proof

eco-proof:
	yosys -q -p "read_slang $(ROOT)/eco/window_compare.sv; synth -top window_compare -flatten; sat -prove ok 1 -verify"
	yosys -q -p "read_slang -D WINDOW_COMPARE_BAD $(ROOT)/eco/window_compare.sv; synth -top window_compare -flatten; sat -prove ok 1 -verify" \
	    2>&1 | grep -q "proof did fail" || { echo "eco-proof: the spoiled form did not fail its proof"; exit 1; }
	@echo "eco-proof: window comparisons proved equal to the 18-bit sums; the spoiled form fails"

# Registers whose cones changed, against the netlist of release 1.1. Cones
# that pass through the units named here are proved equal or patched.
ECO_UNITS     = u_regs,u_estimator
ECO_PATCH_TCL = $(BUILD)/eco/patch.tcl
ECO_LISTED    = $(ROOT)/eco/undecided_registers.txt

# The patch keeps its date when a new copy gives the same one, so that the
# ECO's database is not built again
$(ECO_PATCH_TCL): $(NETLIST) $(ECO_NETLIST) $(ROOT)/flow/eco_patch.py $(ECO_LISTED)
	python3 $(ROOT)/flow/eco_patch.py $(NETLIST) $(ECO_NETLIST) $@.new $(BUILD)/eco/patch.txt $(ECO_UNITS) $(ECO_LISTED)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Functional round on release 1.1's final database, then timing repair on
# sign-off's extraction of it. Each writes 6_1_fill.odb of its own variant.
WINDOW_VARIANT   ?= $(FLOW_VARIANT)_window
WINDOW2_VARIANT  ?= $(FLOW_VARIANT)_window2
WINDOW_RESULTS    = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(WINDOW_VARIANT)
WINDOW2_RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(WINDOW2_VARIANT)
WINDOW3_VARIANT  ?= $(FLOW_VARIANT)_window3
# The variant that release 1.2 signs off: the first timing round, or the
# second where the first left setup misses on sign-off's extraction
ECO_FINAL_VARIANT ?= $(WINDOW2_VARIANT)
ECO_FINAL_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(ECO_FINAL_VARIANT)
WINDOW_SPEF       = $(ECO_COPY)/build/signoff/$(WINDOW_VARIANT)
ECO_SIGNOFF       = rsync -a $(ROOT)/signoff/ $(ECO_COPY)/signoff/ && rsync -a $(ROOT)/runs/ $(ECO_COPY)/runs/ && \
                    cd $(ECO_COPY) && signoff run signoff/sbs_eco.toml

.PHONY: eco-window

eco-window: $(ECO_FINAL_RESULTS)/6_final.gds

$(WINDOW_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.gds $(ECO_PATCH_TCL) $(ROOT)/flow/eco_function.tcl $(ROOT)/flow/eco_route.tcl
	mkdir -p $(WINDOW_RESULTS)
	SBS_ECO_SOURCE=$(ECO2_RESULTS)/6_final.odb SBS_ECO_SDC=$(RESULTS)/5_route.sdc SBS_ECO_PATCH=$(ECO_PATCH_TCL) \
	    SBS_ECO_CHAINS=$(RESULTS)/scan_chains.txt SBS_DECAP_TCL=$(ROOT)/flow/decap.tcl \
	    $(ORFS) FLOW_VARIANT=$(WINDOW_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_function
	$(ORFS) FLOW_VARIANT=$(WINDOW_VARIANT) do-6_report do-gds

$(WINDOW_SPEF)/report.json: $(WINDOW_RESULTS)/6_final.gds $(ECO_COPY)/.patched
	$(ECO_SIGNOFF) --only parasitics -D variant=$(WINDOW_VARIANT) -j 8 --out build/signoff/$(WINDOW_VARIANT)

$(WINDOW2_RESULTS)/6_final.gds: $(WINDOW_SPEF)/report.json $(ROOT)/flow/eco_timing.tcl $(ROOT)/flow/eco_route.tcl
	mkdir -p $(WINDOW2_RESULTS)
	cp $(WINDOW_RESULTS)/scan_chains.txt $(WINDOW2_RESULTS)/scan_chains.txt
	SBS_ECO_SOURCE=$(WINDOW_RESULTS)/6_final.odb SBS_ECO_SDC=$(RESULTS)/5_route.sdc \
	    SBS_ECO_SPEF='$(WINDOW_SPEF)/parasitics/%s_*.spef' SBS_ECO_FROZEN=$(WINDOW_RESULTS)/frozen_cells.txt \
	    SBS_DECAP_TCL=$(ROOT)/flow/decap.tcl \
	    $(ORFS) FLOW_VARIANT=$(WINDOW2_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=$(WINDOW2_VARIANT) do-6_report do-gds

# A second timing round on sign-off's extraction of the first, whose reroute
# from the guides moved the parasitics of the nets that repair had touched
WINDOW3_RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/sbs_top/$(WINDOW3_VARIANT)
WINDOW2_SPEF      = $(ECO_COPY)/build/signoff/$(WINDOW2_VARIANT)

$(WINDOW2_SPEF)/report.json: $(WINDOW2_RESULTS)/6_final.gds $(ECO_COPY)/.patched
	$(ECO_SIGNOFF) --only parasitics -D variant=$(WINDOW2_VARIANT) -j 8 --out build/signoff/$(WINDOW2_VARIANT)

$(WINDOW3_RESULTS)/6_final.gds: $(WINDOW2_SPEF)/report.json $(ROOT)/flow/eco_timing.tcl $(ROOT)/flow/eco_route.tcl
	mkdir -p $(WINDOW3_RESULTS)
	cp $(WINDOW2_RESULTS)/scan_chains.txt $(WINDOW3_RESULTS)/scan_chains.txt
	SBS_ECO_SOURCE=$(WINDOW2_RESULTS)/6_final.odb SBS_ECO_SDC=$(RESULTS)/5_route.sdc \
	    SBS_ECO_SPEF='$(WINDOW2_SPEF)/parasitics/%s_*.spef' SBS_ECO_FROZEN=$(WINDOW_RESULTS)/frozen_cells.txt \
	    SBS_DECAP_TCL=$(ROOT)/flow/decap.tcl \
	    $(ORFS) FLOW_VARIANT=$(WINDOW3_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=$(WINDOW3_VARIANT) do-6_report do-gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds every stage that changed, runs the sign-off command, then the
# project's own scripts on the routed database and the hand-off views. Each
# runs even when an earlier one fails; the target fails if any did.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command
SIGNOFF_OUT ?= $(BUILD)/signoff/sbs
SPEF_LINKS   = $(BUILD)/signoff/spef
FINAL_ODB    = $(ECO2_RESULTS)/6_final.odb

signoff-1.1: eco
	mkdir -p $(SPEF_LINKS)
	openroad -python -exit -no_splash $(ROOT)/flow/power_sources.py $(FINAL_ODB) $(BUILD)/signoff/power_sources.toml
	status=0; \
	signoff run $(ROOT)/signoff/sbs.toml -D variant=$(ECO2_VARIANT) -j $(or $(SIGNOFF_CORES),8) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	ln -sf $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SPEF_LINKS)/slow.spef; \
	ln -sf $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(SPEF_LINKS)/fast.spef; \
	$(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(FINAL_ODB) TRUNK_SPEF=$(SPEF_LINKS)/%s.spef || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory gated-share GATED_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Release 1.2: the ECO's database, signed off from the patched copy by its own
# configuration, then the project's own scripts on it and its hand-off views
ECO_SIGNOFF_OUT = $(ECO_COPY)/build/signoff/sbs_eco
ECO_SPEF_LINKS  = $(ECO_COPY)/build/signoff/spef
ECO_FINAL_ODB   = $(ECO_FINAL_RESULTS)/6_final.odb

signoff: eco-window
	mkdir -p $(ECO_SPEF_LINKS)
	openroad -python -exit -no_splash $(ROOT)/flow/power_sources.py $(ECO_FINAL_ODB) $(ECO_COPY)/build/signoff/power_sources.toml
	status=0; \
	$(ECO_SIGNOFF) -D variant=$(ECO_FINAL_VARIANT) -j $(or $(SIGNOFF_CORES),8) --out build/signoff/sbs_eco $(SIGNOFF_FLAGS) || status=1; \
	cd $(ROOT); \
	ln -sf $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_SPEF_LINKS)/slow.spef; \
	ln -sf $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(ECO_SPEF_LINKS)/fast.spef; \
	$(MAKE) --no-print-directory trunk-report TRUNK_ODB=$(ECO_FINAL_ODB) TRUNK_SPEF=$(ECO_SPEF_LINKS)/%s.spef \
	    REPORTS=$(WORK_HOME)/reports/ihp-sg13g2/sbs_top/$(ECO_FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO_FINAL_ODB) SCAN_CHAINS=$(ECO_FINAL_RESULTS)/scan_chains.txt \
	    SCAN_DIR=$(BUILD)/scan12 || status=1; \
	$(MAKE) --no-print-directory gated-share GATED_ODB=$(ECO_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_COPY) xcheck BUILD=$(ECO_COPY)/build || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO_FINAL_ODB) HANDOFF_GDS=$(ECO_FINAL_RESULTS)/6_final.gds \
	    HANDOFF_SPEF='$(ECO_SIGNOFF_OUT)/parasitics/%s.spef' HANDOFF_DIR=$(BUILD)/handoff12 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlists, Liberty views, stand-alone SDC, SPEF and the
# trunk report of the final database, with their checks. HANDOFF_SPEF names
# sign-off's extraction with %s for the corner; where it is missing, the views
# are timed on a nominal extraction of their own.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_ODB  ?= $(ECO2_RESULTS)/6_final.odb
HANDOFF_GDS  ?= $(ECO2_RESULTS)/6_final.gds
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
