# Project checks beside sign-off

SCRIPTS_BUILD := $(BUILD_DIR)/scripts
CHECK_RTL_FILES := $(RTL_FILES)
SRAM_MODELS := $(wildcard tb/models/fakeram*.sv)

# Design under check: the placed one, or the routed one with its parasitics when ROUTED=1.
# The utilization stays a figure of the first placement.
CHECK_STAGE := $(if $(filter 1,$(ROUTED)),routed,placed)
ifeq ($(ROUTED),1)
CHECK_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
POWER_DEF ?= $(LAYOUT_RESULTS)/6_final.def
POWER_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
endif
CHECK_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
FIRST_PLACEMENT_DEF ?= $(LAYOUT_RESULTS)/3_place.def
SCAN_CHAINS ?= $(LAYOUT_WORK)/reports/asap7/zrop/base/scan_chains.txt

.PHONY: own-checks own-checks-bad
.NOTPARALLEL: own-checks own-checks-bad

# Kit cell models for netlist runs. The platform models RVT cells only, so the LVT and SLVT
# cells are renamed copies without the shared primitives. Flop outputs get a 10 ps delay, because
# with zero delays a flop on a short clock branch can change before one on a longer branch samples it.
# The delay also took the scan shift run of the placed netlist from 1073 s to 12 s.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_GROUPS := INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
SIM_CELLS := $(SCRIPTS_BUILD)/cells/asap7_cells.v

$(SIM_CELLS): mk/scripts.mk
	mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  drop=$$([ $$flavour = R ] || echo "/^primitive/,/^endprimitive/d"); \
	  for group in $(KIT_GROUPS); do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' \
	      -e "$$drop" $(KIT_MODELS)/asap7sc7p5t_$$group.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS)/empty.v || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

# SLVT share of the netlist and utilization of the first placement
.PHONY: check-vt-utilization check-vt-utilization-bad

check-vt-utilization:
	python3 scripts/check_vt_utilization.py --netlist $(CHECK_NETLIST) --placed $(FIRST_PLACEMENT_DEF)

# Expect a netlist with SLVT on most cells and a sparse placement to fail both limits
check-vt-utilization-bad:
	mkdir -p $(SCRIPTS_BUILD)
	if python3 scripts/check_vt_utilization.py --netlist tests/cases/vt_heavy.v --placed tests/cases/vt_heavy.def \
	  > $(SCRIPTS_BUILD)/vt_utilization_bad.log 2>&1; then \
	  echo "check-vt-utilization-bad: the check passed the bad case"; exit 1; fi
	grep -q "FAIL SLVT share 60.00% (limit 35%)" $(SCRIPTS_BUILD)/vt_utilization_bad.log
	grep -q "FAIL utilization 48.75%" $(SCRIPTS_BUILD)/vt_utilization_bad.log
	echo "check-vt-utilization-bad: both limits caught"

# Control outputs known after reset, on the RTL and on the netlist
.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad

