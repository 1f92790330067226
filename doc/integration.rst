Forkbeard-ICC integration notes
===============================

``icc`` is delivered as a hard block of 2,395.20 x 1,496.88 um in IHP SG13G2
for the return-channel receiver. Its signal pins lie on the west, north and
east edges on Metal2 and Metal3, its supply pins are TopMetal1 straps, and
TopMetal2 is left to the chip. The southwest corner is a keep-out for the
ADC's sampling PLL. The port list and the behaviour at the ports are in the
interface document, and the architecture in the specification.

The outline is the one fixed at RTL freeze. Every figure below is of the
delivered layout, which ``make signoff`` on main builds (runs/, make signoff
on commit 148d11e), unless it names another run. The pins, straps, feed
points, keep-out, chains and spares were read from the databases and reports
of the floorplan, power grid, chain and spare stages, which the timing ECO
leaves as they are. Figures marked (SRAM) rest on the kit's SRAM views,
whose Liberty gives the memories' timing, pin loads and power. The fast SRAM
views are characterized at -55 C and the cell views at -40 C.

Outline and keep-out
--------------------

The keep-out is the rectangle from (0, 0) to (599.04, 601.02) um, one tenth of
the block. It holds no row, cell, pin or metal of the block (own layout and
floorplan checks, ``make own-checks``). The abstract covers the whole outline
with obstructions on Metal1 to TopMetal1, the keep-out included, so the chip
routes no signal over the block or the PLL on those layers. The PLL's
connections must therefore reach it from the west or south edge. TopMetal2
carries no obstruction anywhere, since the chip's supply straps cross the
block there. The abstract's outline is the full rectangle, so a PLL placed in
the keep-out overlaps the block's outline by design, and the chip's placement
check must allow that overlap.

Pins
----

Pins are 0.72 by 0.20 um shapes that end on the outline. Positions are pin
centres along the edge, from the south on the west and east edges and from the
west on the north edge, with the most significant bit first. Metal3 pins are
spaced 1.26 um and Metal2 pins 1.44 um. They were read from the placed database,
and ``make handoff-check`` compares the abstract's
pins with the routed database (``handoff_check/pins.rpt``).

==================  =====  ======  ===  ================  ====================
pins                edge   layer   dir  position (um)     budget (func)
==================  =====  ======  ===  ================  ====================
clk                 west   Metal3  in   611.52            clock, 7.142 ns
rst_n               west   Metal3  in   612.78            asynchronous
smp_valid           west   Metal3  in   658.14            2.9 ns on clk
smp_data[13:0]      west   Metal3  in   659.40 to 675.78  2.9 ns on clk
test_mode, scan_en  west   Metal3  in   723.66, 724.92    2.9 ns on clk
scan_in[7:0]        west   Metal3  in   726.18 to 735.00  2.9 ns
scan_out[7:0]       west   Metal3  out  736.26 to 745.08  3.6 ns, 10 fF
hclk                north  Metal2  in   383.52            clock, 10.0 ns
hresetn             north  Metal2  in   384.96            4.5 ns on hclk
hsel                north  Metal2  in   386.40            4.5 ns on hclk
haddr[11:0]         north  Metal2  in   387.84 to 403.68  4.5 ns on hclk
htrans[1:0]         north  Metal2  in   405.12 to 406.56  4.5 ns on hclk
hwrite              north  Metal2  in   408.00            4.5 ns on hclk
hsize[2:0]          north  Metal2  in   409.44 to 412.32  4.5 ns on hclk
hwdata[31:0]        north  Metal2  in   413.76 to 458.40  4.5 ns on hclk
hready              north  Metal2  in   459.84            4.5 ns on hclk
hreadyout           north  Metal2  out  461.28            5.0 ns, 20 fF
hrdata[31:0]        north  Metal2  out  462.72 to 507.36  5.0 ns, 20 fF
hresp               north  Metal2  out  508.80            5.0 ns, 20 fF
res_valid           east   Metal3  out  407.40            3.6 ns on clk, 40 fF
res_data[15:0]      east   Metal3  out  408.66 to 427.56  3.6 ns on clk, 40 fF
==================  =====  ======  ===  ================  ====================

