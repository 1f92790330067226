Forkbeard-ICC verification
==========================

The testbench (``tb/icc_tb.sv``) was written from the specification and the
interface document, not from the RTL. It drives the ports alone, compares
every residual and every frame's ERR_ENERGY with the reference model
(``model/icc_model.py``), and reads its cases from ``tests/cases/``, which
``model/gen_cases.py`` generates from the model. signoff builds it with
Verilator and runs it once for each entry of design.json's ``bench.plusargs``.

The model applies a register write before a given sample, and a coefficient
write as a frame event, either before the multiply pass of frame j or between
that pass and the update of frame j. These are the points at which a host
access can land, so the model needs no cycle timing, and each case states
which point the timing of its accesses allows. Where a run places an access
at a chosen cycle, it counts from the frame boundary, which the sequencer
takes 14 cycles after the cycle in which ``smp_valid`` presents the
boundary's sample, and uses the cycles of the frame schedule in the
specification.

Some runs go on to a further case after a core reset, which is named in the
table. Such a case can also be run alone with its name as ``+test``.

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
                  handshake's synchronizer stages, the wait states of plain
                  reads and writes that the interface document gives, then
                  ``notch_timing`` (below)
coef              coefficient write and samples in the first cycles after rst_n,
(seeds 1, 2)      described below
delay             D written while running (no effect until the predictor is
                  disabled and enabled) and while disabled, latency 1,285 for
                  D = 1 and 16, PRED_ACTIVE read after the last update
early_gap         early offers (dropped, EARLY set) and gaps up to 3,000 cycles,
                  residuals against the model, and the held residuals across a
                  1,000-cycle gap (below), then ``coef_stop`` (below)
burst             full-scale residual burst: ERR_ENERGY saturates, SAT set and
                  cleared by a read
sweep             notch tracking through a 5.8 to 7.2 MHz sweep, NOTCH_C0 read
                  back, then ``notch_jump`` and ``notch_strong`` (below)
sticky            DROP and EARLY events placed at 17 positions around a clearing
                  STATUS read, and SAT at 26 (below), none lost
white             white wanted signal with D = 1, MU = 0: the residual energy
                  must not fall (design review, finding C1)
================  ==============================================================

Every run fails if any transfer waits more than 200 ``hclk`` cycles, or a
coefficient read more than 199, the longest coefficient waits of the
interface document in a simulation without crossing delays. A transfer whose
address phase is sampled at or before the second rising ``hclk`` edge after
the core leaves its reset must get ERROR, one at the third edge may, and a
later one must complete.

Coefficient accesses under traffic
   The ``coef`` case runs 36 frames at the nominal rate with D = 6. Its reads
   race the passes from frame 2, the first active one, until sample 1,280.
   The first read falls before that frame's multiply pass (cycle 345) and
   must be served at once. The second starts 24 to 48 cycles after the pass
   starts and must wait until its inverse transform ends (cycle 602), but not
   for the next update. Every value read must be a state of the model.
   Frames 11 to 26 each get one write at a random cycle of their own schedule,
   four in each of these strata: the multiply pass and inverse transform
   (cycles 713 to 970), the gap up to the next update, that update (cycles
   358 to 623 after the next boundary), and the gap up to the next multiply
   pass. A write in the multiply pass must not finish before cycle 970 and
   one in the update not before the update ends, a write in a gap must be
   served at once, with at most four wait states more than the longest
   register write, and none may wait longer than the longest coefficient
   wait. The model lands a write of the first two strata between the
   frame's multiply pass and its update, so that the update adds its step to
   the written value, and one of the last two before the next frame's
   multiply pass. Each stratum keeps 24 cycles from its edges, so its timing
   allows one landing point only. The generator checks that each write
   changes between 113 and 2,631 residuals if it lands one pass earlier or
   one pass later, so a misplaced write cannot pass.
Reload of W
   In frame 27 of the same case PRED_EN is cleared. The testbench then reads
   STATUS back to back, and at the first read with PRED_ACTIVE zero writes
   seven coefficient words at once. PRED_ACTIVE must read one until the last
   update ends (cycle 470 + 8(D - 1) after the following boundary) and zero
   after it. The words are read back unchanged in the next frame, and the
   frames after PRED_EN is set again must follow the model. Landed before the
   last update, the reload would change 639 residuals.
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
Notch writes against a sample
   The ``notch_timing`` case places 100 register writes against the
   acceptance of a sample, NOTCH_CTRL (from 0x7400_0407 to 0x685D_0600, EN
   from 7 to 0) and NOTCH_C0 to NOTCH_C2 (each to a new c), each at every
   offset from -20 to 4. The offset counts ``clk`` edges from the edge that
   samples ``smp_valid`` with the sample to the first edge after the write's
   request, which leaves one ``hclk`` edge after the address phase. The
   predictor is off, so every residual is the cascade output. Each trial is
   a burst of 13 samples around the placed write, then zeros with RHO set to
   zero, which clear the states that the rounding would otherwise leave in a
   small limit cycle, and writes that restore NOTCH_CTRL and every c. The
   model gives two residual streams, one with every placed write applied
   from its own sample and one from the next. The testbench accepts either
   order for a trial, picked by the first residual in which the two differ,
   and then requires that order for the whole trial. Writes at one offset
   must land on the same sample for all four registers, because every
   register write crosses to the core in the same number of cycles, and the
   landing may change with the offset only once. A write that completed
   before the edge that samples ``smp_valid`` must land on that sample, and
   one whose address phase came after that edge on the next. The offsets
   reach both cases (32 writes done before, 8 issued after). The generator
   checks that the trials are independent, that both orders differ at the
   placed sample, and that NOTCH_CTRL taken by some sections for one sample
   and by the others for the next matches neither order. ERR_ENERGY depends
   on the order of each trial, so this case does not compare it.
