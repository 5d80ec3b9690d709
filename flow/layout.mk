# -----------------------------------------------------------------------------
# layout.mk : layout of both levels, floorplan to GDS and views
# -----------------------------------------------------------------------------

# Script of each stage
SCRIPT_floorplan := floorplan
SCRIPT_pdn       := pdn
SCRIPT_scan      := scan_swap
SCRIPT_place     := place
SCRIPT_cts       := cts
SCRIPT_route     := route
SCRIPT_repair    := repair
SCRIPT_final     := finish

# Constraints: the flow's own set for placement, func for the timing report
FLOW_SDC_sf_bank    := constraints/sf_bank.sdc
FLOW_SDC_sf_slice   := constraints/sf_slice.sdc
REPORT_SDC_sf_bank  := constraints/sf_bank.func.sdc
REPORT_SDC_sf_slice := constraints/sf_slice.func.sdc

# The bank's views that the top reads: the abstract, and a timing view for
# each corner. Stages that repair hold read the slow and fast views together.
BANK_VIEWS            := $(BUILD)/sf_bank/sf_bank.lef $(BUILD)/sf_bank/sf_bank_slow.lib \
                         $(BUILD)/sf_bank/sf_bank_typical.lib $(BUILD)/sf_bank/sf_bank_fast.lib
EXTRA_LEF_sf_slice    := $(BUILD)/sf_bank/sf_bank.lef
EXTRA_LIB_sf_slice    := $(BUILD)/sf_bank/sf_bank_slow.lib
EXTRA_LIB_sf_slice_SS := $(BUILD)/sf_bank/sf_bank_slow.lib
EXTRA_LIB_sf_slice_FF := $(BUILD)/sf_bank/sf_bank_fast.lib
CORNER_LIB_sf_slice   := SS $(BUILD)/sf_bank/sf_bank_slow.lib FF $(BUILD)/sf_bank/sf_bank_fast.lib

# Pictures wide enough for a cell row to take a pixel
PICTURE_TOOL           ?= openroad
PICTURE_WIDTH_sf_bank  := 1000
PICTURE_WIDTH_sf_slice := 2400

COMMON_TCL := flow/common/setup.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/power.tcl

# Corners of the routed levels' timing reports
REPORT_CORNERS := SS FF

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds a digest of its inputs' contents and is rewritten only when
# that digest changes. Each stage waits on its own stamp, so it reruns on new
# content and never on a newer date alone. The stamp of the stage before is
# one of the inputs, so a change runs on down. Every run is given THREADS
# threads. The placed DEF came out the same at 4 and 8, so the count is no
# input.
# $(call stamp,FILES)
stamp = mkdir -p $(@D) && \
  sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: layout-force
layout-force:

