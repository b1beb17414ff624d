Integration of crummock-cc
==========================

crummock-cc is delivered as one flat hard block on the seven-layer ASAP7 stack (M1 to M7). ``make handoff``
builds the views below from the committed files, collects them into ``build/crummock_cc/handoff`` and reads
each of them back as the parent will read it. They are build outputs and are not committed.

==============================  ===================================================================
view                            file in ``build/crummock_cc/handoff``
==============================  ===================================================================
layout                          ``crummock_cc.gds``, with the memory macros as empty cells
abstract                        ``crummock_cc.lef``: pins, supply straps, and every layer from M1 to
                                M7 blocked over the die
timing model, SS 0.63 V 100 C   ``crummock_cc_slow.lib``, and ``crummock_cc_1g_slow.lib`` for the
                                1.0 GHz grade
timing model, FF                ``crummock_cc_fast.lib``, ``crummock_cc_1g_fast.lib``
netlist                         ``crummock_cc.v``, without fill cells
parasitics                      ``crummock_cc.spef``, the sign-off command's extraction
constraints, SS                 ``crummock_cc_slow.sdc``, ``crummock_cc_1g_slow.sdc``
constraints, FF                 ``crummock_cc_fast.sdc``, ``crummock_cc_1g_fast.sdc``
scan shift constraints          ``crummock_cc_shift_slow.sdc``, ``crummock_cc_shift_fast.sdc``, for
                                both grades
==============================  ===================================================================

The die is 255.744 x 159.840 um. Signal pins are on M5 on the north (shader ports) and south (AXI4) edges
and on M4 on the east edge (AHB-Lite, clocks, resets and scan), as given in the *Specification of
crummock-cc*, section Pins. The parent must keep M8 and M9 away from the block, since the chip has neither.

The read-back figures in this document come from ``make handoff`` on the routed layout of release 2.0, in
the release run on commit ``8abbd71``, with the slacks compared against the sign-off command's in the same
run (run record *Release 2.0: the all-layer build*). The whole run on ``d332378`` gave the same layout and
figures. The sections on releases 1.2 and 1.3 keep the
figures of their own runs. ``make handoff-bad`` runs each read-back check on inputs that it must refuse,
such as a pin buried under the obstruction, a model with the placed area, the functional constraints
themselves and hand-off parasitics with their capacitance halved, and all 21 were refused on the build of
the release run.

Layout
------

The GDS holds the block as the top cell ``crummock_cc``, with its origin at the die's lower left corner and
a database unit of 0.25 nm. It has shapes on M1 to M7 and V0 to V6 only, and ``make check-gds-layers`` finds
none on M8, M9, V7 or V8. Pin shapes are on datatype 251 and pin labels on datatype 2 of their metal (M4
on layer 40, M5 on 50, and the supply pins on M7 on 70).

The memory macros have no layout in the kit. The GDS therefore holds each of them as an empty cell with the
macro's name, placed and oriented as in the routed DEF, and the block's wires end on the pins that the
macro's LEF gives. The parent must merge each macro's own layout into these cells by name before the chip
is streamed out, with the cell's origin at the lower left corner of the macro's LEF outline.

======================  =========  ============================================================
cell                    instances  orientation
======================  =========  ============================================================
``fakeram_256x64``      16         8 as drawn, 8 mirrored about the y axis (FN in the DEF)
``fakeregfile_64x64``   7          1 as drawn, 6 mirrored about the y axis
``fakeregfile_128x64``  1          as drawn
======================  =========  ============================================================

Abstract
--------

The LEF holds one macro, ``crummock_cc``, of class BLOCK and size 255.744 by 159.84 um, in the layer and
via names of the seven-layer kit (see `Seven-layer kit`_). Each of the 1,467 signal pins is a rectangle of
0.024 x 0.084 um that ends on the die's edge, on a track of its layer. 1,363 pins are on M5 on the north
and south edges and 104 on M4 on the east edge. VDD and VSS are pins of use POWER and GROUND on the M7
straps, 40 of VDD and 41 of VSS. An obstruction covers the whole die on M1 to M7 and on the LVT implant
layers, so the parent cannot route across the block.

``make handoff`` reads the abstract into a fresh session of the router on the derived kit
(``build/kit/tech.lef`` with the standard-cell LEFs of the platform) and places it as a macro in a parent
netlist that brings each port of the block out to a port of its own. The parent's die leaves 11.52 um
around the block, a whole number of the M3 to M7 track pitches, so the block's pins stay on the parent's
tracks. Each parent pin is placed on the nearest parent edge, on the same layer and track as its block pin.
The router then looks for access points on every pin and routes every net on M2 to M7.

=======================  ====================================================================
step                     result
=======================  ====================================================================
load                     one macro of class BLOCK at the die's size, 1,467 signal pins, VDD
                         and VSS on M7
