====================================
Synthesis: choosing BRANCH_TAPS
====================================

Run on commit 013c75c (RTL as landed with the passing bench), with
``flow/synth.tcl`` and ``-G BRANCH_TAPS=T`` added to ``read_slang``, one
run per tap count. The mapping is ABC for delay at ss_100C_1v60 with a
required time of 8 ns, buffering and sizing, Booth multipliers and
Kogge-Stone adders.

=========== ======== ================= =========================
Taps        Cells    Area incl. macros  Change per tap
=========== ======== ================= =========================
4           81,342   1.82 mm2
5           82,881   1.83 mm2           +1,539
6           84,390   1.84 mm2           +1,509
7           87,065   1.86 mm2           +2,675
8           89,204   1.87 mm2           +2,139
=========== ======== ================= =========================

The per-unit counts at six taps show where the cells are (``stat`` of
each unit before flattening):

=================================== ========
Unit                                Cells
=================================== ========
matched filter                      12,562
Farrow evaluation, on-time point    11,274
Farrow evaluation, midpoint         11,467
Gardner detector                    9,111
Farrow basis terms                  7,377
timing loop                         2,360
synthesis bank, inverse DFT         5,393
synthesis bank, four branch pairs   11,226
carrier recovery                    6,386
symbol buffer                       1,557
deskew buffer                       1,547
register file and port              887
=================================== ========

The timing recovery alone holds about 54,000 cells against its planned
12,500. The tap count moves the total by only 10% over its whole range, so
it cannot bring the block near the planned 37,000 cells. ``BRANCH_TAPS``
was set to 4, the nearest. The cell count stays under the sign-off ceiling
(74,000 planned cells, of which the synthesized netlist may hold 1.5
times).

The delay-driven mapping costs cells: with a required time of 9.7 ns in
place of 8 ns the total at six taps fell from 84,390 to 73,929. The
required time is kept at 8 ns until placed timing shows the margin.
