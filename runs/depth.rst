===================
Overlap table depth
===================

The first synthesis of the full RTL counted 46,858 cells at the planned depth
of 32, buffers and ties aside (46,984 in all), against the specification's
50,000. The overlap table, the issue stage's age matrix and the write
ingress's per-entry state grow with the depth, so we synthesized the same RTL
(commit f23b388) at 35, 36 and 40 with the project's synthesis script at the
slow corner.

===== ======== ======= ====== =============================
Depth Cells    Buffers Flops  Worst slack at synthesis (ps)
===== ======== ======= ====== =============================
32    46,858   124     14,486 -225
35    49,806   122     15,254 -295
36    50,843   123     15,514 -228
40    55,651   \-      \-     -305
===== ======== ======= ====== =============================

A table entry costs about 1,000 cells. Depth 35 comes nearest 50,000 (0.4%
under), so ``OVERLAP_DEPTH`` is 35. The bench learns the depth from the
STATUS register and passes all twelve runs at 24, 35 and 48. The synthesis
slack is the synthesis tool's own estimate; placed timing is in the runs
table.
