Hold repair recovery
====================

Release 1.0 spent 9,379 cells on hold repair, 14.5% of its standard cells. This record gives what those
cells pad and why, the changes that fix each class at its cause, the attempts that failed, and the figures
of release 1.1 against 1.0. The counts, classes and timing below come from ``make hold-report``, which
traces every cell named ``hold*`` forward through combinational cells to the register, macro and port pins
that it pads, and times each padded endpoint at FF in both modes.

Baseline
--------

The report ran on the build folder of the release run of 1.0 (commit ``5139a81``), with the sign-off
command's per-instance power of that run. The 9,379 hold cells (5,744 BUFx2, 3,635 BUFx4) take 789.7 um2,
8.0% of the standard-cell area, and 1.336 mW of workload power, 6.8% of the 19.65 mW of the standard
cells and 2.5% of the block's 52.45 mW (the sign-off command's power at TT).

=============  =====  =========  ========================================================================
class          cells  endpoints  units (cells)
=============  =====  =========  ========================================================================
scan (SI)      3,353  2,718      fill 1,007, write-back 544, tag pipeline 541, return 502, write queue
                                 373, miss table 310
macro          3,339  1,270      banks ``wd_in`` 2,465; tag and write-back ``wdata_in`` 731; wait list
                                 ``wdata_in`` 88; addresses and enables 55
register (D)   3,991  2,923      fill 1,224, write-queue slices 1,104, tag pipeline 846, return 540,
                                 read queue 144, write queue 108
=============  =====  =========  ========================================================================

A cell that reaches pins of two classes counts in both: 1,284 do, 1,178 of them macro and register. Each
cell once, the classes are scan 3,247, register 2,707, macro 2,141, macro and register 1,178, and 106 in
the other combinations. The repair at the tree stage added 268 and 6,411 cells, the one at global route
2,700. No hold cell reaches an output port.

The worst padded path into the endpoint of median slack of each class at FF, from the report (ps). Need
is the slack less the delay of the path's hold cells, about the slack that the path would have without
them; over all padded endpoints the largest need was 29.7 ps on scan inputs, 38.5 ps on bank inputs,
34.7 ps on tag inputs and 25.4 ps on register inputs. The repair margins were 5 ps at
the tree stage, 10 ps at global route and 2 ps at the eco stage.

=============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
class, mode                    launch   clock    hold     other    capture  hold     uncer-   recon-   need
                               clock    to out   cells    delay    clock    time     tainty   verg.
=============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
scan, func                     131.5    35.5     13.9     0.3      157.5    6.2      8.0      -12.5    8.0
scan, shift                    142.5    31.6     16.6     0.1      161.2    6.0      8.0      -6.3     5.3
macro ``wd_in``, func          139.6    33.9     26.7     59.0     171.8    50.0     8.0      -6.3     9.0
tag ``wdata_in``, func         138.2    38.0     54.2     20.3     170.9    50.0     8.0      -6.3     -26.2
register, func                 132.3    0.7      47.3     24.8     160.6    6.5      8.0      0.0      -17.3
register, shift                137.0    0.6      42.3     27.6     159.1    6.1      8.0      0.0      -8.0
=============================  =======  =======  =======  =======  =======  =======  =======  =======  =======

On a path from an input port the launch clock is the clock at the reference pin of the port's input
delay, and clock to output is the input delay and the port's driver.

- Scan. The chains were stitched by location before the tree, so that neighbours in a chain sat on
  different leaves, often behind different clock gates. A shift path from ``QN`` to ``SI`` has no logic,
  and the capture leaf came up to 26 ps after the launch leaf, with the reconvergence credit only down
  to their common branch. Most of this padding served the margin: 397 of the 2,718 padded scan inputs
  would miss hold without their cells, 2,247 would fall short of 10 ps. The scan inputs keep their hold
  check with ``scan_en`` held at 0 (the report timed them both ways, with the same figures), so the padding
  serves the functional mode and shift alike. The library gives ``SI`` two hold arcs conditioned on ``SE``
  and one without a condition, which is the likely reason; this was read in the Liberty file, not tried.
