# clock switch between clk_sys and clk_otl, both ways, with tributaries provisioned and beats
# buffered, on the rtl and on a netlist (zero delay). SIM_CHECK comes from the make include
# under tools/. The top Makefile sets NETLIST to the synthesized netlist for the flow, so the
# final netlist is the default here and NETLIST counts only when given on the command line.
CLOCK_SWITCH_DIR = build/clock_switch
CLOCK_SWITCH_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/final/$(DESIGN).v)
clock_switch_sim = SIM="$(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell"

.PHONY: clock-switch clock-switch-netlist clock-switch-bad

clock-switch:
	$(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(CLOCK_SWITCH_DIR)/rtl

clock-switch-netlist:
	$(clock_switch_sim) sh tests/clock_switch/run.sh netlist $(CLOCK_SWITCH_DIR)/netlist $(CLOCK_SWITCH_NETLIST)

# a phase limit of 600 ps, above the 500 ps high and low phases of clk_sys, must fail the run
# while every beat still reads back
clock-switch-bad:
	@mkdir -p $(CLOCK_SWITCH_DIR)
	@if $(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(CLOCK_SWITCH_DIR)/bad \
	  +min_phase_ps=600 > $(CLOCK_SWITCH_DIR)/bad.log 2>&1; then \
	  cat $(CLOCK_SWITCH_DIR)/bad.log; echo "the clock switch check passed 500 ps phases against a 600 ps limit"; exit 1; \
	fi
	@grep -q "^ERROR clk_es phase shorter than 600 ps" $(CLOCK_SWITCH_DIR)/bad/sim.log \
	  && grep -q "^CLOCK SWITCH FAIL with 1 errors" $(CLOCK_SWITCH_DIR)/bad/sim.log || { \
	  cat $(CLOCK_SWITCH_DIR)/bad.log; echo "the clock switch check failed for another reason than the phase limit"; exit 1; }
	@grep -E "^(shortest|probe|CLOCK SWITCH|ERROR)|phases measured" $(CLOCK_SWITCH_DIR)/bad/sim.log
	@echo "the clock switch check failed on the 600 ps phase limit, as it must"
