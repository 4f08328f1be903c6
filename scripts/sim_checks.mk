# =============================================================================
# sim_checks.mk
# Scan shift and four-state simulation checks
# =============================================================================

SIM_RUN     ?= tools/simulate.sh
SIM_THREADS ?= 4
SIM_CHECKS  := $(BUILD)/sim

export SIM_RUN SIM_THREADS

# The chain tables of the stitch stage come with the netlists. The final
# netlists are shifted, and CI, which builds the slice only to placement,
# names the placed ones.
SCAN_STAGE            ?= 12_final
SCAN_INPUTS_sgu_slice := $(BUILD)/sgu_slice/$(SCAN_STAGE)/sgu_slice.v
SCAN_INPUTS_sgu_top   := $(SCAN_INPUTS_sgu_slice) $(BUILD)/sgu_top/$(SCAN_STAGE)/sgu_top.v

SCAN_BENCH       := tests/sgu_scan_checker.sv tests/sgu_scan_slice_tb.sv tests/sgu_scan_top_tb.sv
FOUR_STATE_BENCH := tests/sgu_four_state_tb.sv tests/sgu_four_state_memory.sv

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault scan-shift \
        four-state four-state-netlist four-state-top-netlist four-state-top-netlist-fault four-state-fault sim-checks

# ---- Scan shift -------------------------------------------------------------
scan-shift-slice: $(SCAN_INPUTS_sgu_slice) $(SCAN_BENCH)
	python3 scripts/scan_shift.py sgu_slice --build $(BUILD) --stage $(SCAN_STAGE) --out $(SIM_CHECKS)/scan_sgu_slice

scan-shift-top: $(SCAN_INPUTS_sgu_top) $(SCAN_BENCH)
	python3 scripts/scan_shift.py sgu_top --build $(BUILD) --stage $(SCAN_STAGE) --out $(SIM_CHECKS)/scan_sgu_top

# A copy of the slice netlist with one SI pin rewired must fail on that
# chain alone.
scan-shift-fault: $(SCAN_INPUTS_sgu_slice) $(SCAN_BENCH)
	python3 scripts/scan_shift.py sgu_slice --build $(BUILD) --stage $(SCAN_STAGE) --break-chain 2 \
	  --out $(SIM_CHECKS)/scan_sgu_slice_fault

scan-shift: scan-shift-slice scan-shift-top scan-shift-fault

# ---- Four-state run ---------------------------------------------------------
four-state: $(RTL_sgu_top) $(FOUR_STATE_BENCH)
	BUILD=$(BUILD) OUT=$(SIM_CHECKS)/four_state_rtl scripts/four_state.sh rtl

four-state-netlist: $(NETLIST_sgu_slice) $(RTL_sgu_top) $(FOUR_STATE_BENCH)
	BUILD=$(BUILD) OUT=$(SIM_CHECKS)/four_state_netlist scripts/four_state.sh netlist

four-state-top-netlist: $(NETLIST_sgu_slice) $(NETLIST_sgu_top) $(FOUR_STATE_BENCH)
	BUILD=$(BUILD) OUT=$(SIM_CHECKS)/four_state_top_netlist scripts/four_state.sh top-netlist

# A copy of the top netlist without the tie cell of revision bit 0 must fail.
four-state-top-netlist-fault: $(NETLIST_sgu_slice) $(NETLIST_sgu_top) $(FOUR_STATE_BENCH)
	BUILD=$(BUILD) OUT=$(SIM_CHECKS)/four_state_top_netlist_fault scripts/four_state.sh top-netlist-fault

# A copy of the RTL without the reset of the APB state must fail.
four-state-fault: $(RTL_sgu_top) $(FOUR_STATE_BENCH)
	BUILD=$(BUILD) OUT=$(SIM_CHECKS)/four_state_fault scripts/four_state.sh fault

sim-checks: scan-shift four-state four-state-netlist four-state-top-netlist four-state-top-netlist-fault four-state-fault
