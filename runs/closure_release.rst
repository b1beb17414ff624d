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

The drop follows the distance to the nearest feed point of the net. VSS is the worse rail, with its worst
point in the dense logic between the tag and wait-list macros in the middle of the die, as in the
feed-point record. Hold at FF is the smallest margin, on scan inputs of the return unit's registers. The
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
