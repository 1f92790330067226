Forkbeard-ICC interface
=======================

This document states what is seen at the ports and registers of ``icc``,
fully enough to verify the block from. The computation itself, the register
map and the reset rules are in the specification (sections Signal flow,
Number formats and rounding, Registers, Resets).

Ports
-----

============  ====  =====  ======  ============================================
port          dir   width  clock   function
============  ====  =====  ======  ============================================
clk           in    1              core clock, 140 MHz
rst_n         in    1      async   core reset, active low
smp_valid     in    1      clk     sample strobe
smp_data      in    14     clk     ADC sample, two's complement
res_valid     out   1      clk     residual strobe
res_data      out   16     clk     residual, two's complement
hclk          in    1              AHB clock, 100 MHz
hresetn       in    1      hclk    AHB reset, active low, released synchronously
hsel          in    1      hclk    AHB-Lite slave select
haddr         in    12     hclk    byte address (bits 1:0 ignored)
htrans        in    2      hclk    transfer type
hwrite        in    1      hclk    write
hsize         in    3      hclk    transfer size, only 3'b010 is accepted
hwdata        in    32     hclk    write data
hready        in    1      hclk    previous transfer done
hreadyout     out   1      hclk    this slave's ready
hrdata        out   32     hclk    read data
hresp         out   1      hclk    0 OKAY, 1 ERROR
test_mode     in    1      static  1 in test modes, 0 in function
scan_en       in    1      static  scan shift enable
scan_in       in    8      clk     scan chain inputs (chain 7 on hclk)
scan_out      out   8      clk     scan chain outputs (chain 7 on hclk)
============  ====  =====  ======  ============================================

Inputs are sampled on the rising edge of their clock and outputs change
after it.

Sample input
------------

A sample is offered by holding ``smp_valid`` high for one ``clk`` cycle with
``smp_data``. It is accepted when STATUS.READY is one and at least eight
cycles have passed since the previous accepted sample. Accepted samples are
numbered from zero after each core reset.

=====================================  ==========================================
case                                   outcome
=====================================  ==========================================
valid 8 or more cycles after the last  accepted
accepted sample
valid less than 8 cycles after it      dropped, STATUS.EARLY set; the spacing is
                                       still counted from the accepted sample
valid while READY is zero              dropped, STATUS.DROP set (ignored
                                       without a flag while the core is
                                       still in reset)
valid held high for several cycles     the first cycle is accepted, the next
                                       seven are early
=====================================  ==========================================

The ADC's nominal rate is one sample every eight cycles. A gap in the input
(no sample for more than eight cycles) is not an error. The notch sections
and the frame timing simply follow the accepted samples, and every residual
that has not yet left is delayed by the gap (below).

Residual output
---------------

Residual e(n) is driven on ``res_data`` with ``res_valid`` high for one cycle,
a fixed number of cycles after sample n + 160 is accepted. Residuals leave in
order, one for each accepted sample from sample 160 on. At the nominal rate
the latency from the acceptance of sample n to its residual is therefore the
same for every n and every delay D, and it is measured by the testbench as
the figure ``latency_cycles`` (limit 2,112 cycles). A gap in the input delays
every residual that has not yet left by the length of the gap, and when the
input stops, the last 160 residuals wait for later samples. ``res_data`` holds
its value between strobes.

The values are those of the reference model. While the predictor is
inactive, e(n) = x(n), the notch cascade output.

AHB-Lite slave
--------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are
high. IDLE and BUSY transfers get a zero-wait OKAY. Every register lives in
the core domain, so a NONSEQ or SEQ transfer is extended by wait states
(``hreadyout`` low) while the request crosses to ``clk`` and back. A read's
request toggle leaves at the ``hclk`` edge that ends its address phase, and a
write's one ``hclk`` cycle later with the data of its data phase. In the core
domain the toggle passes four synchronizer flops, the next ``clk`` edge
captures the address and sets ``issued``, and at the edge after that the
register file does the access and toggles the acknowledge. The acknowledge
passes four synchronizer flops in the AHB domain, and ``hreadyout`` rises at
the next ``hclk`` edge. Reads and writes take the same number of core cycles,
and no transfer is shorter than this, the first one after a reset of either
domain included.

