# Protocol models (rumur), included by the top Makefile: make model, make model-planted

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

MODEL_NAMES := messages pipeline

.PHONY: model model-planted

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A model that finds an error or runs out of time fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@status=0; timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || status=$$?; \
	grep -v 'states explored in\|liveness constraints proved' $@.run | tail -n 25; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: error found, trace in $@.run"; exit 1; fi; \
	mv $@.run $@

# Planted faults, each a one-line change that one check of the model must catch

plant_rate_before_idle_base := messages
plant_rate_before_idle_edit := /sees the FIFO empty/,/end;/s/raise_mode(p, MODE_IDLE, SQ_IDLE);/seq[p].step := seq[p].step + 1; raise_rate(p);/
plant_rate_before_idle_catch := rate request only after the link acknowledged idle

plant_close_without_fill_base := messages
plant_close_without_fill_edit := /closing header"/,/end;/s/RP_CLOSE_FILL/RP_CLOSED/
plant_close_without_fill_catch := deadlock

plant_abandon_rate_at_reset_base := messages
plant_abandon_rate_at_reset_edit := s/^    hs\[p\]\.mode_req := false;/&\n    hs[p].rate_req := false;/
plant_abandon_rate_at_reset_catch := rate request fell before switch done

plant_single_commit_base := pipeline
plant_single_commit_edit := s/fill\[s\] := fill\[s\] + commits;/fill[s] := fill[s] + (commits > 0 ? 1 : 0);/
plant_single_commit_catch := every word reaches the link

plant_credit_at_write_base := pipeline
plant_credit_at_write_edit := s/start_used := credits_used + fifo_count/start_used := fifo_count/
plant_credit_at_write_catch := credits cover the FIFO and the pipeline

plant_shared_stage_base := pipeline
plant_shared_stage_edit := s/!(read_stream = s & read_bank = bank)/read_stream != s/
plant_shared_stage_catch := bank write stage holds two words

plant_fill_on_arrival_base := pipeline
plant_fill_on_arrival_edit := s/fill\[s\] := fill\[s\] + commits;/fill[s] := fill[s] + (ingress = s ? 1 : 0);/
plant_fill_on_arrival_catch := read of a word not yet in the SRAM

MODEL_PLANTS := rate_before_idle close_without_fill abandon_rate_at_reset \
  single_commit credit_at_write shared_stage fill_on_arrival

model-planted: $(MODEL_PLANTS:%=$(MODEL_BUILD)/plant_%.caught)

.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_PLANTS:%=plant_%),\
  $(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).bin)

$(MODEL_BUILD)/plant_%.m: $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed '$(plant_$*_edit)' $(MODEL_DIR)/$(plant_$*_base).m > $@
	@! cmp -s $@ $(MODEL_DIR)/$(plant_$*_base).m || { echo "plant $* changed nothing"; exit 1; }

$(MODEL_BUILD)/plant_%.c: $(MODEL_BUILD)/plant_%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/plant_%.caught: $(MODEL_BUILD)/plant_%.bin
	@status=0; timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "plant $*: not caught"; exit 1; fi; \
	grep -q '$(plant_$*_catch)' $@.run || { echo "plant $*: failed for another reason, see $@.run"; exit 1; }; \
	echo "plant $*: caught ($(plant_$*_catch))"; \
	mv $@.run $@
