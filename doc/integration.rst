Forkbeard-ICC integration notes
===============================

These notes are for the chip team that places ``icc`` in the return-channel
receiver. The port list and the behaviour at the ports are in the interface
document, and the architecture in the specification.

Hand-off views
--------------

``make signoff`` writes every view from the committed sources, the layout
and netlist into ``build/icc/`` and the rest into ``build/icc/handoff/``.

==================  =================================================
view                file
==================  =================================================
layout              ``6_final.gds``
abstract            ``handoff/icc.lef``
timing              ``handoff/icc_slow.lib``, ``icc_typ.lib``, ``icc_fast.lib``
netlist             ``6_final.v``
parasitics          ``handoff/icc_slow.spef``, ``icc_typ.spef``, ``icc_fast.spef``
constraints         ``constraints/icc_func.sdc``, ``constraints/icc_shift.sdc``
==================  =================================================

Each timing view is written in an OpenROAD session of its own with one corner
loaded, from the functional SDC without its driving cells, because with
several corners loaded the fast view takes the slow clock-to-output and hides
hold misses at the top.

Clocks and resets
-----------------

``clk`` comes from the ADC's PLL at 140 MHz, eight times the sample rate, and
``hclk`` from the fabric at 100 MHz, asynchronous to it. The block's own
clock trees start at the pins, so the chip clock tree must balance to the
pins' insertion point and account for the block's insertion delay given in
the timing views. ``rst_n`` may be asserted at any time and is released
through the block's own synchronizers. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite provides, because it resets the AHB
front end directly. Each reset must be held for four cycles of each clock.

For scan, ``test_mode`` and ``scan_en`` are high, both clocks run at 25 MHz,
and the eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6
on ``clk``, chain 7 on ``hclk``. The chain lengths are in
``build/icc/chains.rpt``.

Placement at the top
--------------------

The block is a 1.6 to 1 rectangle. Its southwest corner, a quarter of the
width by four tenths of the height, is empty of the block's cells and metal
and is reserved for the ADC's sampling PLL. The sample pins, ``clk`` and
``rst_n`` lie on the west edge directly above it, to keep the ADC interface
short (2.9 ns input budget), the residual pins on the east edge toward the
equalizer (3.6 ns output budget), and the AHB pins on the north edge, west
part (4.5 ns input, 5.0 ns output budget).

Signals of the block use Metal1 to Metal5 only. TopMetal1 carries the block's
supply straps, which are its supply pins, and TopMetal2 is free for the chip.
The chip's TopMetal2 supply straps must cross the block's TopMetal1 straps
with vias at every crossing. The static IR drop was analysed with the block
fed only at those crossings, at the pitch given in the power section of the
specification. The 3% limit is the block's share, so the chip's own drop
down to TopMetal2 adds to it.

Spare cells and the metal-only revision
---------------------------------------

Spare clusters are spread one to every 100 um tile of placeable area, each
with a scan flop on an ungated ``clk`` leaf and its domain's chain, and a mix
of NAND, NOR, AND, OR, XNOR, AOI, OAI, MUX and inverter cells with their
inputs tied. Their instance names start with ``spare_``. Revision B0 uses
them for the update suppression and its status flag, described in the design
review (finding C3). No cell is added or moved in B0, and every layer below
Metal1, contacts included, stays that of A0.