==========  =====================  ==========================
transfer    zero-delay simulation  with the crossing delay
==========  =====================  ==========================
read        8 or 9 wait states     8 to 10 wait states
write       9 or 10 wait states    9 to 11 wait states
==========  =====================  ==========================

The table holds at the nominal clocks, over every phase between them. Each
crossing is bounded to 7.0 ns, and the first flop of a synchronizer can take a
change one edge late, so a toggle can arrive one edge of its destination clock
later than in a zero-delay simulation. For a plain transfer the two toggles
together add at most one wait state. The ERROR response takes two cycles:
``hresp`` high with ``hreadyout`` low, then both high.

==========================================  ====================================
transfer                                    response
==========================================  ====================================
32-bit read or write, core out of reset     OKAY after wait states
hsize other than 3'b010                     ERROR, no register is touched
any transfer while the core is in reset     ERROR
core reset asserted while a transfer waits  ERROR, or OKAY if its acknowledge
                                            arrives first (below)
unmapped address                            OKAY, reads zero, writes ignored
COEF_RE read or COEF_IM write, C held       OKAY after at most 201 (read) or
                                            202 (write) wait states (below)
==========================================  ====================================

When requests meet
------------------

Coefficient memory
   C is single-port and shared by the bin unit and the AHB path. C is held
   only during the post-reset clear, during each active frame's multiply pass
   and inverse transform, and during each update, from the cycle after its
   ``update_start`` until its last write. A coefficient access (a COEF_RE read
   or a COEF_IM write) that reaches the bin unit while C is held waits, with
   ``hreadyout`` low, until the hold ends. Any other coefficient access is
   done at once, in one cycle of C, in the cycle after it reaches the bin
   unit.

   In the frame schedule of the specification, counted from the boundary of
   frame k + 1 at the nominal rate, C is held in cycles 360 to 622 for the
   update of frame k and in cycles 713 to 971 for the multiply pass and
   inverse transform of frame k + 1. When frame k is inactive only the second
   hold remains, in cycles 345 to 603, and when frame k + 1 is inactive only
   the first, in cycles 208 + 8(D - 1) to 470 + 8(D - 1).

   The update's hold starts two cycles after the update's start in the
   schedule (cycle 358, in which the first error bin reaches the bin unit).
   The bin unit's ``update_start`` follows in cycle 359 and sets the hold, the
   update first reads C in cycle 363, and it writes C for the last time in
   cycle 622. An access that reaches the bin unit in cycle 359 or earlier is
   done in C by cycle 360, three cycles before the update's first read, so it
   lands before the update. The multiply hold is the sequencer's
   ``multiply_active`` delayed by one cycle. It starts with the multiply pass
   in cycle 713, ten cycles before the pass first reads C, and its last cycle
   is 971, one cycle after the inverse transform ends in cycle 970.

   An access therefore lands before a frame's multiply pass, and the frame
   multiplies by the written W, or between that pass and the frame's update,
   when the frame has multiplied by the old W and the update adds the frame's
   step to the written value, or after the update. A read returns W as it
   stands at that point, never a half-updated pair.

   The longest hold is the update's, 263 ``clk`` cycles, and no hold waits
   for a sample, so a stopped input never holds an access. An access that
   reaches the bin unit in the hold's first cycle waits for all of it and then
   crosses back. At the nominal clocks a zero-delay simulation gives at most
   199 wait states for a COEF_RE read and 200 for a COEF_IM write. Here the
   crossing delay of the request and that of the acknowledge can each add
   one, so the longest wait is 201 wait states for a read and 202 for a write
   (2.02 us). An access during the post-reset clear waits less.
PRED_EN and PRED_ACTIVE
   The update of the last active frame runs after the boundary that samples
   PRED_EN as zero, and STATUS.PRED_ACTIVE stays one until that update has
   written its last bin (cycle 470 + 8(D - 1) after that boundary in the
   frame schedule). W therefore changes only by host writes while
   PRED_ACTIVE reads zero. A host that clears PRED_EN, waits until
   PRED_ACTIVE reads zero and then writes W keeps exactly the values that it
   wrote, and the first active frame after PRED_EN is set again multiplies by
   them.
