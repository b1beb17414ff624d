Placement at 43 entries
=======================

After ``MISS_ENTRIES`` was set to 43, the flow ran again with three faults of the first placement mended:
M7 straps at 8.000 um so that the feed points land on them, a hard blockage over each macro and its halo
with legalization after chain stitching, and scan-enable buffers named apart from their nets. The reset
synchronizer's scan bypass was also kept apart from the logic behind it (the synchronizer modules kept
in synthesis, and the pin term and the synchronized term written as separate signals), because the
crossings check found ``rst_n`` reaching 1,092 registers past the first synchronizer stage in ``func``.

The run below is ``make all`` at commit ``5e9c383``, at SS with ideal clocks, 5% derates and 3% setup
uncertainty.

===================  =========  ==========  ==========  =======================================
after                WNS (ps)   TNS (ps)    hold (ps)   note
===================  =========  ==========  ==========  =======================================
synthesis            -24        n/a         n/a         estimate; 49,758 cells, 12,251 flops
global placement     -35.9      -155.6      -3.5
detailed placement   -29.6      -76.9       +18.8       22,193 um2, 56.6% of the core
===================  =========  ==========  ==========  =======================================

Of 55,071 standard cells none is SLVT. The grid takes 13.8% of the M5 tracks, 15.8% of M6 and 17.6% of M7,
and the 28 VDD and 24 VSS feed points lie on M7 straps of their nets on the 40 um pitch. No cell lies
in a macro keep-out.

The two worst paths end at ``d_writeback_mask`` in D, from the line address in T through the victim
choice (-29.6 and -24.5 ps). The next are the bank-conflict and entry decisions from the D bypass, at
-7 ps and better. The reset pin's path to ``sh_wr_ready`` through the ready gating is at -7.2 ps. All are
within the 5% of the period (56 ps) that this stage allows, and the same RTL before the synchronizer change
placed at -4.1 ps, so the RTL was not changed for timing. The clock tree and the repair after it are the
next stage's work.
