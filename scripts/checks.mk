# =============================================================================
# checks.mk
# Own checks of the placed layouts
# =============================================================================

OPENROAD ?= openroad

PLACED_DEF_sgu_slice := $(BUILD)/sgu_slice/7_detail_place/sgu_slice.def
PLACED_DEF_sgu_top   := $(BUILD)/sgu_top/7_detail_place/sgu_top.def
BLOCK_LEFS_sgu_slice :=
BLOCK_LEFS_sgu_top   := $(BUILD)/sgu_slice/views/sgu_slice.lef

check_floorplan = DESIGN=$(1) DEF_FILE=$(2) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
                  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-fault

check-floorplan-slice: $(PLACED_DEF_sgu_slice)
	$(call check_floorplan,sgu_slice,$<) 2>&1 | tee $(BUILD)/sgu_slice/check_floorplan.log

check-floorplan-top: $(PLACED_DEF_sgu_top)
	$(call check_floorplan,sgu_top,$<) 2>&1 | tee $(BUILD)/sgu_top/check_floorplan.log

# The check must fail on a layout whose east macro column is turned the wrong
# way, so a copy is damaged and the failure is required.
FAULT_DEF := $(BUILD)/sgu_slice/check_fault/sgu_slice.def

$(FAULT_DEF): $(PLACED_DEF_sgu_slice)
	@mkdir -p $(@D)
	sed -E '/fakeregfile_128x64/ s/\) N ;/) FN ;/' $< > $@
	! cmp -s $< $@

check-floorplan-fault: $(FAULT_DEF)
	if $(call check_floorplan,sgu_slice,$<) > $(BUILD)/sgu_slice/check_fault/check.log 2>&1; then \
	  echo "the floorplan check passed a damaged layout"; exit 1; fi
	grep -q "expected R0" $(BUILD)/sgu_slice/check_fault/check.log
	echo "the floorplan check rejects a damaged layout"

# ---- Flat timing across the levels ------------------------------------------
# ASAP7 has one set of extraction rules, so one parasitics file a level
# serves both corners.

FINAL_sgu_slice := $(BUILD)/sgu_slice/12_final/sgu_slice
FINAL_sgu_top   := $(BUILD)/sgu_top/12_final/sgu_top
STA             ?= sta

flat_timing = CORNER=$(1) MODE=$(2) SLICE_NETLIST=$(FINAL_sgu_slice).v TOP_NETLIST=$(FINAL_sgu_top).v \
              SLICE_SPEF=$(FINAL_sgu_slice).spef TOP_SPEF=$(FINAL_sgu_top).spef \
              $(STA) -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing

FLAT_CORNERS := SS TT FF
FLAT_MODES   := func shift
FLAT_DIR     := $(BUILD)/flat/$(GRADE)

flat-timing: $(FINAL_sgu_slice).odb $(FINAL_sgu_top).odb
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  $(call flat_timing,$$corner,$$mode) > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1 & \
	done; done; wait
	@echo "flat timing at $(GRADE) ps"
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  grep -E '^(flat|clk insertion|FAIL|FLAT)' $(FLAT_DIR)/$${mode}_$${corner}.log; \
	  tail -n 1 $(FLAT_DIR)/$${mode}_$${corner}.log | grep -q '^FLAT TIMING PASSED' || status=1; \
	done; done; exit $$status

# The check must fail on parasitics that are far too heavy, so a copy of the
# top's SPEF with every capacitance fifty times its value is timed, and the
# failure is required.
FAULT_SPEF := $(BUILD)/flat/fault/sgu_top.spef

$(FAULT_SPEF): $(FINAL_sgu_top).odb
	@mkdir -p $(@D)
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} \
	     cap && $$1 ~ /^[0-9]+$$/ {$$NF = $$NF * 50} {print}' $(FINAL_sgu_top).spef > $@
	! cmp -s $(FINAL_sgu_top).spef $@

.PHONY: flat-timing-fault

flat-timing-fault: $(FAULT_SPEF) $(FINAL_sgu_slice).odb
	@if CORNER=SS MODE=func SLICE_NETLIST=$(FINAL_sgu_slice).v TOP_NETLIST=$(FINAL_sgu_top).v \
	  SLICE_SPEF=$(FINAL_sgu_slice).spef TOP_SPEF=$(FAULT_SPEF) \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat/fault/func_SS.log 2>&1; then \
	  echo "the flat timing check passed damaged parasitics"; exit 1; fi
	grep -q "^FAIL setup slack" $(BUILD)/flat/fault/func_SS.log
	@echo "the flat timing check rejects damaged parasitics"

# ---- ECO stage ---------------------------------------------------------------

# The ECO stage must find and repair a hold violation made on purpose in a
# copy of the slice's class checkpoint.
ECO_FAULT := $(BUILD)/eco-fault/sgu_slice
eco_stage = DESIGN=sgu_slice BUILD_DIR=$(1) NETLIST=$(NETLIST_sgu_slice) SDC_FILE=$(SDC_sgu_slice) CORE_PERIOD=$(FLOW_PERIOD) \
            VIEWS_DIR=$(SLICE_VIEWS) THREADS=$(PNR_THREADS) CORNER=SS CORNERS="SS FF"

.PHONY: eco-fault eco-clean

