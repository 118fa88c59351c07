# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.
Release 3.3 is one layout built for two speed grades of `clk_sys`, the 1.0 GHz of the requirements and 1.1 GHz, on release 2.0's outline, pins, bumps and macro placement, so a top can take it in place of releases 2.0 to 3.2.
It differs from release 3.2 in its power-on, which takes effect at power-on edge 4 again and moves the clock mux to `clk_sys` by a handshake that cuts no phase, so a 50 ns power-on resets the data path from any state and the first transfer follows `es_rst_n` as in release 3.1 (the release notes, Release 3.3).

![routed layout of release 3.3](runs/r32_routed.png)

The documents are in `doc/`: the Eutin-ES specification, the interface (ports and registers), the design review, the integration notes for the top level, and the release notes with the figures of releases 1.0 to 3.3.

**Release 3.3 is signed off at 1.0 GHz. The 1.1 GHz grade is not signed off.**
One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 8ae9752, with an empty build folder, rebuilt the layout, gave SIGNOFF PASS with the release bars for `eutin_es` (1.0 GHz) and `eutin_es_1100` (1.1 GHz), each with 30 checks, 20 of 20 faults caught and the record within 2 %, and then ran every own check with its failing cases and both models, the four-state power-on at 50 ns included, with exit status 0 in 1 h 31 min (run r32_release).
The 1.1 GHz grade fails one own check: the locked testbench run at 0.909 ns passes 10 of its 12 runs, because its 1 ps step makes the clock 910 ps, which `neighbour_switch` reads as 1.0011 cycles against its 1.001 limit, and `restart` logs one full-rate window a cycle late. Both rows stand in `signoff/pending`, and they are its only rows.

## Targets and results of release 3.3

Sign-off figures are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates; the own scripts are named.
Each row names the run and commit that measured it; run r32_release on commit 8ae9752 rebuilt the layout, with a DEF and netlist byte for byte those of the working build that wrote `runs/signoff.csv` (the run record r32).

