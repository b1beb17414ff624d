Reset-pulse fix as a metal-only change
======================================

Release 1.2 let a pulse of ``rst_n`` that is low at one or two rising edges of ``clk`` carry AXI transfers
and shader returns across the reset (*Design review of crummock-cc*, finding 24). Release 1.3 fixes it on
the base layers of release 1.2. The 1.2 sources stay as they are, so ``make`` still rebuilds the 1.2
database. The fix is a patch (``eco/reset_pulse.patch``) that ``make eco-source`` applies to a copy, and
the layout change is a description (``eco/reset_pulse.eco``) that ``make eco-layout`` carries out on the
1.2 routed database with spare cells and wires alone. Its sign-off configuration is
``signoff/crummock_cc_eco.toml``.

Test first
----------

The reset-pulse test was rewritten before the fix was written, from the interface text of the patch, so
that it judges the outcome on any RTL or netlist. It has 19 runs: ``rst_n`` low at one to four edges,
falling at 0.1, 0.3 and 0.6 of a period after an edge, a 0.3 ns pulse between two edges followed by a
pulse of the minimum length, and FLUSH or INVALIDATE around a pulse. Each pulse comes at an edge at which
AR, AW, W, R, B, a shader read, a shader write and a return are all in flight. On the 1.2 RTL 16 of the 19
runs fail (``make reset-pulse-miss``), all six runs of one and two edges with transfers across the reset::

    listed miss: run 1 edge, fall at 0.10: FAIL [assertion, crossed, hang, models, stale, valid]: ...
      edge 2, the first edge after rst_n rose: axi_arvalid=1 axi_awvalid=1 axi_wvalid=1 sh_ret_valid=1
    PASS reset-pulse-miss: the test fails on release 1.2, with transfers across the reset in all 6 runs
      of one or two edges

The patched copy passes all 19 (``make reset-pulse-eco``), and a copy of it that leaves ``axi_arvalid``
unmasked at edges where ``rst_n`` is low fails 16 runs on the valid rule (``make reset-pulse-bad``), which
the L2 model alone would not have flagged (review R4). The patched copy also passes the locked testbench
unchanged, with the RTL's assertions on (``make assertions`` on the copy, 12 of 12) and in the sign-off
command's bench check of the change's configuration (R5).

The fix
-------

The interface (section Reset) and the specification (section Resets) of the patch were written before the
RTL. They replace the three-edge rule with a pulse of at least 1.5 ns, one period and a sampling window of
at most 0.389 ns, name the element that holds the ports at each edge, and give the argument for the first
flop's resolution. The RTL adds two port reset flops in the top level that sample ``rst_n`` beside the
core's synchronizer, and ANDs ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``sh_ret_valid`` with
both. ``sh_rd_ready`` and ``sh_wr_ready`` were already held by ``core_rst`` from edge 3, and the L2 slice
offers no R or B beat after its own reset, so those outputs are unchanged.

The gates were counted against the spare groups before the description was written. The AXI valids leave
by the south edge between x = 95 and 140 um, where groups g42 and g43 stand, and ``sh_ret_valid`` by the
north edge at x = 99 um, beside g03. One pair of flops for both edges would lie about 150 um from one of
them, and a path from the pair to ``sh_ret_valid`` would not meet the shader port's budget, so each port
group gets its own pair. Each group holds two flops, two inverters, two NAND2, two NOR2 and one AO22: an
AND is one AO22 (both pairs of inputs on the same two nets) or a NAND2 with an inverter, and a NOR2 with
its inputs joined serves as the inverter where none is left.

Cones
-----

