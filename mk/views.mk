# Hand-off views read back as the chip would, against flat timing

VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_TOLERANCE := 10
VIEWS_SESSION = env -u SCAN_CONTROLS_FREE VIEWS_LAYOUT=$(LAYOUT_RESULTS)

.PHONY: views-check views-check-bad

# Read each view into a larger floorplan, and time every port by it and by the flat netlist with its
# parasitics, under the stand-alone constraints and under the project's
views-check: views
	mkdir -p $(VIEWS_CHECK)
	for corner in ss ff; do \
	  echo "views-check: abstract and $$corner model in a 400 x 300 um floorplan"; \
	  $(VIEWS_SESSION) VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK=$(VIEWS_CHECK) \
	    $(TIMING_TOOL) scripts/views_check.tcl > $(VIEWS_CHECK)/view_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/view_$$corner.log; exit 1; }; \
	  grep "^Views:" $(VIEWS_CHECK)/view_$$corner.log; \
	  for mode in func shift; do \
	    echo "views-check: flat timing of $$mode at $$corner"; \
	    $(VIEWS_SESSION) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/zrop_$${mode}_$$corner.sdc \
	      VIEWS_OUT=$(VIEWS_CHECK)/flat_$${mode}_$$corner.txt \
	      $(TIMING_TOOL) scripts/views_flat.tcl > $(VIEWS_CHECK)/flat_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_CHECK)/flat_$${mode}_$$corner.log; exit 1; }; \
	    $(VIEWS_SESSION) VIEWS_CORNER=$$corner VIEWS_SDC=constraints/zrop_$$mode.sdc \
	      VIEWS_OUT=$(VIEWS_CHECK)/project_$${mode}_$$corner.txt \
	      $(TIMING_TOOL) scripts/views_flat.tcl > $(VIEWS_CHECK)/project_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_CHECK)/project_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/compare_views.tcl $(VIEWS_CHECK) $(VIEWS_TOLERANCE) ss ff

# Expect the slow model as the tool wrote it, before its delay arcs took the derates, to fail
VIEWS_BAD := $(VIEWS_CHECK)/bad

views-check-bad: views-check
	mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_DIR)/zrop.lef $(VIEWS_DIR)/zrop_func_ss.sdc $(VIEWS_CHECK)/flat_func_ss.txt $(VIEWS_BAD)
	cp $(VIEWS_WORK)/zrop_ss.lib.raw $(VIEWS_BAD)/zrop_ss.lib
	$(VIEWS_SESSION) VIEWS_CORNER=ss VIEWS_DIR=$(VIEWS_BAD) VIEWS_CHECK=$(VIEWS_BAD) \
	  $(TIMING_TOOL) scripts/views_check.tcl > $(VIEWS_BAD)/view.log 2>&1 || { tail -20 $(VIEWS_BAD)/view.log; exit 1; }
	if tclsh scripts/compare_views.tcl $(VIEWS_BAD) $(VIEWS_TOLERANCE) ss > $(VIEWS_BAD)/compare.log; then \
	  echo "views-check-bad: the check passed a model without the derates on its delay arcs"; exit 1; fi
	grep "view minus flat" $(VIEWS_BAD)/compare.log
	grep -q "Views: FAIL, .* differs by" $(VIEWS_BAD)/compare.log
	echo "views-check-bad: the model without the derates on its delay arcs was caught"