| target | limit | 1.0 GHz (`signoff/eutin_es.toml`) | 1.1 GHz (`signoff/eutin_es_1100.toml`) |
|---|---|---|---|
| setup slack, all modes, SS | 0 or better | +168.7 ps (func_a), +362.6 ps (func_b), +674.9 ps (shift, r32_release at 8ae9752) | +81.0 ps (func_a), +362.6 ps (func_b), +674.9 ps (shift, r32_release at 8ae9752) |
| hold slack, all modes, SS and FF | 0 or better | +10.7 ps (FF, r32_release at 8ae9752) | +10.7 ps (FF, r32_release at 8ae9752) |
| logic power at the workload, `power_mw - macro_power_mw` | at most 19.0 mW; 20.9 mW at 1.1 GHz | 16.70 mW of 92.30 mW (r32_release at 8ae9752) | 18.19 mW of 101.13 mW (r32_release at 8ae9752) |
| static IR drop per rail (bumps as in the integration notes, What the top must provide) | 12.6 mV (2 % of 0.63 V) | VDD 9.03 mV, VSS 9.85 mV (r32_release at 8ae9752) | VDD 9.91 mV, VSS 10.80 mV (r32_release at 8ae9752) |
| write and read throughput, read latency, queue-full drops | 1 and 1 beat a cycle, 6 cycles, 0 | 1.0 and 1.0, 6, 0 (bench workload, r32_release at 8ae9752) | the same on the RTL at 0.909 ns (make bench-1100, r32_release at 8ae9752) |
| clk_es insertion at every sink, mode difference, skew (own script, routed and extracted) | 350 ps, 25 ps, 80 ps | 261.1 to 303.8 ps, 1.2 ps, 41.5 ps (make insertion, r32_release at 8ae9752) | the same tree |
| shortest clk_es phase in a clock switch (own script) | 500 ps; at 1.1 GHz the steady clk_sys phases; with SDF no window phase under the steady state | 500 ps on the RTL and the routed netlist, 432 beats read back; with SDF at SS and FF every window phase equals the steady state (507/493 ps at the mux at SS), 0 timing-check violations (r32_release at 8ae9752) | 454/455 ps against steady clk_sys phases of 454/455 ps, 432 beats; with SDF 461/448 ps at SS and 457/452 ps at FF in every window as in the steady state, 0 timing-check violations (r32_release at 8ae9752) |
| locked testbench, every run | BENCH PASS | 12 of 12 (sign-off bench, r32_release at 8ae9752) | 10 of 12 at 0.909 ns on the RTL and the routed netlist (make bench-1100); restart and neighbour_switch fail inside the bench, so the 1.1 GHz grade is not signed off while these rows stand (r32_release at 8ae9752) |
| reset pins: two single resets that touch, a 50 ns power-on, a CMD write at each pclk edge around the fall of es_rst_n, 128 pairs of single resets that may make a power-on, a 50 ns power-on with clk_es stopped, the first accepted request after a power-on, every clk_es phase out of reset (own bench) | CLK_SEL and clk_es kept; clk_es back on clk_sys with no cut phase; the outcomes of the interface, section Resets; rd_valid and rd_underflow 0 when the pins rise; requests from clk_es edge 133 answered; no clk_es phase or cycle out of reset shorter than those of its clock | 180 runs pass on the RTL, shortest phase and cycle out of reset 500 and 1,000 ps, rd_valid 0 38.75 ns after the pins fall with clk_es stopped, 40 of 40 requests from edge 133 answered (make resets, r32_release at 8ae9752); the RTL of release 3.2 fails all 8 runs with clk_es stopped and answers 21 to 29 of the 40 requests (run record r32) | cases 5, 6 and 7 pass at 0.909 ns, shortest 454 and 909 ps, rd_valid 0 38.1 to 38.9 ns after the pins fall, 40 of 40 requests answered; release 3.2 fails all of cases 6 and 7 there, answering 19 to 27 of the 40 (make resets, r32_release at 8ae9752) |
| signal and supply layers, routing, DRC, LVS | M1 to M7, M8 and M9; no marker | 0 router violations, 0 DRC markers in the judged rules (85 of 425 windows), LVS clean (r32_release at 8ae9752) | the same GDS |
| outline, pins, bumps, macro placement | release 2.0's | 240.192 x 160.110 um; LEF equal to release 2.0's rebuilt from its commit d290d74, no supply shape changed (make lef-compare, r32_release at 8ae9752) | the same layout |
| SLVT share of cells (own script) | at most 25 % | 4.25 % (make vt-share, r32_release at 8ae9752) | the same layout |
| placed cells | about 50,000 planned; the size check allows 75,000 synthesized | 62,000 placed (taps and fill aside), 44,262 synthesized (r32_release at 8ae9752) | the same layout |
| coverage; mutants caught; faults planted by the sign-off command | 90 %; 85 % and 70 %; each caught | 99.4 % and 99.2 %; 93.3 % and 100 %; 20 of 20 (r32_release at 8ae9752) | the same; 20 of 20 (r32_release at 8ae9752) |
| scan shift through every chain; no control output unknown after a 50 ns power-on from an unknown state (own scripts) | 8 chains; none after 50 ns | 8 chains of 1,404 or 1,405 flops; every output known from 40.3 ns, before the pins rise (routed netlist, r32_release at 8ae9752) | the same netlist |

## Status

Closed: the power-on (one register at power-on edge 4, a clock-mux move that cuts no phase, 50 ns from any state, the first transfer as for es_rst_n, with cases 6 and 7 of the own reset bench, its case 5, the judge of clk_es phases out of reset and the four-state check at 50 ns), the claim of release 3.2 corrected to not signed off, sign-off of the new layout at both grades, and, from releases 3.0 to 3.2, the reset pins, the clock-mux cells at the clock pins, both grades on one layout, the 1.1 GHz paths cut in the RTL with a proof against release 2.0, the grid change for the drop at the macros, release 2.0's outline, pins, bumps and LEF, the clock switch at both grades, power by group at both grades, hand-off views at both grades, and runs/signoff.csv recorded for both configurations.

