# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs at 1.0 GHz from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.

![placed layout](runs/r05_place.png)

The specification is in `doc/specification.rst`, everything seen at the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

**The design is not signed off.** It has been placed and its constraints checked; routing and the full sign-off run are open (see Status).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| write and read throughput | 1 beat a cycle each | 1.0 and 1.0 | bench workload, 201510d |
| read latency | at most 6 cycles | 6 | bench, every run, 201510d |
| queue-full drops in the workload | 0 | 0 | bench workload, 201510d |
| setup slack, func_a, SS, placed | 0 or better (closure target -50 ps at placement) | +126.1 ps | r05_placement, 201510d |
| clk_es insertion delay, both modes | at most 350 ps | 251 to 266 ps (estimate before routing) | r03_trial_tree |
| insertion difference between modes | at most 25 ps | 0.8 ps (estimate before routing) | r03_trial_tree |
| clk_es skew | at most 80 ps | 14.7 ps (estimate before routing) | r03_trial_tree |
| utilization at the floorplan | 54 %, 3:2 outline | 53.92 %, 240.2 x 160.1 um die | r05_placement, 201510d |
| SLVT share of cells | at most 25 % | 2.0 % synthesized, 1.0 % placed | r05_placement, 201510d |
| placed cells | about 50,000 | 54,317 (taps and macros aside, before the clock tree) | r05_placement, 201510d |
| line and branch coverage | at least 90 % | 99.4 % and 99.2 % | make ci, 201510d |
| mutants caught | 85 % of 30, 70 % of 20 in control | 86.7 % and 100 % | make ci, 201510d |
| shortest clk_es phase in a clock switch | at least 500 ps | 500 ps, 432 beats read back | tests/clock_switch on the RTL, ba95095 |
| hold at FF, static IR drop, DRC, LVS | sign-off | not run yet | |

## Status

Closed: the specification and interface, the protocol models (`make model`), the full-size RTL with its testbench, coverage and mutants, the constraints of the three modes, synthesis, floorplan, power grid, scan insertion and placement at 1.0 GHz, equivalence of the placed netlist with the RTL, and a trial clock tree.

Open: routing, GDS and the hand-off views, the full sign-off run in every mode at both corners, the insertion figures from the routed and extracted database, static IR drop, and the clock-switch simulation on the final netlist.
Every open item of the sign-off command stands in `signoff/pending` with its figure.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, then synthesis, floorplan and placement with the floorplan check (and its failing case), equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

Other targets: `make place`, `make picture`, `make model` (needs the Debian package rumur), `make checks` (scan shift, four-state reset, Vt share), and the later stages `cts`, `route`, `gds`.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
