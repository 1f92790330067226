Forkbeard-ICC verification
==========================

The testbench (``tb/icc_tb.sv``) was written from the specification and the
interface document, not from the RTL. It drives the ports alone, compares
every residual and every frame's ERR_ENERGY with the reference model
(``model/icc_model.py``), and reads its cases from ``tests/cases/``, which
``model/gen_cases.py`` generates from the model. signoff builds it with
Verilator and runs it once for each entry of design.json's ``bench.plusargs``.

The model applies a register write before a given sample, and a coefficient
write as an event between two frames, after the update of frame j - 1 and
before the multiply pass of frame j. That is where the block places every
coefficient write, so the model needs no cycle timing. Where a run places an
access at a chosen cycle, it counts from the frame boundary, which the
sequencer takes 14 cycles after the cycle in which ``smp_valid`` presents the
boundary's sample, and uses the cycles of the frame schedule in the
specification.

Runs
----

================  ==============================================================
run               what it checks
================  ==============================================================
workload          32 frames at the nominal rate, notches and predictor on, every
                  residual and energy against the model, the figures
                  ``latency_cycles`` (limit 2,112, must equal the schedule's
                  1,285) and ``frame_cycles`` (limit 1,024, FRAME_CYCLES must
                  read the schedule's 970)
resets            hresetn, rst_n and both swept over every hclk and clk cycle of
(seeds 1, 2)      a register write's transfer (written whole or not at all),
                  each reset alone and both at random traffic points at the
                  minimum length, a sample and a transfer in the first cycle
                  after each reset, then a full pass against the model
ahb               reset values, field masks, unmapped addresses, every wrong
                  hsize, IDLE and BUSY, hready low, transfers during and right
                  after each reset, the first read after hresetn held to the
                  handshake's synchronizer stages
coef              coefficient write and samples in the first cycles after rst_n,
(seeds 1, 2)      described below
delay             D written while running (no effect until the predictor is
                  disabled and enabled) and while disabled, latency 1,285 for
                  D = 1 and 16, PRED_ACTIVE read after the last update
early_gap         early offers (dropped, EARLY set) and gaps up to 3,000 cycles,
                  residuals against the model, and the held residuals across a
                  1,000-cycle gap (below)
burst             full-scale residual burst: ERR_ENERGY saturates, SAT set and
                  cleared by a read
sweep             notch tracking through a 5.8 to 7.2 MHz sweep, NOTCH_C0 read
                  back
sticky            DROP and EARLY events placed at 17 positions around a clearing
                  STATUS read, and SAT at 26 (below), none lost
white             white wanted signal with D = 1, MU = 0: the residual energy
                  must not fall (design review, finding C1)
================  ==============================================================

Every run fails if any transfer waits more than 938 ``hclk`` cycles, the
longest coefficient wait of the interface document.

Coefficient accesses under traffic
   The ``coef`` case runs 36 frames at the nominal rate with D = 6. Its reads
   race the passes from frame 2, the first active one, until sample 1,280.
   The first read falls before that frame's multiply pass (cycle 345) and
   must be served at once. The second starts 24 to 48 cycles after the pass
   and must wait until the next frame's update ends, close to the longest
   wait. Every value read must be a state of the model. Frames 12 to 27
   each get one write at a random cycle of the previous frame's schedule,
   four in each of these strata: the multiply pass, the inverse transform up
   to the next update, the update, and the cycles between the update and the
   next multiply pass. The residuals must follow the model, which places each
   write before the multiply pass of its frame. A write in the first three
   strata must not finish before the update ends (cycle 623) and one in the
   last must be served at once, every write must finish before the next
   multiply pass (cycle 713), and none may wait more than 676 ``hclk``
   cycles, the longest wait on a stream of active frames. The generator
   checks that each of these writes changes between 105 and 2,546 residuals
   if it lands an update early or a multiply pass late, so a misplaced write
   cannot pass.
Reload of W
   In frame 27 of the same case PRED_EN is cleared. The testbench then reads
   STATUS back to back, and at the first read with PRED_ACTIVE zero writes
   seven coefficient words at once. PRED_ACTIVE must read one until the last
   update ends (cycle 470 + 8(D - 1) after the following boundary) and zero
   after it. The words are read back unchanged in the next frame, and the
   frames after PRED_EN is set again must follow the model. Landed in the last
   update, the reload would change 640 residuals.
Held residuals across a gap
   In ``early_gap`` the input stops for 1,000 cycles after x(767), the last
   sample of frame 5, with no other pause or register access within 160
   samples of it. Residuals 608 to 767 must leave exactly 1,000 cycles later
   than at the nominal rate (2,285 cycles after their samples), the next ones
   1,285 cycles after theirs again, and every value must equal the model's.
SAT against a clearing read
   From frame 6 the ``sticky`` case holds the input at a level of 6,336 with a
   spike at position 96 of each frame, W(0) = -4 and the notches off, so that
   exactly one residual a frame saturates and SAT is set at the same cycle of
   every residual pass. Three frames find that cycle with back-to-back STATUS
   reads, and the next 26 place a clearing read on each cycle from 13 before
   it to 12 after it. No event may be lost, and the sweep must include reads
   that see the event and reads that miss it. A version of the RTL in which
   the clear wins over a set in the same cycle fails this sweep.

Results
-------

The twelve runs simulate for 2.5 s together. signoff's bench item took 28 s,
most of it the Verilator build. On the RTL of commit 0c536a1 signoff gave,
for ``--only design,bench,coverage,mutants``:

==========  ==================================================================
check       result
==========  ==================================================================
design      14 of 14 items passed
bench       16 of 16 items passed, ``latency_cycles`` 1,285, ``frame_cycles``
            970
coverage    99.7% of lines (1,489 of 1,494), 98.9% of branches (618 of 625)
mutants     27 of 30 over all modules (90%), 17 of 20 in control logic (85%)
==========  ==================================================================

The mutant that never sets the coefficient hold from the multiply pass is
caught by ``coef``, and the multiply pass started one cycle early by the
FRAME_CYCLES check of ``workload``. On the RTL before findings S1 and S2
were fixed (commit bf3bbc7), ``coef`` fails: the read in the first multiply
pass and the writes in the multiply pass and inverse transform finish inside
the span, the residuals depart from the model from frame 12 on, and
PRED_ACTIVE reads zero one cycle after the boundary, 510 cycles before the
last update ends.

Surviving mutants
-----------------

No port shows the six survivors. signoff's design check rejects a testbench
that reaches inside the design, so none is answered by an internal
assertion either.

==========================================  ==================================
mutant                                      why no port shows it
==========================================  ==================================
R's port A clocked on the falling edge      every port-A input comes from
                                            rising-edge flops and the read
                                            data is captured a cycle later, so
                                            a zero-delay simulation cannot see
                                            it; only static timing can
merge_result_2 never reset                  a pipeline stage reloaded in every
                                            cycle of the pass before its use
engine clock gate always open               the gated registers are pipelines
                                            whose valid bits run on the free
                                            clock; it costs only power
issued_ref never reset                      loaded from registers held in
                                            reset at every clock edge, so it
                                            clears at the first edge of the
                                            reset, which runs for at least
                                            four cycles
held_des never reset                        read only while the held queue
                                            has entries, and written by the
                                            push that creates the first one
pair_count also cleared while the engine    every pass start clears it, and
is idle                                     no pass reads it before that
==========================================  ==================================

Not covered by the bench
------------------------

- The longest coefficient wait itself. The read in the first active frame
  reaches the core some 50 to 75 cycles after its multiply pass starts, not
  in its first cycle, so the two seeds wait 899 and 901 ``hclk`` cycles
  against the stated 938.

Revision B0
-----------

Revision B0's bench is the A0 bench with ``eco/b0_bench.patch`` applied by
``eco/apply.sh`` to a copy, and its model is the A0 model with
``eco/b0_model.diff`` (``Canceller(revision='B0')``). B0 keeps twelve runs: its
``sticky`` run goes on, after a core reset, to the ``elimit`` case, which
compares 36 frames with the B0 model. It covers updates above ELIMIT, below it
and equal to it (not suppressed), an ELIMIT write in the middle of an update
(no effect on that update) and one at least 32 cycles before an update starts
(applied to it), CTRL writes taken one and two cycles before ``update_start``
(below), SKIP after each update, STATUS reads stepped one cycle at a time
across the set in 13 suppressed frames (none lost or counted twice, and the
bit stays set where the read meets the set), two coefficient reads during
suppressed updates, which wait and return the unchanged W, and PRED_ACTIVE
falling after a suppressed last update. Every other run passes on B0 with
ELIMIT at its reset value.

ELIMIT written at the start of an update
   The SKIP sweep finds the offset of the STATUS read that meets the set, and
   that read is taken in the ``update_start`` cycle. In frames 26 to 29 the
   testbench then writes CTRL so that the register file takes the write in the
   cycle before ``update_start`` (frames 26 and 27) or in the cycle before that
   (frames 28 and 29). A write crosses to the core one ``hclk`` cycle after its
   address phase and then takes a read's path, so its offset is counted from
   that edge. Each write turns the outcome over, from 0x01 to 0xFF or back. The
   first two must leave their updates as decided (26 suppressed, 27 written) and
   the last two must apply (28 written, 29 suppressed). The model places the
   first two after the comparison and the last two before it, and the
   residuals, ERR_ENERGY and STATUS.SKIP after each update must follow it. The
   generator checks that each write, moved to the other side of the start,
   changes between 630 and 1,001 residuals. Where no ``hclk`` edge gives the
   aimed offset, the testbench first delays the input by up to seven cycles
   ahead of the frame's boundary, and the samples after it keep the nominal
   rate. At 7.142 ns no delay is needed. Runs by hand at eleven clock periods
   from 7.0 to 7.3 ns, nine of which need it, placed every write in its cycle
   with no mismatch in the ``elimit`` case. Six of them fail earlier, where
   the ``sticky`` case ends, because the core reset is then asserted on the
   falling ``clk`` edge at which the testbench checks ``res_data``. That race
   is the testbench's own, and the nominal period does not meet it.

On the B0 copy of commit d9b49b1 signoff passed design (14 of 14), bench
(16 of 16), coverage (3 of 3, 99.67% of lines and 98.89% of branches) and
mutants (2 of 2, 27 of 30 and 17 of 20 caught). No mutant was drawn in the B0
logic. Hand-made faults of the B0 RTL, each run once on a copy outside the
repository (the A0 RTL, ELIMIT compared through the update instead of captured
at its start, a clearing read that beats the set, ``>=`` for ``>``), each
failed the run.

Three more hand-made faults, each run once on the build copy, move the point at
which an ELIMIT write stops counting. With ``update_suppress`` loaded from the
unregistered comparison at ``update_start``, frame 26's update writes, and the
run fails at the first residual of frame 27 (``residual 3456 is -784, the model
gives -783``). The bench before these writes passed that fault. With the
comparison unregistered for SKIP too, STATUS.SKIP also reads zero after frame
26's update. With the comparison registered twice, the write two cycles before
frame 28's update no longer applies, and STATUS.SKIP reads one after it. With
these writes signoff's bench item passed 16 of 16 items (30 s), the ``sticky``
run with the ``elimit`` case simulating in 0.9 to 1.2 s, and each of the five RTL
fault cases below still failed a run by hand. On the B0 copy of commit e22ebaf, which holds
these writes, signoff passed design (14 of 14), bench (16 of 16, 78 s),
coverage (3 of 3) and mutants (2 of 2) with the figures above, and its faults
check caught the five RTL fault cases. Its two layout fault cases failed
there without their fault, since that checkout had no A0 layout to plant them
in, so they were not run on this bench.

B0's sign-off configuration lists seven fault cases of its own, which its
faults check plants in a copy of the project and its build. Five are slips in
the B0 RTL of the patched copy (``tests/faults/b0_*.patch``): a clearing
STATUS read that beats the set, a skipped flag that holds one cycle, a
suppressed update that still writes, ``>=`` for ``>`` in the comparison, and a
suppression that never ends. Two damage B0's layout for the project's own
checks: one cell moved a site in B0's GDS (``tests/faults/move_cell.py``, for
the layer XOR) and 31 more spare inverters in use in B0's netlist
(``tests/faults/use_spares.py``, for the spare count). In the run of
runs/b0_faults.rst all seven were caught: the bench's ``burst`` run found the
inclusive comparison (ELIMIT's reset value 0xFF then suppresses updates whose
energy saturates), the ``sticky`` run with the ``elimit`` case the other four
RTL slips, and each own check failed with its message.

The project's own netlist simulations are ``scripts/reset_sim.sh`` (four-state
Icarus run, no control output unknown after reset) and ``scripts/scan_shift.sh``
(every chain shifted and measured in shift mode). On the placed netlist of an
earlier run the scan shift passed through all eight chains, and the reset
simulation found three chains ending on flops without reset, which the chain
stitcher now avoids. On the release run's final netlist the scan shift passed
through all eight chains (70,630 ns) and the reset simulation passed.
