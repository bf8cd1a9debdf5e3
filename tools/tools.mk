# Tool commands

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOL_LIBS := $(foreach vt,R L,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

# versions, part of every stage's key
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null | tail -1; eqcheck --version 2>/dev/null)

# synthesis: $(call synthesize,TOP,OUT,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

# cells by kind, with the views of macros and blocks: $(call count_cells,TOP,NETLIST,OUT,MACRO_LIBS)
count_cells = gatesyn counts $(addprefix --lib ,$(TOOL_LIBS)) $(addprefix --macro-lib ,$(4)) --top $(1) -o $(3).cells $(2) && \
  awk -f tools/count_cells.awk $(3).cells > $(3)

# layout stage: $(call layout,SCRIPT)
layout = laypnr -exit $(1)

# equivalence reference with the scan outputs taken off: $(call reference,TOP,OUT,SOURCES)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(TOOL_LIBS)) --remove-port scan_out --findings $(2).findings -o $(2) $(3)

# libraries as a list for the equivalence job
comma := ,
space := $(subst ,, )
EQCHECK_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(TOOL_LIBS))))

# equivalence job, written into its folder and run there: $(call equivalence,TOP,FOLDER)
equivalence = sed "s\#@LIBS@\#$(EQCHECK_LIBS)\#" tools/$(1).eqcheck.yaml > $(2)/job.yaml && cd $(2) && eqcheck --config job.yaml
