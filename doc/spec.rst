Specification of crummock-cc
============================

crummock-cc is the ordered framebuffer-fetch color cache that serves one shader engine of the GPU's render
backend. Shader programs that read the destination color send quad reads to it, and the blended result comes
back as a quad write. The block holds 32 KB in 128-byte lines, four ways of 64 sets, and returns the
destination color of each 2x2 quad in primitive order. Lines are fetched from and written back to the L2
slice over a 256-bit AXI4 manager port. Enable, flush, invalidate and error status are reached through
AHB-Lite registers on the fabric clock.

The block is one flat hard block in ASAP7 with signal routing on M2 to M7, closed at 900 MHz at the slow
corner (SS, 0.63 V, 100 C). The ports and registers are given in the *Interface of crummock-cc*.

Units
-----

The top module ``crummock_cc`` has the parameter ``MISS_ENTRIES`` (43, within the range 42 to 48), which sets
the number of miss-table entries and the AXI read IDs in use, and is read back in PARAM. The reason for its
range is given under `Throughput`_.

==================  ============================  ========  =====================================================
instance            module                        clock     function
==================  ============================  ========  =====================================================
``u_core_rst``      ``crummock_cc_reset_sync``    ``clk``   core reset synchronizer, output ``core_rst``
``u_fabric_rst``    ``crummock_cc_reset_sync``    ``hclk``  fabric reset synchronizer, output ``fabric_rst``
``u_rd_queue``      ``crummock_cc_rd_queue``      ``clk``   read request queue
``u_wr_queue``      ``crummock_cc_wr_queue``      ``clk``   write queue, one ``crummock_cc_wr_slice`` a slice
``u_core``          ``crummock_cc_core``          ``clk``   tag pipeline, miss table, way banks, fill and eviction
``u_ctrl``          ``crummock_cc_ctrl``          ``clk``   core side of the command, status and error crossings
``u_regs``          ``crummock_cc_regs``          ``hclk``  AHB-Lite subordinate and registers
==================  ============================  ========  =====================================================

The core is made of these units:

=================================  ===================================================================
module                             function
=================================  ===================================================================
``crummock_cc_tag_pipe``           stages S, T and D, the tag store and the replay buffer
``crummock_cc_miss_table``         miss-table entries, wait lists and the release of waiters
``crummock_cc_banks``              the 16 way-bank macros and their access priority
``crummock_cc_return``             stages B, M and R, the merge of mixed byte enables and the
                                   critical-beat forward
``crummock_cc_fill``               AR and R channels, fill buffer, fill-done operations
``crummock_cc_write_back``         write-back requests, awaiting-B list, copy engine, write-back
                                   buffer, AW, W and B channels
``crummock_cc_sweep``              the set counter of FLUSH, INVALIDATE and the reset sweep
``crummock_cc_pick``               lowest-set-bit finder
=================================  ===================================================================

The macros are reached through wrappers in ``rtl/``.

======================  ===============================  ==================================================
storage                 implementation                   contents
======================  ===============================  ==================================================
tag store               3 x ``fakeregfile_64x64``        one 192-bit tag word a set
wait-list store         1 x ``fakeregfile_128x64``       the 128 quad records of the wait lists
miss table              ``MISS_ENTRIES`` entries, flops  one entry a missing or order-blocked line
way banks               16 x ``fakeram_256x64``          32 KB of line data
write-back buffer       4 x ``fakeregfile_64x64``        16 line slots, macro k holds slice k
awaiting-B list         48 entries, flops                line addresses of write-backs not yet answered
fill buffer             2 beats, flops                   read beats on their way to the banks
======================  ===============================  ==================================================

Addresses and data layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses are 40-bit byte addresses. A line is 128 bytes and is held as four 32-byte rows. A quad is 32
bytes at 64 bpp and fills a row. At 32 bpp a quad is 16 bytes, and a row holds two quads. A return always
carries the whole row, so the block has no use for ``sh_rd_bpp64`` or for address bits 4:0.

=========  =======  ======================================================
bits       width    field
=========  =======  ======================================================
39:13      27       tag
12:7       6        set
6:5        2        row within the line
4:0        5        byte within the row
=========  =======  ======================================================

The way banks are 16 macros, one for each bank b and slice k (b and k from 0 to 3). Slice k is bits 64k+63
to 64k of a row. Way w of set s is kept in bank (w + s) mod 4, at macro address {set, row}, so one access to
a row uses the four macros of one bank. One way of consecutive sets falls into a different bank each time. A
stream of misses to consecutive lines, which all start from the same replacement pointer, therefore spreads
its fills and evictions over the four banks.

Port queues
-----------

Each shader request port has a queue of four entries in flops, which also serves as its skid buffer.
``sh_rd_ready`` and ``sh_wr_ready`` are driven from registers, which are loaded with the queue being open
and not full in the next cycle. No path runs from a ``sh_`` input to the core without a register, so a
request reaches the head of an empty queue in the cycle after its handshake. The core pops the head in the
cycle in which S selects it. With the core popping every cycle, each port sustains one transfer a cycle.

The read queue is open while the core is ready and CTRL.ENABLE is 1 (``cfg_enable``), and the write queue
while the core is ready. A ready output follows ``open`` one cycle later, and a transfer in that cycle is
accepted and delivered as usual.

The write queue holds the 256-bit row and the 32 byte enables of each entry, with the address and the
primitive. It is cut into four slices of 64 data bits and 8 enables, each placed above its own column of
macros.

Tag pipeline
------------

Quads and internal operations pass the pipeline stages A S T D B M R. The table gives the cycle of each
stage for a read that is accepted at ``sh_rd_`` in cycle 0 and hits without contention.

=====  =====  ==========================================================================================
stage  cycle  work
=====  =====  ==========================================================================================
A      0      handshake at the port, and the head register of the read queue is loaded
S      1      one operation is selected, and its set is sent to the read port of the tag store
T      2      the tag word is read and the updates of the two operations ahead are bypassed. The four
              tags are compared, the order state is checked, a victim is chosen, the line address is
              matched against every miss-table entry and against the operation in D, a free entry and
              free list slots are picked, and the new tag word is computed
D      3      the tag word is written, the bank is accessed (a read for a hit or a merge, or a direct
              write), the miss table is updated and a record is appended to a wait list
B      4      the bank data is out. Each slice selects the hit way from its four banks, merges the bytes
              of a read-modify-write, and loads the M register
M      5      the M register holds the row, and a merged row is written back to its bank from here
R      6      ``sh_ret_valid``, ``sh_ret_data``, ``sh_ret_slot`` and ``sh_ret_error`` are driven from
              registers beside the north pins
=====  =====  ==========================================================================================

S chooses from six sources in this order of priority:

1. the head of the write queue,
2. a fill-done operation,
3. a sweep operation,
4. a quad released from a wait list,
5. a read from the replay buffer,
6. the head of the read queue.

A read from the replay buffer or the read queue is selected only while the miss table has more free entries
than there are reads in T and D, and at least 2 x (reads in T and D + 1) free list slots. An entry that the
operation in D frees, and one that a fill-done operation in T will free because its list is empty, count as
free. Otherwise the reads wait, and writes, releases and fill-done operations still go.

D is the only stage that writes the tag word, and writes it for a taken read, an allocation, a write, a
fill-done operation and a sweep operation. An append, a refused read and a blocked release leave it as it
is. An operation in T reads a word that the two operations ahead of it may still change (the one in D, and
the one whose write met its read in the tag store), so T takes their updates in place of the stored word.
The miss-table match and the allocation form a loop of one cycle. A quad in T also compares its line with
the quad in D, so back-to-back quads to one line find the entry that D allocates in the same cycle and are
queued behind it.

Tag word
~~~~~~~~

Each set has one tag word of 192 bits, of which 190 are used. It holds the state of all four ways and the
replacement pointer, so that one read in S gives T all it needs. Tag macro m holds bits 64m+63 to 64m. The
bits of way w begin at 47w.

=========================  ===============  ======================================================
bits (way w)               field            meaning
=========================  ===============  ======================================================
47w+26 to 47w              ``tag``          address bits 39:13
47w+27                     ``valid``        the line holds data that may be read
47w+28                     ``dirty``        the line differs from the L2
47w+29                     ``fill_busy``    a fill of this way is in progress
47w+30                     ``drop``         INVALIDATE found the line in use
47w+34 to 47w+31           ``count``        reads taken by the owner that still await their write
47w+46 to 47w+35           ``owner``        primitive sequence of the reads that pin the line
189 to 188                 ``pointer``      first way to try as a victim in this set
191 to 190                 (unused)         written as 0
=========================  ===============  ======================================================

Line states
~~~~~~~~~~~

A line is pinned while its ``count`` is not zero. An invalid way always has ``count`` 0. The flags of a way
give these states:

===========  =========  =============  ========  =========================================================
state        ``valid``  ``fill_busy``  ``drop``  behaviour
===========  =========  =============  ========  =========================================================
invalid      0          0              0         misses, and is the first choice as a victim
valid        1          0              0         hits. A victim is written back first if ``dirty`` is set
filling      0          1              0 or 1    a fill is in progress. Only its head waiter reads it, from
                                                 the critical beat, and only the head waiter's write lands