# $(call layout_run,LEVEL,SCRIPT,LOG,VARIABLES)
layout_run = BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(4) \
  $(LAYOUT_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 || \
  { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

INPUTS_sf_bank_floorplan  := $(BUILD)/sf_bank/synth.v
INPUTS_sf_slice_floorplan := $(BUILD)/sf_slice/synth.v $(BUILD)/sf_bank/abstract.sha
INPUTS_sf_bank_place      := $(FLOW_SDC_sf_bank)
INPUTS_sf_slice_place     := $(FLOW_SDC_sf_slice)
INPUTS_sf_bank_cts        := $(FLOW_SDC_sf_bank) flow/common/clock.tcl
INPUTS_sf_slice_cts       := $(FLOW_SDC_sf_slice) flow/common/clock.tcl
INPUTS_sf_bank_route      := $(FLOW_SDC_sf_bank) tools/tools.mk
INPUTS_sf_slice_route     := $(FLOW_SDC_sf_slice) tools/tools.mk

# $(call stage_inputs,LEVEL,STAGE,PREVIOUS)
stage_inputs = $(COMMON_TCL) flow/$(1)/settings.tcl flow/$(1)/$(SCRIPT_$(2)).tcl \
  $(if $(3),$(BUILD)/$(1)/$(3).sha) $(INPUTS_$(1)_$(2))

# $(call layout_stage,LEVEL,STAGE,PREVIOUS)
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(call stage_inputs,$(1),$(2),$(3)) layout-force
	@$$(call stamp,$(call stage_inputs,$(1),$(2),$(3)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(if $(3),$(BUILD)/$(1)/$(3).odb)
	$$(call layout_run,$(1),$(SCRIPT_$(2)),$(2),SDC_FILE=$(FLOW_SDC_$(1)) EXTRA_LEF="$(EXTRA_LEF_$(1))" \
	  EXTRA_LIB="$(EXTRA_LIB_$(1))" CORNER_LIB="$(CORNER_LIB_$(1))")

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call layout_stage,sf_bank,floorplan,))
$(eval $(call layout_stage,sf_bank,pdn,floorplan))
$(eval $(call layout_stage,sf_bank,scan,pdn))
$(eval $(call layout_stage,sf_bank,place,scan))
$(eval $(call layout_stage,sf_slice,floorplan,))
$(eval $(call layout_stage,sf_slice,pdn,floorplan))
$(eval $(call layout_stage,sf_slice,scan,pdn))
$(eval $(call layout_stage,sf_slice,place,scan))
$(eval $(call layout_stage,sf_bank,cts,place))
$(eval $(call layout_stage,sf_bank,route,cts))
$(eval $(call layout_stage,sf_bank,final,route))
$(eval $(call layout_stage,sf_slice,cts,place))
$(eval $(call layout_stage,sf_slice,route,cts))
$(eval $(call layout_stage,sf_slice,repair,route))
$(eval $(call layout_stage,sf_slice,final,repair))

# The top's floorplan reads the bank's abstract, and its timing the views
$(BUILD)/sf_slice/floorplan.odb: | $(BANK_VIEWS)

# Stages also write a DEF, the last one the netlist and the parasitics
$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb
	@test -f $@
$(BUILD)/%/cts.def: $(BUILD)/%/cts.odb
	@test -f $@
$(BUILD)/%/route.def: $(BUILD)/%/route.odb
	@test -f $@
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# Func constraints at one corner, in a session of its own: ideal clocks and
# placement parasitics after placement, the extracted design at the end
EXTRA_LIB_sf_bank_SS :=
EXTRA_LIB_sf_bank_FF :=

# $(call timing_report,LEVEL,STAGE,CORNER)
define timing_report
$(eval report := $(BUILD)/$(1)/$(2)_$(shell echo $(3) | tr A-Z a-z))
REPORT_INPUTS_$(1)_$(2)_$(3) := flow/common/setup.tcl flow/common/checks.tcl flow/common/report_timing.tcl \
  $(BUILD)/$(1)/$(2).sha $(FLOW_SDC_$(1)) $(REPORT_SDC_$(1)) $(EXTRA_LIB_$(1)_$(3))

$(report).sha: $$(REPORT_INPUTS_$(1)_$(2)_$(3)) layout-force
	@$$(call stamp,$$(REPORT_INPUTS_$(1)_$(2)_$(3)))

$(report)_summary.rpt: $(report).sha | $(BUILD)/$(1)/$(2).odb
	BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) STAGE=$(2) CORNER=$(3) SDC_FILE=$(REPORT_SDC_$(1)) \
	  EXTRA_LIB="$(EXTRA_LIB_$(1)_$(3))" $(LAYOUT_RUN) flow/common/report_timing.tcl \
	  > $(report).log 2>&1 || { tail -30 $(report).log; exit 1; }
	@cat $$@
endef

$(foreach level,sf_bank sf_slice,$(eval $(call timing_report,$(level),place,SS)))
$(foreach level,sf_bank sf_slice,$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_report,$(level),final,$(corner)))))

place-sf_bank: $(BUILD)/sf_bank/place_ss_summary.rpt $(BUILD)/sf_bank/place.def $(BUILD)/sf_bank/place.v
place-sf_slice: $(BUILD)/sf_slice/place_ss_summary.rpt $(BUILD)/sf_slice/place.def $(BUILD)/sf_slice/place.v

# -----------------------------------------------------------------------------
# Bank views for the top
# -----------------------------------------------------------------------------

# The top reads the bank as a block: its abstract and a timing view for
# each corner from the routed and extracted bank, written without the input
# drivers, one corner a session.
ABSTRACT_INPUTS := $(COMMON_TCL) flow/sf_bank/settings.tcl flow/sf_bank/abstract.tcl \
  $(BUILD)/sf_bank/final.sha $(FLOW_SDC_sf_bank)

$(BUILD)/sf_bank/abstract.sha: $(ABSTRACT_INPUTS) layout-force
	@$(call stamp,$(ABSTRACT_INPUTS))

$(BUILD)/sf_bank/sf_bank.lef $(BUILD)/sf_bank/sf_bank_slow.lib &: $(BUILD)/sf_bank/abstract.sha | $(BUILD)/sf_bank/final.spef
	$(call layout_run,sf_bank,abstract,abstract_slow,SDC_FILE=$(FLOW_SDC_sf_bank) CORNER=SS ROLE=slow)

$(BUILD)/sf_bank/sf_bank_typical.lib: $(BUILD)/sf_bank/abstract.sha | $(BUILD)/sf_bank/final.spef
	$(call layout_run,sf_bank,abstract,abstract_typical,SDC_FILE=$(FLOW_SDC_sf_bank) CORNER=TT ROLE=typical)

$(BUILD)/sf_bank/sf_bank_fast.lib: $(BUILD)/sf_bank/abstract.sha | $(BUILD)/sf_bank/final.spef
	$(call layout_run,sf_bank,abstract,abstract_fast,SDC_FILE=$(FLOW_SDC_sf_bank) CORNER=FF ROLE=fast)

