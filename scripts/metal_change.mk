# =============================================================================
# metal_change.mk
# Metal-only ERROR_ROW change on the spare cells
# =============================================================================

METAL_BUILD ?= $(BUILD)/metal_trial
METAL_BASE  ?= $(BUILD)/sgu_top/$(FINAL_STAGE)
METAL_SLICE ?= $(BUILD)/sgu_slice/$(FINAL_STAGE)
METAL_VIEWS ?= $(SLICE_VIEWS)

METAL_CHANGED := $(sort $(wildcard tests/metal_change/rtl/*.sv))
METAL_RTL     := $(filter-out $(addprefix rtl/top/,$(notdir $(METAL_CHANGED))),$(RTL_sgu_top)) $(METAL_CHANGED)

METAL_NETLIST := $(METAL_BUILD)/1_synth/sgu_top.v
METAL_PATCH   := $(METAL_BUILD)/patch
METAL_LAYOUT  := $(METAL_BUILD)/13_metal

.PHONY: metal-synth metal-equiv metal-patch metal-trial metal-frozen metal-trial-equiv metal-timing

# The release's stages are never prerequisites here: they are read as files,
# so that no rule of this file can rebuild the release's layout.
metal_base_ready = test -f $(1) || { echo "missing $(1): build the release layout first"; exit 1; }

# ---- Synthesis of the changed RTL -------------------------------------------
# Same script, options and register policy as the release, so that register
# names match.
$(METAL_NETLIST): RTL_sgu_top := $(METAL_RTL)
$(METAL_NETLIST): export CORE_PERIOD = $(FLOW_PERIOD)
$(METAL_NETLIST): $(METAL_RTL) $(SDC_sgu_top) $(SYNTH_TOOL_FILES)
	$(call synthesize,sgu_top)
	@cp $(SDC_sgu_top) $(@D)/sgu_top.sdc

metal-synth: $(METAL_NETLIST)

$(METAL_BUILD)/equiv/proved: RTL_sgu_top := $(METAL_RTL)
$(METAL_BUILD)/equiv/proved: $(METAL_NETLIST)
	@rm -f $@
	$(call prove_equivalence,sgu_top,$(METAL_NETLIST),$(METAL_BUILD)/1_synth/stages)
	@touch $@

metal-equiv: $(METAL_BUILD)/equiv/proved

# ---- Patch ------------------------------------------------------------------
# The changed registers' cones are cut where the release's netlist already
# has the value, once against its synthesized netlist, for the count, and
# once against its final netlist, for the layout.
METAL_LIBERTY := $(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
                 OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
                 INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib)
METAL_LEFS    := $(METAL_VIEWS)/sgu_slice.lef $(PLATFORM)/lef/fakeram_256x64.lef
METAL_UNITS   := core_regs row_walker

# The spare masters are read from the top's settings, so that the patch uses
# exactly the kinds that the groups hold.
METAL_SPARE_CELLS = $(shell sed -n '/^set spare_masters {/,/^}/p' flow/sgu_top.tcl | grep -o '[A-Za-z0-9]*_ASAP7_75t_R')
METAL_REACH       = $(shell sed -n 's/^set spare_reach *\([0-9.]*\).*/\1/p' flow/sgu_top.tcl)

metal_patch_tool = python3 scripts/metal_patch.py

# ---- Timing of the patch ----------------------------------------------------
# The deepest patch path behind a reused net is five spare gates (the carry
# into bit 15 with its last AND, the XOR, and the two gates of load and
# hold), planned at 55 ps each at SS with their wires; a failing path of
# an earlier trial spent 20 to 53 ps a gate. A base net that arrives later
# than the period less uncertainty, setup and those five gates after the
# capture clock (484 ps at 833 ps) is late, and is rebuilt from earlier
# nets where its function is a product.
METAL_UNCERTAINTY := 30
METAL_SETUP       := 44
METAL_GATE_DELAY  := 55
METAL_DEPTH       := 5
METAL_OUTPUT_DELAY = $(shell echo $$(( $(METAL_UNCERTAINTY) + $(METAL_SETUP) )))
METAL_LATE         = $(shell echo $$(( $(FLOW_PERIOD) - $(METAL_OUTPUT_DELAY) - $(METAL_DEPTH) * $(METAL_GATE_DELAY) )))
METAL_ARRIVALS    := $(METAL_BUILD)/arrivals.txt

# A base net is loaded by the patch only where its own setup slack in the
# top's timing is at least METAL_TAP_SLACK: that timing reads about 25 ps
# better than the flat one, and the tap's wire costs some 15 ps more. A
# tap on a base net with 23 ps left cost a base path 108 ps on an earlier
# base, and the patch then takes a buffered copy of the net.
METAL_TAP_SLACK   := 40
metal_timing_args  = --period $(FLOW_PERIOD) --gate-delay $(METAL_GATE_DELAY) \
                     --output-delay $(METAL_OUTPUT_DELAY) --tap-slack $(METAL_TAP_SLACK)

# Synthesis times spare gates at 23 to 36 ps where the layout read 28 to
# 74 ps, since a cone spreads over groups up to 25 um apart, and a tap
# slows its base driver (an AOI211x1 tap read 71 ps). The mapping
# therefore sees every base net 30 ps later and every output 50 ps
# earlier, which keeps the late enables at the last two gates.
METAL_TAP_MARGIN  := 30
METAL_WIRE_MARGIN := 50
metal_margin_args  = --tap-margin $(METAL_TAP_MARGIN) --wire-margin $(METAL_WIRE_MARGIN)

# Each unit is mapped three ways: with every spare kind, without OAI22 and
# without AOI22, since a group holds only two of each. The plan keeps the set
# of mappings whose wires on the free spares in reach, weighted by slack,
# cost least.
METAL_MAPPINGS := all no_oai22 no_aoi22
metal_cells_all      = $(METAL_SPARE_CELLS)
metal_cells_no_oai22 = $(filter-out OAI22%,$(METAL_SPARE_CELLS))
metal_cells_no_aoi22 = $(filter-out AOI22%,$(METAL_SPARE_CELLS))

# $(call metal_cone,BASE_NETLIST,FOLDER[,ARRIVALS])
define metal_cone
	@mkdir -p $(2)
	$(metal_patch_tool) cone --base $(1) --changed $(METAL_NETLIST) --liberty $(METAL_LIBERTY) \
	  --lef $(METAL_LEFS) --ignore-ports 'scan_out*' --out $(2) \
	  $(if $(3),--arrivals $(3) --late $(METAL_LATE) $(metal_timing_args) $(metal_margin_args)) | tee $(2)/cone.log
	@$(foreach mapping,$(METAL_MAPPINGS),mkdir -p $(2)/$(mapping); \
	  for unit in $(METAL_UNITS); do \
	  PATCH_OUT=$(2)/$(mapping) PATCH_SOURCE=$(2)/metal_patch_$$unit.sv PATCH_TOP=metal_patch_$$unit \
	  PATCH_CELLS="$(metal_cells_$(mapping))" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/map_patch.tcl > $(2)/$(mapping)/map_$$unit.log 2>&1 \
	  || { tail -n 20 $(2)/$(mapping)/map_$$unit.log; exit 1; }; done;)
	$(metal_patch_tool) count --mapped $(foreach unit,$(METAL_UNITS),$(2)/all/metal_patch_$(unit).v) \
	  --ports $(2)/patch_ports.tsv --liberty $(METAL_LIBERTY) --out $(2)/patch_count.txt
endef

metal_choices = $(foreach unit,$(METAL_UNITS),$(subst $(space),$(comma),$(foreach mapping,$(METAL_MAPPINGS),$(1)/$(mapping)/metal_patch_$(unit).v)))
space := $(empty) $(empty)
comma := ,

# The count from the synthesized base is untimed: it sizes the spares by
# function alone. The layout's patch is cut and mapped with the arrivals of
# the copy of the final layout.
$(METAL_PATCH)/synth/patch_count.txt: $(METAL_NETLIST) scripts/metal_patch.py tools/map_patch.tcl flow/sgu_top.tcl
	@$(call metal_base_ready,$(NETLIST_sgu_top))
	$(call metal_cone,$(NETLIST_sgu_top),$(@D))

$(METAL_PATCH)/final/plan.txt: $(METAL_NETLIST) $(METAL_ARRIVALS) scripts/metal_patch.py tools/map_patch.tcl flow/sgu_top.tcl
	$(call metal_cone,$(METAL_COPY)/sgu_top.v,$(@D),$(METAL_ARRIVALS))
	$(metal_patch_tool) plan --netlist $(METAL_COPY)/sgu_top.v --def $(METAL_COPY)/sgu_top.def \
	  --ports $(@D)/patch_ports.tsv --mapped $(call metal_choices,$(@D)) \
	  --liberty $(METAL_LIBERTY) --out $@ --report $(@D)/assignment.txt --chosen $(@D)/mapping.txt \
	  --taps $(@D)/taps.txt --reach $(METAL_REACH) --arrivals $(METAL_ARRIVALS) $(metal_timing_args)
	$(metal_patch_tool) count --mapped $$(cat $(@D)/mapping.txt) --ports $(@D)/patch_ports.tsv \
	  --taps $(@D)/taps.txt --liberty $(METAL_LIBERTY) --out $(@D)/patch_count_layout.txt

metal-patch: $(METAL_PATCH)/synth/patch_count.txt $(METAL_PATCH)/final/plan.txt

# ---- Copy of the final layout -----------------------------------------------
# The release's final database is copied, never opened in place.
METAL_COPY := $(METAL_BUILD)/12_final

$(METAL_COPY)/sgu_top.odb:
	@$(call metal_base_ready,$(METAL_BASE)/sgu_top.odb)
	@mkdir -p $(@D)
	cp $(METAL_BASE)/sgu_top.odb $(METAL_BASE)/sgu_top.def $(METAL_BASE)/sgu_top.v $(METAL_BASE)/sgu_top.spef $(@D)/
	@sha256sum $(METAL_BASE)/sgu_top.def > $(@D)/base.sha

# Arrivals of the copy at SS, at the layout's own period
$(METAL_ARRIVALS): $(METAL_COPY)/sgu_top.odb flow/metal_arrivals.tcl
	@DESIGN=sgu_top BUILD_DIR=$(METAL_BUILD) SDC_FILE=$(SDC_sgu_top) CORE_PERIOD=$(FLOW_PERIOD) \
	  VIEWS_DIR=$(METAL_VIEWS) THREADS=$(PNR_THREADS) CORNER=SS ECO_START=12_final ARRIVALS=$@ \
	  $(PNR) flow/metal_arrivals.tcl > $(METAL_BUILD)/arrivals.log 2>&1 \
	  || { tail -n 20 $(METAL_BUILD)/arrivals.log; rm -f $@; exit 1; }

# ---- Trial on the copy ------------------------------------------------------
$(METAL_LAYOUT)/sgu_top.odb: $(METAL_PATCH)/final/plan.txt flow/metal_eco.tcl flow/common.tcl flow/sgu_top.tcl
	@echo "metal patch on $(METAL_COPY)"
	@DESIGN=sgu_top BUILD_DIR=$(METAL_BUILD) SDC_FILE=$(SDC_sgu_top) CORE_PERIOD=$(FLOW_PERIOD) \
	  VIEWS_DIR=$(METAL_VIEWS) THREADS=$(PNR_THREADS) CORNER=SS CORNERS="SS FF" \
	  ECO_START=12_final ECO_STAGE=$(notdir $(METAL_LAYOUT)) ECO_PLAN=$< \
	  $(PNR) flow/metal_eco.tcl > $(METAL_BUILD)/metal_eco.log 2>&1 \
	  || { tail -n 40 $(METAL_BUILD)/metal_eco.log; rm -f $@; exit 1; }
	@grep '^metal patch' $(METAL_BUILD)/metal_eco.log

# A copy left from an older base is refused, since the patch would be tried
# on a layout that is not the release's.
metal-trial: $(METAL_LAYOUT)/sgu_top.odb
	@sha256sum --check --quiet $(METAL_COPY)/base.sha \
	  || { echo "$(METAL_COPY) is not a copy of $(METAL_BASE): remove $(METAL_BUILD)"; exit 1; }
	@$(own_check_make) --no-print-directory metal-checks

.PHONY: metal-checks
metal-checks:
	@rm -f $(METAL_BUILD)/checks.txt; status=0; for check in metal-frozen metal-trial-equiv; do \
	  $(own_check_make) --no-print-directory $$check && result=pass || { result=FAIL; status=1; }; \
	  echo "$$result $$check" >> $(METAL_BUILD)/checks.txt; done; \
	for grade in $(GRADES); do \
	  $(own_check_make) --no-print-directory metal-timing GRADE=$$grade \
	    && result=pass || { result=FAIL; status=1; }; \
	  echo "$$result metal-timing GRADE=$$grade" >> $(METAL_BUILD)/checks.txt; done; \
	cat $(METAL_BUILD)/checks.txt; exit $$status

# ---- Frozen layout ----------------------------------------------------------
metal-frozen:
	signoff run signoff/metal_trial.toml -D trial=$(METAL_BUILD) -D grade=$(GRADE) \
	  -D slice_final=$(METAL_SLICE) -D slice_views=$(METAL_VIEWS) --only frozen \
	  --out $(METAL_BUILD)/signoff_frozen

# ---- Equivalence of the trial ----------------------------------------------
# The job pairs registers by name, so a copy of the trial's netlist, for the
# job alone, gives each spare flop that takes a new register that register's
# name.
METAL_EQUIV_NETLIST := $(METAL_BUILD)/equiv_trial/sgu_top.v

$(METAL_BUILD)/equiv_trial/proved: RTL_sgu_top := $(METAL_RTL)
$(METAL_BUILD)/equiv_trial/proved: $(METAL_LAYOUT)/sgu_top.odb
	@rm -f $@
	@mkdir -p $(@D)
	python3 scripts/metal_names.py $(METAL_LAYOUT)/sgu_top.v $(METAL_PATCH)/final/assignment.txt $(METAL_EQUIV_NETLIST)
	$(call prove_equivalence,sgu_top,$(METAL_EQUIV_NETLIST),$(METAL_BUILD)/1_synth/stages)
	@touch $@

metal-trial-equiv: $(METAL_BUILD)/equiv_trial/proved

# ---- Flat timing of the trial -----------------------------------------------
# metal-timing times the trial, metal-base-timing the copy of the release
# that it started from, each at GRADE, with every corner and mode.
METAL_HOLD := 5

metal-timing: FINAL_sgu_top := $(METAL_LAYOUT)/sgu_top
metal-timing: FLAT_DIR := $(METAL_BUILD)/flat/$(GRADE)
metal-base-timing: FINAL_sgu_top := $(METAL_COPY)/sgu_top
metal-base-timing: FLAT_DIR := $(METAL_BUILD)/flat_base/$(GRADE)
metal-timing metal-base-timing: FINAL_sgu_slice := $(METAL_SLICE)/sgu_slice

# The corners run one after another, to keep to the thread count. Every
# run must pass and hold at least METAL_HOLD ps.
.PHONY: metal-base-timing
metal-timing metal-base-timing:
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  $(call flat_timing,$$corner,$$mode) > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1; \
	done; done
	@echo "flat timing of $(FINAL_sgu_top) at $(GRADE) ps"
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
	  grep -E '^(flat|clk insertion|FAIL|FLAT)' $$log; \
	  tail -n 1 $$log | grep -q '^FLAT TIMING PASSED' || status=1; \
	  hold=$$(sed -n 's/^flat .*: .*hold \([-0-9.]*\) ps/\1/p' $$log); \
	  awk -v hold="$$hold" 'BEGIN { exit !(hold != "" && hold + 0 >= $(METAL_HOLD)) }' \
	    || { echo "FAIL $$mode $$corner hold $${hold:-unread} ps under +$(METAL_HOLD) ps"; status=1; }; \
	done; done; exit $$status
