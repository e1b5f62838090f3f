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

# Margins of that repair, past the SDC's uncertainties. In run 39 (paired
# plan) setup fell from +11.9 ps after this repair to -55.3 ps in sign-off's
# slack check on extracted parasitics, and 269 pins at SS broke the 320 ps
# slew limit that none broke at global route, so the repair aims past those
# losses (70 ps, 20%). Hold stays at the flow's 10 ps. Run 39 missed hold
# routed on 26 endpoints by up to 10.6 ps, but the clock tree's repair
# leaves thousands of scan inputs just above 10 ps: with 20 ps run 40 added
# 6,306 hold buffers, and its first detailed-route iteration left 126,674
# violations against run 39's 58,063 (F8), so it was stopped. Hold misses
# after routing are for the ECO.
export CRF_GRT_SETUP_MARGIN ?= 70
export CRF_GRT_HOLD_MARGIN  ?= 10
export CRF_GRT_SLEW_MARGIN  ?= 20

# The SRAM clock taps are trimmed in this repair (tap_trim.tcl), ahead of the
# timing repair, since the skew of run 39 at global route (92.8 ps) was set by
# one early tap (bank3_lo at 229.7 ps) and the ECO that held the trim is off.
export CRF_GRT_TAP_TRIM ?= 1

# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------
# The router runs to zero violations, within its stock 64 iterations. A
# route that does not converge is stopped and its cause looked for at
# global route, not in more iterations.
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO ahead of fill (eco.tcl) repairs the last misses on extracted
# parasitics, and its detailed route takes the changed nets to zero
# violations too. Its setup repair adds and resizes but removes no buffer,
# since a removal inside the incremental global route stopped run 36's ECO
# with GRT-0703.
#
# The router can stop with DRT-1231 (no access point) on a routed net that
# the ECO did not touch: run 42 stopped so at the SE pin of an unchanged
# scan flop, and did so again with the new cells padded by a site. Probe
# routes of CRF_ECO_ROUTE_ITERATIONS iterations, as many as the ECO's own
# route, each in a session of their own, find such nets ahead of the ECO's
# route, and those nets lose their wires (eco.tcl). At most CRF_ECO_PROBES
# probes run; a probe that stops in any other way stops the ECO.
export CRF_ECO                  ?= 1
export CRF_ECO_PROBES           ?= 4
export CRF_ECO_ROUTE_ITERATIONS ?= 64
export CRF_TAP_TRIM             ?= 1
# Collector and lane result leaves, trimmed on the extracted clock
export CRF_BRANCH_TRIM          ?= 1

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
$(CRF_RESULTS)/5_2_route.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/grt_repair.tcl \
                               $(FLOW_DIR)/tap_trim.tcl
$(CRF_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/tap_trim.tcl \
                                  $(FLOW_DIR)/branch_trim.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
include $(FLOW_DIR)/finish.mk
