# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.
Release 3.2 is one layout built for two speed grades of `clk_sys`, the 1.0 GHz of the requirements and 1.1 GHz, on release 2.0's outline, pins, bumps and macro placement, so a top can take it in place of releases 2.0 to 3.1.
It differs from release 3.1 in its power-on: the data path, both halves of the command handshake and the APB registers are reset at power-on edges 4 to 6, and the clock mux from edge 6, so a running `clk_es` changes its clock only under registers in reset (the release notes, Release 3.2).

![routed layout of release 3.2](runs/r31_routed.png)

The documents are in `doc/`: the Eutin-ES specification, the interface (ports and registers), the design review, the integration notes for the top level, and the release notes with the figures of releases 1.0 to 3.2.

**Release 3.2 is signed off at 1.0 GHz. The 1.1 GHz grade is not signed off.**
One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 22aded4, with an empty build folder, rebuilt the layout, gave SIGNOFF PASS with the release bars for `eutin_es` (1.0 GHz) and `eutin_es_1100` (1.1 GHz), each with 30 checks, 20 of 20 faults caught and the record within 2 %, and then ran every own check with its failing cases and both models, with exit status 0 in 1 h 24 min (run r31_release).
The 1.1 GHz grade fails one own check: the locked testbench run at 0.909 ns passes 10 of its 12 runs, because its 1 ps step makes the clock 910 ps, which `neighbour_switch` reads as 1.0011 cycles against its 1.001 limit, and `restart` logs one full-rate window a cycle late. Both rows stand in `signoff/pending`.
The four-state reset check keeps a 50 ns power-on from an unknown state, below the 70 ns that the specification now asks, as a listed miss with a row of its own in `signoff/pending`.

## Targets and results of release 3.2

Sign-off figures are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates; the own scripts are named.
Each row names the run and commit that measured it; run r31_release on commit 22aded4 rebuilt the layout, with a DEF and netlist byte for byte those of the working build that wrote `runs/signoff.csv` (the run record r31).

