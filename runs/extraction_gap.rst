Extraction gap
==============

On the routed and filled layout of release 1.2 the flow's extraction reads 102.83 pF of wire capacitance,
13.4% more than the sign-off command's 90.68 pF. The hand-off SPEF and timing models come from the flow's
extraction, and a parent that times the block with them reads hold 2.7 ps better than sign-off
(*Integration of crummock-cc*, section Constraints). The gap had been put down to the two extractors,
because the router gives its figure with either rules file. It has two causes, one on each side, and they
add up.

All runs read the release layout (``final.def`` and a copy of ``final.odb`` of the build on ``3e1ab18``),
the flow's ``final.spef`` and the sign-off command's ``parasitics/SS.spef`` of the same layout. The
sign-off command extracts with OpenROAD and the platform's ``rcx_patterns.rules``, the flow with the router
and the kit's seven-layer copy of it (*Integration of crummock-cc*, section Seven-layer kit). Both files
give ``*T_UNIT 1 NS``, ``*C_UNIT 1 PF``, ``*R_UNIT 1 OHM`` and ``PIN_CAP NONE``, every coupling is listed
by both of its nets, and every ``*D_NET`` total is the sum of its capacitors.

Comparison
----------

``make extraction-compare`` fits each routed net's capacitance against its length on each layer, its vias
and its pins (60,063 nets, R squared 0.97). Besides the two files of the release, the same extraction was
run in scratch sessions: the router with other options and with the platform's rules, and OpenROAD on
``final.def`` with either rules file. OpenROAD with the platform's rules gave the sign-off figures exactly
(90.680 pF, ground 39.543 pF). The timing rows are the flow's own timer on each SPEF, which read hold 0.3
ps above the sign-off command's +7.7 ps on the same parasitics.

