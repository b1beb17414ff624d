Runs
====

Each row is one run of the flow that decided something. Slacks are at SS, in ps; hold is the worst hold
slack of the same timing, with ideal clocks before the clock tree and at FF after it. Overflow is global routing's, and DRC
the router's count. Area is the placer's design area, cells and macros.

=========================  ========  ============  =========  ========  ======  ========  =====  ==========
run                        commit    stage         WNS        TNS       hold    overflow  DRC    area (um2)
=========================  ========  ============  =========  ========  ======  ========  =====  ==========
`first_synthesis`_         295edbe   synthesis     -65 (est)  n/a       n/a     n/a       n/a    20,524
`first_placement`_         (copy)    detail place  -32.9      -203.1    +14.1   n/a       n/a    22,482
`placement_43_entries`_    5e9c383   detail place  -29.6      -76.9     +18.8   n/a       n/a    22,193
`first_signoff`_           a98ef89   sign-off      +54.1      0         +5.9    0         0      22,959
`second_signoff`_          287a1da   sign-off      +47.1      0         +8.4    0         0      22,988
(repeat, same record)      4ea6fb4   sign-off      +47.1      0         +8.4    0         0      22,988
`grid_feed_points`_        (copy)    sign-off,     +45.6      0         +8.5    0         0      22,978
                                     part
`closure_release`_         903581b   sign-off      +75.0      0         +7.1    0         0      22,699
(release, same record)     5139a81   sign-off      +75.0      0         +7.1    0         0      22,699
`hold_recovery`_ trials:
input regs two levels up   (copy)    clock tree    -1.5       -1.5      -62.9   n/a       n/a    n/a
scan order, estimate       (copy)    clock tree    +53.5      0         +10.6   n/a       n/a    n/a
input regs on leaf nets    (copy)    clock tree    +41.3      0         +10.0   n/a       n/a    n/a
banks half level, HB       (copy)    route         +55.5      0         +9.8    0         0      n/a
input regs own subtree     (copy)    clock tree    +56.8      0         +10.6   n/a       n/a    n/a
banks half level, commit   7fb48eb   route         +60.0      0         +9.5    0         0      n/a
banks and tags early       (copy)    route         +40.4      0         +9.6    0         0      n/a
setup margin 55            (copy)    route         +42.9      0         +10.0   0         0      n/a
setup margin 65            fad82cf   route         +52.8      0         +9.7    0         0      n/a
tags one level             (copy)    route         +60.6      0         +9.7    0         0      n/a
`hold_recovery`_           fad82cf   sign-off      +62.2      0         +8.4    0         0      22,221
(release, same record)     02fa450   sign-off      +62.2      0         +8.4    0         0      22,221
`hold_trim`_               (copy)    eco           +57.3      0         +7.7    n/a       0      n/a
`eco_readiness`_ runs:
spares and decap           (copy)    sign-off,     +68.8      0         +6.9    0         0      22,528
                                     part
trim aimed at 8 ps         920d291   eco           +68.2      0         +8.1    n/a       0      n/a
whole run, hold missed     920d291   sign-off      +74.2      0         +5.9    0         0      22,395
hold on sign-off RC        33aff9e   sign-off,     +74.2      0         +7.7    n/a       0      n/a
                                     part
`eco_readiness`_           4f33403   sign-off      +74.2      0         +7.7    0         0      22,395
(release, same record)     3e1ab18   sign-off      +74.2      0         +7.7    0         0      22,395
metal-only drill           (copy)    sign-off,     +74.2      0         +7.7    n/a       0      n/a
                                     part
`reset_pulse_eco`_ runs:
first run of the change    21f6761   sign-off      +74.4      0         +7.7    n/a       0      22,395
change, whole run          eeac9e6   sign-off      +73.9      0         +7.7    n/a       0      22,395
(release, same record)     3aa0c59   sign-off      +73.9      0         +7.7    n/a       0      22,395
`release_2_0`_ runs:
seven-layer rules, 1.2     5b1290a   sign-off,     +71.4      0         +8.8    n/a       n/a    22,395
                                     part
