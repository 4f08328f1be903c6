# =============================================================================
# crosstalk.mk
# laypnr's coupling-aware estimate of the final layouts
# =============================================================================

# The router's own coupling-aware timing of the final layouts at GRADE, by
# path class: each level (slice, top with the slice views, flat), mode and
# corner in a session of its own, setup at SS and hold at FF, plain, without
# coupling and with it. An estimate of the router, not a sign-off, so its
# slack fails nothing; a session that writes no report, or leaves a register
# without a clock, fails the table.
CROSSTALK_DIR     := $(BUILD)/crosstalk/$(GRADE)
CROSSTALK_JOBS    := 4
CROSSTALK_THREADS := 3
CROSSTALK_READS   := $(foreach level,slice top flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))

crosstalk_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) CORE_PERIOD=$(GRADE) RESULTS=$(4) \
  SLICE_ODB=$(FINAL_sgu_slice).odb SLICE_SPEF=$(FINAL_sgu_slice).spef SLICE_NETLIST=$(FINAL_sgu_slice).v \
  SLICE_VIEW=$(SLICE_VIEWS)/sgu_slice_$(3).lib \
  TOP_ODB=$(FINAL_sgu_top).odb TOP_SPEF=$(FINAL_sgu_top).spef TOP_NETLIST=$(FINAL_sgu_top).v $(5) \
  laypnr -no_splash -threads $(CROSSTALK_THREADS) -exit tools/crosstalk.tcl

crosstalk_table = awk ' \
  BEGIN { \
    printf "%-6s %-5s %-3s %-6s %8s %8s %8s %6s %6s\n", "Level", "Mode", "Crn", "Check", "Plain", "Coup. 1", "Coup. 2", "Skew 2", "Uncl."; \
    for (i = 1; i < ARGC; i++) { \
      complete = 0; skew = "-"; \
      while ((getline line < ARGV[i]) > 0) { \
        split(line, f, " "); \
        if (f[1] == "run") { level = f[2]; mode = f[3]; corner = f[4] } \
        if (f[1] == "registers") unclocked = f[4]; \
        if (f[1] == "worst") { check = f[3]; worst[f[2]] = f[4] } \
        if (f[1] == "clock" && f[2] == "coupling_2") skew = f[8]; \
        if (f[1] == "unparsed") { print "FAIL " ARGV[i] ": " line; bad = 1 } \
        if (f[1] == "class" && f[2] == "coupling_2" && f[4] < 0) classes[++nclass] = sprintf("%-6s %-5s %-3s %-40s %8s %10s %5s/%-5s %s -> %s", level, mode, corner, f[3], f[4], f[5], f[6], f[7], f[8], f[9]); \
        if (f[1] == "victim") victims[++nvictim] = level " " mode " " corner " " substr(line, 8); \
        if (f[1] == "pins") pins[++npin] = level " " mode " " corner " " substr(line, 6); \
        if (f[1] == "end") complete = 1; \
      } \
      close(ARGV[i]); \
      if (!complete) { print "FAIL no complete report in " ARGV[i]; bad = 1; continue } \
      printf "%-6s %-5s %-3s %-6s %8s %8s %8s %6s %6s\n", level, mode, corner, check, worst["plain"], worst["coupling_1"], worst["coupling_2"], skew, unclocked; \
      if (unclocked != 0) { print "FAIL " unclocked " registers without a clock in " ARGV[i]; bad = 1 } \
    } \
    print ""; print "Failing classes with coupling (worst, total, failing/ends, worst path)"; \
    for (i = 1; i <= nclass; i++) print classes[i]; \
    print ""; print "Victim nets"; \
    for (i = 1; i <= nvictim; i++) print victims[i]; \
    print ""; print "Slice pin groups in the flat design (need against budget, ps)"; \
    for (i = 1; i <= npin; i++) print pins[i]; \
    exit bad \
  }' $(1)

.PHONY: crosstalk crosstalk-fault
crosstalk: $(BUILD)/sgu_slice/12_final/sgu_slice.odb $(BUILD)/sgu_top/12_final/sgu_top.odb $(foreach corner,SS FF,$(BUILD)/sgu_slice/views/sgu_slice_$(corner).lib)
	@mkdir -p $(CROSSTALK_DIR)
	@rm -f $(CROSSTALK_DIR)/*.txt $(CROSSTALK_DIR)/crosstalk.rpt
	@for read in $(CROSSTALK_READS); do echo $$read | tr _ ' '; done \
	| xargs -P $(CROSSTALK_JOBS) -L 1 bash -c \
	  '$(call crosstalk_session,$$0,$$1,$$2,$(CROSSTALK_DIR)/$$0_$$1_$$2.txt) > $(CROSSTALK_DIR)/$$0_$$1_$$2.log 2>&1' \
	|| true
	@python3 scripts/wires_over_slices.py $(FINAL_sgu_top).def $(SLICE_VIEWS)/sgu_slice.lef > $(CROSSTALK_DIR)/over_slices.txt
	@{ $(call crosstalk_table,$(addprefix $(CROSSTALK_DIR)/,$(addsuffix .txt,$(CROSSTALK_READS)))); status=$$?; \
	  echo; echo "Top wires over each slice (um by layer)"; cat $(CROSSTALK_DIR)/over_slices.txt; exit $$status; } \
	  > $(CROSSTALK_DIR)/crosstalk.rpt; status=$$?; cat $(CROSSTALK_DIR)/crosstalk.rpt; exit $$status

# The shift reading of the slice with every clock gate stopped must leave
# registers unclocked and fail the table.
crosstalk-fault: $(BUILD)/sgu_slice/12_final/sgu_slice.odb
	@mkdir -p $(CROSSTALK_DIR)/fault
	@$(call crosstalk_session,slice,shift,FF,$(CROSSTALK_DIR)/fault/slice_shift_FF.txt,FAULT=gates_blocked) \
	  > $(CROSSTALK_DIR)/fault/slice_shift_FF.log 2>&1
	@if $(call crosstalk_table,$(CROSSTALK_DIR)/fault/slice_shift_FF.txt) > $(CROSSTALK_DIR)/fault/table.txt; then \
	  echo "FAIL the table passed a reading with every clock gate stopped"; exit 1; \
	else grep FAIL $(CROSSTALK_DIR)/fault/table.txt; echo "crosstalk-fault: the stopped clock gates were found"; fi
