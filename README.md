# Forkbeard-ICC

Forkbeard-ICC is the ingress and alien-crosstalk canceller of the return-channel
receiver in an HDBaseT automotive extender. It takes the channel ADC's 14-bit
samples at 17.5 MS/s, removes one tracked interferer in each of three adaptive
notch sections, predicts the remaining correlated interference with a
frequency-domain block LMS predictor on 256-point overlap-save frames, and hands
the residual to the equalizer. It is one flat block, `icc`, in IHP SG13G2, with
the core clock at 140 MHz, an AHB-Lite slave on a 100 MHz fabric clock, and eight
SRAM macros. Revision A0 is the base layout with its spare cells, and revision
B0 is a metal-only change on those spares that suppresses a frame's coefficient
update when its error energy exceeds a limit.

![Placement coloured by unit: engine blue, notch sections 0, 1 and 2 red, green and purple in the west column, bin unit cyan, residual unit ochre, register file brown, spares orange, the eight SRAMs grey and the PLL keep-out in the southwest corner](runs/placed_units.png)

The picture is the placement of the closure run (runs/closure_run.rst,
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`), whose stages up to
the route the release runs repeated exactly; the routed layout of release 1.2
is in runs/routed.png (`scripts/gds_picture.py`).

## Status

The RTL on main mends five faults found after release 1.2 (the design
review's F1 to F5): the notch cascade takes NOTCH_CTRL, and each section a
NOTCH_C write, once for each accepted sample; a coefficient access waits only
while a pass or an update uses C, so a stopped input no longer holds the bus;
the notch coefficient is bounded one step inside -1.0 and 1.0; and each clock
domain takes the other's reset through a two-flop copy on its own clock, with
four-flop handshake synchronizers, so that a reset of one domain reaches the
other's registers and responses only on a clock edge. The specification, the
interface document, the reference model, the testbench and B0's patches
follow, with nine further corrections of the two documents.

A0 and B0 of this RTL are not signed off. The sign-off command passes both
revisions, but one of the project's own checks fails: the clock report reads
clk skew 0.324 ns at slow against the specification's 0.3 ns (0.184 ns at
typical and 0.161 ns at fast are within it), so `make signoff` exits with
status 2. The miss stands in `signoff/pending` under `clocks`, with its
cause. Four clock plans on this RTL's route stage missed the budget, and the
flow holds the best of them. A fifth met it at 0.284 ns but left 0.162 ns of
slew at two memory clock pins, over the clock report's 0.15 ns (Open, below). The latest sinks are memory
clock pins behind the far-sink buffers at the end of the south memory branch,
up to 0.190 ns after the register mean. The delay buffers above them stay,
because `u_bin.u_coef`'s pin on the same branch would otherwise fall under
the plan's window.

The last finished layout is that of `make signoff` on commit 148d11e from an
empty build folder (runs/make_signoff_148d11e.rst, 3 h 43 min). It gave
SIGNOFF PASS for A0 (30 checks) with 7 of its 8 own checks, and SIGNOFF PASS
for B0 (31 checks) with 28 of its 30 spares used, the layer XOR clean and its
own checks 4 of 4. The flow's inputs have not changed since that commit, and
the run repeated the layout of commit 7d003c4 (runs/make_signoff_7d003c4.rst)
figure for figure. Every figure in the table below comes from that run.

| target | limit | A0 | B0 | run |
| --- | --- | --- | --- | --- |
| outline | 1.6 to 1 at 53% starting utilization, die_area_um2 at most 3,600,000 | 2,395.20 x 1,496.88 um (3,585,327 um2), fixed at RTL freeze; 52.16% at the floorplan | as A0 (frozen 7 of 7) | own floorplan check, signoff frozen |
| size | 80,000 logic cells | 79,337 (73,530 gates, 5,807 flops) | 79,312 in the resynthesized B0 RTL, size 2 of 2 | signoff size |
| keep-out | southwest, one tenth of the area, no cells or metal | 599.04 x 601.02 um, 10.04% of the die; empty | as A0 | own floorplan and layout checks |
| setup, func and shift, every corner | 7.142 ns (140 MHz), 40 ns in shift | met; worst +0.028 ns, func at slow 1.08 V 125 C | met; worst +0.022 ns at slow | signoff slack (39 of 39 items each) |
| hold, func and shift, every corner | 0 | met; worst +0.048 ns at fast | met; worst +0.048 ns at fast | signoff slack |
| electrical rules | Liberty and SDC slew, capacitance, fanout | 19 of 19 items; memory outputs held to 57.6 fF in the ECO | 19 of 19 items | signoff electrical |
| antennas | clean | 0 nets | 0 nets: Metal5 jumpers on three patch nets after the first route, then antenna loads (`spare_6_9_nand2_0` on `b0_skipped_q_n`, `spare_7_6_aoi21_0` on `b0__1_`) | signoff antenna, B0 stage |
| clock trees | skew 0.3 ns and insertion 3.0 ns for clk (specification) | clk insertion 2.525 to 2.849 ns and skew 0.324 ns at slow (over), 0.184 ns at typical, 0.161 ns at fast; memory clock pins -0.074 to +0.190 ns from the mean at slow; clock-pin slew at most 0.118 ns; hclk skew 0.011 ns | A0's tree (frozen clock_tree) | `make clocks`, signoff clocks |
| routing | Metal1 to Metal5, no overflow | 0 global-route overflow (29.96% of the resources, a83e7e9's route stage), 0 router violations after the ECO; routing 6 of 6 | 0 router violations; routing 6 of 6 | route, ECO and B0 stages, signoff routing |
| DRC, LVS | clean | DRC 3 of 3; LVS 13 of 13 | DRC 3 of 3; LVS 13 of 13 | signoff drc, lvs |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | ir 2 of 2: 0.081% on VDD, 0.082% on VSS, at 110.23 mW with the bench workload's activity | ir 2 of 2 (0.081%, 0.082%), power 4 of 4 at 110.24 mW | signoff ir, power |
| RTL to layout | proved | rtl 7 of 7, equiv 6 of 6, gate-level bench 24 of 24 | equiv 6 of 6, rtl 7 of 7, gate-level bench 24 of 24 | signoff rtl, equiv, gatesim |
| throughput | one frame per 1,024 cycles | 970 cycles (`frame_cycles`) | 970 cycles | signoff bench |
| sample-in to residual-out | 2,112 cycles | 1,285 cycles (`latency_cycles`) | 1285 cycles | signoff bench |
| bench, coverage, mutants, faults | signoff | bench 16 of 16, coverage 3 of 3 (99.80% of lines, 98.90% of branches), mutants 2 of 2, faults 4 of 4 | B0 bench 16 of 16, coverage 3 of 3, mutants 2 of 2, faults 7 of 7 (five slips of the B0 RTL, a moved cell, 31 more spares) | signoff |
| scan | eight chains, balanced by domain | 7 chains of 854 to 855 flops on clk, 86 on hclk; shift simulation of the final netlist passes (71,590 ns), reset simulation passes | the three used spare flops stay on their chains | own checks |
| spares and B0 | 2% of cell area, a cluster per 100 um tile; B0 on spares only, at most 30 gates, XOR clean | 263 of 263 tiles, 41,515 um2, 3.26% of the cell area | 28 used of 2,630 (25 gates, 3 flops: the patch's 22 gates, the select tap's and2 and two antenna loads); no cell added or moved; XOR clean on Activ, GatPoly, Cont, pSD and NWell, and fails on a copy with one cell moved | own checks, `make b0-checks`, signoff frozen |

Closed: the specification and reference model with the review findings S1
to S4, the RTL, the bench with its S1, S2 and S4 runs, the constraints of both
modes, and the flow from synthesis to GDS with the timing ECO in the chain.
For A0 and B0 of the mended RTL, on the run of 148d11e: every check of the sign-off command for both revisions, B0 with its
seven fault cases and a registered metal-only change (no cell added or moved,
frozen 7 of 7), its antenna repair in metal, its spare count (28 of 30) and
layer XOR, the hand-off views of both, and 7 of A0's 8 own checks.
The interface document's count of cycles from a
sample to the start of an update was one short; a probe of five bench runs
on A0 and B0 (150 starts at the nominal rate, runs/update_start_probe.rst)
measured the fourth edge, and the document now says so. Release 1.2, of the
RTL before the mends, was signed off with every check passed
(runs/make_signoff_7aa59e8.rst).

Open:
- The timing ECO buffers a memory output twice in series where the timer's
  report and the 90% margin list it in the same round (six pins in the run of
  7d003c4, whose ECO the run of 148d11e repeated); function and timing are met with them.
- clk skew at slow: 0.324 ns against the specification's 0.3 ns
  (`signoff/pending`, `clocks`). The latest sinks are the clock pins of
  `u_ovl.u_buffer` (2.849 ns) and `u_bin.u_held` (2.816 ns), behind
  `sg13g2_buf_4` far-sink buffers at the end of the south memory branch, and
  the earliest are registers of `u_bin` in the south tree's west half
  (2.525 ns). Without those three pins the latest sink is at 2.789 ns. The
  change that moves memory clock pins onto
  register leaf nets and takes the memories' own tree out
  (runs/memory_clock_leaf_nets_mended.patch, against commit e5f1663) gave
  0.284 ns at slow in a `make signoff` from an empty folder, with every
  memory pin ahead of the mean, but 0.162 ns of slew at `u_ovl.u_buffer`'s
  clock pins against the clock report's 0.15 ns, and its B0 failed sign-off's
  electrical check on an A0 driver at 300.6 fF against 300 fF, so the flow
  does not use it (runs/memory_clock_leaf_nets_mended.rst).
- The reset-window record (runs/reset_window_probe.rst) shows the two
  windows before the mend and none after it, on a83e7e9's layout too, with
  slow-corner delays only. The flow now runs 12 threads (release 1.2 ran
  8), so its stages do not repeat release 1.2's databases.
- The memory clock pins lie -0.074 to +0.190 ns from the register mean at
  slow (-0.071 to +0.113 ns at typical, -0.053 to +0.082 ns at fast), where
  the specification asks for every one at or ahead of it. They are late for
  the cause of the skew miss above.
- The timing ECO moves a net's gates behind a buffer where antenna diodes take
  its load count over the cells' fanout limit of 8, as the ECO's timer counts
  them; sign-off's electrical check counts no diode (it read 6 loads on the
  net that the ECO read at 12 on commit 375b62b's layout).
- The scan chains are stitched by placement before the clock tree and were not
  reordered after it; hold is met at both corners without that.
- The route stage's databases (`5_grt.odb`, `6_route.odb`) of release 1.2
  differ in their bytes from those of release 1.1, while the DEF, the route
  guides and the route log are the same. That the stages repeat rests on the
  DEF and on the equal final netlists.
- In the timing ECO's second and third rounds, which sized 8 and 2 cells in
  release 1.1's run and 18 and 3 in the run of 375b62b, the stage printed
  "wires of 0 nets removed"; in the run of e72c257 the same rounds (19 and 2
  cells, one buffer inserted) printed 37 and 3 nets, as
  did release 1.2's. Those layouts pass the
  routing (6 of 6) and LVS (13 of 13) checks. A session that routed, filled,
  wrote and recorded a database, and one that resized a cell under
  incremental global routing, both kept every wire, so the cause was not
  found.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement, the early sign-off check, the floorplan and scan check and its damaged-database case |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/icc/` |
| `make route` | clock trees, global routing and detailed routing (`4_cts`, `5_grt`, `6_route`), each a stage of its own |
| `make signoff` | the release: everything above, the timing ECO that writes A0's final database (`6_final`), and its GDS; then side by side A0's views, own checks and `signoff run signoff/icc.toml`, and B0's ECO followed by `signoff run signoff/icc_b0.toml` beside B0's spare count, layer XOR and hand-off views (logs in `build/icc/logs/signoff_a0.log`, `signoff_b0.log` and `b0_checks.log`); about 6 hours |
| `make handoff` | A0's hand-off views in `build/icc/handoff/`: GDS, abstract LEF, Liberty and SPEF at slow, typical and fast, the netlist and the SDC of each mode; `make handoff-check` reads each back with the tool that consumes it |
| `make b0` | revision B0: the patches in `eco/` applied to a copy of the sources, its synthesis, and the metal-only ECO on the A0 final database in `build/b0/` |
| `make b0-checks` | the spare count (at most 30) and the XOR of every layer below Metal1 against A0, each with its fault case |
| `make b0-handoff` | B0's hand-off views in `build/b0/handoff/` and their read-back |
| `make routed-picture` | the layout picture of the GDS |
| `make own-checks` | the project's own checks of A0's final layout: floorplan, keep-out, pins, macros, chains and spares (`scripts/check_floorplan.tcl`), layers and TopMetal2 (`scripts/check_layout.py`), feed points (`scripts/check_feed.py` and its fault case), scan shift and four-state reset simulations of the final netlist, clock skew, insertion and slew against the specification's budgets (`scripts/clock_report.tcl`), and the hand-off read-back |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a working folder and is never committed; `make` rebuilds every
result from the committed files. Each stage reruns only when the content of
its committed inputs changes. The flow pins 12 threads, the B0 stage's routing
included, so runs repeat exactly (release 1.2 ran 8; B0's stage gave the same
DEF and netlist on 4 and 8 routing threads).

## Tools

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with the
klayout module (`$PYTHON_EXE`), GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`,
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME` (read at run time,
never copied), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

## Documents

- `doc/specification.rst`: the specification, with the frame schedule, number formats, registers, resets, floorplan, clock trees, power and revision B0
- `doc/interface.rst`: what is seen at the ports and registers, with the outcome wherever requests meet, for A0 and B0
- `doc/design_review.rst`: the reviews of the plan, of the changed frame schedule and of the changed handshake, coefficient hold and notch control, with their fixes
- `doc/integration.rst`: notes for chip integration and the hand-off views of both revisions
- `doc/verification.rst`: the bench runs, coverage, the surviving mutants and revision B0's bench
- `eco/`: revision B0's RTL, bench and model patches, its gate-level patch and their proof
- `runs/`: the runs table (`runs.csv`), sign-off's own record (`signoff.csv`) and a record of each run that decided something