pin access               4,401 access points, none of the 1,467 pins without one
routing                  1,467 nets routed globally and in detail, 16,908 um of wire and 592
                         vias, 0 violations, 0 wiring faults
=======================  ====================================================================

Supply
------

VDD and VSS are pins on the M7 straps of the block's grid. The package must feed both nets from one array
of sites 40 um apart, at (7.872 + 40 i, 19.920 + 40 j) um from the die's lower left corner for i = 0 to 6
and j = 0 to 3, 28 sites in all. VDD takes the sites where i + j is even and VSS the others, 14 each.
Every column of sites carries twelve M7 straps that alternate between the nets, so each feed point lies on
the strap of its net next to the site, 0.64 um east of the site's centre in rows 0 and 2 and 0.64 um west
in rows 1 and 3. ``signoff/crummock_cc.sources.toml`` lists the points. Any two of them are at least 40 um
apart.

The grid takes 13.8% of the M5 tracks, 20.4% of the M6 tracks and 22.5% of the M7 tracks over the core
(``make check-grid-share``). At these points the sign-off command measures a static drop inside the block
of 2.19% on VDD and 2.62% on VSS against 3%, on the workload's 51.39 mW, of which 33.2 mW is macro power.
The macros are taken at the specification's 1.6 mW for each 256x64 macro and 0.9 mW for each two-port
macro (32.8 mW), and their timing views carry no power of their own (see `Seven-layer kit`_). The figures
come from the release run of 2.0. A parent that adds its own drop
must share the 3% with the block.

Spare cells and metal-only changes
----------------------------------

The block carries 48 groups of spare cells in its base layers, so that a fault found after the base layers
are made can be mended in M1 to M7 and V1 to V6 alone. Each group is two rows of fixed cells with the mix
of the *Specification of crummock-cc*, section Spare cells: two ``SDFHx1`` (kind ``flop``), two
``INVx1`` (``inv``), two ``NAND2xp5`` (``nand2``), two ``NOR2xp33`` (``nor2``), ``AOI22xp5`` (``aoi22``),
``OAI22xp5`` (``oai22``), ``AO22x1`` (``ao22``), ``XOR2xp5`` (``xor2``), ``BUFx2`` (``buf2``) and
``BUFx4f`` (``buf4``), and one ``TIELOx1`` a row (``tie``). A cell is named ``spare_gNN_KIND_K``, and each
row's inputs are tied low by its tie cell on the net ``spare_gNN_low_K`` (K is 0 for the row with the
flops). Outputs are open, and the flops have ``CLK``, ``D``, ``SI`` and ``SE`` tied low, so they are on no
scan chain and no clock net. The groups' lower left corners, in um from the die's lower left corner, are:

=====================  ==============  =======================================================================
groups                 y               x
=====================  ==============  =======================================================================
``spare_g00`` to 08    148.230         10.476, 40.446, 70.470, 102.060, 130.464, 160.434, 190.458, 220.482,
                                       248.292
``spare_g09`` to 15    124.740         22.950, 68.310, 109.350, 128.034, 168.102, 213.462, 244.134
``spare_g16`` to 22    96.390          22.950, 68.310, 109.350, 128.034, 168.102, 213.462, 244.134
``spare_g23`` to 29    68.040          22.950, 68.310, 109.350, 127.494, 168.102, 213.462, 244.134
``spare_g30`` to 38    40.770          11.934, 40.446, 70.470, 100.440, 132.138, 160.434, 187.920, 220.482,
                                       248.886
``spare_g39`` to 47    14.850          10.476, 40.446, 70.470, 102.060, 130.464, 160.434, 190.458, 220.482,
                                       248.292
=====================  ==============  =======================================================================

