# -----------------------------------------------------------------------------
# synth.mk : synthesis and equivalence rules of both levels
# -----------------------------------------------------------------------------

SYNTH_RTL := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-sf_bank synth-sf_slice equivalence-sf_bank FORCE
FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds a hash of its input files' contents and of the settings, and
# is rewritten only when that hash changes, so a stage is redone after an
# edit and not after a touch. $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------

BANK_DIR           := $(BUILD)/sf_bank
BANK_SYNTH_OPTIONS := -reset rst_n
BANK_SYNTH_INPUTS  := $(SYNTH_RTL) constraints/sf_bank.sdc tools/synth.tcl

synth-sf_bank: $(BANK_DIR)/synth.v

$(BANK_DIR)/synth.sha: FORCE
	$(call content_stamp,$(BANK_SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_LIBS) $(BANK_SYNTH_OPTIONS))

$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.sha
	rm -rf $(BANK_DIR)/stages
	$(call synthesize,sf_bank,$(BANK_DIR),constraints/sf_bank.sdc,$(BANK_SYNTH_OPTIONS),$(SYNTH_RTL))

# -----------------------------------------------------------------------------
# Slice top level
# -----------------------------------------------------------------------------

# The banks are black boxes with the ports of their RTL. Once layout writes
# the bank's timing view, SLICE_BANK_VIEW names it and synthesis reads it.
SLICE_DIR           := $(BUILD)/sf_slice
SLICE_BANK_VIEW     ?=
SLICE_SYNTH_OPTIONS := -blackbox sf_bank -reset rst_n -reset prst_n -reset trst_n \
                       $(addprefix -lib ,$(SLICE_BANK_VIEW))
SLICE_SYNTH_INPUTS  := $(SYNTH_RTL) constraints/sf_slice.sdc tools/synth.tcl $(SLICE_BANK_VIEW)

synth-sf_slice: $(SLICE_DIR)/synth.v

$(SLICE_DIR)/synth.sha: FORCE
	$(call content_stamp,$(SLICE_SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_LIBS) $(SLICE_SYNTH_OPTIONS))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.sha
	rm -rf $(SLICE_DIR)/stages
	$(call synthesize,sf_slice,$(SLICE_DIR),constraints/sf_slice.sdc,$(SLICE_SYNTH_OPTIONS),$(SYNTH_RTL))

# -----------------------------------------------------------------------------
# Bank equivalence
# -----------------------------------------------------------------------------

# The last netlist of the CI flow against the RTL: the synthesized netlist
# until layout writes the placed one
BANK_EQUIV_NETLIST ?= $(BANK_DIR)/synth.v
BANK_EQUIV_DIR     := $(BANK_DIR)/equivalence
BANK_EQUIV_INPUTS  := $(SYNTH_RTL) $(BANK_EQUIV_NETLIST) $(EQUIV_TOOL_FILES)

equivalence-sf_bank: $(BANK_DIR)/equivalence.pass

$(BANK_DIR)/equivalence.sha: $(BANK_EQUIV_NETLIST) $(BANK_DIR)/synth.v FORCE
	$(call content_stamp,$(BANK_EQUIV_INPUTS),$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(EQUIV_LIB_FILES))

$(BANK_DIR)/equivalence.pass: $(BANK_DIR)/equivalence.sha
	rm -rf $(BANK_EQUIV_DIR) $@
	mkdir -p $(BANK_EQUIV_DIR)/in
	$(call equivalence_reference,sf_bank,$(BANK_EQUIV_DIR)/in,$(SYNTH_RTL))
	$(call equivalence_netlist,$(BANK_EQUIV_NETLIST),$(BANK_EQUIV_DIR)/in/net.v)
	cp -r $(BANK_DIR)/stages $(BANK_EQUIV_DIR)/in/stages
	$(call equivalence_job,sf_bank,$(BANK_EQUIV_DIR)/job.yaml)
	$(call equivalence_check,$(BANK_EQUIV_DIR))
	cp $(BANK_EQUIV_DIR)/report.json $@
