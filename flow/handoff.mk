# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# -----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_MODES   := func shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_RAILS   := VDD VSS

ROLE_SS := slow
ROLE_TT := typical
ROLE_FF := fast

# VDD at SS, the corner of sign-off's drop analysis
IR_SUPPLY_V           := 0.63
IR_MAP_WIDTH_sf_bank  := 600
IR_MAP_WIDTH_sf_slice := 800

# Where 'make signoff' leaves its runs
SIGNOFF_RUNS := $(BUILD)/signoff

# The sign-off helper that both levels' SDC source for the port budgets
SDC_HELPER := /opt/signoff/sdc.tcl

CHECK_PINS := python3 scripts/check_pins.py
HANDOFF    := python3 scripts/handoff.py

# -----------------------------------------------------------------------------
# Slice abstract
# -----------------------------------------------------------------------------

SLICE_ABSTRACT_INPUTS := flow/common/setup.tcl flow/sf_slice/settings.tcl flow/sf_slice/abstract.tcl \
  $(BUILD)/sf_slice/final.sha

$(BUILD)/sf_slice/abstract.sha: $(SLICE_ABSTRACT_INPUTS) layout-force
	@$(call stamp,$(SLICE_ABSTRACT_INPUTS))

$(BUILD)/sf_slice/sf_slice.lef: $(BUILD)/sf_slice/abstract.sha | $(BUILD)/sf_slice/final.odb
	rm -f $@
	$(call layout_run,sf_slice,abstract,abstract)

.PHONY: abstract-sf_slice
abstract-sf_slice: $(BUILD)/sf_slice/sf_slice.lef

# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------

# One view a corner and mode, each in a session of its own, from the routed
# level, sign-off's parasitics and the mode's constraints. The slice's views
# time the banks by the bank's view of the same corner and mode. These are
# the hand-off's views only: the bank's views that the top's layout and
# sign-off read stay those of layout.mk.
VIEWS_DIR     := $(BUILD)/views
VIEW_SETTINGS := tools/view_session.tcl
VIEW_SCRIPTS  := flow/common/setup.tcl flow/common/checks.tcl flow/common/views.tcl $(VIEW_SETTINGS)

# $(call view_name,LEVEL,CORNER,MODE)
view_name = $(1)_$(ROLE_$(2))_$(3)
view_file = $(VIEWS_DIR)/$(1)/$(call view_name,$(1),$(2),$(3)).lib

VIEW_BLOCKS_sf_bank  =
VIEW_BLOCKS_sf_slice = $(call view_file,sf_bank,$(1),$(2))

# $(call level_view,LEVEL,CORNER,MODE)
define level_view
$(call view_file,$(1),$(2),$(3)): $(VIEW_SCRIPTS) constraints/$(1).sdc constraints/$(1).$(3).sdc \
  $(BUILD)/$(1)/final.sha $(SIGNOFF_RUNS)/$(1)/parasitics/$(2).spef $(call VIEW_BLOCKS_$(1),$(2),$(3)) \
  | $(BUILD)/$(1)/final.odb $(HANDOFF_DIR)/$(1)/reports/signoff_run.txt
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/$(call view_name,$(1),$(2),$(3)).log $$(@D)/$(call view_name,$(1),$(2),$(3))_sdc.log
	BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) CORNER=$(2) LIBRARY=$(call view_name,$(1),$(2),$(3)) \
	  BLOCK_LIBS="$(call VIEW_BLOCKS_$(1),$(2),$(3))" SPEF_FILE=$(SIGNOFF_RUNS)/$(1)/parasitics/$(2).spef \
	  SDC_FILE=constraints/$(1).$(3).sdc TIMER_SETTINGS=$(VIEW_SETTINGS) VIEW_DIR=$$(@D) \
	  $(LAYOUT_RUN) flow/common/views.tcl \
	  > $$(@D)/$(call view_name,$(1),$(2),$(3)).log 2>&1 || \
	  { tail -30 $$(@D)/$(call view_name,$(1),$(2),$(3)).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call level_view,$(level),$(corner),$(mode))))))

VIEWS_sf_bank  := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call view_file,sf_bank,$(corner),$(mode))))
VIEWS_sf_slice := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call view_file,sf_slice,$(corner),$(mode))))

.PHONY: views-sf_bank views-sf_slice
views-sf_bank: $(VIEWS_sf_bank)
views-sf_slice: $(VIEWS_sf_slice)

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------