A budget is the input or output delay that the chip may use, counted from the
clock edge at the block's registers at the clock's mean arrival, with an
``sg13g2_buf_4`` assumed to drive every input. Scan chains 0 to 6 and the test
pins are timed on ``clk``, chain 7 on ``hclk``. ``rst_n`` is asserted
asynchronously, and only its path to the reset synchronizers is bounded, to
7.0 ns. In the shift mode every port has a budget of 12.0 ns at 40 ns. The
chip's clock tree must balance the ADC's launching flops and the equalizer's
and fabric's flops to the block's mean insertion delay (below), or count the
difference against the budget.

Supplies and static IR drop
---------------------------

The block runs from one 1.2 V supply. Its supply pins are TopMetal1 straps, 63
for VDD and 62 for VSS, 2.2 um wide and north-south at a 37.8 um pitch for each
net, the first VDD strap centred 28.08 um and the first VSS strap 46.98 um from
the west edge. West of 600 um the straps start at 602.66 um, above the
keep-out.

The chip's TopMetal2 supply straps must run east-west across the block at a
200 um pitch for each net, the first VDD strap 100 um above the south edge and
each VSS strap 100 um above a VDD strap (``feed_pitch`` and ``feed_offset`` in
``flow/config.tcl``), with vias at every crossing of a block strap of the same
net. The static IR drop was analysed with the block fed only at those
crossings, 393 for VDD and 389 for VSS (``signoff/icc_feed.toml``). A sparser
chip grid voids the figures below. The block draws no TopMetal2 shape, so the
kit's TM2.bR spacing rule at the chip applies to the chip's straps alone.

With the bench workload's activity the block draws 110.23 mW at the typical
corner (SRAM), and its drop is 0.977 mV (0.081%) on VDD and 0.984 mV (0.082%)
on VSS (SRAM, sign-off ir and power). The limit of 3% per rail, 36 mV, covers
the chip's drop down to the crossings and the block's drop together, because
they add. The chip's grid may therefore drop at most 35.02 mV on either rail at
the feed points.

Clocks and resets
-----------------

``clk`` comes from the ADC's PLL at 140 MHz, eight times the sample rate, and
``hclk`` from the fabric at 100 MHz, asynchronous to it. The block's clock
trees start at the pins, so the chip's tree ends at each pin and must account
for the block's insertion delay. The timing views carry it as clock tree path
arcs. ``make clocks`` measured these trees on the delivered layout
(``6_final_clocks_<corner>.rpt``, runs/, make signoff on commit 148d11e):

=====  ======  =====  =============================  =========
clock  corner  sinks  insertion min, mean, max (ns)  skew (ns)
=====  ======  =====  =============================  =========
clk    slow    5,998  2.525, 2.659, 2.849            0.324
clk    typ     5,998  1.643, 1.714, 1.827            0.184
clk    fast    5,998  1.117, 1.189, 1.278            0.161
hclk   slow    86     0.441, 0.447, 0.452            0.011
hclk   typ     86     0.278, 0.285, 0.289            0.012
hclk   fast    86     0.187, 0.194, 0.199            0.012
=====  ======  =====  =============================  =========

The ``clk`` sinks include 14 memory clock pins, so its figures are (SRAM).
``clk`` misses the specification's skew budget of 0.3 ns at slow and meets it
at typical and fast, and its insertion is within the budget of 3.0 ns at every
corner. The latest sinks at slow are the clock pins of ``u_ovl.u_buffer`` and
``u_bin.u_held`` at the end of the south memory branch, behind far-sink
buffers that keep their slew under 0.15 ns. The
memory clock pins arrive 0.074 ns before to 0.190 ns after the register mean
at slow, 0.071 ns before to 0.113 ns after it at typical and 0.053 ns before
to 0.082 ns after it at fast, while the specification asks for every one at
or ahead of the mean.

``rst_n`` resets the core domain. It may be asserted at any time and is
released through the block's own synchronizers. ``hresetn`` resets the AHB
front end directly and must be released synchronously to ``hclk``, as AHB-Lite
provides, within the 4.5 ns input budget. Each reset must stay asserted for at
least four cycles of ``clk`` and four of ``hclk``, in either order and alone
or together (interface document, Reset lengths).