Notch coefficient bound
   In ``notch_jump`` section 0 alone runs with NOTCH_CTRL = 0x7800_0401 on
   4,000 sin(2 pi 0.08 n), whose phase turns over by pi at sample 800, when
   c has settled at 0.8763. ``notch_strong`` starts from c = 0 on
   8,000 sin(2 pi 0.05 n), which drives c to the upper bound, and moves the
   tone to 0.45 cycles a sample from sample 1,024, which drives c to the
   lower one. Both compare every residual with the model and read NOTCH_C0
   every 24 samples against it, and they fail if c reads beyond 1.0 in
   magnitude or any residual is -32768 or 32767. With c held only by the
   18-bit saturation of its update, c would reach 1.1599 and 1.4464 in
   magnitude, and 1,345 and 830 residuals would sit at full scale, which the
   generator checks.
Coefficient reads with the input stopped
   ``coef_stop`` runs the predictor with CTRL = 0xFF00_0051 (MU = 5, D = 1)
   and stops the input 100 samples after the boundaries of frames 3 and 5,
   inside their multiply passes, whose updates need samples that do not
   come. In frame 3 a COEF_RE read must wait for the multiply pass and
   inverse transform to end, finish within the longest coefficient wait and
   return W as frame 2's update left it. A bus reset of four ``hclk`` cycles
   follows, and an ID read in its first cycle must complete as a coefficient
   access done at once would. In frame 5 the bus reset cuts a waiting
   COEF_RE read short after 20 wait states, and the ID read in the first
   cycle after it must wait until the core has finished that read, again
   within the longest coefficient wait. The input then resumes, and the rest
   of the case is compared as usual.

Results
-------

The twelve runs simulate for 4.0 s together (signoff's ``rtl_simulation_s``),
and signoff's bench item took 168 s, most of it the Verilator build. On the
RTL of commit 7b147b7 with this bench, signoff gave, for
``--only lock,design,bench,coverage,mutants``:

==========  ==================================================================
check       result
==========  ==================================================================
design      14 of 14 items passed
bench       16 of 16 items passed, ``latency_cycles`` 1,285, ``frame_cycles``
            970
coverage    99.8% of lines (1,516 of 1,519), 98.9% of branches (632 of 639)
mutants     27 of 30 over all modules (90%), 16 of 20 in control logic (80%)
==========  ==================================================================

On that RTL a notch write lands on its own sample at offsets up to -4 and on
the next one from -3 on, the coefficient waits reach 185 wait states for a
racing read and 176 for a write in an update, and the read with the input
stopped waits 105. On the B0 copy of the same sources, signoff's design and
bench items passed (14 of 14 and 16 of 16).

On the RTL of commit 70c610f, which took NOTCH_CTRL in each section's own
slot, bounded c only by its saturation and held C from a multiply pass to
the end of the next update, each of the cases that check these rules fails
when run alone (``+test`` with the case's name). In ``notch_timing``
NOTCH_CTRL written at offsets 0 and 1 lands on neither sample, and NOTCH_C1
and NOTCH_C2 land on their own sample where NOTCH_C0 lands on the next.
``notch_jump`` reads NOTCH_C0 as 65,645 after sample 911 and
``notch_strong`` as 77,970 after sample 167. In ``coef_stop`` the read with
the input stopped still waits after 3,000 ``hclk`` cycles, and so does the
ID read after the bus reset. ``coef`` fails on its second racing read, which
waits 899 ``hclk`` cycles.

Surviving mutants
-----------------

No port shows the seven survivors. signoff's design check rejects a testbench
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
write_armed of a notch section never        left set, it makes the first slot
reset                                       after the reset load the armed
                                            value, which the reset has set to
                                            zero like c itself
==========================================  ==================================

Not covered by the bench
------------------------

- The longest coefficient wait itself. The placed writes keep 24 cycles from
  the edges of a hold and the racing reads fall at random, so no run reaches
  an access in the first cycle of a hold.
- A build with more than three notch sections, whose wider slot the
  ``notch_timing`` case would meet with writes to NOTCH_C3 to NOTCH_C5.
- The cycle at which the register file takes a write, which the ports do not
  show. ``notch_timing`` checks that the landing is the same for every
  register at one offset and changes once, and the interface document's
  rule at both ends, not the offset at which it changes.
- ERR_ENERGY in ``notch_timing``, and the wider wait-state ranges of the
  interface document with crossing delays, which a zero-delay simulation
  does not produce.
- The NOTCH_MU that tracks an interferer of a given amplitude. The notch
  cases run NOTCH_MU = 4 alone.
- Placed coefficient accesses after a pause in the input, which moves the
  later passes and holds earlier.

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
