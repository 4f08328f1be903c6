# =============================================================================
# ports.mk
# Port group timing of slice, top and flat design
# =============================================================================

STA ?= sta

PORTS_DIR        := $(BUILD)/ports/$(GRADE)
PORT_LEVELS      := slice top flat
PORT_MODES       := func shift
PORT_CORNERS     := SS TT FF
PORT_JOBS        := 6
PORT_RUN_ORDER   := flat top slice
PORT_HOLD_MARGIN := 5.0

PORT_REPORTS := $(foreach level,$(PORT_LEVELS),$(foreach mode,$(PORT_MODES), \
                  $(foreach corner,$(PORT_CORNERS),$(PORTS_DIR)/$(level)_$(mode)_$(corner).txt)))

# Arguments: level, mode, corner, results file, and any inputs to replace.
port_timing = LEVEL=$(1) MODE=$(2) CORNER=$(3) RESULTS=$(4) \
              SLICE_NETLIST=$(FINAL_sgu_slice).v SLICE_SPEF=$(FINAL_sgu_slice).spef \
              SLICE_VIEW=$(SLICE_VIEWS)/sgu_slice_$(3).lib \
              TOP_NETLIST=$(FINAL_sgu_top).v TOP_SPEF=$(FINAL_sgu_top).spef SDC_FILE= $(5) \
              $(STA) -no_splash -exit scripts/port_timing.tcl

# ---- Table and verdict ------------------------------------------------------

# A memory-port group fails on negative setup slack, on hold slack under the
# margin, or on no path at all in functional mode. Other groups are listed
# only, because sign-off judges them. Paths are counted for setup and for
# hold, one path per endpoint.
port_table = awk -v margin=$(PORT_HOLD_MARGIN) ' \
  function fail(text) { failures[++count] = "FAIL " text } \
  BEGIN { \
    row = "%-6s %-6s %-6s %-14s %10s %10s %11s  %s"; \
    printf "%-6s %-6s %-6s %-14s %10s %10s %11s\n", "Level", "Mode", "Corner", "Group", "Setup (ps)", "Hold (ps)", "Paths"; \
    for (i = 1; i < ARGC; i++) { \
      complete = 0; \
      while ((getline line < ARGV[i]) > 0) { \
        split(line, field, " "); \
        if (field[1] == "run") { level = field[2]; mode = field[3]; corner = field[4] } \
        if (field[1] == "reference") references[++referenced] = level " " mode " " corner " " field[2] " " field[3] " " field[4] " " field[5]; \
        if (field[1] == "end") complete = 1; \
        if (field[1] != "group") continue; \
        name = level " " mode " " corner " " field[2]; \
        before = count; \
        if (field[3] == 1 && mode == "func" && (field[4] == "none" || field[5] == "none")) fail(name " has no path"); \
        if (field[3] == 1 && field[4] != "none" && field[4] + 0 < 0) fail(name " setup " field[4] " ps under 0 ps"); \
        if (field[3] == 1 && field[5] != "none" && field[5] + 0 < margin) fail(name " hold " field[5] " ps under " margin " ps"); \
        shown = sprintf(row, level, mode, corner, field[2], field[4], field[5], field[6] "/" field[7], (count > before ? "FAIL" : "")); \
        sub(/ +$$/, "", shown); \
        print shown; \
      } \
      close(ARGV[i]); \
      if (!complete) { \
        logfile = ARGV[i]; sub(/\.txt$$/, ".log", logfile); \
        fail("no complete report in " ARGV[i] " (see " logfile ")"); \
      } \
    } \
    print ""; \
    reference = "%-6s %-6s %-6s %-5s %10s %10s  %s\n"; \
    printf reference, "Level", "Mode", "Corner", "Clock", "Late (ps)", "Early (ps)", "Reference pin"; \
    for (i = 1; i <= referenced; i++) { \
      split(references[i], field, " "); \
      printf reference, field[1], field[2], field[3], field[4], field[6], field[7], field[5]; \
    } \
    print ""; \
    for (i = 1; i <= count; i++) print failures[i]; \
    if (count) { print "PORT TIMING FAILED: " count " items"; exit 1 } \
    print "PORT TIMING PASSED"; \
  }' $(1)

