Revision B0: metal-only ECO trial on the routed A0 database
==========================================================

The B0 stage (``flow/eco_b0.tcl``) was run once on the routed database in ``build/icc`` (``6_final.odb`` of
25 December, built from an RTL older than the current one), writing to a folder of its own::

    ICC_BUILD=build/icc ICC_B0_BUILD=<folder> openroad -no_init -no_splash -exit -log eco_b0.log flow/eco_b0.tcl

The stage finds every object by name or by function, so that it can run unchanged on a new A0 layout, which
was not tried. The registers of
the change (``u_bin.update_start_reg``, ``u_bin.update_we_reg``, ``u_resid.err_energy[31:24]``,
``u_regs.elimit[7:0]``, ``u_regs.rsp_rdata[11]_reg``) and the coefficient memory's ``A_WEN`` and ``A_MEN``
are found by name. The STATUS read select and the read clear of the sticky bits have no net name after
synthesis, so they are found by simulating the cones of the three sticky bits and their read data bits with
each sticky flop at 0 and at 1, and Yosys then proves the match. The cells between ``update_we`` and the
memory enables that also feed the address and data multiplexers are copied with the gated ``update_we``, and
Yosys maps the patch onto the spare mix only.

Patch
-----

.. code-block:: text

   eco: 184 nets of 165 cells simulated, 18 matches of the STATUS read select, 1 of its clear
   eco: STATUS read select as _065677_ & _065485_, its clear as _065780_
   eco: 6 cells from update_we to the enables, 1 shared and copied
   eco: the patch maps to 25 gates and 2 flops
   eco: update_suppress on spare_7_2_flop, update_skipped on spare_3_8_flop
   eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, two flops)
   eco: 27 spare cells used, wires of 75 nets routed again

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - ``ERR_ENERGY[31:24]`` greater than ``ELIMIT``
     - 16 (7 xnor2, 7 mux2, inv, and2)
   * - ``update_suppress`` and ``update_skipped``, their next state, the gated write enable, the copied NOR
       and the STATUS bit 11 read data
     - 9 (3 o21ai, 2 nand2, 3 inv, a21oi)
   * - flops, on ungated ``clk`` leaves
     - 2 (``sg13g2_sdfrbp_1``)
   * - total, against the limit of 30
     - 27

The proof line comes from a second run of the final script, which added the proof after the edits and was
stopped during its detailed route to leave the cores to the trial. It chose the same spares and touched the
same 75 nets. The proof fails as it should when its claim for the STATUS read data leaves out the OR or one
of the two select literals.

Results
-------

The stage ran for 80 minutes on four routing threads, most of it in three detailed routes (one for the patch
and one for each antenna round). The router ended without violations, every one of the 220,710 cells kept
its master, place and orientation, and the spare count and the XOR passed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 7 net violations.
   eco: all 220710 cells as in A0
   spares: 27 used of 2620 (2 flops), limit 30
   pass xor: 5 layers below Metal1 equal

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - cells (master, place and orientation)
     - 220,710
     - 220,710, all as in A0
   * - spare cells used (``scripts/count_spares_used.py``)
     - 0 of 2,620
     - 27 (25 gates, 2 flops)
   * - XOR below Metal1 (``scripts/xor_layers.py``)
     -
     - 0 differences on Activ, GatPoly, Cont, pSD and NWell
   * - router violations
     - 0
     - 0
   * - antenna nets
     - 1 (``net34255``, 279.73)
     - 7
   * - setup, func, slow, ``clk``
     - -0.837 ns, TNS -43.49 ns
     - -4.908 ns, TNS -53.97 ns
   * - hold, func, slow, ``clk``
     - -0.219 ns
     - -0.222 ns
   * - setup, func, fast, ``clk``
     - +1.974 ns
     - +1.972 ns
   * - hold, func, fast, ``clk``
     - -0.230 ns, TNS -18.53 ns
     - -0.231 ns, TNS -18.76 ns

Slack is that of ``flow/extract.tcl`` on each corner's extraction of the DEF. The endpoints of the patch:

.. code-block:: text

   slow, setup
   spare_3_8_flop/D (sg13g2_sdfrbp_1)     10.68   15.59   -4.91 (VIOLATED)
   spare_7_2_flop/D (sg13g2_sdfrbp_1)     10.94   15.36   -4.42 (VIOLATED)
   u_bin.u_coef.u_macro/A_WEN (RM_IHPSG13_1P_256x48_c2_bm_bist)   11.11    6.66    4.45 (MET)
   fast, hold
   u_bin.u_coef.u_macro/A_MEN (RM_IHPSG13_1P_256x48_c2_bm_bist)    2.33    2.33    0.00 (VIOLATED)
   u_bin.u_coef.u_macro/A_WEN (RM_IHPSG13_1P_256x48_c2_bm_bist)    2.31    2.35    0.04 (MET)

The fault cases fail as they should. With a limit of 1 the spare count reports
``FAIL 27 spare cells used, over the limit of 1``, and a copy of A0 with one ``sg13g2_nand2_1`` moved one site
east gives 4 differences on Activ, 4 on GatPoly, 30 on Cont and 1 on pSD.

What failed or is not done
--------------------------

- Setup. The comparator needs seven mux2 and seven xnor2 cells, one of each per cluster, so it spans
  clusters 100 um apart, and the stage picks each spare by distance alone. The comparator output then runs
  about 700 um on ``sg13g2_*_1`` drivers to the two flops, with a slew of 3.16 ns at
  ``spare_3_7_oai21_0/B1`` and 3.13 ns at ``spare_7_4_nand2_0/Y`` against 2.51 ns. Three remedies are open: a
  choice of spares by delay, two spare inverters as a repeater (three spare cells remain), or a multicycle
  path from ``ERR_ENERGY`` and ``ELIMIT`` to the two flops, which needs a written reason since ``ERR_ENERGY``
  is held only from the end of the residual pass.
- Antennas. Six nets joined the one of A0: the ``ELIMIT`` bit 0 output (309.72), ``err_energy[27]``
  (308.53) and ``[26]`` (212.27), the comparator output ``b0_above_7`` (250.55), ``_065296_`` (245.89), and
  ``u_ovl.x_data_port[11]`` (201.09), which the router moved without a change of pins. Jumper repair added
  nothing in either round, and the stage now stops the rounds when it adds nothing.
- Hold at the fast corner on ``A_MEN`` rounds to 0.00 ns and is marked violated.
- The stage stopped after writing the database and DEF, on ``[ERROR STA-0565] write_verilog requires one
  positional argument`` at its ``write_verilog``, which passes in a new session. The netlist, SDC, GDS and
  timing above came from a second session on the written database. The stage now writes the netlist before
  routing and fails if routing changes a connection; that version ran only up to the patch.
- The B0 database was not proved against the B0 RTL, since this database was built from an older RTL. The
  B0 RTL (``rtl/`` with the RTL patch) was synthesized with ``flow/synth.tcl`` and keeps
  ``u_bin.update_suppress_reg`` and ``u_regs.update_skipped_reg``. ``eco/apply.sh`` stopped on the model patch
  against the current ``model/``, so ``make b0`` stops there until the patches fit.
- ``flow/b0.mk`` was read by ``make -n`` only.
- The XOR compares the layers that the kit lists below Metal1 and that exist in either layout. The marker
  layers DigiBnd, SRAM, Recog.diode, TEXT and prBoundary are printed as not compared.