Open (the bench's two misses are the project's own rows in `signoff/pending`, each with its figure; under the other items no check fails, so they have no row):
- The 1.1 GHz grade is not signed off while the two rows of the locked testbench at 0.909 ns stand (above). Both runs read every beat back and pass at 0.908 ns and at 1.0 ns; they stay in as listed misses.
- With clk_otl stopped high in mode B, the clock gate holds clk_es high and a power-on cannot restart it; this follows from the mux's design and was not simulated.
- Hold at FF is +10.7 ps at both grades, held by 2,227 hold buffers of the ECO stage (r32_release at 8ae9752).
- At 1.1 GHz the worst setup path runs from the ingress stage into the tributary table (`u_ingress.stage_trib[0]` to `u_trib.w_entry[0]`) (+81.0 ps, r32_release at 8ae9752).
- Synthesis gives 44,262 cells for release 3.3 (r32_release at 8ae9752), 42,638 for release 3.2 (r31 at 22aded4) and 44,157 for release 3.1 (r30 at f2b333a) from the same scripts, with small RTL changes between them.
- The VSS drop of releases 1.0 to 1.2 (12.95 mV) misses the 12.6 mV limit by 0.35 mV, which their records gave as a pass (the release notes, Release 1.2 and Release 1.0).
- The alarm table's rewrite rests on the bench, the mutants and the sign-off RTL check; the RTL change proof covers the egress and the page allocator only.
- The reset behaviour is judged in zero-delay simulation of the RTL and, for unknown states, of the routed netlist; the window in which pins that overlap for 9 to 25 ns may or may not count as a power-on, and the margin by which the clk_otl gate closes before the clk_sys gate opens at a power-on (at most 0.72 ns against at least 1.8 ns), rest on the design and the constraints, not on a timed simulation.
- Figures through the SRAMs are estimates, because their timing views are typical only.
- The 576 spares are kept by set_dont_touch in the hand-off constraints; that was not tried in a top-level optimization.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the reset bench with its failing cases, the failing case of the neighbour-mux run, the clock-gate activity check with its failing cases, the RTL change proof with its failing case, then synthesis, floorplan and placement with the floorplan check and its failing cases, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout at both grades.

`make signoff` builds release 3.3 from an empty build folder to GDS and the hand-off views, runs the whole sign-off at 1.0 GHz and at 1.1 GHz (`SIGNOFF_FLAGS=--release` applies the release bars), and then the project's own checks with their failing cases.
The flow builds at 1.1 GHz; the constraints read the `clk_sys` period from `CLK_SYS_PS` (1000 or 909), which each sign-off configuration and hand-off session sets.
`make handoff` writes the views into `build/handoff/`: GDS, LEF, a Liberty model for each mode and corner at each grade compared with flat timing, the scan-inserted netlist with its chain order, SPEF, each grade's three constraint files with the spares kept, the insertion figures and the spare listing.
Other targets: `make place`, `make cts`, `make route`, `make final`, `make gds`, `make insertion`, `make checks`, `make scan-enable`, `make spare-check`, `make power-groups`, `make clock-switch` and `make clock-switch-1100`, `make clock-switch-timed` and `make clock-switch-timed-1100`, `make bench-1100`, `make resets`, `make gate-activity`, `make rtl-change-proof`, `make model` (needs the Debian package rumur), `make picture-final`, `make drc-seeds`, and `make lef-2v0` with `make lef-compare` (release 2.0's LEF built from its commit, and the comparison).

Release 3.2 builds from its commit: `git checkout 22aded4 && make signoff SIGNOFF_FLAGS=--release` (1 h 24 min in run r31_release); its record check now fails against the figures of release 3.3 in `runs/signoff.csv`, and it is not signed off (the release notes, Release 3.2).
Release 3.1 builds from its commit: `git checkout f2b333a && make signoff SIGNOFF_FLAGS=--release` (1 h 07 min in run r30_release); its record check fails in the same way.
Release 3.0 builds from its commit: `git checkout b03e47d && make signoff SIGNOFF_FLAGS=--release` (3 h 02 min in run r29_release).
Release 2.0 builds from its commit: `git checkout d290d74 && make signoff SIGNOFF_FLAGS=--release` (1 h 31 min in run r24_release, at commit fe2cc20, whose RTL, constraints and flow d290d74 shares).
Releases 1.0 to 1.2 build from their release commits: `git checkout 92a7382 && make signoff METAL_SIGNOFF_FLAGS=--release` rebuilds and signs off all three (3 h 8 min in run r20_release), and `git checkout 0bca280 && make signoff` release 1.0 alone.
The limit files of releases 1.0 to 2.0 plan 100,000 cells, so their lock check now fails against the current lock, which plans 50,000; the rest of their sign-off is as recorded.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, Tcl (tclsh), GNU patch, the model checker rumur (Debian package `rumur`), and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
ImageMagick is needed only for the pictures.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
