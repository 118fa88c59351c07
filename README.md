# Eutin-ES

Eutin-ES is the shared tributary elastic store of one 200G high-order group of an OTN multiplexer.
The demapper writes 256-bit beats of up to 256 tributaries on the west edge, one a cycle and never stalled, and the mapper reads them back by tributary on the east edge six cycles after each request.
The beats are kept as linked lists of two-beat pages in a pool of 512 pages in four bank pairs (eight 256x128 SRAMs), with four 128x64 two-port macros for the contexts, the page links and the free-page FIFOs.
The block runs at 1.0 GHz from `clk_sys` (mode A) or at 698.81 MHz from `clk_otl` (mode B) through its own glitch-free clock mux, is configured over APB, and is laid out flat in ASAP7.

![routed layout](runs/r14_routed.png)

The specification is in `doc/specification.rst`, everything seen at the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the notes for the top level in `doc/integration.rst`.

**Release 1.0, signed off.** Release 1.0 is commit 0bca280. Rebuilt from a clean checkout by `make signoff`, its whole sign-off run gave SIGNOFF PASS in func_a, func_b and shift at SS and FF, `signoff run --release` on the same build gave SIGNOFF PASS with nothing open, and every own script passed (runs/r15_release.rst). The build repeated the layout of commit 7cb8a62 exactly, so the figures below, recorded from that layout as run r14_signoff, are the release's.

**Release 1.2, a metal-only fix on release 1.1.** `irq` is now `IRQ_EN` and (`ALARM` or `ABORTED`), so a command that `es_rst_n` cuts off raises `irq` (interface, section Registers; the rule of releases 1.0 and 1.1 was `IRQ_EN` and `ALARM`).
Release 1.2 was made in metal alone on the routed layout of release 1.1, whose sources and scripts stay as they were (`make metal`, specification section Release 1.2); the RTL and bench changes are patches in `eco/1v2/`.
The spare `spare_10_05_nand2x1` of cluster 10 now serves as the OR of `ALARM` and `aborted`: it is fed from the two flops' inverted outputs and drives the `ALARM` input of the `AND3x1` ahead of the `irq` register.
Only the masks V1, M2, V2 and M3 changed: V1 for the cuts onto the spare's and the gate's pins, M2 and M3 for the new and the cut branches, and V2 for the turns between them; M1's drawn shapes are unchanged, because the new vias' M1 enclosures lie inside the cells' pins.
Its own sign-off configuration, `signoff/eutin_es_metal.toml`, with a frozen table on release 1.1's DEF that keeps the base layers, clock tree, pins, outline and every mask from V3 up, goals of no added, removed, moved or resized cell and release 1.1's margins, and sixteen planted mutants, gave SIGNOFF PASS (runs/r18_metal_fix.rst).
Release 1.2 is commit 92a7382. One `make signoff METAL_SIGNOFF_FLAGS=--release` on a clean checkout of it rebuilt all three layouts byte for byte and gave SIGNOFF PASS for release 1.0's whole run (29 checks), release 1.1's (30 checks) and release 1.2's with the release bars (31 checks, nothing open, all sixteen mutants caught), each with the figures of the tables below, and every own check of each release passed (runs/r20_release.rst). The earlier clean rebuild of commit 368de36 is runs/r19_release.rst.

