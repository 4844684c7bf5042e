# Columba-ZROP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 12

# Project scripts that the whole sign-off runs after the sign-off command
SIGNOFF_SCRIPTS := check-skew check-floorplan own-checks-routed views-check

include mk/build.mk
include tools/tools.mk
include tools/scripts.mk
include tools/views.mk
include mk/eco.mk
include mk/flow.mk
include mk/scripts.mk
include mk/reset_skew.mk
include mk/views.mk
include mk/model.mk

.PHONY: help bench function ci own-checks-routed

help:
	@echo "make function   testbench, coverage and mutants on the RTL"
	@echo "make bench-lanes LANES=N testbench in the four-state simulator at N lanes"
	@echo "make place      synthesis, floorplan, scan and global placement"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early      constraints and taps on the placed design"
	@echo "make final      clock trees, routing, fill and GDS"
	@echo "make views      hand-off views of the routed block in build/views, or build/BUILD/views"
	@echo "make views-check views read back in a larger floorplan and timed against the flat netlist"
	@echo "make check-skew clock skew and insertion delay of both domains"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    rebuild to GDS, run the whole sign-off and the project's own checks"
	@echo "make ci         what CI runs, for both builds"
	@echo "make eco-checkout copy of the sources with the ECO's patches, in build/zrop8_eco1/checkout"
	@echo "Layout and check targets take BUILD=zrop (default, six lanes), BUILD=zrop8 (eight lanes)"
	@echo "or BUILD=zrop8_eco1 (eight lanes with functional ECO 1, laid out from its patched sources)"

# Run the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# Add coverage and the mutants to the bench runs
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Run the project's own checks on the routed layout
own-checks-routed:
	$(MAKE) own-checks ROUTED=1

# Run the checks of every landing: the bad cases of the project's own checks once, then for each
# build its function checks and its layout checks, side by side with their output kept apart, and the
# testbenches of the ECO on its patched copy. The ECO's copy is made first, since two of the jobs
# side by side read it and each would otherwise make it anew under the other.
CI_FUNCTION_JOBS ?= 5
CI_LAYOUT_THREADS ?= 3
CI_BUILDS := zrop zrop8

.PHONY: ci-function ci-layout ci-eco
ci: check-tools check-floorplan-bad own-checks-bad
	$(MAKE) eco-checkout
	$(MAKE) -j 6 --output-sync=recurse $(foreach build,$(CI_BUILDS),ci-function-$(build) ci-layout-$(build)) \
	  ci-layout-zrop8_eco1 ci-eco

ci-eco:
	$(MAKE) function check-bench-4state check-reset-skew BUILD=zrop8_eco1 SIGNOFF_JOBS=2

ci-function-%:
	$(MAKE) ci-function BUILD=$* SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

ci-layout-%:
	$(MAKE) ci-layout BUILD=$* FLOW_THREADS=$(CI_LAYOUT_THREADS)

ci-function: function check-bench-4state check-reset-skew

# Keep the layout checks in order, since each reads the placement of the one before
.NOTPARALLEL: ci-layout
ci-layout: place equivalence early check-floorplan
