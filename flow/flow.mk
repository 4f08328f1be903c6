# ==============================================================================
# flow.mk
# Layout stages from floorplan to GDS
# ==============================================================================

BUILD       ?= build
PNR_THREADS ?= 4
OPENROAD    ?= openroad
CORNER      ?= SS

LAYOUT_STAGES := 2_floorplan 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
                 8_clock_tree 9_route 10_classes 11_eco 12_final

script_2_floorplan    := floorplan
script_3_power_grid   := power_grid
script_4_scan_swap    := scan_swap
script_5_global_place := global_place
script_6_scan_stitch  := scan_stitch
script_7_detail_place := detail_place
script_8_clock_tree   := clock_tree
script_9_route        := route
script_10_classes     := classes
script_11_eco         := eco
script_12_final       := final

previous_3_power_grid   := 2_floorplan
previous_4_scan_swap    := 3_power_grid
previous_5_global_place := 4_scan_swap
previous_6_scan_stitch  := 5_global_place
previous_7_detail_place := 6_scan_stitch
previous_8_clock_tree   := 7_detail_place
previous_9_route        := 8_clock_tree
previous_10_classes     := 9_route
previous_11_eco         := 10_classes
previous_12_final       := 11_eco

FINAL_STAGE := 12_final

more_inputs_2_floorplan    := flow/pins/sgu_slice.tcl flow/pins/sgu_top.tcl
more_inputs_5_global_place := flow/crossing_region.tcl flow/spare_cells.tcl flow/spare_sites.py
more_inputs_8_clock_tree   := flow/clock_trunk.tcl flow/clock_balance.tcl flow/scan_reorder.tcl
more_inputs_9_route        := flow/coupling_rules.tcl
more_inputs_10_classes     := flow/clock_balance.tcl flow/coupling_rules.tcl flow/routed_edits.tcl
more_inputs_11_eco         := flow/routed_edits.tcl flow/unit_reference.tcl

# Stages behind the clock tree time the slow and the fast corner together.
corners_8_clock_tree := SS FF
corners_9_route      := SS FF
corners_10_classes   := SS FF
corners_11_eco       := SS FF
corners_12_final     := SS FF

# ---- Inputs of each level ----------------------------------------------------

NETLIST_sgu_slice ?= $(BUILD)/sgu_slice/1_synth/sgu_slice.v
NETLIST_sgu_top   ?= $(BUILD)/sgu_top/1_synth/sgu_top.v
SDC_sgu_slice     ?= constraints/sgu_slice_func.sdc
SDC_sgu_top       ?= constraints/sgu_top_func.sdc

SLICE_VIEWS     := $(BUILD)/sgu_slice/views
SLICE_VIEW_LEF  := $(SLICE_VIEWS)/sgu_slice.lef
VIEWS_sgu_slice :=
VIEWS_sgu_top   := $(SLICE_VIEW_LEF) $(SLICE_VIEWS)/sgu_slice_clock_SS.txt \
                   $(foreach corner,SS TT FF,$(SLICE_VIEWS)/sgu_slice_$(corner).lib)

checkpoint = $(BUILD)/$(1)/$(2)/$(1).odb
stage_env  = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) \
             SDC_FILE=$(SDC_$(1)) CORE_PERIOD=$(FLOW_PERIOD) VIEWS_DIR=$(SLICE_VIEWS) THREADS=$(PNR_THREADS) CORNER=$(CORNER)

# ---- Stage rules -------------------------------------------------------------

# A stage reruns when the content of its inputs changes, through the same
# stamps as synthesis. A failed stage leaves its log and no checkpoint, and
# the log's tail is shown.
stage_input = $(if $(previous_$(2)),$(call checkpoint,$(1),$(previous_$(2))),$(NETLIST_$(1)))

define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(call stage_input,$(1),$(2)) flow/$(script_$(2)).tcl \
    $(more_inputs_$(2)) flow/common.tcl flow/$(1).tcl $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_TOOL_FILES) FORCE
	$$(call update_stamp,$(1) $(2) $(CORNER) $(corners_$(2)) $(FLOW_PERIOD))

