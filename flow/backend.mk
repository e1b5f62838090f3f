# ============================================================================
# backend.mk: Quinebaug-CRF settings from clock tree to GDS
# ============================================================================

# These settings restart the flow from the clock tree, not from synthesis.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The PRE hook builds the trunk, feeders and branches and adds the nets below
# them to CTS_ARGS as -clk_nets. The builder grows the trees there, and the
# POST hook balances them and repairs timing once the SDC has been read again
# with propagated clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 30 -repair_clock_nets \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                           BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired 10 ps past the SDC's own 10 ps uncertainty, because a row
# of abutted instances timed flat reads hold a few ps worse than one alone.
export HOLD_SLACK_MARGIN  = 10

# Setup is repaired with 10 ps in hand, because legalizing the hold buffers
# after the tree moves cells by up to 20 um and took 3 ps back at SS.
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Candidates are judged after the flow's stock 30 congestion iterations.
# Overflow left after them is reported and handed on.
#
# The router clears its overflow by detours, and without regard to timing
# run 27 sent nets of 87 um half-perimeter 742 um round the columns (setup
# -887 ps before repair). The most critical tenth of the nets is therefore
# routed first, and layers are assigned by wire resistance, so that long
# nets climb to M5 to M7 (run 29: -96.8 ps before repair, wire 6% shorter).
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                 -allow_congestion -verbose -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl

# Pin-access reserves for the global route alone, off (grt_pre.tcl): over
# the core (runs 31, 33 and 34) and in the north strip (run 37).
export CRF_GRT_RESERVE       ?= 0
export CRF_GRT_STRIP_RESERVE ?= 0

# The flow's repair after global routing is skipped. On this floorplan's
# detours its repair_design took 50 minutes and the incremental global route
# after it over 20 more without ending (run 14), so the detours are repaired
# once, on the routed database, by the ECO ahead of fill.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The route stage clears SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN and
# TNS_END_PERCENT, so the ECO reads them under names of its own.
export PRE_FILLCELL_TCL    = $(FLOW_DIR)/eco.tcl
export CRF_SETUP_MARGIN    = $(SETUP_SLACK_MARGIN)
export CRF_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export CRF_TNS_END_PERCENT = $(TNS_END_PERCENT)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The detailed router's settings stand in route.mk, which restarts the flow
# from detailed routing only.
include $(FLOW_DIR)/route.mk

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
$(CRF_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/backend.mk $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl \
                             $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_tree.tcl
$(CRF_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt_pre.tcl $(FLOW_DIR)/plan.tcl
$(CRF_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/eco.tcl
