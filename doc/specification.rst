Forkbeard-ICC specification
===========================

Forkbeard-ICC cancels narrowband ingress and alien crosstalk in the return
channel of an HDBaseT automotive extender. It takes the channel ADC's 14-bit
samples at 17.5 MS/s, removes one tracked interferer in each adaptive notch
section, predicts the remaining correlated interference with a
frequency-domain block LMS (FBLMS) predictor, and hands the residual to the
equalizer. The block is one flat level, ``icc``, clocked by ``clk`` at
140 MHz, with a 32-bit AHB-Lite slave on ``hclk`` at 100 MHz for control and
status. It is built in IHP SG13G2.

The reference model (``model/icc_model.py``) is bit exact to the RTL at the
ports and is the normative statement of every computation below. Where this
document and the model disagree, the model is corrected to match this
document.

Signal flow
-----------

A sample enters on ``smp_valid``/``smp_data`` once every eight core cycles
and is sign extended to 16 bits. It passes through ``NOTCH_SECTIONS``
cascaded notch sections (parameter of ``icc``, 3 to 6). The cascade output
x(n) is written to the overlap buffer O.

The predictor works on frames of N = 128 samples with 256-point overlap-save
transforms. Frame k holds the desired samples x(128k) to x(128k + 127). Its
reference block is the 256 samples a(j) = x(128k - 255 + j - D), j = 0 to 255,
which end D samples before the frame's first desired sample. D is the
decorrelation delay (1 to 16). Samples before the first one after reset read
as zero. The frame boundary of frame k is the write of x(128k - D), the last
sample of its block, into O. Frame 0 has no boundary and is always inactive.

The block ends before the frame begins because the 256-point product is
circular. Tap t of the 256 taps reaches block index 128 + m - t modulo 256 for
output m, so the taps above 128 + m wrap to the end of the block. With the
block ending D samples before x(128k), every sample that any tap reaches is at
least D samples older than the desired sample, and the predictor cannot learn
to copy x(n) into its own prediction. Had the block ended at x(128k + 127 - D),
the wrapped taps would reach x(n) itself and the unconstrained update would
cancel a white wanted signal.

For an active frame k the engine runs these passes.

1. Load and forward transform. The block is packed as the 128-point complex
   sequence z(m) = a(2m) + i a(2m + 1), transformed, and split into the 129
   bins A(0) to A(128) of the real spectrum. A is kept in the held-spectrum
   memory H.
2. Multiply. Y(k) = A(k) W(k) for every bin, with W from the coefficient
   memory C. While the predictor is inactive, Y is zero.
3. Merge and inverse transform. Y is merged into a 128-point complex
   spectrum and transformed back. The last 128 real outputs y(128) to y(255)
   are the prediction of x(128k) to x(128k + 127).
4. Residual, once x(128k + 127) is in O. e(n) = sat16(x(n) - y(n - 128k + 128)) is written to the
   residual buffer R and squared into the frame's error energy.
5. Error transform. The block [0 (128 times), e(128k) ... e(128k + 127)] is
   packed, transformed and split into E(0) to E(128), which is kept in H.
6. Update. While the predictor is active, every bin is updated,
   W(k) = sat24(W(k) + rnd(conj(A(k)) E(k), MU)). This is the
   unconstrained FBLMS update with a one-block delay, and it must be written
   before frame k + 1 reaches its multiply pass.

For an inactive frame only the residual pass runs, with y = 0, so that
e(n) = x(n), and W is not updated. A frame is active when CTRL.PRED_EN was
one at its boundary.

Residual e(n) leaves on ``res_valid``/``res_data`` when sample n + K has been
accepted, with K = 160, a fixed number of cycles after that acceptance. The
output is therefore a fixed delay of 160 samples, which the equalizer's timing
recovery sees as a constant delay. At the nominal input rate every residual
leaves a fixed number of cycles after its own sample, the same for every
sample and every D, and the 2,112-cycle limit is met on this continuous stream
(Frame schedule). The block works on whole frames, so the residuals of a frame
that is still being filled always wait for its samples. A gap in the input
therefore delays every residual that has not yet left by the length of the
gap. Residuals are not released by elapsed time instead, because such a
release cannot help the frame being filled and would need the acceptance time
of every outstanding sample.

Frame schedule
--------------

The work of frame k is split between two boundaries. The prediction (passes 1
to 3) can start at frame k's own boundary, and the residual and update
(passes 4 to 6) must wait until x(128k + 127) has arrived, which is D - 1
samples after frame k + 1's boundary. The engine therefore runs, from each
boundary of frame k + 1, the load of frame k + 1, the residual and error
transform of frame k, and then the forward transform, multiply pass and
inverse transform of frame k + 1. The bin unit updates W with frame k's
gradient beside the engine, while E(k) is split and frame k + 1's forward
transform runs.