failed       1          1              0 or 1    the fill ended with an AXI error. Its waiters return the
                                                 error flag, new reads are held, and writes only decrement
                                                 ``count``
dropped      1          0              1         INVALIDATE found the line in use. New reads are held. It
                                                 is written back if dirty and invalidated once it is free
===========  =========  =============  ========  =========================================================

Order rule
----------

The order rule keeps the quads of one line in arrival order and makes a later primitive wait for the writes
of an earlier one. It is kept per line with ``count`` and ``owner``.

A read from the read queue or the replay buffer whose line is failed, or has ``drop`` set, is neither taken
nor listed. It is held like a read that finds no way (see `Miss table`_) until the line has left the cache,
and then misses. Each read that took such a line would pin it again, so a stream of primitives that read one
line, each before the previous one's write, would keep it in the cache for as long as the stream lasts. The
line leaves once the reads already listed for it and the reads that pin it have been answered by their
writes, so the hold is bounded.

Otherwise a read whose line has a miss-table entry is appended to that entry's wait list, whatever the state
of the line, so quads of one line are always released in arrival order. A read of a valid line is taken when
it is a helper quad, or when ``count`` is 0, or when ``owner`` is its own primitive and ``count`` is below
15. A taken read with nonzero coverage increments ``count`` and sets ``owner`` to its primitive. A read of a
valid line that cannot be taken allocates an entry in the WAIT state and becomes the first record of its
list. A read of a missing line allocates an entry in the FILL
state and a victim way (see `Miss table`_).

A read with zero coverage is a helper quad. It waits for a missing line and keeps its place in a wait list,
but it neither waits for nor pins an earlier primitive's writes, and no write answers it. Its return holds
the line as it stands when the bank is read.

A write hits a way whose tag matches, whose ``count`` is not zero and whose ``owner`` is the write's
primitive, whether the way is valid or still filling. It decrements ``count``, sets ``dirty`` if any byte
enable is set, and writes its row under its byte enables. A write with all byte enables at 0 changes only
the count. A write to a failed line only decrements ``count``. A write that hits no way is dropped, is
reported as WRITE_DROPPED and changes no count. Writes are not put into wait lists.

When ``count`` of a line with an entry in the WAIT state reaches zero, the entry starts its release. A
fill-done operation starts the release of its entry when the list holds records, and frees the entry when it
does not. One entry is released at a time, the lowest first. Its records are read ahead of the list head and
sent through S back to back. A released quad skips the miss-table match but is checked again in T. The first
released read with nonzero coverage takes the line for its primitive, and the following records of that
primitive are taken behind it. A released quad that cannot be taken stops the release. It stays at the head
of its list, the entry returns to WAIT, and the released quad behind it in T is discarded. The list head
moves only when D takes a released quad, and the entry is freed in the D that takes its last record.

Miss table
----------

The miss table has ``MISS_ENTRIES`` entries in flops. An entry is allocated for a line that misses and for a
line whose quads must wait behind a pin. Its number is the AXI read ID of the line's fill.

=============  ===================================================================
field          contents
=============  ===================================================================
valid          the entry is in use
state          FILL, WAIT or RELEASE
line           address bits 39:7
way            the way that holds or receives the line
list           the wait list holds records
head, tail     first record and the reserved slot at the end of the list
=============  ===================================================================

The fill engine keeps, for each entry, the critical row, the head waiter's return slot, the progress of the
request and its beats, the error flag, and whether the forward and the fill-done operation have been issued.

The wait lists are linked lists of 64-bit records in the wait-list store. Only reads are listed, since the
data of a write is not stored there. A list always ends in a reserved slot that is not yet written, whose
number is the last record's next pointer, so an append is a single write to the macro. The first append to a
list takes two free slots. The 128 slots therefore hold at least 128 minus the number of entries with a
list.

=========  =========  ==================================================
bits       field      contents
=========  =========  ==================================================
1:0        row        row of the quad in its line
2          helper     the quad has zero coverage
14:3       prim       primitive sequence
21:15      slot       return slot
28:22      next       number of the next record
63:29                 0
=========  =========  ==================================================

The match in T compares the line address with all valid entries in one cycle. Its compare with the operation
in D covers an entry that D frees as well as one that D allocates, so a quad cannot join a list that no
entry owns. A read that misses claims its victim way in the same D in which it allocates its entry, and the
way becomes filling at once. A way can be a victim when it is not pinned, not filling and has no entry.
The first invalid candidate from ``pointer`` on is chosen, and otherwise the first candidate from
``pointer`` on. ``pointer`` then moves
to the way after the victim.

A read from the read queue that misses and finds no candidate way in its set, or whose line is failed or
dropped, is not taken. D moves it, with
the read behind it in T, into a replay buffer of two reads, and S selects no read in that cycle. The read
queue is not popped while the replay buffer holds a read. The first read is offered again once a D operation
that writes the tag word of its set leaves a way with ``count`` 0 that is not filling, and the second
follows it. Released quads and writes pass the replay buffer. The reason is given under `Protocol model
findings`_.

The quad that allocates an entry in FILL is its head waiter. It pins the new line at once, unless it is a
helper quad, and it is returned from the critical beat (see `Fill`_) without a second pass through the
pipeline.

Fill
----

In the D that allocates a fill, the line is compared with every write-back not yet answered by B, in the
awaiting-B list, the slots of the write-back buffer, the copy queue and the write-back request register. If
it is found in none of them and the AR register is free, the AR register is loaded in that D, and
``axi_arvalid`` is 1 in the next cycle. Otherwise the entry waits. The waiting entries are taken lowest
first and compared again in the cycle before ``axi_arvalid``, and a line still found waits for the next B
response and tries again. A B response in the cycle of the compare in D can free the very write-back that
the compare finds, and no later B may come, so an entry allocated in that cycle is compared again without
waiting. AXI keeps no order between reads and writes, so the L2 then returns the data that
was written back. The request is a wrapping burst of four beats that begins at the critical row, the row of
the head waiter.

Beats are held in a fill buffer of two beats. ``axi_rready`` is driven from a register and is 1 while at
most one beat will be held after the cycle. The row of a beat is the critical row plus the number of beats
already received for its ID, so bursts of different IDs may interleave. Each beat is written into its bank.

The critical beat is forwarded to the head waiter in the same cycle in which it is written into its bank,
and never earlier, so the head waiter's write, which can only follow its return, always lands after the
beat. The forward waits in one register for a cycle in which B holds no return and no merge. While it waits,
S selects no read, write or released quad, so the wait is at most three cycles. Other quads of the line are
not returned before the fill-done operation, so no other write to the line can come earlier.

Once all four beats are in their banks and the forward has left, a fill-done operation passes through S.
When nothing else waits, the cycle that writes the last beat also offers fill-done, so it is in S in the
next cycle. Its D sets ``valid`` and clears ``fill_busy``. Later quads of the line therefore return after
the head waiter. A read hits the line only after fill-done.

Table indices
~~~~~~~~~~~~~

The per-entry state of the miss table and of the fill engine is kept in arrays of ``MISS_ENTRIES`` (43)
elements, while an entry number is 6 bits wide. A read with a number from 43 to 63 passes the end of its
array, where the simulator gives x and the netlist any value. Synthesis warns about one read in each of 15
such arrays (*Tools*, section Log excerpts). The table below covers every read of those arrays with a
variable index, 22 in the logic and one in an assertion, and none of them is used with a number of 43 or
more.

Most rows rest on three rules:

- A pick (``crummock_cc_pick``) gives the number of a request bit that is set, or 0 when none is, so its
  result is below 43 in every cycle.
- A register that holds an entry number is loaded in the same cycle as the valid flag or operation that it
  belongs to, from a pick, from another such register or from ``axi_rid``. Until then it may hold any
  value, for example after power-up or a scan shift, but reset clears the valid flags.
- Every ``axi_arid`` is an entry number, either ``free_entry`` in the D that starts the fill or the pick of
  the AR candidate. The L2 slice returns each R beat with the ID of an outstanding AR, as AXI4 requires, so
  ``axi_rid`` is below 43 at every R handshake.

