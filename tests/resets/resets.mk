# reset pins alone, together and meeting, on the rtl. SIM_CHECK comes from the make include under
# tools/.
RESETS_DIR = build/resets
resets_sim = SIM="$(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell"

# broken copies of the rtl, each with the error line it must give, the label that every error
# line of its run must carry and the case that it runs
RESETS_BAD = power_on_single cmd_refusal_late mux_with_data_path power_on_keeps_data_path
resets_bad_reason_power_on_single = a power-on taken from a single sample of both pins low
resets_bad_line_power_on_single = ^ERROR case 1 .*: CTRL.CLK_SEL 0 at the first access
resets_bad_label_power_on_single = ^ERROR case 1 
resets_bad_args_power_on_single = +case=1
resets_bad_reason_cmd_refusal_late = CMD refused from the third pclk edge that samples es_rst_n low
resets_bad_line_cmd_refusal_late = ^ERROR case 3 CMD write ending at edge 2, .*: no pslverr on a CMD write that must be refused
resets_bad_label_cmd_refusal_late = ^ERROR case 3 CMD write ending at edge 2, 
resets_bad_args_cmd_refusal_late = +case=3
resets_bad_reason_mux_with_data_path = a power-on that moves the clock mux at edge 4, with the data path reset
resets_bad_line_mux_with_data_path = ^ERROR case 5 .*: clk_es low phase of [0-9]* ps out of reset, shorter than the 500 ps of its clock
resets_bad_label_mux_with_data_path = ^ERROR case 5 
resets_bad_args_mux_with_data_path = +case=5
resets_bad_reason_power_on_keeps_data_path = a power-on that leaves the data path out of reset
resets_bad_line_power_on_keeps_data_path = ^ERROR case 5 .*: clk_es low phase of [0-9]* ps out of reset, shorter than the 500 ps of its clock
resets_bad_label_power_on_keeps_data_path = ^ERROR case 5 
resets_bad_args_power_on_keeps_data_path = +case=5

.PHONY: resets resets-bad $(addprefix resets-bad-,$(RESETS_BAD))

# Case 5, the two single resets that may make a power-on, runs again at the 1.1 GHz grade.
resets:
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl_1100 +case=5 +sys_period_ps=909
	@grep -q "^grade 1.1 GHz, clk_sys period 909 ps, " $(RESETS_DIR)/rtl_1100/sim.log || { \
	  echo "no 1.1 GHz grade line in $(RESETS_DIR)/rtl_1100/sim.log"; exit 1; }

resets-bad: $(addprefix resets-bad-,$(RESETS_BAD))

$(addprefix resets-bad-,$(RESETS_BAD)): resets-bad-%:
	@mkdir -p $(RESETS_DIR)
	@if $(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/bad_$* tests/cases/resets_$*.sed \
	  $(resets_bad_args_$*) > $(RESETS_DIR)/bad_$*.log 2>&1; then \
	  cat $(RESETS_DIR)/bad_$*.log; echo "the resets check passed $(resets_bad_reason_$*)"; exit 1; \
	fi
	@grep -q "$(resets_bad_line_$*)" $(RESETS_DIR)/bad_$*/sim.log \
	  && grep -q "^RESETS FAIL with " $(RESETS_DIR)/bad_$*/sim.log \
	  && ! grep "^ERROR" $(RESETS_DIR)/bad_$*/sim.log | grep -qv "$(resets_bad_label_$*)" || { \
	  cat $(RESETS_DIR)/bad_$*.log; echo "the resets check failed for another reason than $(resets_bad_reason_$*)"; exit 1; }
	@grep -m 3 "$(resets_bad_line_$*)" $(RESETS_DIR)/bad_$*/sim.log
	@grep "^RESETS" $(RESETS_DIR)/bad_$*/sim.log
	@echo "the resets check failed on $(resets_bad_reason_$*), as it must"
