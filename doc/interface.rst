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
(``hreadyout`` low) while the request crosses to ``clk`` and back, about six
``hclk`` cycles. A read's request leaves at the end of its address phase, and a
write's one ``hclk`` cycle later with the data of its data phase. The request
passes two synchronizer flops and an address capture register in the core
domain, where reads and writes then take the same number of cycles, and the
acknowledge a register and two synchronizer flops in the AHB domain, so no
transfer is shorter than that, the first one after a reset of either domain
included. The ERROR response takes two cycles: ``hresp`` high with
``hreadyout`` low, then both high.

==========================================  ====================================
transfer                                    response
==========================================  ====================================
32-bit read or write, core out of reset     OKAY after wait states
hsize other than 3'b010                     ERROR, no register is touched
any transfer while the core is in reset     ERROR
core reset asserted while a transfer waits  ERROR
unmapped address                            OKAY, reads zero, writes ignored
COEF_RE read or COEF_IM write while C is    OKAY after more wait states, at most
held (below)                                938 ``hclk`` cycles at the nominal
                                            input rate
==========================================  ====================================

When requests meet
------------------

Coefficient memory
   C is single-port and shared by the bin unit and the AHB path. C is held
   during the post-reset clear and from the start of an active frame's
   multiply pass until that frame's update has written its last bin. In the
   frame schedule of the specification the hold starts in cycle 713 after
   the frame's boundary (cycle 345 for an active frame that follows an
   inactive one) and ends with the write in cycle 622 after the next boundary
   (cycle 470 + 8(D - 1) when the next frame is inactive). A coefficient
   access (a COEF_RE read or a COEF_IM write) that reaches the core while C
   is held waits, with ``hreadyout`` low, until the hold ends. Any other
   coefficient access is done at once, in one cycle of C. Every access
   therefore falls between the end of one update and the start of the next
   multiply pass. A written value is the W that the next multiply pass uses,
   and the update that follows adds its step to it. A read returns W as it
   stands between two frames, never a half-updated pair.

   The longest wait belongs to an access that reaches the core just as the
   multiply pass of the first active frame after inactive ones starts. It is
   held for 1,302 ``clk`` cycles and then crosses back, which at the nominal
   input rate gives 938 ``hclk`` cycles of wait states at 100 MHz (9.4 us).
   On a stream of active frames the hold is at most 934 ``clk`` cycles, and
   the wait at most 676 ``hclk`` cycles (6.8 us). If the input stops while C
   is held, the update may wait for samples that have not arrived, and the
   access then waits until they arrive and the update ends, or until a core
   reset ends it with ERROR.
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
   runs with a changed delay before it has been disabled. NOTCH_CTRL and
   NOTCH_C(i) take effect at the next accepted sample. A NOTCH_C(i) write
   overrides the gradient step of the previous sample. ELIMIT has no effect.
Sticky status
   An event (early or dropped sample, saturated residual) in the same cycle as
   a STATUS read that clears its bit leaves the bit set, whatever the read
   returned, so no event is lost. The read clears only bits that it returned
   as one.
ERR_ENERGY and FRAME_COUNT
   Both change together once a frame's residual pass ends, and hold until the
   next one. A read returns the last completed frame's values.
Reset of the AHB domain alone
   ``hresetn`` resets the AHB front end at once. A register write that the
   core has already taken completes with the data that was sent, and one it
   has not taken is not done, so no register ever receives partial data. A
   coefficient access that the core has taken also finishes, and the first
   transfer after the reset waits until it has, which can take as long as
   the longest coefficient wait above. The sample path and the frame engine
   do not notice.
Reset of the core domain alone
   ``rst_n`` resets every core register, the notch states and the sequencer,
   and starts the post-reset clear. A transfer that waits for the core when
   ``rst_n`` is asserted ends with ERROR. The AHB front end sees the core's
   reset through a two-flop synchronizer on ``hclk``, so transfers whose
   address phase lies within three ``hclk`` cycles after ``rst_n`` rises may
   still get ERROR, and later ones complete.
First cycle after a reset
   A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken and
   completes normally. The core stays in reset for two more ``clk`` cycles
   after ``rst_n`` rises, while its reset synchronizer releases, and a sample
   offered in those cycles is ignored without a flag, because STATUS is still
   in reset. From the third cycle until the post-reset clear ends (256 cycles
   later) a sample is dropped with STATUS.DROP.

Reset lengths
-------------

Each reset must be asserted for at least four cycles of ``clk`` and four of
``hclk``. That covers the two-flop synchronizers of both domains with one
cycle of margin, so the other domain's half of the handshake is reset too.
The resets may be asserted together, in either order, at any time.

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
