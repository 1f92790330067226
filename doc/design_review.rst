Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Every finding below was shown with a failing case, and the plan and the
specification were changed as stated. Findings C1 to C3 came from a second
review of the plan. D1 and D2 were found while the specification was written.
S1 to S4 came from a review of the frame schedule after the residual and
update of each frame had moved to the next boundary.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 36 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The bank row held O, T0, T1 and the gap: 1,825.6 um plus the gap against
       a 1,890 um outline, and a 40 um gap cannot carry the 190 signals between
       the engine and the south band.
     - O moved to the top of the south band, east of the keep-out, reached
       through a 50 um corridor under the bank row. The gap is 80 um. The
       floorplan script computes and asserts the row width.
     - floorplan script assertion, own floorplan check, congestion map of
       the first placement
   * - R2
     - high
     - ERR_ENERGY as a plain 32-bit sum of 128 squared residuals wraps
       (128 x 8192^2 = 2^33 reads 0), so the B0 suppression never fires when it
       should.
     - Sum in 38 bits, store sat32(sum / 32).
     - bench run ``burst`` (saturation), ERR_ENERGY compared with the model
       every frame in ``workload``
   * - R3
     - medium
     - Output timed from the frame boundary broke when D changed (a 904-cycle
       frame interval put 15 residuals in slots that carry one) and read the
       first residual of a frame before it was written.
     - D changes only at a boundary where the predictor is inactive. Each
       residual leaves a fixed time after the acceptance of a later sample, so
       the output follows the input, and the residual pass comes first.
     - bench run ``delay`` (D written while running and while inactive),
       latency figure for D = 1 and D = 16
   * - R4
     - medium
     - hresetn through a two-flop synchronizer kept the slave in reset two more
       cycles, so the first two transfers after reset were lost with OKAY.
     - hresetn, released synchronously by the fabric, resets the AHB front end
       directly; only its copy into the core domain is synchronized.
     - bench run ``resets`` (transfer in the first cycle after hresetn),
       recovery and removal slack on hresetn
   * - R5
     - medium
     - Spare flops on the nearest clock leaf land on gated leaves, so a STATUS
       clear or a B0 event can reach an unclocked flop.
     - Spare flops sit on ungated leaves. STATUS clear-on-read bits use the
       ungated clock. A set and a clear in one cycle leave the bit set.
     - own layout check of every spare flop's clock net, bench run ``sticky``
   * - R6
     - medium
     - After a core reset, C and O are cleared over 256 cycles while AHB already
       sees the core running, so an early coefficient write is zeroed.
     - The clear owns C and O. Samples are dropped and coefficient accesses
       wait until it ends, and STATUS.READY shows the end.
     - bench run ``coef`` (write and samples right after rst_n)
   * - R7
     - medium
     - The unit estimates were below the cost of their multipliers (no full
       adder cell), about 36,000 cells at four sections.
     - Estimates corrected. Trial products synthesized first, the outline
       computed from the first synthesis, NOTCH_SECTIONS set from it.
     - runs/ record of the trial products and the first synthesis
   * - R8
     - low
     - SRAM input hold was quoted at 0.85 ns, the Liberty gives up to 1.04 ns
       (DIN) and 1.38 ns (ADDR at a 0.6 ns clock slew).
     - Hold quoted per pin group, memory clock-pin slew kept at 0.15 ns or
       less, room left for hold buffers beside the pins.
     - hold slack at both corners of the first routed sign-off run
   * - C1
     - high
     - With the block ending at x(128k + 127 - D), tap 256 - D of the circular
       product multiplies x(n) itself for 127 of the 128 outputs. With W = 0,
       D = 1, a white wanted signal and no interferer, the unconstrained update
       grows that tap, and the model showed the white signal's residual fall
       from 4,950 to 1,735 LSB rms within 60 frames (MU = 0).
     - The block now ends D samples before the frame's first desired sample,
       so every tap, wrapped or not, reaches only samples at least D older than
       its output. The model then keeps the residual at 4,800 to 5,000 LSB rms
       and still cancels a tone. No transform is added. The residual and
       update of a frame move to the next boundary, and the schedule takes
       1,011 of 1,024 cycles (specification, Frame schedule).
     - bench run ``white`` (wanted signal alone, residual energy must not
       fall), residuals compared with the model in every run
   * - C2
     - medium
     - hresetn alone, asserted after the core has synchronized a write
       request, clears the held address and data before the core writes, so
       the core writes zeros or a mixture to some register.
     - The address, write-data and read-data holding registers have no
       functional reset and load only when a transfer is accepted. The minimum
       reset length (four cycles of each clock) covers an access that the
       other domain has already accepted.
     - bench run ``resets`` (reset swept over every cycle of a write's
       transfer, register written whole or not at all)
   * - C3
     - medium
     - B0 compares ERR_ENERGY with ELIMIT on every bin's write enable, so an
       ELIMIT write in the middle of an update updates half the bins, and a
       STATUS read during a suppressed update makes one skip count twice.
     - A0 keeps a named one-cycle register ``update_start`` in the bin unit.
       B0 captures the comparison once, at that strobe, in a spare flop that
       gates every bin's write, and sets the flag from the same strobe.
     - B0 bench case (ELIMIT written in mid-update, STATUS read in the cycle of
       a suppression)
   * - D1
     - medium
     - An input gap just after a frame boundary holds back x(128k + 127), and
       a residual pass started at a fixed time reads an unwritten word of O.
     - The residual pass of frame k waits until x(128k + 127) is in O. The
       output follows the input, so the gap delays the residuals and changes
       no value.
     - bench run ``early_gap``
   * - D2
     - low
     - The frame schedule leaves 13 cycles of the 1,024, and a D change while
       the predictor runs would shorten one frame interval to 904 cycles.
     - D changes only while the predictor is inactive, and inactive frames
       skip the prediction and update passes.
     - figure frame_cycles of ``workload``, bench run ``delay``
   * - S1
     - medium
     - The host clears PRED_EN in frame k and reloads W as soon as
       PRED_ACTIVE reads zero. PRED_ACTIVE fell at boundary k + 1, while
       frame k's update still ran for about 600 cycles after it, so the
       reloaded bins got frame k's gradient added.
     - PRED_ACTIVE stays one until the last active frame's update has written
       its last bin, so W changes only by host writes while it reads zero.
     - bench runs ``coef`` (W reloaded at the first STATUS read with
       PRED_ACTIVE zero, under traffic, the read timed against the end of the
       update, residuals against the model)
   * - S2
     - medium
     - Under a steady stream a coefficient write had three outcomes, by where
       it landed: before the update it became the written value plus frame
       j - 1's step, between the update and the multiply pass the written
       value, after the multiply pass the old W was used for frame j. The
       model took the last, and the bench forced it by pausing the input
       2,600 cycles before each write.
     - A coefficient access that reaches the core between the start of an
       active frame's multiply pass and the end of that frame's update waits
       until the update ends. Every write then lands between an update and
       the next multiply pass, and the model applies it as an event between
       two frames. The interface states the longest wait.
     - bench runs ``coef`` (two seeds: writes at random cycles of the
       multiply pass, the inverse transform, the update and the gap after it,
       residuals against the model, no write done inside the span, no wait
       above the stated longest)
   * - S3
     - low
     - The schedule table counted 42 cycles for each radix-4 stage and
       totalled 1,011 cycles, but the engine runs a transform's three stages
       back to back and was measured at 970. FRAME_CYCLES ended at the split
       of the error spectrum, which is no longer the engine's last pass.
     - Table rebuilt from the engine's passes and hand-overs, with 54 cycles
       of margin. FRAME_CYCLES counts from a boundary to the end of the
       inverse transform of the frame loaded at it.
     - bench run ``workload`` (FRAME_CYCLES must read 970, the table's figure)
   * - S4
     - medium
     - Residual e(n) leaves when sample n + 160 is accepted. A 1,000-cycle
       pause after x(128k + 127) held e(128k + 127) for 2,285 cycles, past
       the 2,112-cycle limit, and a stopped input kept the last 160 residuals.
     - The output is specified as a fixed delay of 160 samples. The limit
       holds on the continuous stream at the nominal rate, and a gap delays
       the held residuals by its length. A release by elapsed time was not
       taken, because it cannot help the frame being filled and needs the
       acceptance time of every outstanding sample.
     - bench run ``early_gap`` (a 1,000-cycle gap after x(767): residuals 608
       to 767 leave exactly 1,000 cycles late, values against the model),
       latency figure of ``workload``
