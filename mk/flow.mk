# Floorplan checks, early sign-off and layout pictures

.PHONY: check-floorplan check-floorplan-bad early place-picture route-picture congestion-map

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_RESULTS)/2_floorplan.def \
	  --placed $(LAYOUT_RESULTS)/3_place.def --config $(FLOW_CONFIG)

# Expect the check to catch an east stripe that is mirrored away from the centre
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_east_mirrored.def \
	  --placed tests/cases/floorplan_east_mirrored.def --config flow/config.mk > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a mirrored east stripe"; exit 1; fi
	grep -q "east macro orientation is not N for u_stripe2" $(FLOW_BUILD)/check_bad.log
	echo "check-floorplan-bad: the mirrored east stripe was caught"

early: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(FLOW_BUILD)/signoff-early

place-picture:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.def \
	  PICTURE_PNG=$(abspath $(FLOW_BUILD))/place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	magick $(FLOW_BUILD)/place_full.png -resize 50% -colors 64 $(FLOW_BUILD)/place.png

# Congestion map of the global route after its repairs, by layer
LAYOUT_REPORTS ?= $(LAYOUT_WORK)/reports/asap7/zrop/base
CONGESTION_TITLE ?= Global route after repair

congestion-map:
	python3 scripts/congestion_map.py --def $(LAYOUT_RESULTS)/5_1_grt.def \
	  --guides $(LAYOUT_RESULTS)/route_repaired.guide --congestion $(LAYOUT_REPORTS)/congestion_repaired.rpt \
	  --title "$(CONGESTION_TITLE)" --png $(FLOW_BUILD)/congestion_full.png
	magick $(FLOW_BUILD)/congestion_full.png -resize 45% -colors 16 $(FLOW_BUILD)/congestion.png

route-picture:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE_PNG=$(abspath $(FLOW_BUILD))/route_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	magick $(FLOW_BUILD)/route_full.png -resize 50% -colors 64 $(FLOW_BUILD)/route.png

# Clock skew and insertion delay of both domains, at both corners
SKEW_DEF ?= $(LAYOUT_RESULTS)/6_final.def

.PHONY: check-skew check-skew-bad
check-skew:
	mkdir -p $(FLOW_BUILD)/skew
	for corner in slow fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKEW_DEF=$(SKEW_DEF) SKEW_CORNER=$$corner SKEW_SPEF=$(FLOW_BUILD)/skew/$$corner.spef \
	    openroad -no_splash -exit scripts/clock_skew.tcl > $(FLOW_BUILD)/skew/$$corner.log 2>&1; \
	  grep "^Skew:" $(FLOW_BUILD)/skew/$$corner.log; \
	  grep -q "^Skew: PASS" $(FLOW_BUILD)/skew/$$corner.log || exit 1; \
	done

# Measure the window before an axi_clk edge in which a fall of rst_n reaches the core synchronizer's
# first register at that edge but core_ready_q only at the next, so that the readies close one axi_clk
# edge later and the core logic reset waits for them
.PHONY: reset-window
reset-window:
	mkdir -p $(FLOW_BUILD)/window
	for corner in slow fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 WINDOW_DEF=$(LAYOUT_RESULTS)/6_final.def \
	    WINDOW_SPEF=$(LAYOUT_RESULTS)/6_final.spef WINDOW_CORNER=$$corner \
	    openroad -no_splash -exit scripts/core_reset_window.tcl > $(FLOW_BUILD)/window/$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/window/$$corner.log; exit 1; }; \
	  grep "^Window: a fall" $(FLOW_BUILD)/window/$$corner.log || exit 1; \
	done

# Expect the check to fail on the tree before the axi_clk root is padded
check-skew-bad:
	mkdir -p $(FLOW_BUILD)/skew
	if PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKEW_DEF=$(LAYOUT_RESULTS)/4_cts_unpadded.def SKEW_CORNER=slow \
	  openroad -no_splash -exit scripts/clock_skew.tcl > $(FLOW_BUILD)/skew/bad.log 2>&1; then \
	  echo "check-skew-bad: the check passed an unpadded axi_clk tree"; exit 1; fi
	grep "^Skew:" $(FLOW_BUILD)/skew/bad.log
	grep -q "^Skew: FAIL" $(FLOW_BUILD)/skew/bad.log
	echo "check-skew-bad: the unpadded axi_clk tree was caught"

# Timing and layout groups of sign-off on the current layout
.PHONY: signoff-timing signoff-layout
signoff-timing:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only slack,electrical,clocks --out $(FLOW_BUILD)/signoff-timing

signoff-layout:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only placement,macros,grid,routing --out $(FLOW_BUILD)/signoff-layout

# Whole sign-off of each build from a clean build with its hand-off views, then the project's own scripts.
# Every script runs even when an earlier step fails, so that one run lists every miss. The run
# records its figures in runs/signoff.csv, which later runs are compared with.
SIGNOFF_SCRIPTS ?= check-skew

# The layouts of zrop and zrop8 are built side by side, then that of zrop8_eco1.
# Two sign-off runs then go side by side, those of the ECO and of zrop, each on SIGNOFF_BUILD_JOBS
# jobs, and that of zrop8 as soon as one of them has ended with its scripts, since three at once can
# need more memory than the machine's 48 GB. The last run soon runs alone, so it takes more jobs.
# Each step runs to its end for every build when one fails.
SIGNOFF_BUILD_JOBS ?= 7
SIGNOFF_ORDER := zrop8_eco1 zrop zrop8
SIGNOFF_JOBS_zrop8 ?= 10

.PHONY: signoff signoff-views signoff-check $(addprefix signoff-views-,$(BUILDS)) $(addprefix signoff-check-,$(BUILDS))
signoff:
	status=0; \
	$(MAKE) -k -j 2 --output-sync=line signoff-views-zrop signoff-views-zrop8 || status=1; \
	$(MAKE) signoff-views-zrop8_eco1 || status=1; \
	$(MAKE) -k -j 2 --output-sync=line $(addprefix signoff-check-,$(SIGNOFF_ORDER)) || status=1; \
	exit $$status

$(addprefix signoff-views-,$(BUILDS)): signoff-views-%:
	$(MAKE) signoff-views BUILD=$*

$(addprefix signoff-check-,$(BUILDS)): signoff-check-%:
	$(MAKE) signoff-check BUILD=$* SIGNOFF_JOBS=$(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_BUILD_JOBS))

signoff-views:
	rm -rf $(FLOW_BUILD)/synth $(LAYOUT_WORK) $(VIEWS_DIR)
	$(MAKE) synth views

signoff-check:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD_DIR)/signoff/full || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || { echo "signoff: $$script failed"; status=1; }; \
	done; \
	exit $$status

# One build alone
.PHONY: signoff-build
signoff-build:
	$(MAKE) signoff-views
	$(MAKE) signoff-check
