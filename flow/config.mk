# ============================================================================
# config.mk: Quinebaug-CRF settings for OpenROAD-flow-scripts
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CRF_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = crf
export DESIGN_NICKNAME = crf

CRF_RTL_DIR         ?= $(CRF_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(CRF_RTL_DIR)/*.sv))
export SDC_FILE      = $(CRF_ROOT)/constraints/crf_func.sdc
export CRF_SDC_FUNC  = $(CRF_ROOT)/constraints/crf_func.sdc
export CRF_SDC_SHIFT = $(CRF_ROOT)/constraints/crf_shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------
# The first Vt gives the flops, taps and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders go through ABC rather than the platform's FAx1 and HAxp5 map, and
# Yosys's own ABC pass is skipped so that the delay script maps everything.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline frozen with the RTL, as floorplan.tcl derived it for 48% starting
# utilization from the netlist of RTL d8b22d1 (52,032 cells, 6,945.6 um2)
export DIE_AREA            = 0 0 242.136 120.960
export CORE_AREA           = 1.080 1.080 241.056 119.880
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/taps.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_release.tcl

export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The pin-escape keep-outs raise the standard-cell share of the free rows
# from 57.9 to 63.0%. An addon of 0.10 keeps the target density at 0.686,
# about run 19's 0.674, where 0.20 would pack cells near 0.78 while the
# crowding lies over the columns and not among the cells.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Trials for the global placement, off: density caps (run 32) and lane
# regions (runs 34 and 35), see place_pre.tcl.
export CRF_DENSITY_CAPS ?= 0
export CRF_LANE_REGIONS ?= 0

# Column plan (plan.tcl): paired (columns A and B at the west edge, C and D
# at the east edge, one logic region between B and C; the flow's plan from
# run 40) or centre (columns B and C back to back at the core's centre, the
# plan of runs 19 to 37). CRF_CHANNEL_ROWS = 0 takes the rows out of the
# channels beside columns A and D in the paired plan (taps.tcl). At global
# route the paired plan without channel rows had no overflow where the
# centre plan had 60, and 18% less wire (run 39 against run 36).
export CRF_COLUMN_PLAN  ?= paired
export CRF_CHANNEL_ROWS ?= 0
export POST_RESIZE_TCL        = $(FLOW_DIR)/supplies.tcl

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# ORFS reruns a stage when its own inputs are newer. The hooks it sources are
# added here, and this file restarts the flow from synthesis.
CRF_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

$(CRF_RESULTS)/1_1_yosys_canonicalize.rtlil: $(FLOW_DIR)/config.mk
$(CRF_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/plan.tcl $(FLOW_DIR)/floorplan.tcl \
                                  $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/fastroute.tcl
$(CRF_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/plan.tcl
$(CRF_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/taps.tcl $(FLOW_DIR)/plan.tcl
$(CRF_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/plan.tcl $(FLOW_DIR)/pdn_release.tcl
$(CRF_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/place_pre.tcl \
                                  $(FLOW_DIR)/plan.tcl
$(CRF_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/supplies.tcl

include $(FLOW_DIR)/backend.mk
