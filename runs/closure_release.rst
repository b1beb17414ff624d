Closure and release
===================

This record covers the first whole run that passed, on the closure layout, and the release run.

The closure layout
------------------

Three changes since the second whole run moved the layout and its figures. The RTL now ends FLUSH and
INVALIDATE only after every write-back that is open when the sweep leaves the last set, and copies first
the victim row that a waiting fill beat needs (review findings 19 and 21). The sign-off configuration
times the macros with views that carry no power of their own, so the power analysis takes each macro at
the specification's 1.6 or 0.9 mW. The feed points lie on one 40 um array that both nets share, with the
M7 straps of both nets in every column (run record *Feed points on one array*).

The new RTL was laid out from synthesis first on the old grid, in a working copy of commit ``5d87377`` with
the RTL change applied, to see its timing before the grid changed. After the eco stage it gave setup +57.4
ps at SS and hold +8.3 ps at FF, against +43.6 and +8.4 ps for the old RTL in the same flow, so the
change cost no timing. The synthesized netlist has 49,772 cells against 49,734.

Whole run on 903581b
--------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on commit ``903581b`` in the build folder of the
working checkout, from synthesis onwards, since the RTL had changed. It took 47 minutes for the sign-off
command. The verdict and the own checks:

::

    SIGNOFF PASS crummock_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  ir           2 of 2 items passed, 1813 s
            note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 14 points of power.sources
    PASS  faults       5 of 5 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 2712 s
            note: survivor 27 (all): rtl/crummock_cc_write_back.sv:592: 'beat_blocked[beat_head]' stuck at 0, in the logic of u_core.u_write_back.head_waits
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views; failed: none

==============================  ================  ================
figure                          second run        this run
==============================  ================  ================
setup slack, SS                 +47.1 ps          +75.0 ps
hold slack, FF                  +8.4 ps           +7.1 ps
clock skew                      22.5 ps           19.2 ps
cells after synthesis           49,734            49,772
placed standard cells           65,794            64,899
power on the workload           132.8 mW          52.5 mW
of which macros                 113.9 mW          33.2 mW
static drop, VDD / VSS          4.27% / 5.34%     2.23% / 2.66%
M5 / M6 / M7 track share        13.8 / 20.4 /     13.8 / 20.4 /
                                21.8%             22.5%
router markers, DRC, LVS        0, pass, pass     0, pass, pass
mutants caught, all / control   96.7% / 100%      96.7% / 100%
==============================  ================  ================

VSS is the worse rail. Its worst point (18.6 mV) is at (103.7, 136.1) um, at the end of a cell row beside
the macros in the middle of the die, and the worst VDD point (15.6 mV) at (136.2, 105.0) um lies in the
same spine. Both are row ends beside a macro, as in the feed-point record, where the voltage maps showed
such a row end fed from one side only. Hold at FF is the smallest margin, on scan inputs of the return unit's registers. The
eco stage keeps 2 ps of hold, and this layout needed no repair from it.

The one surviving mutant switched off the copy-order fix of finding 21. The testbench's case for that
finding measured a window that the fix did not change, so the case was reworked to reach the state that
the finding describes, with the victim's copy running beside another copy. It now fails on that mutant and
on the RTL before the fix (18 cycles with ``axi_rready`` at 0 against 6), and ``runs/signoff.csv`` holds
the bench figures of the reworked case (``signoff run --only bench --record`` on commit ``da0ebd4``). The
rest of the record is from this run.

After this run the hand-off was built on the same layout and read back (``make handoff``): the abstract
loaded on the seven-layer kit with all 1,467 pins reached, both timing models carried the die's area, and
the standalone constraints gave the sign-off run's slacks within 4.2 ps. The integration notes give the
figures.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit ``5139a81``, the release
commit, into an empty build folder: kit, synthesis, the layout stages to the GDS and the views, the whole
sign-off command under the release bars, the project's own checks and the hand-off. It took 59 minutes in
all, 52 of them to the sign-off command's verdict, while CI ran beside it for 11 minutes. It gave the same
layout as the run on ``903581b``: every figure of ``runs/signoff.csv`` matched, so the record check passed
and the file was not renewed.

::

    PASS  mutants      2 of 2 items passed, 2305 s
    PASS  faults       5 of 5 items passed, 166 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS crummock_cc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check-own: passed: check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views; failed: none
    handoff: passed: check-gds-layers check-handoff-lef check-handoff-models check-handoff-timing; failed: none

=================================  ===========================================
figure                             release run
=================================  ===========================================
setup slack, SS                    +75.0 ps
hold slack, FF                     +7.1 ps
clock skew                         19.2 ps
static drop, VDD / VSS             2.23% / 2.66%
power, of which macros             52.5 mW, 33.2 mW
cells after synthesis, placed      49,772, 64,899
router markers, DRC, LVS           0, pass, pass
mutants caught, all / control      100% / 100%
coverage, lines / branches         100% / 99.6%
=================================  ===========================================

The four checks that were not applicable have nothing to judge in this block: nothing is frozen, the kit
has no antenna rules, no view is committed for a rebuilt comparison, and no macro is a hardened block of
its own. Not run in this record: flat timing in a parent, which belongs to chip integration, and the
protocol models (``make model``), which are outside the sign-off run.