# A few port paths of each level, timed by the open timer from the routed
# layout, sign-off's parasitics and the mode's constraints without input
# drivers, against the arcs of the view of the same corner and mode
VIEW_CHECK_DIR     := $(VIEWS_DIR)/check
VIEW_CHECK_CORNERS := SS TT FF
VIEW_CHECK_MODES   := func shift mbist
TIMER_RUN          := openroad -exit -no_init -no_splash
CHECK_VIEWS        := python3 scripts/check_views.py

VIEW_INPUTS_sf_bank_func    := req_valid snp_credit
VIEW_OUTPUTS_sf_bank_func   := snp_valid rel_valid
VIEW_INPUTS_sf_bank_shift   := scan_in[0]
VIEW_OUTPUTS_sf_bank_shift  := scan_out[0]
VIEW_INPUTS_sf_bank_mbist   := bist_write
VIEW_OUTPUTS_sf_bank_mbist  := bist_fail[0]
VIEW_INPUTS_sf_slice_func   := req_in_valid birsp_valid[0]
VIEW_OUTPUTS_sf_slice_func  := req_out_valid bisnp_valid[0]
VIEW_INPUTS_sf_slice_shift  := scan_in[0]
VIEW_OUTPUTS_sf_slice_shift := scan_out[0]

# The slice's mbist views hold the func views' arcs, so its mbist check takes
# the ports of the MBIST itself: the start bit through APB and the done
# interrupt, both on pclk
VIEW_INPUTS_sf_slice_mbist  := apb_pwdata[0]
VIEW_OUTPUTS_sf_slice_mbist := irq
VIEW_CLOCK_sf_slice_mbist   := pclk

# $(call view_clock,LEVEL,MODE)
view_clock = $(or $(VIEW_CLOCK_$(1)_$(2)),clk)

VIEW_BLOCK_LEFS_sf_bank  :=
VIEW_BLOCK_LEFS_sf_slice := $(BUILD)/sf_bank/sf_bank.lef

# A view's delay arcs carry no derate: the level above derates them as it
# does its own cells. Its check arcs hold the level's own derates. Both
# levels' constraints take 5% on late and on early delays, so the view's
# late and early clock-to-output are scaled by 1.05 and 0.95, and its setup
# and hold are compared as they stand.
VIEW_LATE_DERATE  := 1.05
VIEW_EARLY_DERATE := 0.95

# $(call view_paths,LEVEL,MODE,CORNER)
define view_paths
$(eval paths := $(VIEW_CHECK_DIR)/$(1)_$(2)_$(3))
VIEW_PATH_FILES_$(1) += $(paths).tsv

$(paths).tsv: flow/common/setup.tcl flow/common/port_timing.tcl constraints/$(1).sdc constraints/$(1).$(2).sdc \
  $(BUILD)/$(1)/final.def $(SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef $(call VIEW_BLOCKS_$(1),$(3),$(2)) \
  $(VIEW_BLOCK_LEFS_$(1))
	@mkdir -p $$(@D)
	rm -f $$@ $(paths).log
	BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LEVEL=$(1) MODE=$(2) CORNER=$(3) CLOCK=$(call view_clock,$(1),$(2)) \
	  BLOCK_LEFS="$(VIEW_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(call VIEW_BLOCKS_$(1),$(3),$(2))" \
	  DEF_FILE=$(BUILD)/$(1)/final.def SPEF_FILE=$(SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef \
	  SDC_FILE=constraints/$(1).$(2).sdc INPUTS="$(VIEW_INPUTS_$(1)_$(2))" OUTPUTS="$(VIEW_OUTPUTS_$(1)_$(2))" \
	  OUT_FILE=$$@ $(TIMER_RUN) flow/common/port_timing.tcl > $(paths).log 2>&1 || \
	  { tail -30 $(paths).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(eval $(call view_paths,$(level),$(mode),$(corner))))))

# $(call view_arguments,LEVEL,DIRECTORY): each checked view, by mode and corner
view_arguments = $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  --view $(mode)/$(corner)=$(2)/$(call view_name,$(1),$(corner),$(mode)).lib))

