# Functional ECO 1 of zrop8, on the released routed database

ECO_DIR := eco/zrop8_eco1
ECO_CHECKOUT := build/zrop8_eco1/checkout
ECO_STAMP := $(ECO_CHECKOUT)/.patched
ECO_PATCHES ?= $(ECO_DIR)/testbench.patch $(ECO_DIR)/rtl.patch
ECO_FAULT ?=
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

# Copy the sources and apply both patches, then a fault's patch where one is planted
.PHONY: eco-checkout eco-checkout-anew
eco-checkout: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES) mk/eco.mk
	$(MAKE) eco-checkout-anew

eco-checkout-anew:
	rm -rf $(ECO_CHECKOUT)
	mkdir -p $(ECO_CHECKOUT)
	cp -r rtl tb model $(ECO_CHECKOUT)
	for patch in $(ECO_PATCHES) $(ECO_FAULT); do \
	  echo "eco-checkout: applying $$patch"; \
	  patch -p1 -d $(ECO_CHECKOUT) < $$patch || exit 1; \
	done
	touch $(ECO_STAMP)

ifeq ($(BUILD),zrop8_eco1)

# The patched sources come from the copy
$(filter $(ECO_CHECKOUT)/%,$(RTL_FILES)): $(ECO_STAMP) ;
bench function check-bench-4state check-reset-x: $(ECO_STAMP)

# Released database, floorplan and scan chains of zrop8, which the ECO keeps
ECO_RELEASED := build/zrop8/flow/orfs/results/asap7/zrop/base
ECO_RELEASED_REPORTS := build/zrop8/flow/orfs/reports/asap7/zrop/base
ECO_REPORTS := $(LAYOUT_WORK)/reports/asap7/zrop/base
ECO_RUN = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl)

# The ECO keeps the released floorplan and first placement, so its starting utilization is read
# from that placement; the ECO's own placement stage holds the routed design with its fill
FIRST_PLACEMENT_DEF := $(ECO_RELEASED)/3_place.def

$(ECO_RELEASED)/6_final.gds:
	$(MAKE) final BUILD=zrop8

$(LAYOUT_RESULTS)/eco_0_start.odb: $(ECO_RELEASED)/6_final.gds
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS) $(ECO_REPORTS)
	cp $(ECO_RELEASED)/6_final.odb $@.tmp
	cp $(ECO_RELEASED)/6_final.sdc $(LAYOUT_RESULTS)/eco_0_start.sdc
	cp $(ECO_RELEASED)/2_floorplan.def $(LAYOUT_RESULTS)/2_floorplan.def
	cp $(ECO_RELEASED_REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	mv $@.tmp $@

# Each stage runs the script from the released database up to its own end
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/eco_0_start.odb $(ECO_DIR)/eco.tcl
	$(ECO_RUN) ECO_STOP_AFTER=place > $(LAYOUT_WORK)/eco_place.log 2>&1 || { tail -20 $(LAYOUT_WORK)/eco_place.log; exit 1; }
	grep "^ECO:" $(LAYOUT_WORK)/eco_place.log

$(LAYOUT_RESULTS)/5_1_grt.def: $(LAYOUT_RESULTS)/3_place.def
	$(ECO_RUN) ECO_STOP_AFTER=grt > $(LAYOUT_WORK)/eco_grt.log 2>&1 || { tail -20 $(LAYOUT_WORK)/eco_grt.log; exit 1; }
	grep "^ECO:" $(LAYOUT_WORK)/eco_grt.log

$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_1_grt.def
	$(ECO_RUN) > $(LAYOUT_WORK)/eco_route.log 2>&1 || { tail -20 $(LAYOUT_WORK)/eco_route.log; exit 1; }
	grep "^ECO:" $(LAYOUT_WORK)/eco_route.log

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_1_fill.odb
	rm -f $(LAYOUT_RESULTS)/6_final.* $(LAYOUT_RESULTS)/6_1_merged.gds
	$(LAYOUT_MAKE) do-6_report do-gds
	test -s $(LAYOUT_RESULTS)/6_final.def

.PHONY: synth floorplan place cts grt route final
synth: $(SYNTH_NETLIST)
floorplan cts: $(LAYOUT_RESULTS)/eco_0_start.odb
place: $(LAYOUT_RESULTS)/3_place.def
grt: $(LAYOUT_RESULTS)/5_1_grt.def
route: $(LAYOUT_RESULTS)/6_1_fill.odb
final: $(LAYOUT_RESULTS)/6_final.gds

# Layout pictures with the new cells marked: the die, and the area of the new cells
.PHONY: eco-picture
eco-picture: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(FLOW_BUILD)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE_PNG=$(abspath $(FLOW_BUILD))/picture/die.png PICTURE_ZOOM_PNG=$(abspath $(FLOW_BUILD))/picture/area.png \
	  PICTURE_BOXES=$(FLOW_BUILD)/picture/boxes.txt PICTURE_FRAME=$(FLOW_BUILD)/picture/frame.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ECO_DIR)/picture.tcl > $(FLOW_BUILD)/picture/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture/picture.log; exit 1; }
	python3 $(ECO_DIR)/mark_cells.py --picture $(FLOW_BUILD)/picture/die.png --boxes $(FLOW_BUILD)/picture/boxes.txt \
	  --area 0 0 $(word 3,$(shell grep DIE_AREA flow/zrop8.mk | grep -o '[0-9.]*')) $(word 4,$(shell grep DIE_AREA flow/zrop8.mk | grep -o '[0-9.]*')) \
	  --pad 3 --out $(FLOW_BUILD)/picture/die_marked.png
	python3 $(ECO_DIR)/mark_cells.py --picture $(FLOW_BUILD)/picture/area.png --boxes $(FLOW_BUILD)/picture/boxes.txt \
	  --area $$(cat $(FLOW_BUILD)/picture/frame.txt) --out $(FLOW_BUILD)/picture/area_marked.png
	magick $(FLOW_BUILD)/picture/die_marked.png -resize 50% -colors 64 $(FLOW_BUILD)/eco_die.png
	magick $(FLOW_BUILD)/picture/area_marked.png -resize 50% -colors 64 $(FLOW_BUILD)/eco_area.png


# Setup at SS and hold at FF of the released layout and of the ECO's: the whole design, the counter
# registers and the paths through the new cells, each from its own extraction
.PHONY: eco-timing
eco-timing: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(FLOW_BUILD)/timing
	for layout in released eco; do \
	  def=$$([ $$layout = released ] && echo $(ECO_RELEASED)/6_final.def || echo $(LAYOUT_RESULTS)/6_final.def); \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_DEF=$$def TIMING_CORNER=$$corner \
	      TIMING_SPEF=$(FLOW_BUILD)/timing/$${layout}_$$corner.spef \
	      openroad -no_splash -exit $(ECO_DIR)/timing.tcl > $(FLOW_BUILD)/timing/$${layout}_$$corner.log 2>&1 \
	      || { tail -5 $(FLOW_BUILD)/timing/$${layout}_$$corner.log; exit 1; }; \
	    echo "$$layout:"; grep "^Timing:" $(FLOW_BUILD)/timing/$${layout}_$$corner.log || exit 1; \
	  done; \
	done

endif