==========================  ==================  ==================  ===========================
figure                      flow (router,       OpenROAD,           sign-off (OpenROAD,
                            seven-layer rules)  seven-layer rules   platform's ten-layer rules)
==========================  ==================  ==================  ===========================
total capacitance           102.832 pF          95.445 pF           90.680 pF
ground, coupling            71.04, 31.79 pF     45.35, 50.10 pF     39.54, 51.14 pF
nets with top layer M2      0.313 pF            0.261 pF            0.261 pF
nets with top layer M3      11.302 pF           9.624 pF            8.849 pF
nets with top layer M5      23.680 pF           21.808 pF           20.555 pF
nets with top layer M7      31.700 pF           30.883 pF           30.028 pF
M2 (fitted, fF/um)          0.222               0.191               0.190
M3                          0.162               0.152               0.139
M4                          0.158               0.151               0.147
M5                          0.183               0.173               0.168
M6                          0.135               0.133               0.131
M7                          0.152               0.162               0.161
setup at SS, func           +68.2 ps            +73.9 ps            +74.6 ps
hold at FF, both modes      +9.3 ps             +9.7 ps             +8.0 ps
==========================  ==================  ==================  ===========================

Units, scale and the counting of couplings are not the cause. With its coupling threshold at 0 the router
keeps 49.6 pF as coupling, close to sign-off's 51.1 pF, and its total stays at 102.832 pF, so grounded
couplings are counted once. Resistance agrees within 0.5% on every layer (M2 29.8 against 29.9 ohm/um).
Supply nets are in neither file. The router's figure barely moves with the rules file (103.316 pF with the
platform's), and removing the supply wiring from a copy of the layout lowered it by 3.6 pF only. Its
context depth moves it most (85.2 pF at depth 0, 97.8 pF at 1, 102.8 pF from 5 on), but no depth gives
OpenROAD's split by layer, so it is not a setting to change.

Cause
-----

The sign-off command extracts the seven-layer layout with rules written for ten routing layers
(``LayerCount 10``). With that file OpenROAD takes the pattern of a wire that has metal below and above from
the wrong place whenever the metal below is two or more layers down. A 20 um wire between two ground planes
shows it. In the table below the rules' value is twice the table's ground capacitance per side at the
largest spacing, times the length, as OpenROAD computes an isolated wire.

================================  ===========  ============  ============  ============
20 um wire, min width, alone      rules'       OpenROAD,     OpenROAD,     router,
                                  table (fF)   seven-layer   ten-layer     seven-layer
================================  ===========  ============  ============  ============
M3, nothing near                  1.281        1.282         1.282         1.283
M3 between M1 and M4              2.303        2.305         2.305         2.401
M3 between M2 and M4              2.702        2.705         1.540         2.789
M3 between M2 and M5              2.233        2.235         1.539         2.608
M4 between M2 and M5              2.592        2.595         1.493         2.598
M4 between M3 and M5              3.151        3.155         2.595         3.158
M5 between M3 and M6              2.799        2.802         0             2.914
M5 between M4 and M6              3.041        3.045         1.714         3.047
M2 between M1 and M3              2.734        2.736         2.736         3.257
M7 pair at 32 nm, coupling        2.462        2.466         2.466         2.263
one via, VIA23 to VIA67           0            0             0             0.003 to 0.009
================================  ===========  ============  ============  ============

With the ten-layer file, M3 between M2 and M4 gets the value of M1 below and M8 above, M4 between M3 and M5
that of M2 below and M5 above, and M5 between M3 and M6 reads zero. With the seven-layer file OpenROAD
matches every table. On the release layout this costs the sign-off extraction 4.77 pF (5.0%), on nets that
reach M3 to M7 and none on the M2-only nets, whose patterns are all over M1.

The router's extractor reads 7.39 pF (7.7%) more than OpenROAD from the same seven-layer rules. It adds
capacitance for every via (0.003 fF for VIA23 up to 0.009 fF for VIA67 in the probes, about 2.0 pF over the
685,000 vias of the layout by the fit). It reads 3 to 19% above the table in five of the eight probes with
metal below and above, most for M2 between M1 and M3 and for M3 between M2 and M5, and agrees in the other
three. It interpolates coupling between the rows of a table below a straight line, 8% under it at the
minimum spacing of M6 and M7, whose 32 nm falls between the rows for 24 and 48 nm. By the fit the wires
account for 5.2 pF of the difference (M2 +2.1, M3 +1.6, M4 +0.8, M5 +1.2, M6 +0.1, M7 -0.6 pF).

The flow thus reads about 8% above OpenROAD's reading of the same rules, and sign-off about 5% below it
through the rules file. In the flow's timer the sign-off parasitics give the worst hold of the three (+8.0
ps against +9.3 ps on the flow's), and most of that comes from the ten-layer rules, since OpenROAD with the
seven-layer rules gives +9.7 ps.

Next all-layer build
--------------------

The sign-off extraction should read rules for the layers that the layout has. The project's sign-off
configuration can give each corner its own rules (``rcx`` on a second entry of SS, TT and FF), which would
name the kit's seven-layer file. Sign-off's capacitance should then rise to about 95.4 pF, its setup fall
by under 1 ps and its hold rise by about 1.7 ps, as above. The router's 7.7% remains, so the last hold pass
on the sign-off parasitics stays. ``make extraction-compare`` should be run on that build, and its ratio
should come out near 1.08, highest on the nets that stay on M2 and M3 (about 1.2).

Commands
--------

::

    make extraction-compare THREADS=4 RESULTS=<release build>/crummock_cc EXTRACTION_SECOND=<SS.spef>
    make extraction-compare-bad THREADS=4 RESULTS=<release build>/crummock_cc EXTRACTION_SECOND=<SS.spef>

``<SS.spef>`` is a copy of the sign-off command's file, taken because a later sign-off run empties its
folder first.
The same target compared the OpenROAD runs with ``EXTRACTION_FIRST``, ``EXTRACTION_SECOND`` and
``EXTRACTION_NAMES``. The router ran ``extract_parasitics`` in scratch sessions through ``run_layout`` on a
copy of ``final.odb``, with the kit's and the platform's rules, ``-coupling_threshold`` 0 and 100,
``-context_depth`` 0 to 8 and ``-cc_model`` 0 to 20, and on a copy without the supply wiring. OpenROAD read
the kit's ``tech.lef``, the cell and macro LEFs and ``final.def``, then ran ``define_process_corner
-ext_model_index 0`` and ``extract_parasitics`` with each rules file. The probes are single DEF files with
one wire, two pins and ground planes of ``VSS``, extracted in the same three ways. Timing read each SPEF in a
session of the router with the flow's libraries and both modes' constraints, 4 threads.

``make extraction-compare-bad`` passed with 6 caught and 0 missed: a missing file, a SPEF cut inside a net,
a capacitor that is no number, a routed net left out, no ``*C_UNIT`` line and an unknown word in the
wiring of the DEF.

Note that sourcing ``setRC.tcl`` in a session of the router before any Liberty is read halves the extracted
resistance (12.4 against 23.7 Mohm in all). The flow reads Liberty first and is not affected.

Not checked
-----------

The sign-off command itself was not run with the seven-layer rules, so its own timing on them is an
estimate from the flow's timer. The router's treatment of vias and of wires between planes is known from
the probes only, and its share on the layout from the fit. Neither extraction was compared with a field
solver, so the rules' tables are taken as the reference. The FF and TT files of sign-off are the same file
as SS and were not compared separately. The probe layouts and scratch scripts are not in the repository.