# $(call view_check,LEVEL): the report is kept when paths fall outside the
# bound, so that the hand-off carries it, and check-views fails on it. A
# check that cannot compare leaves no report.
define view_check
$(VIEW_CHECK_DIR)/$(1).txt: scripts/check_views.py $(VIEW_PATH_FILES_$(1)) \
  $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_file,$(1),$(corner),$(mode))))
	$(CHECK_VIEWS) --cell $(1) $(call view_arguments,$(1),$(VIEWS_DIR)/$(1)) \
	  $(addprefix --reference ,$(VIEW_PATH_FILES_$(1))) --late-derate $(VIEW_LATE_DERATE) \
	  --early-derate $(VIEW_EARLY_DERATE) > $$@.new || \
	  grep -qE '^FAIL $(1): [0-9]+ of [0-9]+ paths outside the bound$$$$' $$@.new || \
	  { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call view_check,$(level))))

VIEW_REPORTS := $(foreach level,$(LEVELS),$(VIEW_CHECK_DIR)/$(level).txt)

.PHONY: check-views view-reports
view-reports: $(VIEW_REPORTS)

check-views: $(VIEW_REPORTS)
	@failed=0; for report in $^; do \
	  grep -qE '^PASS [a-z_]+: [0-9]+ paths within the bound$$' $$report || { tail -n 1 $$report; failed=1; }; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Port paths in full
# -----------------------------------------------------------------------------

# The input paths of one checked view in full: in the view writer's session
# with the router's timer settings and with its defaults, and in the check's
# session, compared pin by pin. It reads the present files and builds none.
PATHS_LEVEL  ?= sf_slice
PATHS_MODE   ?= func
PATHS_CORNER ?= SS
PATHS_DIR    := $(VIEWS_DIR)/paths
PATHS_NAME    = $(PATHS_LEVEL)_$(PATHS_MODE)_$(PATHS_CORNER)

# $(call port_paths,SESSION,TIMER_SETTINGS,TOOL,NAME)
port_paths = BUILD_DIR=$(BUILD)/$(PATHS_LEVEL) THREADS=$(THREADS) CORNER=$(PATHS_CORNER) SESSION=$(1) \
  TIMER_SETTINGS=$(2) CLOCK=$(call view_clock,$(PATHS_LEVEL),$(PATHS_MODE)) \
  BLOCK_LEFS="$(VIEW_BLOCK_LEFS_$(PATHS_LEVEL))" \
  BLOCK_LIBS="$(call VIEW_BLOCKS_$(PATHS_LEVEL),$(PATHS_CORNER),$(PATHS_MODE))" \
  DEF_FILE=$(BUILD)/$(PATHS_LEVEL)/final.def SPEF_FILE=$(SIGNOFF_RUNS)/$(PATHS_LEVEL)/parasitics/$(PATHS_CORNER).spef \
  SDC_FILE=constraints/$(PATHS_LEVEL).$(PATHS_MODE).sdc INPUTS="$(VIEW_INPUTS_$(PATHS_LEVEL)_$(PATHS_MODE))" \
  OUT_FILE=$(PATHS_DIR)/$(PATHS_NAME)_$(4).rpt $(3) flow/common/port_paths.tcl \
  > $(PATHS_DIR)/$(PATHS_NAME)_$(4).log 2>&1 || { tail -30 $(PATHS_DIR)/$(PATHS_NAME)_$(4).log; exit 1; }

.PHONY: view-paths
view-paths:
	@mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/$(PATHS_NAME)_*
	$(call port_paths,view,$(VIEW_SETTINGS),$(LAYOUT_RUN),view)
	$(call port_paths,view,,$(LAYOUT_RUN),router_defaults)
	$(call port_paths,check,,$(TIMER_RUN),check)
	python3 scripts/compare_paths.py --names view check $(PATHS_DIR)/$(PATHS_NAME)_view.rpt \
	  $(PATHS_DIR)/$(PATHS_NAME)_check.rpt > $(PATHS_DIR)/$(PATHS_NAME)_view_check.txt
	python3 scripts/compare_paths.py --names router_defaults check $(PATHS_DIR)/$(PATHS_NAME)_router_defaults.rpt \
	  $(PATHS_DIR)/$(PATHS_NAME)_check.rpt > $(PATHS_DIR)/$(PATHS_NAME)_router_defaults_check.txt
	@grep -E '^(===|figure|first)' $(PATHS_DIR)/$(PATHS_NAME)_view_check.txt \
	  $(PATHS_DIR)/$(PATHS_NAME)_router_defaults_check.txt

