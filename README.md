# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs at 1.0 GHz from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.

![routed layout](runs/r09_routed.png)

The specification is in `doc/specification.rst`, everything seen at the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the notes for the top level in `doc/integration.rst`.

**Signed off.** The whole sign-off run on the routed layout of commit 3092b2f (runs/r09_signoff_pass.rst) gave SIGNOFF PASS in func_a, func_b and shift at SS and FF, and the project's own checks below pass on the same layout.

## Targets and results

Figures from the sign-off command are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates; the own scripts are named.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack, all modes, SS | 0 or better | +107.8 ps (func_a), +342.3 ps (func_b), +740.6 ps (shift) | r09_signoff_pass, 3092b2f |
| hold slack, all modes, SS and FF | 0 or better | +7.8 ps (FF) | r09_signoff_pass, 3092b2f |
| write and read throughput | 1 beat a cycle each | 1.0 and 1.0 | r09_signoff_pass (bench workload), 3092b2f |
| read latency | at most 6 cycles | 6 | r09_signoff_pass (bench, every run), 3092b2f |
| queue-full drops in the workload | 0 | 0 | r09_signoff_pass (bench workload), 3092b2f |
| clk_es insertion delay, both modes (own script, routed and extracted) | at most 350 ps | 233.8 to 249.5 ps | make insertion, 3092b2f |
| insertion difference between modes at a sink (own script) | at most 25 ps | 1.1 ps | make insertion, 3092b2f |
| clk_es skew (own script) | at most 80 ps | 14.6 ps | make insertion, 3092b2f |
| static IR drop per rail | at most 2 % | 1.63 % VDD, 1.85 % VSS | r09_signoff_pass, 3092b2f |
| signal and supply layers | M1 to M7, M8 and M9 | met, 0 router violations | r09_signoff_pass, 3092b2f |
| DRC | no marker in a judged rule | 0 | r09_signoff_pass, 3092b2f |
| LVS | clean | clean (metal traced to the cells' pins; the kit has no device deck) | r09_signoff_pass, 3092b2f |
| outline | 3:2, 54 % at the floorplan | 240.192 x 160.110 um die, 53.92 % | r05_placement at 201510d, fixed at RTL freeze and unchanged in r09_signoff_pass, 3092b2f |
| SLVT share of cells (own script) | at most 25 % | 2.65 % | make vt-share, 3092b2f |
| placed cells | about 50,000 | 57,854 (taps and fill aside) | r09_signoff_pass, 3092b2f |
| line and branch coverage | at least 90 % | 99.4 % and 99.2 % | r09_signoff_pass, 3092b2f |
| mutants caught | 85 % of 30, 70 % of 20 in control | 93.3 % and 100 % | r09_signoff_pass, 3092b2f |
| shortest clk_es phase in a clock switch (own script) | at least 500 ps | 500 ps on the RTL and on the routed netlist (zero delay), 432 beats read back | make clock-switch and clock-switch-netlist, 3092b2f |
| scan shift through every chain (own script) | 8 chains | 8 chains of 1,399 or 1,400 flops pass | make scan-shift on the routed netlist, 3092b2f |
| no control output unknown after reset (own script) | none | none, RTL and routed netlist | make reset-x, 3092b2f |

Power at the workload is 104.5 mW, 75.5 mW of it in the macros, because the sign-off command adds the specification's macro power to each macro's own Liberty power; the IR figure holds at that power.
The own scripts were run on the routed layout of 3092b2f: `make insertion`, `make checks` (scan shift, four-state reset, Vt share), `make clock-switch`, `make clock-switch-netlist` and `make check-floorplan`.

## Status

Closed: the specification and interface, the protocol models (`make model`), the full-size RTL (frozen, `WQ_DEPTH` = 4) with its testbench, coverage and mutants, the constraints of the three modes, synthesis, floorplan, power grid, scan insertion, clock tree, routing, GDS and the hand-off views (`make handoff`), and both results of the requirements: the clock-switch simulation and the insertion figures from the routed, extracted database.

Open, as project rows of `signoff/pending`: the clock-switch simulation of the routed netlist runs without cell delays, and the locked planned size (100,000 cells) is twice the requirements' figure.
Two mutants of the first draw survive because no port shows them, and four of a second draw were not analysed; both are listed with the reasoning in runs/r04_forwarding.rst, and the mutant bars pass.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, then synthesis, floorplan and placement with the floorplan check (and its failing case), equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

Other targets: `make place`, `make gds`, `make insertion`, `make handoff` (GDS, LEF, Liberty for the slow, typical and fast corners, scan-inserted netlist, SPEF, the three modes' constraints and the insertion figures, in `build/handoff/`), `make checks` (scan shift, four-state reset, Vt share), `make clock-switch`, `make model` (needs the Debian package rumur), `make picture` and `make picture-final` (need ImageMagick), and `make signoff`, which rebuilds everything from an empty build folder, runs the sign-off command and the project's own checks.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
