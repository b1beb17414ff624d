Release 2.0: the all-layer build
================================

Release 2.0 rebuilds every layer with the reset-pulse fix of release 1.3 in the RTL, and signs off with the
kit's seven-layer extraction rules. Releases 1.0 to 1.3 were extracted by the sign-off command with the
platform's rules for ten routing layers, which read the seven-layer layout about 5% low (run record
*Extraction gap*).

Seven-layer rules on releases 1.2 and 1.3
-----------------------------------------

The configuration gives each locked corner (SS, TT, FF) a second entry whose ``rcx`` names the kit's
seven-layer rules (``build/kit/rcx_patterns.rules``). Before the RTL was changed, the timing group of the
sign-off command (``--only timing``, each in its own ``--out``) ran with those entries on the release run's
build of 1.3 (commit ``5b1290a``, the configurations of ``3aa0c59`` with the new entries): the base
configuration on the 1.2 layout and the change's configuration on the 1.3 layout. Both passed every check of
the group, each in about 41 minutes with 4 jobs. The corners check noted that each corner takes the
project's own rules as given. The change's run on the 1.3 layout ended::

    PASS  corners      14 of 14 items passed, 696 s
    PASS  slack        36 of 36 items passed, 698 s
    PASS  exceptions   3 of 3 items passed, 2482 s
    PASS  constrained  19 of 19 items passed, 2483 s
    PASS  clocks       16 of 16 items passed, 2483 s
    PASS  sdc          21 of 21 items passed, 2485 s
    figures: period_ns=1.111 setup_slack_ns=0.069665 hold_slack_ns=0.008799 timed_endpoints=54085 ...
    SIGNOFF PARTIAL crummock_cc_eco (not signed off): 8 passed; not run: lock, design, bench, ...

The extraction follows ``rcx``. On the 1.2 layout the wire capacitance rose from 90.680 pF to 95.445 pF, the
figure that OpenROAD gave with the seven-layer file in the extraction study, and SS and FF read the same
file.

=============================  =================  =================  =================  =================
figure                         1.2, ten-layer     1.2, seven-layer   1.3, ten-layer     1.3, seven-layer
                               (release run)                         (release run)
=============================  =================  =================  =================  =================
wire capacitance               90.680 pF          95.445 pF          90.757 pF          95.528 pF
setup at SS, func              +74.2 ps           +71.4 ps           +73.9 ps           +69.7 ps
hold at FF, func               +7.7 ps            +8.8 ps            +7.7 ps            +8.8 ps
hold at FF, shift              +7.7 ps            +8.8 ps            +7.7 ps            +8.8 ps
setup at FF, func              +202.9 ps          +202.5 ps          +203.4 ps          +202.5 ps
=============================  =================  =================  =================  =================

Both releases hold their sign-off and their margins (setup at least +50 ps, hold at least +7 ps) on the
seven-layer rules. The worst setup path stays the same (``sh_rd_valid`` into ``u_rd_queue.ready``, an input
path). Over all 27,046 endpoints of 1.3, setup at SS moved by -2.0 ps at the median, -13.7 ps at most and
+2.9 ps at best. Hold improved at the median (+0.3 ps at FF), since the added capacitance slows the short
paths, and lost at most 0.4 ps.

Of the 300 endpoints with the least setup slack on the seven-layer rules, those that moved most were in the
fill engine and the tag pipeline of 1.3::

    u_core.u_fill.g_buffer[1].u_data_gate.u_icg/ENA   +133.6 -> +122.5 ps  (-11.1)
    u_core.u_fill.candidate_line[20]$_DFFE_PP_/D      +121.4 -> +110.5 ps  (-11.0)
    u_core.u_fill.candidate_line[23]$_DFFE_PP_/D      +136.5 -> +125.7 ps  (-10.8)
    u_core.u_fill.candidate_line[17]$_DFFE_PP_/D      +122.6 -> +112.1 ps  (-10.4)
    u_core.u_tag_pipe.d_new_word[77]$_DFF_P_/D         +123.8 -> +114.1 ps   (-9.7)

The hold endpoints that moved most lost 0.2 ps (``u_core.u_write_back.axi_wdata[115]`` at its scan input,
``u_regs.phase_addr[6]``). The figures are the sign-off command's endpoint slacks (``timing/MODE/CORNER/
sta.tsv``) of the two runs, compared endpoint by endpoint with those of the 1.3 release run.