``flow/netlist_cone.py`` on the patched copy's synthesis (``make eco-synth``, 19 s) and on the 1.2 routed
netlist gave the change. In the synthesis each valid output is an AND2 of its register's inverted ``QN``
and a NOR2 of the two port flops' ``QN`` (a NOR3 for ``sh_ret_valid``). In the routed netlist each valid
output is an output buffer fed by an inverter of its register's ``QN``, and ``rst_n`` reaches the core's
synchronizer through the input buffer ``input4881``::

    axi_arvalid: BUFx2_ASAP7_75t_L output5363.Y (A=net5363)
      net5363: INVx2_ASAP7_75t_L _051119_.Y (A=_011572_)
        _011572_: SDFHx1_ASAP7_75t_L \u_core.u_fill.axi_arvalid$_SDFFE_PP0P_.QN (CLK=clknet_leaf_292_clk, ...)
    sh_ret_valid: BUFx2_ASAP7_75t_L output5944.Y (A=net5944)
      net5944: INVx1_ASAP7_75t_L _087902_.Y (A=_012232_)
    net4881: BUFx2_ASAP7_75t_L input4881.Y (A=rst_n)

So the change moves the input of each output buffer onto an AND of its old net and the group's open term,
and takes ``net4881`` to the new flops.

Layout
------

``make eco-layout`` took 20.5 s for the change and about 2 minutes with the GDS. 17 spare cells were used and
751 are left, among them 92 flops:

=======================  ================================================================================
port group               spare cells
=======================  ================================================================================
``rst_n`` to both        ``spare_g28_buf4_0``, then ``spare_g36_buf4_0`` (AXI) and ``spare_g13_buf4_0``
                         (return)
AXI, flops and open      ``spare_g43_flop_1`` (first), ``spare_g43_inv_0``, ``spare_g43_flop_0``
                         (second), ``spare_g43_nor2_0``
AXI, the three ANDs      ``spare_g42_ao22_0`` (``axi_arvalid``), ``spare_g42_nand2_1`` and
                         ``spare_g42_inv_0`` (``axi_awvalid``), ``spare_g42_nand2_0`` and
                         ``spare_g42_nor2_0`` (``axi_wvalid``)
return                   ``spare_g03_flop_1`` (first), ``spare_g03_inv_0``, ``spare_g03_flop_0``
                         (second), ``spare_g03_nor2_1``, ``spare_g03_ao22_0``
=======================  ================================================================================