| release 1.2 target | limit | measured | run, commit |
|---|---|---|---|
| aborted-command case (bench) | fails on the 1.1 RTL, passes on 1.2 | `ERROR irq 0 with IRQ_EN set while ABORTED is set` on 1.1; `BENCH PASS` on 1.2 | make metal-case-release, metal-case, r18, 8faa322 |
| mutants of 1.1's and 1.2's new terms, planted by the sign-off command | each caught | 16 of 16 caught by the bench | r18_metal_fix, 8faa322 |
| cells added, removed, moved, resized (frozen) | 0 | 0, 0, 0, 0 | r18_metal_fix, 8faa322 |
| base layers, clock tree, pins, outline (frozen) | no change | no change | r18_metal_fix, 8faa322 |
| masks V3, M4 and every one above (frozen `layers`) | no change | no change | r18_metal_fix, 8faa322 |
| masks that differ from release 1.1 (own script, GDS XOR) | only those the fix needs | V1, M2, V2, M3 | make metal-masks, r18, 368de36 |
| nets rerouted | only the changed nets | 5 | r18_metal_fix, 8faa322 |
| netlist differs from release 1.1 (own script) | only at the `irq` register | only at `u_regs.irq` | make metal-diff, r18, 8faa322 |
| setup and hold slack | release 1.1's margins kept (goals 38 ps, 7.5 ps) | +38.2 ps (func_a, SS), +7.5 ps (FF) | r18_metal_fix, 8faa322 |
| new path through the spare, one corner a session | beside sign-off | setup +9,782.3 ps at SS, hold +39.5 ps at FF (pclk, 10 ns) | make metal-timing, r18, 8faa322 |
| spare cells left (own script) | listed in the hand-off and kept there | 575 of 576 in the spare file, each kept by `set_dont_touch` in the hand-off constraints | make metal-spare-check, metal-handoff, r18, 8faa322 |
| coverage, mutants on the 1.2 RTL | 90 %; 85 % and 70 % | 99.4 / 99.2 %; 93.3 % and 100 % | r18_metal_fix, 8faa322 |
| views against flat timing (own script) | as release 1.1 | fast view's clock-to-output 301.4 ps against 494.0 ps slow, release 1.1's figures | make metal-view-compare, r18, 8faa322 |
| IR drop, insertion, skew, scan shift, reset | as release 1.1 | 1.85 % worst rail; 222.3 to 240.3 ps; 16.7 ps; 8 chains; no X | r18_metal_fix and make metal-layout-checks, 8faa322 |
| DRC | no marker in a judged rule | 0 in the default draw of 85 windows and in each of 12 further draws (seeds 2 to 13, as on release 1.0), 283 distinct windows of 425; of the 142 never checked, 37 lie wholly over a macro and 105 reach standard cells, routing or the core margin outside the macros | r18_metal_fix; make drc-seeds, drc-windows, r19 and r20, cf094ee |
| clean rebuild with the release bars | SIGNOFF PASS, nothing open | one `make signoff` from a clean checkout: SIGNOFF PASS (31 checks) with the release bars, 16 of 16 faults caught; releases 1.0 and 1.1's whole runs also pass with their figures | r20_release, 92a7382 |
| flow's final report, hold at FF in a session of its own | labelled for what it is | +7.8 ps at FF (`eutin_es.fast.rpt`); the +30.4 ps of `eutin_es.slack.rpt` is the slow corner's | make final, r18, 56ef07d |

Release 1.1 made deprovisioning raise neither `ALARM` nor `irq` and added 612 spare and tie cells, as an ECO on the routed layout of release 1.0 (specification section Release 1.1, runs/r16_eco.rst and runs/r17_release.rst, which give its figures).
It was rebuilt from committed files for release 1.2, and the fix's sign-off figures equal its own.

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

Release 1.2 (commit 92a7382) is signed off on its metal fix: SIGNOFF PASS from the whole run of `signoff/eutin_es_metal.toml` with sixteen planted mutants caught, and every own check of the fix passing (runs/r18_metal_fix.rst), and again, with the release bars, from one `make signoff` on a clean checkout that also signed off releases 1.0 and 1.1 (runs/r20_release.rst).
Release 1.1 is signed off on its ECO layout (runs/r16_eco.rst, runs/r17_release.rst), and release 1.0 (commit 0bca280) on its own layout (runs/r15_release.rst); the figures of the table below come from run r14_signoff at commit 7cb8a62.

Closed: the specification and interface, the protocol models (`make model`), the full-size RTL (frozen, `WQ_DEPTH` = 4) with its testbench (twelve runs, among them neighbour clock muxes and test mode), coverage and mutants, the constraints of the three modes (scan_en timed in shift), synthesis, floorplan, power grid, scan insertion and the scan-enable tree, clock tree, routing, GDS, and the hand-off views (`make handoff`: a timing model for each mode and corner, the scan chain order, stand-alone constraints), and both results of the requirements: the clock-switch simulation, with SDF delays too, and the insertion figures from the routed, extracted database.

