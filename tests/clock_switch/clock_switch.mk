# clock switch between clk_sys and clk_otl, both ways, with tributaries provisioned and beats
# buffered, on the rtl, on a netlist (zero delay) and on the routed netlist with SDF delays at
# SS and FF. SIM_CHECK and SIM_SDF_OPTIONS come from the make include under tools/. The top
# Makefile sets NETLIST to the synthesized netlist for the flow, so the final netlist is the
# default here and NETLIST counts only when given on the command line.
CLOCK_SWITCH_DIR = build/clock_switch
CLOCK_SWITCH_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/final/$(DESIGN).v)
clock_switch_sim = SIM="$(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell"

# speed grade in MHz, and its clk_sys period in ps
# The runs are made at 1.0 GHz unless CLOCK_SWITCH_GRADE=1100 is given, which the targets ending
# in -1100 do. The grade has a variable of its own, so that a CLK_SYS_PS left in the environment
# by a flow session cannot move the default runs. The 1.1 GHz runs work in a folder below those
# of the 1.0 GHz runs.
CLOCK_SWITCH_GRADE = 1000
clock_switch_period_1000 = 1000
clock_switch_period_1100 = 909
clock_switch_period = $(or $(clock_switch_period_$(CLOCK_SWITCH_GRADE)),$(error CLOCK_SWITCH_GRADE must be 1000 or 1100))
clock_switch_grade_dir = $(if $(filter 1000,$(CLOCK_SWITCH_GRADE)),,/$(CLOCK_SWITCH_GRADE))
clock_switch_work = $(CLOCK_SWITCH_DIR)$(clock_switch_grade_dir)

# A run that loses +sys_period_ps falls back to 1000 ps and can still pass, so every passing run
# must also report its grade's clk_sys period in sim.log.
clock_switch_ghz_1000 = 1.0
clock_switch_ghz_1100 = 1.1
clock_switch_grade_line = grade $(clock_switch_ghz_$(CLOCK_SWITCH_GRADE)) GHz, clk_sys period $(clock_switch_period) ps,
clock_switch_check_grade = grep -q "^$(clock_switch_grade_line) " $(1)/sim.log || { \
  echo "no line '$(clock_switch_grade_line) ...' in $(1)/sim.log, the run missed the clk_sys period of its grade"; exit 1; }

.PHONY: clock-switch clock-switch-netlist clock-switch-bad clock-switch-timed clock-switch-glitch-bad \
  clock-switch-1100 clock-switch-netlist-1100 clock-switch-bad-1100 clock-switch-timed-1100 \
  clock-switch-timed-slow-1100 clock-switch-timed-fast-1100 clock-switch-glitch-bad-1100 clock-switch-grade-bad-1100

