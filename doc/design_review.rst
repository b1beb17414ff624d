Design review of crummock-cc
============================

The architecture was reviewed before design work began, against the requirements alone. Concrete cases
were worked through it step by step, first for ordinary operation, then for limits, errors and mode
changes, and last for the area, pin and timing budgets. Each finding below was shown with a failing case,
and the specification carries its fix. Runs named ``+test=NAME`` are runs of the top-level testbench, and
``order_messages`` and ``order_pipeline`` are the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Primitive 5 writes quad 0x1000 with one slice of mixed byte enables, and primitive 6 reads the same
       quad one cycle later. The read takes the bypassed decrement in T and reads the bank two cycles
       before the merged row is written, so it returns the color from before the blend.
     - high
     - While a merge is in B or M its bank takes no other access, and D holds every operation that needs
       that bank. The merge write has the highest bank priority.
     - ``+test=order``, a mixed write followed by back-to-back reads of the same quad and of another row
       in the same bank
   * - 2
     - All replacement pointers are 0 after reset, so a stream of consecutive lines uses one way in every
       set and puts every fill and eviction on one bank. Four eviction reads, four fill beats and one or
       two writes a line hold the stream near 0.11 lines a cycle. With fill beats ranked above eviction
       reads, a beat can also overwrite its own dirty victim before it is copied.
     - high
     - Way w of set s is kept in bank (w + s) mod 4, and a beat waits until its victim row is copied. The
       fix first ranked eviction reads above fill beats. The RTL ranks fill beats higher, because a beat
       that loses its bank costs an R cycle that is not made up, and the data no longer rests on that
       order.
     - ``+test=workload`` on consecutive lines, with the L2 compared with the model after every
       write-back
   * - 3
     - Line 0x1000 is pinned by primitive 5 and has waiters R6 and R7. The write of primitive 5 releases
       R6, which matches its own entry and is appended behind R7, and no write is left to release the
       line. If released quads skipped the order check instead, R6 could read a filled line before the
       write of primitive 5 lands.
     - high
     - A released quad skips the match but keeps the order check. If it is still blocked it stays at the
       head of its list and the release stops. The entry is freed only when its list is empty.
     - ``order_pipeline``, ``+test=order`` for both cases
   * - 4
     - The last beat of a fill arrives while a hit to another way of the same set is between S and D. A
       separate fill write to the tag word is overwritten by D, and the way stays filling for ever.
       Setting ``valid`` at the head waiter's D instead lets a later read hit a row whose beat is still
       buffered.
     - high
     - Once every beat is in its bank and the critical beat has been forwarded, a fill-done operation
       passes through S, and its D sets ``valid`` and clears ``fill_busy``.
     - ``order_pipeline``, ``+test=order`` with hits to the other ways of the set at the last beat
   * - 5
     - An entry is held from allocation in cycle 0 through AR (1), the beats (161 to 164) and the release
       (165 or later). 32 entries then give at most 32 / 165 = 0.194 lines a cycle, short of 0.2, and
       every count below 42 misses min(N / 160, 0.25).
     - medium
     - The hold time is stated, and ``MISS_ENTRIES`` is set where the AXI read port binds. The target is
       unchanged. The RTL holds an entry about 171 cycles, which moves the lower end of the range from 42
       to 43.
     - ``+test=workload`` (``miss_lines_per_cycle``, ``miss_entries``), and the syntheses at 42 to 48
       entries in the run record *First synthesis at full size*
   * - 6
     - The critical beat gives good data to Q1, which pins the line. The second beat returns SLVERR and
       the line is left invalid. The write of Q1 then finds no pinned line. Dropping it leaves the count
       stuck, and after a refill of the line by another primitive it would decrement the wrong count.
     - high
     - The fill-done operation puts the line in a failed state that keeps pin counting, and the line is
       invalidated once its count is zero and no quad waits for it. A write that hits no way pinned by
       its primitive is dropped, reported, and changes no count.
     - ``+test=errors``, an error on the second beat with waiters of two primitives
   * - 7
     - ``rst_n`` falls while AR ID 3 and half a write burst are outstanding. After the sweep a new miss
       reuses ID 3 and takes the old line's beats, and the next write burst completes the old one.
     - high
     - ``rst_n`` is also the ARESETn of the AXI link and the reset of the shader ports.
     - ``+test=core_reset``, a reset in traffic with the L2 and shader models dropping their state, and
       an access in the first cycle after the core is ready
   * - 8
     - After an error event the fabric's receive phase is 1. ``hresetn`` alone returns it to 0, and the
       fabric records a second error that never happened. A core reset alone replays the last command,
       or loses one written during the reset.
     - medium
     - The side that leaves reset loads the other side's synchronized phase, and its synchronizer flops
       are outside its own reset. The fabric holds a new command while the core is in reset.
     - ``+test=fabric_reset`` after an error, ``+test=core_reset`` after a command and with a command
       written during the reset
   * - 9
     - Every victim is dirty, and B returns 160 cycles after the last W beat. A write-back slot held until
       B lives about 169 cycles, so 16 slots allow 16 / 169 = 0.095 lines a cycle.
     - high
     - The data slot is freed at the last W handshake. The addresses awaiting B are kept in a list of 48,
       which is checked before a fill is requested.
     - ``+test=workload`` with B at 160 cycles, ``+test=order`` with a miss to a line whose write-back
       awaits B
   * - 10
     - A wave of primitive 1 holds 15 returned quads and one unsent miss. Later waves block on its pins
       and fill the miss table, so the missing read cannot enter and the wave never writes. A FLUSH that
       closes the read port deadlocks in the same way.
     - medium
     - The shader engine sends reads in primitive order, and a write waits only for reads sent before the
       read that it answers. FLUSH and INVALIDATE keep both ports open, and INVALIDATE drops pinned lines
       when their count reaches zero.
     - ``order_messages`` with waves, ``+test=flush`` in traffic, ``+test=random``
   * - 11
     - M2 and M6 are both horizontal, so a grid of M1 and M2 rails with M6 and M7 straps connects only the
       rails that lie under an M6 strap.
     - medium
     - M5 straps cover the cell rows as well as the macros, and the track share of M5, M6 and M7 is
       reported.
     - the supply connectivity check of the flow (``make ci-flow``) and ``make check-grid-share`` on the
       placed design (M5 13.8%, M6 15.8%, M7 17.6%). Sign-off's grid check has not run, since there is no
       routed design yet
   * - 12
     - One primitive reads line A and then lines B and C of the same set, and each write waits for every
       read sent before its own. A misses and waits in its entry for a way, B and C take both ways and pin
       them, and their writes wait for A, which never returns. Found by the message model with one set of
       two ways. In the block a wave that touches five lines of one set does the same.
     - high
     - A miss claims its victim way when it allocates its entry. A read that finds no way that can be
       replaced, or no free entry, is not taken and waits in a replay buffer at the read queue until one
       frees.
     - ``order_messages``, ``+test=order`` with five lines of one set
   * - 13
     - The release of R1 in D empties the list of line A and frees its entry, while R3 of line A is in T.
       R3 matches the entry table of the previous cycle, finds the entry and is appended to it in the next
       cycle, so it waits in a list that no entry owns. Found by the pipeline model with a match in T that
       looked only at allocations in D.
     - high
     - The compare of the quad in T with the quad in D covers an entry that D frees as well as one that it
       allocates.
     - ``order_pipeline``, the assertion ``append_to_valid_entry`` in the miss table, and ``+test=review``
       (``release_beside_read``), which sends the read 0 to 8 cycles after the write that starts the
       release and meets the freeing D at 5 and 6 cycles. With the fix removed from a copy of the RTL the
       assertion fires, and without assertions the read never returns
   * - 14
     - One primitive reads lines A to D of one set, which pins all four ways, then line E of that set,
       then other quads of A to D. Under the plan E waits in its entry for a way, the later quads hit their
       own primitive's lines and raise the counts, and their writes may wait for E. No way frees.
     - high
     - As for finding 12. E is not taken, and the read queue is not popped behind it, so the later quads
       of A to D wait at the port until the writes for A0 to D0 free a way for E.
     - ``+test=review`` (``five_lines_one_set``), and ``order_messages``
   * - 15
     - Dirty line V is the victim of N, and W is held with every write-back slot busy, so V's rows are still
       in the bank. The plan forwards N's critical beat to the head waiter before the beat is in its bank.
       The waiter's write lands in V's uncopied row, V is written back with N's data, and the waiting beat
       then overwrites the write with the L2's old data.
     - high
     - The critical beat is forwarded in the cycle in which it is written into its bank, and never before,
       and a beat waits until its victim row is copied.
     - ``+test=review`` (``critical_beat_behind_victim_copy``) with full and mixed byte enables and hits to
       the same bank
   * - 16
     - Line L is pinned by P and has a waiter of Q. INVALIDATE sets ``drop``, and P's write takes the count
       to zero, so the plan invalidates L while Q still waits, and no later event releases Q. In ordinary
       traffic a miss right behind P's write can likewise take L, which has count 0, as its victim.
     - high
     - A way with a miss-table entry is never a victim, and a dropped line is written back and invalidated
       only once its count is zero and it has no entry. The release of Q runs first.
     - ``+test=review`` (``invalidate_waiting_line``, ``victim_with_waiter`` with the miss 0 to 2 cycles
       behind the write)
   * - 17
     - Dirty line V is replaced by N in D, and its write-back waits for a slot or for AW. The plan enters V
       in the awaiting-B list only later, so a read of V in that gap misses, finds V in no list, and fetches
       the L2's stale copy.
     - high
     - A fill is compared with the awaiting-B list, the write-back slots, the copy queue and the write-back
       request register, which together hold V from its D to its B response.
     - ``+test=review`` (``reread_of_evicted_line`` with AW held at offsets 0 to 7, W held with every slot
       busy, and B held with 48 write-backs awaiting B)
   * - 18
     - A helper quad misses line L, and INVALIDATE sets ``drop`` during the fill. The count never reaches
       zero, so under the plan the flag stays set and the command never ends. If the head waiter has
       coverage, its write can take the count to zero while L is still filling, and the plan writes back
       all four rows, three of them still the old line's.
     - high
     - A dropped line leaves only once its count is zero and it has no entry. The fill keeps its entry until
       fill-done, and a fill-done with an empty list also retires a dropped line.
     - ``+test=review`` (``invalidate_during_fill``, a helper alone, a helper with a waiter, and a head
       waiter whose write lands during a paused burst)
   * - 19
     - Dirty line V of set 63 was written while the block was idle. FLUSH starts, and a miss in set 63
       evicts V before the sweep reaches the set. The sweep finds nothing to write back there, and the
       command ends about 130 cycles before V's B response, because it waits only for write-backs that
       were awaiting B at its start or that it caused. STATUS.BUSY reads 0 with V's write outside the L2.
     - high
     - In the cycle after the sweep leaves the last set, every write-back not yet answered by B is
       marked, whatever caused it, and the command ends once those are answered. The case failed on the
       RTL before the change.
     - ``+test=review2`` (FLUSH with an old write evicted ahead of the sweep, B held)
   * - 20
     - A primitive two pixels wide on a 1024-pixel surface at 32 bpp puts its quads 8 KB apart, so five of
       its lines fall in one set. The fifth read waits in the replay buffer and holds every read behind it,
       hits to other sets included, for a fill and a shading round trip per four lines.
     - medium
     - No change. The cost is measured (0.047 reads a cycle against 0.78 for the same reads spread over
       the sets) and stated in the specification. A hashed set index is left for a derivative, since it
       changes the address layout and every model built on it.
     - ``+test=review2`` (strip against spread reads, figures ``narrow_*``)
   * - 21
     - With W held, the critical beat of a fill to bank 3 waits at the fill buffer's head for its dirty
       victim's row. The copy engine counts bank 3 as wanted by that beat and copies the other active job
       first, so the victim's copy and the beat wait up to 12 more cycles with ``axi_rready`` at 0.
     - medium
     - A head beat that waits for its victim's row does not count as wanting its bank, and the active
       copy job that holds the row goes first.
     - ``+test=review2`` (a fill beat waiting for its victim's copy)
   * - 22
     - INVALIDATE reaches line L while it fills, the head waiter's write lands, and a later beat returns
       SLVERR. The interface promised both that every write that reached such a line is in the L2 when
       STATUS.BUSY clears and that the writes answering every read of a failed fill are discarded.
     - medium
     - The interface excludes lines whose fill failed from the first rule. A failed line is never written
       back, so the L2 keeps its old data. The RTL already behaved so, and the reference model now checks
       it.
     - ``+test=review2`` (INVALIDATE during a fill that fails after the head waiter's write)
   * - 23
     - Reads of the 43-entry tables can pass the end. Synthesis warns about 15 reads of the arrays of the
       miss table and the fill engine, whose entry numbers are 6 bits wide. The simulator gives x past the
       end and the netlist any value, so a read used with a number of 43 or more would make the netlist
       differ from the RTL. No sequence at the ports was found that does so.
     - low
     - No change. The specification traces every read of those arrays to an index that is below 43
       whenever the result is used (section Table indices). The one assumption outside the block is that
       the L2 slice returns R beats only with the ID of an outstanding AR, as AXI4 requires.
     - the table of that section, the L2 model's check of ``axi_arid``, and the table-index assertions,
       one for each row, which ``make assertions`` runs in the twelve testbench runs and which ``make
       table-index-bad`` shows firing on a copy of the RTL whose AR pick gives 43
   * - 24
     - ``rst_n`` is low at a single rising edge of ``clk`` while AR, AW and W wait for ready and returns
       leave. The synchronized reset reaches the core only at the third edge, so the valid outputs are
       still driven at the two edges after ``rst_n`` rises, where the L2 slice and the shader engine are out
       of reset. In the run of ``make reset-pulse`` the L2 slice takes AR ID 0, AW ID 2 and a W beat at
       the second of them, and the shader engine takes two returns of reads that it dropped. The core
       forgets them. After the sweep it takes the old read's R beats, the read of a new miss with ID 0
       returns wrong data, every later write burst is one beat off, and a B response arrives for ID 2,
       which fails the assertion ``b_matches_one_entry``. No error is recorded. With ``rst_n`` low at two
       edges the valids are still driven at the first edge after it rises and fall without a handshake.
     - high
     - Closed in release 1.3 as a metal-only change on release 1.2's base layers, and in the RTL from
       release 2.0. Two pairs of port reset flops sample ``rst_n`` beside the core's synchronizer, one for
       the AXI valid outputs and one for ``sh_ret_valid``, and each output is ANDed with both flops of its
       pair, so it is 0 from the first edge after ``rst_n`` is sampled low until the core's registers are
       reset. The interface asks for a pulse of 1.5 ns.
     - the reset-pulse test (``tests/reset_pulse_tb.sv``), which runs ``rst_n`` low at one to four edges
       and below the minimum with traffic in flight at every port: ``make reset-pulse`` on the RTL (in CI)
       and ``make reset-pulse-netlist`` on the routed netlist (an own check); release 1.2 fails it in 16 of
       19 runs, its listed miss
   * - 25
     - Line X is dirty. FLUSH writes it back with AWID 0, and the L2 slice holds that write's B and commits
       its data only with the B, as AXI4 allows. A write of primitive P makes X dirty again, and a miss in
       X's set evicts it into slot 1 while AWID 0 still awaits B. The L2 completes AWID 1 first and AWID 0
       about 1,000 cycles later, so it keeps X from before P's write, and a later read of X returns the old
       data.
     - high
     - The AW register is loaded only while no write-back of its line awaits B, so two write-backs of one
       line are never outstanding together. The burst's line comes from a register, to keep the compare
       off the slot and line multiplexers.
     - case ``write_back_order`` of ``+test=review2``, with an L2 slice that commits at B and completes
       different IDs in any order; it fails on the release 3.0 RTL
   * - 26
     - A read of a dirty line X is accepted two cycles before the B of X's only outstanding write-back.
       The D that allocates the fill compares X with the awaiting-B list in the same cycle in which that
       B retires X's entry, and the entry's ``b_wait`` is set after the clear, so the fill waits for a B
       that never comes and the read is not answered. A read one cycle earlier or later is served.
     - high
     - ``b_wait`` of an entry allocated in the cycle of a B is left clear, so the entry is compared again
       before its AR.
     - case ``fill_wakes_on_b`` of ``+test=review2``, which takes the read at every cycle from six before
       to six after the B; it fails on the release 3.0 RTL
   * - 27
     - Line X is resident, and a read of X by a new primitive comes every 10 cycles, each answered by its
       write 20 cycles after its return. INVALIDATE is written. Each read waits for the previous
       primitive's write, is released when the count reaches zero and pins X again, so X is never free and
       STATUS.BUSY stays 1 for as long as the reads go on. After a fill error on X the same stream returns
       the error flag on every read and X is never fetched again.
     - high
     - A read of a failed line, or of one with ``drop`` set, is held in the replay buffer until the line
       has left, and then misses. The reads already listed keep the order rule, so the hold is bounded.
     - case ``overdraw`` of ``+test=review2``, with INVALIDATE and with a failing fill against such a
       stream; it fails on the release 3.0 RTL
   * - 28
     - A FLUSH runs when ``rst_n`` falls. The command's end (the done phase) and ``core_ready`` change at
       the same ``clk`` edge and cross to ``hclk`` through separate synchronizers, each bounded by one core
       period, so an ``hclk`` edge can take the new done phase with the old ``core_ready``. STATUS then
       reads BUSY 0 and CORE_RESET 0, and a driver takes the abandoned FLUSH as complete.
     - medium
     - The done phase of a command ended by a core reset changes only once the core has been down for nine
       cycles, after ``core_ready`` has crossed.
     - ``make status-reset`` (in CI) and ``make status-reset-netlist`` (an own check), which hold the
       input of ``u_core_ready_sync`` one ``hclk`` period late and read STATUS every ``hclk`` cycle at 16
       phases of the reset; all 16 cases fail on the release 3.0 RTL, and ``make status-reset-bad``
       refuses a copy without the mend
   * - R1
     - ``rst_n`` is low at edge 1 only. At edge 2 only the synchronizer's first stage has recorded the
       reset, and the core resets at edge 3. Whatever holds the valids at edge 2 must read a first stage,
       since spare flops have no set or reset, and a first stage that gates a port is a crossing that the
       sign-off command does not prove.
     - critical
     - The first port reset flop of each port group holds the ports at edge 2. The specification (section
       Resets) shows that a late resolution of it reaches a port only at an edge where ``rst_n`` is low or
       the second flop holds the ports, so no guaranteed case depends on its resolution time. The crossing
       is listed with scheme other and that reason in the sign-off configuration (the change's in 1.3,
       the base's from 2.0).
     - the reset-pulse runs with ``rst_n`` low at one edge, on the RTL and the routed netlist; the
       crossings check of the sign-off run
   * - R2
     - Without the three-edge rule there is no minimum: a pulse that no edge samples resets an L2 slice
       that resets on the level and not the core, whose miss table then waits for R beats that never come.
     - high
     - The interface asks for 1.5 ns, one period and a sampling window of at most 0.389 ns, and states
       what a shorter pulse does.
     - the reset-pulse runs with a 0.3 ns pulse between two edges, which check that the core is not reset
       (STATUS.CORE_RESET stays 0) and that a pulse of the minimum length then recovers the block
   * - R3
     - Correcting the flow's extraction changes the hold trim and every later stage, so the rebuilt 1.2
       database would no longer match the base layers that the change starts from.
     - high
     - The 1.2 flow is unchanged. The cause of the gap is recorded (run record *Extraction gap*) for the
       next build of all layers, and the hand-off of release 1.3 takes its parasitics and models from the
       sign-off command's extraction. Release 2.0 is that build: the sign-off command extracts with the
       seven-layer rules, and the flow's last hold pass reads that extraction.
     - the release run's comparison of the rebuilt final DEF with release 1.2's, and the hand-off timing
       check with the two-sided bound (``HANDOFF_BOUND=both``), in release 1.3's ``make eco-handoff`` and
       from release 2.0 in ``make handoff``
   * - R4
     - A copy that masks the ports from the synchronizer still drives ``axi_arvalid`` at edges where
       ``rst_n`` is low. The L2 model holds ready low in reset and flags a valid only after three reset
       edges, so no condition fires and the AXI4 reset rule is never checked.
     - medium
     - The test fails on any of the four valid outputs at 1 at an edge where ``rst_n`` is low, other than
       the first edge of a pulse (allowed in the interface with its reason), or at the first edge after it
       rises.
     - ``make reset-pulse-bad``, in which a copy of the RTL that leaves ``axi_arvalid`` unmasked fails 16
       runs on that rule
   * - R5
     - The fix changes behaviour that the locked testbench checks, and a listed item would leave the
       change's release run open.
     - medium
     - The patched copy, and from release 2.0 the RTL, passes the locked testbench unchanged.
     - the bench check of the sign-off run (in CI), and ``make assertions``
   * - D1
     - The ``rst_n`` sampling-window check runs only among the own checks of the 1.3 change. Without it the
       only constraint on ``rst_n`` is a 1111 ps maximum delay without a hold check, so a synchronizer stage
       by the east pin and port flops 230 um away could open a window over 389 ps and still pass sign-off,
       which would make the 1.5 ns rule false.
     - high
     - The window check is one of the base build's own checks, on the final netlist and the sign-off
       command's extraction, at SS and FF, with the three flops of the RTL's structure (the synchronizer's
       first stage and the first flop of each port reset pair).
     - ``make reset-window`` in ``make check-own`` of the release run, and ``make reset-window-bad``, which
       refuses a netlist without the port reset flops
   * - D2
     - The +50 ps setup and +7 ps hold margins are goals of the 1.3 change's configuration only. The base
       judges slack at 0, and the hold pass leaves output ports and setup-limited endpoints short on
       purpose, so a shift endpoint at +3 ps would pass a release run.
     - medium
     - The three goals (``setup_slack_func_SS_ns``, ``hold_slack_func_FF_ns``, ``hold_slack_shift_FF_ns``)
       are in the base configuration.
     - the goals check of the release run, which lists the three
   * - D3
     - The 1.3 patch has one pair of port reset flops and the 1.3 layout one pair for each port group. Cloned
       in a layout, registers exist that the RTL lacks, which breaks equivalence and the crossing entry. One
       pair left to the placer sits by the three AXI loads on the south edge, about 150 um from
       ``sh_ret_valid``, and misses the shader port's budget.
     - medium
     - The RTL has two named pairs, ``axi_port_rst_stage1/2`` and ``ret_port_rst_stage1/2``, with that
       reason in the specification (section Resets). The crossing entry and the window check name the same
       flops.
     - setup at SS on ``sh_ret_valid`` and the AXI valid outputs in the release run; equivalence in CI; the
       crossings check
   * - D4
     - The scan shift check and the floorplan check skip every ``spare_`` instance by name. A spare flop that
       a metal-only change puts to use, as 1.3 did with four, reads as idle, and no functional flop off a
       chain reads as met.
     - medium
     - Both checks, and the flow's chain trace, take a flop as an idle spare only when its clock and inputs
       are on tie nets and its output is open.
     - the scan check on the 1.3 changed netlist, which names its four used spare flops as off every chain;
       ``make check-scan-bad`` and the floorplan check's bad input with a spare flop put to use
   * - E1
     - A 1.0 GHz configuration that names ``design.json`` runs the bench and the power workload at its
       1.111 ns, while the power check asks for the constraints' period within 1%, so power fails at
       1.0 GHz and IR with it; let through, IR would read cell power about 10% low.
     - high
     - Each grade has its own design description: ``signoff/crummock_cc_1g.toml`` names
       ``designs/crummock_cc_1g.json``, whose ``clk`` runs at 1.0 ns.
     - the power and IR checks of the 1.0 GHz configuration, whose workload runs at the 1.0 ns period
       (power 57.1 mW, IR 2.57% on VSS on the release 3.0 layout)
   * - E2
     - One functional SDC feeds synthesis, every stage, the views and both configurations, so one grade's
       sdc check fails, and figures tied to ``clk`` (the one-period bounds on ``rst_n`` and between ``clk``
       and ``hclk``, the scan ports' budgets, the parent's ``rst_n`` bound) would stay at 900 MHz unseen.
     - high
     - The functional constraints take the core period as a variable of the mode (``CLK_PERIOD_PS``) and
       derive the 3% uncertainty, the 65%, 45% and 50% budgets and the one-period bounds from it; each
       configuration, the flow and each grade's views give the period.
     - the sdc and constrained checks of both configurations; ``make sdc-grade-check`` (in CI and among the
       own checks), which reads the constraints at each grade's period and fails on a figure of the other
       grade, and its bad input ``make sdc-grade-check-bad``
   * - E3
     - At 1.0 GHz every endpoint loses about 108 ps (36 ps at the shader inputs), while hold repair keeps
       55 to 90 ps of setup, so an endpoint brought to about +52 ps by SLVT takes no hold cell and may end
       under +7 ps at FF; a faster cell on a path that carries setup and hold loses about half its gain at FF.
     - high
     - The 2.0 layout was timed at 1.0 GHz first and its endpoints under +160 ps sorted by class with
       their hold at FF. The threshold swap aims at 80 ps where an endpoint's hold at FF is under 15 ps and
       never touches a cell that carries a hold path under 25 ps; hold repair keeps 60 ps at the tree and
       global routing; the banks hang at register latency and the macro clock buffers stand off the rail
       ends.
     - ``make endpoint-classes`` (run record *Release 3.0: the 1.0 GHz speed grade*, section The 2.0 layout
       at 1.0 GHz); setup and hold at both grades, and the goals check with its three margins, in the release
       run
   * - E4
     - Once the 1.0 GHz limits are locked, the lock check fails on main until the copy lands, the new layout
       moves the 900 MHz record past 2%, the new name has no rows and CI cannot record, and an earlier
       release's commit fails the lock check.
     - medium
     - The lock copy, both configurations and the design description landed together; ``make signoff`` runs
       both grades; CI runs the 1.0 GHz lock and design checks; both names were recorded by whole runs
       with ``--record``; the README says how an earlier release passes the lock check.
     - CI on the first landing; the record check of both names in the release run

Findings made later, by review or by the protocol models, are added to the table with the next number.
Findings 14 to 18 came from a second reading of the plan. Each was already handled by the specification,
and each directed case fails when the rule that handles it is removed from a copy of the RTL.

Findings 19 to 22 came from a review of the rules added after the first review (the victim claimed at
allocation, the replay of refused reads, the head waiter pinned at allocation, fill beats above eviction
reads and back-to-back release). It found the back-to-back release, the head-waiter pin and both resets
sound in every case that it tried. Each case was added to the testbench before the design was changed.

Finding 23 came from a warning of synthesis on the released design rather than from a failing case, and
no failing case was found for it.

Finding 24 came from a reading of the reset rule in the *Interface of crummock-cc* (section Reset), which
allowed ``rst_n`` to be low at a single edge. The case was then run at the ports. Its fix is in release 1.3,
as a metal-only change, and in the RTL from release 2.0. Release 1.2 keeps the case as a listed miss.

Findings 25 to 27 came from runs at the ports on the release 3.0 RTL, with an L2 slice that completes
write-backs of different IDs in any order and commits their data with the B, and with a shader engine that
reads one line for each new primitive before the previous primitive's write. Finding 28 follows from the
structure of the crossings and cannot show in a simulation without delays. Their fixes are in release 3.1.

Findings R1 to R5 came from a review of the plan for that fix as a metal-only change, read against the
requirements, the interface's Reset section, the reset synchronizer, the constraints, the spare-cell plan and
the testbench's models.

Findings D1 to D4 came from a review of the plan for release 2.0, the next build of all layers, read against
the requirements, the locked limits, the 1.3 patch and run record, the extraction study, both sign-off
configurations, the constraints, the reset synchronizer, the kit script and the own checks.

Findings E1 to E4 came from a review of the plan for a 1.0 GHz speed grade on the 2.0 design, read against
the requirements, both locked limits files, the design description, the sign-off configuration, both
constraint files, the flow's hold repair settings, the reset-window and reset-pulse tests, the
specification's clocking, reset, decoupling and grid sections and the 2.0 run record. It found the reset
window, the reset-pulse test and the IR budget sound for the new grade.
