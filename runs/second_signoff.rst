Second whole sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder on a fresh checkout of commit
``287a1da``, with 8 threads: kit, synthesis, the layout stages to the GDS and the views, the whole sign-off
command, then the project's own checks. It took 48 minutes and at most 11.0 GB of memory. The run wrote
``runs/signoff.csv``.

What changed since the first whole run
--------------------------------------

The first run read 5.02% of drop on VDD and 7.03% on VSS. Its voltage map showed the drop spread over the
whole die at 15 to 30 mV, with the worst points at the macros that lay furthest from an M7 strap carrying a
feed point. The M7 straps stood every 8 um for each net, so only one strap in five had feed points on it,
and M6 carried the current sideways to the rest. The regrid was judged on the first run's final layout with
its instance power, before any new layout was made:

===================================================  ==========  ==========
grid on the first run's layout                       VDD drop    VSS drop
===================================================  ==========  ==========
as built (M7 every 8 um, M6 0.288 um)                5.02%       7.03%
M7 in columns of six under the feed points           4.98%       6.31%
the columns, and M6 0.416 um                         (not run)   5.30%
the columns, M6 0.416 um, M5 every 1.08 um over      (not run)   5.33%
macros
===================================================  ==========  ==========

Denser M5 over the macros gave nothing, so the macro pins are not the cause. The drop at each macro
followed its distance from the nearest column of its net, and the two-port macros, which draw 5.9 mW each
in this analysis on 234 um2, were worst. The grid now has the columns and the wider M6 (commit ``bf691fd``).

Detailed routing then left hold at FF at -2.4 ps on two address pins of the write-back macros, after the
repair at global route had left +10.0 ps. The new eco stage repairs hold on the extracted routed design,
with 2 ps kept, and routes the touched nets again (commit ``7f2657d``).

========================  ===========  ========  ===========  ==================================
after                     setup SS     TNS       hold FF      note
========================  ===========  ========  ===========  ==================================
clock tree, repaired      +7.5 ps      0         +6.0 ps
global route              +23.7 ps     0         -12.6 ps     no edge over its tracks
global route, repaired    +23.7 ps     0         +10.0 ps     1 edge in the 15% reserve
detailed route            +43.6 ps     0         -2.4 ps      0 markers, 0 antenna violations
eco                       +43.6 ps     0         +8.4 ps      280 cells added, 558 nets routed
                                                              again, 0 markers
sign-off, extracted       +47.1 ps     0         +8.4 ps      skew 22.5 ps, port skew 13.9 ps
========================  ===========  ========  ===========  ==================================

Result
------

The verdict was SIGNOFF OPEN: 27 checks passed and IR drop is open on its pending row. Frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (the record check writes the file on this run
rather than compare with it).

::

  OPEN  ir           0 of 2 items passed, 1236 s
          fail drop/VDD: 4.2657 % (at most 3), 29.9 mV at u_core.u_tag_pipe.g_tag_macro[1].u_tag.u_macro
          fail drop/VSS: 5.3363 % (at most 3), 37.4 mV at u_core.u_write_back.g_buffer[0].u_buffer.u_macro
  PASS  mutants      2 of 2 items passed, 1818 s
          note: survivor 22 (all): rtl/crummock_cc_pick.sv:21: u_core.u_write_back.u_slot_pick.prefix[0] stuck at 0
          note: survivor 96 (control): rtl/crummock_cc_reset_sync.sv:22: u_core_rst.scan_mode stuck at 0
          note: survivor 102 (control): rtl/crummock_cc_miss_table.sv:205: u_core.u_tag_pipe.d_record stuck at 1
  SIGNOFF OPEN crummock_cc (not signed off): 27 passed; open: ir

The sign-off command takes the macros at 113.9 mW of the 132.8 mW, the locked 32.8 mW added to the power of
their placeholder Liberty views. The project's own check takes them at the specification's figures:

::

  PASS ir_drop: VDD 1.70% (11.9 mV at macro_clock_buffer_5 (136.2420, 135.8100)); VSS 1.56% (10.9 mV at
  macro_clock_buffer_3 (12.5280, 49.6800)), at most 3%
  check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-ir;
  failed: none

On the first run's layout with the sign-off command's macro power, the own check read 5.73% and 7.91%,
against the command's 5.02% and 7.03%, so its solver reads about 13% higher and errs on the safe side.

The mutant check met its bars (96.7% of all mutants and 90% of the control mutants caught). After the run,
commit ``1ced584`` added a fabric reset in scan mode to the ``fabric_reset`` run and a fill-done operation
with every wait-list slot in use to the ``review`` run. Each fails with survivor 96 or 102 put into a copy of
the RTL by hand, and passes on the RTL. Survivor 22 changes only which free write-back slot a copy takes,
and so only the number on ``axi_awid``, which the specification leaves open. It has no test.

Repeat with the new cases
-------------------------

``make signoff`` ran again from an empty build folder on a fresh checkout of commit ``4ea6fb4``, which has
the new cases, without ``--record``. It took 47 minutes and at most 11.2 GB. The layout came out the same,
with every figure above unchanged, and the record check compared the run with ``runs/signoff.csv``:

::

  PASS  gatesim      24 of 24 items passed, 1304 s
  OPEN  ir           0 of 2 items passed, 1418 s
  PASS  mutants      2 of 2 items passed, 1971 s
          note: survivor 22 (all): rtl/crummock_cc_pick.sv:21: u_core.u_write_back.u_slot_pick.prefix[0] stuck at 0
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF OPEN crummock_cc (not signed off): 28 passed; open: ir

The mutant check caught 96.7% of all mutants and all of the control mutants. The project's own checks
passed again, with the same figures.

Commit ``b5948ca`` then added a directed run of review finding 13 to the ``review`` run and a core reset
in scan mode to the ``core_reset`` run. The workload run is unchanged. These cases passed gate-level
simulation on the same layout (``signoff run --only gatesim``, 24 of 24 items), but no whole run has been
made with them.
