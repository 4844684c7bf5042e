# Core reset skew between the two chains of the core reset synchronizer

RESET_SKEW_BUILD := build/reset_skew/$(BUILD)
RESET_SKEW_TB := scripts/reset_skew_tb.sv

.PHONY: check-reset-skew check-reset-skew-netlist check-reset-skew-bad

check-reset-skew:
	python3 scripts/check_reset_skew.py --simulator "$(SIM_RTL)" --out $(RESET_SKEW_BUILD)/rtl \
	  --define-option="$(SIM_DEFINE)" $(addprefix --define ,$(RTL_DEFINES)) \
	  --source $(CHECK_RTL_FILES) $(wildcard tb/models/*.sv) $(RESET_SKEW_TB)

# The netlist's instance names are flat, so the bench takes its pin paths from a define
check-reset-skew-netlist: $(SIM_CELLS)
	python3 scripts/check_reset_skew.py --simulator "$(SIM_NETLIST)" \
	  --out $(RESET_SKEW_BUILD)/netlist/$(notdir $(basename $(CHECK_NETLIST))) \
	  --define-option="$(SIM_DEFINE)" --define ZROP_RESET_SKEW_NETLIST=1 \
	  --source $(CHECK_NETLIST) $(SIM_CELLS) $(SRAM_MODELS) $(RESET_SKEW_TB)

# Expect a copy of the RTL whose core logic reset does not wait for core_ready_q to leave the readies
# open at an axi_clk edge with the core logic in reset once the port chain takes the fall late
RESET_SKEW_BAD := $(RESET_SKEW_BUILD)/bad

check-reset-skew-bad:
	rm -rf $(RESET_SKEW_BAD)
	mkdir -p $(RESET_SKEW_BAD)/source
	cp --parents $(CHECK_RTL_FILES) $(RESET_SKEW_BAD)/source
	patch -p1 -d $(RESET_SKEW_BAD)/source < tests/cases/reset_skew_port_chain_late.patch
	if python3 scripts/check_reset_skew.py --simulator "$(SIM_RTL)" --out $(RESET_SKEW_BAD) \
	  --define-option="$(SIM_DEFINE)" $(addprefix --define ,$(RTL_DEFINES)) \
	  --source $(addprefix $(RESET_SKEW_BAD)/source/,$(CHECK_RTL_FILES)) $(wildcard tb/models/*.sv) $(RESET_SKEW_TB) \
	  > $(RESET_SKEW_BAD)/check.log 2>&1; then \
	  echo "check-reset-skew-bad: the check passed the bad case"; exit 1; fi
	grep -q "readies open at an axi_clk edge with the core logic in reset" $(RESET_SKEW_BAD)/check.log
	echo "check-reset-skew-bad: the readies left open under a late port chain were caught"

ifeq ($(BUILD),zrop8_eco1)
check-reset-skew: $(ECO_STAMP)
endif