Control writes
   CTRL.PRED_EN and CTRL.MU written at any time take effect at the next frame
   boundary and hold for that frame's passes, including its update. A
   DELAY_M1 write takes effect at the first frame boundary at which the
   predictor is inactive (PRED_EN sampled as zero), so the predictor never
   runs with a changed delay before it has been disabled. ELIMIT has no
   effect.
Notch writes
   The notch cascade takes NOTCH_CTRL and the written NOTCH_C(i) values once
   for each accepted sample, at the second rising edge of ``clk`` after the
   edge that samples ``smp_valid`` high with it, so every section runs the
   sample with one setting. A NOTCH_CTRL or NOTCH_C(i) write that has
   completed (``hreadyout`` high at the end of its data phase) before the edge
   that samples ``smp_valid`` high applies to that sample. A write whose
   address phase is sampled after that edge applies from a later sample on.
   For a write in between, either can occur. The rule holds with every
   crossing delay, because the register file takes a write more than 45 ns
   after its address phase and more than 50 ns before the transfer completes.
   Of two NOTCH_C(i) writes to one section between two samples the later one
   wins.
Sticky status
   An event (early or dropped sample, saturated residual) in the same cycle as
   a STATUS read that clears its bit leaves the bit set, whatever the read
   returned. The read clears only bits that it returned as one, so it never
   clears an event that it has not reported. The exception is a STATUS read
   that a bus reset cuts short after the core has done it. It has cleared the
   bits that it returned, and its data are lost, so those events never reach
   the host (Reset of the AHB domain alone).
ERR_ENERGY and FRAME_COUNT
   Both change together once a frame's residual pass ends, and hold until the
   next one. A read returns the last completed frame's values.
Reset of the AHB domain alone
   ``hresetn`` resets the AHB front end at once. The core domain takes it
   through a two-flop synchronizer on ``clk`` and sees its assertion and
   release two or three ``clk`` edges later. A register write that the core
   has taken before then completes whole with the data that was sent, and one
   it has not taken is not done, so no register ever receives partial data. A
   read that the core has taken is also completed in the core. A STATUS read
   then clears the sticky bits that it returned, and a COEF_RE read loads the
   held imaginary part that a later COEF_IM read returns. The data of such a
   read are lost with the bus reset. A read that the core has not taken has
   no effect, and a read that waits when ``hresetn`` is asserted can meet
   either outcome. A coefficient access that the core has taken finishes,
   and the first 32-bit transfer after the reset waits until it has, at most
   the longest coefficient wait above. A transfer of another size gets its
   two-cycle ERROR at once and touches nothing. The sample path and the frame
   engine do not notice.
Reset of the core domain alone
   ``rst_n`` resets every core register, the notch states and the sequencer,
   and starts the post-reset clear. The AHB front end samples the core's
   synchronized reset through a two-flop synchronizer on ``hclk``, so it sees
   the assertion two or three ``hclk`` edges after ``rst_n`` falls, and the
   release two or three ``hclk`` edges after the core leaves its reset
   (below). A transfer that waits for the core when ``rst_n`` is asserted
   ends with the two-cycle ERROR, or completes OKAY with the register's true
   value if its acknowledge reaches the front end before the reset does. A
   transfer whose address phase is sampled at or before the second rising
   edge of ``hclk`` after the core leaves its reset gets ERROR. One sampled at
   the third edge gets ERROR or completes, and later ones complete.
First cycle after a reset
   A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken and
   completes normally when the core is out of reset, and gets ERROR while it
   is in reset. With the crossing delay a read there can take 11 wait
   states, one more than other reads, because the core's copy of ``hresetn``
   releases the request synchronizer only two or three ``clk`` edges after
   ``hresetn`` rises. The core leaves its reset at the second or third rising
   edge of ``clk`` after ``rst_n`` rises, when its reset synchronizer
   releases. A sample whose ``smp_valid`` is high at rising edge m of ``clk``
   after ``rst_n`` rises has the outcome below. Where the table gives two,
   either can occur.

   ==========  ==========================================================
   edge m      outcome
   ==========  ==========================================================
   1, 2        ignored without a flag, because STATUS is still in reset
   3           ignored without a flag, or dropped with STATUS.DROP
   4 to 257    dropped with STATUS.DROP, because the post-reset clear is
               running
   258         dropped with STATUS.DROP, or accepted
   259 on      accepted
   ==========  ==========================================================