seven-layer rules, 1.3     5b1290a   sign-off,     +69.7      0         +8.8    n/a       n/a    22,395
                                     part
first whole run            (copy)    sign-off      n/a        n/a       n/a     n/a       n/a    n/a
`release_2_0`_             d332378   sign-off      +84.1      0         +8.0    0         0      22,475
metal-only drill           (copy)    sign-off,     +84.1      0         +8.0    n/a       0      n/a
                                     part
(release, same record)     8abbd71   sign-off      +84.1      0         +8.0    0         0      22,475
`release_3_0`_ runs:
2.0 layout at 1.0 GHz      345ee2e   sign-off,     -12.3      -157.2    +8.0    n/a       n/a    22,475
                                     part
LVT only                   345ee2e   clock tree    +10.5      0         +10.2   n/a       n/a    n/a
LVT only, stopped          345ee2e   global route  -18.9      -18.9     +8.0    2         n/a    n/a
banks at register latency  86570cf   clock tree    +33.3      0         +9.0    n/a       n/a    n/a
threshold swap             (copy)    clock tree    +55.7      0         +9.0    n/a       n/a    n/a
swap, stopped              (copy)    global route  +57.2      0         +2.2    2         n/a    n/a
tracks rounded up          (copy)    route         +58.5      0         +9.4    0         0      n/a
first whole run, IR        494a2c0   sign-off      +66.3      0         +8.2    0         0      22,506
buffers off rail ends      1c0c3c4   sign-off,     n/a        n/a       n/a     n/a       n/a    n/a
                                     part
`release_3_0`_ 1.0 GHz     86d333e   sign-off      +68.3      0         +8.0    0         0      22,507
`release_3_0`_ 900 MHz     6e9b00d   sign-off      +108.3     0         +8.0    0         0      22,507
(release, same record)     7c7c46a   sign-off      +68.3      0         +8.0    0         0      22,507
                                     (1.0 GHz)
`release_3_1`_ runs:
AW compare behind muxes    (copy)    synthesis     -290 est   n/a       n/a     n/a       n/a    20,779
AW line from a register    (copy)    synthesis     -180 est   n/a       n/a     n/a       n/a    20,737
flow of 3.1                (copy)    clock tree    +60.1      0         +9.6    n/a       n/a    n/a
                                     route         +61.8      0         +9.2    0         0      n/a
                                     final         +61.9      0         +8.8    0         0      n/a
timing group               (copy)    sign-off,     +69.0      0         +8.9    0         n/a    22,845
                                     part
whole run, stopped         (copy)    sign-off,     n/a        n/a       n/a     0         0      22,845
                                     part
`release_3_1`_ 900 MHz     b6f650f   sign-off      +103.6     0         +8.9    0         0      22,845
`release_3_1`_ 1.0 GHz     b6f650f   sign-off      +69.0      0         +8.9    0         0      22,845
(release, same record)     6e6bfb0   sign-off      +69.0      0         +8.9    0         0      22,845
                                     (1.0 GHz)
=========================  ========  ============  =========  ========  ======  ========  =====  ==========

The first placement ran on a working copy of the RTL between commits ``295edbe`` and ``01f4086``, at 48
entries. The synthesis row gives the 43-entry area; the first run's estimate of the clock was made at 48.
The feed-point run was made on a working copy on top of commit ``5d87377``, with the power, IR, grid,
routing and timing checks of the sign-off command only. Its area is summed from the cells of the final DEF,
without fill and tap cells, and the macros.

The trials of the hold repair recovery ran on working copies between commits ``e5e62f6`` and ``fad82cf``,
from the same detailed placement. The tree stage's rows give its timing after repair on global-route
estimates (the first row before repair, since it was stopped there), the route rows the timing after
detailed routing, all by the flow's own timing. Their hold cells are in the run record.

