# Forkbeard-ICC

Forkbeard-ICC is the ingress and alien-crosstalk canceller of the return-channel
receiver in an HDBaseT automotive extender. It takes the channel ADC's 14-bit
samples at 17.5 MS/s, removes one tracked interferer in each of three adaptive
notch sections, predicts the remaining correlated interference with a
frequency-domain block LMS predictor on 256-point overlap-save frames, and hands
the residual to the equalizer. It is one flat block, `icc`, in IHP SG13G2, with
the core clock at 140 MHz, an AHB-Lite slave on a 100 MHz fabric clock, and eight
SRAM macros.

![Placement coloured by unit: engine blue, notch sections 0, 1 and 2 red, green and purple in the west column, bin unit cyan, residual unit ochre, register file brown, spares orange, the eight SRAMs grey and the PLL keep-out in the southwest corner](runs/placed_units.png)

The picture is the placement of the closure run (runs/closure_run.rst,
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`); the routed
layout of the same run is in runs/routed.png (`make routed-picture`).

## Status

The block is **not signed off**, and neither revision has a SIGNOFF PASS.

Figures come from the closure run (runs/closure_run.rst): RTL of commit
0c536a1, flow of commits 1a38b59 to c1466ce (clone outside the repository, 8
threads), the ECO stage of commit d312c8c with the skew trim of b984f70, and
the sign-off command run on its final database in three parts (every check but
DRC; LVS and faults; power and IR drop with the feed points of the new outline).
DRC was run on the route stage's database of the same run, before the ECO,
and not on the ECO's final database. The flow has since changed the names of
the scan enable tree's nets (commit 0aa2c05), because a net named as its buffer
broke the netlist and SPEF readers; the run's final database had them renamed
by a one-off script instead. `make signoff` has not yet run as one command on
this flow.

| target | limit | measured | run |
| --- | --- | --- | --- |
| outline | 1.6 to 1 at 53% starting utilization, die_area_um2 at most 3,600,000 | 2,395.20 x 1,496.88 um (3,585,327 um2), fixed at RTL freeze; 52.05% at the floorplan | closure run, own floorplan check, signoff goals |
| size | 80,000 logic cells | 79,659 (73,936 gates, 5,723 flops) | signoff size |
| keep-out | southwest, one tenth of the area, no cells or metal | 599.04 x 601.02 um, 10.0% of the die | own floorplan check |
| setup, func, slow 1.08 V 125 C | 7.142 ns (140 MHz) | WNS -0.529 ns, TNS -4.542 ns (30 endpoints) | signoff slack |
| setup, func, typical / fast; shift, every corner | 0 | met | signoff slack |
| hold, func and shift, slow / typical / fast | 0 | met at every corner (38 of 39 slack items pass) | signoff slack |
| electrical rules | Liberty and SDC slew, capacitance, fanout | one pin: u_bin.u_coef.u_macro/A_DOUT[23] at 64.67 fF against 64 fF (slow) | signoff electrical |
| antennas | clean | 0 nets | signoff antenna |
| clock trees | skew 0.3 ns and insertion 3.0 ns for clk (specification) | clk insertion 2.369 to 2.914 ns, skew 0.544 ns at slow, 0.330 ns at typical; memory clock pins -0.126 to +0.127 ns from the mean; clock-pin slew at most 0.129 ns; hclk skew 0.015 ns | `make clocks` |
| routing | Metal1 to Metal5, no overflow | 0 global-route overflow, 0 router violations | route and ECO stages, signoff routing |
| DRC, LVS | clean | DRC 0 on the route stage's database (3 of 3 items, 4,131 s), not run on the ECO's; LVS 13 of 13 items on the final database | signoff drc, lvs |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | 0.125% VDD (1.50 mV), 0.070% VSS (0.85 mV) at 108.38 mW with the bench workload's activity, fed at the 393 and 389 crossings of the fixed outline | signoff ir, power |
| RTL to layout | proved | every item passes (112 of 19,175 compare points rest on 20,000 random cycles); equiv 6 of 6 | signoff rtl, equiv |
| throughput | one frame per 1,024 cycles | 970 cycles (`frame_cycles`) | signoff bench |
| sample-in to residual-out | 2,112 cycles | 1,285 cycles (`latency_cycles`) | signoff bench |
| bench, coverage, mutants | signoff | bench 16 of 16, coverage 3 of 3 (99.7% of lines, 98.9% of branches), mutants 2 of 2 (27 of 30, 17 of 20 in control logic); gate-level bench 24 of 24 | signoff (CI run of commit f493bce, 23.6 min) |
| scan | eight chains, balanced by domain | 7 x 843 flops on clk, 84 on hclk, ending 28.5 to 56.4 um from their clk pins; shift simulation of the final netlist passes, and fails on swapped scan data (signoff faults 4 of 4) | own checks, signoff faults |
| spares | 2% of cell area, a cluster per 100 um tile | 262 of 262 tiles, 3.59% | own floorplan check |
| B0 metal-only revision | spare cells only, at most 30 gates, XOR clean | RTL, bench (16 of 16 on the B0 copy) and ECO stage built; on the earlier A0 layout 27 spare cells and a clean XOR, but setup missed by 4.91 ns on its two flops | runs/b0_eco_trial.rst |

Closed: the specification and reference model with the review findings S1
to S4, the RTL (registers held twice removed, so synthesis no longer merges
registers the proof cannot pair; the rtl check passes on the layout), the bench with its S1, S2 and S4 runs, the
constraints of both modes, the flow from synthesis to GDS with the timing ECO
in the chain, hold at every corner, antennas, the scan_out output path,
LVS and IR drop on the final database, DRC on the route stage's database, and the hand-off views with their read-back.

Open (each with its row in `signoff/pending`):
- Setup at slow, -0.529 ns on 30 endpoints in the engine's lane 1 (twiddle
  to the carry-save product). The ECO took the route stage's -1.120 ns there
  by sizing drivers of long nets.
- One memory read-data pin 0.67 fF over the kit's 64 fF.
- clk skew, 0.544 ns at slow against 0.3 ns. Three attempts are recorded:
  the tap trees with gates as leaves (0.931 ns), gates at the root with
  branch balancing (0.489 ns at the tree stage), and delay buffers on early
  sinks in the ECO (0.423 ns on the tree stage's database, 0.544 ns after
  routing). The spread after routing comes from sinks on upper branches.
- Revision B0: its ECO stage has not run on this A0 layout. On the earlier
  layout its comparator, placed on the nearest spares without regard to
  timing, missed setup by 4.91 ns and left six antenna nets.
- `make signoff` as one command on the current flow, and release 1.0.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement, the early sign-off check, the floorplan and scan check and its damaged-database case |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/icc/` |
| `make route` | clock trees and routing (`4_cts`, `5_grt`, `6_route`) |
| `make signoff` | everything above, then the timing ECO that writes the final database (`6_final`), GDS, parasitics and timing views, the hand-off views, the project's own checks and `signoff run signoff/icc.toml` |
| `make handoff` | the hand-off views in `build/icc/handoff/`: GDS, abstract LEF, Liberty and SPEF at slow, typical and fast, the netlist and the SDC of each mode; `make handoff-check` reads each back with the tool that consumes it |
| `make b0` | revision B0: the patches in `eco/` applied to a copy of the sources, its synthesis, and the metal-only ECO on the A0 final database in `build/b0/` |
| `make b0-checks` | the spare count (at most 30) and the XOR of every layer below Metal1 against A0, each with its fault case |
| `make routed-picture` | the layout picture of the GDS |
| `make own-checks` | the project's own checks of the final layout: floorplan, keep-out, pins, macros, chains and spares (`scripts/check_floorplan.tcl`), layers and TopMetal2 (`scripts/check_layout.py`), feed points (`scripts/check_feed.py` and its fault case), scan shift and four-state reset simulations of the final netlist, clock skew, insertion and slew against the specification's budgets (`scripts/clock_report.tcl`), and the hand-off read-back |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a working folder and is never committed; `make` rebuilds every
result from the committed files. Each stage reruns only when the content of
its committed inputs changes. The flow pins 8 threads, so runs repeat exactly.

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
- `doc/design_review.rst`: the reviews of the plan and of the changed frame schedule, with their fixes
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/verification.rst`: the bench runs, coverage, the surviving mutants and revision B0's bench
- `eco/`: revision B0's RTL, bench and model patches, its gate-level patch and their proof
- `runs/`: the runs table (`runs.csv`), sign-off's own record (`signoff.csv`) and a record of each run that decided something
