# Functional ECO 1 of zrop8, laid out from a patched copy of the sources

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

endif
