Release 3.0: the 1.0 GHz speed grade
====================================

Release 3.0 closes crummock-cc for the GPU's top bin, whose core clock runs at 1.0 GHz at the same slow
corner (SS, 0.63 V, 100 C). One layout, built on the RTL, outline, pins, macros, feed-point array and scan plan
of release 2.0, is signed off by two configurations: ``crummock_cc`` at 900 MHz with the requirements'
limits, and ``crummock_cc_1g`` at 1.0 GHz with the locked 1.0 GHz limits. The flow closes at 1.0 GHz.

Lock, configurations and constraints
------------------------------------

The lock copy brought ``signoff/crummock_cc_1g.limits.toml`` (``signoff lock``: LOCK PASS, 8 locked files).
``signoff/crummock_cc_1g.toml`` includes it and names ``designs/crummock_cc_1g.json``, which differs from
``design.json`` only in the period and target of ``clk`` (1.0 ns), so the bench, the power workload and the
power check run at the grade's period (finding E1). Both configurations include one shared part,
``signoff/crummock_cc.common.toml``: the three margin goals, the scan ports' share, the memories, the kit's
layers, scan, the listed ports, the crossings, power and the planted faults.

The functional constraints are written once. The period is ``CLK_PERIOD_PS``, a variable of each
configuration's functional mode, and of the make files for synthesis, the layout stages and each grade's
views. Every figure that follows ``clk`` is a share of it, rounded up (finding E2):

=========================================  ==============  ==============
figure                                     900 MHz         1.0 GHz
=========================================  ==============  ==============
``clk`` period                             1111 ps         1000 ps
setup uncertainty, 3%                      33.4 ps         30.0 ps
``sh_*`` in and out, 65%                   723 ps          650 ps
``axi_*`` in and out, 45%                  500 ps          450 ps
scan ports of chains 0 to 6 in ``func``,   556 ps          500 ps
50%
``rst_n`` and ``clk``/``hclk`` bounds      1111 ps         1000 ps
=========================================  ==============  ==============

At 900 MHz the rounding gives 723 and 556 ps where release 2.0's constraints gave 722 and 555 ps. The
constraints as the sign-off timer read them at 1.0 GHz (``timing/func/SS/effective.sdc`` of the timing run
on the 2.0 layout below) hold no 900 MHz figure: the ``clk`` period is 1.000 ns with 0.030 ns of setup
uncertainty; every ``sh_`` input and output delay is 0.650 ns (406 inputs, 267 outputs), every ``axi_`` one
0.450 ns (278 and 412), the scan ports of chains 0 to 6 take 0.500 ns, and the maximum delays from ``rst_n``
and between ``clk`` and ``hclk`` are 1.000 ns. ``make sdc-grade-check`` makes the same reading for both
grades on every build, judged by port group so that the 500 ps of the 1.0 GHz scan ports is not taken for the
900 MHz AXI budget, and ``make sdc-grade-check-bad`` reads the constraints at 1111 ps as the 1.0 GHz grade
and fails on all six figures.

An earlier release's commit lacks the new limits file, so its lock check fails. On a checkout of 2.0
(``8abbd71``) ``signoff lock`` failed without the file and passed with it; the README says how to add it
(finding E4).

The 2.0 layout at 1.0 GHz
-------------------------

Before any change, the timing group of the 1.0 GHz configuration (``--only timing``, its own ``--out``, 4
jobs) ran on release 2.0's final layout, and ``make endpoint-classes`` timed the same netlist on the sign-off
extraction in the plain timer (finding E3). The sign-off group passed every check but slack: setup at SS in
``func`` read -12.3 ps (40 of 26,389 endpoints failed), hold +8.0 ps at FF. The endpoints under +160 ps:

=====================  =========  ======  ======  =========  ========  ==========  =========
class                  endpoints  worst   TNS     hold FF    func      hold FF     shift
                                  setup           func       < 15 ps   shift       < 15 ps
=====================  =========  ======  ======  =========  ========  ==========  =========
register to register   2,639      -12.3   -31.7   +13.2      1         +15.6       0
input                  2,038      +49.5   0.0     +10.8      466       +13.2       106
output                 7          +89.0   0.0     +58.0      0         +55.6       0
macro pin              996        -9.6    -125.6  +8.0       67        +18.9       0
all                    5,680      -12.3   -157.2  +8.0       534       +13.2       106
=====================  =========  ======  ======  =========  ========  ==========  =========