# -----------------------------------------------------------------------------
# LVS netlists
# -----------------------------------------------------------------------------

# $(call lvs_netlist,LEVEL)
define lvs_netlist
LVS_INPUTS_$(1) := flow/common/setup.tcl flow/common/handoff.tcl $(BUILD)/$(1)/final.sha

$(BUILD)/$(1)/lvs.sha: $$(LVS_INPUTS_$(1)) layout-force
	@$$(call stamp,$$(LVS_INPUTS_$(1)))

$(BUILD)/$(1)/final_lvs.v: $(BUILD)/$(1)/lvs.sha | $(BUILD)/$(1)/final.odb
	rm -f $$@
	BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) NETLIST_FILE=$$@ $(LAYOUT_RUN) flow/common/handoff.tcl \
	  > $(BUILD)/$(1)/lvs_netlist.log 2>&1 || { tail -30 $(BUILD)/$(1)/lvs_netlist.log; rm -f $$@; exit 1; }

.PHONY: lvs-netlist-$(1)
lvs-netlist-$(1): $(BUILD)/$(1)/final_lvs.v
endef

$(foreach level,$(LEVELS),$(eval $(call lvs_netlist,$(level))))

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

# Parasitics, timing reports and drop maps come from the last whole
# sign-off run of each level, which 'make signoff' makes and the hand-off
# never starts.
$(SIGNOFF_RUNS)/%:
	@echo "handoff: $@ is missing. The hand-off takes the parasitics and reports of a whole sign-off run of" \
	  "each level: run 'make signoff' first." >&2
	@exit 1

# The run must have passed on the files that are handed off now. Every
# input that the run lists is compared, on each call.
# $(call signoff_record,LEVEL)
define signoff_record
$(HANDOFF_DIR)/$(1)/reports/signoff_run.txt: $(SIGNOFF_RUNS)/$(1)/report.json FORCE \
  | $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(if $(filter sf_slice,$(1)),$(BANK_VIEWS))
	@mkdir -p $$(@D)
	$(HANDOFF) run --report $(SIGNOFF_RUNS)/$(1)/report.json --build $(BUILD) --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_record,$(level))))

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# Each file of the hand-off, with the make target that made it and its
# source, for the manifest
HANDOFF_FILES   :=
HANDOFF_ENTRIES :=

# $(call handoff_copy,DESTINATION,SOURCE,TARGET,AFTER)
define handoff_copy
HANDOFF_FILES   += $(1)
HANDOFF_ENTRIES += $(1)|$(3)|$(2)

$(1): $(2) | $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The constraints source sign-off's helper for the port budgets, so each
# mode is also handed off as sign-off resolved it at each corner, with the
# reference register of every port delay written out
# $(call handoff_level,LEVEL)
define handoff_level
$(eval level_dir := $(HANDOFF_DIR)/$(1))
$(eval after_run := $(level_dir)/reports/signoff_run.txt)