Each group is 3.348 um wide and two rows (0.54 um) high. Every register lies within 28.3 um of a group's
centre, counted as the distance in x plus the distance in y (the floorplan check on the placed design of
2.0). The spare cells take 84.7 um2, 0.91% of the standard-cell area, and draw 0.67 uW of leakage at TT
(``make spare-report`` on the 2.0 layout, with the power of the sign-off command's release run). The timing
models carry no arc of a spare cell, and the netlist holds them with their tie nets.

Every gap of the rows that takes one holds a decap cell, 60,456 of ``DECAPx1`` to ``DECAPx10`` in release
2.0 with about 116 pF in all (the flow's decap report), an estimate from their gate area. Plain fill cells
take the narrower gaps. Neither is in the netlist, and both are in the GDS and the DEF.

A metal-only change is made by ``make metal-eco ECO=FILE`` on the routed build. The file holds one
statement a line:

==============================  ===========================================================================
statement                       meaning
==============================  ===========================================================================
``gate KIND PIN=NET ...``       the free spare cell of that kind that adds the least wire, with each named
                                input and its output on the nets given. A flop takes ``CLK``, ``D`` and
                                ``QN`` and keeps ``SE`` and ``SI`` tied. ``CLK=@leaf:clk`` puts its clock
                                pin on the nearest leaf net of the tree of ``clk``.
``gate KIND@spare_gNN ...``     the same from the named group, where the cell that adds the least wire
                                would sit too far from the port that it serves
``pin INST/PIN NET``            an existing input pin moved onto another net
``layers M2-M5``                the layers that the global routes of the touched nets keep to (M2 to M7
                                if not given); the detailed router can still leave them
==============================  ===========================================================================

A net that does not exist yet is created, and an existing net named as a gate's output loses its old
driver, which stays in place with its output open. A spare flop is reset through a spare gate in front of
``D`` that takes the core's synchronized reset, since the registers have no asynchronous reset. The stage
frees the chosen cells' inputs from their tie nets, connects them, removes the wires of every net it
touched and routes them again on the routed database, and fails on any router marker or antenna violation,
or if a cell was added, removed, moved or given another master. It writes the DEF, netlist, SPEF and GDS
into ``build/crummock_cc/metal_eco`` and ends with ``make base-layers``, which compares that GDS and DEF
with the build it started from. The base layers are every layer that forms the devices or the cells'
middle of line: well, fin, active, gate, dummy gate and gate cut, the select, threshold-voltage and SDT
implants, P_SUB, LIG, LISD and V0, with the cell boundary and text. M1 to M7 and V1 to V6 may change, since each new connection
lands on a cell pin through V1 and an M1 pad. The parent then takes the new GDS and netlist, and the
timing models and constraints are built again from the changed block (``make views``).

Release 1.3
-----------

Release 1.3 changes the reset rule of ``rst_n`` and twelve routing masks of release 1.2, and nothing else
that the parent sees. ``rst_n`` alone must now be low for at least 1.5 ns with ``clk`` running, in place of
three rising edges, and ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``sh_ret_valid`` are 0 from the
first rising edge after ``rst_n`` is sampled low (the *Interface of crummock-cc*, section Reset, which
release 2.0 keeps). The pins, the outline, the supply straps and
feed points, the cells and the clock tree are those of release 1.2. M1 is unchanged; M2 to M7 and V1 to V6
carry new wires (run record *Reset-pulse fix as a metal-only change*, section Masks).

The change uses 17 spare cells: ``spare_g28_buf4_0``, ``spare_g36_buf4_0`` and ``spare_g13_buf4_0`` carry
``rst_n`` to two pairs of port reset flops, ``spare_g43_flop_1`` and ``spare_g43_flop_0`` for the AXI port
and ``spare_g03_flop_1`` and ``spare_g03_flop_0`` for the shader return port, and ten gates in groups g42,
g43 and g03 form the AND terms. The four flops are clocked from the nearest leaf nets of the ``clk`` tree
and are on no scan chain, so the chains keep their lengths; test patterns that pulse ``rst_n`` see the four
valid outputs at 0 for two edges after it. 751 spare cells are left, 92 of them flops.

In release 1.3, ``make eco-handoff`` (in the commit of that release; the target left with the change's
configuration) collected the views of the changed layout into ``build/eco/handoff`` under the same names
as above. Its SPEF and the timing models come from the sign-off command's extraction of the changed
layout, not the flow's, and its read-back holds the hand-off parasitics to sign-off within 5 ps in both
directions (``HANDOFF_BOUND=both``). In the release run of ``3aa0c59``, as on the layout of the change's
whole run, the read-back passed: the
abstract loads and all 1,467 signal pins are routed to from the parent's edge, the models give clk to output
315.0 to 594.4 ps slow and 188.9 to 324.7 ps fast (the highest now ``axi_awvalid`` through its port reset
flop), and the hand-off parasitics time the block within 0.1 ps of the sign-off run, setup +73.9 ps at SS and
hold +7.7 ps at FF for ``clk``, 811.5 and 9.4 ps for ``hclk``. The read-back found 92 idle spare flops,
each known by its tied clock and inputs and open output.

Release 2.0
-----------

Release 2.0 is a build of every layer, so every mask differs from those of releases 1.2 and 1.3, from the
wells up. The parent takes all of the views above anew: GDS, abstract, netlist, SPEF, both timing models
and all constraints. The outline, the pins and their tracks, and the supply straps and feed points are
those of the *Specification of crummock-cc*, as in every release, and the memory macros keep their names.

The reset rule is that of release 1.3: ``rst_n`` alone must be low for at least 1.5 ns with ``clk``
running, and ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``sh_ret_valid`` are 0 from the first
rising edge after ``rst_n`` is sampled low until the core's registers are reset (the *Interface of
crummock-cc*, section Reset). The port reset flops are now registers of the RTL, two pairs that the
netlist names ``axi_port_rst_stage1`` and ``axi_port_rst_stage2`` (by the AXI valid outputs on the south
edge) and ``ret_port_rst_stage1`` and ``ret_port_rst_stage2`` (by ``sh_ret_valid`` on the north edge). The
time between ``rst_n`` changing and a ``clk`` edge in which the three flops that sample it can disagree is
183.1 ps at SS and 97.8 ps at FF, within the 0.389 ns that the 1.5 ns rule allows (``make
reset-window``).

The port reset flops are scan flops on the chains, so the chains are longer than in 1.2 and 1.3: 12,256
flops in chains of 1,741, 1,742, 1,742, 1,741, 1,742, 1,742, 1,742 and 64 (12,252 before). Test patterns
must be generated again from the 2.0 netlist; those of 1.2 and 1.3 do not fit. In scan capture
(``scan_mode`` at 1, ``scan_en`` at 0) a pattern that takes ``rst_n`` low sees the four valid outputs at 0
from the next edge, as in functional mode, and in shift ``rst_n`` must be held at 1.

The hand-off SPEF, the timing models and the standalone constraints are written from the sign-off
command's extraction of the final layout, which release 2.0 runs with the kit's seven-layer rules. Those
read about 5% more wire capacitance than the platform's ten-layer rules of earlier releases (92.45 pF for
the whole block), so a parent that kept the 1.x SPEF would time the block fast. The read-back holds the
hand-off parasitics to the sign-off run within 5 ps in both directions. In the release run:

========  ===========  ============  ============  ==========  ==============
clock     check        sign-off      hand-off      sign-off    differences
                       parasitics    SPEF          run
========  ===========  ============  ============  ==========  ==============
``clk``   setup at SS  +84.8 ps      +84.8 ps      +84.1 ps    +0.7, +0.7 ps
``hclk``  setup at SS  +828.7 ps     +828.7 ps     +828.7 ps   0.0, 0.0 ps
``clk``   hold at FF   +8.0 ps       +8.0 ps       +8.0 ps     0.0, 0.0 ps
``hclk``  hold at FF   +9.1 ps       +9.1 ps       +9.1 ps     0.0, 0.0 ps
========  ===========  ============  ============  ==========  ==============

The 0.7 ps of ``clk`` setup is the plain timer's reading against the sign-off command's on the same
parasitics, not the SPEF, which is the sign-off command's own.

The 48 spare groups are in place with all 768 cells free, 96 of them flops, since the fix that
release 1.3 made with 17 of them is now in the RTL.

Release 3.0
-----------

Release 3.0 is a new build of every layer for the two speed grades of `Speed grades`_, so every mask
differs from those of release 2.0, from the wells up; the parent takes all of the views anew. The outline,
the pins and their tracks, the macros and their names, the supply straps and the feed points are those of
release 2.0. One GDS, abstract, netlist and SPEF serve both grades. A parent that runs ``clk`` at 900 MHz
takes ``crummock_cc_slow.lib``, ``crummock_cc_fast.lib``, ``crummock_cc_slow.sdc`` and
``crummock_cc_fast.sdc``; one that runs it at 1.0 GHz takes the ``crummock_cc_1g_`` models and constraints.
Either takes the shift constraints, which are common. The block is signed off at both periods; it is not
timed at any other.

The layout holds 182 SLVT cells on its critical paths (0.30% of the standard cells; masters ending
``_ASAP7_75t_SL``) and SLVT fillers beside them. Their implant layers are in the GDS, and the parent's
netlist reader and timer need the kit's SLVT cells and Liberty at each corner.

=============================================  ===================  ===================
figure (whole sign-off run of each grade)      900 MHz              1.0 GHz
=============================================  ===================  ===================
setup at SS, ``func``                          +108.3 ps            +68.3 ps
hold at FF, ``func`` and ``shift``             +8.0 ps, +8.0 ps     +8.0 ps, +8.0 ps
mean ``clk`` arrival at the registers, SS      244.7 ps             244.7 ps
mean ``clk`` arrival, TT and FF                185.0 ps, 151.4 ps   185.0 ps, 151.4 ps
mean ``hclk`` arrival, SS and FF               64.9 ps, 40.0 ps     64.9 ps, 40.0 ps
workload power at TT                           51.39 mW             57.11 mW
static IR drop, VDD and VSS                    1.85%, 2.31%         2.06%, 2.57%
=============================================  ===================  ===================

``make handoff`` read both grades' views back against the whole runs above, with the hand-off SPEF (the
sign-off command's extraction of the final layout) in a plain timer:

========  ===========  ==============  ==============  ==============  ==============
clock     check        900 MHz         900 MHz run     1.0 GHz         1.0 GHz run
                       hand-off SPEF                   hand-off SPEF
