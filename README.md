# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs at 1.0 GHz from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.
Release 2.0 gates the clocks of the registers that hold data between loads, with 308 clock gates, and keeps release 1.2's outline, pins and macro placement.

![routed layout of release 2.0](runs/r22_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst`, the notes for the top level in `doc/integration.rst`, and the history of releases 1.0 to 1.2 with their figures in `doc/release_notes.rst`.

**Release 2.0 is signed off by the sign-off command.** One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit fe2cc20, with an empty build folder, rebuilt it, gave SIGNOFF PASS with the release bars (30 checks, 19 of 19 faults caught, record within 2 %), ran every own check with its failing cases, and ended with exit status 0 in 1 h 31 min (runs/r24_release.rst); its figures equal those below.

## Targets and results of release 2.0

Sign-off figures are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates; the own scripts are named.
Every figure comes from the layout of run r22_gated (commit df6b879), which the release runs r23_release (ffd98fe) and r24_release (fe2cc20) rebuilt with the same figures; each row names the run and commit that measured it.

| target | limit | measured |
|---|---|---|
| setup slack, all modes, SS | 0 or better | +71.8 ps (func_a), +323 ps (func_b), +711 ps (shift) (r22 at df6b879) |
| hold slack, all modes, SS and FF | 0 or better | +9.1 ps (FF, shift), +10 ps (FF, func_a and func_b) (r22 at df6b879) |
| logic power at the workload, `power_mw - macro_power_mw` | at most 19.0 mW (release 1.2: 28.57 mW) | 16.45 mW of 92.11 mW (r22 at df6b879); flop power 5.51 mW against 14.92 mW, clock tree 3.24 mW against 7.09 mW (make power-groups, r24 at fe2cc20) |
| write and read throughput, read latency, queue-full drops | 1 and 1 beat a cycle, 6 cycles, 0 | 1.0 and 1.0, 6, 0 (bench workload, r24 at fe2cc20) |
| clk_es insertion delay at every sink, gated flops included (own script, routed and extracted) | at most 350 ps | 281.8 to 331.1 ps (make insertion, r22 at df6b879) |
| insertion difference between modes at a sink (own script) | at most 25 ps | 0.2 ps (r22 at df6b879) |
| clk_es skew (own script) | at most 80 ps | 49.4 ps (r22 at df6b879) |
| clock-gating setup and hold at every gate | met in every mode and corner | met: slack passes 72 of 72 items, gating checks included (r22 at df6b879, r24 at fe2cc20) |
| static IR drop per rail (bumps as in the integration notes, What the top must provide) | at most 2 % | 1.62 % VDD, 1.75 % VSS (r24 at fe2cc20) |
| signal and supply layers, routing, DRC, LVS | M1 to M7, M8 and M9; no marker | 0 router violations, 0 DRC markers in the sign-off draw and in six further draws (244 of 425 windows), LVS clean (r24 at fe2cc20) |
| outline, pins, macro placement | release 1.2's; die area 38,450 to 38,465 um2 | 240.192 x 160.110 um, 38,457.1 um2; LEF equal to release 1.2's (make lef-compare, r22 at df6b879, r24 at fe2cc20) |
| utilization at the floorplan (own script) | 54 % of the frozen netlist | 53.92 % of the release 1.0 freeze's cells; this netlist fills 52.06 % (make check-floorplan, r24 at fe2cc20) |
| SLVT share of cells (own script) | at most 25 % | 4.00 % (make vt-share, r22 at df6b879) |
| placed cells | about 50,000 planned | 57,745 placed (taps and fill aside, r22 at df6b879), with 612 spare and tie cells and 1,353 ECO hold buffers; 41,809 synthesized |
| coverage; mutants caught | 90 %; 85 % and 70 % | 99.4 % and 99.2 %; 93.3 % and 100 % (r24 at fe2cc20) |
| faults planted by the sign-off command | each caught | 19 of 19: the irq and underflow-alarm terms, a write-queue gate enable stuck at 0, a table gate opened by its neighbour, and the gates' test enable cut (scan shift) (r24 at fe2cc20) |
| shortest clk_es phase in a clock switch (own script) | at least 500 ps; with SDF no window phase under the steady state | 500 ps on the RTL and the routed netlist, 432 beats read back (r24 at fe2cc20); with SDF at SS and FF no window phase under the steady state (505/495 ps at the mux, 520/480 ps at a leaf at SS), 0 timing-check violations (r24 at fe2cc20) |
| scan shift through every chain; no control output unknown after reset (own scripts) | 8 chains; none | 8 chains of 1,399 or 1,400 flops, all gated flops among them; none (routed netlist, r24 at fe2cc20) |

Total power at the workload is 92.11 mW, 75.66 mW of it in the macros, because the sign-off command adds the specification's macro power to each macro's own Liberty power.

## Status

Closed: the folded rules of releases 1.1 and 1.2 (the locked bench is release 1.2's), the 308 register clock gates with their review (the design review, Release 2.0: clock gating, G1 to G9), the spare clusters in the main flow, the clock tree through the gates, release 1.2's outline, pins and macro placement (LEF equal), the logic power goal, the release run with its hand-off views, runs/signoff.csv recorded from this layout, and one whole `make signoff` from a clean checkout (r24).

Open:
- Hold at FF is +9.1 ps, held by 1,353 hold buffers of the ECO stage, and the VSS drop of 1.75 % needs the bump pattern of the integration notes (What the top must provide).
- The scan-enable tree now reaches its last pin 1,031.4 ps after the port (455.5 ps in release 1.2); it is timed and met in shift, and only measured here.
- Figures through the SRAMs are estimates, because their timing views are typical only.
- A gate enable stuck at 1 changes only power, so the locked testbench cannot catch it, and the sign-off command's mutant draws run that bench: the draw of run r21 left one such survivor (a table entry's enable). The own gate activity check (`make gate-activity`, in `make ci`, r25 at 0ffac09) watches all 308 gates and fails on a gate held open, but it is not part of the sign-off command's mutant count. The draws of runs r23 and r24 left release 1.0's two survivors, which no port shows (the release notes, Release 1.0, Open points). The mutant bars pass.
- The simulator warns that the alarm bits (`overflow`, `underflow_alarm`) are written from 32 processes, one for each gated group; synthesis, equivalence and the sign-off command's RTL checks accept it (r24).
- The DRC deck checks the windows that its seed draws: with six further draws (make drc-seeds, r24) 244 of the 425 windows were checked, with no marker; 139 windows with cells or routing stay unchecked.
- The 576 spares are kept by set_dont_touch in the hand-off constraints; that was not tried in a top-level optimization.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the failing case of the neighbour-mux run, the clock-gate activity check on the RTL with its four failing cases, then synthesis, floorplan and placement with the floorplan check and its failing cases, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

`make signoff` builds release 2.0 from an empty build folder to GDS and the hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--release` applies the release bars) and then the project's own checks with their failing cases.
`make handoff` writes the views into `build/handoff/`: GDS, LEF, a Liberty model for each mode and corner compared with flat timing, the scan-inserted netlist with its chain order, SPEF, the three modes' constraints with the spares kept, the insertion figures and the spare listing.
Other targets: `make place`, `make cts`, `make route`, `make final`, `make gds`, `make insertion`, `make checks`, `make scan-enable`, `make spare-check`, `make power-groups`, `make clock-switch`, `make clock-switch-timed`, `make model` (needs the Debian package rumur), `make picture-final`, `make drc-seeds`, and `make lef-1v2` with `make lef-compare` (release 1.2's LEF built from its commit, and the comparison).

Releases 1.0 to 1.2 build from their release commits: `git checkout 92a7382 && make signoff METAL_SIGNOFF_FLAGS=--release` rebuilds and signs off all three (3 h 8 min in run r20_release), and `git checkout 0bca280 && make signoff` release 1.0 alone.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, Tcl (tclsh), GNU patch, the model checker rumur (Debian package `rumur`), and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
ImageMagick is needed only for the pictures.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