`signoff/pending` holds no row under a check of the sign-off command, because none fails on any release; its project rows list the open items below with their figures, and the M1 row starts with 'tool:' because the frozen check cannot hold that mask for this fix.
Two mutants of the first draw and two of the second survive because no port shows them; the reasoning is in runs/r04_forwarding.rst and runs/r13_neighbour_switch.rst, and the mutant bars pass.
Thin margins: hold is +7.5 ps at FF, and the VSS drop is 1.85 % of 2 %, which holds only with the bump pattern given in doc/integration.rst.
The DRC deck has checked only the windows that its draws reached (DRC rows); on release 1.2, 105 windows outside the macros and 37 over them were never checked. A draw picks the same windows on every release, so further seeds add ever fewer (85, 54, 35, 25, 21, 18, 9 new windows for the first seven, and 3 to 10 for each of seeds 8 to 13).
Figures through the SRAMs are estimates, because their timing views are typical only.
Release 1.2 used one spare; the other 575 were not tried for any fix, and their do-not-touch mark in the hand-off constraints was not read into a top-level optimization.
The sign-off command counts a via onto a cell pin as M1 wiring, so release 1.2's frozen table cannot hold M1; tried again with the command's version 1.6d (r20), M1 still reads three via changes, and the own GDS comparison shows the M1 mask unchanged.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the failing case of the neighbour-mux run, release 1.1's deprovisioning case on both RTLs and the failing case of the ECO netlist comparison, the same sign-off checks on release 1.2's patched RTL and bench with its aborted-command case on both RTLs, then synthesis, floorplan and placement with the floorplan check (and its failing case), equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

Each release builds from the same checkout: `make handoff` builds release 1.0 and its hand-off in `build/handoff/`, `make eco-layout` and `make eco-handoff` release 1.1 on top of it in `build/eco/`, and `make metal-layout` and `make metal-handoff` release 1.2 on top of that in `build/metal/`.
`make signoff` rebuilds all three from an empty build folder, runs the sign-off command and the project's own checks for each, and with `METAL_SIGNOFF_FLAGS=--release` applies the release bars to release 1.2's run.

Other targets: `make place`, `make gds`, `make insertion`, `make handoff` (GDS, LEF, a Liberty model for each of func_a, func_b and shift at the slow, typical and fast corners with their comparison against flat timing, scan-inserted netlist with its chain order, SPEF, the three modes' constraints and the insertion figures), `make final` (the final stage and hold at the fast corner in a session of its own, `build/final/eutin_es.fast.rpt`), `make checks` (scan shift, four-state reset, Vt share), `make scan-enable`, `make clock-switch`, `make clock-switch-timed`, `make model` (needs the Debian package rumur), `make picture` and `make picture-final` (need ImageMagick), `make eco` (release 1.1 with its timing), `make eco-view-compare`, `make eco-checks` and `make eco-checks-bad`, `make metal` (release 1.2 with its timing), `make metal-checks` (timing, netlist comparison, masks, spares, scan, reset and insertion on the fix, with the failing cases of the mask and spare checks), `make metal-view-compare` (release 1.2's views against flat timing), `make metal-picture`, and `make drc-seeds` and `make drc-windows` (further DRC draws on release 1.2's layout, the windows they checked and the sorting of those never checked; `make drc-windows-bad` is its failing case).

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator, Yosys, Python 3, Tcl (tclsh), GNU patch (the ECOs' patches), the model checker rumur (Debian package `rumur`; `make model`, which `make signoff` runs after the sign-off run, stops without it), and the synthesis, router, simulator and equivalence programs named in `tools/README.rst`, which also gives their versions and the step each one runs.
ImageMagick is needed only for the pictures.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
`build/` holds every generated file and is not committed.
