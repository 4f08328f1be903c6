# =============================================================================
# causes.mk
# Added cells of the routed top by kind and class
# =============================================================================

CAUSES_BUILD ?= $(BUILD)
CAUSES_STAGE ?= $(FINAL_STAGE)
CAUSES_DIR   = $(CAUSES_BUILD)/causes
CAUSES_TOP   = $(CAUSES_BUILD)/sgu_top
CAUSES_LEFS  = $(CAUSES_BUILD)/sgu_slice/views/sgu_slice.lef $(PLATFORM)/lef/fakeram_256x64.lef

.PHONY: repair-causes

# The build is read as it stands and never rebuilt, so a missing input fails
# the table instead of starting a layout stage. The slow corner alone is
# timed, which gives the worst slews.
repair-causes:
	@mkdir -p $(CAUSES_DIR)
	@rm -f $(CAUSES_DIR)/repair_cells.tsv $(CAUSES_DIR)/repair_nets.tsv $(CAUSES_DIR)/repair_map.png
	@DESIGN=sgu_top BUILD_DIR=$(CAUSES_TOP) NETLIST=$(CAUSES_TOP)/1_synth/sgu_top.v \
	  SDC_FILE=$(SDC_sgu_top) VIEWS_DIR=$(CAUSES_BUILD)/sgu_slice/views THREADS=$(PNR_THREADS) \
	  CORNER=SS CORNERS=SS STAGE=$(CAUSES_STAGE) LAYOUT_STAGES="$(LAYOUT_STAGES)" CAUSES_DIR=$(CAUSES_DIR) \
	  $(PNR) scripts/repair_causes.tcl > $(CAUSES_DIR)/repair_causes.log 2>&1 \
	  || { tail -n 1 $(CAUSES_DIR)/repair_causes.log; exit 1; }
	@sed -n '/^Cells by kind and first stage/,$$p' $(CAUSES_DIR)/repair_causes.log
	@python3 scripts/repair_map.py $(CAUSES_DIR)/repair_cells.tsv $(CAUSES_TOP)/$(CAUSES_STAGE)/sgu_top.def \
	  $(CAUSES_DIR)/repair_map.png $(CAUSES_LEFS)
