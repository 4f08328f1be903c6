# =============================================================================
# classes.mk
# Setup paths by path class at the core period given
# =============================================================================

CLASSES_DIR     := $(BUILD)/classes/$(CORE_PERIOD)
CLASS_LEVELS    := flat top slice
CLASS_MODES     := func
CLASS_CORNERS   := SS
CLASS_JOBS      := 3

CLASS_REPORTS := $(foreach level,$(CLASS_LEVELS),$(foreach mode,$(CLASS_MODES), \
                   $(foreach corner,$(CLASS_CORNERS),$(CLASSES_DIR)/$(level)_$(mode)_$(corner).txt)))

class_timing = LEVEL=$(1) MODE=$(2) CORNER=$(3) RESULTS=$(4) \
               SLICE_NETLIST=$(FINAL_sgu_slice).v SLICE_SPEF=$(FINAL_sgu_slice).spef \
               SLICE_VIEW=$(SLICE_VIEWS)/sgu_slice_$(3).lib \
               TOP_NETLIST=$(FINAL_sgu_top).v TOP_SPEF=$(FINAL_sgu_top).spef \
               $(STA) -no_splash -exit scripts/path_classes.tcl

# The table lists every class with its worst slack, the total and count of
# negative slacks, the endpoints timed and the worst path. A run that leaves
# no complete report fails the table. The classes are a measurement, so
# negative slack itself does not fail it: sign-off judges the slack.
class_table = awk ' \
  BEGIN { \
    printf "%-6s %-5s %-6s %-28s %9s %10s %7s %7s  %s\n", "Level", "Mode", "Corner", "Class", "WNS (ps)", "TNS (ps)", "Failing", "Ends", "Worst path"; \
    for (i = 1; i < ARGC; i++) { \
      complete = 0; \
      while ((getline line < ARGV[i]) > 0) { \
        split(line, f, " "); \
        if (f[1] == "run") { level = f[2]; mode = f[3]; corner = f[4] } \
        if (f[1] == "end") complete = 1; \
        if (f[1] == "class") printf "%-6s %-5s %-6s %-28s %9s %10s %7s %7s  %s -> %s\n", level, mode, corner, f[2], f[3], f[4], f[5], f[6], f[7], f[8]; \
      } \
      close(ARGV[i]); \
      if (!complete) { print "FAIL no complete report in " ARGV[i]; bad = 1 } \
    } \
    exit bad \
  }' $(1)

.PHONY: path-classes

path-classes:
	@mkdir -p $(CLASSES_DIR)
	@rm -f $(CLASS_REPORTS)
	@for level in $(CLASS_LEVELS); do for mode in $(CLASS_MODES); do \
	  for corner in $(CLASS_CORNERS); do echo $$level $$mode $$corner; done; done; done \
	| xargs -P $(CLASS_JOBS) -L 1 bash -c \
	  '$(call class_timing,$$0,$$1,$$2,$(CLASSES_DIR)/$$0_$$1_$$2.txt) > $(CLASSES_DIR)/$$0_$$1_$$2.log 2>&1' \
	|| true
	@$(call class_table,$(CLASS_REPORTS)) | tee $(CLASSES_DIR)/classes.rpt