Scan and test mode
------------------

In the functional mode ``test_mode`` and ``scan_en`` are low. For scan shift
both are high and both clocks run at 25 MHz from their pins. ``test_mode``
bypasses the reset synchronizers, so ``rst_n`` and ``hresetn`` then drive
every flop's reset directly and the tester must hold them inactive for the
whole shift. ``scan_en`` opens every clock gate. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks. The lengths are
those of the chain stage (``chains.rpt``). The ``clk`` chains end 29.7 to 48.4
um from their ``scan_out`` pins (``logs/scan_chains.log``).

=======  =====  =====
chains   clock  flops
=======  =====  =====
0 to 6   clk    854 to 855
7        hclk   86
=======  =====  =====

The shift simulation of the final netlist passes every chain (``make
own-checks``). Only the shift mode is timed for test. No capture mode was
analysed.

Spare cells and revision B0
---------------------------

A spare cluster stands in each of the 263 tiles of 100 um of placeable area.
Each holds a scan flop with reset (``sg13g2_sdfrbp_1``) on an ungated ``clk``
leaf and a ``clk`` chain, one each of ``nand2``, ``nor2``, ``and2``, ``or2``,
``xnor2``, ``a21oi``, ``o21ai``, ``mux2`` and ``inv`` (drive 1), and a
tie-high and a tie-low cell that hold every input. The spares cover 41,515
um2, 3.58% of the cell area placed before them (``spares.rpt`` of the spare stage). Their instance names start
with ``spare_`` and give the tile.

Revision B0 is built from these spares. An 8-bit comparator tells whether bits
31 to 24 of ERR_ENERGY exceed CTRL.ELIMIT, a spare flop registers the result in
every cycle, and a second one takes it at the one-cycle ``update_start`` of a
frame's update. Its output suppresses ``update_we`` for every bin of that
update. A third spare flop becomes the sticky, clear-on-read STATUS bit 11, set
by the same strobe when the update is suppressed. B0 uses at most 30 spare
gates, flops included, adds and moves no cell, and leaves every layer below
Metal1, contacts included, as in A0. The outline, pins, keep-out and supply
pins stay as they are, so the chip takes new views of the layout, netlist,
parasitics and timing, and the abstract does not change. With ELIMIT at its
reset value of 0xFF, B0 behaves as A0.

On the closure run's layout the B0 stage of commit a157dde used 25 spares in
clusters 5_9 to 10_8 of the south band, between the residual unit, the register
file and the bin unit (runs/, Revision B0: sign-off on the closure run's A0
layout):

=================  =====  ==========================================
cell               spare  function
=================  =====  ==========================================
``sdfrbp_1``       3      comparison register, update_suppress,
                          update_skipped (STATUS bit 11)
``xnor2_1``        7      bit difference against the stored
                          complement of ELIMIT, bits 1 to 7
``mux2_1``         7      comparator ripple, bits 1 to 7
``and2_1``         1      bit 0 (ERR_ENERGY above ELIMIT)
``nand2_1``,       7      next state of the two flops, the gated
``o21ai_1``,              write enable, STATUS read data
``a21oi_1``,
``nor2_1``,
``or2_1``
``nor2_1``,        2      antenna loads (inputs on the net, output
``and2_1``                open) in release 1.1's B0; none in
                          release 1.2
=================  =====  ==========================================

``scripts/count_spares_used.py`` counts them against the limit of 30, and
``scripts/xor_layers.py`` compares every layer below Metal1 with A0.

B0 repairs antennas without a new cell. After its first route, the stage
writes Metal5 jumpers into the global-route guides of each net over the ratio
and routes those nets again (``flow/eco_b0_hops.tcl``). On the release layout
that took three of five nets off the list. A pin still over the ratio then
gets an antenna load (``flow/eco_b0_loads.tcl``): a free spare gate within
40 um (20 um up to commit 7d003c4), with every input on the pin's net and its output open,
which adds gate area to the pin's part of the net and changes no function. On
the release layout the loads ``spare_8_4_nor2_0`` on ``spare_8_8_flop_scan``
and ``spare_6_8_and2_0`` on ``b0_skipped_q_n`` took the last two nets from
245.25 and 290.66 to 9.48 and 12.51 against 200 (runs/, Revision B0: antenna
loads on free spare gates). The loads count as used spares: B0 then used 27 of
the 30 allowed. In release 1.2, whose timing ECO changed the
clock tree (runs/, clk skew within budget), two nets were over the ratio after
the first route, and three jumpers took both under it, so no load was needed:
B0 uses 25 spares there (22 gates and 3 flops), and five of the limit remain
for a later revision.

