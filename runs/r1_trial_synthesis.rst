.. ---------------------------------------------------------------------------
.. r1_trial_synthesis.rst: lane cell count at each queue depth
.. ---------------------------------------------------------------------------

=====================================
R1: Trial synthesis and WQ_DEPTH
=====================================

The lane was synthesized at commit 90cb4c3 with ``WQ_DEPTH`` set to each
legal depth in turn, using the project's own synthesis stage
(``flow/scripts/synth.tcl``, LVT and RVT cells, ABC for delay at 1017 ps).
The counts come from each run's ``reports/synth_stat.txt``.

=====  ===========  ================  ===========  =====  ===============
Depth  All cells    Buffers and ties  Logic cells  Flops  Cell area (um2)
=====  ===========  ================  ===========  =====  ===============
2      13,468       1,233             12,235       2,607  1,797
3      14,344       1,524             12,820       2,891  1,940
4      14,724       1,317             13,407       3,172  2,037
5      14,744       1,336             13,408       3,455  2,126
6      16,113       1,660             14,453       3,737  2,292
=====  ===========  ================  ===========  =====  ===============

Each step of depth adds one 280-bit queue entry (about 285 flops and its
share of the read multiplexer). Depth 6 comes nearest the planned 26,000
cells, so ``WQ_DEPTH`` is 6 from commit 222452e on.

The lane is still 14,453 logic cells at depth 6, 44% under the planned
26,000. The planned size is corrected to about 14,500 cells, and the lane
outline follows it (R3: 4,311 um2 of core at 58%, against the plan's
60 x 120 um). Nothing was added to reach the planned size.

The top, with the lane as a black box, synthesizes to 49,280 cells, of which
45,401 are logic cells (R3, commit 222452e), against 17,000 planned. Its
12,287 flops are mostly registers that the plan did not count. The largest
groups in the placed database of R2 are the write stages (``u_core.g_write``,
2,352 flops), the bank-side registers (``u_core.g_bank``, 2,048), the
configuration's gain copies (1,024), the egress frame-length queue (768) and
the commit check's copy of the schedule positions (640). The locked ceiling of
34,000 cells allows 51,000 logic cells at synthesis, so the top is within it
with 11% to spare.
