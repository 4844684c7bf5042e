# Protocol models

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16

# Each run is name:model:expected, where expected is pass or the error message
# that a variant must produce. Settings override the model's constants.
# Variants run on one thread without symmetry reduction, so that the search
# order, and with it the first counterexample, is the same on every run.
MODEL_RUNS := \
  l2_channels:l2_channels:pass \
  l2_channels_early_request:l2_channels:fill_returns_a_stale_tile \
  l2_channels_early_fill:l2_channels:write_carries_stale_data \
  l2_channels_lazy_reset:l2_channels:L2_lacks_the_newest_tile_after_a_flush \
  pipeline:pipeline:pass \
  pipeline_three_tiles:pipeline:pass \
  pipeline_clear_at_wb:pipeline:merge_base_is_not_the_newest_line \
  pipeline_discard_keeps_results:pipeline:lanes_test_against_stale_data \
  pipeline_replay_at_tail:pipeline:pass \
  pipeline_issue_any_cycle:pipeline:read_meets_write_on_a_single-port_memory \
  pipeline_one_merged_line:pipeline:merge_base_is_not_the_newest_line \
  pipeline_one_quad_of_results:pipeline:lanes_test_against_stale_data \
  pipeline8:pipeline:pass \
  pipeline8_three_tiles:pipeline:pass \
  pipeline8_no_seven_cycle_rule:pipeline:merge_base_is_not_the_newest_line \
  pipeline8_one_base_copy:pipeline:merge_base_is_not_the_newest_line \
  pipeline8_two_quads_of_results:pipeline:lanes_test_against_stale_data \
  pipeline8_no_same_tile_gap:pipeline:merge_base_is_not_the_newest_line

MODEL_SETTINGS_l2_channels_early_request := REQUEST_WAITS_FOR_ACK=false
MODEL_SETTINGS_l2_channels_early_fill := FILL_WAITS_FOR_VICTIM=false
MODEL_SETTINGS_l2_channels_lazy_reset := RESET_COMPLETES_WRITES=false

# Six lanes, the schedule of the RTL
MODEL_SETTINGS_pipeline_three_tiles := TILES=3 POSITIONS=1
MODEL_SETTINGS_pipeline_clear_at_wb := MERGED_CLEAR_AT_WB=true
MODEL_SETTINGS_pipeline_discard_keeps_results := DISCARD_KEEPS_RESULTS=true
MODEL_SETTINGS_pipeline_replay_at_tail := REPLAY_AT_HEAD=false
MODEL_SETTINGS_pipeline_issue_any_cycle := WRITE_SLOT_BLOCKED=false
MODEL_SETTINGS_pipeline_one_merged_line := MERGED_LINES=1
MODEL_SETTINGS_pipeline_one_quad_of_results := HISTORY=1

# Eight lanes, the derivative's planned schedule
MODEL_PLAN8 := ISSUE_INTERVAL=2 BASE_COPIES=2 BLOCKED_TILE_GAP=7
MODEL_SETTINGS_pipeline8 := $(MODEL_PLAN8)
MODEL_SETTINGS_pipeline8_three_tiles := $(MODEL_PLAN8) TILES=3 POSITIONS=1
MODEL_SETTINGS_pipeline8_no_seven_cycle_rule := ISSUE_INTERVAL=2 BASE_COPIES=2 TILES=3 POSITIONS=1
MODEL_SETTINGS_pipeline8_one_base_copy := $(MODEL_PLAN8) BASE_COPIES=1
MODEL_SETTINGS_pipeline8_two_quads_of_results := $(MODEL_PLAN8) HISTORY=2 TILES=3 POSITIONS=1
MODEL_SETTINGS_pipeline8_no_same_tile_gap := $(MODEL_PLAN8) SAME_TILE_GAP=2

model_field = $(word $(2),$(subst :, ,$(1)))
model_name = $(call model_field,$(1),1)

define model_rule
$(MODEL_BUILD)/$(call model_field,$(1),1).ok: $(MODEL_SOURCE)/$(call model_field,$(1),2).m mk/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(call model_field,$(1),1): generating the checker"
	@cp $$< $(MODEL_BUILD)/$(call model_field,$(1),1).m
	@for setting in $(MODEL_SETTINGS_$(call model_field,$(1),1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $(MODEL_BUILD)/$(call model_field,$(1),1).m \
	    || { echo "model: $(call model_field,$(1),1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name : [^;]*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(call model_field,$(1),1).m; \
	  echo "model: $(call model_field,$(1),1): $$$$name = $$$$value"; \
	done
	@rumur --quiet --colour off --counterexample-trace full \
	  $(if $(filter pass,$(call model_field,$(1),3)),--threads $(MODEL_THREADS),--threads 1 --symmetry-reduction off) \
	  -o $(MODEL_BUILD)/$(call model_field,$(1),1).c $(MODEL_BUILD)/$(call model_field,$(1),1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(call model_field,$(1),1) \
	  $(MODEL_BUILD)/$(call model_field,$(1),1).c -lpthread
	@echo "model: $(call model_field,$(1),1): checking, limit $(MODEL_TIME_LIMIT) s"
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(call model_field,$(1),1) \
	  > $(MODEL_BUILD)/$(call model_field,$(1),1).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(call model_field,$(1),1).log); \
	expected='$(subst _, ,$(call model_field,$(1),3))'; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(call model_field,$(1),1): FAIL, time limit reached"; exit 1; \
	elif [ "$$$$expected" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(call model_field,$(1),1).log; then \
	    echo "model: $(call model_field,$(1),1): pass, $$$$states in $$$$seconds s"; \
	  else \
	    echo "model: $(call model_field,$(1),1): FAIL, see $(MODEL_BUILD)/$(call model_field,$(1),1).log"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$(call model_field,$(1),1).log | tail -1; exit 1; \
	  fi; \
	elif [ $$$$status -ne 0 ] && grep -qF "$$$$expected" $(MODEL_BUILD)/$(call model_field,$(1),1).log; then \
	  echo "model: $(call model_field,$(1),1): counterexample found as expected ($$$$expected), $$$$states in $$$$seconds s"; \
	else \
	  echo "model: $(call model_field,$(1),1): FAIL, expected the counterexample \"$$$$expected\""; exit 1; \
	fi
	@touch $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run))))

.PHONY: model model-tools
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(call model_name,$(run)).ok)
	@echo "model: all $(words $(MODEL_RUNS)) runs as expected"

model-tools:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null \
	  || { echo "model: no C compiler for the generated checkers"; exit 1; }

.DEFAULT_GOAL := $(model_saved_goal)