eco-fault: $(call checkpoint,sgu_slice,10_classes)
	@rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)
	@$(call eco_stage,$(BUILD)/sgu_slice) DAMAGED_DIR=$(ECO_FAULT) \
	  $(PNR) tests/faults/fast_hold_buffers.tcl > $(ECO_FAULT)/damage.log 2>&1 \
	  || { tail -n 20 $(ECO_FAULT)/damage.log; exit 1; }
	@grep '^damage:' $(ECO_FAULT)/damage.log
	@$(call eco_stage,$(ECO_FAULT)) $(PNR) flow/eco.tcl > $(ECO_FAULT)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_FAULT)/eco.log; exit 1; }
	@cat $(ECO_FAULT)/11_eco/eco.rpt
	@awk '$$1 == "routed" && $$0 ~ /failing ends: setup [0-9]+, hold [1-9]/ {found = 1} \
	      $$1 == "repaired" && $$0 ~ /failing ends: setup 0, hold 0; slew 0, capacitance 0, fanout 0/ {fixed = 1} \
	      END {exit !(found && fixed)}' $(ECO_FAULT)/11_eco/eco.rpt \
	  || { echo "the ECO stage did not find and repair the hold violation"; exit 1; }
	@echo "the ECO stage found and repaired the hold violation"

# The ECO repairs only, so on a slice that meets every bound after its class
# stage it must change nothing.
eco-clean: $(call checkpoint,sgu_slice,11_eco)
	@grep -q '^eco: nothing to repair' $(BUILD)/sgu_slice/11_eco/eco.log \
	  || { echo "the ECO stage changed the clean slice"; exit 1; }
	@diff <(grep -v '^#\|^DATE' $(BUILD)/sgu_slice/10_classes/sgu_slice.def) \
	      <(grep -v '^#\|^DATE' $(BUILD)/sgu_slice/11_eco/sgu_slice.def) > /dev/null \
	  || { echo "the ECO stage changed the clean slice's DEF"; exit 1; }
	@echo "the ECO stage left the clean slice as its class stage left it"

# ---- Macros of the unit ------------------------------------------------------

# The 22 macros from the final DEFs, with their banks, and the check that no
# withdrawn shape is instanced. It must fail on a top whose first row-pointer
# RAM is given the withdrawn 512 x 64 shape.
MACRO_FAULT_DEF := $(BUILD)/macro_fault/sgu_top.def

.PHONY: macro-table macro-table-fault

macro-table: $(call final_file,sgu_top,def) $(call final_file,sgu_slice,def)
	@mkdir -p $(BUILD)/macros
	python3 scripts/macro_table.py $^ | tee $(BUILD)/macros/macro_table.rst

macro-table-fault: $(call final_file,sgu_top,def) $(call final_file,sgu_slice,def)
	@mkdir -p $(dir $(MACRO_FAULT_DEF))
	sed '0,/ fakeram_256x64 + FIXED/ s// fakeram_512x64 + FIXED/' $< > $(MACRO_FAULT_DEF)
	! cmp -s $< $(MACRO_FAULT_DEF)
	@if python3 scripts/macro_table.py $(MACRO_FAULT_DEF) $(word 2,$^) > $(dir $(MACRO_FAULT_DEF))/check.log; then \
	  echo "the macro table passed a withdrawn shape"; exit 1; fi
	@grep 'withdrawn shape fakeram_512x64' $(dir $(MACRO_FAULT_DEF))/check.log
	@echo "the macro table rejects a withdrawn shape"

# ---- Outline and pins against release 1.0 -----------------------------------
# The abstracts are hand-off views, so each keeps the outline, and every
# signal pin the shape and place, that release 1.0 gave it. The outline was
# added after run 34, whose abstracts were a track narrower and fail it.

.PHONY: pin-check pin-check-fault

pin-check: $(BUILD)/handoff/sgu_slice/sgu_slice.lef $(BUILD)/handoff/sgu_top/sgu_top.lef
	python3 scripts/lef_pins.py tests/reference/sgu_slice_pins.txt $(BUILD)/handoff/sgu_slice/sgu_slice.lef
	python3 scripts/lef_pins.py tests/reference/sgu_top_pins.txt $(BUILD)/handoff/sgu_top/sgu_top.lef

# The check must fail on an abstract with one pin moved by a track.
PIN_FAULT_LEF := $(BUILD)/pin_fault/sgu_top.lef

$(PIN_FAULT_LEF): $(BUILD)/handoff/sgu_top/sgu_top.lef
	@mkdir -p $(@D)
	awk '/^  PIN clk$$/ {pin = 1} pin && /^ *RECT / {$$2 = $$2 + 0.144; $$4 = $$4 + 0.144; pin = 0} {print}' $< > $@
	! cmp -s $< $@

pin-check-fault: $(PIN_FAULT_LEF)
	@if python3 scripts/lef_pins.py tests/reference/sgu_top_pins.txt $< > $(BUILD)/pin_fault/check.log 2>&1; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	grep -q "moved or missing: clk " $(BUILD)/pin_fault/check.log
	@echo "the pin check rejects a moved pin"

# ---- Hold cells by level ----------------------------------------------------
# The unit's 6,300 hold cells are shared out, a slice cell counting four
# times: 1,000 in each slice and 2,300 in the top.
HOLD_BUDGETS := --slice-budget 1000 --top-budget 2300 --unit-budget 6300

.PHONY: hold-budget hold-budget-fault

hold-budget: $(call final_file,sgu_slice,def) $(call final_file,sgu_top,def)
	python3 scripts/hold_budget.py $^ $(HOLD_BUDGETS)

# The check must fail when the top's hold cells are counted four times, as
# if they stood in each slice.
hold-budget-fault: $(call final_file,sgu_top,def)
	@mkdir -p $(BUILD)/hold_fault
	@if python3 scripts/hold_budget.py $< $< $(HOLD_BUDGETS) > $(BUILD)/hold_fault/check.log 2>&1; then \
	  echo "the hold budget passed a slice with the top's hold cells"; exit 1; fi
	grep -q "HOLD BUDGET FAILED" $(BUILD)/hold_fault/check.log
	@echo "the hold budget rejects a slice over its share"
