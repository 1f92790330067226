RTL-to-netlist proof and merged register bits
=============================================

The sign-off run of the first routed layout (runs/route_signoff.rst) failed its ``rtl`` check with 151 of
5,862 registers and 38 of 1,964 macro inputs not proved equal to the RTL. The same failure appears on the
synthesized netlist alone, so the layout stages play no part in it.

Cause
-----

Synthesis merges register bits that load the same value, and the check then finds no partner for the bits
that disappeared. Every point that failed lies behind such a merge:

* the sign-extension bits of the sample register, ``u_input.sample_data[15:14]``, kept as one flop with bit 13
  (the RTL names them ``g_notch[0].u_notch.u_data``), and behind them the first notch section's delay line and
  operand registers,
* ``u_fft.lane_shift[0]`` and ``lane_shift[2]``, which both load ``main_shift``, and behind them lane 0's
  ``shift_product``, the register that the check reported as different,
* the sign-extension bits of lane 0's ``save_re`` and ``save_im``, equal address bits of the banks' two ports,
  and ``u_bin.update_raddr`` with ``u_bin.multiply_addr``.

The flops carry no initial value (the script unsets it after elaboration), and the ``opt`` passes inside
``synth`` and the one after register renaming merge such flops with ``opt_merge``. Given ``-keepdc``, those
passes leave a flop whose initial value is undefined alone.

Trial
-----

The synthesized netlist was loaded into a database (``read_verilog``, ``link_design``, ``write_db``) and
judged with ``signoff run CONFIG --only rtl``, where CONFIG held the design's modes and macros and named that
netlist and database. The trial script wrote synthesis's steps out in full and gave ``-keepdc`` to
``opt_expr``, ``opt`` and ``wreduce`` there, and to the ``opt`` passes after renaming and after flop mapping.
``-keepdc`` on only the pass after renaming, or only on the passes inside ``synth``, kept 5,794 flops: both
places merge.

.. list-table::
   :header-rows: 1

   * - synthesis
     - flops
     - flat cells
     - rtl check on the synthesized netlist
   * - flow/synth.tcl as committed
     - 5,794
     - 74,572
     - 4 of 6 items; 151 registers and 38 macro inputs differ, 64 RTL registers and 2 netlist registers
       without a partner (1,089 s)
   * - ``-keepdc`` on every ``opt`` pass
     - 5,970
     - 75,495
     - registers, clocks, resets, macros and outputs proved; 114 of 19,924 points (notch and residual
       products) rest on 20,000 random cycles (648 s)

What is not done
----------------

The trial change to the synthesis script, which would have kept 176 redundant flops, was not taken. The
registers that the RTL held twice were removed from the RTL instead. The committed synthesis then keeps the
same 5,723 flops with or without ``-keepdc``, and the rtl check passes on its synthesized netlist (7 of 7
items, 520 s, 110 of 19,175 points on 20,000 random cycles). The ``rtl`` row of the pending list stays until
a routed layout of that RTL passes the check.
