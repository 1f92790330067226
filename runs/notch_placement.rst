Notch cascade placement
=======================

In the run of the clock-tree trial (runs/cts_gates_at_root.rst) every worst global-route path ended in notch
section 2's product register. Its multiply took 8.05 ns against 6.54 ns in section 1, with three nets of 0.55
to 0.74 ns:

::

     3    0.056    0.076    0.735    4.732 ^ place29301/X (sg13g2_buf_16)
     1    0.008    0.157    0.732    6.683 v _084502_/Y (sg13g2_nand2_2)
     2    0.010    0.069    0.550    9.217 ^ place23596/X (sg13g2_buf_2)
                                    -1.502   slack (VIOLATED)

Cause
-----

``scripts/layout_boxes.tcl`` now labels every cell with its unit. Synthesis keeps unit names only on
registers, so each other cell takes the unit that most of its neighbours have, over nets of at most 16 pins,
in up to eight rounds (111 of 233,000 cells stayed unlabelled). The picture of that placement
(``runs/placed_units_before.png``: engine blue, notch sections 0, 1 and 2 red, green and purple, bin unit
cyan, residual unit ochre, register file brown, input pink, overlap buffer light blue, AHB navy, spares
orange) shows section 2 split in two: one part in the west column above the keep-out, the other east of the
keep-out under the overlap buffer, about 400 um away. The engine's logic had spread into the top of the
400 um west column, and the three sections (188,000 um2 of cells with the input and AHB logic) did not fit
in what was left at the placement density of 0.62.

Fences tried
------------

Exclusive regions for the three sections, in bands of the west column in data-flow order, with each cell
assigned by the same labelling, stopped global placement. Each region's overflow stayed at 1.449 from the
first iteration, the placer counted 402,276 um2 of fixed area inside each 125,194 um2 region, and it diverged
after 2,080 iterations:

::

    [INFO GPL-0015] Region area:                125193.600 um^2
    [INFO GPL-0017] Fixed instances area:       402276.067 um^2
    [INFO GPL-0019] Utilization:                   -32.218 %
         2080 |   1.4488 |  3.847384e+06 |   +0.00% |  3.23e+30 |  (notch2)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fences were dropped. Repair buffers would also have needed to join the regions before every legalisation.

Fix
---

The west column is 460 um wide (was 400), and the bank row moves east by 60 um; the row is 2,025.7 um of the
2,375.0 um core. Global placement of the current netlist then kept each section whole in the column, in
bands from the north in data-flow order (section 0, section 1, section 2 above the corridor to the overlap
buffer), as the picture of the closure run's placement shows (``runs/placed_units.png``, stage 4_chains).
