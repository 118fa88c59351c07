# Settings common to both speed grades of the one layout: signoff/eutin_es.toml signs off the
# 1.0 GHz grade and signoff/eutin_es_1100.toml the 1.1 GHz grade, and each includes this file
# beside its own locked limits.
design = "design.json"
patience = 3

[files]
synth = "build/synth/eutin_es.v"
def = "build/final/eutin_es.def"
gds = "build/final/eutin_es.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement."

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["es_rst_n", "presetn"]
modes = ["func_a", "func_b"]
reason = "Both reset pins are asynchronous and reach only the reset synchronizers of the clocks that they reset."

[[crossing]]
scheme = "reset"
from = ["es_rst_n", "presetn"]
modes = ["shift"]
reason = "In shift mode the reset pins still reach only the reset synchronizers, which are not scanned."

[[crossing]]
scheme = "reset"
from = ["u_rst.u_por_sync.por_n"]
reason = "The power-on register, on the APB clock, clears the reset synchronizer of the clk_otl mux half, which releases on clk_otl, and both select registers on its own clock. The clk_sys half has no reset and follows the cleared select and clk_otl enable through its synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request*"]
to = ["u_cdc.u_request_sync.stage*"]
reason = "The command request toggle from the APB clock is synchronized into clk_es by two flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge*"]
to = ["u_cdc.u_ack_sync.stage*"]
reason = "The command acknowledge toggle from clk_es is synchronized into the APB clock by two flops."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_op*", "u_cdc.held_trib*", "u_cdc.held_quota*"]
to = ["u_cdc.cmd_op*", "u_cdc.cmd_trib*", "u_cdc.cmd_quota*"]
reason = "The command word is held stable from the request toggle until the acknowledge, and clk_es loads it only when the synchronized request differs from the acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.es_result*"]
to = ["u_cdc.apb_cmd_result*"]
reason = "The command result is held stable from the acknowledge toggle, and the APB clock loads it only when the synchronized acknowledge differs from the one already seen."

[[crossing]]
scheme = "synchroniser"
from = ["u_wce.ready*", "u_alarm.alarm_any*"]
to = ["u_cdc.u_ready_sync.stage*", "u_cdc.u_alarm_sync.stage*"]
reason = "The ready and alarm status bits are synchronized into the APB clock by two flops each."

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.sys_on*", "u_clk.otl_on*"]
to = ["u_cdc.u_sys_sync.stage*", "u_cdc.u_otl_sync.stage*"]
reason = "The clock mux enables are synchronized into the APB clock by two flops each for the status register."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sel*"]
to = ["u_clk.u_sys_sel.stage*", "u_clk.u_otl_sel.stage*"]
reason = "The clock select is synchronized into clk_sys and clk_otl by two flops on each side of the mux."

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.sys_on*", "u_clk.otl_on*"]
to = ["u_clk.u_otl_peer.stage*", "u_clk.u_sys_peer.stage*"]
reason = "Each clock mux enable is synchronized by two flops into the clock of the other side."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func_a", "func_b"]
reason = "In functional use scan_out only repeats the last flop of each chain, which the placement picks and nothing outside reads, and the constraints bound it by a maximum delay with no hold check."

# structure
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "Every APB access completes in one cycle, so pready is tied to 1 by design."

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "The registers are word aligned, so the two lowest address bits are not decoded."

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "No register has a field above bit 11, so the upper write data bits are not read."

