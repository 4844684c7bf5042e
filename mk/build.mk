# Builds of the block

# zrop is the released six-lane block and zrop8 the eight-lane derivative. Each has its own sign-off
# configuration, design description, layout settings and build folder, so building one never
# touches the other's results. zrop8_eco1 is zrop8 with functional ECO 1, laid out from a patched
# copy of the sources.
BUILD ?= zrop
BUILDS := zrop zrop8 zrop8_eco1

# The layout repeats exactly only at a fixed thread count, so each build pins the count that its
# released layout was built with.
ifeq ($(BUILD),zrop)
BUILD_DIR := build
DESIGN_FILE := design.json
FLOW_THREADS ?= 6
else ifeq ($(BUILD),zrop8)
BUILD_DIR := build/zrop8
DESIGN_FILE := design_zrop8.json
FLOW_THREADS ?= 8
else ifeq ($(BUILD),zrop8_eco1)
BUILD_DIR := build/zrop8_eco1
DESIGN_FILE := eco/zrop8_eco1/design.json
FLOW_THREADS ?= 8
else
$(error BUILD is one of $(BUILDS), not $(BUILD))
endif

SIGNOFF_CONFIG := signoff/$(BUILD).toml
DESIGN_KEY = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))$(1)))")
FLOW_CONFIG := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['flow']['config'])")

# RTL defines of the build, as NAME=VALUE
RTL_DEFINES := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')).get('defines') or {}; \
  print(' '.join(f'{k}={v}' for k, v in d.items()))")