ECO drill
---------

The drill of release 1.2 was repeated on the routed build of 2.0 from the whole run's layout: PARAM bits
23:20 read as revision 1 (``tests/eco/param_revision.patch``, applied to a scratch copy only). The fan-in
cones of ``ahb_hrdata[20]`` and ``ahb_hrdata[14]`` in the changed RTL's synthesis and the routed netlist
(``flow/netlist_cone.py``) asked again for one AO22, with the read strobe ``net1268`` and the PARAM decode
``_038140_`` on one side and the old bit ``net6120`` on the other (``tests/eco/param_revision.eco``, whose
net names are those of this layout). ``make metal-eco ECO=tests/eco/param_revision.eco THREADS=4`` gave::

    metal eco: line 5 takes spare_g22_ao22_0 (AO22x1_ASAP7_75t_L), 44.3 um from its connections
    metal eco: 5 nets routed again: _038140_, eco_param_revision, net1268, net6120, spare_g22_low_1
    metal eco: 0 markers left by the router, 0 antenna violations
    metal eco: 161603 cells kept their masters and places
    PASS base_layers: 16 base layers equal (14236947 shapes), 161603 placed instances and 112 masters
    equal, 161603 components equal, pins, special nets, vias, rows, tracks, blockages equal; routing
    shapes 7000864 before, 7000936 after, masks changed M2, M3, M4, M5, V1, V2, V3, V4 (376 s)

The stage took 24.5 s, and with the GDS and the base-layer check 7 minutes 55 seconds. Eight of the 13
routing masks change:

======  =============  =============  =====  =======
mask    shapes before  shapes after   added  removed
======  =============  =============  =====  =======
M2      895,278        895,284        96     104
M3      663,387        663,416        92     74
M4      300,792        300,807        23     10
M5      171,715        171,717        5      3
V1      2,850,037      2,850,038      33     32
V2      373,076        373,084        45     37
V3      173,461        173,470        14     5
V4      79,568         79,569         3      2
======  =============  =============  =====  =======

M1, M6, M7, V5 and V6 are unchanged. The flow's timing kept its values in every scene. The equivalence tool
proved the ECO netlist equal to the changed RTL's synthesis (EQUIVALENT in 45 s, 713 outputs and 3,373
points compared), and gave NOT-EQUIVALENT at ``ahb_hrdata[20]`` for the unchanged routed netlist. The
sign-off command, ``--only timing,drc,lvs,rtl,frozen`` with its own ``--out``, on a scratch configuration
that points at the changed RTL, its synthesis and the ECO's DEF and GDS and freezes the base layers, pins
and outline of the routed start, passed all 12 checks in 61 minutes with 4 jobs:

===========  ================================================================================
check        result on the drill's layout
===========  ================================================================================
frozen       0 changes to the base layers, pins and outline: cells added, removed, resized
             and moved 0, nets routed again 5
rtl          713 of 713 outputs proved equal to the changed RTL, 301 of 39,835 compare points
             on random cycles with no difference
slack        36 of 36 passed, setup +84.1 ps at SS and hold +8.0 ps at FF in func and shift,
             as on the 2.0 layout
lvs, drc     7 of 7 and 3 of 3 passed, 0 violations in the 84 windows drawn
others       parasitics, corners, electrical, clocks, constrained, sdc and exceptions passed
===========  ================================================================================

Whether the DRC windows hold the new AO22 (near x 245.6, y 96.7 um) was not worked out; the router's rule
check and the routing check saw the new wires. The changed testbench was not run, and the goals check was not
part of the run, though its three margins were met.

RTL change
----------

The released 1.3 patch was taken into ``rtl/``, the interface (section Reset), the specification (section
Resets) and the constraints' comment, with the same behaviour, the 1.5 ns minimum pulse and the window bound of
0.389 ns. The reason for changing the RTL after freeze is finding 24 and the reset-pulse test failing on
release 1.2 (16 of 19 runs). The 1.3 patch had one pair of port reset flops, and the 1.3 layout used one pair
for each port group, since one pair would lie about 150 um from one edge and miss the shader port's budget.
The count is now decided in the RTL: ``axi_port_rst_stage1`` and ``axi_port_rst_stage2`` gate the three AXI
valid outputs, ``ret_port_rst_stage1`` and ``ret_port_rst_stage2`` gate ``sh_ret_valid``. Synthesis keeps every
register by name, so the pairs stay apart, and they are scan flops on the chains like the rest (12,256 scan
flops in 8 chains of 1,741, 1,742, 1,742, 1,741, 1,742, 1,742, 1,742 and 64; 12,252 in release 1.2). A chain
may not end on a first port reset flop, as on a synchronizer's first stage.