$(call handoff_copy,$(level_dir)/gds/$(1).gds,$(BUILD)/$(1)/final.gds,gds-$(1))
$(call handoff_copy,$(level_dir)/lef/$(1).lef,$(BUILD)/$(1)/$(1).lef,abstract-$(1))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(call handoff_copy,$(level_dir)/lib/$(call view_name,$(1),$(corner),$(mode)).lib,$(call view_file,$(1),$(corner),$(mode)),views-$(1))))
$(call handoff_copy,$(level_dir)/reports/view_check.txt,$(VIEW_CHECK_DIR)/$(1).txt,view-reports)
$(call handoff_copy,$(level_dir)/netlist/$(1).v,$(BUILD)/$(1)/final.v,final-$(1))
$(call handoff_copy,$(level_dir)/netlist/$(1)_lvs.v,$(BUILD)/$(1)/final_lvs.v,lvs-netlist-$(1))
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(level_dir)/spef/$(1)_$(corner).spef,$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef,signoff,$(after_run)))
$(foreach file,constraints/$(1).sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc),
$(call handoff_copy,$(level_dir)/sdc/$(notdir $(file)),$(file),source))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(level_dir)/sdc/resolved/$(1).$(mode).$(corner).sdc,$(SIGNOFF_RUNS)/$(1)/timing/$(mode)/$(corner)/effective.sdc,signoff,$(after_run))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,
$(call handoff_copy,$(level_dir)/reports/timing/$(mode)_$(corner)_$(check).rpt,$(SIGNOFF_RUNS)/$(1)/timing/$(mode)/$(corner)/$(check).rpt,signoff,$(after_run)))))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# $(call handoff_reports,LEVEL)
define handoff_reports
$(eval level_dir := $(HANDOFF_DIR)/$(1))
$(eval level_report := $(SIGNOFF_RUNS)/$(1)/report.json)
HANDOFF_FILES   += $(level_dir)/reports/signoff_run.txt
HANDOFF_ENTRIES += $(level_dir)/reports/signoff_run.txt|handoff|$(level_report)
HANDOFF_FILES   += $(level_dir)/reports/timing_summary.txt
HANDOFF_ENTRIES += $(level_dir)/reports/timing_summary.txt|handoff|$(level_report)
HANDOFF_FILES   += $(level_dir)/reports/ir_summary.txt
HANDOFF_ENTRIES += $(level_dir)/reports/ir_summary.txt|handoff|$(level_report)
HANDOFF_FILES   += $(level_dir)/reports/pin_check.txt
HANDOFF_ENTRIES += $(level_dir)/reports/pin_check.txt|handoff|$(level_dir)
HANDOFF_FILES   += $(level_dir)/reports/sdc_sources.txt
HANDOFF_ENTRIES += $(level_dir)/reports/sdc_sources.txt|handoff|$(level_dir)/sdc
HANDOFF_FILES   += $(level_dir)/reports/gds_cells.txt
HANDOFF_ENTRIES += $(level_dir)/reports/gds_cells.txt|handoff|$(level_dir)/gds/$(1).gds

$(level_dir)/reports/timing_summary.txt: $(level_report) | $(level_dir)/reports/signoff_run.txt
	$(HANDOFF) timing --report $(level_report) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $$@

$(level_dir)/reports/ir_summary.txt: $(level_report) | $(level_dir)/reports/signoff_run.txt
	$(HANDOFF) ir --report $(level_report) --rails $(HANDOFF_RAILS) --out $$@

$(foreach rail,$(HANDOFF_RAILS),
HANDOFF_FILES   += $(level_dir)/reports/ir/$(1)_ir_$(rail).png
HANDOFF_ENTRIES += $(level_dir)/reports/ir/$(1)_ir_$(rail).png|handoff|$(SIGNOFF_RUNS)/$(1)/ir/$(rail).voltage.csv

$(level_dir)/reports/ir/$(1)_ir_$(rail).png: $(SIGNOFF_RUNS)/$(1)/ir/$(rail).voltage.csv scripts/ir_map.py \
  | $(level_dir)/reports/signoff_run.txt
	@mkdir -p $$(@D)
	python3 scripts/ir_map.py --level $(1) --rail $(rail) --supply $(IR_SUPPLY_V) \
	  --width $(IR_MAP_WIDTH_$(1)) --csv $$< --out $$@
)

# LEF pins against every Liberty and both netlists, on the copies
$(level_dir)/reports/pin_check.txt: scripts/check_pins.py $(level_dir)/lef/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(level_dir)/lib/$(call view_name,$(1),$(corner),$(mode)).lib)) \
  $(level_dir)/netlist/$(1).v $(level_dir)/netlist/$(1)_lvs.v
	$(CHECK_PINS) --cell $(1) --lef $(level_dir)/lef/$(1).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  --liberty $(level_dir)/lib/$(call view_name,$(1),$(corner),$(mode)).lib)) \
	  --netlist $(level_dir)/netlist/$(1).v --power-netlist $(level_dir)/netlist/$(1)_lvs.v > $$@.new || \
	  { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@

$(level_dir)/reports/sdc_sources.txt: scripts/handoff.py \
  $(level_dir)/sdc/$(1).sdc $(foreach mode,$(HANDOFF_MODES),$(level_dir)/sdc/$(1).$(mode).sdc)
	$(HANDOFF) sdc --files $$(filter %.sdc,$$^) --outside $(SDC_HELPER) --out $$@

$(level_dir)/reports/gds_cells.txt: scripts/handoff.py $(level_dir)/gds/$(1).gds
	$(PYTHON_EXE) scripts/handoff.py gds --gds $(level_dir)/gds/$(1).gds --top $(1) \
	  --allow-empty $(EMPTY_CELLS) --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_reports,$(level))))

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

define HANDOFF_NOTES_HEAD
Haskovo-SF hand-off of sf_bank and sf_slice