clock-switch:
	$(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(clock_switch_work)/rtl +sys_period_ps=$(clock_switch_period)
	@$(call clock_switch_check_grade,$(clock_switch_work)/rtl)

clock-switch-netlist:
	$(clock_switch_sim) sh tests/clock_switch/run.sh netlist $(clock_switch_work)/netlist $(CLOCK_SWITCH_NETLIST) \
	  +sys_period_ps=$(clock_switch_period)
	@$(call clock_switch_check_grade,$(clock_switch_work)/netlist)

# the same runs at the 1.1 GHz grade
clock-switch-1100 clock-switch-netlist-1100 clock-switch-timed-1100 clock-switch-timed-slow-1100 clock-switch-timed-fast-1100 \
  clock-switch-glitch-bad-1100:
	@$(MAKE) --no-print-directory $(@:-1100=) CLOCK_SWITCH_GRADE=1100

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

# At 909 ps clk_sys runs 454 ps high and 455 ps low, and these measured phases are the limits.
# Raised by 1 ps they must fail the run, on the limits alone.
clock-switch-bad-1100:
	@mkdir -p $(CLOCK_SWITCH_DIR)/1100
	@if $(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(CLOCK_SWITCH_DIR)/1100/bad \
	  +sys_period_ps=909 +limit_margin_ps=1 > $(CLOCK_SWITCH_DIR)/1100/bad.log 2>&1; then \
	  cat $(CLOCK_SWITCH_DIR)/1100/bad.log; echo "the clock switch check passed 454 and 455 ps phases against limits 1 ps above them"; exit 1; \
	fi
	@grep -q "^grade 1.1 GHz, clk_sys period 909 ps, steady clk_sys high 454 ps, low 455 ps$$" $(CLOCK_SWITCH_DIR)/1100/bad/sim.log \
	  && grep -q "^ERROR clk_es phase shorter than 455 ps high, 456 ps low " $(CLOCK_SWITCH_DIR)/1100/bad/sim.log \
	  && grep -q "^CLOCK SWITCH FAIL with 1 errors" $(CLOCK_SWITCH_DIR)/1100/bad/sim.log || { \
	  cat $(CLOCK_SWITCH_DIR)/1100/bad.log; echo "the clock switch check failed for another reason than the measured phase limits"; exit 1; }
	@grep -E "^(grade|shortest|probe|CLOCK SWITCH|ERROR)|phases measured" $(CLOCK_SWITCH_DIR)/1100/bad/sim.log
	@echo "the clock switch check failed on the measured phase limits raised by 1 ps, as it must"

# timed runs on the routed layout, one router session and one simulation a corner
# The SDF follows the routed database, so with the default layout folder a stale layout is
# rebuilt first, as for make insertion.
CLOCK_SWITCH_LAYOUT ?= build/final
CLOCK_SWITCH_TIMED_DIR ?= build/clock_switch_timed
CLOCK_SWITCH_CPUS ?= 11-12
clock_switch_timed_work = $(CLOCK_SWITCH_TIMED_DIR)$(clock_switch_grade_dir)
clock_switch_delays_slow = max
clock_switch_delays_fast = min

.PRECIOUS: $(clock_switch_timed_work)/$(DESIGN)_%.sdf

clock-switch-timed: clock-switch-timed-slow clock-switch-timed-fast

# The constraints read the grade's clk_sys period from CLK_SYS_PS, which the flow's settings
# would otherwise set to 909.
$(clock_switch_timed_work)/$(DESIGN)_%.sdf: $(CLOCK_SWITCH_LAYOUT)/$(DESIGN).odb $(CLOCK_SWITCH_LAYOUT)/$(DESIGN).spef \
  flow/sdf.tcl flow/settings/common.tcl tools/pnr_hooks.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	CLK_SYS_PS=$(clock_switch_period) SDF_CORNER=$* THREADS=2 LAYOUT=$< SPEF=$(CLOCK_SWITCH_LAYOUT)/$(DESIGN).spef SDF=$@ \
	  taskset -c $(CLOCK_SWITCH_CPUS) $(PNR) -exit flow/sdf.tcl > $(@D)/sdf_$*.log 2>&1 \
	  || { tail -20 $(@D)/sdf_$*.log; exit 1; }; \
	echo "sdf at $*: $@, leaf $$(cat $(@D)/$(DESIGN)_$*.leaf), $$(( $$(date +%s) - start )) s"

# Timing-check violations count from the end of the resets. The first flop of each
# synchronizer (stage) samples a signal of another clock by design, so its misses are left out.
clock-switch-timed-%: $(clock_switch_timed_work)/$(DESIGN)_%.sdf $(CLOCK_SWITCH_LAYOUT)/$(DESIGN).v
	@start=$$(date +%s); \
	SIM="taskset -c $(CLOCK_SWITCH_CPUS) $(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell" \
	  SDF_OPTIONS="$(call SIM_SDF_OPTIONS,$<,$(clock_switch_delays_$*),es_clock_switch_tb.dut,$(clock_switch_timed_work)/$*/violations.txt)" \
	  sh tests/clock_switch/run.sh timed $(clock_switch_timed_work)/$* $(CLOCK_SWITCH_LAYOUT)/$(DESIGN).v \
	  $(clock_switch_timed_work)/$(DESIGN)_$*.leaf +sys_period_ps=$(clock_switch_period) || status=$$?; \
	echo "clock switch at $*, $(clock_switch_delays_$*) delays: $$(( $$(date +%s) - start )) s"; \
	exit $${status:-0}
	@$(call clock_switch_check_grade,$(clock_switch_timed_work)/$*)
	@from=$$(sed -n 's/^timing checks count from \([0-9]*\) ps$$/\1/p' $(clock_switch_timed_work)/$*/sim.log); \
	test -n "$$from" || { echo "no start of the timing checks in $(clock_switch_timed_work)/$*/sim.log"; exit 1; }; \
	test -f $(clock_switch_timed_work)/$*/violations.txt || { echo "no report of timing checks at $*"; exit 1; }; \
	$(call SIM_TIMING_VIOLATIONS,$(clock_switch_timed_work)/$*/violations.txt,$$from) \
	  | grep -v -F '.stage$$_' > $(clock_switch_timed_work)/$*/violations_counted.txt || true; \
	count=$$(wc -l < $(clock_switch_timed_work)/$*/violations_counted.txt); \
	echo "timing-check violations after the resets at $*: $$count"; \
	head -5 $(clock_switch_timed_work)/$*/violations_counted.txt; \
	test "$$count" -eq 0

# A 200 ps pulse laid over the mux output in the first switch gap must fail the window
# judgement, on the rtl, where it needs no layout.
clock-switch-glitch-bad:
	@mkdir -p $(clock_switch_work)
	@if $(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(clock_switch_work)/glitch_bad \
	  +sys_period_ps=$(clock_switch_period) +runt_ps=200 > $(clock_switch_work)/glitch_bad.log 2>&1; then \
	  cat $(clock_switch_work)/glitch_bad.log; echo "the clock switch check passed a 200 ps pulse in a switch window"; exit 1; \
	fi
	@grep -q "^ERROR glitch at mux output: clk_otl high phase of 200 ps" $(clock_switch_work)/glitch_bad/sim.log || { \
	  cat $(clock_switch_work)/glitch_bad.log; echo "the clock switch check failed for another reason than the glitch"; exit 1; }
	@$(call clock_switch_check_grade,$(clock_switch_work)/glitch_bad)
	@grep -E "^(grade|phases|switch gaps|CLOCK SWITCH|ERROR glitch)" $(clock_switch_work)/glitch_bad/sim.log
	@echo "the clock switch check failed on the pulse in the switch window, as it must"

# Without +sys_period_ps a 1.1 GHz run is made at 1000 ps and passes, and only its grade line
# can fail it.
clock-switch-grade-bad-1100: CLOCK_SWITCH_GRADE = 1100
clock-switch-grade-bad-1100:
	@mkdir -p $(clock_switch_work)
	@$(clock_switch_sim) sh tests/clock_switch/run.sh rtl $(clock_switch_work)/grade_bad > $(clock_switch_work)/grade_bad.log 2>&1 || { \
	  cat $(clock_switch_work)/grade_bad.log; echo "the clock switch run without +sys_period_ps failed in itself"; exit 1; }
	@grep -q "^grade 1.0 GHz, clk_sys period 1000 ps, " $(clock_switch_work)/grade_bad/sim.log || { \
	  cat $(clock_switch_work)/grade_bad.log; echo "the clock switch run without +sys_period_ps was not made at 1000 ps"; exit 1; }
	@if ( $(call clock_switch_check_grade,$(clock_switch_work)/grade_bad) ) > $(clock_switch_work)/grade_bad_check.log 2>&1; then \
	  echo "the grade check passed a run at 1000 ps as the 1.1 GHz grade"; exit 1; \
	fi
	@grep -q "^no line 'grade 1.1 GHz, clk_sys period 909 ps, ...' in " $(clock_switch_work)/grade_bad_check.log || { \
	  cat $(clock_switch_work)/grade_bad_check.log; echo "the grade check failed for another reason than the missing grade line"; exit 1; }
	@grep -E "^(grade|CLOCK SWITCH)" $(clock_switch_work)/grade_bad/sim.log
	@cat $(clock_switch_work)/grade_bad_check.log
	@echo "the grade check failed the run made at 1000 ps, as it must"