# feed points on the m9 straps under 16 um bumps, a 50 um grid for each rail, vdd and vss rows 25 um apart
[power]
mode = "func_a"
sources.VDD = [
  ["M9", 12.69, 11.55], ["M9", 12.69, 17.55], ["M9", 12.69, 23.55],
  ["M9", 18.09, 11.55], ["M9", 18.09, 17.55], ["M9", 18.09, 23.55],
  ["M9", 23.49, 11.55], ["M9", 23.49, 17.55], ["M9", 23.49, 23.55],
  ["M9", 12.69, 61.55], ["M9", 12.69, 67.55], ["M9", 12.69, 73.55],
  ["M9", 18.09, 61.55], ["M9", 18.09, 67.55], ["M9", 18.09, 73.55],
  ["M9", 23.49, 61.55], ["M9", 23.49, 67.55], ["M9", 23.49, 73.55],
  ["M9", 12.69, 111.55], ["M9", 12.69, 117.55], ["M9", 12.69, 123.55],
  ["M9", 18.09, 111.55], ["M9", 18.09, 117.55], ["M9", 18.09, 123.55],
  ["M9", 23.49, 111.55], ["M9", 23.49, 117.55], ["M9", 23.49, 123.55],
  ["M9", 66.69, 11.55], ["M9", 66.69, 17.55], ["M9", 66.69, 23.55],
  ["M9", 72.09, 11.55], ["M9", 72.09, 17.55], ["M9", 72.09, 23.55],
  ["M9", 77.49, 11.55], ["M9", 77.49, 17.55], ["M9", 77.49, 23.55],
  ["M9", 66.69, 61.55], ["M9", 66.69, 67.55], ["M9", 66.69, 73.55],
  ["M9", 72.09, 61.55], ["M9", 72.09, 67.55], ["M9", 72.09, 73.55],
  ["M9", 77.49, 61.55], ["M9", 77.49, 67.55], ["M9", 77.49, 73.55],
  ["M9", 66.69, 111.55], ["M9", 66.69, 117.55], ["M9", 66.69, 123.55],
  ["M9", 72.09, 111.55], ["M9", 72.09, 117.55], ["M9", 72.09, 123.55],
  ["M9", 77.49, 111.55], ["M9", 77.49, 117.55], ["M9", 77.49, 123.55],
  ["M9", 115.29, 11.55], ["M9", 115.29, 17.55], ["M9", 115.29, 23.55],
  ["M9", 120.69, 11.55], ["M9", 120.69, 17.55], ["M9", 120.69, 23.55],
  ["M9", 126.09, 11.55], ["M9", 126.09, 17.55], ["M9", 126.09, 23.55],
  ["M9", 115.29, 61.55], ["M9", 115.29, 67.55], ["M9", 115.29, 73.55],
  ["M9", 120.69, 61.55], ["M9", 120.69, 67.55], ["M9", 120.69, 73.55],
  ["M9", 126.09, 61.55], ["M9", 126.09, 67.55], ["M9", 126.09, 73.55],
  ["M9", 115.29, 111.55], ["M9", 115.29, 117.55], ["M9", 115.29, 123.55],
  ["M9", 120.69, 111.55], ["M9", 120.69, 117.55], ["M9", 120.69, 123.55],
  ["M9", 126.09, 111.55], ["M9", 126.09, 117.55], ["M9", 126.09, 123.55],
  ["M9", 163.89, 11.55], ["M9", 163.89, 17.55], ["M9", 163.89, 23.55],
  ["M9", 169.29, 11.55], ["M9", 169.29, 17.55], ["M9", 169.29, 23.55],
  ["M9", 174.69, 11.55], ["M9", 174.69, 17.55], ["M9", 174.69, 23.55],
  ["M9", 163.89, 61.55], ["M9", 163.89, 67.55], ["M9", 163.89, 73.55],
  ["M9", 169.29, 61.55], ["M9", 169.29, 67.55], ["M9", 169.29, 73.55],
  ["M9", 174.69, 61.55], ["M9", 174.69, 67.55], ["M9", 174.69, 73.55],
  ["M9", 163.89, 111.55], ["M9", 163.89, 117.55], ["M9", 163.89, 123.55],
  ["M9", 169.29, 111.55], ["M9", 169.29, 117.55], ["M9", 169.29, 123.55],
  ["M9", 174.69, 111.55], ["M9", 174.69, 117.55], ["M9", 174.69, 123.55],
  ["M9", 212.49, 11.55], ["M9", 212.49, 17.55], ["M9", 212.49, 23.55],
  ["M9", 217.89, 11.55], ["M9", 217.89, 17.55], ["M9", 217.89, 23.55],
  ["M9", 223.29, 11.55], ["M9", 223.29, 17.55], ["M9", 223.29, 23.55],
  ["M9", 212.49, 61.55], ["M9", 212.49, 67.55], ["M9", 212.49, 73.55],
  ["M9", 217.89, 61.55], ["M9", 217.89, 67.55], ["M9", 217.89, 73.55],
  ["M9", 223.29, 61.55], ["M9", 223.29, 67.55], ["M9", 223.29, 73.55],
  ["M9", 212.49, 111.55], ["M9", 212.49, 117.55], ["M9", 212.49, 123.55],
  ["M9", 217.89, 111.55], ["M9", 217.89, 117.55], ["M9", 217.89, 123.55],
  ["M9", 223.29, 111.55], ["M9", 223.29, 117.55], ["M9", 223.29, 123.55],
]
sources.VSS = [
  ["M9", 15.39, 36.55], ["M9", 15.39, 42.55], ["M9", 15.39, 48.55],
  ["M9", 20.79, 36.55], ["M9", 20.79, 42.55], ["M9", 20.79, 48.55],
  ["M9", 26.19, 36.55], ["M9", 26.19, 42.55], ["M9", 26.19, 48.55],
  ["M9", 15.39, 86.55], ["M9", 15.39, 92.55], ["M9", 15.39, 98.55],
  ["M9", 20.79, 86.55], ["M9", 20.79, 92.55], ["M9", 20.79, 98.55],
  ["M9", 26.19, 86.55], ["M9", 26.19, 92.55], ["M9", 26.19, 98.55],
  ["M9", 15.39, 136.55], ["M9", 15.39, 142.55], ["M9", 15.39, 148.55],
  ["M9", 20.79, 136.55], ["M9", 20.79, 142.55], ["M9", 20.79, 148.55],
  ["M9", 26.19, 136.55], ["M9", 26.19, 142.55], ["M9", 26.19, 148.55],
  ["M9", 63.99, 36.55], ["M9", 63.99, 42.55], ["M9", 63.99, 48.55],
  ["M9", 69.39, 36.55], ["M9", 69.39, 42.55], ["M9", 69.39, 48.55],
  ["M9", 74.79, 36.55], ["M9", 74.79, 42.55], ["M9", 74.79, 48.55],
  ["M9", 63.99, 86.55], ["M9", 63.99, 92.55], ["M9", 63.99, 98.55],
  ["M9", 69.39, 86.55], ["M9", 69.39, 92.55], ["M9", 69.39, 98.55],
  ["M9", 74.79, 86.55], ["M9", 74.79, 92.55], ["M9", 74.79, 98.55],
  ["M9", 63.99, 136.55], ["M9", 63.99, 142.55], ["M9", 63.99, 148.55],
  ["M9", 69.39, 136.55], ["M9", 69.39, 142.55], ["M9", 69.39, 148.55],
  ["M9", 74.79, 136.55], ["M9", 74.79, 142.55], ["M9", 74.79, 148.55],
  ["M9", 112.59, 36.55], ["M9", 112.59, 42.55], ["M9", 112.59, 48.55],
  ["M9", 117.99, 36.55], ["M9", 117.99, 42.55], ["M9", 117.99, 48.55],
  ["M9", 123.39, 36.55], ["M9", 123.39, 42.55], ["M9", 123.39, 48.55],
  ["M9", 112.59, 86.55], ["M9", 112.59, 92.55], ["M9", 112.59, 98.55],
  ["M9", 117.99, 86.55], ["M9", 117.99, 92.55], ["M9", 117.99, 98.55],
  ["M9", 123.39, 86.55], ["M9", 123.39, 92.55], ["M9", 123.39, 98.55],
  ["M9", 112.59, 136.55], ["M9", 112.59, 142.55], ["M9", 112.59, 148.55],
  ["M9", 117.99, 136.55], ["M9", 117.99, 142.55], ["M9", 117.99, 148.55],
  ["M9", 123.39, 136.55], ["M9", 123.39, 142.55], ["M9", 123.39, 148.55],
  ["M9", 166.59, 36.55], ["M9", 166.59, 42.55], ["M9", 166.59, 48.55],
  ["M9", 171.99, 36.55], ["M9", 171.99, 42.55], ["M9", 171.99, 48.55],
  ["M9", 177.39, 36.55], ["M9", 177.39, 42.55], ["M9", 177.39, 48.55],
  ["M9", 166.59, 86.55], ["M9", 166.59, 92.55], ["M9", 166.59, 98.55],
  ["M9", 171.99, 86.55], ["M9", 171.99, 92.55], ["M9", 171.99, 98.55],
  ["M9", 177.39, 86.55], ["M9", 177.39, 92.55], ["M9", 177.39, 98.55],
  ["M9", 166.59, 136.55], ["M9", 166.59, 142.55], ["M9", 166.59, 148.55],
  ["M9", 171.99, 136.55], ["M9", 171.99, 142.55], ["M9", 171.99, 148.55],
  ["M9", 177.39, 136.55], ["M9", 177.39, 142.55], ["M9", 177.39, 148.55],
  ["M9", 215.19, 36.55], ["M9", 215.19, 42.55], ["M9", 215.19, 48.55],
  ["M9", 220.59, 36.55], ["M9", 220.59, 42.55], ["M9", 220.59, 48.55],
  ["M9", 225.99, 36.55], ["M9", 225.99, 42.55], ["M9", 225.99, 48.55],
  ["M9", 215.19, 86.55], ["M9", 215.19, 92.55], ["M9", 215.19, 98.55],
  ["M9", 220.59, 86.55], ["M9", 220.59, 92.55], ["M9", 220.59, 98.55],
  ["M9", 225.99, 86.55], ["M9", 225.99, 92.55], ["M9", 225.99, 98.55],
  ["M9", 215.19, 136.55], ["M9", 215.19, 142.55], ["M9", 215.19, 148.55],
  ["M9", 220.59, 136.55], ["M9", 220.59, 142.55], ["M9", 220.59, 148.55],
  ["M9", 225.99, 136.55], ["M9", 225.99, 142.55], ["M9", 225.99, 148.55],
]

# faults planted in the RTL: the irq and underflow-alarm terms, and the register clock gates
[[fault]]
patch = "tests/cases/faults/alarm_and_as_or.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_read_enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_read_enable_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_read_enable_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_set_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_set_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/alarm_underflow_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_aborted_as_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_aborted_as_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_aborted_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_aborted_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_aborted_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_alarm_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_cut_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_enable_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_or_as_and.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/queue_entry_gate_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trib_entry_gate_neighbour.patch"
fails = "bench"

# the gates' test enable cut from scan_en, found by the own scan shift simulation
[[fault]]
name = "gate_test_enable_cut"
build = "python3 tests/cases/faults/cut_gate_test_enable.py build/final/eutin_es.v"
command = "make scan-shift CHECK_NETLIST=build/final/eutin_es.v"
says = "SCAN SHIFT FAIL"
needs = ["build/final/eutin_es.v"]