.PHONY: abstract-sf_bank
abstract-sf_bank: $(BANK_VIEWS)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# Streamed with the platform's layer map. The kit's SRAMs have no layout and
# stay empty cells. The top takes the bank's own GDS in place of its
# abstract.
PYTHON_EXE   ?= python3
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_GDS      := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEF      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x64.lef \
                $(KIT_DIR)/lef/fakeregfile_128x64.lef
EMPTY_CELLS  := fakeram_256x64 fakeregfile_128x64
EXTRA_GDS_sf_slice := $(BUILD)/sf_bank/final.gds
GDS_STAMP_sf_slice := $(BUILD)/sf_bank/gds.sha

# $(call layout_gds,LEVEL)
define layout_gds
GDS_INPUTS_$(1) := flow/common/gds.py $(BUILD)/$(1)/final.sha $(GDS_STAMP_$(1))

$(BUILD)/$(1)/gds.sha: $$(GDS_INPUTS_$(1)) layout-force
	@$$(call stamp,$$(GDS_INPUTS_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha | $(BUILD)/$(1)/final.def $(EXTRA_GDS_$(1))
	$(PYTHON_EXE) flow/common/gds.py --def $(BUILD)/$(1)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEF) $(EXTRA_LEF_$(1)) --gds $(KIT_GDS) $(EXTRA_GDS_$(1)) --allow-empty $(EMPTY_CELLS) \
	  --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final.gds
endef

$(eval $(call layout_gds,sf_bank))
$(eval $(call layout_gds,sf_slice))

# -----------------------------------------------------------------------------
# Routed levels
# -----------------------------------------------------------------------------

# Everything that sign-off reads of a level: layout, netlist, GDS and the
# reports at both corners, and for the bank the views that the top reads
route-sf_bank: $(BUILD)/sf_bank/final.def $(BUILD)/sf_bank/final.v $(BUILD)/sf_bank/final.gds \
  $(foreach corner,$(REPORT_CORNERS),$(BUILD)/sf_bank/final_$(shell echo $(corner) | tr A-Z a-z)_summary.rpt) \
  $(BANK_VIEWS)
route-sf_slice: $(BUILD)/sf_slice/final.def $(BUILD)/sf_slice/final.v $(BUILD)/sf_slice/final.gds \
  $(foreach corner,$(REPORT_CORNERS),$(BUILD)/sf_slice/final_$(shell echo $(corner) | tr A-Z a-z)_summary.rpt)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# $(call layout_picture,LEVEL,STAGE)
define layout_picture
$(BUILD)/$(1)/$(2)_cells.png $(BUILD)/$(1)/$(2)_grid.png &: $(BUILD)/$(1)/$(2).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< PICTURE_PREFIX=$(BUILD)/$(1)/$(2) PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  EXTRA_LEF="$(EXTRA_LEF_$(1))" $(PICTURE_TOOL) -exit flow/common/picture.tcl > $(BUILD)/$(1)/$(2)_picture.log 2>&1

.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(1)/$(2)_cells.png $(BUILD)/$(1)/$(2)_grid.png
endef

$(foreach level,sf_bank sf_slice,$(foreach stage,place final,$(eval $(call layout_picture,$(level),$(stage)))))

# The README's picture of each level and the floorplan document's picture
# of the top's grid, from the final layouts
DOC_PICTURES := doc/images/sf_bank.png doc/images/sf_slice.png doc/images/sf_slice_grid.png

.PHONY: doc-pictures
doc-pictures: $(DOC_PICTURES)

doc/images/sf_slice_grid.png: $(BUILD)/sf_slice/final_grid.png
	magick $< -resize 600x -colors 64 $@

doc/images/%.png: $(BUILD)/%/final_cells.png
	magick $< -resize 480x -colors 64 $@

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-sf_slice check-floorplan-fails

check-floorplan: $(BUILD)/sf_bank/place.def
	$(CHECK_FLOORPLAN) --level sf_bank --def $< --settings flow/sf_bank/settings.tcl

check-floorplan-sf_slice: $(BUILD)/sf_slice/place.def
	$(CHECK_FLOORPLAN) --level sf_slice --def $< --settings flow/sf_slice/settings.tcl \
	  --lef $(EXTRA_LEF_sf_slice)

# The bad placement must fail, with a fault of each kind reported
check-floorplan-fails:
	@mkdir -p $(BUILD)
	! $(CHECK_FLOORPLAN) --level sf_bank --def tests/cases/floorplan_bad_bank.def \
	  --settings flow/sf_bank/settings.tcl > $(BUILD)/check_floorplan_fails.log 2>&1
	@cat $(BUILD)/check_floorplan_fails.log
	@for fault in utilization keep-out pin-side orientation chain layer; do \
	  grep -q "FAIL $$fault" $(BUILD)/check_floorplan_fails.log || \
	    { echo "bad placement not caught: $$fault"; exit 1; }; \
	done
