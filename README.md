# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs at 1.0 GHz from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.

![routed layout](runs/r14_routed.png)

The specification is in `doc/specification.rst`, everything seen at the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the notes for the top level in `doc/integration.rst`.

**Release 1.0, signed off.** Release 1.0 is commit 0bca280. Rebuilt from a clean checkout by `make signoff`, its whole sign-off run gave SIGNOFF PASS in func_a, func_b and shift at SS and FF, `signoff run --release` on the same build gave SIGNOFF PASS with nothing open, and every own script passed (runs/r15_release.rst). The build repeated the layout of commit 7cb8a62 exactly, so the figures below, recorded from that layout as run r14_signoff, are the release's.

**Release 1.1, an ECO on release 1.0.** An empty read of a tributary that is not enabled no longer sets its underflow alarm, so deprovisioning raises neither `ALARM` nor `irq`, and the block now carries 612 spare cells.
Release 1.1 was made as a scripted ECO on the routed layout of release 1.0 (`make eco`, specification section Release 1.1), whose RTL and scripts stay as they were; the RTL and bench changes are patches in `eco/`.
Its own sign-off configuration, `signoff/eutin_es_eco.toml`, with the same limits, a frozen table on release 1.0's DEF and goals that keep its cells and margins, gave SIGNOFF PASS (runs/r16_eco.rst).
Both releases were rebuilt together from a clean checkout of commit 1ed0053 by `make signoff`: both whole sign-off runs gave SIGNOFF PASS with the same figures, and `signoff run signoff/eutin_es_eco.toml --release` on that build gave SIGNOFF PASS with nothing open (runs/r17_release.rst).

| release 1.1 target | limit | measured | run, commit |
|---|---|---|---|
| deprovisioning case (bench) | fails on the 1.0 RTL, passes on 1.1 | irq rises at the first deprovisioning on 1.0; `BENCH PASS` on 1.1 | make eco-case-release, eco-case, r16, ac145d6 |
| cells of release 1.0 moved, removed, resized | 0 | 0, 0, 0 (623 added: 11 patch, 612 spare and tie) | r16_eco, ac145d6 |
| placement, clock tree, pins, outline kept | no change | no change (the 36 spare flops listed as added sinks) | r16_eco, ac145d6 |
| nets rerouted | only around the change | 106 | r16_eco, ac145d6 |
| netlist differs from release 1.0 (own script) | only at the changed register | only at `u_alarm.set_underflow`, spare flops aside | make eco-diff, r16, ac145d6 |
| setup and hold slack | release 1.0's margins kept (goals 38 ps, 7.5 ps) | +38.2 ps (func_a, SS), +7.5 ps (FF) | r16_eco, ac145d6 |
| ECO stage's own timing, one corner a session | beside sign-off | setup +24.4 ps at SS, hold +7.8 ps at FF | make eco-timing, r16, ac145d6 |
| spare cells (own script) | about 1 %, spread, dense areas included | 612 in 36 clusters, 1.04 % of 58,712 placed cells | make spare-check, r16, ac145d6 |
| coverage, mutants on the 1.1 RTL | 90 %; 85 % and 70 % | 99.4 / 99.2 %; 93.3 % and 100 % | r16_eco, ac145d6 |
| views against flat timing (own script) | as release 1.0 | each figure within 0.1 ps of release 1.0's; fast view's clock-to-output 301.4 ps against 494.0 ps slow | make eco-view-compare, r17, ef7a4d1 |
| DRC | no marker in a judged rule | 0 in the default draw of 85 windows and in each of 6 further draws (seeds 2 to 7), 247 distinct windows of 425 | r16_eco; make drc-seeds, r17, 04cdbd5 |
| IR drop, insertion, skew, scan shift, reset | as release 1.0 | 1.63 / 1.85 %; 222.3 to 240.3 ps; 16.7 ps; 8 chains; no X | r16_eco and make eco-layout-checks, ac145d6 |

## Targets and results

