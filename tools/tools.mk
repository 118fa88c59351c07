# programs
SYNTH = gatesyn
SIM = poppy sim
SIM_CHECK = poppy sim --threads 3 --build-threads 3
VERILATE = poppy verilate
EQCHECK = eqcheck

# SDF annotation of a gate-level run: $(1) SDF file, $(2) min or max, $(3) annotated instance,
# $(4) report of timing-check violations. The macros' models have no specify block, so their
# paths and checks are laid on their pins. Violations are reported and leave the flops alone.
SIM_SDF_OPTIONS = -sdf $(2):$(3)=$(1) -sdf_macro $(SIM_MACROS) -tchk_report $(4)
# violations at or after $(2) ps in the report $(1), one a line
SIM_TIMING_VIOLATIONS = awk -v from=$(2) 'NR > 1 && $$1 >= from' $(1)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
DESIGN ?= eutin_es
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

empty :=
space := $(empty) $(empty)
comma := ,

# slow-corner libraries, cells before macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SIM_MACROS = $(subst $(space),$(comma),$(basename $(notdir $(MACRO_LIBS))))

.PHONY: synth equiv equiv-step

# synthesis
SYNTH_DIR = build/synth

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: tools/synth.tcl flow/settings/common.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt
	echo "source $(abspath constraints/func_a.sdc)" > $(SYNTH_DIR)/$(DESIGN).sdc

# synthesis of another set of RTL files: $(1) folder, $(2) files
synthesize = rm -rf $(1) && mkdir -p $(1) && \
  $(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
  cat $(1)/cells_by_unit.txt | tail -2

# Equivalence with the RTL, of the synthesized netlist or of a later one (EQ_NETLIST). A netlist
# with scan chains needs EQ_SCAN=1: scan_en is then held at 0 and scan_out is left out of both.
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the
# real folder behind build/eq with its inputs in in/.
EQ_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
EQ_SCAN ?= 0
EQ_DIR = build/eq
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

equiv: $(SYNTH_DIR)/$(DESIGN).v $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --ignore-assertions \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	$(if $(filter 1,$(EQ_SCAN)),tclsh tools/eqcheck/drop_port.tcl scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v,cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	$(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0}" >> $(EQ_DIR)/job.yaml)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# Equivalence of a later netlist with the synthesized one, register by register. With the
# RTL against the synthesized netlist above, this carries the proof to the placed and routed
# netlists in seconds, where a direct comparison with the RTL takes most of an hour.
EQ_GOLDEN ?= $(SYNTH_DIR)/$(DESIGN).v
EQ_STEP_DIR = build/eq_step

# differing registers and registers without a partner, from the report of equiv-step
EQ_DIFFERENCES = python3 tools/eqcheck/differences.py

equiv-step: $(EQ_GOLDEN) $(EQ_NETLIST)
	rm -rf $(EQ_STEP_DIR)
	mkdir -p $(EQ_STEP_DIR)/in
	$(if $(filter 1,$(EQ_SCAN)),tclsh tools/eqcheck/drop_port.tcl scan_out $(EQ_GOLDEN) $(EQ_STEP_DIR)/in/golden.v,cp $(EQ_GOLDEN) $(EQ_STEP_DIR)/in/golden.v)
	$(if $(filter 1,$(EQ_SCAN)),tclsh tools/eqcheck/drop_port.tcl scan_out $(EQ_NETLIST) $(EQ_STEP_DIR)/in/net.v,cp $(EQ_NETLIST) $(EQ_STEP_DIR)/in/net.v)
	sed "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck/netlists.yaml > $(EQ_STEP_DIR)/job.yaml
	$(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0}" >> $(EQ_STEP_DIR)/job.yaml)
	cd $$(realpath $(EQ_STEP_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log || tail -3 run.log; exit $$status