Reset lengths
-------------

Each reset must be asserted for at least four cycles of ``clk`` and four of
``hclk``, 40 ns at the nominal clocks. The other domain samples each reset on
its own clock through a two-flop synchronizer, so a reset must last two
periods of that clock (20 ns for ``rst_n``, 14.3 ns for ``hresetn``) to be
sampled low at one edge clear of its transitions, whatever its phase. The
required 40 ns is at least twice that. The synchronizer then clears the other
domain's half of the handshake at once, the four-flop toggle synchronizers
included, so their depth adds nothing to the length. The resets may be
asserted together, in either order, at any time.

Revision B0
-----------

In revision B0 the update of a frame is skipped when the frame's error energy
is above CTRL.ELIMIT, and STATUS.SKIP records it. The ports, the register map
and every other outcome are those of A0. With ELIMIT at its reset value of
0xFF, B0 cannot be told apart from A0 at the ports.

==========  ======  =======  =====  ============================================
register    field   bits     reset  access
==========  ======  =======  =====  ============================================
CTRL        ELIMIT  [31:24]  0xFF   RW, used in the cycle before each update
STATUS      SKIP    [11]     0      RC, set when an update is suppressed
==========  ======  =======  =====  ============================================

Suppressed update
   The update of frame k is suppressed when ERR_ENERGY[31:24] of frame k,
   taken as an unsigned number, is greater than ELIMIT, both as they stood
   in the ``clk`` cycle before that update starts. Every bin then keeps its
   coefficient, so frame k + 1 and later frames are predicted with W as it
   stood before frame k's update. Equal values do not suppress. The
   residuals and ERR_ENERGY of every frame are those of the reference model
   with ``revision='B0'``.
Start of the update
   Only active frames have an update, and its first cycle is the start
   cycle. At the nominal rate, the start cycle of frame k's update begins
   at the fourth rising edge of ``clk`` after the edge that samples
   ``smp_valid`` high with sample 128 (k + 1) - D + 46, with D the delay of
   frame k + 1. When frame k + 1 is inactive, the sample is
   128 (k + 1) + 26 for every D. ERR_ENERGY[31:24] and ELIMIT are compared
   in the cycle before the start cycle. The edge that ends the start cycle
   loads the suppression decision from that comparison and sets SKIP, which
   reads one from the next cycle on.
Energy compared
   ERR_ENERGY holds frame k's own energy from the end of frame k's residual
   pass until the end of frame k + 1's, and FRAME_COUNT reads k + 1 over the
   same time. Frame k's update and the cycle before it lie entirely inside
   it, so the energy compared is the one that a read of ERR_ENERGY returns
   while FRAME_COUNT reads k + 1.

When requests meet
~~~~~~~~~~~~~~~~~~

ELIMIT written around the start of an update
   The update keeps the outcome decided at its start, for every bin, and the
   new value applies from the next update. A CTRL write that the core takes
   in the cycle just before the update starts changes ELIMIT only from the
   start cycle on, so it too applies from the next update. A CTRL write whose
   transfer has completed before the start of frame k's update applies to it,
   and one whose address phase comes after the start does not. For a transfer
   in flight at the start, either outcome can occur.
STATUS read in the cycle of the set
   The read returns SKIP as it was before the set, so zero when a previous
   read had cleared it, and SKIP stays set. The next read returns one and
   clears it. No suppression is lost.
STATUS read during a suppressed update
   A read after the set returns one and clears SKIP. The rest of the update
   does not set it again, so one suppressed update sets SKIP exactly once.
Coefficient access during a suppressed update
   The update pass still runs and owns C, so an AHB coefficient access waits
   and completes as it does for an update that writes. The AHB write path is
   never suppressed.
Resets
   ``rst_n`` clears SKIP and returns ELIMIT to 0xFF. ``hresetn`` alone
   changes neither.