Figures from the sign-off command are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates; the own scripts are named.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack, all modes, SS | 0 or better | +38.2 ps (func_a), +315.8 ps (func_b), +757.5 ps (shift) | r14_signoff, 7cb8a62 |
| hold slack, all modes, SS and FF | 0 or better | +7.5 ps (FF) | r14_signoff, 7cb8a62 |
| write and read throughput | 1 beat a cycle each | 1.0 and 1.0 | r14_signoff (bench workload), 7cb8a62 |
| read latency | at most 6 cycles | 6 | r14_signoff (bench, every run), 7cb8a62 |
| queue-full drops in the workload | 0 | 0 | r14_signoff (bench workload), 7cb8a62 |
| clk_es insertion delay, both modes (own script, routed and extracted) | at most 350 ps | 222.3 to 240.3 ps | make insertion, r14, 7cb8a62 |
| insertion difference between modes at a sink (own script) | at most 25 ps | 1.4 ps | make insertion, r14, 7cb8a62 |
| clk_es skew (own script) | at most 80 ps | 16.7 ps | make insertion, r14, 7cb8a62 |
| static IR drop per rail (bumps as in doc/integration.rst) | at most 2 % | 1.63 % VDD, 1.85 % VSS | r14_signoff, 7cb8a62 |
| signal and supply layers | M1 to M7, M8 and M9 | met, 0 router violations | r14_signoff, 7cb8a62 |
| DRC | no marker in a judged rule | 0 in the 85 of the die's 425 windows of 10 um that the sign-off command draws by its seed; 0 in each of 12 further draws (seeds 2 to 13), 283 distinct windows with the first (runs/r17_release.rst) | r14_signoff, 7cb8a62; r17_release, 1ed0053 |
| LVS | clean | clean (metal traced to the cells' pins; the kit has no device deck) | r14_signoff, 7cb8a62 |
| outline (locked goal 38,450 to 38,465 um2) | 3:2, 54 % at the floorplan | 240.192 x 160.110 um die, 38,457.1 um2, 53.92 % | r14_signoff, 7cb8a62 (fixed at RTL freeze, r05_placement) |
| SLVT share of cells (own script) | at most 25 % | 1.06 % | make vt-share, r14, 7cb8a62 |
| placed cells | about 50,000 planned (the specification gives the measured size) | 58,089 (taps and fill aside) | r14_signoff, 7cb8a62 |
| line and branch coverage | at least 90 % | 99.4 % and 99.2 % | r14_signoff, 7cb8a62 |
| mutants caught | 85 % of 30, 70 % of 20 in control | 93.3 % and 100 % | r14_signoff, 7cb8a62 |
| shortest clk_es phase in a clock switch (own script) | at least 500 ps in zero delay; with delays, no window phase under the steady state | 500 ps on the RTL and the routed netlist in zero delay; with SDF at SS 509/491 ps at the mux and 518/482 ps at a leaf in steady state and in every switch window, 432 beats read back | make clock-switch, clock-switch-netlist, clock-switch-timed, r14, 7cb8a62 |
| scan shift through every chain (own script) | 8 chains | 8 chains of 1,399 or 1,400 flops pass | make scan-shift on the routed netlist, r14, 7cb8a62 |
| no control output unknown after reset (own script) | none | none, RTL and routed netlist | make reset-x, r14, 7cb8a62 |
| scan_en tree in shift (own script, measured only) | timed at 10 ns | last pin 455.5 ps after the port, worst slew 165.5 ps | make scan-enable, r14, 7cb8a62 |

Power at the workload is 104.1 mW, 75.5 mW of it in the macros, because the sign-off command adds the specification's macro power to each macro's own Liberty power; the IR figure holds at that power and only with the bump pattern of the specification.
The own scripts were run on the routed layout of 7cb8a62 as run r14: `make handoff RUN=r14`, `make insertion`, `make checks` (scan shift, four-state reset, Vt share), `make scan-enable`, `make clock-switch`, `make clock-switch-netlist`, `make clock-switch-timed`, `make check-floorplan` and `make model`, each with its failing case.

## Status

Release 1.1 is signed off on its ECO layout: SIGNOFF PASS from the whole run of `signoff/eutin_es_eco.toml` and every own ECO check passing (runs/r16_eco.rst), and again from a clean rebuild with the release bars (runs/r17_release.rst).
Release 1.0 (commit 0bca280) is signed off: SIGNOFF PASS from the whole run and from the release bars on a clean rebuild, every own script passing, and nothing in `signoff/pending` (runs/r15_release.rst). The figures come from the same layout, run r14_signoff at commit 7cb8a62.

Closed: the specification and interface, the protocol models (`make model`), the full-size RTL (frozen, `WQ_DEPTH` = 4) with its testbench (twelve runs, among them neighbour clock muxes and test mode), coverage and mutants, the constraints of the three modes (scan_en timed in shift), synthesis, floorplan, power grid, scan insertion and the scan-enable tree, clock tree, routing, GDS, and the hand-off views (`make handoff`: a timing model for each mode and corner, the scan chain order, stand-alone constraints), and both results of the requirements: the clock-switch simulation, with SDF delays too, and the insertion figures from the routed, extracted database.

`signoff/pending` holds no row, because no check of the sign-off command fails on either release; the open items below are not failing checks.
Two mutants of the first draw and two of the second survive because no port shows them; the reasoning is in runs/r04_forwarding.rst and runs/r13_neighbour_switch.rst, and the mutant bars pass.
Thin margins: hold is +7.5 ps at FF, and the VSS drop is 1.85 % of 2 %, which holds only with the bump pattern given in doc/integration.rst.
The DRC deck has checked only the windows that its draws reached (DRC row); the rest of the die is unchecked.
Figures through the SRAMs are estimates, because their timing views are typical only.
Release 1.1's spare cells were not tried for a metal-only change, and their do-not-touch mark lives only in the database, not in the netlist and DEF handed on (runs/r16_eco.rst).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the failing case of the neighbour-mux run, the same for release 1.1's patched RTL and bench with its deprovisioning case on both RTLs and the failing case of the ECO netlist comparison, then synthesis, floorplan and placement with the floorplan check (and its failing case), equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

Other targets: `make place`, `make gds`, `make insertion`, `make handoff` (GDS, LEF, a Liberty model for each of func_a, func_b and shift at the slow, typical and fast corners with their comparison against flat timing, scan-inserted netlist with its chain order, SPEF, the three modes' constraints and the insertion figures, in `build/handoff/`), `make checks` (scan shift, four-state reset, Vt share), `make scan-enable`, `make clock-switch`, `make clock-switch-timed`, `make model` (needs the Debian package rumur), `make picture` and `make picture-final` (need ImageMagick), `make eco` (release 1.1 on the routed layout of release 1.0, with its timing), `make eco-handoff` (the views of release 1.1 with the spare listing, in `build/eco/handoff/`), `make eco-view-compare` (those views against flat timing), `make drc-seeds` and `make drc-windows` (further DRC draws on the layout of release 1.1 and the windows they checked; `make drc-windows-bad` is its failing case), `make eco-checks` and `make eco-checks-bad`, and `make signoff`, which rebuilds everything from an empty build folder, runs the sign-off command and the project's own checks for release 1.0, then builds the ECO of release 1.1 and does the same for it.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, Python 3, Tcl (tclsh), GNU patch (the ECO's patches), the model checker rumur (Debian package `rumur`; `make model`, which `make signoff` runs after the sign-off run, stops without it), and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
ImageMagick is needed only for the pictures.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