| target | limit | 1.0 GHz (`signoff/eutin_es.toml`) | 1.1 GHz (`signoff/eutin_es_1100.toml`) |
|---|---|---|---|
| setup slack, all modes, SS | 0 or better | +137.0 ps (func_a), +330.9 ps (func_b), +671.2 ps (shift, r31 at 22aded4) | +76.8 ps (func_a), +330.9 ps (func_b), +671.2 ps (shift, r31 at 22aded4) |
| hold slack, all modes, SS and FF | 0 or better | +10.4 ps (FF, r31 at 22aded4) | +10.4 ps (FF, r31 at 22aded4) |
| logic power at the workload, `power_mw - macro_power_mw` | at most 19.0 mW; 20.9 mW at 1.1 GHz | 16.65 mW of 92.27 mW (r31 at 22aded4) | 18.15 mW of 101.10 mW (r31 at 22aded4) |
| static IR drop per rail (bumps as in the integration notes, What the top must provide) | 12.6 mV (2 % of 0.63 V) | VDD 9.04 mV, VSS 11.08 mV (r31 at 22aded4) | VDD 9.92 mV, VSS 12.01 mV (r31 at 22aded4) |
| write and read throughput, read latency, queue-full drops | 1 and 1 beat a cycle, 6 cycles, 0 | 1.0 and 1.0, 6, 0 (bench workload, r31 at 22aded4) | the same on the RTL at 0.909 ns (make bench-1100, r31 at 22aded4) |
| clk_es insertion at every sink, mode difference, skew (own script, routed and extracted) | 350 ps, 25 ps, 80 ps | 275.3 to 317.9 ps, 2.1 ps, 42.5 ps (make insertion, r31 at 22aded4) | the same tree |
| shortest clk_es phase in a clock switch (own script) | 500 ps; at 1.1 GHz the steady clk_sys phases; with SDF no window phase under the steady state | 500 ps on the RTL and the routed netlist, 432 beats read back; with SDF at SS and FF every window phase equals the steady state (508/492 ps at the mux at SS), 0 timing-check violations (r31 at 22aded4) | 454/455 ps against steady clk_sys phases of 454/455 ps, 432 beats; with SDF 462/447 ps at SS and 456/453 ps at FF in every window as in the steady state, 0 timing-check violations (r31 at 22aded4) |
| locked testbench, every run | BENCH PASS | 12 of 12 (sign-off bench, r31 at 22aded4) | 10 of 12 at 0.909 ns on the RTL and the routed netlist (make bench-1100); restart and neighbour_switch fail inside the bench, so the 1.1 GHz grade is not signed off while these rows stand (r31 at 22aded4) |
| reset pins: two single resets that touch, a 50 ns power-on, a CMD write at each pclk edge around the fall of es_rst_n, 128 pairs of single resets that may make a power-on, every clk_es phase out of reset (own bench) | CLK_SEL and clk_es kept; clk_es back on clk_sys; the outcomes of the interface, section Resets; no clk_es phase or cycle out of reset shorter than those of its clock | 170 runs pass on the RTL, shortest phase and cycle out of reset 500 and 1,000 ps (make resets, r31 at 22aded4); the RTL of release 3.1 fails case 5 in 22 of 128 pairs, down to a 1 ps phase (run record r31) | the 128 pairs of case 5 pass at 0.909 ns, shortest 454 and 909 ps; release 3.1 fails 18 of them (make resets, r31 at 22aded4) |
| signal and supply layers, routing, DRC, LVS | M1 to M7, M8 and M9; no marker | 0 router violations, 0 DRC markers in the judged rules (85 of 425 windows), LVS clean (r31 at 22aded4) | the same GDS |
| outline, pins, bumps, macro placement | release 2.0's | 240.192 x 160.110 um; LEF equal to release 2.0's rebuilt from its commit d290d74, no supply shape changed (make lef-compare, r31 at 22aded4) | the same layout |
| SLVT share of cells (own script) | at most 25 % | 5.13 % (make vt-share, r31 at 22aded4) | the same layout |
| placed cells | about 50,000 planned; the size check allows 75,000 synthesized | 60,065 placed (taps and fill aside), 42,638 synthesized (r31 at 22aded4) | the same layout |
| coverage; mutants caught; faults planted by the sign-off command | 90 %; 85 % and 70 %; each caught | 99.4 % and 99.2 %; 93.3 % and 100 %; 20 of 20 (r31 at 22aded4) | the same; 20 of 20 (r31 at 22aded4) |
| scan shift through every chain; no control output unknown after a power-on from an unknown state (own scripts) | 8 chains; none after the 70 ns of the specification | 8 chains of 1,404 or 1,405 flops; none after 70 ns; after 50 ns the data outputs stay unknown until 61.2 ns and five scan_out bits to the end of the run, a listed miss (routed netlist, r31 at 22aded4) | the same netlist |

## Status

Closed: the power-on (the data path, the command handshake and the APB registers reset at power-on edges 4 to 6, the clock mux from edge 6, with case 5 of the own reset bench and the judge of clk_es phases out of reset), the clock-mux cells placed at the clock pins, sign-off of the new layout at both grades, and, from releases 3.0 and 3.1, the reset pins, both grades on one layout, the 1.1 GHz paths cut in the RTL with a proof against release 2.0, the grid change for the drop at the macros, release 2.0's outline, pins, bumps and LEF, the clock switch at both grades, power by group at both grades, hand-off views at both grades, and runs/signoff.csv recorded for both configurations.

