# ============================================================================
# route.mk: Quinebaug-CRF detailed-route settings
# ============================================================================

# These settings restart the flow from detailed routing, not from the clock
# tree. backend.mk includes this file.

# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------
# On the present floorplan one iteration of the detailed router takes about
# an hour (run 17: 94,768 violations after the first, 61,983 at 60% of the
# second). The first full pass ends the router at iteration 1, counted from
# 0, so two iterations run (run 18: 94,768, then 40,917 violations), and the
# ECO, fill, GDS and sign-off run once within a session on a routed database
# that still has these violations; they are misses of the pass, not settings
# of a finished design.
export DETAILED_ROUTE_END_ITERATION = 1

# Iterations of the ECO's detailed route of the changed nets
export CRF_ECO_ROUTE_ITERATIONS = 1

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
$(CRF_RESULTS)/5_2_route.odb: $(FLOW_DIR)/route.mk
$(CRF_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/route.mk