The engine runs the three radix-4 stages of a transform back to back, one
butterfly a cycle, 32 cycles a stage. A run of stages that follows a radix-2
pass waits a drain of 5 cycles, so that the last radix-2 writes land before
they are read, and every run of stages ends with a tail of 6 cycles for its
last writes. Each hand-over between passes costs 2 or 3 cycles.

The table gives the schedule from the boundary of an active frame k + 1 that
follows an active frame k. Cycle 0 is the cycle in which the sequencer takes
the boundary, 14 cycles after the cycle in which ``smp_valid`` presents sample
128(k + 1) - D (with three notch sections, and one cycle more for each further
section). A pass occupies the cycles from its start up to the cycle before its
end, in which the engine is free for the next pass. The schedule is the same
for every D from 1 to 16, because the load outlasts the wait for
x(128k + 127).

============================================================  =====  ===  ======  =============
pass                                                          start  end  cycles  binds
============================================================  =====  ===  ======  =============
load of frame k + 1 with its first radix-2 stage              2      151  149     O, both ports
residual of frame k with the error transform's radix-2        154    239  85      O, R, banks
three radix-4 stages of frame k's error transform             244    346  102     banks
split of E(k) into H                                          348    607  259     banks, H
update of W with frame k's gradient, in the bin unit          358    623  265     C, H
three radix-4 stages of frame k + 1's forward transform       609    711  102     banks
split, multiply by W, merge and inverse radix-2, frame k + 1  713    863  150     banks, C, H
three radix-4 stages of frame k + 1's inverse transform       868    970  102     banks
============================================================  =====  ===  ======  =============

The update starts when the first error bin reaches the bin unit and writes
its last bin in cycle 622. Frame k + 1's multiply pass reads W from cycle 713,
so the one-block delay holds with 90 cycles to spare. The engine is free for
the next frame from cycle 970, 54 cycles (5%) before the next boundary at the
nominal rate.

The load must start at the boundary, because the oldest word of the block is
overwritten by the next sample eight cycles later. It reads O two words at a
time in 128 reads, and a sample write takes port A of O ahead of a read, so
the load lasts 131 cycles plus one for each sample written to O while its
reads are issued. At the nominal rate that is 18 samples and 149 cycles, and
the sample spacing allows no more. The residual pass reads its 64 pairs of
desired samples from O in the same way, and lasts 75 cycles plus one for each
sample written to O while they are read, 10 in the table. The prediction of
frame k + 1 waits in the banks for its residual pass at the next boundary, so
the load of frame k + 2 writes the other half of the banks.

The cycles in this section hold at the nominal rate. When fewer samples are
written to O during the load or the residual pass, because the input pauses,
that pass ends one cycle earlier for each missing write, and every later pass
and hold of C starts earlier by as much. A pause of 41 cycles right after the
boundary's sample, for example, makes FRAME_CYCLES count 595 cycles instead of
602 for the first active frame after a reset (D = 1). A pass that waits for a
sample, as the residual pass waits for x(128k + 127), starts later by the
wait.

When frame k is inactive, its residual pass has no error transform and ends
in cycle 239, and W is not updated. If frame k + 1 is active, its forward
transform then runs from cycle 241 to 343, and its multiply pass starts in
cycle 345 and ends with the inverse transform in cycle 602.

When frame k + 1 is inactive there is no load, forward, multiply or inverse
pass. The residual pass of frame k then starts as soon as x(128k + 127) is in
O, in cycle 2 + 8(D - 1), or in cycle 3 for D = 1, where x(128k + 127) is the
boundary's own sample. It ends in cycle 87 + 8(D - 1) for every D, because its
reads meet nine sample writes for D = 1 and ten for a larger D. If frame k was
active, its error transform, split and update follow in the order above. The
split ends in cycle 455 + 8(D - 1), and the update writes its last bin in
cycle 470 + 8(D - 1). The short frame interval that follows a change of D
(down to 904 cycles, which only happens while the predictor is inactive)
therefore never meets a full schedule.

The residual of x(128k) reaches R about 165 cycles after frame k + 1's
boundary, which comes 8(128 - D) cycles after x(128k), so no later than about
1,181 cycles after x(128k) (D = 1). It leaves when sample 128k + 160 is
accepted, 1,280 cycles after x(128k) at the nominal rate, and ``res_valid``
follows that acceptance by a fixed 5 cycles. The output latency of 1,285
cycles is the same for every sample and every D, against the limit of 2,112
cycles.

Number formats and rounding
---------------------------

All data are two's complement integers. Two operators are used throughout.

``rnd(v, s)``
   Round half up by s bits: floor((v + 2^(s-1)) / 2^s). For s = 0 it is v.
``satB(v)``
   Saturate to a B-bit signed range.

A product of complex numbers is formed exactly,
(a + ib)(c + id) = (ac - bd) + i(ad + bc), and each part is rounded and
saturated on its own.