.. list-table::
   :header-rows: 1
   :widths: 24 20 22 22 12

   * - arrays (module) and read
     - index
     - used only when
     - below 43 because
     - assertion
   * - ``has_list``, ``list_tail`` (miss table), read as ``entry_list`` and ``entry_tail`` for the operation
       in T
     - ``t_entry``, loaded from ``done_entry`` by a fill-done operation and from ``release_entry`` by a
       released quad. For other operations it keeps an older value, or after reset an unknown one.
     - a fill-done operation or a released quad is in T
     - ``done_entry`` and ``release_entry`` are below 43 whenever they are offered (rows for ``line_of``
       and the release engine).
     - ``t_entry_index``
   * - ``has_list``, ``list_tail`` (miss table), for an append in D
     - ``d_entry``
     - D fires with ``d_record``
     - An append takes ``match_entry`` with ``match_hit`` (next row), and a read that waits behind a pin
       takes ``free_entry``, which is a pick.
     - ``append_index``
   * - ``entry_state`` (miss table), for a release event
     - ``d_entry`` of a write, which is ``match_entry`` from T
     - D fires a write with ``d_release_event``, which T sets only together with ``match_hit``
     - ``match_entry`` is then the entry that D allocates in the same cycle, or the one valid entry of the
       line. A line never has two valid entries, because a read allocates an entry only when it finds no
       match, and the match covers the entry that D allocates.
     - ``release_event_index``
   * - ``list_head`` (miss table), for the slot that is freed when a record is taken, and ``has_list`` in
       the assertion ``consume_from_list``
     - ``d_entry`` of a released quad, which is ``release_entry``
     - D takes a released quad (``d_consume``)
     - ``release_entry`` is ``engine_entry`` (next row).
     - ``consume_index``
   * - ``entry_line``, ``list_head`` (miss table), loaded into the release engine, and ``list_tail`` as
       ``engine_tail``
     - ``release_pick``, and ``engine_entry`` for ``engine_tail``
     - ``release_pick`` in every cycle, ``engine_tail`` while the engine is active
     - ``release_pick`` is a pick, and ``engine_entry`` is loaded from it while the engine is idle.
     - ``release_pick_index``, ``engine_tail_index``
   * - ``entry_set``, ``entry_way``, ``entry_next_row``, ``entry_bank``, ``first_beat`` (fill), for the
       bank address and the critical flag of a buffered beat
     - ``buffer_entry``, the ``axi_rid`` of the beat in each place of the fill buffer, which has no reset
     - the place holds a beat. The lookup runs for both places in every cycle, but the bank request, the
       victim-row check and the copy engine's bank hint take a place only with ``buffer_valid``.
     - ``buffer_entry`` is loaded at the R handshake that sets ``buffer_valid``.
     - ``buffered_beat_index``
   * - ``entry_slot``, ``forward_done``, ``fill_error`` (fill), when a beat is written into its bank
     - ``head_entry``, the ``buffer_entry`` of the head place
     - ``beat_grant``
     - A grant needs a beat in the head place.
     - ``beat_write_index``
   * - ``line_of``, ``entry_way``, ``fill_error`` (fill), for the fill-done offer
     - ``done_entry``
     - the offer is valid (``done_valid``) and S takes it
     - ``done_entry`` is loaded with ``done_valid``, from the fill-done pick or, for an offer made at the
       last beat, from ``head_entry`` at its grant.
     - ``done_offer_index``
   * - ``entry_row``, ``line_of`` (fill), for the AR candidate
     - ``ar_pick``
     - the candidate register is empty
     - ``ar_pick`` is a pick.
     - ``ar_candidate_index``

The AXI4 rule on R IDs is the only assumption outside the block. An L2 slice that returned an ID of 43 or
more would have its beat written to a set and way read past the end, where the netlist and the RTL can
differ. The testbench's L2 model fails a run on an ``axi_arid`` of ``MISS_ENTRIES`` or more. Because no
value read past the end is used, the equivalence checks may take an x of the RTL as either value.

Each row is checked in simulation by the testbench's table-index assertions, named in the last column. They
are bound into ``crummock_cc_core`` only in the build of the bench with the RTL's assertions on
(``make assertions``), so the RTL, synthesis and the sign-off command's bench do not contain them. An
assertion fails in a cycle in which the condition of its row holds and the index is ``MISS_ENTRIES`` or
more, or unknown. For the fill buffer, each place is checked while it holds a beat. Like the RTL's own
assertions, they are off while ``rst_n`` is low and while the synchronized core reset is asserted. Every run
of that build ends with one line for each assertion that gives the cycles in which its condition held, the
highest index seen and the number of failures. A copy of the RTL whose AR pick gives 43 while no fill waits
passes the bench but fails ``ar_candidate_index`` in the first cycles after reset (``make table-index-bad``,
which runs ``+test=hits``).

In the twelve runs of ``make assertions`` on the RTL of release 1.1, no assertion failed, and each condition
held in between 1,648 cycles (``release_event_index``) and 119,327 cycles (``release_pick_index``). The
highest index seen was 42 for ``t_entry_index``, ``buffered_beat_index``, ``beat_write_index`` and
``done_offer_index``, 41 for ``release_event_index`` and 40 for ``ar_candidate_index``. No run held a wait
list on an entry above 28, so ``append_index``, ``consume_index``, ``release_pick_index`` and
``engine_tail_index`` saw no index above 28.

The table rests on a reading of the RTL. The assertions check its conditions only in the cycles that the
runs reach, and they do not check that a value read outside its condition is unused. None of it has been
proved formally.

Eviction and write-back
-----------------------

D sends the ways to be written back, up to four of one set, to a write-back request register, and holds
while that register is still full. The register passes one way a cycle into a copy queue of four. A copy
engine works on two victims at a time, each with its own slot of the write-back buffer, and copies one row a
cycle into the buffer at address {slot, row}. When the beat at the head of the fill buffer waits for a row
of one of the two victims, the copy engine takes that victim, unless its bank is taken by the operation in D
or by a merge. Otherwise it prefers a victim whose bank is not wanted by the operation in D or by the head
beat, where a head beat that waits for its victim row wants no bank. A slot holds its line address from the
start of its copy to its last W beat. A write-back is a burst of four beats (see the *Interface of
crummock-cc* for its AW fields), sent in the order in which copies finish. The W beats of a burst begin only
after its AW handshake, and the slot is free again at the last W handshake.

An entry of the awaiting-B list is made when the AW register is loaded, and is freed by the B response. An
AW waits while the list is full, and while the list holds its line. AXI keeps no order between writes of
different IDs, and ``axi_awid`` is the slot, so two write-backs of one line in flight could be completed in
the wrong order and leave the older data in the L2. A write to a line that FLUSH has written back, followed
by the eviction of that line before the FLUSH's B, makes such a pair. The AW register is loaded from a
register that holds the line of the burst at the head of the order, so an AW is sent at the soonest in the
cycle after its burst reaches the head. ``axi_bid`` names the slot, and the response belongs to the oldest
write-back from that slot still awaiting B. ``axi_bready`` is driven from a register. It is 0 in the cycle
after each B handshake with an error response, and one cycle more for each cycle in which a D event is
reported first.

A beat for a row of a victim waits while that row is still to be copied. This covers evicted victims as well
as dropped and flushed lines, whose rows are copied after their D.

Each bank serves one access a cycle, in this order of priority:

1. the write of a merged row, from M,
2. the access of the operation in D,
3. a fill beat,
4. an eviction read.

Fill beats rank above eviction reads because on a miss stream R and W both run nearly every cycle. A beat
that loses its bank costs an R cycle that the two-beat buffer cannot make up, while the copy engine can take
a row for its other victim instead. The data does not rest on this order, since a beat waits for the copy of
its victim row in any case.

A slice whose eight byte enables are all set is written directly from D, and a slice with none set is not
written. A slice with some but not all enables set is merged. D reads the whole row, B merges the bytes into
the M register, and M writes the row back. While a merge is in B or M, its bank takes no other access. D
holds an operation that needs that bank, and beats and eviction reads wait, so a read cannot return the row
from before the merge.

FLUSH and INVALIDATE
--------------------

A command sweeps the 64 sets with a counter, one sweep operation through S for each set. Both shader ports
stay open during a sweep, because closing the read port while the sweep waits for pins would deadlock a wave
whose writes wait for reads held at the port.

FLUSH writes back each way that is valid, dirty and not filling, pinned or not, and leaves it valid and
clean. A filling way is skipped, so the write of its head waiter stays in the cache. A failed line is not
dirty.

INVALIDATE writes back each way that is valid, unpinned, not filling and without an entry if it is dirty,
and invalidates it. Any other way that holds a line gets the ``drop`` flag. The reads already listed for a
line with ``drop`` set keep the normal order rule, and new reads of it are held (see `Order rule`_). Once its
``count`` is zero and it has no entry, it is written back if dirty and
invalidated. The write that takes the count to zero, the fill-done operation of a line with an empty list,
or the D that takes the last record of its list, does this.

A command ends when its sweep is done, no ``drop`` flag is set, and two groups of write-backs have their B
response. The first holds every write-back that has not been answered by B in the cycle after the sweep
operation of set 63 leaves D, whatever caused it. The second holds the write-backs of dropped lines that are
made after that. The core then pulses ``cmd_done``. The first group includes the evictions that misses make
while the sweep runs, because a miss can evict a dirty line before the sweep reaches its set, and the line's
data is in the L2 only once its B has come. A miss stream beside the command keeps adding write-backs of its
own, so the evictions made after the sweep are not waited for, and the command does not wait for the
awaiting-B list to empty.

Errors
------

