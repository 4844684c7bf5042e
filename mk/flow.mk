# Floorplan checks, early sign-off and layout pictures

LAYOUT_RESULTS ?= $(abspath build/flow/orfs)/results/asap7/zrop/base

.PHONY: check-floorplan check-floorplan-bad early place-picture route-picture congestion-map

check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_RESULTS)/2_floorplan.def \
	  --placed $(LAYOUT_RESULTS)/3_place.def --config flow/config.mk

# Expect the check to catch an east stripe that is mirrored away from the centre
check-floorplan-bad:
	mkdir -p build/flow
	if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_east_mirrored.def \
	  --placed tests/cases/floorplan_east_mirrored.def --config flow/config.mk > build/flow/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a mirrored east stripe"; exit 1; fi
	grep -q "east macro orientation is not N for u_stripe2" build/flow/check_bad.log
	echo "check-floorplan-bad: the mirrored east stripe was caught"

early:
	signoff run signoff/zrop.toml --early $(LAYOUT_RESULTS)/3_place.def --out build/flow/signoff-early

place-picture:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.def \
	  PICTURE_PNG=$(realpath build)/flow/place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	magick build/flow/place_full.png -resize 50% -colors 64 build/flow/place.png

# Congestion map of the global route after its repairs, by layer
LAYOUT_REPORTS ?= $(abspath build/flow/orfs)/reports/asap7/zrop/base
CONGESTION_TITLE ?= Global route after repair

congestion-map:
	python3 scripts/congestion_map.py --def $(LAYOUT_RESULTS)/5_1_grt.def \
	  --guides $(LAYOUT_RESULTS)/route_repaired.guide --congestion $(LAYOUT_REPORTS)/congestion_repaired.rpt \
	  --title "$(CONGESTION_TITLE)" --png build/flow/congestion_full.png
	magick build/flow/congestion_full.png -resize 45% -colors 16 build/flow/congestion.png

route-picture:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE_PNG=$(realpath build)/flow/route_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
	magick build/flow/route_full.png -resize 50% -colors 64 build/flow/route.png

# Clock skew and insertion delay of both domains, at both corners
SKEW_DEF ?= $(LAYOUT_RESULTS)/6_final.def

.PHONY: check-skew check-skew-bad
check-skew:
	mkdir -p build/flow/skew
	for corner in slow fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKEW_DEF=$(SKEW_DEF) SKEW_CORNER=$$corner SKEW_SPEF=build/flow/skew/$$corner.spef \
	    openroad -no_splash -exit scripts/clock_skew.tcl > build/flow/skew/$$corner.log 2>&1; \
	  grep "^Skew:" build/flow/skew/$$corner.log; \
	  grep -q "^Skew: PASS" build/flow/skew/$$corner.log || exit 1; \
	done

# Expect the check to fail on the tree before the axi_clk root is padded
check-skew-bad:
	mkdir -p build/flow/skew
	if PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKEW_DEF=$(LAYOUT_RESULTS)/4_cts_unpadded.def SKEW_CORNER=slow \
	  openroad -no_splash -exit scripts/clock_skew.tcl > build/flow/skew/bad.log 2>&1; then \
	  echo "check-skew-bad: the check passed an unpadded axi_clk tree"; exit 1; fi
	grep "^Skew:" build/flow/skew/bad.log
	grep -q "^Skew: FAIL" build/flow/skew/bad.log
	echo "check-skew-bad: the unpadded axi_clk tree was caught"

# Timing and layout groups of sign-off on the current layout
.PHONY: signoff-timing signoff-layout
signoff-timing:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only slack,electrical,clocks --out build/flow/signoff-timing

signoff-layout:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only placement,macros,grid,routing --out build/flow/signoff-layout

# Whole sign-off from a clean build with its hand-off views, then the project's own scripts.
# Every script runs even when an earlier step fails, so that one run lists every miss. The run
# records its figures in runs/signoff.csv, which later runs are compared with.
SIGNOFF_SCRIPTS ?= check-skew

.PHONY: signoff
signoff:
	rm -rf $(FLOW_BUILD)/synth $(LAYOUT_WORK) $(VIEWS_DIR)
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || { echo "signoff: $$script failed"; status=1; }; \
	done; \
	exit $$status
