# ============================================================================
# backend.mk: Quinebaug-CRF settings from clock tree to GDS
# ============================================================================

# These settings restart the flow from the clock tree, not from synthesis.

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired 10 ps past the SDC's own 10 ps uncertainty, because a row
# of abutted instances timed flat reads hold a few ps worse than one alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow left after the iterations is reported and handed to the detailed
# router, so that a congested run still reaches a routed database to judge.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
$(CRF_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/backend.mk
