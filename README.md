# Forkbeard-ICC

Forkbeard-ICC is the ingress and alien-crosstalk canceller of the return-channel
receiver in an HDBaseT automotive extender. It takes the channel ADC's 14-bit
samples at 17.5 MS/s, removes one tracked interferer in each of three adaptive
notch sections, predicts the remaining correlated interference with a
frequency-domain block LMS predictor on 256-point overlap-save frames, and hands
the residual to the equalizer. It is one flat block, `icc`, in IHP SG13G2, with
the core clock at 140 MHz, an AHB-Lite slave on a 100 MHz fabric clock, and eight
SRAM macros.

![Routed layout: signal metal Metal2 to Metal5 over the cells, the eight SRAMs, the empty bank gap and the PLL keep-out in the southwest corner](runs/routed.png)

The picture is the routed layout of the run in runs/route_signoff.rst (`make routed-picture`).

## Status

The block is **not signed off**. `make signoff` has run as one command from an
empty `build/` on a fresh clone of commit 154ffbf: it rebuilt every stage from
synthesis to a routed, filled and streamed layout with no router violations,
ran the project's own checks (7 of 7 passed) and the sign-off command in both
modes at every corner, and ended with SIGNOFF OPEN: 26 checks passed, and
timing, electrical rules, one antenna net and the RTL-to-layout proof are open,
each in `signoff/pending` with its figure (runs/make_signoff_clean.rst). Its
figures equal, to the last digit, those of the stage-by-stage run of
runs/route_signoff.rst on the same flow (commit 14c66ea) and RTL (commit
f8675cc), and the table gives them with the run that first recorded them.
Later commits add run records and trial patches only and leave every stage's
inputs as they were.

RTL freeze: the RTL was frozen at commit f8675cc, the last commit that changed
`rtl/` or `design.json`. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

