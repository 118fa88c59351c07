# testbench runs in the simulator, outside the sign-off command; SIM_CHECK comes from the make
# include under tools/
BENCH_CHECK_DIR ?= build/bench_checks
BENCH_ONLY_FILES = $(filter-out $(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
BENCH_MODELS = sim/fakeram_256x128.v sim/fakeregfile_128x64.v

.PHONY: neighbour-switch-bad

# The clock switch with traffic left running through it, the demapper's and mapper's muxes a
# cycle before and after the store's, must lose or repeat a beat.
neighbour-switch-bad:
	@rm -rf $(BENCH_CHECK_DIR)/neighbour_switch_bad
	@mkdir -p $(BENCH_CHECK_DIR)/neighbour_switch_bad
	@python3 tests/scan/cell_shim.py --kit $(PLATFORM_DIR)/verilog/stdcell \
	  --out $(BENCH_CHECK_DIR)/neighbour_switch_bad/cells.v $(RTL_FILES) > /dev/null
	@if timeout 600 $(SIM_CHECK) $(BENCH_MODELS) $(BENCH_CHECK_DIR)/neighbour_switch_bad/cells.v $(RTL_FILES) \
	  $(BENCH_ONLY_FILES) --top eutin_es_tb +test=neighbour_switch +traffic_through_switch \
	  > $(BENCH_CHECK_DIR)/neighbour_switch_bad/sim.log 2>&1; then \
	  grep -E "^(switch |  [a-z]+ mux|ERROR [a-z]|BENCH)" $(BENCH_CHECK_DIR)/neighbour_switch_bad/sim.log; \
	  echo "the neighbour switch with traffic running passed"; exit 1; \
	fi
	@grep -q "^ERROR \(lost\|repeated\) beat" $(BENCH_CHECK_DIR)/neighbour_switch_bad/sim.log || { \
	  tail -20 $(BENCH_CHECK_DIR)/neighbour_switch_bad/sim.log; \
	  echo "the neighbour switch with traffic running failed for another reason than a lost or repeated beat"; exit 1; }
	@grep -E "^(switch |  [a-z]+ mux|ERROR [a-z]|BENCH)" $(BENCH_CHECK_DIR)/neighbour_switch_bad/sim.log | head -20
	@echo "the neighbour switch with traffic running lost or repeated a beat, as it must"
