kind = "block"
kit = "asap7"
cells = 50000

# static drop of 2 % of the 0.63 V slow supply, 12.6 mV, judged at the 0.70 V typical supply
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power of the specification, 3.0 and 1.5 mW at 1.0 GHz, taken at 1.1 GHz
[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeregfile_128x64 = 1.65

# clocks by mode; the 1.1 GHz speed grade of clk_sys in mode A
[[timing.clock]]
name = ["clk_es"]
modes = ["func_a"]
period_ns = 0.909

[[timing.clock]]
name = ["clk_es"]
modes = ["func_b"]
period_ns = 1.431

[[timing.clock]]
name = ["clk_es"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_sys"]
modes = ["func_a", "func_b", "shift"]
period_ns = 0.909

[[timing.clock]]
name = ["clk_otl"]
modes = ["func_a", "func_b", "shift"]
period_ns = 1.431

[[timing.clock]]
name = ["pclk"]
modes = ["func_a", "func_b", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_a", "func_b", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["func_a", "func_b", "shift"]
uncertainty_ns = [0.010, 0.030]

# west edge, demapper write bus
[[timing.port]]
name = ["wr_*"]
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 45]

# east edge, mapper read requests and read data
[[timing.port]]
name = ["rq_*"]
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["rd_*"]
modes = ["func_a", "func_b", "shift"]
output_pct = [0, 55]

# south edge, APB, alarm interrupt, resets, scan
[[timing.port]]
name = ["p*", "irq", "scan_*", "test_mode", "es_rst_n"]
modes = ["func_a", "func_b", "shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func_a", "func_b", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput and read latency, printed by the testbench
[[goal]]
figure = "bench_min_write_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_read_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 6

# outline fixed at RTL freeze: 3:2 at 54 % utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 38450
max = 38465