- Macros. Each macro hung on its own buffer below the net that feeds the nearest register leaf, so its
  clock came about 30 ps after that of the registers that write it, and every macro input had to wait out
  the 50 ps hold time against a register's 34 ps clock-to-output. The tag and wait-list macros take their
  write data straight from registers and needed up to 35 ps.
- Registers. Nearly all of these are on paths from input ports: ``sh_wr_data`` and ``sh_wr_be`` into the
  write-queue slices, ``axi_rdata`` into the fill buffers, and the read queue. An input comes in at the
  mean clock arrival with no minimum delay, and the register that captures it is timed with the 5% late
  derate on its whole clock path, with no reconvergence credit, and with its own place in the tree's
  26 ps spread. The median of these needed 17 ps, the worst 25. A probe of the tree before repair found
  223 register-to-register endpoints under the 5 ps margin, against 1,663 from input ports.
- The second repair. On the same netlist, with the tree stage's placement estimate against a global
  route, the clock latencies grew by 5 to 7 ps, the capture clocks of the input registers (+7.5 ps median)
  more than the port's reference register (+4.6 ps), which took 4 ps from the median input path; scan and
  register paths moved by under 1 ps. The margin also doubled from 5 to 10 ps between the stages, so the
  repair at global route padded again almost every endpoint that the first had left between 5 and 10 ps.

The first whole sign-off's record and the tree stage's old comment gave the memories' 50 ps hold time as
the cause of the padding. It is the cause of about a third.

Fixes
-----

All are in the tree stage (``flow/cts.tcl``, ``flow/restitch.tcl``) except the delay cells and the eco
margin.

- Scan chains in tree order. After the tree is built, each chain keeps its flops and its place, and its
  flops are put in leaf groups in the order that the chain first meets them. Within each run of six
  groups, the later leaf shifts into the earlier one, and each chain starts on the earliest leaf of its
  first run, since ``scan_in`` comes at the mean arrival. Chain lengths stay 1,741 (six chains), 1,742
  and 64, and the chain trace and the scan check pass.
- Macro clock offsets. Each macro hangs on a buffer of its own above the register leaves, by group: the
  tag macros two tree levels early, the wait-list macro and the banks one level (a level is about 20 ps
  at FF and 40 ps at SS). The groups follow the setup slack of their inputs: at SS the tags' addresses
  kept 135 ps with one level and 105 ps with two, the banks' addresses 96 ps with half a level and 66 ps
  with one. The worst read out of a tag macro kept 102 ps, out of a bank over 600 ps. The write-back
  buffers had little padding of their own and stay at the leaves' net. On the final layout the clocks
  at SS lie at 210 to 217 ps for the tags, 240 to 270 ps for the banks and 279 ps for the wait list,
  against the registers' mean of 265 ps: a macro's own buffer drives its 25 fF pin about as slowly as a
  leaf drives its registers, so one level up lands near the mean.
- Write-data registers clocked late. Registers that launch bank or tag write data through little logic
  move one level down the tree on a buffer behind their leaf, where their own inputs keep 29 ps of hold
  and 90 ps of setup. Only 19 registers on 8 buffers pass that test in the final layout: most launchers
  are themselves fed by short paths from the pipeline stage before them.
- One estimate. The tree stage globally routes the design (seconds) and repairs on that estimate with the
  global-route stage's margin. Both aim at 9 ps, since detailed routing moved hold by about 1 ps; the eco
  stage mends what falls under 7 ps, the hold target of 1.1. Hold repair keeps 65 ps of setup at SS at
  both stages and 55 ps at the eco stage, because its delay cells on the input paths cost about 2.5 times
  at SS what they give at FF.
- Delay cells. HB1xp67 to HB4xp67 came off the platform's list of crowded cells for the repairs, with the
  reason for each in ``flow/backend_setup.tcl``. The baseline had 2,399 chains of two to six BUFx2 and
  BUFx4.

Attempts
--------

Each row is a run on the same detailed placement, with 6 threads, judged at the tree stage and, where it
got that far, on the routed layout by the flow's own timing. Tree and routed are the hold cells after
the tree stage's repair and on the routed layout; spread is that of the clock arrivals at FF before
repair, with the macros.