$(call checkpoint,$(1),$(2)): $(BUILD)/$(1)/$(2)/inputs.sha
	@rm -f $$@
	@echo "layout $(1) $(2)"
	@$(stage_env) CORNERS="$(or $(corners_$(2)),$(CORNER))" $(PNR) flow/$(script_$(2)).tcl > $(BUILD)/$(1)/$(2)/$(script_$(2)).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(2)/$(script_$(2)).log; rm -f $$@; exit 1; }
	@if [ -f $(BUILD)/$(1)/$(2)/timing.rpt ]; then sed -n '1,3p' $(BUILD)/$(1)/$(2)/timing.rpt; fi
endef

$(foreach level,sgu_slice sgu_top,$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(call layout_stage,$(level),$(stage)))))

# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view takes the slow clock to output. The views
# come from the final slice, so that the top sees its routed clock tree.
$(SLICE_VIEWS)/inputs_%.sha: $(call checkpoint,sgu_slice,$(FINAL_STAGE)) flow/abstract.tcl \
    flow/common.tcl flow/sgu_slice.tcl $(SDC_sgu_slice) $(PNR_VIEW_FILES) FORCE
	$(call update_stamp,$* $(FLOW_PERIOD))

.PRECIOUS: $(SLICE_VIEWS)/inputs_%.sha

$(SLICE_VIEWS)/sgu_slice_%.lib: $(SLICE_VIEWS)/inputs_%.sha
	@echo "views sgu_slice $*"
	@$(call stage_env,sgu_slice) CORNER=$* $(PNR) flow/abstract.tcl > $(SLICE_VIEWS)/abstract_$*.log 2>&1 \
	  || { tail -n 40 $(SLICE_VIEWS)/abstract_$*.log; rm -f $@; exit 1; }

$(SLICE_VIEW_LEF) $(SLICE_VIEWS)/sgu_slice_clock_SS.txt: $(SLICE_VIEWS)/sgu_slice_SS.lib

# ---- GDS ---------------------------------------------------------------------

# The GDS is streamed from the final DEF, with the cells' layouts from the
# platform and, at the top, the slice's own GDS. The register file and RAM
# models have no layout and stay empty cells.
PLATFORM    := $(FLOW_HOME)/platforms/asap7
KLAYOUT     ?= klayout
CELL_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS := fakeregfile_* fakeram_*

final_file = $(BUILD)/$(1)/$(FINAL_STAGE)/$(1).$(2)

GDS_LEFS_sgu_slice  := $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_LEFS_sgu_top    := $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(SLICE_VIEW_LEF)
GDS_INPUTS_sgu_slice := $(CELL_GDS)
GDS_INPUTS_sgu_top   := $(call final_file,sgu_slice,gds) $(CELL_GDS)

define gds_rule
$(call final_file,$(1),gds): $(call checkpoint,$(1),$(FINAL_STAGE)) flow/stream_gds.py $(GDS_INPUTS_$(1))
	@echo "gds $(1)"
	@$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd technology_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd design_def=$(call final_file,$(1),def) \
	  -rd lef_files="$(abspath $(GDS_LEFS_$(1)))" \
	  -rd gds_files="$(GDS_INPUTS_$(1))" \
	  -rd empty_cells="$(EMPTY_CELLS)" \
	  -rd output=$$@ > $(BUILD)/$(1)/$(FINAL_STAGE)/stream_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/$(FINAL_STAGE)/stream_gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/$(FINAL_STAGE)/stream_gds.log
endef

$(foreach level,sgu_slice sgu_top,$(eval $(call gds_rule,$(level))))

# ---- Pictures ----------------------------------------------------------------

picture = $(BUILD)/$(1)/$(2)/$(1).png

PICTURE_LEFS_sgu_slice := $(PLATFORM)/lef/fakeregfile_128x64.lef
PICTURE_LEFS_sgu_top   := $(PLATFORM)/lef/fakeram_256x64.lef $(SLICE_VIEW_LEF)

define picture_rule
$(call picture,$(1),$(2)): $(call checkpoint,$(1),$(2)) flow/picture.tcl
	DEF_FILE=$(BUILD)/$(1)/$(2)/$(1).def IMAGE_FILE=$$@ MACRO_LEFS="$(PICTURE_LEFS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$(@:.png=_picture.log) 2>&1
