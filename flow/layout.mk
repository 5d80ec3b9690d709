# -----------------------------------------------------------------------------
# layout.mk : floorplan, power grid, scan and placement of both levels
# -----------------------------------------------------------------------------

# Script of each stage
SCRIPT_floorplan := floorplan
SCRIPT_pdn       := pdn
SCRIPT_scan      := scan_swap
SCRIPT_place     := place

# Constraints: the flow's own set for placement, func for the timing report
FLOW_SDC_sf_bank    := constraints/sf_bank.sdc
FLOW_SDC_sf_slice   := constraints/sf_slice.sdc
REPORT_SDC_sf_bank  := constraints/sf_bank.func.sdc
REPORT_SDC_sf_slice := constraints/sf_slice.func.sdc

# The bank's views that the top reads
BANK_VIEWS         := $(BUILD)/sf_bank/sf_bank.lef $(BUILD)/sf_bank/sf_bank_slow.lib
EXTRA_LEF_sf_slice := $(BUILD)/sf_bank/sf_bank.lef
EXTRA_LIB_sf_slice := $(BUILD)/sf_bank/sf_bank_slow.lib

# Pictures wide enough for a cell row to take a pixel
PICTURE_TOOL           ?= openroad
PICTURE_WIDTH_sf_bank  := 1000
PICTURE_WIDTH_sf_slice := 2400

COMMON_TCL := flow/common/setup.tcl flow/common/scan.tcl flow/common/checks.tcl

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

# $(call stage_inputs,LEVEL,STAGE,PREVIOUS)
stage_inputs = $(COMMON_TCL) flow/$(1)/settings.tcl flow/$(1)/$(SCRIPT_$(2)).tcl \
  $(if $(3),$(BUILD)/$(1)/$(3).sha) $(INPUTS_$(1)_$(2))

# $(call layout_stage,LEVEL,STAGE,PREVIOUS)
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(call stage_inputs,$(1),$(2),$(3)) layout-force
	@$$(call stamp,$(call stage_inputs,$(1),$(2),$(3)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(if $(3),$(BUILD)/$(1)/$(3).odb)
	$$(call layout_run,$(1),$(SCRIPT_$(2)),$(2),SDC_FILE=$(FLOW_SDC_$(1)) EXTRA_LEF="$(EXTRA_LEF_$(1))" EXTRA_LIB="$(EXTRA_LIB_$(1))")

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

# The top's floorplan reads the bank's abstract
$(BUILD)/sf_slice/floorplan.odb: | $(BANK_VIEWS)

# The placement stage also writes the DEF and the netlist
$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb
	@test -f $@

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

# Slow corner, func constraints, ideal clocks and placement parasitics
# $(call timing_report,LEVEL)
define timing_report
REPORT_INPUTS_$(1) := flow/common/setup.tcl flow/common/checks.tcl flow/common/report_timing.tcl \
  $(BUILD)/$(1)/place.sha $(FLOW_SDC_$(1)) $(REPORT_SDC_$(1))

$(BUILD)/$(1)/place_ss.sha: $$(REPORT_INPUTS_$(1)) layout-force
	@$$(call stamp,$$(REPORT_INPUTS_$(1)))

$(BUILD)/$(1)/place_ss_summary.rpt: $(BUILD)/$(1)/place_ss.sha | $(BUILD)/$(1)/place.odb
	BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) STAGE=place CORNER=SS SDC_FILE=$(REPORT_SDC_$(1)) \
	  EXTRA_LIB="$(EXTRA_LIB_$(1))" $(LAYOUT_RUN) flow/common/report_timing.tcl \
	  > $(BUILD)/$(1)/place_ss.log 2>&1 || { tail -30 $(BUILD)/$(1)/place_ss.log; exit 1; }
	@cat $$@

place-$(1): $(BUILD)/$(1)/place_ss_summary.rpt $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v
endef

$(eval $(call timing_report,sf_bank))
$(eval $(call timing_report,sf_slice))

# -----------------------------------------------------------------------------
# Bank views for the top
# -----------------------------------------------------------------------------

# The top reads the bank as a block: its abstract and a slow-corner timing
# view from the placed database, written without the input drivers.
ABSTRACT_INPUTS := $(COMMON_TCL) flow/sf_bank/settings.tcl flow/sf_bank/abstract.tcl \
  $(BUILD)/sf_bank/place.sha $(FLOW_SDC_sf_bank)

$(BUILD)/sf_bank/abstract.sha: $(ABSTRACT_INPUTS) layout-force
	@$(call stamp,$(ABSTRACT_INPUTS))

$(BANK_VIEWS) &: $(BUILD)/sf_bank/abstract.sha | $(BUILD)/sf_bank/place.odb
	$(call layout_run,sf_bank,abstract,abstract,SDC_FILE=$(FLOW_SDC_sf_bank) CORNER=SS ROLE=slow)

.PHONY: abstract-sf_bank
abstract-sf_bank: $(BANK_VIEWS)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# $(call layout_picture,LEVEL)
define layout_picture
$(BUILD)/$(1)/place_cells.png $(BUILD)/$(1)/place_grid.png &: $(BUILD)/$(1)/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< PICTURE_PREFIX=$(BUILD)/$(1)/place PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  EXTRA_LEF="$(EXTRA_LEF_$(1))" $(PICTURE_TOOL) -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(1)/place_cells.png $(BUILD)/$(1)/place_grid.png
endef

$(eval $(call layout_picture,sf_bank))
$(eval $(call layout_picture,sf_slice))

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