The same table at 900 MHz had 1,608 endpoints under +160 ps, worst +84.1 ps (``sh_rd_valid``). At 1.0 GHz the
ten worst paths were two tag-pipeline register paths from ``u_core.u_tag_pipe.t_line[3]`` (-12.3 and -11.6
ps, 24 and 26 cells, 916 and 943 ps of cell delay) and eight bank address paths from the fill buffers'
entry registers (-9.6 to -6.7 ps, 27 and 28 cells). The 40 failing endpoints all kept at least 30 ps of hold
in ``func``, so a faster cell on them costs no hold. The input class meets setup (+49.5 ps) but holds most of
the endpoints with little hold at FF (466 under 15 ps): the zero minimum input delay makes them short paths,
and the threshold swap was kept off them by its hold guard. This decided the levers: the bank addresses by the
banks' clock (their paths out of the macros had about 500 ps), the register paths of the tag pipeline and
the remaining bank and fill paths by SLVT, and nothing on the input paths.

Closure
-------

Each step was judged at the tree stage or on global routes before detailed routing; slacks are the flow's,
at 1.0 GHz, on LVT unless said.

=========================================  =========  =====================================================
run (commit)                               stage      result
=========================================  =========  =====================================================
flow at 1.0 GHz, LVT only (``345ee2e``)    synthesis  50,307 cells, 1000 ps missed by 58 ps on its estimate
                                           global     +8.5 ps with ideal clocks
                                           tree       setup +10.5 ps, hold +10.2 ps at FF; worst the bank
                                                      addresses (+16.3 ps), banks one level early (clock
                                                      at 214.6 ps against 267.5 ps at the launching flop)
                                           route      -18.9 ps on the first global route; stopped on 2
                                                      edges over their tracks after repair
banks at register latency (``86570cf``)    tree       setup +33.3 ps, hold +9.0 ps
threshold swap at the tree and route       tree       146 cells swapped, setup +55.7 ps
stages, hold guard 60 ps (``e06fdde``)     route      +48.3 ps on global routes, 33 more cells, +57.2 ps;
                                                      stopped on 2 edges over their tracks (capacity 5,
                                                      usage 6)
overflow count rounds the tracks up        route      0 markers, 0 antennas; setup +58.5 ps, hold +9.4 ps
(``e06fdde``)                                         on the extracted routes, 179 SLVT cells
                                           eco        setup +64.8 ps, hold +8.3 ps, 2,340 hold cells
SLVT fillers (``494a2c0``)                 final      setup +64.7 ps, hold +9.4 ps; sign-off at 1.0 GHz:
                                                      setup +66.3 ps, hold +8.2 ps, power 57.10 mW, IR on
                                                      VSS 3.13%: the only failed check
macro clock buffers off the rail ends      final      setup +59.3 ps, hold +10.0 ps, 182 SLVT cells;
(``1c0c3c4``)                                         sign-off at 1.0 GHz (``--only power,ir``): power
                                                      57.11 mW, IR 2.57% on VSS and 2.06% on VDD
=========================================  =========  =====================================================

The route stage counted an edge as over its tracks when its usage passed the capacity over 0.85. The report
floors the capacity less the 15% reserve to whole tracks, so a capacity of 5 comes from 6 or 7 tracks, and 6
wires fit; the count now rounds the tracks up. A whole global route of the repaired design, tried once
before that, left the same two edges.

The threshold voltage rule
--------------------------

The rule is the specification's (section Threshold voltage): after setup repair and before hold repair, at
the tree stage and on global routes, an endpoint under its aim at SS (60 ps, or 80 ps where its hold at FF is
under 15 ps) gets the LVT cell with the largest delay on its worst path swapped to its SLVT twin, one cell a
round, never a register, clock, hold, delay, spare, tie or physical cell, nor a cell whose output carries an
FF hold path under 25 ps. Later setup repair runs with ``-skip_vt_swap``; SLVT is dont_use for every other
command.