Notch section
-------------

Each section is a constrained second-order IIR notch in direct form I,

   v(n) = u(n) - 2c u(n-1) + u(n-2) + 2 rho c v(n-1) - rho^2 v(n-2)

whose centre coefficient c = cos(w0) follows the interferer by the
simplified gradient c <- c + mu v(n) u(n-1). Every product goes through one
16 x 18 multiplier, six products a sample:

==========  =========================================  ===========
product     operands                                   use
==========  =========================================  ===========
r2          rho x rho                                  r2 = rnd(., 15)
rc          rho x c                                    rc = sat18(rnd(., 15))
p1          r2 x v(n-2)                                accumulated
p2          rc x v(n-1)                                accumulated
p3          c x u(n-1)                                 accumulated
g           v(n) x u(n-1)                              gradient
==========  =========================================  ===========

Formats: u, v are 16-bit samples, rho is unsigned Q1.15 in a 16-bit field
(NOTCH_CTRL.RHO, below 1.0), c and rc are 18-bit Q2.16. The accumulator
adds, in units of 2^-16:

   acc = (u(n) + u(n-2)) * 2^16 - 2 p3 + 2 p2 - 2 p1

and v(n) = sat16(rnd(acc, 16)). The states then move on: u(n-2) = u(n-1),
u(n-1) = u(n), v(n-2) = v(n-1), v(n-1) = v(n).

The gradient g of sample n is applied at the start of the section's next
enabled sample,

   c = min(max(c + rnd(g, 12 + NOTCH_MU), -(2^16 - 1)), 2^16 - 1)

with the NOTCH_MU taken for that later sample, because the step is formed in
the first cycle of its slot. The update keeps c one step inside -1.0 to 1.0,
where the section is stable for every RHO below 1.0. At exactly 1.0 the
rounded RHO products can put a pole on the unit circle (for RHO from 0x7F81).

With RHO at its reset value, NOTCH_MU = 4 (the reset value) tracks interferers
up to about 2,000 LSB through a phase jump of pi, and each doubling of the
amplitude needs a NOTCH_MU two larger (6 for 4,000 LSB, 8 for 8,000 LSB),
since the loop gain of a section grows with the square of the amplitude. With
too small a NOTCH_MU a phase jump drives c to its bound, where it stays and
lets the interferer pass, and below 0.08 cycles per sample (1.4 MHz), where c
lies close to the bound, one more step is needed at 0.05 and two at 0.03.

A disabled section passes u(n) unchanged and holds its states, c and the
gradient of its last enabled sample. The whole cascade takes NOTCH_CTRL (EN,
NOTCH_MU and RHO) once for each accepted sample, so every section runs a
sample with one setting.

A write to NOTCH_C(i) replaces c of section i at the next accepted sample,
whether the section is enabled or not, and discards the gradient held from
its last enabled sample. The section's next enabled sample therefore runs
with the written c and no step, also when the section is enabled again much
later. A read of NOTCH_C(i) returns c as it stands, so a write shows only
after the next accepted sample, and not at all while the input has stopped.
The interface (Notch writes) states which sample a write reaches.

NOTCH_C(i) accepts any value from -2.0 to just under 2.0, and RHO any value up
to 0xFFFF. The host must write c strictly inside -1.0 to 1.0 (-65535 to
65535) and RHO below 0x8000. When c is written outside that range, the section
uses it as written until its next update brings c within the bound, and a
disabled section keeps it. A RHO of 1.0 or more puts the poles on or outside
the unit circle, so the section is unstable.

Transform
---------

The 128-point complex transform X(k) = sum x(m) w^(mk), w = exp(-2 pi i/128)
(forward) or exp(+2 pi i/128) (inverse), is computed decimation in frequency
in four stages: one radix-2 stage and three radix-4 stages. The stages of a
forward transform shift right by 1, 2, 2 and 2 bits, so that it is divided by
128 in total. The inverse transform is not scaled (shift 0 in every stage),
because its input, the product spectrum, is already 256 times smaller than
the prediction it gives.

Twiddle factors are 16-bit Q2.14, T(m) = (round(2^14 cos(2 pi m/128)),
round(-2^14 sin(2 pi m/128))) for the forward and its conjugate for the
inverse, rounded half away from zero. Split and merge use the 256-point
factors S(k) = (round(2^14 cos(pi k/128)), round(-2^14 sin(pi k/128))),
k = 0 to 128.

Radix-2 stage
   For m = 0 to 63, with a = x(m) and b = x(m + 64):
   x(m) = sat16(rnd(a + b, h)) and
   x(m + 64) = sat16(rnd((a - b) T(m), 14 + h)), with h = 1 forward and 0
   inverse.