==============================================  ======  ======  ======  =======  ======================
change                                          tree    routed  spread  setup    verdict
                                                                FF      SS
==============================================  ======  ======  ======  =======  ======================
release 1.0                                     6,679   9,379   25.7    +69.7    baseline
scan order, one estimate, tag and wait list     6,014   n/a     26.1    +53.5    kept
one level early, write-data registers late                              (tree)
and banks half a level early, delay cells       4,262   4,765   32.3    +55.5    kept
the same, commit ``7fb48eb``                    4,199   4,894   31.9    +60.0    kept
banks one level and tags two levels early,      3,945   4,682   54.5    +40.4    setup: hold repair had
both repairs aiming at 9 ps                                                      taken input paths to 40
and hold repair keeping 55 ps of setup          3,691   4,421   54.5    +42.9    setup: the input paths
                                                                                 lost 10 ps after repair
and 65 ps, commit ``fad82cf``                   3,687   4,424   54.5    +52.8    release 1.1
the same with the tags one level early          4,260   4,652   32.9    +60.6    more cells
==============================================  ======  ======  ======  =======  ======================

The run of the row with the delay cells first stopped at the fill stage, whose chain trace did not yet
follow a delay cell that hold repair had put between ``scan_in`` and a chain's first flop. The trace and
the re-stitch now take HB cells as buffers. Setup in the table is that of the routed layout unless marked.

Input registers
---------------

Six ways of clocking the input registers early were tried, each on the tree of that stage. None made
them earlier than the other registers by the 15 to 20 ps at FF that their need asks for, within the 55 ps
that the port rule allows at SS.

===============================================================  ====================================
change                                                           result at the tree stage
===============================================================  ====================================
a new buffer per leaf on the net two levels up (1,941            clock spread 78 ps at FF, hold
registers, 127 buffers)                                          -62.9 ps: up to 26 new loads on one
                                                                 upper net slowed all below it
the registers straight on their leaf's input net (2,058          7,852 hold cells, spread 64 ps,
registers from 135 leaves), with the banks one level early       setup +41.3 ps after repair
a subtree of their own, two buffers deep from the net three      4,573 hold cells against 4,262,
levels up (87 leaves under 18 branches)                          spread 78 ps
a subtree by the tree builder below a BUFx24 on the root         every register 18 ps later (mean
buffer's output (1,488 ungated registers; the fill buffers'      153 to 172 ps), the moved ones at
257 and 258 behind their gates)                                  183 ps
the same below a BUFx4f beside the root buffer, and the fill     the moved registers at 159 ps
buffers' clock gates one level up                                against a mean of 153 ps: the new
                                                                 subtree is six levels deep
a hand-built subtree (one root, 8 middle, 62 leaf buffers)       the moved registers at 147 ps
from a level-one net                                             against 153 ps; 1,471 input
                                                                 endpoints under 10 ps against 1,498
===============================================================  ====================================

Every way of reaching above the leaves either loaded the tree's few upper nets, which made every
register below them later, or built a branch as deep as the tree itself, since the input registers
spread over most of the die's width. The input registers keep their padding, and the target of 3,000
hold cells is missed with it (see the README).

Whole run on fad82cf
--------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on commit ``fad82cf`` in the build folder of the working
checkout, from the tree stage onwards, since no earlier stage had changed. The sign-off command ended in
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and record not applicable), renewed
``runs/signoff.csv``, and the project's own checks passed. The hand-off read-back then failed on its timing
check: with the hand-off parasitics, ``hclk`` read 806.1 ps of setup at SS against the sign-off command's
813.6 ps, 7.5 ps apart where 5 ps were allowed. Timed again with the sign-off command's own parasitics, the
standalone constraints gave 813.6 ps exactly (and ``clk`` 61.2 against 62.2 ps). The two extractions differ,
since the flow's reads 5 to 8% more capacitance on the cells of that path (``AND4x1`` 5.06 against 4.68 fF),
and a path of seven cells added it up. The check now times each corner with both sets of parasitics: with
the sign-off command's, both sides must agree within 5 ps, since only the constraints differ; with the
hand-off ones, the block may read slower than at sign-off but never more than 5 ps faster. A new bad input
(the hand-off capacitances halved) shows the second rule failing, and ``make handoff-bad`` refused 18 of 18.
The timing check then passed on the same build; the other three hand-off checks had passed in the run.