The crossing from ``rst_n`` into each first flop is listed in the base configuration with scheme other and
the specification's reason. The specification restates the resolution argument for scan capture and shift:
the flops are not bypassed by ``scan_mode``, shift holds ``rst_n`` at 1 by case analysis, and in capture the
tester changes ``rst_n`` only between capture edges.

``make reset-pulse`` passes 19 of 19 runs on the RTL, and ``make reset-pulse-bad`` sees 16 runs of a copy that
gates ``axi_arvalid`` by the second flop alone fail on the valid rule.

Floorplan of the port reset flops
---------------------------------

No region holds the flops. The placer put each pair beside its ports, and the window check times them on the
final layout:

============================  ==================  ======================================
flop                          place (um)          nearest pins
============================  ==================  ======================================
``axi_port_rst_stage1/2``     (103.8, 22.7)       ``axi_arvalid`` (123.2, 0), ``axi_awvalid`` and
                                                  ``axi_wvalid`` (140.9, 0), south edge
``ret_port_rst_stage1/2``     (112.5, 156.3)      ``sh_ret_valid`` (115.7, 159.8), north edge
``u_core_rst.stage1``         (128.6, 95.3)       ``rst_n`` (255.7, 74.5), east edge
============================  ==================  ======================================

At SS in func the valid outputs have setup slack of +206.7 ps (``sh_ret_valid``), +314.0 ps (``axi_awvalid``),
+352.2 ps (``axi_wvalid``) and +377.3 ps (``axi_arvalid``, whose worst path starts at
``axi_port_rst_stage1``), all above the target of +50 ps. ``make reset-window`` reads the window over the
three flops that sample ``rst_n`` as 183.1 ps at SS and 97.8 ps at FF, against the bound of 389 ps (207.6 and
123.0 ps in release 1.3).

Figures against release 1.3
---------------------------

The 2.0 figures are the whole run on the seven-layer rules. Release 1.3's are its release run on the
ten-layer rules and, where given, the timing group on the seven-layer rules (above).

================================  ========================  ========================
figure                            1.3                       2.0
================================  ========================  ========================
setup at SS, func                 +73.9 ps (+69.7 ps)       +84.1 ps
hold at FF, func and shift        +7.7 ps (+8.8 ps)         +8.0 ps
wire capacitance                  90.76 pF (95.53 pF)       92.45 pF
wire length                       576,524 um                578,015 um
synthesis cells                   49,864 (patched copy)     50,321
placed standard cells             58,512                    59,731
standard-cell area                9,239.7 um2               9,320.1 um2
hold cells                        1,782                     2,005
workload power at TT              51.34 mW                  51.39 mW
static IR drop, VDD and VSS       2.27%, 2.63%              2.19%, 2.62%
``rst_n`` window, SS and FF       207.6, 123.0 ps           183.1, 97.8 ps
DRC markers not judged            67,512                    68,710
================================  ========================  ========================

Synthesis of the 2.0 RTL gives 457 cells more than that of the 1.3 patch (50,345 against 49,888 in its own
count, area 20,469.8 against 20,439.9 um2). The difference lies in how the logic was mapped (293 more
inverters, 209 more XNOR2 and 244 fewer XOR2, among others), not in the four flops and AND terms alone.

Hold cells and the trim guard
-----------------------------

The clock tree and route stages of this layout inserted more hold cells than those of release 1.2 (3,930 and
1,068, against 3,412 and 279), so the eco stage started its trim from 5,053 cells (3,758 in 1.2). The trim
took out 3,053 and made 801 smaller, which left 2,000, and the last pass on the sign-off extraction added 5
(88 in 1.2, where the ten-layer extraction read hold low). ``make hold-report`` on the final layouts:

