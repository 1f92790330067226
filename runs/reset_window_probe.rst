Reset windows of the register handshake, with delays
=====================================================

A zero-delay simulation cannot place a reset within the last fraction of a clock period, so the
testbench's reset sweeps cannot show the two windows that the handshake had before the reset copies
(the design review's F4 and F5). This probe shows them on a netlist with delays, once on the RTL before
the mend (commit 70c610f), once on the mended RTL (commit 8b01f5d, whose RTL the later commits keep) and
once on the routed layout of that RTL.

Method
------

``runs/reset_window_probe/run.sh COMMIT NAME [ROUTED_DIR]`` builds the commit through ``make cts`` in a
folder of its own, or takes a routed database and its SPEF, and then:

- ``write_sdf.tcl`` reads the database in OpenSTA with the functional SDC, the built clock trees and
  placement-estimated wires (or the SPEF), and writes the netlist and a slow-corner SDF. OpenSTA leaves the
  flops' clear-to-Q arcs out of the SDF unless ``sta_preset_clear_arcs_enabled`` is set, and the script
  sets it.
- ``annotate.py`` writes each cell's SDF delays into the netlist as instance parameters, since Icarus
  reads no SDF; ``cell_models.py`` copies the kit's cell models with those parameters on their outputs.
  The SRAMs keep their behavioural models with a fixed 1.0 ns output delay. Icarus has no timing checks
  and no metastability: a flop whose D changes inside its setup window takes the value present at the edge.
- ``window_tb.sv`` drives the ports (clk 7.142 ns, hclk 10.0 ns, 2.0 ns input delay) and sweeps the reset
  over two anchors: the cycle anchor drops it from 1.0 ns after to 3.5 ns before the port edge that ends
  the marked cycle (``u_regs.issued`` = 1 for the ``hresetn`` cases, ``ack_event`` = 1 for the ``rst_n``
  case) in 20 ps steps, and the address anchor from 0 to 100 ns after the ``hclk`` edge that starts the
  transfer's address phase in 100 ps steps. Between two neighbouring points with different outcomes the
  sweep is repeated in 1 ps steps.

Cases and outcomes:

- ``notch``: NOTCH_CTRL = 0x7800_0400 is written with 0x7000_0B07 while ``hresetn`` falls; the register is
  read back after both domains leave reset. Outcomes ``whole`` (new word), ``none`` (old word) or
  ``MIXED``.
- ``coef``: a COEF_IM write, then a COEF_RE read of word 0x05 while ``hresetn`` falls. The holding
  registers then differ from C[0x05] in the real part. Outcomes ``read`` (C unchanged, read done),
  ``none`` (not taken) or ``STALE_PAIR`` (the read wrote {held imaginary, held real} into C[0x05]).
- ``read``: a CTRL read after an ID read while ``rst_n`` falls. Outcomes ``okay`` (OKAY with CTRL's value)
  or ``error`` (ERROR over two cycles); anything else would be listed as it was seen.

Results
-------

Points of every sweep, coarse and fine together, with the netlists of ``make cts`` at the slow corner:

=============  ======================================  ======================================
sweep          70c610f (before the mend)               8b01f5d (mended)
=============  ======================================  ======================================
notch, cycle   49 MIXED, 119 none, 100 whole (268)     226 whole (226)
notch, address 247 MIXED, 1,983 none, 1,902 whole      628 none, 676 whole (1,304)
               (4,132)
coef, cycle    13 STALE_PAIR, 207 none, 48 read (268)  226 read (226)
coef, address  6 STALE_PAIR, 506 none, 893 read        455 none, 849 read (1,304)
               (1,405)
read, cycle    79 error, 168 okay (247)                226 okay (226)
read, address  649 error, 453 okay (1,102)             704 error, 1,004 okay (1,708)
=============  ======================================  ======================================

Before the mend, F4's window shows in both of its cases:

- NOTCH_CTRL came back mixed for ``hresetn`` falling 0.695 to 1.235 ns before the edge that ends the
  ``issued`` cycle, for example 0x7000_0B05 and 0x7000_0400 (the new RHO with other fields old).
- A COEF_RE read after a COEF_IM write wrote C[0x05] = {0x0A5A5A, 0x6DCBA9}, the held pair, for
  ``hresetn`` falling 0.278 to 0.326 ns after that edge.

F5's window did not show. Every ``rst_n`` point gave either OKAY with CTRL's value or a two-cycle ERROR,
the switch lying between 2.130 and 2.131 ns before the edge at the slow corner; a fast-corner SDF, tried
by hand on the same netlist, gave none either. The fall of ``ack_event`` reaches ``hreadyout``'s D pin
before ``hresp``'s and ``hrdata``'s (0.526 ns, against 0.609 ns and 0.770 to 1.863 ns), so in these delays the late pins always see the same decision as the early one. The
hazard is still real: the three arrive 83 ps apart inside the flops' setup windows, which a simulation
without timing checks cannot judge.

After the mend no sweep gave a mixed word, a stale pair or a one-cycle ERROR. A write whose ``issued``
cycle meets the reset completes whole, and a read completes, because the core's copy of ``hresetn`` now
changes only on a ``clk`` edge; and ``hreadyout``, ``hresp`` and ``hrdata`` change together on one
``hclk`` edge, because the AHB domain's copy of the core reset does likewise.

On the routed layout after the mend
-----------------------------------

The same probe ran on the final database of runs/make_signoff_a83e7e9.rst (``6_final.odb``) with its
slow-corner SPEF from the hand-off extraction, as ``run.sh a83e7e9 routed DIR``:

=============  ======================================
sweep          a83e7e9, routed, slow SPEF
=============  ======================================
notch, cycle   226 whole (226)
notch, address 659 none, 645 whole (1,304)
coef, cycle    226 read (226)
coef, address  479 none, 825 read (1,304)
read, cycle    226 okay (226)
read, address  720 error, 988 okay (1,708)
=============  ======================================

No sweep gave a mixed word, a stale pair or a one-cycle ERROR. The probe's own OpenSTA session, which reads the SPEF of the
slow corner alone, printed ``worst slack max 0.044`` and ``worst slack min -0.341``; that hold figure was
not looked into, since the probe takes only the delays, and sign-off's hold check on the same layout passed
at every corner.

What was not run
----------------

The netlists of the two earlier sweeps come from the clock tree stage with estimated wires; every sweep is at
the slow corner only (but for the one fast-corner trial above). The SRAMs have a fixed delay instead of their
Liberty timing.
