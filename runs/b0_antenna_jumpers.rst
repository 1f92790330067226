Revision B0: antenna jumpers in the guides
===========================================

Revision B0 may repair antennas only in metal, since a diode is a new cell. On the release layout the B0
stage's route left five nets over the cumulative ratio of 200 (runs/release_1_0.rst). Two repairs had been
tried before and taken no net off the list: the tool's jumpers ahead of the detailed router, and a second
route with Metal2 and Metal3 held back (runs/b0_timing.rst). This record is the third.

Cause
-----

The sign-off's antenna report on the release B0 names, for each net, a gate pin on a long lower-metal run
that reaches the driver only through a higher layer::

    err_energy\[29\]      _139457_/A2            Metal3  cumulative area ratio 331.87
    spare_8_8_flop_scan  spare_8_4_nand2_0/B     Metal4  cumulative area ratio 230.81
    b0_above_2           spare_6_8_mux2_0/A0     Metal3  200.52, Metal4 246.10
    b0__1_               spare_6_6_oai21_0/B1    Metal4  cumulative area ratio 208.53
    b0_skipped_q_n       spare_6_8_nor2_0/A      Metal4  cumulative area ratio 290.42

On each layer below the one that joins the driver, the pin's part of the net holds all of that run, so the
ratio grows with the run. The same report gives the ratio allowed once the part reaches the driver's diffusion
as 12,648 on Metal4 and Metal5. The repair is the classic jumper: the pin climbs to Metal5 in its own gcell
and meets the run only there, so that below Metal5 its part of the net is its via stack. The router takes no
per-net layer rule, but it routes within the global-route guides that the database keeps for each net, so the
jumpers were written as guides (flow/eco_b0_hops.tcl), the nets' wires destroyed, and the detailed router run
again.

Trials
------

Each trial read the release B0 database (``build/b0/6_final.odb`` of the release run) in a session of its own
on three threads, wrote the jumpers for every gate pin of the five nets, and routed them again
(scripts/b0_antenna_trial.tcl with the third form; the first two forms were earlier scripts, not kept).

.. list-table::
   :header-rows: 1

   * - form
     - router violations by iteration
     - antenna nets after
     - routing violations after
   * - 1: a run leaving the pin's gcell is cut back one more gcell and bridged on Metal5, along the row for
       a row run and across rows for a column run
     - 216, 98, 95, 8, 8, 0
     - 2: spare_8_8_flop_scan (230.11 on Metal4), b0_skipped_q_n (290.66 on Metal4)
     - 0
   * - 2: each net as a comb, gate pins on Metal5 rows to one Metal4 trunk down the driver's column
     - 479, 308, 376, 276, 260, 254, 237, 230, 226, 220 (ten times), 322, 304, 295; stopped
     - not read
     - not converged
   * - 3: as 1, but a column run is reached by a detour (Metal5 two gcells along the row, Metal4 down that
       column, Metal3 back along the row where the cut run resumes)
     - 209, 99, 95, 8, 8, 0
     - 2: spare_8_8_flop_scan (245.25 on Metal4), b0_skipped_q_n (290.66 on Metal4)
     - 0

The third form's lines::

    trial: 5 antenna nets before: err_energy\[29\], spare_8_8_flop_scan, b0_above_2, b0__1_, b0_skipped_q_n
    eco: antenna jumpers on err_energy\[29\] at spare_10_8_xnor2_0/A (Metal2, column), u_resid.err_energy\[25\]_reg/SCD (Metal3, row), _146430_/A (Metal3, row), _146430_/A (Metal3, row), _139457_/A2 (Metal3, row)
    eco: antenna jumpers on spare_8_8_flop_scan at spare_8_4_nand2_0/B (Metal4, column), u_fft.merge_seen_reg/SCD (Metal3, row)
    eco: antenna jumpers on b0_above_2 at spare_6_8_mux2_0/A0 (Metal2, column)
    eco: antenna jumpers on b0__1_ at spare_6_6_oai21_0/B1 (Metal3, row)
    eco: antenna jumpers on b0_skipped_q_n at spare_6_6_oai21_0/A1 (Metal3, row), spare_6_8_nor2_0/A (Metal2, column)
    [INFO DRT-0267] cpu time = 01:05:12, elapsed time = 00:22:19, memory = 4097.72 (MB), peak = 4256.68 (MB)
    trial: 2 antenna nets after: spare_8_8_flop_scan, b0_skipped_q_n
    trial: 0 routing violations

(The trial script then printed ``comb:`` where it now prints ``trial:``.)

Why two nets remain
-------------------

Both remaining pins leave their gcell along a column. Read from the routed wire of ``b0_skipped_q_n`` after
the third form, the router ran Metal2 from (659.04, 842.52) to (659.04, 857.22) um, straight across the one
gcell that the guides left empty between the pin and the cut run, instead of taking the Metal5 detour. The
guides steer the router but do not bind it over a gap of one gcell, so the pin's part of the net below Metal5
is again the run of Metal3 at row 834.5 um and of Metal4 at column 482.4 um. A wider gap or a jumper drawn
into the wire itself, with its spacing checked, was not tried.

In the stage
------------

The B0 stage (flow/eco_b0.tcl) now runs this repair once after its first detailed route, on the nets that
check_antennas reports, and routes again; a second round would find the same guides, so what remains goes to
sign-off. Its first run, commit 2db076f on a copy of the release A0 database (``build/icc`` of the release
run), on cores 12 to 14 with the stage's 4 threads, chose the same 25 spares as the release run and printed::

    eco: 25 spare cells used, wires of 65 nets routed again
    eco: 5 antenna nets after the first route: err_energy\[29\], spare_8_8_flop_scan, b0_above_2, b0__1_, b0_skipped_q_n
    eco: 11 antenna jumpers written into the guides
    [INFO DRT-0267] cpu time = 01:01:07, elapsed time = 00:20:49, memory = 6539.73 (MB), peak = 6703.46 (MB)
    eco: all 225334 cells as in A0
    eco: slow setup worst 0.062 ns total 0.000 ns
    eco: slow hold worst 0.074 ns total 0.000 ns
    eco: fast setup worst 1.709 ns total 0.000 ns
    eco: fast hold worst 0.049 ns total 0.000 ns
    eco: 0 routing violations
    eco: 2 antenna violations

The two nets and ratios equal the trial's: ``spare_8_8_flop_scan`` at ``spare_8_4_nand2_0/B`` (245.25 on
Metal4) and ``b0_skipped_q_n`` at ``spare_6_8_nor2_0/A`` (290.66 on Metal4). The setup and hold figures are
the whole design's on the stage's own extraction, now with paths from ``test_mode`` and ``scan_en`` left out
as in the flow's other stages; the release run's stage, which timed them against the functional clock,
printed ``slow setup worst -3.349 ns`` for the scan enable's tree at ``u_ahb.req_wdata[30]_reg/SCE``.