On the delivered layout (runs/, make signoff on commit 148d11e) B0 uses 28
spares: the patch's 22 gates and 3
flops, an ``and2_1`` through which the STATUS read select reads A0's net
``_064286_`` (0.640 ns of slack on A0's extraction), and two antenna loads,
``spare_6_9_nand2_0`` on ``b0_skipped_q_n`` and ``spare_7_6_aoi21_0`` on
``b0__1_``. Two of the limit remain.

Hand-off views
--------------

``make handoff`` collects A0's views in ``build/icc/handoff/``, and ``make
b0-handoff`` B0's in ``build/b0/handoff/`` by the same rules from B0's final
database. Every view but the layout is written by OpenROAD from the final
database, each new view and each corner in a session of its own.

===========  ===============================  ===========================================
view         file                             made by
===========  ===============================  ===========================================
layout       ``icc.gds``                      ``flow/stream.py`` (KLayout), the final DEF
                                              with the kit's cell and SRAM layouts
abstract     ``icc.lef``                      ``scripts/handoff_abstract.tcl``,
                                              ``write_abstract_lef`` over every occupied
                                              layer but TopMetal2
timing       ``icc_<corner>.lib``             ``flow/views.tcl``, ``write_timing_model``
                                              with one corner and its SPEF a session
                                              (SRAM)
netlist      ``icc.v``                        ``scripts/handoff_netlist.tcl``, without
                                              supply pins and without the fill
parasitics   ``icc_<corner>.spef``            ``flow/extract.tcl``, OpenRCX with the kit's
                                              rules, capacitance spread by 12% at slow
                                              and fast
constraints  ``icc_func.sdc``,                ``scripts/handoff_sdc.tcl``, the sign-off
             ``icc_shift.sdc``                constraints of each mode written out again
===========  ===============================  ===========================================

The constraints of ``constraints/`` call a sign-off helper that finds the
register at the clock's mean arrival. The written files name that register's
clock pin as the reference of every port delay, as chosen on the slow
parasitics, so they read without the helper, with the netlist and parasitics
of the block. A chip that times the block by its timing views takes the
clocks, the case values and the reset exceptions from these files and leaves
out the port delays, because the chip's own paths then stand in their place.

The timing views are modelled with ideal input edges, no derating and no
uncertainty. Their setup and hold checks are single values, which the slew of
the chip's input edges does not change, and each output has one
clock-to-output arc, the late one.

``make handoff-check`` reads every view but the layout once in the tool that
consumes it. The abstract and the netlist are linked in OpenROAD under a top
(``tests/cases/handoff/icc_chip.v``) that instantiates ``icc`` with the ports
of the interface document, and are compared pin by pin with the routed
database. The constraints are read by OpenSTA with the netlist and the slow
parasitics. The timing views are read by OpenSTA under the same top, and nine
inputs and seven outputs (``scripts/handoff_boundary.tcl``) are timed on them
and on the routed database with its parasitics under the same conditions.
Every figure must agree within 5 ps, a tenth of the hold uncertainty.
``tests/faults/liberty_fault.sh`` lengthens one setup check of a copy of the
slow view by 20 ps and expects the comparison to report it.

In the release run (runs/, Release 1.0), and again in the runs that signed off
both revisions (runs/, make signoff on commit b1cd5ac, and make signoff on
commit 7aa59e8), the read-back of A0's
views and of B0's views each ended with no failure: the abstract and the netlist linked and
matched the routed database pin by pin, both modes' constraints read, and the
timing views agreed with the routed block within 5 ps on the nine inputs and
seven outputs compared, at slow, typical and fast, while the damaged copy's 20 ps
was found. The
GDS is a copy of ``6_final.gds``, which the own layout check and sign-off's DRC
and LVS read.
