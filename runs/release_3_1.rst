Release 3.1: four RTL defects mended
=====================================

Release 3.1 mends four defects of the release 3.0 RTL and lays the block out once more, on every layer,
with the flow, outline, pins, macros, feed points and scan plan of release 3.0. Both speed grades are
signed off again. Findings 25 to 28 of the *Design review of crummock-cc* give the failing cases.

The defects
-----------

=======  ==========================================  ============================================  ==================================
finding  release 3.0                                 mend                                          test
=======  ==========================================  ============================================  ==================================
25       two write-backs of one line in flight with  the AW waits while the awaiting-B list holds  ``write_back_order`` in
         different AWIDs; an L2 that commits at B    its line; the line comes from a register      ``+test=review2``
         and completes the later ID first keeps the  loaded at the head of the order
         old data
26       a fill allocated in the cycle of the B      ``b_wait`` of that entry is left clear, so    ``fill_wakes_on_b`` in
         that retires its line's write-back waits    the entry is compared again before its AR     ``+test=review2``
         for a further B; the read hangs
27       a dropped or failed line never leaves       a new read of such a line is held in the      ``overdraw`` in
         while each new primitive reads it before    replay buffer until the line has left, and    ``+test=review2``
         the previous one's write                    then misses
28       STATUS can read BUSY 0 and CORE_RESET 0     the done phase of a command ended by a core   ``make status-reset`` (CI),
         for a FLUSH that a core reset ended         reset changes once the core has been down     ``status-reset-netlist`` (own
                                                     for nine cycles                               check), ``status-reset-bad``
=======  ==========================================  ============================================  ==================================

Each test failed on the release 3.0 RTL before its mend was applied, and passes after it:

.. code-block:: text

   +test=review2 +review2_cases=write_back_order   (3.0)
   ERROR 12224.0 ns shader: read 233 (addr 0000fa1440 prim 108) returned wrong data: byte 0 is ae, expected 11
   +test=review2 +review2_cases=fill_wakes_on_b    (3.0)
   ERROR 12075.0 ns tb: ... the read of line 000020d29 taken -2 cycles from the B of its write-back has not
   returned 224 cycles after the later of the two (AR not sent)
   +test=review2 +review2_cases=overdraw           (3.0)
   ERROR 15363.0 ns tb: ... STATUS.BUSY is still 1 4000 cycles after INVALIDATE while reads of line
   00002262b go on (155 taken)
   ERROR 20806.0 ns tb: ... line 00002262c was not fetched again within 4000 cycles of its failed beat while
   reads of it go on (132 of 133 returns with the error flag)
   make status-reset                                (3.0)
   case  8, fall 3.750 ns after an hclk edge (0.500 of hclk, 0.177 of clk): FAIL [idle]: STATUS read 0x0
   (BUSY 0, CORE_RESET 0) at +7.50 ns, before CORE_RESET first read 1 at +10.00 ns, in 1 read
   FAIL status_reset: 16 of 16 cases failed on the rtl rtl at a clk period of 1.111 ns

On the mended RTL, the read taken next to the B returned at most 168 cycles after the later of its
acceptance and the B, STATUS.BUSY read 0 588 cycles after INVALIDATE while the reads went on, and the failed
line was fetched again 254 cycles after its failed beat. In the STATUS test BUSY cleared 5 to 7.5 ns after
CORE_RESET first read 1. The three review2 cases need an L2 slice that delays each B, answers different IDs
out of order and takes a write-back's data with its B, and a shader engine that keeps reading one line; the
STATUS test holds the input of ``u_core_ready_sync`` one ``hclk`` period late by a force, which a simulation
without delays needs to show the race.

What failed first
-----------------