check-reset-x:
	python3 scripts/check_reset_x.py --simulator "$(SIM_RTL)" --out $(SCRIPTS_BUILD)/reset_x/rtl \
	  --define-option="$(SIM_DEFINE)" $(addprefix --define ,$(RTL_DEFINES)) \
	  --source $(CHECK_RTL_FILES) $(wildcard tb/models/*.sv) scripts/reset_x_tb.sv

check-reset-x-netlist: $(SIM_CELLS)
	python3 scripts/check_reset_x.py --simulator "$(SIM_NETLIST)" --out $(SCRIPTS_BUILD)/reset_x/$(CHECK_STAGE) \
	  --source $(CHECK_NETLIST) $(SIM_CELLS) $(SRAM_MODELS) scripts/reset_x_tb.sv

# Expect a copy of the RTL whose mask queue head has lost its reset to leave mask_valid unknown
RESET_X_BAD := $(SCRIPTS_BUILD)/reset_x/bad

check-reset-x-bad:
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)/source
	cp --parents $(CHECK_RTL_FILES) $(RESET_X_BAD)/source
	patch -p1 -d $(RESET_X_BAD)/source < tests/cases/reset_x_mask_head.patch
	if python3 scripts/check_reset_x.py --simulator "$(SIM_RTL)" --out $(RESET_X_BAD) \
	  --source $(addprefix $(RESET_X_BAD)/source/,$(CHECK_RTL_FILES)) $(wildcard tb/models/*.sv) scripts/reset_x_tb.sv \
	  --define-option="$(SIM_DEFINE)" $(addprefix --define ,$(RTL_DEFINES)) \
	  > $(RESET_X_BAD)/check.log 2>&1; then \
	  echo "check-reset-x-bad: the check passed the bad case"; exit 1; fi
	grep -q "FAIL, 400 unknown values on mask_valid" $(RESET_X_BAD)/check.log
	echo "check-reset-x-bad: the unreset mask queue head was caught"

# Scan shift through every chain of the netlist, in the order that the flow wrote
.PHONY: check-scan-shift check-scan-shift-bad

check-scan-shift: $(SIM_CELLS)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --simulator "$(SIM_NETLIST)" --models $(SIM_CELLS) $(SRAM_MODELS) --out $(SCRIPTS_BUILD)/scan_shift/$(CHECK_STAGE)

# Expect a small netlist with one chain stitched out of order and one cut chain to fail on both
check-scan-shift-bad: $(SIM_CELLS)
	mkdir -p $(SCRIPTS_BUILD)/scan_shift/bad
	if python3 scripts/check_scan_shift.py --netlist tests/cases/scan_small.v --chains tests/cases/scan_small_chains.txt \
	  --simulator "$(SIM_NETLIST)" --models $(SIM_CELLS) $(SRAM_MODELS) --out $(SCRIPTS_BUILD)/scan_shift/bad \
	  > $(SCRIPTS_BUILD)/scan_shift/bad/check.log 2>&1; then \
	  echo "check-scan-shift-bad: the check passed the bad case"; exit 1; fi
	grep -q "chain 3: 4 load errors, 0 of 7 outputs wrong" $(SCRIPTS_BUILD)/scan_shift/bad/check.log
	grep -q "chain 9: 2 load errors, 3 of 7 outputs wrong" $(SCRIPTS_BUILD)/scan_shift/bad/check.log
	echo "check-scan-shift-bad: the reordered and the cut chain were caught"

# Power ratios at the typical corner, from the bench's idle, quarter-load and sustained runs on the netlist.
# Without a SPEF the parasitics are estimated from the placement.
BENCH_FILES := $(call DESIGN_KEY,['bench']['files'])
BENCH_DEFINES := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_FILE)'))['bench'].get('defines') or {}; \
  print(' '.join(f'{k}={v}' for k, v in d.items()))")
POWER_DEF ?= $(FIRST_PLACEMENT_DEF)
POWER_SPEF ?=

.PHONY: check-power check-power-bad

check-power: $(SIM_CELLS)
	python3 scripts/power_ratios.py --simulator "$(SIM_NETLIST)" --activity "$(SIM_ACTIVITY)" \
	  --power-tool "$(POWER_TOOL)" --netlist $(CHECK_NETLIST) --models $(SIM_CELLS) $(SRAM_MODELS) \
	  --bench $(BENCH_FILES) --def $(POWER_DEF) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --sdc constraints/zrop_func.sdc --layer-rc flow/layer_rc.tcl --out $(SCRIPTS_BUILD)/power/$(CHECK_STAGE) \
	  --define-option="$(SIM_DEFINE)" $(addprefix --define ,$(BENCH_DEFINES))

# Expect reports with idle at 19% of full load and no quarter-load report to fail twice
check-power-bad:
	mkdir -p $(SCRIPTS_BUILD)
	if python3 scripts/power_ratios.py --judge tests/cases/power_idle_high > $(SCRIPTS_BUILD)/power_bad.log 2>&1; then \
	  echo "check-power-bad: the check passed the bad case"; exit 1; fi
	grep -q "FAIL no power report for test=quarter" $(SCRIPTS_BUILD)/power_bad.log
	grep -q "FAIL idle/full 19.4% (limit 15%)" $(SCRIPTS_BUILD)/power_bad.log
	echo "check-power-bad: the high idle power and the missing report were caught"

# Testbench runs of design.json in the four-state simulator, at the bench's own lane count or at LANES
BENCH_MODELS := $(wildcard tb/models/*.sv)
RUN_BENCH := python3 scripts/run_bench.py --simulator "$(SIM_RTL)" --define-option="$(SIM_DEFINE)" --models $(BENCH_MODELS) \
  --design $(DESIGN_FILE)

.PHONY: check-bench-4state check-bench-4state-bad bench-lanes

check-bench-4state:
	$(RUN_BENCH) --pending signoff/pending --pending-key bench_4state/$(BUILD) --out $(SCRIPTS_BUILD)/bench_4state/default

bench-lanes:
	@test -n "$(LANES)" || { echo "bench-lanes: give the lane count, as in make bench-lanes LANES=8"; exit 1; }
	$(RUN_BENCH) --define ZROP_LANES=$(LANES) --out $(SCRIPTS_BUILD)/bench_lanes/$(LANES)

# Expect a copy of the RTL whose lanes forward results from the youngest quad only to fail the same-tile run,
# and a pending row for a run that passes to fail the check
BENCH_4STATE_BAD := $(SCRIPTS_BUILD)/bench_4state/bad

check-bench-4state-bad:
	rm -rf $(BENCH_4STATE_BAD)
	mkdir -p $(BENCH_4STATE_BAD)/source
	cp --parents $(CHECK_RTL_FILES) $(BENCH_4STATE_BAD)/source
	patch -p1 -d $(BENCH_4STATE_BAD)/source < tests/cases/review_r1_one_quad_of_results.patch
	if $(RUN_BENCH) --rtl-root $(BENCH_4STATE_BAD)/source --out $(BENCH_4STATE_BAD) > $(BENCH_4STATE_BAD)/check.log 2>&1; then \
	  echo "check-bench-4state-bad: the check passed the bad case"; exit 1; fi
	grep -q "test=same_tile FAIL" $(BENCH_4STATE_BAD)/check.log
	grep -q "run_bench: FAIL" $(BENCH_4STATE_BAD)/check.log
	echo "check-bench-4state-bad: the lanes that forward one quad of results were caught"
	if $(RUN_BENCH) --pending tests/cases/pending_passing_run --pending-key bench_4state/zrop \
	  --out $(BENCH_4STATE_BAD)/listed > $(BENCH_4STATE_BAD)/listed.log 2>&1; then \
	  echo "check-bench-4state-bad: the check kept a pending row of a run that passes"; exit 1; fi
	grep -q "listed runs that passed, whose rows must go: test=idle" $(BENCH_4STATE_BAD)/listed.log
	echo "check-bench-4state-bad: the pending row of a passing run was caught"

# Every project check in turn, and every bad case
own-checks: check-scan-shift check-reset-x check-reset-x-netlist check-reset-skew check-reset-skew-netlist check-power \
  check-vt-utilization check-bench-4state

own-checks-bad: check-scan-shift-bad check-reset-x-bad check-reset-skew-bad check-power-bad check-vt-utilization-bad \
  check-bench-4state-bad
