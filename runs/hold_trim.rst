Hold cell trim
==============

The repairs at the clock tree and at global route pad hold to 9 ps on global-route estimates. On the routed
layout of release 1.1 those paths end much higher: the hold report put the median padded endpoint of each
class at 28.7 to 36.9 ps at FF, and the 187 cells of the port class pad ``axi_wdata`` outputs that would
keep about 11.9 ps or more without them. The eco stage only repaired what fell under its 7 ps margin, so it
kept all 4,424 cells. It now takes out or shrinks every hold cell that the extracted routes do not need.

All runs below ran the eco stage directly from ``route.odb`` and ``route.spef`` of the release 1.1 build,
in a working copy on top of commit ``d01f1e0``, with 4 threads for the layout tool. Figures of timing are
the stage's own, on its extraction of the finished layout.

Trim
----

The stage first counts the hold cells (instances named ``hold*``) by master. The candidates are hold cells
of HB1xp67 to HB4xp67 or BUFx2 with both nets of signal type and no dont_touch, so clock-tree and spare
cells are never touched. In order of cell area, smallest first, and by name within a master, each candidate
is taken out: its input net takes the loads of its output net, or the output net takes the driver where it
carries a port. Each remaining candidate is then swapped for the smallest smaller delay cell or buffer that
passes. A change passes when every pin of the two nets keeps a hold slack of 10 ps (the 7 ps margin and a
guard of 3 ps) or no less than before, keeps a setup slack of 55 ps or no less than before, and the design
gains no slew or capacitance violation. Hold and setup are the worst over the four scenes, which FF sets for
hold and SS for setup. They are read from the timer at once after the edit, and a change that fails is taken
back. The existing repair then runs where the routed design itself missed a margin, as before. The changed
nets lose their wires and are routed again, and the layout is extracted.

Every net next to a candidate is timed during the trim on a copy of its extracted wires with all the
capacitance at the driver and no resistance, so that a path reads no later than on any new route. Endpoints
that the new routes leave under 7 ps get the smallest delay cell that brings them over, where setup allows,
and the changed nets are routed and extracted again. Both came out of the failed runs below. A net next to a
hold cell that lacks an entry in ``route.spef`` stops the stage, and ``make eco-bad`` shows that on a copy
with one such net left out::

    PASS eco-bad: route.spef gives 7776 of the 7777 nets next to hold cells with a driver, net *42 left out

Result
------

From the log of the stage (logs ``eco_14.log`` and ``eco_15.log`` of the build folder, two runs of the same
script)::

    eco: routed design, setup 52.8 ps, hold 9.7 ps
    eco: 7777 nets next to hold cells timed without wire resistance
    eco: trim took out 2571 of 4424 hold cells and made 1076 smaller (...) in 56.4 s
    eco: after the trim, setup 56.3 ps, hold 9.3 ps, the changed nets without wire resistance
    eco: 0 cells added, 4239 nets routed again
    eco: 0 markers left by the router, 0 antenna violations
    eco: u_rd_queue.entries[3][43]$_DFFE_PP_/D at 5.8 ps of hold gets a HB1xp67_ASAP7_75t_L
    eco: u_rd_queue.entries[2][43]$_DFFE_PP_/D at 6.0 ps of hold gets a HB1xp67_ASAP7_75t_L
    eco: 2 cells added, 4 nets routed again
    eco: 0 markers left by the router, 0 antenna violations

The safety repair did not run, since the routed design met both margins. The cells made smaller were 233
HB2 to HB1, 206 HB3 to HB1, 218 HB3 to HB2, 14 HB4 to HB1, 187 HB4 to HB2 and 218 HB4 to HB3.

