Integration of crummock-cc
==========================

crummock-cc is delivered as one flat hard block on the seven-layer ASAP7 stack (M1 to M7). The views below
are built by ``make signoff`` (``make gds`` and ``make views`` build them alone) into ``build/crummock_cc``.

==============================  ===================================================================
view                            file
==============================  ===================================================================
layout                          ``final.gds``, with the memory macros as empty cells
abstract                        ``views/crummock_cc.lef``: pins, supply straps, and every layer from
                                M1 to M7 blocked over the die
timing model, SS 0.63 V 100 C   ``views/crummock_cc_slow.lib``
timing model, FF                ``views/crummock_cc_fast.lib``
netlist                         ``final.v``, without fill cells
parasitics                      ``final.spef``
constraints                     ``constraints/crummock_cc.func.sdc`` and ``crummock_cc.shift.sdc``
==============================  ===================================================================

The die is 255.744 x 159.840 um. Signal pins are on M5 on the north (shader ports) and south (AXI4) edges
and on M4 on the east edge (AHB-Lite, clocks, resets and scan), as given in the *Specification of
crummock-cc*, section Pins. The parent must keep M8 and M9 away from the block, since the chip has neither.

Supply
------

VDD and VSS are pins on the M7 straps of the block's grid. The package must feed both nets from one array
of sites 40 um apart, at (7.872 + 40 i, 19.920 + 40 j) um from the die's lower left corner for i = 0 to 6
and j = 0 to 3, 28 sites in all. VDD takes the sites where i + j is even and VSS the others, 14 each.
Every column of sites carries twelve M7 straps that alternate between the nets, so each feed point lies on
the strap of its net next to the site, 0.64 um east of the site's centre in rows 0 and 2 and 0.64 um west
in rows 1 and 3. ``signoff/crummock_cc.sources.toml`` lists the points. Any two of them are at least 40 um
apart.

The grid takes 20.4% of the M6 tracks and 22.5% of the M7 tracks over the core. At these points the static
drop inside the block is 2.19% on VDD and 2.79% on VSS, with the macros at the specification's 32.8 mW and
52.2 mW in all, as the run record *Feed points on one array*, section Rebuilt layout, gives.

Clocks and timing models
------------------------

``clk`` (1111 ps) and ``hclk`` (2500 ps) are asynchronous to each other. Both models are written from the
routed block with its extracted parasitics and propagated clocks, each corner in a session of its own, so
that the fast model has only fast-corner delays. The port budgets of the *Specification of crummock-cc*,
section Timing budgets, are the budgets that the parent must meet. Inside the block the clock reaches the
registers of ``clk`` 252 to 291 ps after the pin at SS, and 132 to 155 ps at FF.

Note these limits of the models:

- They are written from the functional constraints without their driving cells, so an input arc holds no
  driver delay. The parent's own drivers give that.
- The path exceptions of the constraints that use ``-through`` or ``-to`` are left out, so the models can
  be tighter than the block.
- The memory macros have typical views only, and their paths carry a 10% derate at both corners.
- The area in the models is that of the placed cells and macros (22,720 um2), not the die area (40,878
  um2).

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, chains 0 to 6 on ``clk`` and chain 7 on
``hclk``, with ``scan_en`` and ``scan_mode`` at 1 in the shift mode (10,000 ps on both clocks). The chain
lengths are written to ``reports/scan_chains.rpt``.
