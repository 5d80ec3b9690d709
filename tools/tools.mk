# -----------------------------------------------------------------------------
# tools.mk : tool names, libraries and command lines
# -----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# A new tool version redoes the stages that it runs
SYNTHESIS_VERSION   := $(shell $(SYNTHESIS) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner. LVT comes first: it sets the units and gives flops and clock
# gates. SLVT serves logic only, so every flop keeps its LVT scan twin.
# Macros come last.
SYNTH_LIBS := \
  $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/fakeram_256x64.lib \
  $(KIT_LIB)/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,OPTIONS,RTL_FILES). A constraint that
# synthesis could not read as written fails the run.
synthesize = mkdir -p $(2) && \
  $(SYNTHESIS) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
  -threads $(THREADS) $(addprefix -lib ,$(SYNTH_LIBS)) $(4) -- $(5) \
  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; rm -f $(2)/synth.v; exit 1; }; \
  if grep '^Warning: \[SDC-' $(2)/synth.log; then rm -f $(2)/synth.v; exit 1; fi

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Files of the tool layer that the check reads
EQUIV_TOOL_FILES := tools/eqcheck_job.yaml tools/drop_outputs.py

# The layout may size flops into SLVT, so the check reads those too
EQUIV_LIB_FILES := $(SYNTH_LIBS) $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# $(call equivalence_reference,TOP,OUT_DIR,RTL_FILES): the RTL as word-level
# cells, without the scan outputs that only the layout drives
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIB_FILES)) \
  --remove-port scan_out --findings $(2)/ref.findings -o $(2)/ref.v $(3) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }

# $(call equivalence_netlist,NETLIST,COPY): a copy without scan outputs
equivalence_netlist = python3 tools/drop_outputs.py $(1) $(2) scan_out

# $(call equivalence_job,TOP,JOB): the job file from its template
comma        := ,
empty        :=
space        := $(empty) $(empty)
EQUIV_LIBS   := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))
equivalence_job = sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" \
  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(2)

# $(call equivalence_check,DIR): runs in the real folder, never through a link
equivalence_check = cd $$(realpath $(1)) && status=0 && \
  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; }; \
  tail -3 run.log; exit $$status

# -----------------------------------------------------------------------------
# Layout and simulation
# -----------------------------------------------------------------------------

LAYOUT_RUN := $(LAYOUT_TOOL) -exit -no_init -no_splash
SIMULATE   := $(SIMULATOR) sim

# Hold repair up to the margin and no further: by default the layout tool
# also pads ends that already meet it
LAYOUT_HOLD_OPTIONS := -hold_missed_only
export LAYOUT_HOLD_OPTIONS

# -----------------------------------------------------------------------------
# Project checks: four-state reset check and scan flush
# -----------------------------------------------------------------------------

# The check scripts fill in {top} and {files}. Cell timing is off, since the
# netlists carry no delays.
CHECK_SIMULATE := $(SIMULATE) -nospecify --threads 1 --build-threads 1 --top {top} -f {files}
