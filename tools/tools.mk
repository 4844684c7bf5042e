# Synthesis, layout through placement and equivalence

FLOW_BUILD := $(BUILD_DIR)/flow
FLOW_THREADS ?= 6
RTL_FILES := $(call DESIGN_KEY,['files'])
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Synthesis, from a copy of the RTL that the equivalence check reads as well
SYNTH_NETLIST := $(FLOW_BUILD)/synth/zrop.v
SYNTH_RTL = $(addprefix $(FLOW_BUILD)/synth/source/,$(RTL_FILES))

$(SYNTH_NETLIST): tools/synth.tcl constraints/zrop_func.sdc $(RTL_FILES) $(DESIGN_FILE)
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/synth/source
	cp --parents $(RTL_FILES) $(FLOW_BUILD)/synth/source
	SYNTH_DEFINES="$(RTL_DEFINES)" gatesyn tools/synth.tcl $(FLOW_BUILD)/synth constraints/zrop_func.sdc $(FLOW_THREADS) $(SYNTH_RTL) \
	  > $(FLOW_BUILD)/synth.log 2>&1; status=$$?; mv $(FLOW_BUILD)/synth.log $(FLOW_BUILD)/synth/; \
	  tail -20 $(FLOW_BUILD)/synth/synth.log; exit $$status

# Layout on the flow scripts, with the synthesized netlist in place of their own synthesis. The flow
# scripts run one job at a time, since their floorplan rule writes two targets in one recipe.
LAYOUT_WORK := $(abspath $(FLOW_BUILD)/orfs)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/zrop/base
LAYOUT_MAKE = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) HOLD_REPAIR_ARGS=-hold_missed_only \
  WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Restart from the first stage whose inputs changed
FLOORPLAN_INPUTS := flow/config.mk $(FLOW_CONFIG) flow/layer_rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl \
  flow/pdn.tcl flow/check_grid.tcl constraints/zrop_func.sdc
PLACE_INPUTS := flow/scan_stitch.tcl flow/pins.tcl flow/check_place.tcl

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/zrop_func.sdc
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/zrop_func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_MAKE) floorplan

$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_MAKE) place
	test -s $@

CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl scripts/clock_latency.tcl
ROUTE_INPUTS := flow/route_detail.tcl flow/extract.tcl flow/via_rc.tcl flow/fill.tcl flow/final_report.tcl

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.def $(CTS_INPUTS)
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) cts
	test -s $(LAYOUT_RESULTS)/4_cts.def

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/route_global.tcl
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) grt
	test -s $(LAYOUT_RESULTS)/5_1_grt.def

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(ROUTE_INPUTS)
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) route
	test -s $(LAYOUT_RESULTS)/5_3_fillcell.def

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb
	rm -f $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) finish
	test -s $(LAYOUT_RESULTS)/6_final.def

.PHONY: synth floorplan place cts grt route final
synth: $(SYNTH_NETLIST)
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.def
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.gds

# Equivalence of the placed netlist with the RTL, in functional mode with the scan outputs left out.
# The checker refuses linked paths, so it runs in the real build folder with its inputs one level down.
# The RTL reads past the end of some arrays, which the reference gives as x, so an x may take any value.
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst ,, )
EQUIV_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQUIV_MACROS = $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram7_64x256,$(ASAP7)/lib/NLDM/$(macro).lib)

# Write a job in folder $(1) that proves in/$(3).v against in/$(2).v, with the synthesis stages as
# hints when $(4) is given, and run it
define EQUIV_RUN
	printf '%s\n' \
	  "input_paths:" "  - ['in/$(2).v', 'in/ref.v.boxes']" "  - ['in/$(3).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: zrop" "verilog_design2_top: zrop" \
	  "liberty_files: [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS) $(EQUIV_MACROS))))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
	  "clock: [clk, axi_clk]" "control_rule: off" "constants: {scan_en: 0}" \
	  "hints: [$(if $(4),in/stages)]" "budget_wall_s: 900" "threads: $(FLOW_THREADS)" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status
endef

# Reference of the RTL as synthesis read it
define EQUIV_REFERENCE
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top zrop $(addprefix -D,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(SYNTH_RTL)
endef

.PHONY: equivalence check-tools
equivalence: $(LAYOUT_RESULTS)/3_place.def
	$(call EQUIV_REFERENCE,$(EQUIV_DIR))
	python3 tools/drop_port.py scan_out $(LAYOUT_RESULTS)/3_place.v $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_RUN,$(EQUIV_DIR),ref,placed,hints)

# Tools that the targets above call
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: gatesyn, laypnr, poppy and eqcheck found"