# ---- Runs -------------------------------------------------------------------

# The target reads the final build and its views as they stand and never
# rebuilds them, so a missing input fails the check instead of starting a
# layout stage. The flat runs are the longest, so they start first. A run
# that fails leaves no report, which fails the table, so the status of the
# runs themselves is not needed.
.PHONY: port-timing port-timing-fault

port-timing:
	@mkdir -p $(PORTS_DIR)
	@rm -f $(PORT_REPORTS)
	@for level in $(PORT_RUN_ORDER); do for mode in $(PORT_MODES); do \
	  for corner in $(PORT_CORNERS); do echo $$level $$mode $$corner; done; done; done \
	| xargs -P $(PORT_JOBS) -L 1 bash -c \
	  '$(call port_timing,$$0,$$1,$$2,$(PORTS_DIR)/$$0_$$1_$$2.txt) > $(PORTS_DIR)/$$0_$$1_$$2.log 2>&1' \
	|| true
	@$(call port_table,$(PORT_REPORTS)) | tee $(PORTS_DIR)/port_timing.rpt

# ---- Damaged inputs ---------------------------------------------------------

# The check must fail on two damaged copies, each timed at SS in functional
# mode: the top's SPEF with every capacitance fifty times its value, which
# breaks setup through the port buffers, and the slice constraints with the
# minimum input delay of the memory ports lowered by 100 ps, which breaks hold
# at the slice input registers. Both failures are required.
PORTS_FAULT_DIR  := $(PORTS_DIR)/fault
PORTS_FAULT_SPEF := $(PORTS_FAULT_DIR)/sgu_top.spef
PORTS_FAULT_SDC  := $(PORTS_FAULT_DIR)/sgu_slice_func.sdc

port-timing-fault:
	@mkdir -p $(PORTS_FAULT_DIR)
	@rm -f $(PORTS_FAULT_DIR)/*.txt $(PORTS_FAULT_DIR)/port_timing.rpt
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} \
	     cap && $$1 ~ /^[0-9]+$$/ {$$NF = $$NF * 50} {print}' $(FINAL_sgu_top).spef > $(PORTS_FAULT_SPEF)
	! cmp -s $(FINAL_sgu_top).spef $(PORTS_FAULT_SPEF)
	awk '/^set_input_delay .* -min .*\$$(index|value)_inputs$$/ {$$4 = $$4 - 100} {print}' \
	  constraints/sgu_slice_func.sdc > $(PORTS_FAULT_SDC)
	test $$(diff constraints/sgu_slice_func.sdc $(PORTS_FAULT_SDC) | grep -c '^>') -eq 2
	@$(call port_timing,top,func,SS,$(PORTS_FAULT_DIR)/top_func_SS.txt,TOP_SPEF=$(PORTS_FAULT_SPEF)) \
	  > $(PORTS_FAULT_DIR)/top_func_SS.log 2>&1 & \
	$(call port_timing,slice,func,SS,$(PORTS_FAULT_DIR)/slice_func_SS.txt,SDC_FILE=$(PORTS_FAULT_SDC)) \
	  > $(PORTS_FAULT_DIR)/slice_func_SS.log 2>&1 & \
	wait
	@if $(call port_table,$(PORTS_FAULT_DIR)/slice_func_SS.txt $(PORTS_FAULT_DIR)/top_func_SS.txt) \
	  > $(PORTS_FAULT_DIR)/port_timing.rpt; then \
	  cat $(PORTS_FAULT_DIR)/port_timing.rpt; echo "the port timing check passed damaged inputs"; exit 1; fi
	@grep -E '^FAIL top func SS (slice_)?(idx|val)_(in|out) setup' $(PORTS_FAULT_DIR)/port_timing.rpt
	@grep -E '^FAIL slice func SS (idx|val)_in hold' $(PORTS_FAULT_DIR)/port_timing.rpt
	@echo "the port timing check rejects heavy top parasitics and early memory inputs"