* The first form of the AW compare (finding 25) compared the list with ``slot_line[ring_slot[ring_aw]]``
  behind two multiplexers and drove the AW load, which fans out to the 48 clock gates of the list. Synthesis
  at 1.0 GHz put it 290 ps short of the clock on its estimate (release 3.0's RTL: 159 ps). The burst's line now
  comes from a register loaded at the head of the order, and the AW leaves at the soonest a cycle after its
  burst reaches the head; the estimate became 180 ps short, on paths that 3.0 has too. The flow of the first
  form was stopped during placement and started again.
* With the mends, review2 failed on the L2 slice's check of the write-back slots: the held second AW of the
  line looked like a wrong slot pick after the block had been quiet for 64 cycles. The interface now lets an
  AW wait for the B of an earlier write-back of its line, and the check judges such a line from the last
  quiet point at which none of its write-backs awaited B. It still refused a slot pick that skips slot 0 (11
  runs failed) and one that skips slot 1 only for lines awaiting B (review2 failed).
* The planted fault ``tests/faults/aw_payload_stability.patch`` named the old AW load line and no longer
  applied; it now drops the handshake term from the new line, and the faults check caught all five.

The layout
----------

The flow ran once from synthesis at 1.0 GHz, on 8 threads, into an empty build folder (16 minutes to the
GDS). The flow's own timing, at 1.0 GHz:

===========  ==============================================================================
stage        result
===========  ==============================================================================
synthesis    53,476 cells (release 3.0: 50,307), 12,290 registers (12,256), 180 ps short on
             the estimate (159 ps)
global       -12.3 ps with ideal clocks
tree         -108.0 ps after the tree, +60.1 ps after setup repair and 353 SLVT swaps, hold
             +29.9 ps at SS and +9.6 ps at FF
route        0 global-route edges over their tracks, 26 more SLVT swaps, 0 markers, 0 antennas;
             setup +61.8 ps, hold +9.2 ps at FF
eco          2,008 hold cells (3.0: 2,490); setup +61.9 ps, hold +8.7 ps
final        setup +61.9 ps, hold +8.8 ps on the sign-off extraction of the filled layout
===========  ==============================================================================

The threshold swap took 379 cells (0.60% of the standard cells; release 3.0: 182). Of them 75 are in the
write-back unit and 67 on the AW load's cone, the list entries' clock-gate enables and slot and sequence
fields, which the compare of finding 25 lengthened; the rest lie where 3.0 had them, in the tag pipeline,
banks, miss table and fill engine. The 34 registers more are the line register of the AW (33) and its head
flag.

Sign-off
--------

Both grades were run whole with ``--record`` by ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on the
build of this layout (final DEF SHA-256 ``aea52342...``), at 900 MHz and then at 1.0 GHz: SIGNOFF PASS, 29
checks each, with frozen, antenna, rebuilt, levels and record not applicable (46 and 43 minutes). Against
release 3.0's whole runs:

==================================  ==================  ==================  ==================  ==================
figure                              3.0, 900 MHz        3.1, 900 MHz        3.0, 1.0 GHz        3.1, 1.0 GHz
==================================  ==================  ==================  ==================  ==================
setup at SS, ``func``               +108.3 ps           +103.6 ps           +68.3 ps            +69.0 ps
hold at FF, ``func`` and ``shift``  +8.0 ps             +8.9 ps             +8.0 ps             +8.9 ps
workload power at TT                51.39 mW            51.66 mW            57.11 mW            57.41 mW
IR drop, VDD and VSS                1.85%, 2.31%        2.10%, 2.33%        2.06%, 2.57%        2.33%, 2.59%
synthesis cells                     50,283              53,452              50,283              53,452
standard-cell area                  9,351.5 um2         9,689.4 um2         the same            the same
wire capacitance                    95.3 pF             106.5 pF            the same            the same
SLVT cells                          182                 379                 the same            the same
==================================  ==================  ==================  ==================  ==================

The bench ran its 12 runs with the three new cases in review2 on the RTL and, in gatesim, on the
synthesized and final netlists from three random starts and from all ones (24 of 24); coverage, mutants and
the five planted faults passed. The worst IR drop on VSS is again at a macro clock buffer
(``macro_clock_5_buffer``), 16.3 mV at 900 MHz and 18.1 mV at 1.0 GHz. The project's own checks passed 10 of
10 on the final design, among them the STATUS test and the reset-pulse test on the routed netlist at both
periods.

The ``rst_n`` sampling window widened from 120.3 to 281.5 ps at SS (70.2 to 142.8 ps at FF) and stays within
the 389 ps of the specification. The path from the pin to the two port reset flops now passes two inverters
and a buffer that repair added for slew (319 ps at SS), while the core's synchronizer is reached directly,
so the flops' windows no longer overlap as in 3.0.

Release run
-----------

``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` on a clean clone of ``6e6bfb0`` into an empty build
folder rebuilt the layout with the same final DEF (SHA-256 ``aea52342...``) and ended SIGNOFF PASS for both
grades, 30 checks each, record 28 of 28 and goals 7 of 7; the own checks passed 10 of 10 and the hand-off
read-back of both grades passed, in 1 h 53 min. CI (``.ci/run``) passed on a clean clone of the same commit in
21 min 36 s at 4 threads, with the release run beside it.

Not run or not changed
----------------------

* The protocol models were not changed or run: they bound the number of reads and cannot show a stream that
  never ends (finding 27), do not model the time at which the L2 takes a write's data (finding 25), and hold
  no crossing (finding 28).
* The ECO drill was not repeated on the new layout. Its change description and patch
  (``tests/eco/param_revision.eco`` and ``.patch``) name nets of the release 3.0 layout and run at that
  release's commit.
* The slot check of the L2 slice stays stricter than the interface for an AW queued behind a held one, and
  for a held AW that would explain an earlier slot pick when the block falls quiet; no run meets either.
* The STATUS test holds the synchronizer's input one ``hclk`` period late, more than the one-period bound of
  the crossing, so it forces the race rather than showing that the crossing's delays reach it.
