# =============================================================================
# accuracy.mk
# Liberty views of both levels against flat timing
# =============================================================================

STA ?= sta

ACCURACY_DIR     := $(BUILD)/accuracy
ACCURACY_CORNERS := SS FF
ACCURACY_SLICE   := $(BUILD)/sgu_slice/$(FINAL_STAGE)/sgu_slice
ACCURACY_TOP     := $(BUILD)/sgu_top/$(FINAL_STAGE)/sgu_top
ACCURACY_VIEWS   := $(BUILD)/sgu_slice/views/sgu_slice_%.lib $(BUILD)/sgu_top/views/sgu_top_%.lib

measure_accuracy = STEP=measure ACCURACY_DIR=$(1) LEVEL=$(2) TIMING=$(3) CORNER=$(4) VIEW=$(5) \
                   SLICE_NETLIST=$(ACCURACY_SLICE).v SLICE_SPEF=$(ACCURACY_SLICE).spef \
                   TOP_NETLIST=$(ACCURACY_TOP).v TOP_SPEF=$(ACCURACY_TOP).spef \
                   $(STA) -no_splash -exit scripts/model_accuracy.tcl > $(1)/$(2)_$(3)_$(4).log 2>&1

compare_accuracy = STEP=compare ACCURACY_DIR=$(1) LEVELS="$(2)" CORNERS="$(3)" \
                   tclsh scripts/model_accuracy.tcl

.PHONY: model-accuracy model-accuracy-fault

# The targets read the final build and its views as they stand and never
# rebuild them, so a missing input fails the comparison instead of starting
# a layout stage. Each corner runs as one chain of four timer sessions, the
# flat slice boundary first, because the top's port delays take its
# reference arrivals. The two corners run side by side.
model-accuracy:
	@mkdir -p $(ACCURACY_DIR)
	@rm -f $(ACCURACY_DIR)/*.txt $(ACCURACY_DIR)/model_accuracy.rpt
	@for corner in $(ACCURACY_CORNERS); do \
	  { $(call measure_accuracy,$(ACCURACY_DIR),slice,flat,$$corner,); \
	    $(call measure_accuracy,$(ACCURACY_DIR),slice,view,$$corner,$(subst %,$$corner,$(word 1,$(ACCURACY_VIEWS)))); \
	    $(call measure_accuracy,$(ACCURACY_DIR),top,flat,$$corner,); \
	    $(call measure_accuracy,$(ACCURACY_DIR),top,view,$$corner,$(subst %,$$corner,$(word 2,$(ACCURACY_VIEWS)))); } & \
	done; wait
	@$(call compare_accuracy,$(ACCURACY_DIR),slice top,$(ACCURACY_CORNERS))

# The check must fail on a slice view whose cell delays are a fifth too
# long, so a copy is damaged, timed against the flat timing of the slice
# boundary at SS, and the failure is required.
ACCURACY_FAULT_DIR  := $(ACCURACY_DIR)/fault
ACCURACY_FAULT_VIEW := $(ACCURACY_FAULT_DIR)/sgu_slice_SS.lib

model-accuracy-fault:
	@mkdir -p $(ACCURACY_FAULT_DIR)
	@rm -f $(ACCURACY_FAULT_DIR)/*.txt $(ACCURACY_FAULT_DIR)/model_accuracy.rpt
	awk '/cell_(rise|fall)\(/ {scale = 1} \
	     scale && /values\(|^ *"/ { \
	       rest = $$0; line = ""; \
	       while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	         line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.2); \
	         rest = substr(rest, RSTART + RLENGTH) } \
	       $$0 = line rest } \
	     scale && /}/ {scale = 0} {print}' $(subst %,SS,$(word 1,$(ACCURACY_VIEWS))) > $(ACCURACY_FAULT_VIEW)
	! cmp -s $(subst %,SS,$(word 1,$(ACCURACY_VIEWS))) $(ACCURACY_FAULT_VIEW)
	@$(call measure_accuracy,$(ACCURACY_FAULT_DIR),slice,flat,SS,)
	@$(call measure_accuracy,$(ACCURACY_FAULT_DIR),slice,view,SS,$(ACCURACY_FAULT_VIEW))
	@if $(call compare_accuracy,$(ACCURACY_FAULT_DIR),slice,SS) > $(ACCURACY_FAULT_DIR)/compare.log 2>&1; then \
	  cat $(ACCURACY_FAULT_DIR)/compare.log; echo "the model accuracy check passed a damaged view"; exit 1; fi
	@grep -E '^slice .* FAIL$$' $(ACCURACY_FAULT_DIR)/compare.log | head -n 5
	@tail -n 1 $(ACCURACY_FAULT_DIR)/compare.log | grep '^MODEL ACCURACY FAILED'
	@echo "the model accuracy check rejects a damaged view"
