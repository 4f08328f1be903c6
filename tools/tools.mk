# =============================================================================
# tools.mk
# Tool commands, thread counts and stage recipes
# =============================================================================

# ---- Commands ---------------------------------------------------------------
SYNTH_THREADS := 4
PNR_THREADS   := 4
EQUIV_THREADS := 4

SYNTH := gatesyn
PNR   := PNR_SETTINGS=tools/pnr_settings.tcl PNR_VIEW_SETTINGS=tools/pnr_view_settings.tcl \
         laypnr -no_splash -threads $(PNR_THREADS) -exit
SIM   := poppy sim
SIM_RUN := tools/simulate.sh
EQUIV := tools/equiv.sh

SYNTH_EFFORT       := medium
EQUIV_WALL_SECONDS := 1800

# Files whose change reruns the stages that use them
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl
EQUIV_TOOL_FILES := tools/tools.mk tools/equiv.sh
PNR_TOOL_FILES   := tools/pnr_settings.tcl
PNR_VIEW_FILES   := tools/pnr_view_settings.tcl

# ---- Synthesis --------------------------------------------------------------
# $(call synthesize,LEVEL) writes the netlist, the stages that guide the
# equivalence job and the reports into the folder of the target.
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_SOURCES='$(RTL_$(1))' SYNTH_SDC=$(SDC_$(1)) SYNTH_MACROS='$(MACROS_$(1))' \
	  SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log | sed 's/^Note: //' >> $(@D)/reports/synth_summary.txt
	@cat $(@D)/reports/synth_summary.txt
endef

# ---- Equivalence ------------------------------------------------------------
# $(call prove_equivalence,LEVEL,NETLIST,HINTS) proves the netlist equal to the
# RTL in job/ beside the target, with scan shift held off and the scan
# outputs left out of both designs.
define prove_equivalence
	@echo "equivalence $(1) $(2)"
	@EQUIV_SOURCES='$(RTL_$(1))' EQUIV_MACROS='$(MACROS_$(1))' EQUIV_BLACKBOXES='$(BLACKBOXES_$(1))' \
	  EQUIV_CLOCKS='$(CLOCKS_$(1))' EQUIV_CONSTANTS='$(TEST_INPUTS_$(1))' EQUIV_REMOVED_PORTS=scan_out \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
	  $(EQUIV) $(1) $(2) $(3) $(@D)/job
endef