The flops are clocked from the nearest leaf nets (``clknet_leaf_321_clk`` and ``clknet_leaf_199_clk``)
and are on no scan chain: a chain stitched through them would change the chain lengths that the test
patterns of the base layers assume, and they sample ``rst_n``, which the tester drives. They are listed
as unscanned here and in the integration notes. 35 nets were routed again without a router marker or an
antenna violation: 17 new nets, the five old nets that gained or lost a pin (``net4881`` and the four valid
nets), 10 tie nets of the groups whose spares were taken, two clock leaf nets, and one neighbour
(``_013337_``) that the router moved. No cell was added, removed, resized or moved (the sign-off command's
frozen figures, and the stage's own comparison of every instance).

What failed first:

* The first sign-off run of the change (description without buffers) passed 29 checks and failed
  electrical: the input buffer drove both new branches of ``rst_n``, and the far flops saw a slew of
  0.3992 ns (``spare_g03_flop_1/D``) and 0.3759 ns (``spare_g43_flop_1/D``) at SS against 0.32 ns. Three
  spare ``BUFx4f`` now drive the branches, and the flow's timer gives at most 91 ps there.
* The change was meant to stay off M6 and M7. The global routes of the touched nets keep to M2 to M5 (the
  description's ``layers`` statement; their guides lie on M1 to M5), but the detailed router took M6 and
  M7 for the long branches of ``rst_n`` and for the AXI nets. With its top layer at M5 it left 1,760
  markers, shorts against the existing M6 and M7 wiring among them, and routing without timing with the
  touched nets first put more wire on M6 and M7. The change therefore uses M6 and M7, and the masks table
  below prices it so.

Masks
-----

The base-layer check (``make eco-base-layers``) found the 16 base layers, the 159,476 placed instances, the
108 masters, the components, pins, supply wiring, vias, rows, tracks and blockages equal, and XORed each
routing mask:

=====  ============  ============  ========  =====================  =====================
mask   shapes, 1.2   shapes, 1.3   changed   added (polygons, um2)  removed (polygons, um2)
=====  ============  ============  ========  =====================  =====================
M1     1,220,104     1,220,120     no        0                      0
M2     884,235       884,338       yes       300, 0.71              195, 0.42
M3     651,332       651,474       yes       229, 0.64              97, 0.53
M4     292,390       292,494       yes       152, 2.77              45, 0.49
M5     161,449       161,539       yes       121, 2.37              39, 0.91
M6     60,791        60,850        yes       70, 6.63               9, 0.64
M7     23,130        23,165        yes       35, 4.91               0
V1     2,847,310     2,847,326     yes       115, 0.04              99, 0.03
V2     368,586       368,645       yes       106, 0.03              47, 0.02
V3     169,674       169,709       yes       54, 0.02               19, 0.01
V4     79,435        79,465        yes       43, 0.02               13, 0.01
V5     68,894        68,911        yes       24, 0.02               7, 0.01
V6     91,344        91,367        yes       23, 0.02               0
=====  ============  ============  ========  =====================  =====================

12 of the 13 routing masks change, M2 to M7 and V1 to V6. M1 does not: its 16 new shapes lie on M1 that was
already there. The table is that of ``make eco-base-layers`` on the layout of the whole run (425 s).

Timing
------

The whole run of the change (``signoff run signoff/crummock_cc_eco.toml --record`` on ``eeac9e6``, 35
minutes) ended SIGNOFF PASS with 30 checks passed. It gave setup +73.9 ps at SS and hold +7.7 ps at FF in
both modes (release 1.2: +74.2 and +7.7 ps). The new paths from the first port flops to the ports have a
setup slack of 162.4 ps (``sh_ret_valid``), 188.7 ps (``axi_wvalid``), 246.3 ps (``axi_awvalid``) and 282.2
ps (``axi_arvalid``) at SS, against 229.8 to 432.0 ps from the valid registers in release 1.2; the
specification takes that slack as spare resolution time only. Hold at FF on the four ports is +68.3 ps or
more. ``make reset-window`` times the
three flops that sample ``rst_n`` on the sign-off parasitics: ``rst_n`` must not change from 14.0 to
221.6 ps after a ``clk`` edge at the pin at SS (207.6 ps) and from 25.9 to 148.9 ps at FF (123.0 ps), within
the interface's 0.389 ns. The core synchronizer's first stage sets most of the window, since ``rst_n``
reaches it sooner than its clock does.

The crossings check found the new crossing and took it from its entry (scheme other, not verified), and
equiv, rtl, gatesim, faults (5 of 5, each planted in the 1.2 sources and carried into the copy) and
mutants passed on the patched copy.

Worst paths
-----------

``make worst-paths`` on the whole run's folder (``WORST_PATHS_SIGNOFF=build/signoff/crummock_cc_eco``),
from its ``sta.tsv`` and path reports. The five worst paths of each group are those of release 1.2, within
0.3 ps of their slacks there. Setup at SS in func mode:

=====  ==============================================  =================================================================  =====  =======  ========  =====
slack  start point                                     end point                                                          clock  arrival  required  cells
=====  ==============================================  =================================================================  =====  =======  ========  =====
+73.9  ``sh_rd_valid``                                 ``u_rd_queue.ready$_SDFF_PP0_/D``                                  clk    1230.5   1304.5    8
+82.1  ``u_core.u_fill.g_buffer[1].entry[4]$_DFF_P_``  ``u_core.u_write_back.job_rows[0][0]$_SDFFE_PP0P_/D``              clk    1229.6   1311.6    28
+83.9  ``u_core.u_fill.g_buffer[1].entry[4]$_DFF_P_``  ``u_core.u_banks.g_bank[0].g_slice[3].u_sram.u_macro/addr_in[1]``  clk    1164.9   1248.8    22
+84.9  ``u_core.u_fill.g_buffer[1].entry[4]$_DFF_P_``  ``u_core.u_write_back.job_rows[0][3]$_SDFFE_PP0P_/D``              clk    1221.2   1306.1    27
+85.4  ``u_core.u_fill.g_buffer[1].entry[4]$_DFF_P_``  ``u_core.u_write_back.job_rows[1][1]$_SDFFE_PP0P_/D``              clk    1223.0   1308.4    27
=====  ==============================================  =================================================================  =====  =======  ========  =====

Hold at FF in func mode (shift mode gives the same five paths and slacks):

=====  ==============================================  ================================================================  =====  =======  ========  =====
slack  start point                                     end point                                                         clock  arrival  required  cells
=====  ==============================================  ================================================================  =====  =======  ========  =====
+7.7   ``u_core.u_return.m_data[240]$_DFF_P_``         ``u_core.u_banks.g_bank[3].g_slice[3].u_sram.u_macro/wd_in[48]``  clk    220.9    213.2     3
+8.4   ``u_core.u_fill.g_buffer[0].data[21]$_DFF_P_``  ``u_core.u_banks.g_bank[3].g_slice[0].u_sram.u_macro/wd_in[21]``  clk    238.3    229.9     4
+8.7   ``u_core.u_tag_pipe.d_wdata[11]$_DFF_P_``       ``u_core.u_banks.g_bank[1].g_slice[0].u_sram.u_macro/wd_in[11]``  clk    228.5    219.8     3
+8.9   ``u_core.u_return.sh_ret_data[172]$_DFF_P_``    ``u_wr_queue.g_slice[2].u_slice.entries[0][10]$_DFFE_PP_/SI``     clk    190.0    181.1     2
+9.0   ``u_core.u_tag_pipe.d_wdata[214]$_DFF_P_``      ``u_core.u_banks.g_bank[1].g_slice[3].u_sram.u_macro/wd_in[22]``  clk    219.5    210.5     3
=====  ==============================================  ================================================================  =====  =======  ========  =====

The changed ports, worst slack of each port's paths, with the plain timer's figure on the run's netlist and
parasitics where the run's path reports do not hold the path (its reference register differs from the run's,
which explains the func differences; the shift differences are not explained, since the plain timer gives
no clock through the gated tree in that mode). Setup at SS now starts at the first port flop; hold at FF
still starts at the valid register, apart from ``sh_ret_valid``, whose hold path now starts at the second
port flop:

================  =====  ========  =======  ================================================  =======  ==========
port              mode   check     slack    start point                                       timer    difference
================  =====  ========  =======  ================================================  =======  ==========
``axi_arvalid``   func   setup SS  +282.2   ``spare_g43_flop_1``                              +284.9   +2.8
``axi_arvalid``   func   hold FF   +69.6    ``u_core.u_fill.axi_arvalid$_SDFFE_PP0P_``        +69.6    +0.0
``axi_arvalid``   shift  setup SS  +4404.6  ``spare_g43_flop_1``                              +4408.7  +4.1
``axi_arvalid``   shift  hold FF   +69.6    ``u_core.u_fill.axi_arvalid$_SDFFE_PP0P_``        +67.7    -1.8
``axi_awvalid``   func   setup SS  +246.3   ``spare_g43_flop_1``                              +249.1   +2.8
``axi_awvalid``   func   hold FF   +114.0   ``u_core.u_write_back.axi_awvalid$_SDFFE_PP0P_``  +114.0   +0.0
``axi_awvalid``   shift  setup SS  +4368.7  ``spare_g43_flop_1``                              +4372.9  +4.1
``axi_awvalid``   shift  hold FF   +114.0   ``u_core.u_write_back.axi_awvalid$_SDFFE_PP0P_``  +112.2   -1.8
``axi_wvalid``    func   setup SS  +188.7   ``spare_g43_flop_1``                              +191.5   +2.8
``axi_wvalid``    func   hold FF   +107.2   ``u_core.u_write_back.axi_wvalid$_SDFFE_PP0P_``   +107.2   +0.0
``axi_wvalid``    shift  setup SS  +4311.1  ``spare_g43_flop_1``                              +4315.3  +4.1
``axi_wvalid``    shift  hold FF   +107.2   ``u_core.u_write_back.axi_wvalid$_SDFFE_PP0P_``   +105.4   -1.8
``sh_ret_valid``  func   setup SS  +162.4   ``spare_g03_flop_1``                              +165.2   +2.8
``sh_ret_valid``  func   hold FF   +68.3    ``spare_g03_flop_0``                              +68.3    +0.0
``sh_ret_valid``  shift  setup SS  +4506.8  ``spare_g03_flop_1``                              +4510.9  +4.1
``sh_ret_valid``  shift  hold FF   +68.3    ``spare_g03_flop_0``                              +66.5    -1.8
================  =====  ========  =======  ================================================  =======  ==========

The setup path to ``axi_arvalid`` as the plain timer gives it (SS, func)::

    point                       incr  arrival
    spare_g43_flop_1/CLK         0.0    266.8 ^
    spare_g43_flop_1/QN         68.3    335.1 v
    spare_g43_nor2_0/Y         105.2    440.3 ^
    spare_g42_ao22_0/Y          68.5    508.8 ^
    output5363/Y                54.4    563.3 ^
    axi_arvalid                  1.4    564.7 ^
    required                            849.6
    slack                              +284.9

Hand-off
--------

``make eco-handoff`` builds the views of the changed layout with the sign-off command's extraction
(``--only parasitics`` of the change's configuration) in place of the flow's, as run record *Extraction gap*
advises, and reads them back with the parasitics held to sign-off within 5 ps in both directions. On the
layout of the whole run it passed (main checkout, after the whole run): clk to output 315.0 to 594.4 ps slow
and 188.9 to 324.7 ps fast, setup +73.9 ps and hold +7.7 ps for ``clk`` with the hand-off parasitics,
difference to sign-off 0.0 ps, and 92 idle spare flops exempt by their connections. Release 1.2's hand-off,
with the flow's parasitics, fails the two-sided rule on ``clk`` setup by 5.8 ps and is judged one-sided, as
it was released.

DRC windows
-----------

The sign-off command's DRC ran on 84 of the die's 416 windows (its note), each a clip of about 11 um.
``make eco-drc-windows`` reads the clips that it wrote and the wires that changed: in the whole run, 216 of
the 667 new wire points (route vertices) of the 35 changed nets lay in a window (198 of 541 of 27 nets in the
first run). The windows held the AXI group's flops and their nets (g43), part of the AXI branch of
``rst_n`` and the return port's AND and output, and missed the g42 gates, the g03 flops, the buffer in g28
and the nets at the input buffer. The rest of the new wiring was checked by the router's own rule check (no marker)
and by the sign-off command's routing check, which covers every net, and not by the kit's DRC deck.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` on a fresh clone of ``3aa0c59`` into an empty build
folder, 2 h 33 min in all. The flow rebuilt release 1.2's database, and its final DEF equals release 1.2's
byte for byte (sha256 ``bea946b3...``, as the release run of ``3e1ab18`` left it), as review R3 asks. The
change's DEF and the patched copy's synthesis equal those of the whole run byte for byte::

    SIGNOFF PASS crummock_cc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views
    handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing
    SIGNOFF PASS crummock_cc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco-check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers
      check-macro-views eco-base-layers eco-reset-pulse reset-window
    eco-handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing

Both records passed 28 of 28 under the release bars, and the figures equal the whole run's: for the change
setup +73.9 ps at SS, hold +7.7 ps at FF in both modes, 51.34 mW, IR VSS 2.63%, 0 cells added, removed,
resized or moved, 35 nets routed again; for the base +74.2 ps, +7.7 ps and 51.33 mW as in release 1.2. The
DRC again ran on 84 of the 416 windows. In the release run the reset-pulse test passed 19 of 19 on the
changed netlist and failed 16 of 19 on the rebuilt 1.2 netlist, the sampling window was 207.6 ps at SS, and
the change's hand-off timed the block as sign-off did (difference 0.0 ps for setup and hold), while the
base's hand-off, with the flow's parasitics, read setup 5.8 ps low and hold 2.7 ps high, within its
one-sided rule as in release 1.2.