===============================  =================================  =================================
figure                           before (eco stage of release 1.1)  after the trim
===============================  =================================  =================================
hold cells                       4,424                              1,855
- BUFx2                          22                                 3
- HB1xp67                        2,714                              751
- HB2xp67                        464                                538
- HB3xp67                        675                                435
- HB4xp67                        549                                128
hold cell area                   308.8 um2                          134.4 um2
standard cells                   60,132                             57,563
standard-cell area               9,332.8 um2                        9,158.4 um2
setup at SS, func                +52.8 ps                           +57.3 ps
hold at FF, func and shift       +9.7 ps                            +7.7 ps
hold at SS, func and shift       +29.0 ps                           +25.4 ps
endpoints under 7 ps hold, FF    0                                  0
endpoints under 55 ps setup, SS  9                                  0
slew and capacitance violations  0                                  0
router markers, antennas         0, 0                               0, 0
eco stage run time               18 s                               98 to 105 s
===============================  =================================  =================================

The endpoint counts come from a script that timed every endpoint of ``route.odb`` and ``eco.odb`` with
their extractions, outside the repository. ``make hold-report`` on the same layouts, by class (cells and
endpoints, then the median padded endpoint at FF in ps, func and shift):

==========  =============  =============  ===========  ===========
class       cells before   cells after    median       median
                                          before       after
==========  =============  =============  ===========  ===========
scan        216 (187)      99 (98)        29.0, 28.7   21.0, 20.4
macro       1,498 (1,144)  597 (884)      36.8         18.3
register    2,913 (3,124)  1,403 (2,452)  36.6, 30.7   24.2, 17.8
port        187 (187)      0 (0)          53.8, 66.1   none
==========  =============  =============  ===========  ===========

The worst padded endpoint after the trim keeps 8.3 ps (a register in shift mode). The final stage ran on the
new layout and traced the eight scan chains with their lengths unchanged (1,741 six times, 1,742 and 64),
and timed the same figures as the eco stage. Three runs of the stage from the same inputs (logs eco_14.log
to eco_16.log) wrote the same ``eco.def`` and ``eco.spef``, byte for byte. The trim took 54 to 62 s of each
run, and both detailed routes together 7 s.

Failed runs
-----------

==========================================  =========  =========  ==========================================
change                                      removed,   hold at    cause
                                            smaller    FF after
==========================================  =========  =========  ==========================================
trim on the timer's own estimates for the   2,960,     -6.7 ps    the estimate read a long input net 15 ps
changed nets, guard 1 ps                    1,219                 slower than its new route
estimates without resistance                2,912,     +1.4 ps    a moved pin joins the extracted wires of
                                            1,253                 its new net; the repair then padded 424
                                                                  endpoints that met the margin narrowly
hold read less the wire delay from the      2,840,     -1.0 ps    a removal two nets away left an estimate
driver on the two nets of the cell          1,112                 on the path
nets next to candidates without             2,770,     +9.4 ps    the repair ran on that timing and added
resistance, repair on every layout          1,122                 2,313 cells
the same, repair only where the routed      2,770,     +4.7 ps    the input net behind ``input5063``,
design missed, guard 1 ps                   1,122                 which no change touched, was routed again
                                                                  with 14.7 fF instead of 18.6 fF
guard 3 ps                                  2,571,     +6.0 ps    two endpoints behind the same net
                                            1,078
==========================================  =========  =========  ==========================================

The last row became the result once the endpoints under the margin got their own delay cells. A first
version of that row also swapped two BUFx2 for HB1xp67, and one of them drove two macro pins at 350.6 ps
of slew at SS against the 320 ps limit. The trim now refuses any change that breaks a slew or
capacitance limit.

Not checked
-----------

The new layout was not signed off, and the sign-off command's own extraction was not run on it. The guard of
3 ps and the delay cells after extraction cover routes that moved on this layout only. The timing without
wire resistance keeps padding where a net next to a hold cell is long: the seven read addresses of the
wait-list macro still keep 31.7 ps of hold or more (median 37.6 ps). The hold report's power section was not
run, since no sign-off power file exists for the new layout.
