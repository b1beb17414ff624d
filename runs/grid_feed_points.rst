Feed points on one array
========================

The package's 40 um pitch is the least distance between any two of its feed points, whichever net they
carry. The grid of the second whole sign-off fed VDD on one 40 um array and VSS on the same array moved by
20 um in x and y, which put every VSS point 28.3 um from four VDD points. This record covers the move to
one array that both nets share, and the macro power that the sign-off command takes for the drop. All runs
were made on a working copy on top of commit ``5d87377``, with 4 threads, and each is named below by its
output folder under ``build/``.

Macro power
-----------

The sign-off command adds the locked ``[power] macro_mw`` to the power that each macro's Liberty view
gives. The kit's placeholder views of ``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64``
carry internal and leakage power that the specification does not take, about 81 mW on the workload. The
kit step now derives copies of these views with their power groups removed, and the sign-off configuration
names them for every corner. A check run by ``make kit`` and ``make check-macro-views`` parses both files and
fails unless they differ only in those groups (``tests/checks_bad.sh`` changes a pin capacitance and puts a
power table back, and both are caught).

``signoff run --only timing`` ran on the same routed layout with the kit's views (so-timing-kit) and with
the derived ones (so-timing-views).
Every endpoint slack in the sign-off command's timing tables was the same in both runs (54,105 endpoints
in func, 54,099 in shift):

=====  ======  ===============  ===============
mode   corner  setup WNS (ps)   worst hold (ps)
=====  ======  ===============  ===============
func   SS      +47.1            +26.3
func   TT      +140.4           +15.8
func   FF      +189.4           +8.4
shift  SS      +4266.5          +26.3
shift  TT      +4389.2          +15.8
shift  FF      +4454.1          +8.4
=====  ======  ===============  ===============

``signoff run --only power,ir`` on that layout then read 52.2 mW in all, against 132.8 mW before. Of this,
33.2 mW is macro power, the specification's 32.8 mW and 0.4 mW of switching on the nets that the macros
drive. With the old feed points the drop was 1.55% on VDD and 1.63% on VSS.

Grids on the routed layout
--------------------------

Each new grid was judged on the routed database before any new layout was made. A scratch script read
``final.odb``, removed the special wiring and pins of VDD and VSS, built the candidate grid with the grid
stage's own commands, and wrote a DEF. ``flow/power_sources.py`` (or a scratch variant of its assignment)
placed the feed points on it, and ``signoff run --only power,ir`` ran on a scratch copy of the configuration
that named the DEF and the points. Signal routes on M6 and M7 then overlap some of the new straps. This does
not change the static drop, since the analysis reads only the supply nets' wires and vias and the cells'
power from the workload, which moved by at most 0.1 mW between these layouts.

The array is centred on the die, with sites at (7.872 + 40 i, 19.920 + 40 j) um for i = 0 to 6 and j = 0 to
3. Two assignments were compared at about the same M7 share, each with twelve 0.544 um M7 straps at 1.28 um
under every column of sites:

- a chessboard, VDD where i + j is even, with the straps of the two nets alternating in every column and
  their order flipped from column to column,
- alternate columns, VDD on even i and VSS on odd i, all twelve straps of a column on its net.

=====================  ===================  =======  ========  ===========  ==============================
grid                   M5 / M6 / M7 share   points   power     drop VDD /   worst point, VDD and VSS
                                            VDD/VSS            VSS
=====================  ===================  =======  ========  ===========  ==============================
two arrays, kit's      13.8 / 20.4 / 21.8%  28 / 24  132.8 mW  4.27% /      tag macro 1, write-back
macro views (second                                            5.34%        macro 0
whole sign-off)
two arrays, derived    13.8 / 20.4 / 21.8%  28 / 24  52.2 mW   1.55% /      hold19368 (136.2, 135.8),
views (so-ir-1)                                                1.63%        macro_clock_buffer_3 (12.5,
                                                                            49.7)
chessboard (so-ir-2)   13.8 / 20.4 / 22.5%  14 / 14  52.1 mW   2.28% /      macro_clock_buffer_7 (136.2,
                                                               2.65%        105.0), macro_clock_buffer_6
                                                                            (103.7, 136.1)
alternate columns      13.8 / 20.4 / 22.7%  16 / 12  52.1 mW   2.59% /      macro_clock_buffer_7 (136.2,
(so-ir-3)                                                      3.07%        105.0), macro_clock_buffer_3
                                                                            (12.5, 49.7)
chessboard, VDD and    13.8 / 20.4 / 22.5%  14 / 14  52.1 mW   2.35% /      hold19368 (136.2, 135.8),
VSS swapped (so-ir-4)                                          2.85%        macro_clock_buffer_4 (103.7,
                                                                            103.7)