========  ===========  ==============  ==============  ==============  ==============
``clk``   setup at SS  +106.4 ps       +108.3 ps       +68.3 ps        +68.3 ps
``hclk``  setup at SS  +818.6 ps       +818.6 ps       +815.9 ps       +818.6 ps
``clk``   hold at FF   +8.0 ps         +8.0 ps         +8.0 ps         +8.0 ps
``hclk``  hold at FF   +10.1 ps        +10.1 ps        +10.1 ps        +10.1 ps
========  ===========  ==============  ==============  ==============  ==============

Each difference is the plain timer's reading against the sign-off command's, on the same parasitics, and
within the 5 ps of the read-back. The port budgets of each grade count from the mean arrival above. The time between ``rst_n`` changing and a
``clk`` edge in which the three flops that sample it can disagree is 120.3 ps at SS and 70.2 ps at FF
(``make reset-window``), within the 0.389 ns that the 1.5 ns rule leaves at either grade; the rule at the pins
is unchanged. The chains keep their lengths (1,741, 1,742, 1,742, 1,741, 1,742, 1,742, 1,742 and 64 flops),
but their order follows the new tree, so test patterns must be generated again from the 3.0 netlist.

Release 3.1
-----------

Release 3.1 is again a new build of every layer, so every mask differs from those of release 3.0 and the
parent takes all of the views anew. The outline, the pins and their tracks, the macros and their names, the
supply straps, the feed points and both speed grades with their views are those of release 3.0. Three
behaviours at the ports change with the mended RTL, as the *Interface of crummock-cc* gives them:

* An AW is sent only after the B of every earlier write-back of its line, so the L2 slice never holds two
  writes of one line, whatever order it gives writes of different IDs. A write-back's AW can therefore wait
  for a B, and so can the write-backs behind it.
* A read of a line that INVALIDATE has marked, or whose fill failed, waits until the line has been
  invalidated and then misses, so a stream of reads of one line no longer holds INVALIDATE, and a failed
  line is fetched again once the writes answering its error returns have been accepted.
* STATUS.CORE_RESET reads 1 before STATUS.BUSY returns to 0 for a command that a core reset ended.

The layout holds 379 SLVT cells (0.60% of the standard cells) and 2,008 hold cells. The chains hold 1,746 or
1,747 flops each on chains 0 to 6 and 64 on chain 7, in an order that follows the new tree, so test patterns
must be generated again from the 3.1 netlist.

=============================================  ===================  ===================
figure (whole sign-off run of each grade)      900 MHz              1.0 GHz
=============================================  ===================  ===================
setup at SS, ``func``                          +103.6 ps            +69.0 ps
hold at FF, ``func`` and ``shift``             +8.9 ps, +8.9 ps     +8.9 ps, +8.9 ps
workload power at TT                           51.66 mW             57.41 mW
static IR drop, VDD and VSS                    2.10%, 2.33%         2.33%, 2.59%
=============================================  ===================  ===================

The flow's own timing of the final layout puts the mean ``clk`` arrival at the registers at 276.4 ps at SS
and 146.0 ps at FF, and that of ``hclk`` at 65.3 ps and 34.2 ps. ``make handoff`` read both grades' views
back against the whole runs above, with the hand-off SPEF in a plain timer:

========  ===========  ==============  ==============  ==============  ==============
clock     check        900 MHz         900 MHz run     1.0 GHz         1.0 GHz run
                       hand-off SPEF                   hand-off SPEF
========  ===========  ==============  ==============  ==============  ==============
``clk``   setup at SS  +103.7 ps       +103.6 ps       +69.1 ps        +69.0 ps
``hclk``  setup at SS  +839.4 ps       +839.4 ps       +777.5 ps       +777.5 ps
``clk``   hold at FF   +8.9 ps         +8.9 ps         +8.9 ps         +8.9 ps
``hclk``  hold at FF   +9.9 ps         +9.9 ps         +9.9 ps         +9.9 ps
========  ===========  ==============  ==============  ==============  ==============

The window around a ``clk`` edge in which the three flops that sample ``rst_n`` can disagree is 281.5 ps at
SS and 142.8 ps at FF (``make reset-window``), within the 0.389 ns that the 1.5 ns rule leaves at either
grade; the rule at the pins is unchanged.

Clocks and timing models
------------------------

``clk`` (1111 ps in the 900 MHz grade, see `Speed grades`_) and ``hclk`` (2500 ps) are asynchronous to each
other. Both models are written from the routed block with the sign-off command's extraction of its parasitics
and propagated clocks, each corner in a session of its own, so that the fast model has only fast-corner
delays. The port budgets of the *Specification of crummock-cc*, section Timing budgets, are the budgets that
the parent must meet. Inside the block of release 2.0 the clock reaches the 12,192 registers of ``clk`` 255 to
314 ps after the pin at SS, with a mean of 269 ps, and 134 to 161 ps at FF, with a mean of 143 ps, and the 64
registers of ``hclk`` 67 to 69 ps and 35 to 36 ps after theirs. The memory macros are clocked apart from the
registers on purpose (*Specification of crummock-cc*, section Clock tree and hold):

