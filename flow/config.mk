# ============================================================================
# config.mk  OpenROAD-flow-scripts settings of sbs_top
# ============================================================================
SBS_ROOT      := $(abspath $(dir $(DESIGN_CONFIG))/..)
SBS_FLOW      := $(SBS_ROOT)/flow
SBS_NETLIST   ?= $(SBS_ROOT)/build/synth/sbs_top.v
SBS_FLOORPLAN ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS         := RM_IHPSG13_1P_64x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist

export SBS_FLOORPLAN
export DESIGN_NAME     = sbs_top
export DESIGN_NICKNAME = sbs_top
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The netlist comes from flow/synth.tcl; the flow only copies it
export VERILOG_FILES       = $(SBS_NETLIST)
export SYNTH_NETLIST_FILES = $(SBS_NETLIST)
export SDC_FILE            = $(SBS_ROOT)/constraints/flow.sdc
export SBS_CONSTRAINTS     = $(SBS_ROOT)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA, written by flow/floorplan.py with the macro and pin
# placements
-include $(SBS_FLOORPLAN)/floorplan.mk

export MACRO_PLACEMENT_TCL = $(SBS_FLOORPLAN)/macros.tcl
export POST_FLOORPLAN_TCL  = $(SBS_FLOW)/post_floorplan.tcl
export TAPCELL_TCL         = $(SBS_FLOW)/tapcell.tcl
export PDN_TCL             = $(SBS_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(SBS_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(SBS_FLOW)/fastroute.tcl
export SBS_MACRO_HALO      = 10

# Area is counted without the buffers that ABC leaves
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# Scan chains are stitched after the full global placement, and the spare
# islands laid after them. The pins are placed with the floorplan, so the
# skip-io pass and its hook place nothing.
export PRE_GLOBAL_PLACE_TCL  = $(SBS_FLOW)/dout_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(SBS_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(SBS_FLOW)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. flow/trunk.tcl builds
# the clk_smp trunk and sets CTS_ARGS for the leaf trees, which replaces the
# two settings below, so it repeats them as flags.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250
export PRE_CTS_TCL            = $(SBS_FLOW)/trunk.tcl
export POST_CTS_TCL           = $(SBS_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SBS_SDC_FILE           = $(SBS_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.05
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The layer adjustments are set again ahead of global routing. Timing is
# repaired on the global routes, which see the detours round the macros
# that placement's estimate misses. The stock antenna repair there has no
# margin, so the hook repairs in its place and then lays the decaps.
export PRE_GLOBAL_ROUTE_TCL         = $(SBS_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(SBS_FLOW)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_INCREMENTAL_REPAIR      = 0
export SBS_GRT_SETUP_SLACK_MARGIN   = 0.20
export SBS_GRT_HOLD_SLACK_MARGIN    = 0.10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# The stage reports' register-to-register report_checks did not end within
# six minutes once the port delays hang on the tree's reference pins
export SKIP_REPORT_METRICS          = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break M1.b beside routed wires.
# The decaps are laid ahead of detailed routing, and fill takes what is left.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
