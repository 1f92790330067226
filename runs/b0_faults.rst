Revision B0's fault cases
=========================

``signoff/icc_b0.toml`` lists seven ``[[fault]]`` cases of revision B0, which the sign-off command's faults
check plants one at a time in a copy of the project and its build, each of which must turn a passing item into
a failing one:

- ``tests/faults/b0_clear_wins.patch``: a STATUS read clears the skipped flag in the cycle that sets it;
- ``tests/faults/b0_not_sticky.patch``: the skipped flag holds for one cycle instead of until read;
- ``tests/faults/b0_no_suppress.patch``: a suppressed update still writes its coefficients;
- ``tests/faults/b0_limit_inclusive.patch``: an error energy equal to ELIMIT suppresses the update;
- ``tests/faults/b0_stale_compare.patch``: once an update is suppressed, every later one is too;
- ``b0_moved_cell``: one ``sg13g2_nand2_1`` moved a site east in B0's GDS (``tests/faults/move_cell.py``),
  for the layer XOR (``scripts/xor_layers.py``);
- ``b0_spares_over_limit``: the inputs of 31 tied spare inverters put on nets of their own in B0's netlist
  (``tests/faults/use_spares.py``), for the spare count (``scripts/count_spares_used.py``).

The five patches change the B0 RTL in the copy that ``eco/apply.sh`` writes under ``build/b0/src``.

Run
---

``signoff run signoff/icc_b0.toml --only faults`` on the working tree of this commit, in a clone whose
``build/`` held the A0 final database of release 1.0 and the B0 stage of commit 2a8f1f6 (with its antenna
loads, runs/b0_antenna_loads.rst), on four cores::

    PASS  faults       7 of 7 items passed, 401 s
        pass b0_no_suppress: caught by bench:run/test=sticky,then=elimit,cases=cases: BENCH FAIL: 20 errors, after: error at 349477.300 ns: ERR_ENERGY of frame 6 is 009565b2, the model gives 00971b9b
        pass b0_limit_inclusive: caught by bench:run/test=burst,cases=cases: BENCH FAIL: 20 errors, after: error at 108594.110 ns: residual 1024 is -1251, the model gives -31949
        pass b0_clear_wins: caught by bench:run/test=sticky,then=elimit,cases=cases: BENCH FAIL: 10 errors, after: error at 461967.300 ns: suppression lost around a STATUS read at offset 265
        pass b0_not_sticky: caught by bench:run/test=sticky,then=elimit,cases=cases: BENCH FAIL: 20 errors, after: error at 346207.300 ns: before sample 868: 0x00c reads 00000003, expected 00000800 under mask 00000800
        pass b0_spares_over_limit: the command exited with 1 and printed 'over the limit of 30'
        pass b0_stale_compare: caught by bench:run/test=sticky,then=elimit,cases=cases: BENCH FAIL: 20 errors, after: error at 356957.300 ns: ERR_ENERGY of frame 7 is 0519c256, the model gives 05192801
        pass b0_moved_cell: the command exited with 1 and printed 'layers below Metal1 differ'
    SIGNOFF PARTIAL icc_b0 (not signed off): 1 passed

(the log paths after each line are left out). The inclusive comparison was caught by the ``burst`` run, one
of the A0 runs that B0 keeps with ELIMIT at its reset value 0xFF: with ``>=`` a frame whose error energy
saturates at 0xFF in its top eight bits is suppressed, which the model of B0 does not do.

``tests/faults/xor_fault.sh`` (``make b0-checks``) now calls ``tests/faults/move_cell.py`` for its moved cell
instead of an inline copy of the same steps.

Run on the build of the run that signed off both revisions
-----------------------------------------------------------

The same faults check, on a clone of commit c00d9ec (which added the cases) whose ``build/`` held the A0 and
B0 databases of the ``make signoff`` run of commit b1cd5ac (runs/make_signoff_b1cd5ac.rst), on seven cores,
caught the same seven with the same messages::

    PASS  faults       7 of 7 items passed, 289 s
    SIGNOFF PARTIAL icc_b0 (not signed off): 1 passed
