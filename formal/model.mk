# MODEL CHECKS
FORMAL_DIR := build/model
FORMAL_THREADS := 4
FORMAL_TIMEOUT := 300
FORMAL_MODELS := link hazard_pipeline
FORMAL_RUMUR_FLAGS := --deadlock-detection off --pack-state off --threads $(FORMAL_THREADS)

.PHONY: model model-variants
.PRECIOUS: $(FORMAL_DIR)/%.c $(FORMAL_DIR)/%.bin

model: $(FORMAL_MODELS:%=$(FORMAL_DIR)/%.pass)

$(FORMAL_DIR):
	mkdir -p $@

$(FORMAL_DIR)/%.c: formal/%.m | $(FORMAL_DIR)
	rumur $(FORMAL_RUMUR_FLAGS) --output $@ $<

$(FORMAL_DIR)/%.bin: $(FORMAL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the checker finishes in time and reports no error. Covers
# that are never hit count as errors.
$(FORMAL_DIR)/%.pass: $(FORMAL_DIR)/%.bin
	rm -f $@
	/usr/bin/time -f "run time %e s, %M kB" timeout $(FORMAL_TIMEOUT) ./$< > $(FORMAL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v "states explored" $(FORMAL_DIR)/$*.log | tail -n 12; \
	  test $$status -eq 0 || { echo "$*: failed or timed out (status $$status)"; exit 1; }
	grep -q "No error found" $(FORMAL_DIR)/$*.log
	touch $@

# VARIANTS
# Each variant sets one switch back to the unfixed behaviour and must stop with the
# named assertion. The runs are for the record and are not part of model.
LINK_VARIANTS := stored_counts hold_on_ack no_clear_flush no_reset_quiet no_fresh_acks
PIPELINE_VARIANTS := no_mask_bypass sent_at_output no_credit_reserve

stored_counts.switch := STORED_COUNTS: true
stored_counts.expect := ack out of window
hold_on_ack.switch := HOLD_ON_ACK: true
hold_on_ack.expect := snoop reached the ring ahead of an earlier writeback
no_clear_flush.switch := CLEAR_FLUSH: false
no_clear_flush.expect := ack out of window
no_reset_quiet.switch := RESET_QUIET: false
no_reset_quiet.expect := flit of an earlier link accepted
no_fresh_acks.switch := FRESH_ACKS: false
no_fresh_acks.expect := traffic does not drain
no_mask_bypass.switch := MASK_BYPASS: false
no_mask_bypass.expect := snoop waits only for a younger writeback
sent_at_output.switch := SENT_AT_GRANT: false
sent_at_output.expect := cut writeback is not at the staging head
no_credit_reserve.switch := CREDIT_RESERVE: false
no_credit_reserve.expect := credits outstanding never exceed free entries

model-variants: $(LINK_VARIANTS:%=$(FORMAL_DIR)/variant/link_%.found) \
                $(PIPELINE_VARIANTS:%=$(FORMAL_DIR)/variant/hazard_pipeline_%.found)

$(FORMAL_DIR)/variant:
	mkdir -p $@

$(FORMAL_DIR)/variant/link_%.m: formal/link.m | $(FORMAL_DIR)/variant
	sed 's/^\(  $(word 1,$($*.switch))\) [a-z]*;/\1 $(word 2,$($*.switch));/' $< > $@
	! cmp -s $< $@

$(FORMAL_DIR)/variant/hazard_pipeline_%.m: formal/hazard_pipeline.m | $(FORMAL_DIR)/variant
	sed 's/^\(  $(word 1,$($*.switch))\) [a-z]*;/\1 $(word 2,$($*.switch));/' $< > $@
	! cmp -s $< $@

$(FORMAL_DIR)/variant/%.c: $(FORMAL_DIR)/variant/%.m
	rumur $(FORMAL_RUMUR_FLAGS) --output $@ $<

$(FORMAL_DIR)/variant/%.bin: $(FORMAL_DIR)/variant/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(FORMAL_DIR)/variant/link_%.found: $(FORMAL_DIR)/variant/link_%.bin
	timeout 1800 ./$< > $(basename $@).log 2>&1; test $$? -eq 1
	grep -q "$($*.expect)" $(basename $@).log
	touch $@

$(FORMAL_DIR)/variant/hazard_pipeline_%.found: $(FORMAL_DIR)/variant/hazard_pipeline_%.bin
	timeout 1800 ./$< > $(basename $@).log 2>&1; test $$? -eq 1
	grep -q "$($*.expect)" $(basename $@).log
	touch $@