An error response on any beat of a fill marks the fill as failed. Its fill-done operation then puts the line
in the failed state with ``dirty`` cleared and reports READ_ERROR once. The head waiter's return carries
``sh_ret_error`` only if the critical beat itself had the error. The waiters of the line are returned with
``sh_ret_error`` set and pin the line as usual, and later reads are held (see `Order rule`_). The writes that
answer the waiters only decrement the count. The head waiter's write may reach the line while it is still filling, but its data is
lost as well, since fill-done clears ``dirty``. A failed line is never written back. It is invalidated when
its count is zero and it has no entry, and the held read then misses and fetches the line again.

An error response on B is reported as WRITE_ERROR with the line address, and nothing else is done. The data
of that write-back is lost.

The core reports each error event as a one-cycle pulse of ``err_valid`` with one bit of ``err_kind`` and the
line address on ``err_addr``:

==============  ===========================================================
``err_kind``    event
==============  ===========================================================
bit 0           READ_ERROR, at the fill-done operation of a failed fill
bit 1           WRITE_ERROR, a B response with an error
bit 2           WRITE_DROPPED, a write that hit no way
==============  ===========================================================

When D and B report in the same cycle, the D event goes first and the B response is held, with
``axi_bready`` at 0, until the next cycle.

Clocks and crossings
--------------------

==========  ==========  =============  ==========================================================
clock       port        period         logic
==========  ==========  =============  ==========================================================
core        ``clk``     1111 ps or     queues, tag pipeline, miss table, banks, fill and eviction
                        1000 ps
fabric      ``hclk``    2500 ps        AHB-Lite subordinate and registers
==========  ==========  =============  ==========================================================

The core clock has two speed grades on one layout: 900 MHz (1111 ps), the grade of the requirements, and
1.0 GHz (1000 ps) for the GPU's top bin, both at SS. Cycle counts are the same in both.

The two clocks are asynchronous. A signal that crosses passes a two-flop synchronizer (``crummock_cc_sync``)
with no reset. Events cross as toggle handshakes, in which a phase flop is flipped for each event and the
other side compares the synchronized phase with its own. The data of an event is held stable from the toggle
until it is acknowledged, so it crosses as a qualified bus.

=====================  ================  ===========  ==========================================
synchronizer           from              scheme       use
=====================  ================  ===========  ==========================================
``u_enable_sync``      CTRL.ENABLE       level        ``cfg_enable``, opens the read port
``u_fabric_up_sync``   fabric out of     level        tells the core side that the fabric is in
                       reset                          reset
``u_command_sync``     command phase     toggle       a FLUSH or INVALIDATE, with its kind held
``u_event_ack_sync``   error ack phase   toggle       frees the error transfer
``u_core_ready_sync``  ``core_ready``    level        STATUS.CORE_RESET, holds new commands
``u_accept_sync``      accept phase      toggle       the core has started the command
``u_done_sync``        done phase        toggle       the command has ended, clears STATUS.BUSY
``u_event_sync``       error phase       toggle       error kinds and line address held stable
=====================  ================  ===========  ==========================================

The first four are in ``u_ctrl`` on ``clk`` and the last four in ``u_regs`` on ``hclk``.

A command that CMD takes is sent to the core side on the next ``hclk`` edge, and the core receives the
one-cycle pulse ``cmd_valid`` 3 to 4 ``clk`` cycles later. Only one command is outstanding at a time, and
the next one is sent only after ``cmd_done`` of the previous. STATUS.BUSY is 1 while a command is held, in
transit or running, and it clears 2 to 3 ``hclk`` cycles after ``cmd_done``. While STATUS.CORE_RESET is 1 a
command is held and sent once the core is ready.

Error events from the core are collected on the ``clk`` side while a transfer to the fabric is in flight,
with their kinds ORed and the address of the first kept. A round trip takes about 15 ns. The fabric ORs the
kinds of each transfer into ERR_STATUS, after any W1C write in the same cycle. It loads ERR_ADDR only while
ERR_STATUS is 0, so ERR_ADDR holds the first error recorded since ERR_STATUS was last 0. Note that events
which arrive within one round trip are sent together, so after a clear in the middle of a burst of events
ERR_ADDR can hold the first address of the batch rather than that of the first event after the clear.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are asynchronous at the pins, and
each passes a two-flop reset synchronizer in its own domain whose output (``core_rst``, ``fabric_rst``) is
the synchronous active-high reset of that domain, because ASAP7's scan flops have no asynchronous reset.
``rst_n`` is also the AXI link's ARESETn and the reset of the shader ports, so the L2 slice and the shader
engine drop their outstanding transfers with it.

No port accepts a transfer while the logic behind it is in reset. At power-up both resets are asserted
together. Either one may then be asserted alone at any time, also in traffic.

The core's registers are reset two edges after ``rst_n`` is first sampled low, so on their own they would
drive the AXI valid outputs and ``sh_ret_valid`` for two more edges, at which the L2 slice and the shader
engine can be out of reset again after a short pulse. Two pairs of port reset flops in the top level
therefore sample ``rst_n`` on the same edges as the core's synchronizer. ``axi_port_rst_stage1`` and
``axi_port_rst_stage2`` gate ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``, and ``ret_port_rst_stage1``
and ``ret_port_rst_stage2`` gate ``sh_ret_valid``. Each output is ANDed with both flops of its pair. The first
flop closes the ports at the edge after the one that sampled the reset, the second one edge later, and the
core's registers hold them at 0 from the edge after that. The *Interface of crummock-cc*, section Reset,
gives the edges, the shortest pulse (1.5 ns) and what a shorter one does.

There are two pairs because the AXI pins are on the south edge and ``sh_ret_valid`` is on the north edge, about
150 um apart. A single pair is placed by its three AXI loads, and its wire to ``sh_ret_valid`` does not fit
in the shader port's output budget. Synthesis keeps every register, so the pairs are not merged.

The first flop of each pair is a reset crossing that feeds more than its second stage, since it also gates
its port outputs. A late resolution of that flop reaches a port only at the edge after the one at which
``rst_n`` changed. If ``rst_n`` fell, that edge either still samples ``rst_n`` low, so the L2 slice and the
shader engine are in reset and take nothing, or the pulse is shorter than the minimum. If ``rst_n`` rose, the
second flop has recorded the reset cleanly one edge earlier and holds the ports closed, and it takes the first
flop's value with a whole period to resolve, as in any two-flop synchronizer. No guaranteed case therefore
depends on the first flop resolving within its path to the ports, and the slack of that path is spare
resolution time only. The crossing into each first flop is listed in the sign-off configuration with scheme
other and this reason.

No new path runs from the ``rst_n`` pin to an output. The pin reaches the port reset flops under the bound
that it already has to the core's synchronizer (one core period, no hold check), and the flops reach the
outputs as ordinary paths in ``clk`` under the output budgets of the two ports. No exception is added. A
fabric reset, STATUS.CORE_RESET and the command handshake are unchanged. A pulse of the shortest length
asserts ``core_rst`` for one cycle, which resets every core register, since all of them reset synchronously,
and the reset sweep that follows lasts as long as after any other reset.

The port reset flops are scan flops on the chains like every other register, and ``scan_mode`` does not
bypass them. In scan shift (``scan_en`` at 1) they take chain data, and ``rst_n`` is held at 1 by case
analysis, so the path from the pin is not timed in that mode and the valid outputs follow the shifted data. In
scan capture (``scan_mode`` at 1, ``scan_en`` at 0) the first flops sample ``rst_n`` as in function, and the
core's flops take the pin directly. The tester changes ``rst_n`` only between capture edges, and the pin
reaches the first flops within the same one-period bound, so they sample a settled value and no resolution
time is needed in test.

A core reset alone empties both queues and clears the pipeline, the miss table, the fill and eviction engine
and the core side of the crossings. When ``core_rst`` is released, the core runs a reset sweep that writes a
cleared tag word to each of the 64 sets. ``sh_wr_ready`` is first 1 at the 195th rising edge of ``clk``
after the first edge that samples ``rst_n`` high, at both speed grades. Nothing is written back, so the data
of dirty lines is lost. ``core_ready`` stays 0 until the sweep ends, and the shader and AXI ready outputs
stay 0 until then. The registers keep their values. Error events that the core raised before the reset are
still delivered, each once. Those not yet sent are held through the reset and sent 5 cycles after
``core_ready`` returns.

A command that is running when the core is reset, or that is sent in the few cycles before STATUS.CORE_RESET
reads 1, is ended by the reset and is not run afterwards. STATUS.BUSY clears during the reset. Nothing is
lost by this, because the reset sweep invalidates all lines anyway. A command written while
STATUS.CORE_RESET reads 1 is held and run once after the sweep.

STATUS.BUSY clears for such a command only after STATUS.CORE_RESET has read 1, so a driver that polls STATUS
never takes it as complete. ``u_ctrl`` changes the done phase only once ``core_ready`` has been 0 for nine
``clk`` cycles, because the two cross to ``hclk`` through separate synchronizers, and an ``hclk`` edge that
took the new done phase with the old ``core_ready`` would read STATUS as 0. The crossing bound lets
``core_ready`` reach ``u_core_ready_sync`` one core period after it falls, and the second ``hclk`` edge after
that takes it cleanly, within 6.1 ns at 900 MHz and 6.0 ns at 1.0 GHz. The done phase changes 10.0 ns or
9.0 ns after ``core_ready`` falls.