Radix-4 stage s (s = 1, 2, 3, span L = 16, 4, 1)
   In each group of 4L points starting at g, for m = 0 to L-1, with
   a, b, c, d = x(g+m), x(g+m+L), x(g+m+2L), x(g+m+3L):

   ========  ==========================  ===========================
   output    forward                     inverse
   ========  ==========================  ===========================
   t0        a + b + c + d               a + b + c + d
   t1        a - ib - c + id             a + ib - c - id
   t2        a - b + c - d               a - b + c - d
   t3        a + ib - c - id             a - ib - c + id
   ========  ==========================  ===========================

   and x(g+m+qL) = sat16(rnd(t_q T(q m 128/(4L)), 14 + f)) for q = 0 to 3,
   with f = 2 forward and 0 inverse. T(0) is exactly 2^14, so q = 0 reduces
   to sat16(rnd(t0, f)).
Output order
   After the last stage, position p = 64 b0 + 16 d1 + 4 d2 + d3 holds
   X(b0 + 2 d1 + 8 d2 + 32 d3). The engine may store the data in any bank
   and address order, since only values are specified.

Split (after a forward transform), for k = 0 to 128, with Z(128) = Z(0):

   P = Z(k) + conj(Z(128 - k)),  Q = Z(k) - conj(Z(128 - k))

   A(k) = sat16(rnd(P * 2^14 + Q (S_im(k) - i S_re(k)), 16))

which is the 256-point spectrum of the real block divided by 256. A(0) and
A(128) are real and share one word of H (real part A(0), imaginary part
A(128)).

Merge (before the inverse transform), for k = 0 to 127:

   P = Y(k) + conj(Y(128 - k)),  Q = Y(k) - conj(Y(128 - k))

   Z(k) = sat16(rnd(P * 2^14 + Q (S_im(k) + i S_re(k)), 14))

which is twice the spectrum of the even and odd samples, so that the
unscaled inverse gives y(2m) + i y(2m + 1) = 256 times the inverse 256-point
transform of Y.

Multiply: Y(k) = sat16(rnd(A(k) W(k), 21)) per part, with W a pair of
24-bit parts, so that W / 2^21 is the gain of the bin (range -4 to 4).
Gradient: G(k) = conj(A(k)) E(k) exactly, then
W(k) = sat24(W(k) + rnd(G(k), MU)) per part. MU = 2 (the reset value) suits
interferers up to about 4,000 LSB, and a larger MU is needed for stronger
ones, since the loop gain of a bin grows with the squared magnitude of A(k).

Error energy: the 38-bit sum of e(n)^2 over the frame's 128 residuals.
ERR_ENERGY = min(floor(sum / 2^5), 2^32 - 1), saturated as an unsigned 32-bit
number, so that its top bits rise with the energy and never wrap. It reaches
0xFFFF_FFFF only when all 128 residuals are -32768.

Registers
---------

The register file sits in the core domain. All registers are 32 bits, at
word addresses; only 32-bit transfers are accepted. Unmapped addresses read
zero and ignore writes, with an OKAY response.

=======  ============ ======  ==============  ======================================
offset   name         access  reset           fields
=======  ============ ======  ==============  ======================================
0x000    ID           RO      0x1CC0_0A00     block identifier
0x004    CTRL         RW      0xFF00_0020     PRED_EN [0], MU [7:4], DELAY_M1 [11:8],
                                              ELIMIT [31:24]
0x008    NOTCH_CTRL   RW      0x7800_0400     EN [5:0], NOTCH_MU [11:8], RHO [31:16]
0x00C    STATUS       RO/RC   0x0000_0000     READY [0], PRED_ACTIVE [1], EARLY [8],
                                              DROP [9], SAT [10], reserved [11]
0x010    ERR_ENERGY   RO      0               scaled error energy of the last frame
0x014    FRAME_COUNT  RO      0               frames completed (wraps)
0x018    COEF_ADDR    RW      0               ADDR [7:0], coefficient word
0x01C    COEF_RE      RW      0               [23:0], sign extended on read
0x020    COEF_IM      RW      0               [23:0], sign extended on read
0x024    FRAME_CYCLES RO      0               [15:0] largest engine occupancy, below
0x040    NOTCH_C(i)   RW      0               [17:0] c of section i, sign extended,
                                              i = 0 to NOTCH_SECTIONS - 1
=======  ============ ======  ==============  ======================================

Bits outside the listed fields read zero, apart from the sign extensions in
the table, and ignore writes.

CTRL.PRED_EN and CTRL.MU are sampled at every frame boundary and hold for
that frame's passes. The delay D is DELAY_M1 + 1. It is copied into the
active delay at a frame boundary only while the predictor is inactive, so a D
written while the predictor runs takes effect only after it has been
disabled and is next enabled. ELIMIT has no effect in revision A0 and is read
back as written.

The Notch section states when NOTCH_CTRL and NOTCH_C(i) apply. EN bits at and
above NOTCH_SECTIONS read zero.