On the release layout the swap took 140 cells at the tree stage (14 rounds; 4 cells passed over under the
hold guard) and 42 on global routes (11 rounds): 182 of 60,004 standard cells, 0.30% (``make check-slvt``),
against the 25% limit and the swap's own 15% stop. By the endpoint that asked: bank inputs 83, tag pipeline 40,
fill buffers 35, the rest 24. By master: BUF 29, AO332 28, OR3 17, OR5 15, OR4 11, AND4 10, 72 of other
kinds. Two endpoints stayed under their aim without a candidate: ``u_wr_queue.ready`` from ``sh_wr_valid``
(+63.7 ps against its hold aim of 80 ps at the tree stage; three cells already SLVT, four guarded for hold)
and ``sh_rd_ready`` from the core reset (+59.5 ps against 60 ps on global routes; all four cells SLVT).
The hold aim was applied to one endpoint only, since nearly every endpoint under 80 ps kept more than 15 ps
of hold at FF.

checks/vt_rule.tcl replays a swap report on its layout and fails on a swap that the rule forbids;
``tests/vt_swap_bad.sh`` refused ten bad reports (a clock buffer, a register, a hold cell, a delay cell, a
spare, a cell on a 9.1 ps hold path, a non-twin, a bad line, a count mismatch and a missing section) on the
2.0 routed layout. It has no make target, and it was not run on the release layout's own swap reports.

Worst paths, before and after
-----------------------------

``make endpoint-classes`` on the release layout's final netlist and sign-off extraction:

=====================  =========  ======  ===  =========  ========  ==========  =========
class                  endpoints  worst   TNS  hold FF    func      hold FF     shift
                                  setup        func       < 15 ps   shift       < 15 ps
=====================  =========  ======  ===  =========  ========  ==========  =========
register to register   923        +78.7   0.0  +21.3      0         +23.9       0
input                  2,164      +72.2   0.0  +11.2      411       +13.0       124
output                 3          +95.4   0.0  +59.9      0         +58.1       0
macro pin              254        +68.3   0.0  +10.1      13        +10.4       1
all                    3,344      +68.3   0.0  +10.1      424       +10.4       125
=====================  =========  ======  ===  =========  ========  ==========  =========

The worst paths are now the bank addresses of ``u_core.u_banks.g_bank[3].g_slice[3]`` from
``u_core.u_fill.g_buffer[0].entry[3]`` (+68.3 and +69.0 ps, 26 cells), then ``sh_rd_valid`` into its queue's
ready register (+72.2 ps, 7 cells) and ``sh_wr_valid`` (+78.6 ps); the tag pipeline's worst register path
reads +78.7 ps (25 cells, 853 ps of cell delay against 916 ps before).

Hold cells
----------

``make hold-report`` on the release layout: 2,490 hold cells (1,352 HB1, 604 HB2, 424 HB3, 108 HB4 and 2
BUFx2), 4.1% of the standard cells and 1.8% of their area, against 2,005 in release 2.0. By class: scan 83
(2.0: 111), macro 1,205 (676), register 1,519 (1,407), 317 of them in more than one class (189). The macro
class grew with the banks at register latency: 1,125 cells reach the banks' ``wd_in``, whose write data from
registers now meet a macro clock as late as the registers'.

Power and IR drop
-----------------

The 1.0 GHz configuration's power check runs the workload at 1.0 ns at TT and its IR check takes that power
with the locked macro power for IR (1.78 mW for each ``fakeram_256x64``, 1.0 mW for each register file).
``make power-by-vt`` splits the cells' power of a run by threshold voltage (the macros' own draw, 36.95 mW at
1.0 GHz and 33.20 mW at 900 MHz, is not in that table):

===========================  ========  ===========  ===========  ============  ==========
run                          total     cells        leakage      of it SLVT    SLVT cells
                             (mW)      (mW)         (uW)         (uW)          and fillers
===========================  ========  ===========  ===========  ============  ==========
release 2.0, 900 MHz         51.39     18.59        80.00        0             0
release 3.0, 1.0 GHz         57.11     20.63        82.32        2.42          204
release 3.0, 900 MHz         51.39     18.59        82.32        2.42          204
===========================  ========  ===========  ===========  ============  ==========

The 182 SLVT cells leak 2.42 uW, about 13 nW each, against 1.3 nW for an LVT standard cell on average
(79.90 uW over 59,822); that is 0.004% of the power at 1.0 GHz. At 900 MHz the release layout draws what
release 2.0 drew (51.39 mW); the static drop there is 1.85% on VDD and 2.31% on VSS.