endef

$(foreach level,sgu_slice sgu_top,$(foreach stage,7_detail_place $(FINAL_STAGE),\
  $(eval $(call picture_rule,$(level),$(stage)))))

# ---- Targets -----------------------------------------------------------------

.PHONY: floorplan-slice floorplan-top power-grid-slice power-grid-top \
        scan-swap-slice scan-swap-top global-place-slice global-place-top \
        scan-stitch-slice scan-stitch-top place-slice place-top \
        clock-tree-slice clock-tree-top route-slice route-top classes-slice classes-top eco-slice eco-top final-slice final-top \
        views-slice picture-slice picture-top

floorplan-slice:    $(call checkpoint,sgu_slice,2_floorplan)
floorplan-top:      $(call checkpoint,sgu_top,2_floorplan)
power-grid-slice:   $(call checkpoint,sgu_slice,3_power_grid)
power-grid-top:     $(call checkpoint,sgu_top,3_power_grid)
scan-swap-slice:    $(call checkpoint,sgu_slice,4_scan_swap)
scan-swap-top:      $(call checkpoint,sgu_top,4_scan_swap)
global-place-slice: $(call checkpoint,sgu_slice,5_global_place)
global-place-top:   $(call checkpoint,sgu_top,5_global_place)
scan-stitch-slice:  $(call checkpoint,sgu_slice,6_scan_stitch)
scan-stitch-top:    $(call checkpoint,sgu_top,6_scan_stitch)
place-slice:        $(call checkpoint,sgu_slice,7_detail_place)
place-top:          $(call checkpoint,sgu_top,7_detail_place)
clock-tree-slice:   $(call checkpoint,sgu_slice,8_clock_tree)
clock-tree-top:     $(call checkpoint,sgu_top,8_clock_tree)
route-slice:        $(call checkpoint,sgu_slice,9_route)
route-top:          $(call checkpoint,sgu_top,9_route)
classes-slice:      $(call checkpoint,sgu_slice,10_classes)
classes-top:        $(call checkpoint,sgu_top,10_classes)
eco-slice:          $(call checkpoint,sgu_slice,11_eco)
eco-top:            $(call checkpoint,sgu_top,11_eco)
final-slice:        $(call final_file,sgu_slice,gds) $(call picture,sgu_slice,$(FINAL_STAGE))
final-top:          $(call final_file,sgu_top,gds) $(call picture,sgu_top,$(FINAL_STAGE))
views-slice:        $(foreach corner,SS TT FF,$(SLICE_VIEWS)/sgu_slice_$(corner).lib)
picture-slice:      $(call picture,sgu_slice,$(FINAL_STAGE))
picture-top:        $(call picture,sgu_top,$(FINAL_STAGE))

# ---- README pictures ---------------------------------------------------------

# The routed levels with the supply grid, fill and signal wires hidden. They
# are copied into doc/images by hand, with the run that drew them named in
# the README.
PICTURES := $(BUILD)/pictures

define readme_picture_rule
$(PICTURES)/$(1)_routed.png: $(call checkpoint,$(1),$(FINAL_STAGE)) scripts/readme_picture.tcl
	@mkdir -p $$(@D)
	DEF_FILE=$(call final_file,$(1),def) IMAGE_FILE=$$@ IMAGE_WIDTH=$(2) MACRO_LEFS="$(PICTURE_LEFS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/readme_picture.tcl > $$(@:.png=.log) 2>&1
endef

$(eval $(call readme_picture_rule,sgu_top,1200))
$(eval $(call readme_picture_rule,sgu_slice,600))

.PHONY: pictures
pictures: $(PICTURES)/sgu_top_routed.png $(PICTURES)/sgu_slice_routed.png

# The top's IR drop map at VDD, from the node voltages of its last sign-off.
$(PICTURES)/sgu_top_ir_VDD.png: $(BUILD)/signoff/sgu_top-$(GRADE)/ir/VDD.voltage.csv scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $< $@ 700 | tee $(@:.png=.log)

pictures: $(PICTURES)/sgu_top_ir_VDD.png
