# =============================================================================
# Makefile
# Build entry for every level, check and model
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD   := build
THREADS := 4
LEVELS  := sgu_slice sgu_top

# The core period in ps is the speed grade's one parameter. Synthesis and
# layout read the constraints at FLOW_PERIOD, which every stage's stamp
# holds: one layout, built at 833 ps, serves both grades. Checks and
# sign-off read them at GRADE, the grade being judged, so that the layout is
# timed at 909 and at 833 ps without being rebuilt.
FLOW_PERIOD := 833
GRADE       := $(FLOW_PERIOD)
GRADES      := 909 833
export CORE_PERIOD = $(GRADE)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth synth-slice synth-top equiv-slice equiv-top views signoff \
        ci clean print-top-early-netlist print-slice-placed-def FORCE

all: place-slice equiv-slice synth-top

# ---- Sources ----------------------------------------------------------------
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

# The top is built with the slice as a black box, since the slice is hardened
# on its own and placed four times.
RTL_sgu_slice         := $(RTL_COMMON) $(RTL_SLICE)
RTL_sgu_top           := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
MACROS_sgu_slice      := fakeregfile_128x64
MACROS_sgu_top        := fakeram_256x64
BLACKBOXES_sgu_slice  :=
BLACKBOXES_sgu_top    := sgu_slice
CLOCKS_sgu_slice      := clk
CLOCKS_sgu_top        := clk pclk
TEST_INPUTS_sgu_slice := scan_en=0
TEST_INPUTS_sgu_top   := scan_en=0 scan_mode=0

# ---- Constraints ------------------------------------------------------------
# Synthesis and layout read the functional mode. Sign-off reads both modes.
SDC_sgu_slice := constraints/sgu_slice_func.sdc
SDC_sgu_top   := constraints/sgu_top_func.sdc

# ---- Stage outputs ----------------------------------------------------------
NETLIST_sgu_slice := $(BUILD)/sgu_slice/1_synth/sgu_slice.v
NETLIST_sgu_top   := $(BUILD)/sgu_top/1_synth/sgu_top.v
PLACED_sgu_slice  := $(BUILD)/sgu_slice/7_detail_place/sgu_slice
PLACED_sgu_top    := $(BUILD)/sgu_top/7_detail_place/sgu_top

# The equivalence job takes the last netlist of each level's flow, unless
# another is named on the command line.
EQUIV_NETLIST_sgu_slice ?= $(PLACED_sgu_slice).v
EQUIV_NETLIST_sgu_top   ?= $(PLACED_sgu_top).v

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/sim_checks.mk
-include model/model.mk
include flow/views.mk
include scripts/accuracy.mk
include scripts/causes.mk
include scripts/ports.mk
include scripts/classes.mk
include tools/crosstalk.mk
include scripts/spares.mk
include scripts/metal_change.mk

# ---- Content stamps ---------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of the inputs and of the settings given, and is rewritten
# only when that hash changes.
inputs_hash = { echo '$(2)'; sha256sum $(sort $(1)); } | sha256sum