============  =====================  =====================
class         1.2 (``3e1ab18``)      2.0
============  =====================  =====================
scan          120                    111
macro         648                    676
register      1,170                  1,407
port          0                      0
in several    156                    189
all           1,782                  2,005
============  =====================  =====================

The growth is in the register class. The guard held: sign-off reads hold +8.0 ps at FF in both modes and
setup +84.1 ps at SS, so the trim's margins (hold + 3 ps, setup 55 ps) left no miss, and the last pass had
only 5 endpoints under 8 ps to mend. Why the tree and route stages inserted more on this layout was not
traced further. In the release run's build the hold cells take 1.5% of the standard-cell area and draw
0.293 mW, 1.6% of the 18.59 mW that the sign-off command's workload power gives the standard cells at TT
(``make hold-report`` with its ``power/instances.tsv``).

Extraction
----------

``make extraction-compare`` on the 2.0 layout compares the flow's extraction (the router, seven-layer rules)
with the sign-off command's, now on the same rules:

=========================  ========  ========  =====
nets                       flow      sign-off  ratio
=========================  ========  ========  =====
all (61,281)               100.046   92.451    1.082
top layer M2               0.344     0.282     1.220
top layer M3               10.765    9.041     1.191
top layer M4               17.630    15.643    1.127
top layer M5               18.510    16.924    1.094
top layer M6               18.197    17.009    1.070
top layer M7               34.599    33.553    1.031
clock nets                 4.173     3.731     1.118
signal, 0 to 5 um          11.722    9.938     1.179
signal, 100 um and more    5.395     5.243     1.029
=========================  ========  ========  =====

The ratio, 1.082, is what the extraction study predicted (about 1.08, highest on M2 and M3 nets), so the
remaining gap is the router's own reading of vias and wires between planes, and the flow's stages before the
last hold pass read it. The flow was not changed for it.

What failed first
-----------------

The first whole run of 2.0 failed the crossings check on the first port reset flops. The base
configuration listed the reset entry, which takes every crossing from ``rst_n``, ahead of the new entry
for the port reset crossing, so the synchronizer's scheme was applied to those flops as well. The entry
now comes first, as in the 1.3 change's configuration (commit ``d332378``), and the whole run with
``--record`` passed.

The first CI run on the prepared release commit (``286bc88``, a fresh clone with an empty build folder)
failed its sign-off checks (lock, design, bench, coverage and mutants): the corners now name the kit's
rules, ``build/kit/rcx_patterns.rules``, and every check of the run reads the corners, but nothing had
built the kit yet. The other CI targets passed. The sign-off checks of CI now wait for the kit (commit
``8abbd71``), and the release run that had started on ``286bc88`` was stopped and started again on
``8abbd71``.

Metastability
-------------

The flops that sample ``rst_n`` (``u_core_rst.stage1``, ``axi_port_rst_stage1`` and
``ret_port_rst_stage1``) can disagree, or go metastable, when ``rst_n`` changes inside the window that
``make reset-window`` times. That this does no harm rests on the argument of the specification (section
Resets), not on a run: the reset-pulse test runs without delays, so no pulse inside the window is
simulated, and no check here models metastability. What runs is the window's width on the sign-off
extraction and the test of every pulse length in whole edges, on the RTL and on the routed netlist.

Own checks and their bad inputs
-------------------------------

The flow was run again on ``2ba65d3`` into an empty build folder and gave the final DEF of the whole run
(the same SHA-256, ``6d7285d4...``). On that build:

* ``make reset-pulse-netlist``: 19 of 19 runs pass on the routed netlist (no valid output at an edge where it
  must be 0, no transfer across the reset, the traffic after it correct and complete).
* ``make reset-window``: the window is 183.1 ps at SS and 97.8 ps at FF over the three flops, within
  389 ps. At SS ``rst_n`` must hold from -116.5 to +8.5 ps about the edge at ``ret_port_rst_stage1``, from
  -94.1 to +27.8 ps at ``u_core_rst.stage1`` and from -35.6 to +66.6 ps at ``axi_port_rst_stage1``.
* ``make reset-window-bad``: the copy without the four port reset flops was refused (1 flop samples
  ``rst_n`` at the slow corner, 3 expected).