STATUS bits 8 to 10 are sticky and clear on read. A read clears the bits that
it returned as one. An event in the same cycle as the clearing read leaves
its bit set. READY and PRED_ACTIVE are live.

PRED_ACTIVE rises at the first frame boundary that samples PRED_EN as one.
The update of the last active frame runs after the next boundary, so after a
boundary that samples PRED_EN as zero PRED_ACTIVE stays one until that update
has written its last bin. W therefore changes only by host writes while
PRED_ACTIVE reads zero.

FRAME_CYCLES holds the largest number of cycles, since the core reset, from a
frame boundary to the end of the inverse transform of the frame loaded at that
boundary, when the engine is free for the next frame (cycle 970 in the frame
schedule). For a boundary without a prediction the count ends with the
engine's last pass, in cycle 87 + 8(D - 1) after an inactive frame (its
residual pass) and in cycle 455 + 8(D - 1) after an active frame (the split
of its error spectrum), which is less than the count of that frame's own
boundary. The update that the bin unit then finishes is not counted. The
register follows a count in progress once it exceeds the largest so far, so
a read during a frame's passes can return a partial count, and it stops at
0xFFFF.

Coefficient access goes through COEF_ADDR. A write to COEF_RE holds the real
part. A write to COEF_IM holds the imaginary part and writes
{COEF_IM, held COEF_RE} to word COEF_ADDR of C. A read of COEF_RE reads word
COEF_ADDR of C, returns its real part and holds its imaginary part. A read of
COEF_IM returns the imaginary part held last, by a COEF_IM write or a COEF_RE
read. A read of COEF_RE leaves the held real part as it is. Word k of C holds
bin k (0 to 128), real part in bits [23:0], imaginary part in bits [47:24].
Words 129 to 255 are storage that the predictor does not use.

C is held during the post-reset clear, during each active frame's multiply
pass and inverse transform, and during each update, from the cycle after its
``update_start`` until its last write. A coefficient access that reaches C
while it is held waits, with wait states on AHB, until the hold ends. The
interface states the hold cycles, the outcome and the longest wait.

Resets
------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-flop synchronizer. ``hresetn`` is released by the fabric
synchronously to ``hclk`` and resets the AHB front end directly. Each reset
also reaches the other domain's half of the register handshake through a
two-flop synchronizer on that domain's clock (``icc_reset_copy``), which has
no asynchronous clear. The AHB side samples the core's synchronized reset, and
the core samples ``hresetn``. That half is therefore cleared and released on
edges of its own clock, and a reset of one domain alone leaves no stale
request or acknowledge. The handshake's
address, write-data and read-data holding registers have no functional reset
and load only when a transfer is accepted, so an access that one domain has
accepted completes with the data that was sent, or not at all.

Each reset must stay asserted for at least four cycles of each clock.

After ``rst_n`` is released, the core clears C and O, one word a cycle for
256 cycles. Until the clear ends STATUS.READY is zero, samples are dropped
(STATUS.DROP), and coefficient accesses wait. While the core is in reset,
every AHB access ends with an ERROR response.

Modes and clocks
----------------

=====  =========  ==========================  ===========================
clock  port       functional                  scan shift
=====  =========  ==========================  ===========================
clk    ``clk``    7.142 ns, from the ADC PLL  40 ns
hclk   ``hclk``   10.0 ns, asynchronous       40 ns
=====  =========  ==========================  ===========================

In the functional mode ``test_mode`` and ``scan_en`` are low. In the scan
shift mode both are high and both clocks run at 25 MHz from their pins. The
setup uncertainty is 0.2 ns on ``clk`` and 0.3 ns on ``hclk`` (0.3 ns on both
in shift), the hold uncertainty 0.05 ns, and every cell and net is derated by
5% early and late.

The two clocks never meet in a timed path. Every crossing is one of these:

=========================  ============================================  =====================
crossing                   structure                                     bound
=========================  ============================================  =====================
request toggle             ``icc_sync`` (four flops) in the core         7.0 ns maximum delay
acknowledge toggle         ``icc_sync`` (four flops) in the AHB side     7.0 ns maximum delay
address, direction, data   held from the request until its acknowledge   7.0 ns maximum delay
read data                  held from the acknowledge to the next         7.0 ns maximum delay
                           request
``rst_n``                  ``icc_reset_sync`` in the core,               7.0 ns maximum delay
                           ``icc_reset_copy`` in the AHB side
``hresetn`` into the core  ``icc_reset_copy``                            7.0 ns maximum delay
=========================  ============================================  =====================

The held words change only while no request is in flight, and the other domain
captures them only when the toggle has passed its four synchronizer flops, at
least four of its cycles after they settle, so the 7.0 ns bound (below one
``clk`` period) covers them. Hold is not timed across the crossing, because
the clocks have no fixed phase.