define update_stamp
	@mkdir -p $(@D)
	@$(call inputs_hash,$(filter-out FORCE,$^),$(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ---- Synthesis --------------------------------------------------------------
define synthesis_rules
$(BUILD)/$(1)/1_synth/inputs.sha: $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_TOOL_FILES) FORCE
	$$(call update_stamp,$(MACROS_$(1)) $(BLACKBOXES_$(1)) $(SYNTH_EFFORT) $(FLOW_PERIOD))

$(NETLIST_$(1)): export CORE_PERIOD = $(FLOW_PERIOD)
$(NETLIST_$(1)): $(BUILD)/$(1)/1_synth/inputs.sha
	$$(call synthesize,$(1))
	@cp $(SDC_$(1)) $$(@D)/$(1).sdc
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth-slice: $(NETLIST_sgu_slice)
synth-top:   $(NETLIST_sgu_top)
synth:       synth-slice synth-top

# ---- Placed views -----------------------------------------------------------
# The detailed placement writes its netlist and DEF beside its checkpoint.
$(PLACED_sgu_slice).v $(PLACED_sgu_slice).def: $(call checkpoint,sgu_slice,7_detail_place) ;
$(PLACED_sgu_top).v $(PLACED_sgu_top).def:     $(call checkpoint,sgu_top,7_detail_place) ;

# ---- Equivalence ------------------------------------------------------------
# The netlist is proved against the RTL with the stages of its synthesis as
# hints.
define equivalence_rules
$(BUILD)/$(1)/equiv/inputs.sha: $(EQUIV_NETLIST_$(1)) $(NETLIST_$(1)) $(RTL_$(1)) $(EQUIV_TOOL_FILES) FORCE
	$$(call update_stamp,$(CLOCKS_$(1)) $(TEST_INPUTS_$(1)) $(MACROS_$(1)) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/equiv/proved: $(BUILD)/$(1)/equiv/inputs.sha
	@rm -f $$@
	$$(call prove_equivalence,$(1),$(EQUIV_NETLIST_$(1)),$(BUILD)/$(1)/1_synth/stages)
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equiv-slice: $(BUILD)/sgu_slice/equiv/proved
equiv-top:   $(BUILD)/sgu_top/equiv/proved

# ---- Views and sign-off -----------------------------------------------------
views: views-slice

# Own checks that read a routed layout run in every layout build, so that a
# failing one is seen in each run. Their results go to layout_checks.txt.
LAYOUT_CHECKS := eco-clean eco-fault check-floorplan-slice check-floorplan-top check-floorplan-fault \
                 scan-shift four-state-netlist four-state-top-netlist four-state-top-netlist-fault \
                 flat-timing-fault macro-table macro-table-fault \
                 pin-check pin-check-fault hold-budget hold-budget-fault spare-reach spare-reach-fault \
                 revision-pairs revision-pairs-fault \
                 model-accuracy model-accuracy-fault port-timing-fault
GRADE_CHECKS  := flat-timing port-timing
OWN_CHECKS    := four-state four-state-fault grade-designs grade-designs-fault

# The checks are called through another name for make, so that make -n lists
# the recipe and runs none of it.
own_check_make = $(MAKE)

.PHONY: layout layout-checks

layout: final-slice views-slice final-top views
	@$(own_check_make) --no-print-directory layout-checks

layout-checks:
	@rm -f $(BUILD)/layout_checks.txt; status=0; \
	for check in $(LAYOUT_CHECKS); do \
	  if $(own_check_make) --no-print-directory $$check; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$result $$check" >> $(BUILD)/layout_checks.txt; \
	done; \
	for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
	  if $(own_check_make) --no-print-directory $$check GRADE=$$grade; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$result $$check GRADE=$$grade" >> $(BUILD)/layout_checks.txt; \
	done; done; \
	cat $(BUILD)/layout_checks.txt; exit $$status

# Both levels to GDS, the sign-off of each level at each grade and the
# project's own checks. The timing checks run at each grade on the same
# layout. A failure of one is reported and the rest still run.
signoff: final-slice views-slice final-top views
	@status=0; \
	$(own_check_make) --no-print-directory layout-checks || status=1; \
	for grade in $(GRADES); do for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -D grade=$$grade || status=1; \
	done; done; \
	for check in $(OWN_CHECKS); do \
	  if $(own_check_make) --no-print-directory $$check; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$result $$check" >> $(BUILD)/layout_checks.txt; \
	done; \
	cat $(BUILD)/layout_checks.txt; echo "make signoff exit status $$status"; exit $$status

# The 833 ps design files are generated from the 909 ps ones, and must equal
# what the generator writes.
# The check must fail on a copy whose slice file keeps the 909 ps target.
GRADE_FAULT := $(BUILD)/grade_fault

.PHONY: grade-designs grade-designs-fault
grade-designs:
	python3 scripts/grade_designs.py --check

grade-designs-fault:
	@rm -rf $(GRADE_FAULT) && mkdir -p $(GRADE_FAULT)/designs $(GRADE_FAULT)/scripts
	@cp design.json $(GRADE_FAULT)/ && cp designs/*.json $(GRADE_FAULT)/designs/ \
	  && cp scripts/grade_designs.py $(GRADE_FAULT)/scripts/
	sed -i 's/"target_ns": 0.833/"target_ns": 0.909/' $(GRADE_FAULT)/designs/sgu_slice_833.json
	@if (cd $(GRADE_FAULT) && python3 scripts/grade_designs.py --check) > $(GRADE_FAULT)/check.log 2>&1; then \
	  echo "the design file check passed a wrong target"; exit 1; fi
	grep -q "FAIL designs/sgu_slice_833.json differs" $(GRADE_FAULT)/check.log
	@echo "the design file check rejects a wrong target"

# ---- Continuous integration -------------------------------------------------
ci:
	bash scripts/ci.sh

print-top-early-netlist:
	@echo $(NETLIST_sgu_top)

print-slice-placed-def:
	@echo $(PLACED_sgu_slice).def

# ---- Clean ------------------------------------------------------------------
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) handoff)