=========================  ==============  ==============
macros                     clock at SS     clock at FF
=========================  ==============  ==============
tag (3)                    218 to 226 ps   121 to 122 ps
banks (16)                 247 to 267 ps   133 to 146 ps
wait list (1)              258 ps          143 ps
write-back buffers (4)     281 to 296 ps   150 to 158 ps
=========================  ==============  ==============

These figures come from the plain timer on the routed netlist of 2.0 with the hand-off constraints of each
corner and the sign-off command's extraction, read at every register and macro clock pin (a one-off run on
the build of the run record *Release 2.0: the all-layer build*, not a make target). The parent sees them
only through the models' arcs, which hold the block's clock tree.

The cell area in both models is the die's, 40,878.121 um2, since the parent places the block by its
outline. The views script sets it after the model is written, in place of the area of the placed
cells and macros that the model would otherwise carry (22,220.781 um2 in release 1.1).

The clock-to-output arcs hold the block's clock tree, whose latency the models give as clock tree paths of
``clk`` and ``hclk``. The parent must time the models with propagated clocks, because with ideal clocks the
latency is left out of every arc.

``make handoff`` reads each model into a plain timer and links it into the parent netlist of `Abstract`_,
where every port of the block reaches a pin of the model. With both clocks propagated and every data port
timed against both clocks at a zero budget, the arcs found are:

=============================  ======================  ======================
figure                         ``crummock_cc_slow``    ``crummock_cc_fast``
=============================  ======================  ======================
cell area                      40,878.121 um2          40,878.121 um2
outputs, inputs on ``clk``     628, 677                628, 677
outputs, inputs on ``hclk``    33, 20                  33, 20
``clk`` to output              314.6 to 471.6 ps       190.1 to 273.7 ps
``hclk`` to output             153.7 to 353.8 ps       86.5 to 194.5 ps
=============================  ======================  ======================

The other 107 data ports have no arc. They are the inputs that the block does not read and the outputs that
it holds constant, as the sign-off configuration lists them (45 and 60), and ``scan_en`` and ``scan_mode``.

The models are written from the functional constraints without their driving cells, so an input arc holds
no driver delay. The parent's own drivers give that. The memory macros have typical views only, and their
paths carry a 10% derate at both corners.

The functional constraints also hold ``scan_en`` and ``scan_mode`` at 0 by case analysis, bound the path
from each reset pin to one period of its clock (1111 ps for ``rst_n``, 2500 ps for ``hresetn``) with
``set_max_delay -ignore_clock_latency`` and no hold check, and bound the paths between ``clk`` and ``hclk``
to 1111 ps in both directions the same way. They hold no ``-through`` exception. The models carry these
as follows:

===================  ==========================================  ==========================================
constraint           in the models                               what the parent must do
===================  ==========================================  ==========================================
case analysis        no arc on ``scan_en`` or ``scan_mode``      hold both pins at 0 in functional timing,
                                                                 and time scan shift from the netlist
``rst_n`` bound      a setup arc to ``clk`` that credits the     time ``rst_n`` as an asynchronous input,
                     block's clock latency, and no hold arc      with no hold check to the pin, and bound
                                                                 its own reset path to the pin so that,
                                                                 with the block's 296 ps to the farthest
                                                                 flop that samples it and 38 ps of setup
                                                                 at SS, it stays within 1111 ps without
                                                                 latency credit
``hresetn`` bound    a setup arc to ``hclk``, no hold arc        the same within 2500 ps, with the block's
                                                                 27 ps and 26 ps of setup at SS
clock crossings      left out, since they end in ``-to``, as     declare ``clk`` and ``hclk`` asynchronous
                     the log of the views notes. No port arc     for its own paths. The crossings inside
                     crosses between the clocks, since each      the block are closed by the block's own
                     port's arcs refer to one clock only         timing (see `Constraints`_)
===================  ==========================================  ==========================================

The block's delays from the reset pins come from the same run of the plain timer as the clock arrivals
above. In release 2.0 ``rst_n`` reaches the synchronizer in 285 ps and the port reset flops in 225 ps (AXI
pair) and 296 ps (shader return pair), since one buffered net serves all three from the east pin.

Constraints
-----------

The functional constraints (``constraints/crummock_cc.func.sdc``) take their port budgets from a helper of
the sign-off installation, which places each budget on the register whose clock arrival lies nearest the
mean of its clock. They cannot be handed over as they are. For each corner, ``make handoff`` therefore
reads them in a session of the router with that corner's libraries and the block's parasitics, and writes
them out again with every budget resolved into a ``set_input_delay`` or ``set_output_delay`` with a
``-reference_pin`` on that register's clock pin. The files hold SDC commands only, with no ``source``,
variable or file name, and they differ only in the reference pins:

