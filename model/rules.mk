MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIME_LIMIT := 300
MODEL_CC := gcc -O2 -mcx16
PYTHON ?= python3 -B

.PHONY: model vectors model-test

# constant override for one variant
model_set = -e 's/^  $(1): .*;/  $(1): $(2);/'

# a variant passes when its output holds the expected line: "No error found",
# or the error that the variant exists to show
define murphi_variant
MODEL_VARIANTS += $(MODEL_BUILD)/$(1).out

$(MODEL_BUILD)/$(1).out: model/$(2).m model/rules.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(4) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@rm -f $$@
	@status=0; /usr/bin/time -f '%e s' -o $(MODEL_BUILD)/$(1).time \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "$(1): stopped at the time limit"; exit 1; fi; \
	if ! grep -q '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): expected '$(5)', see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	printf '%-26s %-50s %s states, %s\n' $(1) '$(5)' \
	  "$$$$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$(1).log | tail -1 | cut -d' ' -f1)" \
	  "$$$$(tail -1 $(MODEL_BUILD)/$(1).time)" | tee $$@
endef

# bin lifecycle with the order and refusal rules of the interface
$(eval $(call murphi_variant,lifecycle,lifecycle,,stuck,No error found))
$(eval $(call murphi_variant,lifecycle_reset,lifecycle,$(call model_set,NUM_BINS,4) $(call model_set,NUM_RESETS,1),stuck,No error found))

# bins streamed in the order of their first packets
$(eval $(call murphi_variant,lifecycle_first_order,lifecycle,$(call model_set,NUM_READS,0) $(call model_set,ORDER_AT_CLOSE,false),stuck,deadlock))
$(eval $(call murphi_variant,lifecycle_first_order_reads,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,2) $(call model_set,ORDER_AT_CLOSE,false),stuck,No error found))
$(eval $(call murphi_variant,lifecycle_reads_in_bin,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,2) $(call model_set,ORDER_AT_CLOSE,false) $(call model_set,REFUSE_READS_IN_BIN,false),stuck,deadlock))
$(eval $(call murphi_variant,lifecycle_reads_close_order,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,2) $(call model_set,REFUSE_READS_IN_BIN,false),stuck,No error found))

# shader keeps its tags through a block reset
$(eval $(call murphi_variant,lifecycle_keep_tags,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,0) $(call model_set,NUM_RESETS,1) $(call model_set,FORGET_AFTER_RESET,false),stuck,answered by another bin))

# slice mask of release 1.2: mask writes at any point of the link stream, with
# the refused write that would leave no slice, and the binner's open-bin limit
$(eval $(call murphi_variant,lifecycle_mask,lifecycle,$(call model_set,NUM_BINS,4) $(call model_set,NUM_READS,0) $(call model_set,NUM_MASK_WRITES,2),stuck,No error found))
$(eval $(call murphi_variant,lifecycle_mask_reads,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,1) $(call model_set,NUM_MASK_WRITES,2),stuck,No error found))
$(eval $(call murphi_variant,lifecycle_mask_reset,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,0) $(call model_set,NUM_MASK_WRITES,2) $(call model_set,NUM_RESETS,1),stuck,No error found))

# a binner that opens bins up to NUM_SLICES whatever the mask
$(eval $(call murphi_variant,lifecycle_mask_open_limit,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,0) $(call model_set,NUM_MASK_WRITES,1) $(call model_set,OPEN_LIMIT_BY_MASK,false),stuck,deadlock))

# a spine that takes the write that leaves no slice in the mask
$(eval $(call murphi_variant,lifecycle_mask_empty,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,0) $(call model_set,NUM_MASK_WRITES,1) $(call model_set,REFUSE_EMPTY_MASK,false),stuck,deadlock))

# a binner that takes the mask for all ones after a reset although its write waited through it
$(eval $(call murphi_variant,lifecycle_mask_reset_offered,lifecycle,$(call model_set,NUM_BINS,3) $(call model_set,NUM_READS,0) $(call model_set,NUM_MASK_WRITES,1) $(call model_set,NUM_RESETS,1) $(call model_set,KEEP_OFFERED_WRITE,false),stuck,deadlock))

# depth-test pipeline
$(eval $(call murphi_variant,rmw,rmw,,off,No error found))
$(eval $(call murphi_variant,rmw_youngest_only,rmw,$(call model_set,FORWARD_LANDED,false),off,from sequential testing))

model: $(MODEL_VARIANTS)

vectors:
	$(PYTHON) model/vru_model.py vectors tests/cases
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; exit 1; }

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v