A fabric reset alone returns the registers to their reset values. CTRL.ENABLE becomes 0, so the read port
closes about three ``clk`` cycles later. Reads already accepted are returned, and the write port stays open
so that the writes answering them can land. A command that the core has started runs to its end, and
STATUS.BUSY reads 1 until then. A command that was taken but not yet started is discarded. Error events
raised while ``hresetn`` is low are dropped, except in its last 5 ns, and an event raised from then until
about 11 ns after ``hresetn`` rises is recorded or dropped. The
AHB address phase has no reset, and a register write in the two cycles after ``hresetn`` rises, while
``fabric_rst`` is still asserted, takes precedence over the reset, so the port works from the first cycle
after ``hresetn`` rises.

The side that leaves reset loads the other side's synchronized phase of each handshake instead of a
constant, and its synchronizer flops are outside its own reset. A reset of either side alone therefore
neither repeats a command nor creates or repeats an error event, provided that the reset is as long as the
*Interface of crummock-cc* requires. The handshake phases are forced to 0 only
while both sides are in reset, as at power-up.

Modes and scan
--------------

The block has two modes. In ``func`` the clocks run as given above with ``scan_en`` and ``scan_mode`` at 0.
In ``shift`` both clock ports run at 10,000 ps (100 MHz) with ``scan_en`` and ``scan_mode`` at 1.

All flops are scan flops. The flops are stitched into eight chains by location after placement:
``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``hclk``. Once the
clock tree is built, each chain keeps its flops and is put in the tree's order: the flops of one clock leaf
follow each other, and within each run of six leaves a later leaf shifts into an earlier one, so that shift
paths need no hold padding. No chain ends on the first flop of a synchronizer. ``scan_out`` is 0 in the RTL. ``scan_en`` is the test enable of
each clock gate, so gated registers shift as well. ``scan_mode`` makes each reset synchronizer pass its pin
straight through, so the resets are controlled from the pins during test.

Clock gates are instantiated in the RTL through ``crummock_cc_clock_gate``. They gate the wide data
registers that load only for some operations: the write data of T and D, the new tag word and the last
written word of the bypass, the B, M and R data registers, the fill buffer and the forward register, the W
data register, and the line addresses of the miss-table entries and of the awaiting-B list.

Performance
-----------

Hit latency
~~~~~~~~~~~

A hit returns 6 cycles after its handshake at the port (`Tag pipeline`_), within the 7 allowed. The figure
is counted from the handshake cycle to the cycle in which ``sh_ret_valid`` is 1.

Throughput
~~~~~~~~~~

The block accepts one quad, read or write, a cycle. On a stream of misses the miss table limits the rate.
The rate is stated against an L2 slice that returns the first read beat 160 cycles after the AR handshake,
sends the four beats of a burst in consecutive cycles, and answers each write-back with B 160 cycles after
its last W beat. At the least, an entry is held from its
allocation in cycle 0, through the AR handshake in cycle 1 and the beats in cycles 161 to 164, until its
fill-done operation frees it in cycle 165. In the RTL the AR is valid in the cycle after the allocating D,
the last beat is in its bank about 2 cycles after it arrives, fill-done reaches D 2 cycles later, and the
entry is allocated again 1 to 2 cycles after that. The hold time as built is therefore about 171 cycles.

With N entries and a hold time of H cycles, the miss table allows at most N / H lines a cycle. The AXI read
port allows 0.25, one beat a cycle with four beats a line. The target is min(N / 160, 0.25) lines a cycle,
measured on a stream of reads that each miss a new line at consecutive line addresses, with each read
answered by its write so that all victims are dirty.

=====  =========  =========  ==================  ==========================
N      N / 165    N / 171    min(N / 160, 0.25)  target met (H = 171)
=====  =========  =========  ==================  ==========================
32     0.194      0.187      0.200               no
41     0.248      0.240      0.250               no
42     0.255      0.246      0.250               no
43     0.261      0.251      0.250               yes
48     0.291      0.281      0.250               yes
=====  =========  =========  ==================  ==========================

Below 0.25 x H entries the rate is bound by the hold time and stays under the target. Above it the AXI read
port binds. The shortest hold time puts the bound at 42 entries, and the hold time as built at 43.
``MISS_ENTRIES`` is therefore set within 43 to 48 of its range. The upper end is the largest count accepted
for the area of the block, and the value is chosen after the first synthesis as the one nearest to the
planned 48,000 cells.

Syntheses of the RTL with 43 and 48 entries gave 51,044 and 53,528 cells. Each entry costs about 500 cells,
so 42 entries would come nearest to 48,000 cells but misses the target, and ``MISS_ENTRIES`` is set to 43.
The workload measures 0.2500 lines a cycle at 43 and at 44 entries. Since the hold time as built leaves 43
only 0.6% above the bound, a change that lengthens the hold time by one cycle needs the workload run again.

Each line of the miss stream takes three slots in S, for its allocation, its write and its fill-done
operation. At 0.25 lines a cycle that is 0.75 of the slots of S.

At 0.25 lines a cycle with all victims dirty, the R and W channels are both busy every cycle. A write-back
slot is turned round in about 10 cycles (copy of four rows, AW, four W beats), so the 16 slots are far from
binding. A line address stays in the awaiting-B list from its AW through four W beats and the 160 cycles to
B, about 1 + 4 + 160 = 165 cycles, so 0.25 x 165 = 41 addresses await B in steady state. The list of 48
leaves 7 entries of margin.

Tall, narrow primitives
~~~~~~~~~~~~~~~~~~~~~~~

The set index is the line address modulo 64, so lines 8 KB apart share a set. A primitive two pixels wide
on a surface of 1024 pixels at 32 bpp has its quads 8 KB apart, and five or more of its lines then fall
in one set. The fifth read finds no way that it can replace until the writes of the first four release
them, and it holds the read queue in the replay buffer, hits to other sets included. There is no deadlock,
but the port takes one quad a cycle only between those waits.

The ``+test=review2`` run measures this pattern: 32 quads of a strip with 32 hits to other sets between
them, against the same reads spread over the sets. The strip took 1353 cycles from the first to the last
acceptance, with ``sh_rd_ready`` at 0 for 1289 of them (0.047 reads a cycle), and the spread reads took
82 cycles (0.78 reads a cycle). Each group of four lines costs about 191 cycles, a fill of 160 cycles and
a shading round trip of 20 cycles behind the pipeline's own stages.

A hashed set index, with tag bits folded into the index, spreads such a strip over the sets. Carried as
the set field XOR six tag bits, it costs about 30 XOR gates where addresses enter and leave the block, on
paths with 94 ps or more of slack in the first routed layout, but it changes the address layout of
`Addresses and data layout`_ and every model that the testbench builds on it. It is left for a
derivative of the block.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

=============================  ======  ==============  ===========
item                           count   size (um)       area (um2)
=============================  ======  ==============  ===========
``fakeram_256x64``             16      16.72 x 42.0    11,235.8
``fakeregfile_64x64``          7       8.36 x 28.0     1,638.6
``fakeregfile_128x64``         1       8.36 x 33.6     280.9
macros                         24                      13,155.3
standard cells, estimate       48,000                  6,500
standard cells, synthesis      48,525                  7,303
standard cells, 43 entries     51,044                  7,369
=============================  ======  ==============  ===========

Before any synthesis the cell area was estimated at about 0.135 um2 a cell. At 52% utilization, counted over
cells and macros, that gives a core of (6,500 + 13,155) / 0.52 = 37,800 um2. A rectangle of 1.6:1 then has a
height of sqrt(37,800 / 1.6) = 154 um and a width of 1.6 x 154 = 246 um.

A synthesis of the RTL at ``MISS_ENTRIES`` 48, before RTL freeze, gave 48,525 standard cells with an area of
7,303 um2. The core then needs (7,303 + 13,155) / 0.52 = 39,340 um2, or about 251 x 157 um. At 43 entries
the later RTL gives 7,369 um2 of cells, 52.6% of the same core before scan, taps and repair. The floorplan
uses a die of 255.744 x 159.840 um (1.6:1) with a margin of 2.16 um on each side, so the core is 251.424 x
155.520 um (39,101 um2) and the utilization is 52.3%. The die is a multiple of the macro placement grid,
0.432 um in x and 2.16 um in y.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline with it. The frozen RTL synthesizes to 49,758 cells (12,251 flops) and
20,421.2 um2 with the macros, which fill 52.2% of the core. The outline is derived from the first synthesis
at full size (20,177.7 um2) at 52% utilization and 1.6:1:

=========  ===========  ============  ===========  ==========================================
outline    width (um)   height (um)   area (um2)   derivation
=========  ===========  ============  ===========  ==========================================
core       251.424      155.520       39,101.5     20,177.7 / 0.52 = 38,803 um2, at 1.6:1 about
                                                   249.2 x 155.7 um, rounded to 582 x 0.432 um
                                                   and 72 x 2.16 um
