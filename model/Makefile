RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../build/model

CFLAGS = -std=c11 -O2 -mcx16
MODELS = frame_order frame_order_stalling arbiter

.PHONY: model model-mutant
.SECONDARY:

model: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

# sources

$(BUILD)/frame_order.m: frame_order.m | $(BUILD)
	cp $< $@

$(BUILD)/frame_order_stalling.m: frame_order.m | $(BUILD)
	sed 's/STALLING_SOURCE: false;/STALLING_SOURCE: true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/arbiter.m: arbiter.m | $(BUILD)
	cp $< $@

# verifiers

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# runs, each held to the time limit

run-%: $(BUILD)/%.verifier
	@echo "$*: checking, limit $(LIMIT) s"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then sed -n '/error trace for/,$$p' $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; fi
	@grep -h "cover\|states, .* rules fired" $(BUILD)/$*.log
	@grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: PASS"

# mutants: each edits one rule of the protocol and must fail with the named property
# arguments: name, model, sed script, expected message

define mutant
model-mutant: mutant-$(1)
.PHONY: mutant-$(1)
mutant-$(1): | $(BUILD)
	sed '$(3)' $(2).m > $(BUILD)/mutant-$(1).m
	! cmp -s $(2).m $(BUILD)/mutant-$(1).m
	$(RUMUR) --quiet --threads 1 --output $(BUILD)/mutant-$(1).c $(BUILD)/mutant-$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/mutant-$(1) $(BUILD)/mutant-$(1).c -lpthread
	! timeout $(LIMIT) $(BUILD)/mutant-$(1) > $(BUILD)/mutant-$(1).log 2>&1
	sed -n '/error trace for/,/End of the error trace/p' $(BUILD)/mutant-$(1).log
	grep -q '$(4)' $(BUILD)/mutant-$(1).log
	@echo "mutant-$(1): failed as expected"
endef

$(eval $(call mutant,fo-no-pending,frame_order,s/    pend_done := true;/    pend_done := false;/,completed update not followed by a frame))
$(eval $(call mutant,fo-trail-held-request,frame_order,s/    if cur.early & reached then/    if pend_early then/,trailed update before its write))
$(eval $(call mutant,fo-early-while-lost,frame_order,/cur.early := false;/d,completed update not followed by a frame))
$(eval $(call mutant,fo-margin-zero,frame_order,s/margin_t: 1..2;/margin_t: 0..2;/,trailed update before its write))
$(eval $(call mutant,fo-stale-tail,frame_order,/^    close_update();/d;s/^  fifo_count > 0/  fifo_count > 0 \& !mbist/,erased frame marked valid))
$(eval $(call mutant,fo-overtake-ignored,frame_order,s/STALLING_SOURCE: false;/STALLING_SOURCE: true;/;/^        trailed := false;/d,completed update not followed by a frame))
$(eval $(call mutant,ar-drain-ignored,arbiter,s/if !r0.valid & !w1.valid & !w2.valid & forall/if forall/,A_BIST_EN guard cycle))
$(eval $(call mutant,ar-write-in-guard,arbiter,s/if !r0.valid & !w1.valid & !w2.valid & forall/if !r0.valid \& forall/,A_BIST_EN guard cycle))
$(eval $(call mutant,ar-write-wins,arbiter,s/stall := r0.valid & w2.valid & r0.band = w2.band;/stall := false;/,read not issued in its cycle))
$(eval $(call mutant,ar-write-stage-not-held,arbiter,s/    next_w2 := w2;/    next_w2 := w1;/,repeated or out of order))
$(eval $(call mutant,ar-back-to-back-reads,arbiter,s/READ_GAP: 4;/READ_GAP: 1;/,write stalled twice in a row))
$(eval $(call mutant,ar-resume-early,arbiter,s/return phase != FUNCTIONAL & phase != EXIT_GUARD;/return phase = DRAIN | phase = ENTER_GUARD | (phase = TEST \& !(test_band = BANDS-1 \& test_count = TEST_CYCLES-1));/,A_BIST_EN guard cycle))
