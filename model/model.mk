# =============================================================================
# model.mk
# Murphi model checks of the slice protocol rules
# =============================================================================

# ---- Settings ----------------------------------------------------------------

MODEL_SRC      := model/murphi
MODEL_OUT      := build/model
MODEL_NAMES    := sgu_messages sgu_pipeline
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_MEMORY   := 4194304

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16

# Each variant sets one switch of a model and must make that model fail.
MODEL_VARIANTS := sgu_messages:CREDIT_SCHEME:1 \
                  sgu_messages:CREDIT_SCHEME:2 \
                  sgu_pipeline:NO_ADDRESS_BIT3:1 \
                  sgu_pipeline:BURST_WAITS:1 \
                  sgu_pipeline:EARLY_ISSUE:1 \
                  sgu_pipeline:DRAIN_BYPASS:1

RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering

.PHONY: model model-variants
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

# ---- Models ------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass)

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits with 1 on an error and timeout with 124 past the limit.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	@ulimit -v $(MODEL_MEMORY); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -h "rules fired in" $(MODEL_OUT)/$*.log | sed "s/^\s*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -h -A2 "error trace for" $(MODEL_OUT)/$*.log | tail -n 1 | sed "s/^\s*/$*: FAIL, /"; \
	  echo "$*: FAIL, see $(MODEL_OUT)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS"
	@touch $@

# ---- Variants ----------------------------------------------------------------

model-variants:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)/variants
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(MODEL_OUT)/variants/$${name}_$${switch}_$${value}; \
	  sed "s/^\(  $${switch} *: *\)[0-9][0-9]*;/\1$${value};/" $(MODEL_SRC)/$${name}.m > $$base.m; \
	  if cmp -s $(MODEL_SRC)/$${name}.m $$base.m; then echo "$$variant: switch not found"; failed=1; continue; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || { failed=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { failed=1; continue; }; \
	  ( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $$base.bin > $$base.log 2>&1 ); \
	  status=$$?; \
	  message=$$(grep -h -A2 "error trace for" $$base.log | tail -n 1 | sed "s/^\s*//"); \
	  if [ $$status -eq 1 ]; then echo "$$variant: fails as it should, $$message"; \
	  else echo "$$variant: FAIL, exit status $$status"; failed=1; fi; \
	done; \
	exit $$failed