The hold trim ran the eco stage of a working copy on top of commit ``d01f1e0`` on the routed layout of
release 1.1. Its row gives the stage's own timing of the trimmed layout, which was not signed off.

The first row of the ECO readiness runs is the sign-off command run with 16 of its check groups on a working
copy before ``74c74b1``, with spare cells and decap, where its netlist checks stopped on the tie-net names. The trim row gives
the flow's own timing. The partial run on ``33aff9e`` ran the parasitics and slack checks alone, and the
drill ran the timing, drc, lvs, rtl and frozen checks on a scratch copy of ``00cff2c`` with the PARAM change
made through a spare cell.

The two extractions of the release 1.2 layout, the flow's and the sign-off command's, are compared in
`extraction_gap`_. It changed no layout, so it has no row.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _placement_43_entries: placement_43_entries.rst
.. _first_signoff: first_signoff.rst
.. _second_signoff: second_signoff.rst
.. _grid_feed_points: grid_feed_points.rst
.. _closure_release: closure_release.rst
.. _hold_recovery: hold_recovery.rst
.. _hold_trim: hold_trim.rst
.. _eco_readiness: eco_readiness.rst
.. _extraction_gap: extraction_gap.rst
.. _reset_pulse_eco: reset_pulse_eco.rst
.. _release_2_0: release_2_0.rst
.. _release_3_0: release_3_0.rst
.. _release_3_1: release_3_1.rst

The runs of release 1.3 sign off the metal-only change on the release 1.2 layout with its own configuration.
The first one failed electrical on the slew of the new ``rst_n`` branches and is recorded with that fix.
Their area is release 1.2's, since the change adds no cell.

The runs of release 2.0 start with the timing group of the sign-off command (``--only timing``) on the
release layouts of 1.2 and 1.3, with the configurations of ``3aa0c59`` given the seven-layer rules
(``5b1290a``), each in its own output folder. Their area is release 1.2's. The first whole run of 2.0 ran on
a working copy before ``d332378`` and failed the crossings check on the first port reset flops, since the
reset entry, listed ahead of theirs, took every crossing from ``rst_n``; its figures were not kept. The drill
ran the timing, drc, lvs, rtl and frozen checks on a scratch copy of the 2.0 layout with the PARAM change
made through a spare cell. The area of 2.0 is the standard-cell area of the sign-off run and the macros'
13,155 um2.

The runs of release 3.0 time at 1.0 GHz unless the row says 900 MHz. The first is the timing group of the
1.0 GHz configuration on release 2.0's final layout, whose TNS is the plain timer's on the same netlist and
parasitics (``make endpoint-classes``). The flow rows give the flow's own timing; the rows marked stopped ended
on the route stage's overflow count before detailed routing, with hold before the stage's hold repair, and
the copies were the working tree before ``e06fdde``. The first whole run failed IR only; the partial run on
``1c0c3c4`` ran the power and IR checks of the new layout (VSS 2.57%). The whole runs with ``--record`` of
both grades ran on the same layout; the 1.0 GHz one started on ``86d333e`` with the specification's edits of
``dd6100d`` not yet committed. The release run signed off both grades on ``7c7c46a`` with the same
figures. The area of 3.0 is the standard-cell area of the sign-off run and the macros' 13,155 um2.

The runs of release 3.1 time at 1.0 GHz unless the row says 900 MHz. The synthesis rows give the area of
the synthesized netlist; the first is the AW compare of finding 25 behind the slot and line multiplexers,
whose flow was stopped during placement. The flow, the timing group and a whole run of the 1.0 GHz
configuration ran on working copies with the RTL of ``c04f24c``; the whole run passed every check that it
reached and was stopped after mutants, before the new review2 cases landed, to make way for the runs with
``--record``. Those ran on ``b6f650f`` with the documents of the release not yet committed, and the release
run gave the same figures. The area of 3.1 is the standard-cell area of the sign-off run and the macros'
13,155 um2.
