# ============================================================================
# Makefile: Quinebaug-CRF build and checks
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK     = $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/crf/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/crf/$(FLOW_VARIANT)
PLACED_DB     = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform assigns DONT_USE_CELLS outright, so only the command line can
# replace it: scan flops and clock gates become usable, and flops that have
# no scan twin are barred.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place flow ci-flow early clean

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
# A fresh checkout dates every source after the kept results, so the stage
# manifests decide what ORFS reruns. Manifests are saved after a failed run
# too, because save records only the stages that make finds up to date.
STAMPS = $(PYTHON) $(CURDIR)/scripts/stage_stamps.py --flow-home $(FLOW_HOME) \
           --config $(CURDIR)/flow/config.mk --work $(FLOW_WORK) --variant $(FLOW_VARIANT)

define STAMPED_ORFS
$(STAMPS) restore
$(ORFS) $(1) || { $(STAMPS) save; exit 1; }
$(STAMPS) save
endef

synth:
	$(call STAMPED_ORFS,synth)

floorplan:
	$(call STAMPED_ORFS,floorplan)

place:
	$(call STAMPED_ORFS,place)

flow:
	$(call STAMPED_ORFS,finish)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ci-flow:
	$(call STAMPED_ORFS,3_3_place_gp)
	rm -rf $(FLOW_REPORTS)/ci
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_reports.tcl RUN_LOG_NAME_STEM=ci_reports_func \
	  CRF_MODE=func CRF_DB=$(PLACED_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_reports.tcl RUN_LOG_NAME_STEM=ci_reports_shift \
	  CRF_MODE=shift CRF_DB=$(PLACED_DB)
	tclsh flow/ci_verdict.tcl $(FLOW_REPORTS)/ci
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CRF_DB=$(PLACED_DB)

early:
	$(call STAMPED_ORFS,3_3_place_gp)
	signoff run signoff/crf.toml --early $(PLACED_DB)

clean:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
XCHECK_RTL ?= rtl
FINAL_DB    = $(FLOW_RESULTS)/6_final.odb
SCAN_DB    ?= $(FINAL_DB)

.PHONY: xcheck scan-sim

xcheck:
	bash scripts/xcheck.sh --rtl $(XCHECK_RTL)

scan-sim:
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $(SCAN_DB)

.PHONY: layout-check clock-check

clock-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock \
	  CRF_DB=$(FINAL_DB) CRF_SPEF=$(FINAL_SPEF)

layout-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout \
	  CRF_DB=$(FINAL_DB)

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------
# Floorplan candidates are compared on their global route: the routing
# budget by region and layer, a map of the overflow, timing and the clock
# tree with global-route parasitics.
GRT_DB = $(FLOW_RESULTS)/5_1_grt.odb

.PHONY: grt-reports

grt-reports:
	CRF_DB=$(GRT_DB) openroad -exit -no_splash $(CURDIR)/scripts/routing_budget.tcl \
	  > $(FLOW_REPORTS)/routing_budget.txt
	CRF_DB=$(GRT_DB) CRF_CONGESTION=$(FLOW_REPORTS)/congestion.rpt \
	  CRF_PNG=$(FLOW_REPORTS)/congestion_map.png openroad -exit -no_splash \
	  $(CURDIR)/scripts/congestion_map.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grt_timing.tcl RUN_LOG_NAME_STEM=grt_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock_grt \
	  CRF_DB=$(GRT_DB) CRF_PARASITICS=global_routing

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each Liberty view is written in a session that loads only its own corner.
VIEWS      = $(CURDIR)/build/views/$(FLOW_VARIANT)
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
VIEW_ARGS  = CRF_VIEWS=$(VIEWS) CRF_DB=$(FINAL_DB) CRF_SPEF=$(FINAL_SPEF)

.PHONY: views view-check row-check bad-inputs publish-views link-arrivals

# The LEF abstract and the late and early Liberty views at SS, TT and FF are
# committed under views/, and signoff's [[rebuilt]] entries confirm that a
# build reproduces them. The GDS, netlist, SDC and SPEF are built only.
PUBLISHED_VIEWS = crf.lef crf_SS.lib crf_SS_early.lib crf_TT.lib crf_TT_early.lib \
                  crf_FF.lib crf_FF_early.lib

publish-views:
	mkdir -p views
	for file in $(PUBLISHED_VIEWS); do cp $(VIEWS)/$$file views/$$file || exit 1; done

views:
	for view in SS TT FF abstract; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$view \
	    CRF_VIEW=$$view CRF_PYTHON=$(PYTHON) $(VIEW_ARGS) || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/crf.gds
	cp $(FINAL_SPEF) $(VIEWS)/crf.spef

view-check:
	status=0; for view in SS TT FF; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/view_check.tcl RUN_LOG_NAME_STEM=view_check_$$view \
	    CRF_VIEW=$$view $(VIEW_ARGS) || status=1; \
	done; exit $$status

# Clock arrival at the west-east link registers, for the integration notes,
# one corner a session.
link-arrivals:
	status=0; for corner in SS FF; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/link_arrivals.tcl RUN_LOG_NAME_STEM=link_arrivals_$$corner \
	    CRF_CORNER=$$corner CRF_DB=$(FINAL_DB) CRF_SPEF=$(FINAL_SPEF) || status=1; \
	done; exit $$status

row-check:
	status=0; for view in SS FF; do \
	  CRF_VIEW=$$view CRF_VIEWS=$(VIEWS) sta -no_splash -exit scripts/row_check.tcl || status=1; \
	done; exit $$status

# xcheck, scan-sim and row-check, each on a bad input made from the good one;
# passes only if all three fail there (after scan-sim and views).
bad-inputs:
	PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) bash scripts/bad_inputs.sh

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
PYTHON ?= /usr/bin/python3

.PHONY: test model-test bench ci

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/crf.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

test: model-test bench

ci: test ci-flow early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every check runs even after a failure, and the target fails if any did.
# The views are built first, since signoff's rebuilt check compares the
# committed views with them when it starts: in run 44 `signoff run` began
# beside `make views` and its rebuilt check found no build/views/base/crf.lef.
# The other own checks run beside `signoff run`, whose output goes to a log
# that is printed once it ends. SIGNOFF_ARGS passes options such as -j or
# --record.
OWN_CHECKS   = xcheck scan-sim clock-check layout-check view-check row-check bad-inputs
SIGNOFF_ARGS ?= -j 8
SIGNOFF_LOG   = $(CURDIR)/build/signoff_run.log

.PHONY: signoff

signoff: flow
	status=0; \
	$(MAKE) --no-print-directory views || { echo "make signoff: views FAIL"; status=1; }; \
	signoff run signoff/crf.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check FAIL"; status=1; }; \
	done; \
	wait $$pid || { echo "make signoff: signoff run FAIL"; status=1; }; \
	cat $(SIGNOFF_LOG); \
	exit $$status
