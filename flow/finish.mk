# ============================================================================
# finish.mk: Quinebaug-CRF final report stage
# ============================================================================
# route.mk includes this file. The final report first repairs the slew misses
# that the ECO's route left, by threshold swaps that keep every wire
# (final_swap.tcl), after judging every net against its max slew, capacitance
# and fanout limits.

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_swap.tcl

CRF_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(CRF_LOGS)/6_report.log: $(FLOW_DIR)/finish.mk $(FLOW_DIR)/final_swap.tcl