Clock gates (``sg13g2_slgcp_1`` behind ``icc_clock_gate``, test enable on
``scan_en``) stop each notch section between its sample slots, the transform
engine and the bin unit between passes, and three register groups of the
register file. The STATUS sticky bits, the SRAM clocks and every
synchronizer run on the ungated clock.

Implementation
--------------

=============  =========================================================  ============
unit           function                                                   logic cells
=============  =========================================================  ============
icc_input      port registers, spacing check                              55
icc_notch      one section, 17 x 18 multiplier, six products a sample     4,600 each
icc_ovl        overlap buffer O, boundary, reference and desired streams  370
icc_fft        banks, permutation, three complex multipliers, twiddles,   36,900
               split and merge
icc_bin        H and C, one 16 x 24 complex multiplier, update            14,600
icc_resid      residual, energy, residual buffer R, output pacing         7,300
icc_seq        post-reset clear, pass sequence                            490
icc_regs       register file, coefficient access                          860
icc_ahb        AHB-Lite slave, request half of the handshake              270
=============  =========================================================  ============

The counts are those of the first full synthesis (runs/, First synthesis).
The planned size is 80,000 logic cells, corrected after the first synthesis
from the first estimate of about 32,000. The datapath holds about twenty
real products, and each costs about 1,900 cells, because the kit has no
full-adder cell. The engine alone holds twelve 18 x 16 products.
NOTCH_SECTIONS is set to 3, and the frozen netlist holds 79,659 logic cells
(73,936 gates and 5,723 flops in the flat synthesis).

Every SRAM read is captured in a register beside the macro pins, because the
slow-corner clock-to-output is 5.3 ns, and nothing else is done in that
cycle. Every product is formed in one cycle into a carry-save pair and added
in the next.

Floorplan
---------

The outline was fixed at RTL freeze at 2,395.20 x 1,496.88 um, 1.6 to 1 and
3,585,327 um2, on the grid of the sites (0.48 um) and rows (3.78 um) inside
the core margins. It was sized so that the frozen netlist's standard-cell
area with scan flops, before buffering, plus the macro area fills 53% of the
core less the keep-out. The floorplan script takes the outline from the
flow's settings and no longer derives it from each synthesis, so a later
netlist change does not move the die. The floorplan check reports the
starting utilization of the netlist in hand and fails outside 52% to 54%.
One point of utilization is 31,500 um2 of the free core, about 2,000 cells,
which covers a late correction of the RTL. A larger change needs a new
outline, because the placement density and the channel widths were set at
53%. The keep-out for the ADC's sampling PLL covers
the southwest corner, 0.25 of the die width by 0.4 of its height, one tenth
of the area, with no rows, cells or metal of the block. A cell's wells, taps
and rails reach 0.24 um beyond its outline, so the first row above the
keep-out starts east of it and the rows beside it start two sites east of
its edge.

The four transform banks form a 2 x 2 group against the north edge, T2 and
T3 (R0) on top with their pins facing south, T0 and T1 (MX) below with their
pins facing north, so that all four read buses face the engine's channel
between the rows. T0 and T1 stand 120 um apart, and the gap carries the
signals between the engine and the south band on Metal2 and Metal4. The
bottom bank row stands 80 um above the keep-out, which leaves a corridor for
the notch cascade to reach the overlap buffer and for the register file's
read nets. At 50 um, as first planned, the corridor overflowed in global
routing at both ends of the overlap buffer. The gap between the lower
banks and the strips in front of the bank pins hold no cells. An 80 um gap,
as first planned, filled with logic and overflowed in global routing at its
mouths (see the global route record of the three-section placement). The
west column is 500 um wide, to hold the three notch sections and the input
path near the sample pins. At 400 um the engine's logic spread into the
column and the last notch section spilled past the keep-out into the south
band, with 0.5 to 0.7 ns wires inside its multiplier. With the notch
settings taken once a sample for the whole cascade, 460 um split the third
section across the keep-out's northeast corner (1.5 ns short at global
route) and 520 um split it again, while 500 um keeps it whole. O sits east of the keep-out at
the top of the south band with its pins north, H and C lie at the bottom of
the south band with the bin unit between them, and R lies near the east
edge beside the residual output. The west column above the keep-out holds
the input path, the notch sections and the AHB front end.

============================  =========================================
pins                          edge
============================  =========================================
clk, rst_n                    west, directly above the keep-out
smp_valid, smp_data           west, above the keep-out
test_mode, scan_en, scan_*    west, between the sample and AHB pins
AHB-Lite                      north, west part
res_valid, res_data           east
============================  =========================================

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
straps and TopMetal1 straps, with Metal5 macro grids crossing each SRAM's
Metal4 supply pins, and draws nothing on TopMetal2, which belongs to the
chip. The block's supply pins are its TopMetal1 straps.

Clock trees
-----------

Each clock has a skew and an insertion budget at every corner, which the
project's clock report measures on the routed, extracted layout and fails
over.