| target | limit | measured | run |
| --- | --- | --- | --- |
| outline | 1.6 to 1 at 53% starting utilization | 2,381.28 x 1,489.32 um (die_area_um2 3,546,489), 52.97% at the floorplan, 54.6% after routing (signoff utilisation_pct) | runs/route_signoff.rst |
| keep-out | southwest, one tenth of the area, no cells or metal | 595.68 x 597.24 um, no row, cell or shape inside (own layout check) | runs/route_signoff.rst |
| core clock, func, slow 1.08 V 125 C | setup 7.142 ns (140 MHz) | WNS -0.837 ns, TNS -43.02 ns (239 endpoints); scan_out[1] output -0.469 ns | signoff slack |
| setup, func, typical / fast | 0 | +1.109 / +1.974 ns | signoff slack |
| setup, shift, slow / typical / fast | 0 | +2.150 / +4.245 / +5.369 ns | signoff slack |
| hold, func, slow / typical / fast | 0 | -0.219 ns (70 endpoints, TNS -5.48 ns) / -0.195 ns (42, -2.49 ns) / -0.230 ns (236, -18.53 ns) | signoff slack |
| hold, shift, slow / typical / fast | 0 | -0.219 / -0.195 / -0.230 ns, the same endpoints | signoff slack |
| clock trees | fanout 8, 0.15 ns memory clock-pin slew | clk insertion 3.85 to 4.78 ns and skew 0.93 ns at slow (0.62 ns typical), clock-pin slew at most 0.137 ns (memories, slow); hclk skew 0.023 ns | `make clocks`, scripts/clock_report.tcl |
| routing | Metal1 to Metal5, no overflow | 0 global-route overflow, 0 router violations, nothing above Metal5 but the supply straps, no TopMetal2 | route stage, signoff routing, own layout check |
| DRC, LVS | clean | DRC 0 violations (3 of 3 items, the kit's decks, 72 min); LVS 13 of 13 items passed | signoff drc, lvs |
| antennas | clean | 1 net over (ratio 279.73 against 200) | signoff antenna |
| static IR drop | 3% per rail, fed at the TopMetal2 crossings | 0.11% VDD (1.30 mV), 0.09% VSS (1.10 mV) at 111.95 mW with the bench workload's activity (42.5 mW of it in the clock trees) | signoff ir, power |
| throughput | one frame per 1,024 cycles | 970 cycles engine occupancy (`frame_cycles`) | signoff bench, workload |
| sample-in to residual-out | 2,112 cycles | 1,285 cycles, the same for D = 1 and 16 (`latency_cycles`) | signoff bench |
| bench, coverage, mutants, gate-level | signoff | bench 15 of 15, coverage 3 of 3 (90% lines and branches), mutants 2 of 2, gate-level bench on the final netlist 22 of 22 | signoff |
| size | about 32,000 cells | 80,366 logic cells at NOTCH_SECTIONS = 3 (missed, see below) | signoff size |
| scan | eight chains, balanced by domain | 7 x 853 to 854 flops on clk, 84 on hclk; the shift simulation of the final netlist passes every chain | `make own-checks` |
| spares | 2% of cell area, a cluster per 100 um tile | 262 of 262 tiles, 3.37% | `make own-checks` |
| B0 metal-only revision | spare cells only, XOR clean | not started | |

Closed: the specification and reference model, the RTL and its bench (frozen),
the constraints of both modes, the flow from synthesis to GDS with its own
checks (floorplan, keep-out, pins, macros, chains, spares, layers, TopMetal2,
feed points, scan shift and four-state reset simulations of the final
netlist), global and detailed routing without violations, DRC, LVS, the power grid
and IR drop, power, and CI. Coverage runs in CI.

The first sign-off run failed structure and faults as well, for want of an
`[[allow]]` entry for three unread AHB inputs and because two fault entries
named text that the clean run prints too. Both entries were corrected, and the
run from an empty `build/` passed both checks.

Open (each with its row in `signoff/pending`):
- Setup at the slow corner, -0.837 ns, and hold, -0.230 ns at fast. The clock
  gates hang as leaves under the two tap trees, so a gated register sees a tap
  tree, the gate and its own tree in series, and the tree builder padded the
  free-running registers with 175 delay buffers; the worst paths launch up to
  0.9 ns late against a gated capture. A trial of the clock-tree stage that
  keeps the gates at the root, places each at its registers' centre, spaces
  buffers 200 um apart and balances the root's branches by the timer took
  post-tree skew from 0.594 to 0.489 ns and the stage's setup from -0.188 to
  +0.043 ns (runs/cts_gates_at_root.rst). With the synthesis patch below as
  well, global route then read setup -1.502 ns and hold +0.051 ns after repair,
  against -1.056 and -0.273 ns on the committed flow. The hold gain held; the
  worst setup paths there lie in the data path of notch section 2's
  multiplier, which has three long nets (0.55 to 0.74 ns each), not in the tree. The patch waits
  in `runs/patches/` for the next full run.
- The electrical rules (26 slew and 43 capacitance pins at slow): the route
  stage does not repair after its antenna diodes, and the placement estimate
  reads long nets at less than half their extracted load. The timing ECO stage
  (`make eco`, `flow/eco.tcl`) repairs on the extracted routed database. On
  this layout it took setup to -0.646 ns and hold to +0.041 ns but left a new
  antenna net (ratio 521.78), so it is not part of the chain
  (runs/route_signoff.rst). A trial that sizes drivers on the extracted load
  first brought the slow capacitance pins to 6 and setup to -0.518 ns, with the
  same antenna net left (runs/eco_extracted_drivers.rst, patch in `runs/patches/`).
- One antenna net (a spare flop's scan enable, ratio 279.73).
- The RTL-to-layout proof: 151 registers and 38 macro inputs. Synthesis merges
  flops that load the same value (sign-extension bits, equal shift registers),
  and the proof finds no partner for a merged bit. With `-keepdc` on the
  synthesis script's `opt` passes the synthesized netlist passes the rtl check
  (runs/rtl_merged_registers.rst); the patch goes in with the next full run.
- The planned size. Every product costs about 1,900 cells here, because the
  kit has no full-adder cell, and the architecture holds twenty of them, so the
  block is 2.5 times the planned 32,000 cells at every value of NOTCH_SECTIONS.
  The design is neither padded nor cut for it. The locked limits plan 64,000
  cells, which differs from the requirements' 32,000.
- The revision B0 and its equivalence and XOR checks.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement, the early sign-off check, the floorplan and scan check and its damaged-database case |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/icc/` |
| `make route` | clock trees and routing (`4_cts`, `5_grt`, `6_route`) |
| `make signoff` | everything above, then the final database (`6_final`), GDS, parasitics and timing views in `build/icc/handoff/`, the project's own checks and `signoff run signoff/icc.toml` |
| `make eco` | the timing ECO on a copy of the routed database in `build/eco/` (not yet part of the chain) |
| `make routed-picture` | the layout picture of the GDS |
| `make own-checks` | the project's own checks of the final layout alone: floorplan, keep-out, pins, macros, chains and spares (`scripts/check_floorplan.tcl`), layers and TopMetal2 (`scripts/check_layout.py`), feed points (`scripts/check_feed.py` and its fault case), scan shift and four-state reset simulations of the final netlist, clock insertion, skew and slew (`scripts/clock_report.tcl`) |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a working folder and is never committed; `make` rebuilds every
result from the committed files. Each stage reruns only when the content of
its committed inputs changes. The flow pins 8 threads, so runs repeat exactly.
From an empty `build/`, `make signoff` took 3 h 46 min on 15 cores: 2 h 14 min
to the routed database, 15 min for the views and the own checks, and 77 min for
the sign-off command (runs/make_signoff_clean.rst).

## Tools

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with the
klayout module (`$PYTHON_EXE`), GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`,
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME` (read at run time,
never copied), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

## Documents

- `doc/specification.rst`: the specification, with the frame schedule, number formats, registers, resets, floorplan, power and clocking
- `doc/interface.rst`: what is seen at the ports and registers, with the outcome wherever requests meet
- `doc/design_review.rst`: the review of the plan and its fixes
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/verification.rst`: the bench runs, coverage and the surviving mutants
- `runs/`: the runs table (`runs.csv`), sign-off's own record (`signoff.csv`), a record of each run that decided something, and in `runs/patches/` the changes of trials that wait for the next full run