``make hold-report`` on this layout, with the run's per-instance power:

::

    hold cells                            4,424        308.8
    standard cells                       60,132       9332.8
    hold cells                            0.765 mW
    whole block                          18.797 mW
    class                                 cells  endpoints
    scan                                    216        187
    macro                                 1,498      1,144
    register                              2,913      3,124
    port                                    187        187

================================  ====================  ====================
figure                            1.0 (release run,     1.1 (whole run,
                                  ``5139a81``)          ``fad82cf``)
================================  ====================  ====================
hold cells                        9,379                 4,424
- scan inputs                     3,353                 216
- macro inputs                    3,339                 1,498 (banks 1,354)
- register inputs                 3,991                 2,913
- output ports only               0                     187
hold cell area                    789.7 um2             308.8 um2
hold cell power at TT             1.336 mW              0.765 mW
placed standard cells             64,899                60,132
standard-cell area                9,810.5 um2           9,332.8 um2
workload power                    52.45 mW              51.60 mW
setup at SS (func)                +75.0 ps              +62.2 ps
hold at FF (func and shift)       +7.1 ps               +8.4 ps
clock skew (sign-off figure)      19.2 ps               61.4 ps
port skew at SS                   9.7 ps                29.4 ps (limit 55.6)
static IR drop, VDD and VSS       2.23%, 2.66%          2.25%, 2.64%
wire length                       579,870 um            570,841 um
================================  ====================  ====================

Hold cells counted in several classes count in each; power is the sign-off command's workload power at
TT, the standard cells' part of it for the hold cells. The clock arrivals spread wider on purpose: at SS
the registers of ``clk`` lie at 249 to 321 ps (the 19 registers moved late at the top), the tag macros at
210 to 217 ps, the banks at 240 to 270 ps, the wait-list macro at 279 ps and the write-back buffers at 280
to 289 ps (the flow's timing of the final layout). The banks and the wait list therefore sit close to the
registers' mean of 265 ps rather than a level ahead of it: a macro's own buffer drives its 25 fF pin about
as slowly as a leaf drives its registers.

The 187 cells of the last row reach only ``axi_wdata`` outputs, whose paths would keep 12 to 15 ps of hold at
FF without them; they were added on the estimates of the tree stage. The register class is still mostly
input paths (``axi_rdata`` into the fill buffers, ``sh_wr_data`` and ``sh_wr_be`` into the write-queue
slices, the read queue) and short pipeline paths between clock-gated groups (``t_wdata`` to ``d_wdata``,
``b_wdata`` to ``m_data``, the fill buffers to ``forward_data``), whose launch and capture registers share
their clock only down to the gates. The target of 3,000 hold cells is missed; the input registers, whose
clock could not be brought forward in six tries, limit it.

Release run
-----------

Release 1.1 was made from commit ``02fa450``: a fresh clone into an empty build folder, then ``make signoff
THREADS=6 SIGNOFF_FLAGS=--release``, which built the kit, synthesis and every layout stage, the GDS and the
views, ran the sign-off command under the release bars, the project's own checks and the hand-off read-back.
It took 49 minutes. The final DEF is byte for byte that of the whole run on ``fad82cf``.

::

    SIGNOFF PASS crummock_cc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       28 of 28 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2101 s
    PASS  faults       5 of 5 items passed, 132 s
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views; failed: none
    handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing; failed: none

Its figures equal those of the whole run in every row of the table above, and ``make hold-report`` on its
build folder gave the same 4,424 hold cells and 0.765 mW.

Not checked
-----------

The need figures of the hold report remove the hold cells' delay from a path and leave the wires and loads as
they are, so they are estimates. The attempts were judged on the flow's timing and were not signed off; only
the rows of commits ``7fb48eb`` and ``fad82cf`` ran to a routed layout that was kept. The classes of the
baseline were counted by the project's report on the release run's build folder, not on a fresh build.
