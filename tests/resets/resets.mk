# reset pins alone, together and meeting, on the rtl. SIM_CHECK comes from the make include under
# tools/.
RESETS_DIR = build/resets
resets_sim = SIM="$(SIM_CHECK)" CELL_MODELS="$(PLATFORM_DIR)/verilog/stdcell"

# broken copies of the rtl, each with the error line it must give, the label that every error
# line of its run must carry and the case that it runs; the sed script is tests/cases/resets_NAME.sed
# unless resets_bad_sed_NAME names another
RESETS_BAD = power_on_single cmd_refusal_late mux_sys_on_at_power_on mux_sys_on_handover power_on_edge_6 \
  power_on_holds_data_path
resets_bad_reason_power_on_single = a power-on taken from a single sample of both pins low
resets_bad_line_power_on_single = ^ERROR case 1 .*: CTRL.CLK_SEL 0 at the first access
resets_bad_label_power_on_single = ^ERROR case 1 
resets_bad_args_power_on_single = +case=1
resets_bad_reason_cmd_refusal_late = CMD refused from the third pclk edge that samples es_rst_n low
resets_bad_line_cmd_refusal_late = ^ERROR case 3 CMD write ending at edge 2, .*: no pslverr on a CMD write that must be refused
resets_bad_label_cmd_refusal_late = ^ERROR case 3 CMD write ending at edge 2, 
resets_bad_args_cmd_refusal_late = +case=3
resets_bad_reason_mux_sys_on_at_power_on = a clock mux whose clk_sys half the power-on turns on at once, as in release 3.1
resets_bad_line_mux_sys_on_at_power_on = ^ERROR case 5 .*: clk_es low phase of [0-9]* ps out of reset, shorter than the 500 ps of its clock
resets_bad_label_mux_sys_on_at_power_on = ^ERROR case 5 
resets_bad_args_mux_sys_on_at_power_on = +case=5
resets_bad_reason_mux_sys_on_handover = a clock mux whose clk_sys half the power-on turns on at once, cutting the handover phase
resets_bad_sed_mux_sys_on_handover = tests/cases/resets_mux_sys_on_at_power_on.sed
resets_bad_line_mux_sys_on_handover = ^ERROR case 2 .*: clk_es low phase of [0-9]* ps started by clk_otl and cut short after the power-on took effect
resets_bad_label_mux_sys_on_handover = ^ERROR case 2 
resets_bad_args_mux_sys_on_handover = +case=2
resets_bad_reason_power_on_edge_6 = a power-on that moves the clock mux at pclk edge 6
resets_bad_line_power_on_edge_6 = ^ERROR case 6 .*: rd_valid 1, rd_underflow 0 when the pins rise
resets_bad_label_power_on_edge_6 = ^ERROR case 6 
resets_bad_args_power_on_edge_6 = +case=6
resets_bad_reason_power_on_holds_data_path = a power-on that holds the data path until the mux reset ends
resets_bad_line_power_on_holds_data_path = ^ERROR case 7 .*: no response for tributary 200 to the request sampled at edge 133 (
resets_bad_label_power_on_holds_data_path = ^ERROR case 7 
resets_bad_args_power_on_holds_data_path = +case=7

.PHONY: resets resets-bad $(addprefix resets-bad-,$(RESETS_BAD))

# Cases 5 to 7 run again at the 1.1 GHz grade.
resets:
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl_1100 +case=5 +sys_period_ps=909
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl_1100_6 +case=6 +sys_period_ps=909
	$(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/rtl_1100_7 +case=7 +sys_period_ps=909
	@for run in rtl_1100 rtl_1100_6 rtl_1100_7; do \
	  grep -q "^grade 1.1 GHz, clk_sys period 909 ps, " $(RESETS_DIR)/$$run/sim.log || { \
	    echo "no 1.1 GHz grade line in $(RESETS_DIR)/$$run/sim.log"; exit 1; }; \
	done

resets-bad: $(addprefix resets-bad-,$(RESETS_BAD))

$(addprefix resets-bad-,$(RESETS_BAD)): resets-bad-%:
	@mkdir -p $(RESETS_DIR)
	@if $(resets_sim) sh tests/resets/run.sh rtl $(RESETS_DIR)/bad_$* $(or $(resets_bad_sed_$*),tests/cases/resets_$*.sed) \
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