Made by 'make handoff' from the routed databases that 'make' leaves (build/LEVEL/final.odb and the
files written with it) and from the last whole sign-off run of each level (build/signoff/LEVEL).
Parasitics, timing reports and drop maps are that run's, and the Liberty views are written from its
parasitics, so the hand-off needs 'make signoff' on the same layout: it stops when a run is missing,
did not pass, or read other files than those handed off.
endef

define HANDOFF_NOTES_VIEWS
Views

GDS: LEVEL.gds from the layout flow's stream. sf_slice.gds holds the slice, the banks' layout and the
cells' layouts; sf_bank.gds is the bank alone. The kit's SRAMs fakeram_256x64 (in the bank) and
fakeregfile_128x64 (in the slice) have no layout and stay empty cells, abstract by their kit LEF and
Liberty (see GDS cells above).

LEF: abstracts written from final.odb, with every layer in use blocked over the die.

Liberty: LEVEL_ROLE_MODE.lib for the roles slow (SS), typical (TT) and fast (FF) and the modes func,
shift and mbist, each written in a session of its own from final.odb, the sign-off run's parasitics of
that corner and the mode's constraints, without the input drivers. Every cell is timed by its Liberty
arcs, inputs that share a net included, as sign-off times it. The slice's views time the banks by the
bank's view of the same corner and mode. Delay arcs (clock-to-output, clock tree) carry no derate,
so the level above derates them as its own cells; setup and hold arcs hold the level's own derates. A
timing model leaves out path exceptions given with -to or -through (in the slice, the bounds on its
clock crossings), so a boundary path that one of them covers may be timed tighter in the views than in
the slice. The bank's views that the slice's layout and sign-off read are not these, but those of the
layout flow (build/sf_bank/sf_bank_ROLE.lib), and are not handed off.

Netlists: LEVEL.v has neither supplies nor physical cells, for timing and simulation. LEVEL_lvs.v has
VDD and VSS and every physical cell (taps and fillers; the flow places no decap cells). The slice's
netlists instantiate sf_bank and the SRAMs as cells without a body.

SPEF: LEVEL_SS.spef, LEVEL_TT.spef and LEVEL_FF.spef are the parasitics that sign-off timed, from its
own extraction, and those that the Liberty views were written from. The kit has one set of extraction
rules, so the three files hold the same parasitics.

SDC: the mode files and the level's constraint file that they source, which in turn sources the
sign-off helper (see SDC sources above). The helper is not handed off: a receiver must have it, or
replace the reference pin of the port budgets.

Reports: the sign-off run's worst slack of every check, mode and corner (timing_summary.txt), its
five worst setup and hold paths of each path group (timing/), the static drop of each rail with a
map drawn from its voltage table (ir_summary.txt, ir/), and the view check (view_check.txt), which
compares the late and early clock-to-output and the setup and hold of named ports in every view with
the open timer's figures on the same layout, parasitics and constraints (see View check above).
endef

HANDOFF_RECORDS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/reports/$(1))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff.py flow/handoff.mk
	$(file >$@.head,$(HANDOFF_NOTES_HEAD))
	$(file >$@.views,$(HANDOFF_NOTES_VIEWS))
	$(file >$@.entries,$(HANDOFF_ENTRIES))
	{ cat $@.head; \
	  echo; echo "Sign-off runs"; sed 's/^/  /' $(call HANDOFF_RECORDS,signoff_run.txt); \
	  echo; echo "Pin check"; sed 's/^/  /' $(call HANDOFF_RECORDS,pin_check.txt); \
	  echo; echo "View check"; sed 's/^/  /' $(call HANDOFF_RECORDS,view_check.txt); \
	  echo; echo "GDS cells"; sed 's/^/  /' $(call HANDOFF_RECORDS,gds_cells.txt); \
	  echo; echo "SDC sources"; sed 's/^/  /' $(call HANDOFF_RECORDS,sdc_sources.txt); \
	  echo; cat $@.views; echo; echo "Files"; } > $@.notes
	$(HANDOFF) manifest --entries $@.entries --notes $@.notes --root $(HANDOFF_DIR) --out $@
	rm -f $@.head $@.views $@.notes $@.entries

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: ir-pictures check-handoff-fails check-views-fails

# The drop maps for the documents
IR_PICTURES := $(foreach level,$(LEVELS),$(foreach rail,$(HANDOFF_RAILS),doc/images/$(level)_ir_$(rail).png))

