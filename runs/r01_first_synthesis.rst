Run 1: first synthesis of both levels
=====================================

The first complete RTL of the slice (commit 211c937, NumBinRot = 2) and the
top were synthesized flat with the flow's area mapping (ABC_AREA = 1,
REMOVE_ABC_BUFFERS = 1), and counted by scripts/count_cells.py without
buffers and ties.

=================== ========== ============ ==========
level               NumBinRot  logic cells  flip-flops
=================== ========== ============ ==========
trk_slice           2          71,830       8,455
trk_slice           1          57,832       7,760
trk_top (own)                  10,761       2,380
=================== ========== ============ ==========

Four slices and the top come to 298,081 cells with two rotators and 242,089
with one, against the planned 79,000. NumBinRot was set to 1 (commit
9509da1), which comes nearest. Each rotator was about 9,000 cells, four
25 x 12 products and the sine table. The arctangent (then 15 iterations,
13,300 gates before mapping), the loop filters (8,500) and the aiding scaler
(6,500) made up most of the rest.

The slice is still far above its estimate of 17,000 and above sign-off's
bound of 1.5 times the 34,000-cell ceiling. That is taken up in run 2's
follow-up.