======  ========  ===================================================
corner  clock     reference pin
======  ========  ===================================================
SS      ``clk``   ``u_core.u_tag_pipe.last_word[52]$_DFF_P_/CLK``
SS      ``hclk``  ``u_regs.u_accept_sync.stage2$_DFF_P_/CLK``
FF      ``clk``   ``u_core.u_miss_table.list_head[9][3]$_DFFE_PP_/CLK``
FF      ``hclk``  ``u_regs.error_status[2]$_SDFF_PP0_/CLK``
======  ========  ===================================================

The constraints name the block's ports and leaf pins, and time the block as the top design from its
netlist and SPEF. The netlist holds the tap cells, which have no Liberty view and are read as empty boxes.
The scan shift constraints (``constraints/crummock_cc.shift.sdc``) source the same helper, and are
written out in the same way for each corner. ``make handoff`` checks that they hold SDC commands alone, but
times the block from the functional files only.

``make handoff`` reads each file into a plain timer with the corner's cell and macro Liberty files and the
netlist, once with the sign-off command's own parasitics of the run and once with the hand-off SPEF.
``check_setup`` finds no unconstrained endpoint, unclocked register, loop or pin with several clocks, and the
worst slack of the paths that each clock captures is compared with the sign-off command's on the same layout,
from the grade's run of ``make signoff`` or the one that ``HANDOFF_SIGNOFF_<grade>`` names. With the sign-off
parasitics only the constraints differ. The hand-off SPEF is the sign-off command's own extraction of the
final layout (``make signoff-parasitics``), so with either set of parasitics the slacks must agree with the
run within 5 ps either way. ``HANDOFF_BOUND=slower`` lets parasitics from another extraction time the block
slower than sign-off by any amount, but not more than 5 ps faster.

In release 1.2 the hand-off SPEF was the flow's own extraction, and the table gives that release's
figures:

========  ===========  ============  ============  ==========  ==============
clock     check        sign-off      hand-off      sign-off    differences
                       parasitics    SPEF          run
========  ===========  ============  ============  ==========  ==============
``clk``   setup at SS  +73.5 ps      +68.4 ps      +74.2 ps    -0.7, -5.8 ps
``hclk``  setup at SS  +811.6 ps     +806.9 ps     +811.5 ps   +0.1, -4.6 ps
``clk``   hold at FF   +7.7 ps       +10.4 ps      +7.7 ps     0.0, +2.7 ps
``hclk``  hold at FF   +9.5 ps       +9.6 ps       +9.4 ps     +0.1, +0.2 ps
========  ===========  ============  ============  ==========  ==============

The flow's extraction gives about 13% more capacitance than the sign-off command's over the whole block
(102.8 against 90.7 pF, run record *Extraction gap*), so a path read slower with that hand-off SPEF. A
parent that timed the block with it was a few ps pessimistic on setup and optimistic by 2.7 ps on hold,
against the block's own hold margin of 7.7 ps at sign-off. The hand-off SPEF, the timing models and the
standalone constraints are therefore written from the sign-off command's extraction, as for release 1.3.
Its three corners are extracted with the same rules file and give the same SPEF, so one file serves
both. The flow's ``final.spef`` stays for the flow's own stages and ``make extraction-compare``, and the
flow's last stage mends hold on the sign-off command's parasitics of the filled layout.

Speed grades
------------

One layout serves two speed grades, which differ in the period of ``clk`` alone: ``crummock_cc`` at 900 MHz
and ``crummock_cc_1g`` at 1.0 GHz. ``hclk`` runs at 400 MHz in both. Each grade has a sign-off configuration
and a design description of its own, and the functional constraints take the grade's period from
``CLK_PERIOD_PS``. The figures that follow the core clock are:

================================================  =======  =======
figure                                            900 MHz  1.0 GHz
================================================  =======  =======
``clk`` period                                    1111 ps  1000 ps
``clk`` setup uncertainty                         33.4 ps  30.0 ps
budget of the shader ports (``sh_*``)             723 ps   650 ps
budget of the AXI ports (``axi_*``)               500 ps   450 ps
budget of ``scan_in[6:0]`` and ``scan_out[6:0]``  556 ps   500 ps
bound of ``rst_n`` and of the clock crossings     1111 ps  1000 ps
================================================  =======  =======

The timing models and the functional constraints are written for each grade, named after it. A model's
library is named after the grade and corner (``crummock_cc_1g_slow``), its cell is ``crummock_cc`` in both
grades, and its first line gives the period that it was written for. The abstract, GDS, netlist and SPEF
are common to both grades, and so are the shift constraints, which hold no core period. The two grades'
models of one corner differ only in the minimum period of ``clk``, which holds the setup uncertainty. For
release 2.0 it is 1020.1 ps in ``crummock_cc_slow.lib`` and 1016.7 ps in ``crummock_cc_1g_slow.lib``. The
parent must take the models and constraints of one grade together.