$(foreach level,$(LEVELS),$(foreach rail,$(HANDOFF_RAILS),$(eval \
doc/images/$(level)_ir_$(rail).png: $(HANDOFF_DIR)/$(level)/reports/ir/$(level)_ir_$(rail).png ; cp $$< $$@)))

ir-pictures: $(IR_PICTURES)

# -----------------------------------------------------------------------------
# The check seen to fail
# -----------------------------------------------------------------------------

# A toy block whose Liberty lacks pin b and has y as an input, and whose
# netlist has a bus one bit too wide, must fail on exactly those three. An
# empty view must stop the pin check and the manifest, and a sign-off run
# that failed or read another file must stop the hand-off.
HANDOFF_FAILS_DIR := $(BUILD)/handoff_fails
BAD_CELL          := tests/cases/pins_bad_cell

check-handoff-fails:
	@rm -rf $(HANDOFF_FAILS_DIR)
	@mkdir -p $(HANDOFF_FAILS_DIR)
	! $(CHECK_PINS) --cell toy_cell --lef $(BAD_CELL).lef --liberty $(BAD_CELL).lib --netlist $(BAD_CELL).v \
	  > $(HANDOFF_FAILS_DIR)/pins.log 2>&1
	@cat $(HANDOFF_FAILS_DIR)/pins.log
	@for fault in 'FAIL missing: b is in pins_bad_cell.lef but not in pins_bad_cell.lib' \
	  'FAIL direction: y is output in pins_bad_cell.lef but input in pins_bad_cell.lib' \
	  'FAIL missing: a[2] is in pins_bad_cell.v but not in pins_bad_cell.lef' \
	  'FAIL toy_cell: 3 pin faults in 3 views'; do \
	  grep -qxF "$$fault" $(HANDOFF_FAILS_DIR)/pins.log || { echo "not caught as expected: $$fault"; exit 1; }; \
	done
	: > $(HANDOFF_FAILS_DIR)/empty.lib
	! $(CHECK_PINS) --cell toy_cell --lef $(BAD_CELL).lef --liberty $(HANDOFF_FAILS_DIR)/empty.lib \
	  > $(HANDOFF_FAILS_DIR)/empty.log 2>&1
	@cat $(HANDOFF_FAILS_DIR)/empty.log
	@grep -qxF 'ERROR toy_cell: $(HANDOFF_FAILS_DIR)/empty.lib is empty' $(HANDOFF_FAILS_DIR)/empty.log || \
	  { echo "the empty Liberty was not caught"; exit 1; }
	@echo '$(HANDOFF_FAILS_DIR)/empty.lib|abstract-sf_slice|none' > $(HANDOFF_FAILS_DIR)/entries
	@echo "notes" > $(HANDOFF_FAILS_DIR)/notes
	! $(HANDOFF) manifest --entries $(HANDOFF_FAILS_DIR)/entries --notes $(HANDOFF_FAILS_DIR)/notes \
	  --root $(HANDOFF_FAILS_DIR) --out $(HANDOFF_FAILS_DIR)/manifest.txt > $(HANDOFF_FAILS_DIR)/manifest.log 2>&1
	@cat $(HANDOFF_FAILS_DIR)/manifest.log
	@grep -qF 'FAIL empty: $(HANDOFF_FAILS_DIR)/empty.lib' $(HANDOFF_FAILS_DIR)/manifest.log || \
	  { echo "the empty view was not caught by the manifest"; exit 1; }
	@echo '{"version": "-", "name": "toy_cell", "verdict": "FAIL", "checks": {}, "inputs": {}}' \
	  > $(HANDOFF_FAILS_DIR)/failed.json
	! $(HANDOFF) run --report $(HANDOFF_FAILS_DIR)/failed.json --build $(BUILD) --out $(HANDOFF_FAILS_DIR)/failed.txt \
	  > $(HANDOFF_FAILS_DIR)/failed.log 2>&1
	@cat $(HANDOFF_FAILS_DIR)/failed.log
	@grep -qF 'gives FAIL, not PASS' $(HANDOFF_FAILS_DIR)/failed.log || \
	  { echo "the failed sign-off run was not caught"; exit 1; }
	@echo '{"version": "-", "name": "toy_cell", "verdict": "PASS", "checks": {}, "inputs":' \
	  '{"$(BAD_CELL).lef": "0000000000000000000000000000000000000000000000000000000000000000"}}' \
	  > $(HANDOFF_FAILS_DIR)/stale.json
	! $(HANDOFF) run --report $(HANDOFF_FAILS_DIR)/stale.json --build $(BUILD) --out $(HANDOFF_FAILS_DIR)/stale.txt \
	  > $(HANDOFF_FAILS_DIR)/stale.log 2>&1
	@cat $(HANDOFF_FAILS_DIR)/stale.log
	@grep -qxF '  $(BAD_CELL).lef' $(HANDOFF_FAILS_DIR)/stale.log || \
	  { echo "the sign-off run of another file was not caught"; exit 1; }
	@echo "check-handoff-fails: the broken pins, the empty view and the wrong sign-off runs fail as they must"

