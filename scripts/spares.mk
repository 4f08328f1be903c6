# =============================================================================
# spares.mk
# Spare-cell reach, tables and pictures
# =============================================================================

SPARES := $(BUILD)/spares

# ---- Units and reach --------------------------------------------------------

SPARE_UNITS_sgu_top   := u_core_regs u_apb_regs u_row_walker u_desc_intake u_dealer g_lane[*] g_head[*]
SPARE_UNITS_sgu_slice := u_tracker u_expansion u_run_merge u_value_return u_drain u_status u_work_queue
SPARE_REACH_sgu_top   := 25
SPARE_REACH_sgu_slice := 20

# The widened row register of the next release takes flops in the row walker
# and in the core registers' copy, so each unit and each of the two
# registers needs three groups nearby.
SPARE_RULES_sgu_top   := --groups-near u_row_walker=3 --groups-near u_core_regs=3 \
                         --groups-near u_row_walker.row_number_q=3 --groups-near u_core_regs.error_row_q=3
SPARE_RULES_sgu_slice :=

SPARE_LEFS_sgu_slice := $(CELL_LEFS) $(PICTURE_LEFS_sgu_slice)
SPARE_LEFS_sgu_top   := $(CELL_LEFS) $(PICTURE_LEFS_sgu_top)

spare_reach = python3 scripts/spare_reach.py $(2) --lefs $(CELL_LEFS) --reach $(SPARE_REACH_$(1)) \
              --units $(foreach unit,$(SPARE_UNITS_$(1)),'$(unit)') $(SPARE_RULES_$(1))

.PHONY: spare-reach spare-reach-fault spare-tables spare-pictures

spare-reach: $(call final_file,sgu_slice,def) $(call final_file,sgu_top,def)
	@mkdir -p $(SPARES)
	@status=0; \
	$(call spare_reach,sgu_slice,$(call final_file,sgu_slice,def)) | tee $(SPARES)/sgu_slice_reach.log || status=1; \
	echo; \
	$(call spare_reach,sgu_top,$(call final_file,sgu_top,def)) | tee $(SPARES)/sgu_top_reach.log || status=1; \
	exit $$status

# The check must fail on a copy without one group. The group taken out is
# the one that alone covers the most registers of the slice's units.
SPARE_FAULT_DEF := $(SPARES)/fault/sgu_slice.def

$(SPARE_FAULT_DEF): $(call final_file,sgu_slice,def) scripts/spare_fault.py
	@mkdir -p $(@D)
	@python3 scripts/spare_fault.py $< $@ --lefs $(CELL_LEFS) --reach $(SPARE_REACH_sgu_slice) \
	  --units $(foreach unit,$(SPARE_UNITS_sgu_slice),'$(unit)') || { rm -f $@; exit 1; }

spare-reach-fault: $(SPARE_FAULT_DEF)
	@if $(call spare_reach,sgu_slice,$<) > $(SPARES)/fault/check.log 2>&1; then \
	  echo "the spare reach check passed a slice with a group removed"; exit 1; fi
	@grep -E '^FAIL \S+: .* registers out of reach$$' $(SPARES)/fault/check.log
	@echo "the spare reach check rejects a slice with a group removed"

# ---- Tables -----------------------------------------------------------------

define spare_table_rule
$(SPARES)/$(1)_tables.rst: $(call final_file,$(1),def) scripts/spare_table.py scripts/spare_reach.py
	@mkdir -p $$(@D)
	python3 scripts/spare_table.py $$< --lefs $(SPARE_LEFS_$(1)) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call spare_table_rule,$(level))))

spare-tables: $(foreach level,$(LEVELS),$(SPARES)/$(level)_tables.rst)

# ---- Pictures ---------------------------------------------------------------

# Highlights and labels exist only in the layout viewer, so the picture is
# drawn with the viewer offscreen. The viewer exits with status 0 even after
# a failed script, so its last line and the picture are checked instead.
define spare_picture_rule
$(BUILD)/$(1)/spares.png: $(call final_file,$(1),def) flow/spare_picture.tcl
	@rm -f $$@
	DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_WIDTH=$(2) MACRO_LEFS="$(PICTURE_LEFS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/spare_picture.tcl > $(BUILD)/$(1)/spares_picture.log 2>&1
	@grep '^spare groups marked' $(BUILD)/$(1)/spares_picture.log && test -s $$@ \
	  || { tail -n 20 $(BUILD)/$(1)/spares_picture.log; rm -f $$@; exit 1; }
endef

$(eval $(call spare_picture_rule,sgu_top,1600))
$(eval $(call spare_picture_rule,sgu_slice,800))

spare-pictures: $(BUILD)/sgu_top/spares.png $(BUILD)/sgu_slice/spares.png

# ---- Metal revision ---------------------------------------------------------

.PHONY: revision-pairs revision-pairs-fault

revision-pairs: $(call final_file,sgu_top,def)
	@mkdir -p $(SPARES)
	@python3 scripts/revision_pairs.py $< | tee $(SPARES)/revision_pairs.log; exit $${PIPESTATUS[0]}

# A copy with bit 3's high tie moved 10 um to the east must fail.
REVISION_FAULT_DEF := $(SPARES)/fault/sgu_top_revision.def

$(REVISION_FAULT_DEF): $(call final_file,sgu_top,def)
	@mkdir -p $(@D)
	@awk '$$1 == "-" && $$2 ~ /u_metal_rev\.g_bit\\\[3\\\]\.u_high$$/ { moved = 1; \
	       for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break } } \
	     { print } END { exit !moved }' $< > $@ \
	  || { echo "no tie cell of bit 3 to move"; rm -f $@; exit 1; }

revision-pairs-fault: $(REVISION_FAULT_DEF)
	@if python3 scripts/revision_pairs.py $< > $(SPARES)/fault/revision.log 2>&1; then \
	  echo "the revision pair check passed a tie moved away"; exit 1; fi
	@grep '^FAIL bit 3:' $(SPARES)/fault/revision.log
	@echo "the revision pair check rejects a tie moved away"