The first layout at 1.0 GHz (``494a2c0``) failed IR on VSS: 21.89 mV, 3.13%. The map of that run
(``make ir-map``, each character the worst drop in a bin of 8.0 by 10.0 um) put the worst point on a single
cell, ``macro_clock_6_buffer``, the BUFx16f that clocks a tag macro, legalized on the first site beside the
macro at the start of its row, where the M1 and M2 rails reach the grid's M5 straps from one side only. The
worst point away from the macro clock buffers read 17.4 mV. The buffers now stand 6.5 um into the rows from
the macro's pin edge, with M5 straps of both nets on each side (``1c0c3c4``); no strap was added, and the grid
keeps 20.4% of the M6 tracks and 22.5% of the M7 tracks. Before::

    VSS: worst drop 21.89 mV (3.13% of 0.7 V) over 160756 instances; worst bin of 8.0 x 10.0 um per character, '@' at 22.0 mV and above, blank where no instance lies
      -=+******+++**####**+++++*++==-:  y 149.8
      -=+******++**######*++*****++=-:  y 139.9
        ++    #* *@@###%# ++    #+ ---  y 129.9
        ++    **  ######  **    ++ ---  y 119.9
       =++* * *** ##**** ****  *+++===  y 109.9
        ++    ** *%%****  **    == ===  y  99.9
        **    ##  ##**+*  ##    *+ ===  y  89.9
        ++    **  ##****  **    ++ ===  y  79.9
       =+** * **+************  **++==-  y  69.9
        +*    ** ******** ++    ** ---  y  59.9
       =+++* ***++++++***+++** +*++=--  y  50.0
       #++++ **++++++++++#*+++ *+++=--  y  40.0
      +=====++++++++++++*++++++======-  y  30.0
      =======+++++++===+++*++++======-  y  20.0
      =====-==+++++++==+++++++==-====-  y  10.0
      ===+====+++++====+***++======---  y   0.0
       21.89 mV at macro_clock_6_buffer (103.68, 136.08)
       21.89 mV at FILLER_495_1879 (103.65, 136.08)
       21.85 mV at PHY_EDGE_ROW_496_6_Left_2332 (103.03, 136.08)

After, on the release layout (the whole run of ``crummock_cc_1g``)::

    VSS: worst drop 18.00 mV (2.57% of 0.7 V) over 160780 instances; worst bin of 8.0 x 10.0 um per character, '@' at 22.0 mV and above, blank where no instance lies
      -=+******+++**####**+++++*++==-:  y 149.8
      -=+******++**######*++*****++=-:  y 139.9
        +*    ** *####%## ++    *+ ---  y 129.9
        ++    **  ######  **    ++ ---  y 119.9
       =++* * *** ##**** ****  *+++===  y 109.9
        ++    ** **#****  **    == ===  y  99.9
        **    ##  #***+*  *#    ++ ===  y  89.9
        ++    **  ##****  **    ++ ===  y  79.9
       =+** * **+************  **++==-  y  69.9
        +*    ** ******** ++    ** ---  y  59.9
       =+++* ***++++++***+++** +*++=--  y  50.0
       +++++ **+++++++++++++++ **++=--  y  40.0
      +=====++++++++++++*++++++======-  y  30.0
      =======+++++++===+++*+++=======-  y  20.0
      =====-==+++++++==+++++++==-====-  y  10.0
      ===+====+++++====+***++======---  y   0.0
       18.00 mV at macro_clock_5_buffer (132.41, 136.08)
       17.84 mV at u_core.u_fill.entry_bank\[7\]\[0\]$_DFFE_PP_ (132.60, 136.08)
       17.67 mV at FILLER_496_2401 (131.87, 136.08)

The worst VSS point is again a macro clock buffer, ``macro_clock_5_buffer``, now at 18.00 mV. VDD read
18.02 mV (2.57%) before and 14.42 mV (2.06%) after. The review of the plan expected about 2.9% on
VSS at 1.0 GHz, and the first layout's 3.13% came from the one buffer.

ECO drill
---------

