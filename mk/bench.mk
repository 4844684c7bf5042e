# Testbench with the project's patch

# The released testbench is kept as it is, so the run that checks the AXI readies through a core
# reset, and the port rule that it follows, come from a patch on a copy of the testbench. The ECO's
# copy starts from its own patched testbench.
BENCH_PATCH := tests/bench/axi_core_reset.patch
BENCH_COPY := $(BUILD_DIR)/bench_copy
BENCH_COPY_STAMP := $(BENCH_COPY)/.patched
BENCH_COPY_FROM := $(if $(filter zrop8_eco1,$(BUILD)),$(ECO_CHECKOUT),.)
BENCH_COPY_STAMP_DEPS := $(BENCH_PATCH) $(sort $(wildcard tb/*.sv model/*.sv)) mk/bench.mk \
  $(if $(filter zrop8_eco1,$(BUILD)),$(ECO_STAMP))
BENCH_RUNS := +test=axi_core_reset_edges

.PHONY: bench-copy check-bench-patched check-bench-patched-design
bench-copy: $(BENCH_COPY_STAMP)

# Copy the testbench and the reference model, then apply the patch
$(BENCH_COPY_STAMP): $(BENCH_COPY_STAMP_DEPS)
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r $(BENCH_COPY_FROM)/tb $(BENCH_COPY_FROM)/model $(BENCH_COPY)
	patch -p1 -d $(BENCH_COPY) < $(BENCH_PATCH)
	touch $@

bench function signoff-check: $(BENCH_COPY_STAMP)

# Run every run of the build's testbench and the patch's own runs on the patched copy in the four-state
# simulator. The design description is rewritten to name the copy.
check-bench-patched: check-bench-patched-design
	$(RUN_BENCH) --design $(BENCH_COPY)/design_runs.json --jobs 6 --out $(SCRIPTS_BUILD)/bench_patched

# Write the build's design description with the copy's testbench files, and a second one with the
# patch's runs added
.PHONY: check-bench-patched-design
check-bench-patched-design: $(BENCH_COPY_STAMP)
	python3 -c "import json; design = json.load(open('$(DESIGN_FILE)')); \
	  bench = design['bench']; \
	  bench['files'] = ['$(BENCH_COPY)/' + '/'.join(name.split('/')[-2:]) for name in bench['files']]; \
	  json.dump(design, open('$(BENCH_COPY)/design.json', 'w'), indent=2); \
	  bench['plusargs'] += '$(BENCH_RUNS)'.split(); \
	  json.dump(design, open('$(BENCH_COPY)/design_runs.json', 'w'), indent=2)"

# Run sign-off's bench, coverage and mutants on the patched testbench, in a configuration that is the
# build's own with the design description of the patched copy. The released testbench fails its core
# reset run, so sign-off can't judge coverage and mutants on it; this run stands in for them.
.PHONY: function-patched
function-patched: $(BENCH_COPY_STAMP)
	$(MAKE) check-bench-patched-design
	sed 's|^design = .*|design = "$(BENCH_COPY)/design.json"|' $(SIGNOFF_CONFIG) > $(BENCH_COPY)/signoff.toml
	signoff run $(BENCH_COPY)/signoff.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/function_patched
