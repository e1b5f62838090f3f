# ============================================================================
# route.mk: Quinebaug-CRF detailed-route settings
# ============================================================================

# These settings restart the flow from detailed routing, not from the clock
# tree. backend.mk includes this file.

# ----------------------------------------------------------------------------
# Repair before detailed routing
# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold are repaired on the global-route
# parasitics ahead of the detailed router (grt_repair.tcl), so that the router
# routes the repaired netlist once. Run 18 repaired them instead on the routed
# database: its ECO changed 15,124 nets, and one detailed-route iteration over
# them took 6,484 s and raised the violations from 40,917 to 303,747.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export CRF_GRT_REPAIR       = 1

# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------
# On the present floorplan one iteration of the detailed router takes about
# an hour (run 17: 94,768 violations after the first; run 18: 40,917 after
# the second). This pass ends the router after its first iteration, counted
# from 0, so that the flow, the final report, the GDS and the sign-off run
# fit into one session; the violations it leaves are misses of the pass, not
# settings of a finished design.
export DETAILED_ROUTE_END_ITERATION = 0

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO ahead of fill (eco.tcl) is switched off in this pass: with the
# router stopped early, a route of the nets that it changes adds more
# violations than it mends (run 18, above). It is meant for the last misses
# of a routed database that is clean.
export CRF_ECO = 0

# Iterations of the ECO's detailed route of the changed nets
export CRF_ECO_ROUTE_ITERATIONS = 1

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
$(CRF_RESULTS)/5_2_route.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/grt_repair.tcl
$(CRF_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/route.mk
