First flow run on the mended RTL
================================

``make signoff`` ran on a fresh clone under ``/var/cache`` with 12 threads, first on commit 1e8cd3f (the
mended RTL) and then on each fix below, each time from the stage whose inputs had changed. It was stopped
in detailed routing on commit 7b147b7, because global route ended 1.5 ns short of setup. No layout of the
mended RTL has been signed off yet.

Three stops before routing
--------------------------

The floorplan stage's constraint check stopped on commit 1e8cd3f::

    Error: floorplan.tcl, 6 unconstrained: 1 endpoints, such as {u_core_reset_ahb.stage[0]_reg/D}

The AHB domain's copy of the core reset took ``rst_n`` at its first flop's D pin, and ``rst_n`` has no input
delay. Commit 79cb585 makes the copy sample the core's own synchronized reset, a clk-to-hclk crossing
bounded like the others, and gives both reset pins input delays in the shift SDC, where the copies see the
pins directly.

Detailed placement then stopped in ``repair_design`` on commit 79cb585::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_23_13_flop/SCD' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_fft.capture\[83\]

The spare flops are held through repairs, so the resizer cannot buffer in front of one, and the chain had
put a spare flop's scan input on a functional net that needed repair. Commit ea7bab6 puts a buffer of its
own in front of every spare flop that takes a functional Q (``scan_buffer_*``).

The clock stage stopped in ``balance_clock_branches`` on commit ea7bab6::

    [INFO CTS-0036]  inserted 60 delay buffers
    [ERROR EST-0104] inconsistent parasitics state

The proc removed surplus delay buffers in the database and then called ``insert_buffer`` in the same
round. A session on the saved tree showed the stop at the first ``insert_buffer`` after a removal. Commit
7b147b7 computes a round's counts first, inserts, and removes last; the same session then printed
``clock branches balanced: 6 delay buffers removed, 2 added``.

Global route
------------

On commit 7b147b7 the stages ran through global route:

========================  ========  =========  ========
stage                     setup ns  TNS ns     hold ns
========================  ========  =========  ========
5_place                   -0.353    -2.128
4_cts                     -0.107    -0.997     -0.081
5_grt, after repair       -1.538    -25.063    0.051
========================  ========  =========  ========

Global route had no overflow (28.4% of the resources used). Its setup repair reached -0.650 ns on its own
estimate, and the routes that the repair's buffers took then left -1.538 ns, all of it in notch section 2::

    Endpoint                                Delay    Delay    Slack
    g_notch[2].u_notch.product[26]_reg/D (sg13g2_sdfrbpq_1)    9.744   11.281   -1.538 (VIOLATED)

       2    0.458    0.806    4.794 ^ place34991/X (sg13g2_buf_2)
       1    0.008    1.136    5.931 v _081771_/Y (sg13g2_o21ai_1)

The buffer at (458.9, 616.1) um drives a gate at (613.0, 328.9) um, around the keep-out's northeast
corner. The placement picture (``make picture``, 5_place) shows section 2 split again as in
runs/notch_placement.rst: one part in the west column above the keep-out, the other east of it beside the
overlap buffer. The engine reaches into the west column between sections 0 and 1, as in the release's
placement. The sections are each a little larger than before (the armed NOTCH_C value and the c bound);
that they no longer fit in what is left of the column is a reading of the picture, not a measurement.

Placement trials
----------------

Two clones widened the west column, each from the scan stage with the same 12 threads:

============  ========  ========  ==============================================
west column   setup ns  TNS ns    section 2 in the picture
============  ========  ========  ==============================================
460 um        -0.353    -2.128    split, about half east of the keep-out
500 um        -0.235    -2.142    in the column but for a few cells beside O
520 um        -0.426    -2.129    split, a third east of the keep-out
============  ========  ========  ==============================================

The placer's outcome does not follow the width in order, so the width alone is not the fix; the 500 um
trial went on to global route to see whether the few cells beside O cost setup.

The 500 um clone through global route
-------------------------------------

Its clock stage ended at -0.018 ns setup and +0.016 ns hold, and global route, with no overflow, ended after
its repairs at -0.343 ns setup (TNS -5.238 ns) and +0.017 ns hold on the global-route estimate. Commit
a83e7e9 takes 500 um into the flow.

Detailed routing then stopped at the end of its first pass::

    Error: net1200 1 pin not visited #guides = 5
    Error: net1217 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

Both nets join a tie cell to a BIST input of ``u_ovl.u_buffer.u_macro``. The router's via on net1200 stood
at (916.320, 615.300) um, 1.3 um below the pin of its tie cell ``u_ovl.u_buffer.u_macro_1201`` (R0 at
y = 616.140 um), and net1217's likewise beside the pin of ``u_macro_1218`` (MX at y = 612.360 um). The
global-route guides covered both pins. The access points stored in 5_grt.odb gave the other 805 MX and 770 R0
tie-low cells 2.94 um and 0.84 um above their origin, except these two, which carried the other
orientation's point. ``pin_access`` run again on 5_grt.odb gave every tie-low cell its own orientation's
point. Commit a83e7e9 runs ``pin_access`` before detailed routing, in the route stage and in the timing
ECO, and makes global route a stage of its own so that the route stage starts from 5_grt.odb.