The drill of releases 1.2 and 2.0 was repeated on the release layout (final DEF SHA-256 ``012c8878...``): PARAM
bits 23:20 read as revision 1 (``tests/eco/param_revision.patch``, applied to a scratch copy only). The
changed copy's synthesis has 50,343 cells. The fan-in cones of ``ahb_hrdata[20]`` and ``ahb_hrdata[14]``
(``flow/netlist_cone.py``) asked again for one AO22, with the read strobe ``net1224`` and the PARAM decode
``_047892_`` on one side and the old AND3 output ``net5586`` on the other (``tests/eco/param_revision.eco``
now names this layout's nets). ``make metal-eco ECO=tests/eco/param_revision.eco THREADS=4`` gave::

    metal eco: line 6 takes spare_g22_ao22_0 (AO22x1_ASAP7_75t_L), 46.2 um from its connections
    metal eco: 5 nets routed again: _047892_, eco_param_revision, net1224, net5586, spare_g22_low_1
    metal eco: 0 markers left by the router, 0 antenna violations
    metal eco: 160780 cells kept their masters and places
    PASS base_layers: 17 base layers equal (14224621 shapes), 160780 placed instances and 156 masters
    equal, 160780 components equal, pins, special nets, vias, rows, tracks, blockages equal; routing
    shapes 7062267 before, 7062331 after, masks changed M2, M3, M4, M5, V1, V2, V3, V4 (363 s)

The base layers are 17 where 2.0 had 16: the SLVT implant (layer 97/0, 206 shapes) is the new one. Eight of
the 13 routing masks change:

======  =============  =============  =====  =======
mask    shapes before  shapes after   added  removed
======  =============  =============  =====  =======
M2      901,184        901,199        57     60
M3      671,649        671,666        38     18
M4      315,357        315,366        12     5
M5      185,646        185,652        6      0
V1      2,850,665      2,850,666      23     22
V2      376,129        376,138        20     11
V3      176,196        176,198        5      3
V4      85,900         85,904         4      0
======  =============  =============  =====  =======

M1, M6, M7, V5 and V6 are unchanged. The flow's timing kept its values in every scene (setup +59.3 ps and
hold +10.0 ps at 1.0 GHz). The whole ``make metal-eco`` took 7 minutes 38 seconds with 4 threads. The
equivalence tool proved the ECO netlist equal to the changed RTL's synthesis (EQUIVALENT in 42 s, 713 outputs
and 3,373 points) and gave NOT-EQUIVALENT at ``ahb_hrdata[20]`` for the unchanged routed netlist. The sign-off
command, ``--only timing,drc,lvs,rtl,frozen`` with its own ``--out`` and 4 jobs, on a scratch copy of the
1.0 GHz configuration that points at the changed RTL, bench and specification, their synthesis and the ECO's
DEF and GDS, and freezes the base layers, pins and outline of the routed start, passed all 12 checks in 38
minutes:

===========  ================================================================================
check        result on the drill's layout, 1.0 GHz
===========  ================================================================================
frozen       0 changes to the base layers, pins and outline: cells added, removed, resized
             and moved 0, nets routed again 8
rtl          713 of 713 outputs proved equal to the changed RTL, 204 of 39,835 compare points
             on random cycles with no difference
slack        36 of 36 passed, setup +68.3 ps at SS and hold +8.0 ps at FF in func and shift,
             as on the release layout
lvs, drc     7 of 7 and 3 of 3 passed, 0 violations in the 84 windows drawn
others       parasitics, corners, electrical, clocks, constrained, sdc and exceptions passed
===========  ================================================================================

The frozen check counts 8 nets where the stage names 5: the detailed router also moved short pieces of three
neighbouring nets near (247.9, 84.9) um (``_047881_``, ``_048588_``, ``u_regs.u_core_ready_sync._01_``), which
the stage's line leaves out. The DRC windows, read with the reading of release 1.3's change (scratch copy of
its script), hold none of the change: 0 of 90 new wire points of the 8 changed nets lie in the 84 windows,
and the new AO22 is 22.6 um from the nearest. So the kit's deck checked none of it; the router's rule check,
the LVS trace and the base-layer check saw the new wires. The drill's patch changed only the start-up PARAM
check of the bench, and the changed bench failed 1 of 12 runs on the changed RTL (``+test=hits``: PARAM
changed to 0014402b after a write), since two later checks still expected the old value; with those updated,
as the patch now is, it passed 12 of 12. Not run in the drill: the routing, antenna, goals, equiv,
structure, crossings and gatesim checks, the changed bench on the ECO netlist, and views of the changed
layout.

What failed first
-----------------

* The flow at 1.0 GHz on LVT stopped at the route stage on two edges over their tracks after repair, and
  again with the threshold swap. The count was wrong by rounding (section Closure); no edge was over its
  tracks.
* The fill stage stopped with DPL-0050, no fillers for the SLVT implant, once the swap had placed SLVT
  cells. SLVT fillers are now given.