Open (the bench's two misses and the four-state check's 50 ns power-on are the project's own rows in `signoff/pending`, each with its figure; under the other items no check fails, so they have no row):
- The 1.1 GHz grade is not signed off while the two rows of the locked testbench at 0.909 ns stand (above). Both runs read every beat back and pass at 0.908 ns and at 1.0 ns; they stay in as listed misses.
- A power-on from an unknown state needs 70 ns, where release 3.1 needed 50 ns, because the clock mux moves at power-on edge 6. In the four-state simulation of the routed netlist a 50 ns one leaves the data outputs unknown until 61.2 ns and five scan_out bits unknown to the end of the run (r31 at 22aded4); it stays in `make reset-x` as a listed miss.
- When clk_es has no edge at all between power-on edges 4 and 6, as with clk_otl stopped in mode B, the data path takes its reset on clk_sys three edges after the mux moves; the phases before it are whole. With clk_otl stopped high in mode B, the clock gate holds clk_es high and a power-on cannot restart it; this follows from the mux's design and was not simulated.
- Hold at FF is +10.4 ps at both grades, held by 2,215 hold buffers of the ECO stage (r31 at 22aded4).
- The drop on VSS rose from 9.84 to 11.08 mV at 1.0 GHz and to 12.01 mV at 1.1 GHz with the same power, at a spot beside the macro clock buffers of `u_link`, leaving 0.59 mV of the 12.6 mV at 1.1 GHz (r31 at 22aded4); the cause was not traced, and the figure holds only with the bump pattern of the integration notes.
- At 1.1 GHz the worst setup path is the write-queue count into the newest pointer of another pair (`g_pair[3].u_wq.count[0]` to `g_pair[0].u_wq.newest[0]`) (+76.8 ps, r31 at 22aded4).
- Synthesis gives 42,638 cells for release 3.2 (r31 at 22aded4), 44,157 for release 3.1 (r30 at f2b333a) and 42,346 for release 3.0 (r26 at 7a73da7) from the same scripts, with small RTL changes between them.
- The VSS drop of releases 1.0 to 1.2 (12.95 mV) misses the 12.6 mV limit by 0.35 mV, which their records gave as a pass (the release notes, Release 1.2 and Release 1.0).
- The alarm table's rewrite rests on the bench, the mutants and the sign-off RTL check; the RTL change proof covers the egress and the page allocator only.
- The reset behaviour is judged in zero-delay simulation of the RTL; the window in which pins that overlap for 9 to 25 ns may or may not count as a power-on, and the margin by which the data path takes the power-on reset before the mux moves, rest on the design and the constraints, not on a timed simulation.
- Figures through the SRAMs are estimates, because their timing views are typical only.
- The 576 spares are kept by set_dont_touch in the hand-off constraints; that was not tried in a top-level optimization.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the reset bench with its failing cases, the failing case of the neighbour-mux run, the clock-gate activity check with its failing cases, the RTL change proof with its failing case, then synthesis, floorplan and placement with the floorplan check and its failing cases, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout at both grades.

`make signoff` builds release 3.2 from an empty build folder to GDS and the hand-off views, runs the whole sign-off at 1.0 GHz and at 1.1 GHz (`SIGNOFF_FLAGS=--release` applies the release bars), and then the project's own checks with their failing cases.
The flow builds at 1.1 GHz; the constraints read the `clk_sys` period from `CLK_SYS_PS` (1000 or 909), which each sign-off configuration and hand-off session sets.
`make handoff` writes the views into `build/handoff/`: GDS, LEF, a Liberty model for each mode and corner at each grade compared with flat timing, the scan-inserted netlist with its chain order, SPEF, each grade's three constraint files with the spares kept, the insertion figures and the spare listing.
Other targets: `make place`, `make cts`, `make route`, `make final`, `make gds`, `make insertion`, `make checks`, `make scan-enable`, `make spare-check`, `make power-groups`, `make clock-switch` and `make clock-switch-1100`, `make clock-switch-timed` and `make clock-switch-timed-1100`, `make bench-1100`, `make resets`, `make gate-activity`, `make rtl-change-proof`, `make model` (needs the Debian package rumur), `make picture-final`, `make drc-seeds`, and `make lef-2v0` with `make lef-compare` (release 2.0's LEF built from its commit, and the comparison).

Release 3.1 builds from its commit: `git checkout f2b333a && make signoff SIGNOFF_FLAGS=--release` (1 h 07 min in run r30_release); its record check now fails against the figures of release 3.2 in `runs/signoff.csv`.
Release 3.0 builds from its commit: `git checkout b03e47d && make signoff SIGNOFF_FLAGS=--release` (3 h 02 min in run r29_release).
Release 2.0 builds from its commit: `git checkout d290d74 && make signoff SIGNOFF_FLAGS=--release` (1 h 31 min in run r24_release, at commit fe2cc20, whose RTL, constraints and flow d290d74 shares).
Releases 1.0 to 1.2 build from their release commits: `git checkout 92a7382 && make signoff METAL_SIGNOFF_FLAGS=--release` rebuilds and signs off all three (3 h 8 min in run r20_release), and `git checkout 0bca280 && make signoff` release 1.0 alone.
The limit files of releases 1.0 to 2.0 plan 100,000 cells, so their lock check now fails against the current lock, which plans 50,000; the rest of their sign-off is as recorded.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, Tcl (tclsh), GNU patch, the model checker rumur (Debian package `rumur`), and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
ImageMagick is needed only for the pictures.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