``make handoff`` reads each grade's models and constraints back against the sign-off run of that grade,
``build/signoff/<grade>/report.json``. A model must carry the grade's library name and period, the run must
be one of the grade's configuration, and a constraint file that holds any core clock figure of the other
grade is refused, by the port group that the figure belongs to. ``make sdc-grade-check`` judges the
functional constraints in the same way as the plain timer reads them at each grade's period. ``make
handoff-bad`` hands the 900 MHz models, constraints and sign-off run in as those of the 1.0 GHz grade, and
each must be refused.

Release 2.0 was closed at 900 MHz. Its views of both grades were read back on its routed layout against
runs of the sign-off command's timing checks alone (``--only timing``), one for each configuration:

========  ===========  ==============  ===============  ==============  ===============
clock     check        900 MHz         900 MHz run      1.0 GHz         1.0 GHz run
                       hand-off SPEF                    hand-off SPEF
========  ===========  ==============  ===============  ==============  ===============
``clk``   setup at SS  +83.8 ps        +83.1 ps         -12.3 ps        -12.3 ps
``hclk``  setup at SS  +828.7 ps       +828.7 ps        +794.8 ps       +794.8 ps
``clk``   hold at FF   +8.0 ps         +8.0 ps          +8.0 ps         +8.0 ps
``hclk``  hold at FF   +9.1 ps         +9.1 ps          +9.1 ps         +9.1 ps
========  ===========  ==============  ===============  ==============  ===============

The 1.0 GHz run fails: 40 of 26,389 setup endpoints at SS miss by up to 12.3 ps, the worst from
``u_core.u_tag_pipe.t_line[3]`` to ``u_core.u_tag_pipe.d_new_word[171]``. Release 2.0 is therefore no
1.0 GHz part, and its 1.0 GHz views only show that the read-back works. At 900 MHz the ``clk`` setup slack
is 1 ps less than in the release run, since the shader port budget is now rounded up to 723 ps.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, chains 0 to 6 on ``clk`` and chain 7 on
``hclk``, with ``scan_en`` and ``scan_mode`` at 1 in the shift mode (10,000 ps on both clocks). The chain
lengths are written to ``reports/scan_chains.rpt``.

Seven-layer kit
---------------

``make kit`` runs ``flow/derive_kit.py``, which copies six files of the ASAP7 platform of
OpenROAD-flow-scripts into ``build/kit`` without the layers above M7, and then checks the copies.

======================  ===================================  ============================================
file in ``build/kit``   from the platform                    removed
======================  ===================================  ============================================
``tech.lef``            ``lef/asap7_tech_1x_201209.lef``     layers V7, M8, V8, M9, V9 and Pad, vias
                                                             VIA78, VIA89 and VIA9Pad, via rules M8_M7,
                                                             M9_M8 and Pad_M9
``rcx_patterns.rules``  ``rcx_patterns.rules``               every pattern that names a metal above M7.
                                                             LayerCount becomes 7, and M7, now the top,
                                                             gets empty UNDER and DIAGUNDER tables and
                                                             no OVERUNDER section
``setRC.tcl``           ``setRC.tcl``                        the resistance of V7 and V8
``make_tracks.tcl``     ``openRoad/make_tracks.tcl``         the tracks of M8, M9 and Pad
``asap7.lyt``           ``KLayout/asap7.lyt``                the layer map entries, connections and
                                                             symbols of V7, M8, V8, M9 and V9
``asap7.lyp``           ``KLayout/asap7.lyp``                the 19 layer entries on GDS layers 75, 80,
                                                             85, 90 and 95
======================  ===================================  ============================================

Everything else is kept as the platform gives it: the front-end layers, V0 to V6 and M1 to M7 with their
rules, their vias and via rules (the wide power via rules included), and the wire and via values of M1 to
M7. The cell LEFs, Liberty files and GDS are not copied, and the flow reads them from the platform. The
KLayout technology file also gets the kit folder as its base path and lists ``tech.lef`` with the three
cell LEFs, by absolute path, as its LEF files. The script ends by checking that no copy names a removed
layer, that LayerCount is 7 and that M7 is the top routing layer of ``tech.lef``. Run again from the
platform into an empty folder, it gives the same five files as ``build/kit`` and a technology file that
differs only in those paths.

``make kit`` also runs ``flow/derive_macro_views.py``, which writes ``fakeram_256x64.lib``,
``fakeregfile_64x64.lib`` and ``fakeregfile_128x64.lib`` into ``build/kit`` from the platform's Liberty
files of the same names, without their ``internal_power`` groups and ``cell_leakage_power``. Pins,
capacitances, timing arcs, area and the library's units and templates are kept as they are, and the script
checks that the copy differs from its source only in what it removed. The sign-off configuration times the
macros with these views, so that the power analysis takes each macro at the specification's figure alone.
The flow itself reads the platform's views, and the timing of both is the same at every endpoint.