=======  ========  =========  ===========================================
clock    skew      insertion  reason
=======  ========  =========  ===========================================
clk      0.30 ns   3.0 ns     the notch products take about 6.5 ns of the
                              7.142 ns period at the slow corner, less
                              0.20 ns of uncertainty
hclk     0.50 ns   3.0 ns     10 ns period, short paths
=======  ========  =========  ===========================================

Skew is the spread of the registers' clock arrivals, each taken midway
between its early and late arrival so that the derates do not count twice.
The insertion budget bounds the cost of the 5% derates, which act on the
part of the launch and capture paths that the two do not share. With a
common trunk of about 1 ns, 3.0 ns of insertion costs at most
0.1 x (3.0 - 1.0) = 0.2 ns of setup. Port budgets count from the mean clock
arrival, so the insertion delay does not enter them, but the port registers
must lie within 0.3 ns of the mean.

The gates of the notch sections, the engine, the bin unit and the register
groups are placed at the centre of their own registers and hang from the
root net, so that a gated register sees one tree, not a tap tree followed by
its gate's tree. The engine's and the south band's sinks get a tap each,
because one tree crossing the lower bank row had its branches routed up to
2 mm round the banks. After the tree is built, each branch of the root is
brought to the mean arrival of all sinks by removing or adding delay
buffers, and every clock pin over 0.15 ns of slew gets a buffer beside it.

Placement's wire estimate ranks the branches differently from the extracted
layout, so the tree stage's balance does not hold through routing: after the
route stage the sinks of ``clk`` spread over 0.707 ns at the slow corner,
while the trunk's arrivals move by no more than 2 ps from the route stage to
the final database. The timing ECO therefore plans the last clock edits on
the route stage's extracted arrivals (``flow/clock_plan.tcl``), aiming at a
window of 0.20 ns round the median sink. A far-sink buffer that drives only
register clock pins is taken out, since the buffers serve the memories' slew;
a delay buffer of the tree comes out where the sinks below it are late and
none would then fall under the window; a delay buffer goes in ahead of a
tree buffer whose sinks are partly early and none would then rise over it;
and sinks still early get a delay buffer for each group of them on one net.
Each edit's effect is taken from the placement estimate before and after,
added to the extracted arrival. Memory clock pins are not delayed.

The memory clock pins should arrive at or ahead of the register mean. A
memory's read path starts at its clock pin, with 5.3 ns of clock-to-output at
the slow corner, and its inputs need up to 1.07 ns of hold there, so a late
memory clock costs the read path its setup margin and the inputs their hold
margin. Only the address and write-data paths, which have about 5 ns of
slack, gain from a late memory clock.

Power
-----

The block runs from one 1.2 V supply, VDD and VSS. Its grid has Metal1
rails on every row, Metal5 straps 2.0 um wide at a 90.72 um pitch for each
net, and TopMetal1 straps 2.2 um wide at a 37.8 um pitch for each net, which
are the block's supply pins. Each SRAM has a Metal5 grid of its own across
its Metal4 supply pins.

The chip's TopMetal2 straps run east-west at a 200 um pitch for each net, the
first VDD strap 100 um above the die's south edge and each VSS strap half a
pitch above a VDD strap. They join the block's TopMetal1 straps at every
crossing, and these crossings are the only feed points of the static IR drop
analysis. The drop must stay within 3% of the supply on each net, with the
activity of the bench's sustained workload.

Revision B0
-----------

Revision B0 protects the coefficients against engine transients. When a
frame's error energy is above a programmable limit, the update of that frame
is skipped, so a burst that the predictor cannot follow leaves W as it was.
B0 is a metal-only revision of A0. It uses placed spare cells alone, and no
cell is added or moved.

Frame k's update starts with the one-cycle strobe ``update_start`` of the bin
unit. The bin unit compares ERR_ENERGY[31:24] with CTRL.ELIMIT as unsigned
8-bit numbers in every cycle and registers the result in ``update_exceeds``.
In the ``update_start`` cycle the suppression flip-flop ``update_suppress``
takes the registered result, so the decision rests on ERR_ENERGY and ELIMIT
as they stood in the cycle before ``update_start``. When the energy field was
greater than ELIMIT, ``update_suppress`` masks ``update_we`` at the write
enable of C, so no bin of that update is written, and STATUS.SKIP is set in
the same cycle. The update pass itself runs as in A0. ``update_we`` still
marks its write slots, so the pass holds C for its usual cycles, and
coefficient accesses from AHB wait and complete as they do in A0. The AHB
write path is never masked. Inactive frames have no update, so they never
set SKIP.

The comparison is registered because the comparator's seven multiplexers
take seven spare clusters, one each. The ripple through them and the wire
from its last stage to the two flip-flops do not fit in one clock period at
the slow corner.

The update starts about 360 cycles after frame k + 1's boundary. When frame
k + 1 is inactive its load is skipped, and the update starts about 220 cycles
after sample 128k + 127 has been accepted, whatever D is.