die        255.744      159.840       40,878.1     the core with 2.16 um on each side, 1.6:1
=========  ===========  ============  ===========  ==========================================

After freeze an RTL change needs a reason from a report, a review or a failing test.

Placement
~~~~~~~~~

The data path is cut into four 64-bit slices, each placed as a column. From north to south, a column
contains the write-queue slice and the return registers under its pins, its four way macros in two rows of
two with the pins of each pair facing a channel between them, its write-back macro, and its R and W
registers over its AXI data pins. Slices 0 and 1 are placed west of a central spine and slices 2 and 3 east
of it. The spine contains the read queue, the tag and wait-list macros with the tag pipeline between them,
the miss table, and the AXI control channels. The AHB registers and the synchronizers are placed in a strip
at the east edge.

A column is 45.36 um wide, which holds two macros (2 x 16.72 = 33.44 um), a channel of 11.49 um between
their pins and a gap of 0.43 um to the next column. The spine is 54.43 um wide, and the four columns and the
spine leave a strip of 251.42 - 4 x 45.36 - 54.43 = 15.55 um at the east edge. A column has 2 x 42.0 + 28.0
= 112 um of macros in a core 155.5 um high. A band of 18.5 um under the north pins holds the write queue and
the return registers, and the rest of the height, with the gaps between macros, holds the registers of the
AXI data channels. No path crosses more than half the die in one cycle.

Pins
~~~~

Pins on the north and south edges are on M5 and pins on the east edge are on M4, both at a pitch of 0.048
um. Each slice's data bits are placed above and below its own column, and the control signals above and
below the spine.

=======  ======================================  ======  ===========  =======  ======
edge     ports                                   pins    length (um)  tracks   share
=======  ======================================  ======  ===========  =======  ======
north    ``sh_rd_``, ``sh_wr_``, ``sh_ret_``     673     255.7        5,328    13%
south    ``axi_``                                690     255.7        5,328    13%
east     ``ahb_``, clocks, resets, scan          104     159.8        3,330    3%
west     none                                    0       159.8        3,330    0%
=======  ======================================  ======  ===========  =======  ======

Of the north pins, 136 belong to each slice (64 of ``sh_wr_data``, 8 of ``sh_wr_be`` and 64 of
``sh_ret_data``) and 129 to the spine. Of the south pins, 136 belong to each slice (64 of ``axi_rdata``, 64
of ``axi_wdata`` and 8 of ``axi_wstrb``) and 146 to the spine. A slice's 136 pins on every second track take
13 um of its 45.36 um column.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fault found after the base layers are made can be mended in the
metal and via layers alone. They stand in groups of the same mix, and each group fills two adjacent rows:

============  =============  =====  ==========================================================
kind          cell           count  use in a fix
============  =============  =====  ==========================================================
``flop``      ``SDFHx1``     2      a register or two, of the type and timing of the block's
                                    registers (output ``QN`` only)
``inv``       ``INVx1``      2      polarity of a term, and the select of a 2:1 mux
``nand2``     ``NAND2xp5``   2      gating and decoding of control terms
``nor2``      ``NOR2xp33``   2      gating and decoding of control terms
``aoi22``     ``AOI22xp5``   1      an and-or of two terms in one cell
``oai22``     ``OAI22xp5``   1      an or-and of two terms in one cell
``ao22``      ``AO22x1``     1      with an inverter, a 2:1 mux of a data bit, since the
                                    library has no mux cell
``xor2``      ``XOR2xp5``    1      a compare or parity bit, or a conditional inversion
``buf2``      ``BUFx2``      1      a longer wire or a second load
``buf4``      ``BUFx4f``     1      a longer wire or a heavier load
``tie``       ``TIELOx1``    2      one for each row, holding that row's inputs low
============  =============  =====  ==========================================================

A group holds 16 cells in rows of 3.35 um and 3.19 um, 1.76 um2 in all. A fix of control logic usually needs
a gate or two and sometimes a register near the logic it changes, and this mix gives one such fix per group
with a buffer left for the wire to a distant net.

The groups are placed and fixed before global placement, so that placement works around them. Their sites
are taken from a lattice and each is moved to the nearest pair of free rows. Across the bands north and south
of the macros the lattice has a pitch of 30 um in x, with one level in the north band and two in the south
area. In the rows of macros the only cell area lies in the channels of the bank columns, the spine and the
east strip, and there a group stands at three heights on each channel's centre line, on the spine at a third
and two thirds of its width, and in the middle of the east strip. A channel carries the read and write buses
of its banks, which leave the macro pins on both edges. A group on its centre line keeps 2.7 um of rows free
on either side, and takes 1.8 um2 of the channel's 750 um2 of rows. There are 48 groups, ``spare_g00`` to
``spare_g47`` from north to south and west to east. Every free site of the core then lies within 29.4 um of
a group's centre, counted as the distance in x plus the distance in y, and the floorplan check holds every
register of the placed design within 30 um. On the release 1.2 layout the farthest register lies 27.8 um
from a group, and the 768 spare cells take 84.7 um2 (0.92% of the standard-cell area) and 0.67 uW of
leakage at TT, 0.85% of the cells' leakage in the sign-off run. They take 0.45% of the cell area in the
regions of the write-back buffers and the miss table, 0.8% to 1.2% in those of the fill buffers, write
queue, tag pipeline and return path, and 1.8 um2 of the small regions of the registers and control.

Each row of a group has its own tie cell, which holds every input of that row low, and every output is left
open. The flops are held with ``CLK``, ``D``, ``SI`` and ``SE`` low, so they add no clock load and are on
no scan chain. A cell is named ``spare_gNN_KIND_K``, for example ``spare_g07_nand2_1``, and the tie net of a
row takes the name of its tie cell. A fix gives a spare flop its clock by moving ``CLK`` from the tie net to
the nearest leaf net of the tree of ``clk``, which adds about 0.6 fF to that leaf. The registers have no
asynchronous reset, so a spare flop is reset through a spare gate in front of ``D`` that takes the core's
synchronized reset (an AND term made from a ``nor2`` and an ``inv``, for example).

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

After routing the fill stage places the library's decap cells in the gaps of the rows ahead of the plain
fill cells, largest first. Gaps within 10 um of a leaf buffer of the clock tree take decap first, then the
gaps among the registers of the units with the most power for their cell area in the workload run, and then
all the others. Fill cells take only the gaps narrower than the smallest decap cell.

The library gives no capacitance for its decap cells, so it is estimated from their gate area. The kit's
netlists give each unit of drive one n and one p device of three fins, 20 nm long. The kit's transistor
model gives an equivalent oxide thickness of 1 nm, a fin height of 32 nm and a fin width of 6.5 nm. A fin
then has 70.5 nm x 20 nm of gate over 34.5 fF/um2, which is 0.049 fF, and ``DECAPx1`` has about 0.29 fF and
``DECAPx10`` about 2.9 fF (about 9 fF/um2). Overlap and fringe capacitance and the voltage dependence of
the gate are left out, so these figures are estimates.

At TT the sign-off run of release 1.1 draws 51.6 mW at 0.7 V and 900 MHz, which is a charge of 51.6 mW /
(0.7 V x 900 MHz) = 81.9 pC in each core cycle. To hold the supply within 5% (35 mV) while one cycle's
charge is drawn from local capacitance alone, 81.9 pC / 35 mV = 2.34 nF would be needed. The free rows can
hold only a small part of this (about 100 pF), so every gap that takes a decap cell gets one, and the rest
of the charge must come from the intrinsic capacitance of the idle circuit, the grid and the package. The
release 1.2 layout holds 60,352 decap cells with about 117 pF, 5% of that need, of which 69.4 pF lies
within 10 um of a leaf buffer. Its workload draws 51.33 mW, or 81.5 pC a cycle. No dynamic IR analysis
runs on this machine, so the droop itself is not measured.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The delay outside the block at each
interface, and what is left inside it for setup, are:

===============  ===========  ============  ================  =============
interface        period (ps)  outside (ps)  uncertainty (ps)  inside (ps)
===============  ===========  ============  ================  =============
``sh_``          1111         723           33.4              355
                 1000         650           30                320
``axi_``         1111         500           33.4              578
                 1000         450           30                520
``ahb_``         2500         1250          75                1175
every port,      10000        5000          300               4700
``shift``
===============  ===========  ============  ================  =============

The functional constraints are written once for both grades: the core period is a variable of the mode
(``CLK_PERIOD_PS``, set by each sign-off configuration and by the flow), and every figure that follows the
core clock is a share of it, rounded up to the picosecond (0.1 ps for the uncertainty): 3% uncertainty, 65%
outside at the shader ports, 45% at the AXI port, 50% at the scan ports in ``func`` and one period on the
asynchronous bounds below. At 900 MHz the rounding gives 723 and 556 ps where the earlier constraints gave
722 and 555. The layout closes at 1.0 GHz, whose constraints are the tighter on every path.

