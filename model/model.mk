# MURPHI MODELS
# The models run outside CI. Each variant turns one rule off and must still
# fail with the error that the rule prevents.

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := ftb_protocol ftb_issue
MODEL_FAIL := ftb_protocol_at_free ftb_protocol_early_release ftb_issue_no_deferral \
  ftb_issue_pointer_at_conflict ftb_issue_order_at_grant

# Variant sources
ftb_protocol_at_free_BASE := ftb_protocol
ftb_protocol_at_free_EDIT := s/^  COUNT_IN_SLOT_ORDER : true;/  COUNT_IN_SLOT_ORDER : false;/
ftb_protocol_at_free_ERROR := deadlock

ftb_protocol_early_release_BASE := ftb_protocol
ftb_protocol_early_release_EDIT := s/^  RELEASE_AFTER_READS : true;/  RELEASE_AFTER_READS : false;/
ftb_protocol_early_release_ERROR := read of a row that the block does not hold

ftb_issue_no_deferral_BASE := ftb_issue
ftb_issue_no_deferral_EDIT := s/^  RELEASE_DEFERS : true;/  RELEASE_DEFERS : false;/
ftb_issue_no_deferral_ERROR := read of a row that the block does not hold

ftb_issue_pointer_at_conflict_BASE := ftb_issue
ftb_issue_pointer_at_conflict_EDIT := s/^  DEFERRAL_MOVES_POINTER : true;/  DEFERRAL_MOVES_POINTER : false;/
ftb_issue_pointer_at_conflict_ERROR := read latency over its limit

ftb_issue_order_at_grant_BASE := ftb_issue
ftb_issue_order_at_grant_EDIT := s/^  ORDER_CHECK_AT_GRANT : false;/  ORDER_CHECK_AT_GRANT : true;/
ftb_issue_order_at_grant_ERROR := release reaches the scoreboard out of slot order

.SECONDARY: $(foreach m,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(m).c $(MODEL_BUILD)/$(m).verifier) \
  $(MODEL_FAIL:%=$(MODEL_BUILD)/%.m)

.PHONY: model model-tools $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

# Every verifier takes all its threads, so the runs go one at a time. A
# failing run does not stop the others.
model:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(foreach m,$(MODEL_FAIL),$(eval $(MODEL_BUILD)/$(m).m: $(MODEL_SOURCE)/$($(m)_BASE).m))

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_FAIL))):
	@mkdir -p $(MODEL_BUILD)
	sed -e '$($(basename $(notdir $@))_EDIT)' $< > $@
	@cmp -s $< $@ && { echo "model: the edit for $(notdir $@) changed nothing"; rm -f $@; exit 1; } || true

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Models that must pass
$(addprefix model-,$(MODEL_PASS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: running $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model: $* gave no verdict"; exit 1; }
	@echo "model: $* passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"

# Variants that must fail with their own error
$(addprefix model-,$(MODEL_FAIL)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: running $*, expecting \"$($*_ERROR)\""
	@if $< > $(MODEL_BUILD)/$*.log 2>&1; then echo "model: $* found no error"; exit 1; fi
	@grep -q "$($*_ERROR)" $(MODEL_BUILD)/$*.log || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: $* failed for another reason"; exit 1; }
	@echo "model: $* failed as expected, trace in $(MODEL_BUILD)/$*.log"
