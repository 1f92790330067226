Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Every finding below was shown with a failing case, and the plan and the
specification were changed as stated. Findings C1 to C3 came from a second
review of the plan. D1 and D2 were found while the specification was written.
S1 to S4 came from a review of the frame schedule after the residual and
update of each frame had moved to the next boundary. F1 to F5 were found at
the ports and in the RTL's structure after the first release, and V1 to V8
came from a review of the plan as changed for them (second table).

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
     - Sum in 38 bits, store min(sum / 32, 2^32 - 1), unsigned.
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
       functional reset and load only when a transfer is accepted. Each
       domain takes the other's reset through ``icc_reset_copy``, two flops on
       its own clock without an asynchronous clear, so the handshake's clear
       starts on a clock edge and reaches every strobe and multiplexer before
       the next one. The toggles that a reset clears pass four flops, so the
       copy clears the handshake before such a toggle can be taken for a
       request or an acknowledge (F4, F5, V1).
     - bench run ``resets`` (reset swept over every cycle of a write's
       transfer, register written whole or not at all), runs/ record of the
       reset windows in a netlist simulation with delays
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
     - C is held during each active frame's multiply pass and inverse
       transform and during each update, and an access waits while it is
       held. The interface states the hold cycles and the three places where
       an access can land, and the model applies a write at the place that
       its timing allows. A wider hold, from the multiply pass to the end of
       the update, was dropped for F2.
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
   * - F1
     - low
     - NOTCH_CTRL written 3 to 8 cycles after a sample was accepted reached the
       later sections for that sample and the earlier ones for the next, since
       each section read the settings in its own slot (three sections, EN
       cleared: e(12) = -332, the residual of neither setting).
     - The cascade takes NOTCH_CTRL once for each accepted sample, and a
       NOTCH_C(i) write waits for the next acceptance.
     - bench run ``ahb`` (writes placed across the sample slot, each residual
       against the model's result for one setting)
   * - F2
     - high
     - C was held from an active frame's multiply pass to the end of its
       update, which needs the next frame's samples. With the input stopped a
       COEF_RE read held ``hreadyout`` low without bound, and a bus reset did
       not free it.
     - C is held only while a pass or an update uses it, so the longest wait
       is about 200 ``hclk`` cycles whatever the input does.
     - bench run ``coef`` (reads with the input stopped, the wait bounded, an
       ID read after a bus reset)
   * - F3
     - high
     - The notch update saturated c at 18 bits, so a phase jump or a strong
       tone drove c past 1.0, where the section is unstable for every RHO
       below 1.0, and its output locked at the 16-bit limits.
     - The update bounds c within -1.0 to 1.0, and the specification gives
       the NOTCH_MU that tracks an interferer of a given amplitude.
     - bench run ``sweep`` (a phase jump and a strong tone, c and residuals
       against the model)
   * - F4
     - high
     - ``hresetn`` cleared the core's handshake half asynchronously, at any
       phase of ``clk``, so the clear reached the write strobes, a clock
       gate's enable and the data multiplexers at different times: RHO took a
       mixture of old and new bits, or a COEF_RE read wrote C.
     - The core takes ``hresetn`` through ``icc_reset_copy`` (C2).
     - runs/ record of the reset windows (netlist with annotated delays, the
       reset within half a nanosecond of the edge)
   * - F5
     - high
     - ``rst_n`` cleared the AHB side's acknowledge synchronizer
       asynchronously, so ``ack_event`` reached ``hreadyout``, ``hresp`` and
       the ``hrdata`` enables at different times: an OKAY with mixed read data,
       or an ERROR of one cycle.
     - The AHB side samples the core's synchronized reset through
       ``icc_reset_copy`` (C2).
     - runs/ record of the reset windows

Review of the changed handshake, hold and notch control
-------------------------------------------------------

The specification and interface as changed for F1 to F5 were reviewed with
the requirements alone, by working cases cycle by cycle through resets of
either domain at every phase of a transfer, coefficient accesses at every
point of the schedule, and notch writes around the acceptance of a sample.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 36 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - V1
     - high
     - With three toggle flops against two copy flops, an acknowledge that
       the core's reset cleared could cross on a fast wire while the copy
       crossed on a slow one, each within the 7.0 ns bound, and the copy's
       first flop could then resolve an edge late: the waiting read ended
       OKAY with the previous read's data. The mirror case ran a withdrawn
       request again after a bus reset.
     - The toggles pass four flops, so the copy has cleared the handshake by
       the edge at which such a toggle leaves its synchronizer.
     - signoff crossings (the structure only; no simulation places the two
       crossings' delays)
   * - V2
     - medium
     - At c = 1.0 exactly, the rounded RHO products put a pole on the unit
       circle for RHO from 0x7F81, and the section integrated its rounding
       error to full scale within 40,000 to 400,000 samples.
     - c is bounded one step inside, to -(2^16 - 1)..(2^16 - 1).
     - bench run ``sweep`` (c never past 1.0, residuals against the model
       with the bound)
   * - V3
     - medium
     - The interface's hold cycles and the schedule table disagreed by one or
       two cycles at both ends, so an access in those cycles had no single
       outcome.
     - One set of cycles, with the update's first read of C three cycles
       after its hold starts.
     - bench runs ``coef`` (accesses in every part of the frame)
   * - V4
     - medium
     - The wait-state figures did not follow from any stated structure and
       held only at zero crossing delay.
     - The structure is stated, and the figures allow the crossing delay.
     - bench run ``ahb`` (wait states of every access)
   * - V5
     - medium
     - The register file's take of a notch write is not visible at the ports,
       and the NOTCH_MU of a held step, a write to a disabled section and the
       NOTCH_C read-back were unstated.
     - A port-level rule with an either-outcome window, and the three rules.
     - bench run ``ahb`` (notch writes across the sample slot)
   * - V6
     - low
     - NOTCH_C accepts -2.0 to 2.0 and RHO up to 0xFFFF, and the outcome of
       a value outside the stable range was not stated.
     - Stated as a host rule with its outcome; no clamp on writes.
     - not covered
   * - V7
     - medium
     - Exact edge counts were stated across crossings whose first flop can
       take a change one edge late.
     - Two or three edges, and either-outcome windows at the first transfer
       and sample after a reset.
     - bench run ``resets``
   * - V8
     - low
     - A read that the core had taken when ``hresetn`` asserted cleared
       STATUS bits or reloaded the held imaginary part with no reply.
     - Stated in the interface, with the sticky-status rule.
     - not covered
