# Floorplan checks, early sign-off and layout pictures

LAYOUT_RESULTS ?= $(abspath build/flow/orfs)/results/asap7/zrop/base

.PHONY: check-floorplan check-floorplan-bad early place-picture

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