chessboard, rebuilt    13.8 / 20.4 / 22.5%  14 / 14  52.2 mW   2.19% /      hold12040 (136.2, 105.0),
layout (so-ir-5)                                               2.79%        macro_clock_buffer_6 (103.7,
                                                                            135.5)
=====================  ===================  =======  ========  ===========  ==============================

With alternate columns VSS has only three columns, and its worst point, beside the slice-0 write-back
macro by the west edge, lies 35 um from the nearest of them. It read 3.07% there:

::

  fail drop/VSS: 3.0719 % (at most 3), 21.5 mV at macro_clock_buffer_3 (12.528, 49.68) [open: ...]

The chessboard keeps both nets in every column, so no load is more than 20 um from its net on M6. It was
built into the flow. Swapping its colours read worse on both rails.

On the voltage maps of the rebuilt layout, binned by each pin's distance from the nearest feed point of
its net, the drop averages 6 mV on VDD and 8 mV on VSS within 10 um and 9 and 11 mV beyond 20 um. The
worst points lie in the spine, beside the tag and wait-list macros, where the clock buffers of the macros
and the densest logic sit. The worst VSS point of the rebuilt layout lies at the west end of a row just
east of tag macro 0. The VSS strap of M5 nearest to it lies over
the macro's halo and has no via to the rails, so that row end is fed from one side only, 4 um away, and the
rail drops 5 mV along it. The rest of that point's 19.5 mV comes from the grid. The limit of 21 mV is met
with 1.5 mV to spare.

Rebuilt layout
--------------

``make gds sources THREADS=4`` rebuilt the layout from the grid stage in about 9 minutes. Global routing
ended with no edge over its tracks and one in the reserve, detailed routing with no markers. The eco
stage found hold at -1.2 ps on ``waddr_in[1]`` of the slice-2 write-back macro, added 201 hold buffers
and routed 402 nets again with no markers. ``signoff run --only power,ir,grid,routing,timing`` then
passed every item:

::

  PASS  grid         7 of 7 items passed, 483 s
  PASS  slack        36 of 36 items passed, 977 s
  PASS  routing      6 of 6 items passed, 1296 s
  PASS  power        4 of 4 items passed, 1367 s
  PASS  ir           2 of 2 items passed, 1616 s
          note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 14 points of power.sources
  figures: wire_length_um=5.6092e+05 power_mw=52.198 period_ns=1.111 setup_slack_ns=0.045646 hold_slack_ns=0.008525 ...
  SIGNOFF PARTIAL crummock_cc (not signed off): 12 passed; not run: lock, design, ...

The items of the ir check in ``report.json``:

::

  drop/VDD  pass  2.1867 % (at most 3), 15.3 mV at hold12040 (136.215, 105.03)
  drop/VSS  pass  2.7867 % (at most 3), 19.5 mV at macro_clock_buffer_6 (103.68, 135.54)

The other checks of the timing group (electrical, parasitics, corners, clocks, constrained, exceptions and
sdc) passed as well, with a skew of 26.3 ps and a port skew of 16.2 ps. Power was 52.2 mW, 33.2 mW of it
in the macros.

==================================  ===========  ===========  ===========  ===========
layout (func)                       setup SS     hold SS      setup FF     hold FF
==================================  ===========  ===========  ===========  ===========
as built (so-timing-views)          +47.1 ps     +26.3 ps     +189.4 ps    +8.4 ps
rebuilt, chessboard grid (so-ir-5)  +45.6 ps     +26.8 ps     +189.4 ps    +8.5 ps
==================================  ===========  ===========  ===========  ===========

``make check-grid-share`` read M6 20.4% and M7 22.5%, and ``make floorplan-check`` passed all eight
checks, with the feed points checked for one 40 um array, 40 um between any two, and a strap of their own
net under each. Its bad-input test caught 13 of 13 cases, among them a VSS point on a VDD site and a point
on the other net's strap.

Not checked
-----------

No whole sign-off run was made on the rebuilt layout. Its DRC, LVS, placement, macro, equivalence and
gate-level simulation checks were not run, nor the project's scan and four-state checks. Of the project's
own checks, ``make check-gds-layers`` (no shape on M8, M9, V7, V8 or V9 in the new GDS), ``make check-slvt``
and ``make check-macro-views`` passed. The hand-off views were not built again. The scratch layouts of the
comparison carried signal wires that overlap the new straps, and were used for the drop alone. Current
density is not judged by the sign-off command and was not looked at. The worst VSS point has 1.5 mV of
margin, so a change of placement near the tag macros can take it over the limit.
