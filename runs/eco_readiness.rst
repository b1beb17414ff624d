ECO readiness
=============

Release 1.1 had no spare cell, and its fill stage placed plain fill cells only. Release 1.2 adds spare cells
to the base layers and decap ahead of the fillers, a scripted metal-only ECO stage with a base-layer check,
a trim of the hold cells that the extracted routes do not need, and a last hold pass on the sign-off
command's own parasitics. The RTL, the outline and the feed points are those of release 1.1.

Spare cells and decap
---------------------

The plan went into the specification (section Spare cells) before the first run: 48 groups of 16 cells on a
lattice that puts every free site within 29.4 um of a group. The first layout with the spares placed them
before global placement and the floorplan check found every one of the 12,252 registers within 27.8 um of a
group (``spare_cells`` in ``make floorplan-check``). Four things failed first, each in a run of its own:

* The tree stage stopped with ``ODB-0362 Attempt to destroy dont_touch instance spare_g00_buf2_0``. The
  scan re-stitch removes buffers whose output is open, which every spare buffer is. It now leaves
  ``spare_*`` alone.
* The tie nets had the names of their tie cells. The flow's ci checks flagged each such name, and the sign-off
  command's netlist reader stopped on it (``Cannot add cell `\spare_g00_tie_0' because a signal with the
  same name was already created``), so structure, equiv, rtl, crossings and power ended in errors in a
  partial run (``--only``, 16 groups) on a layout with spares and decap. The nets are now
  ``spare_gNN_low_K``. The same partial run passed placement, routing, drc, lvs, grid, slack, clocks,
  constrained and electrical, with decap placed after routing.
* The flow's ci checks and the hand-off timing check refused the 96 spare flops as unclocked registers. Both
  now allow the spare flops alone, and ``tests/ci_checks_bad.sh`` shows the ci checks refusing a register
  whose clock pin was cut.
* The whole run on ``920d291`` failed the project's scan check, which counted the spare flops among the
  12,348 flops of the netlist against 12,252 on the chains.

The sign-off command needed no configuration entry for the spares. Its structure, equiv, rtl, crossings,
constrained and clocks checks passed with them in the netlist, their tie nets and open outputs included.