The budgets count from the mean arrival of the clock at the registers, so they follow the clock tree. In
``func`` the scan ports carry half a period outside (556 or 500 ps on ``clk`` for chains 0 to 6, 1250 ps on
``hclk`` for chain 7), since the specification gives them no budget of their own and they only reach the
first and last flop of a chain. The reset pins ``rst_n`` and ``hresetn`` feed only the reset synchronizers.
They are given a zero input delay to name their clock, and each path from them is bounded by one period
(1111 or 1000 ps, and 2500 ps) with no hold check, because the pins are asynchronous. The paths between
``clk`` and ``hclk`` are bounded the same way by one core period in ``func`` and by 10000 ps in ``shift``,
and every one of them ends at a synchronizer or at a register that a synchronized handshake qualifies.

The inside figure holds a register's clock-to-output and the wire to the pin, or the wire from the pin and a
register's setup, with 5% on-chip variation on top. The shader ports therefore go straight into registers
and come straight out of registers placed under the pins. At the AXI port, inputs go to registers or to very
short logic, and outputs are driven from registers.

Inside the block a register-to-register path has 1111 - 33 = 1078 ps at 900 MHz and 1000 - 30 = 970 ps
at 1.0 GHz. The macro views are typical only, so
their clock-to-output of 218 ps and setup of 50 ps are taken with 10% derate, 240 ps and 55 ps. A path from
a bank or tag macro to a register therefore has about 780 ps left for logic, wire and setup, which holds the
way select and merge of B and the tag compare, bypass and order check of T. The miss-table match of T (a
33-bit compare against all entries and a priority pick) starts from registers and has the whole cycle.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree of ``clk`` is built for the registers. Each memory macro then gets a clock buffer of its own,
hung on the tree above the register leaves near it, so that it is clocked ahead of the registers that write
it. A macro input has a hold time of 50 ps against a register's clock-to-output of about 34 ps at FF, and the
macro's early clock pays the difference out of the setup slack of its inputs, while its reads gain the same.
The groups and their clock at SS, against the registers' mean of 264.2 ps, with the setup slack at SS of
the paths into and out of them at 1.0 GHz (the flow's extraction of the release 3.0 layout), are:

==============================  =======================  ==========  ====================================
macros                          buffer hung              clock at    setup left at SS, 1.0 GHz
                                                         SS (ps)
==============================  =======================  ==========  ====================================
tag                             two levels up            205 to 217  into 100 ps, out of 103 ps
wait list                       one level up             244 to 245  into 129 ps, out of 385 ps
banks                           at the leaves' net       253 to 287  into 59 ps, out of 493 ps
write-back buffers              at the leaves' net       273 to 281  into 132 ps, out of 655 ps
==============================  =======================  ==========  ====================================

A level of the tree is about 20 ps at FF and 40 ps at SS, but a macro's buffer drives its 25 fF clock pin
about as slowly as a leaf drives its registers, so a macro hung one level up lands near the registers' mean.
Until release 2.0 the banks hung one level up as well. At 1.0 GHz their addresses, 27 to 28 cells from the
fill buffers, were the worst paths of the tree stage (+15 ps at SS on global routes against +517 ps out of
the banks), so they now hang at the leaves' net, and their write data take hold cells instead (1,125
of the 2,490 hold cells reach ``wd_in`` of the banks). Registers that write a macro through little logic are
clocked one level late where their own inputs allow it. Each macro's clock buffer stands 6.5 um into the rows
from the macro's pin edge: on the first site beside a macro the rails reach the M5 straps from one side
only, and a BUFx16f there read the layout's worst VSS drop at 1.0 GHz (3.13%).

An input arrives at the mean clock arrival with no minimum delay, while the register that captures it is
timed with the late derate on its whole clock path. The input registers therefore keep hold padding of
about 10 to 30 ps at FF, placed by the repair. Hold is repaired at FF on estimates from global routes, to
9 ps at the clock tree and at global routing, and after detailed routing to 7 ps, the margin that a
parent's flat timing needs over the block alone. Hold repair keeps 60 ps of setup at SS at the tree and
global routing (65 ps until release 2.0), because its delay cells cost about 2.5 times at SS what they give
at FF, the release keeps 50 ps, and detailed routing takes up to 10 ps; with 65 ps no endpoint that the
threshold swap brings to its aim of 60 ps could take a hold cell.

The repairs before routing pad on estimates, and most padded paths end far above the margin on the
extracted routes. The eco stage therefore takes out each hold cell, or swaps it for a smaller delay cell,
where every pin of its two nets keeps 11 ps of hold at FF (an aim of 8 ps and 3 ps for routes that change
around the edits) and 55 ps of setup at SS, or no less than before, and no slew or capacitance limit is
broken. The nets next to hold cells are timed for this with their extracted capacitance and no wire
resistance, so that hold reads no later than on any new route. Endpoints that the new routes leave under
8 ps get a delay cell of their own after extraction.

The sign-off command extracts less capacitance than the flow, 90.7 pF against 102.8 pF on the filled
layout of release 1.2, so a fast path can read up to 7 ps less hold at sign-off than in the flow (the
median over the 31,318 endpoints under 30 ps is 0.6 ps). The last stage therefore reads the sign-off
command's own extraction of the filled layout and gives every endpoint under 8 ps on it a delay cell, with
the fill and decap cells taken out and placed again around the new cells. On the release 1.2 layout this
added 88 cells, and hold at sign-off rose from +5.9 to +7.7 ps.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the block's flavour: synthesis, placement, repair, the tree and hold repair use LVT cells alone, and
SLVT is dont_use for all of them. SLVT goes only onto cells of paths that need it at SS, by a swap of its own
(``flow/vt_swap.tcl``) after setup repair and before hold repair, at the tree stage and again on global
routes. Its rule:

* An endpoint asks for SLVT when its setup slack at SS in ``func`` is under its aim: 60 ps, or 80 ps where
  its hold slack at FF (``func`` or ``shift``) is under 15 ps, so that the hold cells that it still needs
  fit under the 60 ps that hold repair keeps.
* On the worst path into such an endpoint, the LVT cell with the largest delay that has an SLVT twin of the
  same footprint is swapped, one cell a round for each endpoint, until no endpoint under its aim has one
  left or the SLVT share would pass 15% of the standard cells.
* Never swapped: registers and every cell on a clock net, hold and delay cells, spare, tie, tap, fill and
  decap cells, and any cell whose output carries a hold path at FF with less than 25 ps of slack, since a
  faster cell on a path that carries setup and hold gains some delay g at SS and loses about g/2 at FF.

Each stage writes the swapped cells with the endpoint that asked for each (``reports/cts_vt_swap.rpt`` and
``reports/route_vt_swap.rpt`` in the build), and later setup repair runs with ``-skip_vt_swap`` so that it
does not size them back. On the release 3.0 layout the swap took 140 cells at the tree stage and 42 on
global routes: 182 of 60,004 standard cells (0.30%), mostly buffers and OR and AND-OR cells, asked for by the
bank inputs (83), the tag pipeline (40) and the fill buffers (35). Two endpoints stayed under their aim with
no cell left, both at the shader port: ``sh_wr_valid`` into its queue's ready register at the tree stage,
where four cells are guarded for hold, and the core reset to ``sh_rd_ready`` on global routes. The fillers
beside SLVT cells are SLVT fillers.

Power grid
----------

The package feeds VDD and VSS at M7 feed points on one array of sites with a 40 um pitch, which both nets
share, so any two points are at least 40 um apart. The array is centred on the die, with its sites at
(7.872 + 40 i, 19.920 + 40 j) um for i = 0 to 6 and j = 0 to 3. VDD takes the sites where i + j is even and
VSS the others, as the two colours of a chessboard, which gives each net 14 points. The grid uses:

=====  ==================================================================  ===============
layer  straps of each net                                                  track share
=====  ==================================================================  ===============
M1/M2  0.018 um rails along the cell rows                                  (rails)
M5     0.216 um every 5.4 um, over the cell rows and the macros            13.8%
M6     0.416 um every 5.6 um                                               20.4%
M7     six 0.544 um straps at 2.56 um in each column of sites, between     22.5%
       the six of the other net, so the column has twelve at 1.28 um
=====  ==================================================================  ===============

Every column of sites carries both nets, so a feed point cannot lie on its site's centre. The order of the
straps flips from one column to the next. In columns with an even i the VDD strap next to the centre lies
0.64 um east of it, and in columns with an odd i 0.64 um west. Each point then lies on its own net's strap
0.64 um east of its site in rows 0 and 2 and 0.64 um west of it in rows 1 and 3. Points of one row are
exactly 40 um apart, and points of one column 40.02 um. Three straps of the outer columns would lie beyond
the edge of the core and are left out, so VDD has 40 M7 straps and VSS 41.