* ``make check-scan-bad``: with ``spare_g00_flop_0`` clocked from a leaf net and driving a spare inverter,
  the scan check failed and named it as a functional flop on no scan chain.
* ``make floorplan-check``: 9 checks passed, every one of the 12,256 registers lies within 28.3 um of a spare
  group (30 um allowed; ``u_core.u_tag_pipe.d_writeback_tags[34]`` is the farthest, 27.8 um in 1.2), and
  the 17 bad inputs of its own test were all caught, the spare flop put to use among them.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on a clean clone of ``8abbd71`` into an empty build
folder, in 84 minutes 32 seconds, and gave a final DEF with the SHA-256 of the whole run's. The sign-off run
ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 172 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS crummock_cc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check listed the three margins of the base configuration: ``setup_slack_func_SS_ns`` 0.084079
(at least 0.05), ``hold_slack_func_FF_ns`` 0.008027 and ``hold_slack_shift_FF_ns`` 0.008027 (at least
0.007). Every figure of the record matched the whole run's. The project's own checks passed 8 of 8
(``check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers
check-macro-views reset-window reset-pulse-netlist``): scan shift through 8 chains and 12,256 flops in
7,226 cycles, the ``rst_n`` window 183.1 ps at SS and 97.8 ps at FF, the reset-pulse test 19 of 19 on the
routed netlist, SLVT 0 of 59,731 cells, grid M6 20.4% and M7 22.5%, no shape above M7. The hand-off
read-back passed: the abstract loads and all 1,467 signal pins are routed to from the parent's edge, the
models give ``clk`` to output 314.6 to 471.6 ps slow and 190.1 to 273.7 ps fast, and the hand-off SPEF
times ``clk`` at +84.8 ps setup and +8.0 ps hold against the run's +84.1 and +8.0 ps, ``hclk`` at +828.7 and
+9.1 ps as the run. On the same build ``make handoff-bad`` saw 21 bad inputs refused, and ``make
spare-report`` gave 768 spare cells, 84.7 um2 (0.91% of 9,320.1 um2) and 0.671 uW of leakage at TT.

CI on a clean clone of ``8abbd71`` with an empty ``HOME`` passed in 17 minutes 29 seconds with the machine
to itself, and in 17 minutes 57 seconds while the release run shared it (17 minutes 39 seconds for 1.3).
Its longest parts are the sign-off command's mutants and early checks, about 5 minutes each; the room under
20 minutes is the same as in 1.3, not more.

Worst paths
-----------

``make worst-paths`` on the release run, with the four valid outputs named (``WORST_PATHS_PORTS``), gave
these excerpts (sign-off slacks, ps)::

    setup at SS, func
    +84.1  sh_rd_valid                         -> u_rd_queue.ready$_SDFF_PP0_/D                 6 cells
    +95.1  sh_wr_valid                         -> u_wr_queue.ready$_SDFF_PP0_/D                 7 cells
    +95.3  u_core.u_tag_pipe.t_line[3]         -> u_core.u_tag_pipe.d_new_word[171]$_DFF_P_/D   24 cells
    hold at FF, func and shift
    +8.0   u_core.u_return.m_data[1]           -> g_bank[3].g_slice[0] macro wd_in[1]           4 cells
    +8.7   u_core.u_tag_pipe.d_wdata[43]       -> g_bank[0].g_slice[0] macro wd_in[43]          3 cells
    +9.1   ahb_hsize[0]                        -> u_regs.data_phase$_DFFE_PP_/D (hclk)          3 cells

    port           setup SS, func   from                                    hold FF, func   from
    sh_ret_valid   +206.7           u_core.u_return.sh_ret_valid            +54.3           ret_port_rst_stage2
    axi_awvalid    +314.0           u_core.u_write_back.axi_awvalid         +77.7           axi_port_rst_stage2
    axi_wvalid     +352.2           u_core.u_write_back.axi_wvalid          +78.9           axi_port_rst_stage2
    axi_arvalid    +377.3           axi_port_rst_stage1                     +70.4           u_core.u_fill.axi_arvalid

The worst setup path is an input path from the shader port, as in 1.2 and 1.3. The two worst hold paths
of ``clk`` end on bank write-data pins. The plain timer read the
port paths within 1.1 ps of the run in func mode and within 3.2 ps in shift mode, where it took another
reference register for the budgets.