``make spare-report`` on the release layout, with the power of the whole run below::

    spare cells: 768 in 48 groups, 84.7 um2 (0.92% of 9234.6 um2 of standard cells), leakage 0.671 uW
    (0.85% of the cells' 78.8 uW)

The groups take 0.45% of the cell area of the write-back and miss-table regions, 0.9% to 1.2% of the fill,
write-queue, tag and return regions, and more of the small regions of the registers and control (1.8 um2
in 38 to 52 um2). Thirteen groups sit in bins that hold no register, mostly in the bank channels.

The fill stage placed 60,379 decap cells (117.0 pF by the gate-area estimate) and the last stage, which
takes them out and places them again around its new cells, 60,352 (117.0 pF): 42,829 within 10 um of a
leaf buffer, 2,186 among the registers of the busiest units and 15,337 elsewhere. The 10 um reach around the
leaf buffers covers most of the core, so the order decides little while every gap is filled.

Hold cells
----------

The trim of the eco stage (run record *Hold cell trim*) ran on the 1.2 layout with its aim raised from 7 to
8 ps, because the first partial run read hold 0.9 ps lower at sign-off than in the flow (6.9 against 7.8 ps).
It took the hold cells from 3,758 to 1,694, and the flow read +68.2 ps of setup and +8.1 ps of hold. The whole
run on ``920d291`` then passed with hold **+5.9 ps** at FF against the target of 7. The sign-off command
extracts about 12% less capacitance than the flow (90.7 against 102.8 pF on the same layout), and on the
flow's own timer its parasitics read hold lower than the flow's at 31,318 endpoints under 30 ps by a median
of 0.6 ps and at most 6.8 ps. The worst endpoints were bank write-data pins of slices 0 and 3::

    u_core.u_banks.g_bank[3].g_slice[3].u_sram.u_macro/wd_in[52]   flow 11.6 ps   sign-off 5.9 ps

The flow now ends with a stage that reads the sign-off command's own extraction of the filled layout
(``--only parasitics``) and gives each endpoint under 8 ps a delay cell. It found 88 endpoints (from 3.9 ps
on the flow's timer), routed 176 nets again and placed the decap and fill again, and a partial run
(``--only parasitics,slack``) read setup +74.2 ps and hold +7.7 ps. The release layout holds 1,782 hold
cells (963 HB1xp67, 232 HB2xp67, 409 HB3xp67, 177 HB4xp67, 1 BUFx2).

Metal-only ECO drill
--------------------

The drill ran in a scratch copy: PARAM bits 23:20 read as 1 (``tests/eco/param_revision.patch``, applied to
the RTL, the testbench's PARAM check and the interface table of the copy only). The changed RTL was
synthesized, and the print of the fan-in cones of ``ahb_hrdata[20]`` and ``ahb_hrdata[14]`` in the new and
the routed netlists (``flow/netlist_cone.py``) showed that bit 20 must also rise on a read of PARAM, like
bit 14. That takes one AO22 (``tests/eco/param_revision.eco``): the read strobe ``net1092`` and the PARAM
decode ``_013901_`` on one side, the old bit ``net5297`` on the other, into the output buffer.

It first ran on a layout with spares and decap but without the hold trim, and then again on the release
layout (commit ``00cff2c``), where ``make metal-eco ECO=tests/eco/param_revision.eco THREADS=4`` gave::

    metal eco: line 5 takes spare_g29_ao22_0 (AO22x1_ASAP7_75t_L), 35.4 um from its connections
    metal eco: 5 nets routed again: _013901_, eco_param_revision, net1092, net5297, spare_g29_low_1
    metal eco: 0 markers left by the router, 0 antenna violations
    metal eco: 159476 cells kept their masters and places
    metal eco: 20.5 s in all
    PASS base_layers: 16 base layers equal (14185160 shapes), 159476 placed instances and 108 masters
    equal, 159476 components equal; routing shapes 6920222 before, 6920276 after (104 s)

The stage, the GDS and the base-layer check took 3 minutes 18 seconds, and setup and hold kept their values
in every scene (func at SS +68.2 ps, hold at FF +9.3 ps by the flow's timing). The equivalence tool proved
the ECO netlist equal to the changed RTL (``make equivalence`` on the changed RTL's synthesis, EQUIVALENT in
62 s). The sign-off command, ``--only timing,drc,lvs,rtl,frozen`` on a scratch configuration with the ECO's
DEF and GDS and ``[frozen]`` keeping the base layers of the routed start, gave:

===========  ================================================================================
check        result on the drill's layout
===========  ================================================================================
frozen       0 changes to the base layers against the routed start: cells added, removed,
             resized and moved 0, nets rerouted 5
rtl          713 of 713 outputs proved equal to the changed RTL, 355 of 39,823 compare points
             on random cycles
slack        36 of 36 passed, setup +74.2 ps at SS and hold +7.7 ps at FF, as on the release
             layout
lvs          7 of 7 passed
drc          3 of 3 passed, 0 violations in the 84 windows drawn
others       parasitics, corners, electrical, clocks, constrained, sdc and exceptions passed
===========  ================================================================================

The run took 45 minutes with 4 jobs, most of it in drc.

What failed first, on the earlier layout: the router's report file name was not substituted (the stage
counts a missing report as a failure, and stopped); equivalence with the old synthesis's hints ended
undecided after 1,304 s, and passed with the changed RTL's own; and the sign-off command's rtl, frozen and
parasitics checks stopped on the tie-net names, which the spare stage then changed.

Reset pulse and table indices
-----------------------------

``make reset-pulse`` runs ``rst_n`` low at one, two and three rising edges of ``clk`` with transfers waiting.
At one edge the L2 slice took an AR, an AW and a W beat at the third edge, which the core forgot: the old
read's R beats were later taken for a new miss with the same ID, write bursts slipped a beat, and a B for a
forgotten write-back failed ``b_matches_one_entry``. Two edges left the valids to fall without a handshake,
and three edges were clean. The test stays in CI as a listed miss (review finding 24), and ``make
reset-pulse-bad`` shows it failing on a copy of the RTL whose outputs are held until the synchronized reset.

The table-index conditions of the specification are ten assertions bound into the core from
``tests/crummock_cc_table_index.sv``. All held in the 12 runs of ``make assertions``, each condition was
reached, and ``make table-index-bad`` shows one firing on a copy whose AR pick gives 43.

Result
------

The whole run with ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit ``4f33403`` ended::

    SIGNOFF PASS crummock_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views; failed: none
    handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing; failed: none

Its ``runs/signoff.csv`` was committed in ``fcff6cd``. The first whole run, on ``920d291``, had also passed
the sign-off command (29 passed) but missed the hold target, and its own scan check and hand-off timing check
failed on the spare flops, as told above.

==================================  ========================  ========================
figure                              release 1.1 (release run  release 1.2 (whole run
                                    on ``02fa450``)           on ``4f33403``)
==================================  ========================  ========================
setup slack at SS, func             +62.2 ps                  +74.2 ps
hold slack at FF, func and shift    +8.4 ps                   +7.7 ps
hold cells                          4,424                     1,782
spare cells                         none                      768 in 48 groups, 84.7 um2
decap cells                         none                      60,352, about 117 pF
placed cells                        60,132                    58,512
standard-cell area                  9,332.8 um2               9,239.7 um2
workload power at TT                51.60 mW                  51.33 mW
leakage power at TT                 not recorded              78.8 uW
static IR drop, VDD and VSS         2.25%, 2.64%              2.27%, 2.63%
clock skew, port skew               61.4 ps, 29.4 ps          51.4 ps, 19.6 ps
wire length                         570,841 um                576,012 um
rtl points on random cycles         409                       355
==================================  ========================  ========================

Not checked: dynamic IR drop (no such analysis runs here) and the leakage of the decap cells, which the
library does not give. The 10 um reach of the decap's first class covers most of the core. The drill's drc
ran on the 84 windows that the sign-off command drew, and whether one of them covers the change was not
determined. On the earlier layout a second draw (``--seed 2``) also passed.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran from a clean checkout of the release commit
``3e1ab18`` into an empty build folder, which rebuilt the kit, synthesis, the whole layout with the sign-off
extraction of the filled layout, the GDS and the views::

    SIGNOFF PASS crummock_cc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views; failed: none
    handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing; failed: none

The record check passed 28 of 28 figures against the whole run, the mutants check caught 30 of 30 and 20 of
20, and the faults check 5 of 5. The final DEF equals the whole run's byte for byte, so every figure of the
table above holds for the release. The run took 53 minutes, and the hand-off views were built anew from the clean checkout and read back.

Worst paths
-----------

Added with release 1.3: ``make worst-paths`` on the sign-off folder of the whole run on ``4f33403``, whose
timing files a later run on the same layout repeated byte for byte. Setup at SS in func mode, the five
worst endpoints: +74.2 ps (``sh_rd_valid`` to ``u_rd_queue.ready$_SDFF_PP0_/D``, 8 cells), +82.1, +83.8,
+84.9 and +85.3 ps, the last four from ``u_core.u_fill.g_buffer[1].entry[4]`` to the write-back job rows
and a bank address. Hold at FF, the same five paths in func and shift: +7.7 ps
(``u_core.u_return.m_data[240]`` to ``wd_in[48]`` of bank 3 slice 3), +8.4, +8.7, +8.8 and +8.9 ps. The
four valid outputs had setup slacks of +229.8 (``sh_ret_valid``) to +432.0 ps (``axi_arvalid``) at SS and
hold slacks of +47.2 to +79.1 ps at FF.
