Start of the update counted at the ports (probe)
================================================

The interface document said that frame k's update starts three ``clk`` cycles after the edge that accepts
sample 128 (k + 1) - D + 46 (or 128 (k + 1) + 26 when frame k + 1 is inactive). One earlier simulation of the
B0 RTL had seen the one-cycle strobe ``u_bin.update_start`` high at the fourth edge after it. This probe
settles the count.

``runs/update_start_probe/run.sh`` builds the bench of A0, and that of B0 from ``eco/apply.sh``, each with a
probe module beside it (``us_probe.sv``), by the Verilator flags of the sign-off command's bench build. The
probe reads hierarchical signals, so it is not part of the bench. It reads every signal at the rising edge of
``clk`` before that edge's updates, so it sees what a flop clocked by that edge sees, and it numbers edges from
1 as the bench's stream does. It runs ``delay`` and ``workload`` on A0 and ``delay``, ``sticky`` then
``elimit``, and ``workload`` on B0; all five print BENCH PASS, and the whole script takes about a minute on
four cores. Its table goes to ``build/update_start_probe/table.txt``.

Columns: P is the edge that samples ``smp_valid`` high with sample r (it equals the bench's own accept edge in
every row); A is the edge that samples the input unit's internal accept high; S is the edge that loads
``update_start``; F is the first edge that samples it high. The first rows::

    run              k act_k+1    D     r     P_r     A_r       S       F  S-P  F-P  S-A  F-A bench note
    a0/delay         1      1    1   301    2699    2700    2703    2704    4    5    3    4  same
    a0/delay         2      1    1   429    3723    3724    3727    3728    4    5    3    4  same
    a0/delay         8      0    1  1178    9727    9728    9731    9732    4    5    3    4  same
    a0/delay        11      1   16  1566   12843   12844   12847   12848    4    5    3    4  same
    a0/delay        16      0   16  2202   17961   17962   17965   17966    4    5    3    4  same
    b0/sticky       34      0    6  4506   78076   78077   78080   78081    4    5    3    4  same

All 150 starts at the nominal rate, with D of 1, 6 and 16 and five of them before an inactive frame, give
S - P = 4, F - P = 5, S - A = 3 and F - A = 4. Seven starts came before sample r was taken (the input had
stopped, or the ``elimit`` pass had a gap), and the table marks them as not nominal.

Counted from the edge that samples ``smp_valid``, which is the edge that the interface document describes and
from which the specification's frame schedule and the bench count, the strobe is loaded by the fourth edge and
is high in the cycle after it. "Three cycles" held only when counted from the input unit's internal accept,
one edge later. The document was off by one. It now says that the start cycle begins at the fourth rising edge
of ``clk`` after the edge that samples ``smp_valid`` high with that sample, that ERR_ENERGY[31:24] and ELIMIT
are compared in the cycle before the start cycle, and that the edge ending the start cycle loads the
suppression decision and sets SKIP, which reads one from the next cycle on. The B0 dumps of the ``elimit``
pass show that order (frame 29: the registered comparison is one at S + 1, the suppression flip-flop and
SKIP at S + 2; frames 26 and 27: an ELIMIT written so that it is first seen at S + 1 does not change the
decision). The RTL, the bench and the schedule were not changed. The bench aims its ELIMIT writes from the
STATUS.SKIP sweep and does not rest on this figure.
