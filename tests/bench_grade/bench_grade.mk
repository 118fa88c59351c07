# the bench's plusargs entries at the 1.1 GHz grade, on the rtl and on a netlist; SIM_CHECK comes
# from the make include under tools/
BENCH_GRADE_DIR ?= build/bench_grade
BENCH_GRADE_NETLIST ?= build/final/$(DESIGN).v
BENCH_GRADE_CPUS ?= 12-14
bench_grade_sim = SIM="taskset -c $(BENCH_GRADE_CPUS) $(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell"

.PHONY: bench-1100 bench-1100-netlist bench-1100-bad

# Two runs fail at 0.909 ns for reasons inside the locked bench, which runs clk_sys at 910 ps with
# its 1 ps step: neighbour_switch turns the handover offsets into cycles with 0.909 ns and reads
# one cycle as 1.0011, over its 1.001 limit, and restart logs one full-rate window a cycle late
# where a pclk-timed task lands between a clk_sys edge and the stimulus. Both pass at 0.908 ns and
# at 1.0 ns, and read every beat back. They stay in as listed misses: the targets fail when any
# other run fails, and when a listed run passes.
BENCH_1100_MISSES = restart, neighbour_switch
bench_grade_judge = cat $(1); \
  if grep -qx "BENCH 1100 FAIL: 2 of 12 runs failed ($(BENCH_1100_MISSES))" $(1); then \
    echo "bench at 1.1 GHz: every run passed but the listed misses ($(BENCH_1100_MISSES)), which failed as listed"; \
  else \
    echo "bench at 1.1 GHz: the runs that failed are not the listed misses ($(BENCH_1100_MISSES))"; exit 1; \
  fi

bench-1100:
	@mkdir -p $(BENCH_GRADE_DIR)/1100
	@$(bench_grade_sim) sh tests/bench_grade/run.sh rtl $(BENCH_GRADE_DIR)/1100/rtl 1100 909 \
	  > $(BENCH_GRADE_DIR)/1100/rtl.log 2>&1; $(call bench_grade_judge,$(BENCH_GRADE_DIR)/1100/rtl.log)

# A run on the netlist took up to 11 minutes on a loaded machine, so each is given 40 minutes.
bench-1100-netlist:
	@mkdir -p $(BENCH_GRADE_DIR)/1100
	@$(bench_grade_sim) BENCH_TIMEOUT=2400 sh tests/bench_grade/run.sh netlist $(BENCH_GRADE_DIR)/1100/netlist \
	  $(BENCH_GRADE_NETLIST) 1100 909 > $(BENCH_GRADE_DIR)/1100/netlist.log 2>&1; \
	$(call bench_grade_judge,$(BENCH_GRADE_DIR)/1100/netlist.log)

# A leading +period_ns=1.0 runs the bench at 1000 ps while the probe expects 909 ps. The run must
# fail on the probe's period check alone, with the bench itself passing.
bench-1100-bad:
	@mkdir -p $(BENCH_GRADE_DIR)/1100
	@if $(bench_grade_sim) BENCH_TESTS=odu4 sh tests/bench_grade/run.sh rtl $(BENCH_GRADE_DIR)/1100/bad 1100 909 \
	  +period_ns=1.0 > $(BENCH_GRADE_DIR)/1100/bad.log 2>&1; then \
	  cat $(BENCH_GRADE_DIR)/1100/bad.log; echo "the bench at 1.1 GHz passed a run with clk_sys at 1000 ps"; exit 1; \
	fi
	@log=$(BENCH_GRADE_DIR)/1100/bad/odu4.log; \
	grep -q "^probe clk_sys period 1000 to 1000 ps" $$log \
	  && grep -q "^ERROR clk_sys period 1000 to 1000 ps, outside 909 +/- 1 ps$$" $$log \
	  && test "$$(grep -Eic 'error|fatal|assertion|BENCH FAIL' $$log)" -eq 1 \
	  && grep -q "^BENCH PASS$$" $$log \
	  && grep -q "^BENCH 1100 FAIL: 1 of 1 runs failed (odu4)$$" $(BENCH_GRADE_DIR)/1100/bad.log || { \
	  cat $(BENCH_GRADE_DIR)/1100/bad.log; echo "the bench at 1.1 GHz failed for another reason than the clk_sys period"; exit 1; }
	@cat $(BENCH_GRADE_DIR)/1100/bad.log
	@echo "the bench at 1.1 GHz failed on the clk_sys period of 1000 ps, as it must"