* The first whole run of the 1.0 GHz configuration on the first full layout (``494a2c0``) passed 28 checks
  and failed IR on VSS (3.13%), at one macro clock buffer (section Power and IR drop). Its figures were
  written to ``runs/signoff.csv`` by ``--record`` and not kept.
* The view and hand-off work on the 2.0 layout copy rebuilt part of that copy's flow once by a make call
  that did not stop at the copied final database; the copy was restored from the 2.0 files and the hand-off
  runs were made on it afterwards. No committed file came from the rebuilt part.

Whole runs
----------

Both configurations ran whole with ``--record`` on the release layout, one after the other, with 8 jobs:
``crummock_cc_1g`` from 15:31 to 16:07 (started on ``86d333e``, the specification's edits of ``dd6100d`` not
yet committed) and ``crummock_cc`` from 16:07 to 16:46 (started on ``6e9b00d``, with the configurations of
``86d333e``). Each ended SIGNOFF PASS with 29 checks passed and wrote 26 figures to ``runs/signoff.csv``
(``0fc7bd9`` and ``f3a1a77``); frozen, antenna, rebuilt and levels had nothing to judge.

=======================================  ==============  ==============
figure                                   900 MHz         1.0 GHz
=======================================  ==============  ==============
setup at SS, ``func``                    +108.3 ps       +68.3 ps
setup at SS, ``shift``                   +4,261.2 ps     +4,261.2 ps
hold at FF, ``func`` and ``shift``       +8.0, +8.0 ps   +8.0, +8.0 ps
power at TT                              51.39 mW        57.11 mW
static IR drop, VDD and VSS              1.85%, 2.31%    2.06%, 2.57%
hit latency, miss-stream throughput      6, 0.25         6, 0.25
goals                                    7 of 7          7 of 7
=======================================  ==============  ==============

Both read 95.32 pF of wire capacitance, 50,283 cells after synthesis, a standard-cell area of 9,351.5 um2
and a die of 40,878.1 um2. The 900 MHz run took the same layout that the 1.0 GHz run recorded; its setup is
40 ps better, as the period is 111 ps longer and the budgets grow with it.

Own checks
----------

``make check-own`` on the release layout passed 9 of 9: scan shift through every chain, the four-state run,
the SLVT share (0.30%), the grid share (M6 20.4%, M7 22.5%), no shape above M7 in the GDS, the macro views,
the ``rst_n`` window (120.3 ps at SS, 70.2 ps at FF, timed at 1000 ps), the reset-pulse test on the routed
netlist at 1.111 and 1.000 ns (19 of 19 each) and the grade check of the constraints at both periods.
``make vt-rule-bad`` passed on the release layout (10 bad reports refused, 2 good ones passed). CI passed on a
clean clone of ``86d333e`` in 17 min 31 s, with two sign-off runs and the drill on the machine beside it.

Not run
-------

* CI alone on the machine.
* The threshold swap's rule check on the swap reports of the release layout's own tree and route stages
  (it ran on a swap of the routed layout, above).
* A timing run at any period between the grades, or of the 2.0 layout with SLVT alone.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on a clean clone of ``7c7c46a`` into an empty build
folder, from 16:51 to 18:47 (1 h 56 min). It built the kit and the flow to the GDS and the views, whose final
DEF has the SHA-256 of the whole runs' (``012c8878fbdc85f8...``), and then:

=======================  ===================================================================
part                     result
=======================  ===================================================================
``crummock_cc``          SIGNOFF PASS, 30 checks passed, record 28 of 28, goals 7 of 7;
(900 MHz)                setup +108.3 ps at SS, hold +8.0 ps at FF in func and shift
``crummock_cc_1g``       SIGNOFF PASS, 30 checks passed, record 28 of 28, goals 7 of 7;
(1.0 GHz)                setup +68.3 ps at SS, hold +8.0 ps at FF in func and shift
own checks               9 of 9 passed (scan, four-state, SLVT share, grid share, GDS layers,
                         macro views, ``rst_n`` window, reset pulse on the routed netlist at
                         both periods, grade check of the constraints)
hand-off                 passed for both grades: ``clk`` setup +106.4 ps (run +108.3 ps) and
                         +68.3 ps (+68.3 ps), hold +8.0 ps (+8.0 ps) at both; ``hclk`` within
                         2.7 ps
=======================  ===================================================================

Frozen, antenna, rebuilt and levels had nothing to judge in either run. The figures of both runs equal the
whole runs' with ``--record``.