M2 and M6 are both horizontal, so the rails reach M6 only through M5, and M5 straps must cover the cell rows
as well as the macros. The supply pins of the macros are horizontal M4 bars, which the M5 straps above them
reach. M7 has 251.424 / 0.064 = 3,929 vertical tracks over the core and M6 has 155.52 / 0.064 = 2,430
horizontal ones, so the straps may block at most 982 tracks of M7 and 607 of M6. A track counts as taken
where a strap, with the spacing that its width needs, covers it anywhere over the core. The shares above are
those that the flow reports after the grid is built.

Current reaches a load from a feed point along the M7 straps of its column, sideways along M6, and down
through M5. Because every column carries both nets, no load lies more than 20 um from a column of its own
net, and M6 is the only horizontal layer of the grid above the rails. Along a column each net is fed every
80 um, and the columns on either side feed it at the rows in between. Columns that each carry one net
(VDD on even columns, VSS on odd ones) would leave up to 46 um of M6 between a load and its net for the same
M7 share. The macros draw the most current per area, and the dense logic of the spine between the middle
columns of macros has the largest drop.

For IR analysis each ``fakeram_256x64`` draws 1.6 mW and each two-port macro 0.9 mW, 16 x 1.6 + 8 x 0.9 =
32.8 mW in all. The cells draw what the workload run gives them. The static drop is limited to 3% of the
supply on each rail, which is 21 mV at the typical 0.7 V. The block is flat, so the whole of this limit
belongs to this level, and flat timing across a hierarchy does not apply since there is only one level.

The sign-off command adds each macro's figure to the power that the macro's own Liberty view gives. It is
therefore given copies of the kit's typical views of the three macros with their internal and leakage
power removed, which ``make kit`` derives into ``build/kit``. Every pin, capacitance, area and timing arc of
these copies is that of the kit's view, so timing is the same with either. On the layout of the RTL before
the second review's changes, the run record *Feed points on one array*, section Rebuilt layout, read 2.19%
on VDD and 2.79% on VSS. On the closure layout, the whole sign-off run of the run record *Closure and
release* reads 2.23% on VDD and 2.66% on VSS, at 52.5 mW of which 33.2 mW is macro power.

Verification
------------

The self-checking testbench drives the ports with models of the shader engine, the L2 slice and an AHB-Lite
manager, and compares each return and each L2 write with a reference model. Its L2 model answers with the
latencies given under `Throughput`_, and streams beats when several bursts are waiting. For directed cases
it can hold each channel, delay each B, send the B responses of different IDs out of order and take a
write-back's data only with its B, as AXI4 allows.

========================  ==============================================================  ==========================
run                       contents                                                        figures
========================  ==============================================================  ==========================
``+test=workload``        the miss stream of `Throughput`_, also the activity for power   ``miss_lines_per_cycle``,
                                                                                          ``miss_entries``
``+test=hits``            uncontended hits                                                ``hit_latency_cycles``
``+test=order``           back-to-back quads to one line, two primitives on one line,
                          helper quads, mixed byte enables, a miss to a line that awaits
                          B, a wave that touches five lines of one set
``+test=flush``           FLUSH and INVALIDATE in traffic, INVALIDATE of a pinned line
``+test=errors``          RRESP error on the second beat with waiters of two primitives,
                          BRESP error, dropped write, error registers
``+test=core_reset``      ``rst_n`` alone in traffic, an access in the first cycle after
                          the core is ready, a command written during the reset, a core
                          reset with ``scan_mode`` at 1 that the pin alone must apply
``+test=fabric_reset``    ``hresetn`` alone in traffic and after an error, a register
                          access in the first cycle after the reset, a fabric reset with
                          ``scan_mode`` at 1 that the pin alone must apply
``+test=random``          random waves with back-pressure on all AXI channels and a
                          command in traffic, run with ``+seed=1``, ``+seed=2`` and
                          ``+seed=3 +rounds=2`` (seeds 3 and 4 in one run)
``+test=review``          five lines of one set in one wave, a critical beat behind its
                          dirty victim's copy with W held, INVALIDATE of a line with a
                          waiter, a miss whose only unpinned way has a waiter, reads of
                          a dirty line right after its eviction with AW, W or B held,
                          INVALIDATE during a fill, a fill-done operation while all 128
                          wait-list slots are in use, a read of a line 0 to 8 cycles
                          behind the release that frees the line's entry, each case
                          confirming at the ports that it reached its state
``+test=review2``         FLUSH while a miss evicts an old dirty line ahead of the        ``narrow_*``,
                          sweep, a tall narrow primitive against spread reads, a          ``copy_steering_rready_``
                          critical beat waiting for its victim's copy beside an older     ``low_cycles``
                          copy in another bank once W moves, INVALIDATE during a fill
                          that fails after the head waiter's write, the write-back slot
                          that each AW takes, two write-backs of one line that an L2
                          committing at B completes in reverse order, a read of a line
                          at each cycle from 8 before to 6 after the B of its
                          write-back, and a new primitive's read of one line every 10
                          cycles against INVALIDATE and against a failed fill
========================  ==============================================================  ==========================

Protocol models
~~~~~~~~~~~~~~~

The order and wait-list protocol is checked by two Murphi models in ``model/``, run by ``make model``.
``order_messages`` models the messages between the shader engine, the block and the L2. ``order_pipeline``
models the tag pipeline cycle by cycle with its tag words, miss entries and wait lists. Both check
ownership, data, order and freedom from deadlock. ``model/README.rst`` gives their sizes, what they leave
out and their run times.

Protocol model findings
~~~~~~~~~~~~~~~~~~~~~~~

The models are described in `Protocol models`_. Both pass with the rules of this specification. Each of the
cases below fails when its rule is switched off or removed in the model, and each is driven at the ports as
a directed case of ``+test=order`` unless stated otherwise.

The message model showed a deadlock in the rule that a miss whose set has no free way waits in its entry
until a way frees. One primitive reads line A, then lines B and C of the same set, and each write waits for
every read sent before its own. A takes an entry and waits for a way. B and C each take a way and pin it,
and their writes wait for the return of A, which cannot come. In the block the same happens to a wave that
touches five lines of one set, or whose later quads pin all four ways while an earlier miss waits. The fix
is the replay buffer described under `Miss table`_. A miss claims its way when it allocates its entry, and a
read that finds no candidate way or no free entry is not taken until one frees.

The pipeline model showed these cases:

==================================  ========================================================================
rule removed                        failing case
==================================  ========================================================================
a released quad skips the match     R1 (primitive 1), R2 and R3 (primitive 2) to one missing line in
                                    consecutive cycles. After the fill, W1 lands while R2 is released. R2
                                    matches its own entry and is queued behind R3, and no write is left to
                                    release the line
a released quad keeps the order     R1 and R2 (primitive 1) and R3 (primitive 2) to one missing line. R3 is
check                               released while primitive 1 still pins the line, and returns the data
                                    from before W1
the fill-done operation passes S    A and B in one set, A filling. The fill engine marks A valid at its
                                    last beat, and a miss to B whose T took the older word from the bypass
                                    writes the word back with A still filling, so A stays filling for ever
the compare with D covers an entry  A release in D empties the list of A and frees its entry while a read
that D frees                        of A in T matches that entry. The read joins a list that no entry owns
                                    (not yet driven at the ports)
the tag word is bypassed in T       a read that takes the tag word of two cycles ago claims a way that D
                                    has just given to another line
==================================  ========================================================================

The models also fixed these rules, which the sections above give:

- a write hits a way that is still filling when it is pinned by the write's primitive (`Order rule`_),
- a way with a miss-table entry is never a victim, and INVALIDATE drops it instead of invalidating it
  (`Miss table`_, `FLUSH and INVALIDATE`_),
- a read of a valid line pinned by another primitive allocates an entry without a fill, and the write that
  takes the count to zero starts its release (`Order rule`_),
- dropped and failed lines keep the order rule for the reads listed for them and leave once their count
  is zero and they have no entry (`FLUSH and INVALIDATE`_, `Errors`_). That new reads of them are held is
  not modelled, since a model with a bounded number of reads cannot show a stream that never ends,
- a failed line is not written back, even when the head waiter's write reached it first (`Errors`_),
- FLUSH skips a way that is still filling (`FLUSH and INVALIDATE`_),
- a fill of a line that awaits B waits for the response (`Fill`_),
- D writes the tag word only when it changes it (`Tag pipeline`_).

The pipeline model uses the release, replay, fill and admission rules of this specification. The release
engine sends the quads of an entry back to back, and a refused quad kills the released quad behind it. A
held read goes into the replay buffer of two reads with the read behind it. The head waiter pins the line at
allocation and returns with the critical beat, and fill-done follows the forward. Admission counts the
entries that D and a fill-done in T free in the same cycle. The model fails when the kill, the hold of the
read behind, the stop of reads in the hold cycle, the wait of fill-done for the forward or the count of the
read in D at admission is removed, as ``model/README.rst`` lists. The model has no stall of D, no wait-list slot count, no fill
error, no sweep and no count limit, and with three reads it never reaches a fill-done whose list holds
waiters while a read waits for admission with every entry in use. Those cases are left to the testbench.