# The bank's slow func view with the setup arc of req_valid moved, or with
# the hold arc of snp_credit moved, must fail on exactly that path, and an
# empty view must stop the check
VIEW_FAILS_DIR  := $(BUILD)/views/fails
VIEW_FAILS_VIEW := $(call view_file,sf_bank,SS,func)
VIEW_FAILS_TSV  := $(VIEW_CHECK_DIR)/sf_bank_func_SS.tsv
VIEW_BAD_ARCS   := view_bank_setup_arc view_bank_hold_arc

VIEW_EXPECT_view_bank_setup_arc := ^func +SS +clk +setup +req_valid +rise .* FAIL$$
VIEW_EXPECT_view_bank_hold_arc  := ^func +SS +clk +hold +snp_credit +rise .* FAIL$$

# $(call check_view_fails,LIBERTY,LOG)
check_view_fails = $(CHECK_VIEWS) --cell sf_bank --view func/SS=$(1) --reference $(VIEW_FAILS_TSV) \
  --late-derate $(VIEW_LATE_DERATE) --early-derate $(VIEW_EARLY_DERATE) > $(2)

check-views-fails: $(VIEW_FAILS_VIEW) $(VIEW_FAILS_TSV)
	@rm -rf $(VIEW_FAILS_DIR)
	@mkdir -p $(VIEW_FAILS_DIR)
	@for case in $(VIEW_BAD_ARCS); do \
	  sed -f tests/cases/$$case.sed $(VIEW_FAILS_VIEW) > $(VIEW_FAILS_DIR)/$$case.lib; \
	  ! cmp -s $(VIEW_FAILS_VIEW) $(VIEW_FAILS_DIR)/$$case.lib || { echo "$$case.sed changed nothing"; exit 1; }; \
	done
	! $(call check_view_fails,$(VIEW_FAILS_DIR)/view_bank_setup_arc.lib,$(VIEW_FAILS_DIR)/view_bank_setup_arc.log)
	! $(call check_view_fails,$(VIEW_FAILS_DIR)/view_bank_hold_arc.lib,$(VIEW_FAILS_DIR)/view_bank_hold_arc.log)
	@for case in $(VIEW_BAD_ARCS); do \
	  log=$(VIEW_FAILS_DIR)/$$case.log; cat $$log; \
	  test "$$(grep -c ' FAIL$$' $$log)" = 1 || { echo "$$case: not exactly one path failed"; exit 1; }; \
	  grep -q '^FAIL sf_bank: 1 of ' $$log || { echo "$$case: no closing FAIL"; exit 1; }; \
	done
	@grep -qE '$(VIEW_EXPECT_view_bank_setup_arc)' $(VIEW_FAILS_DIR)/view_bank_setup_arc.log || \
	  { echo "the moved setup arc was not caught"; exit 1; }
	@grep -qE '$(VIEW_EXPECT_view_bank_hold_arc)' $(VIEW_FAILS_DIR)/view_bank_hold_arc.log || \
	  { echo "the moved hold arc was not caught"; exit 1; }
	: > $(VIEW_FAILS_DIR)/empty.lib
	! $(call check_view_fails,$(VIEW_FAILS_DIR)/empty.lib,$(VIEW_FAILS_DIR)/empty.log)
	@cat $(VIEW_FAILS_DIR)/empty.log
	@grep -qxF 'ERROR sf_bank: $(VIEW_FAILS_DIR)/empty.lib is empty' $(VIEW_FAILS_DIR)/empty.log || \
	  { echo "the empty view was not caught"; exit 1; }
	@echo "check-views-fails: the moved setup and hold arcs and the empty view fail as they must"