The energy compared is frame k's own. ERR_ENERGY takes frame k's value at the
end of frame k's residual pass, about 240 cycles after frame k + 1's boundary,
and holds it until the end of frame k + 1's residual pass, which comes after
frame k's update has ended (about 620 cycles after the boundary). The error
transform and the split pass lie between the residual pass and the update, so
the value is final long before the cycle ahead of ``update_start`` and cannot
change while the update runs.

Only the value that ELIMIT holds in the cycle before ``update_start`` counts.
A CTRL write that the register file takes in that cycle shows its new limit
first in the ``update_start`` cycle, so it does not apply to the update that
starts. That write, and any CTRL write during the update, leaves the update
as it was decided, and the new limit applies from the next update on. An
update therefore writes every bin or none.

ELIMIT resets to 0xFF. No 8-bit value is greater than 0xFF, so at the reset
value no update is ever suppressed and B0 behaves as A0, a saturated
ERR_ENERGY of 0xFFFF_FFFF included.

Registers
~~~~~~~~~

B0 changes two fields. The register map is otherwise that of A0.

===========  ======  =======  =====  ==============================================
register     field   bits     reset  B0 function
===========  ======  =======  =====  ==============================================
CTRL         ELIMIT  [31:24]  0xFF   update suppressed when ERR_ENERGY[31:24] >
                                     ELIMIT in the cycle before the update starts
STATUS       SKIP    [11]     0      sticky, clear on read, set when an update is
                                     suppressed
===========  ======  =======  =====  ==============================================

SKIP follows the rules of the other sticky STATUS bits. It is clocked by the
ungated clock, a read clears it only when it returned it as one, and a set in
the same cycle as a clearing read leaves it set. ``rst_n`` clears SKIP, the
compare flip-flop and the suppression flip-flop.

Implementation
~~~~~~~~~~~~~~

The change needs 22 spare gates and three spare scan flops, 25 cells
against the budget of 30. The comparator runs from bit 0 up, with one XNOR
and one multiplexer for each higher bit. Every flop of the kit resets to 0, so
A0 holds ELIMIT, which resets to 0xFF, as its complement. The comparator reads
that complement, so each XNOR gives a difference, each multiplexer takes the
energy bit where the bits differ, and bit 0 is a single AND. With a true
ELIMIT the mapping below takes one more gate, an inverter at bit 0. A plain technology mapping of the
same logic onto the spare mix takes 38 gates, so the ECO follows the mapping
below. The compare flip-flop belongs in the cluster of the comparator's last
stage, the suppression flip-flop near the bin unit and the SKIP flip-flop near
the register file. All three must be spare flops on an ungated ``clk`` leaf,
because ``update_start`` and the clearing STATUS read last one cycle and the
compare flip-flop is loaded in every cycle. The suppression and SKIP
flip-flops are read at Q_N, since their Q drives the scan chain. The compare
flip-flop is read at Q beside its scan load, because its Q_N would cost two
more gates.

=================  =====  ================================================
cell               count  use
=================  =====  ================================================
sg13g2_xnor2_1     7      comparator, bits 1 to 7
sg13g2_mux2_1      7      comparator, bits 1 to 7
sg13g2_inv_1       1      comparator bit 0
sg13g2_and2_1      1      comparator bit 0
sg13g2_nand2_1     2      SKIP set, STATUS read path
sg13g2_o21ai_1     2      next state of the suppression and SKIP
                          flip-flops
sg13g2_a21oi_1     1      write enable of C with the masked ``update_we``
sg13g2_nor2_1      1      STATUS read path
sg13g2_or2_1       1      STATUS bit 11 into the read data register
sg13g2_sdfrbp_1    3      compare, suppression and SKIP flip-flops, reset
                          by the core reset
=================  =====  ================================================

The cone starts from nets that the A0 netlist already has: ERR_ENERGY[31:24],
ELIMIT, ``update_start``, ``update_we``, ``clear_q``, the STATUS read strobe
of the sticky bits, the STATUS select of the read multiplexer, the
coefficient-read completion and the D input of read data bit 11. The
netlist of the first routed run merges ``update_we`` with ``clear_q`` in one
NOR that steers the address multiplexer as well as the write enable, so the
write enable gets a copy of that NOR fed with the masked ``update_we``, and
the count includes it. ``eco/b0_spare.v`` gives the
cone in these cells, and ``eco/b0_spare.tcl`` proves it equal to the RTL's
statement of the change from reset. The RTL and bench of B0 are the patches
in ``eco/``, which ``eco/apply.sh`` applies to a copy of the sources.

The reference model takes the revision as a parameter (``revision='B0'``,
default A0). Because it steps by samples, it places frame k's comparison at
the sample after which ``update_start`` falls at the nominal rate
(interface, Revision B0).
