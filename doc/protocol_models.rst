Protocol models of the bank
===========================

The bank's miss unit, replay queue and write-back buffers share the tag and data
arrays with the lookup pipeline, and most of their faults only show when two
requests meet at one set. We check them with two Murphi models under ``model/``,
run by the Rumur model checker:

- ``cmt_messages.m`` treats the lookup as one atomic step and models the messages
  between the lookup, the miss entries, the write-back buffer, the replay queue
  and the DMA engine. The host side has PCIe ordering: reads return in any order,
  and a read accepted after the last beat of a write to its line returns the
  written data.
- ``cmt_pipeline.m`` models the lookup cycle by cycle. Cycle 4 reads the tags and
  the replay state, cycle 5 compares with the tags and the replay queue, cycle 6
  allocates and writes state. Fills and replays re-enter at cycle 4 ahead of the
  station.

Both start from a set that holds line A dirty in way 0 and line B clean in way 1,
so the first miss already evicts a dirty line.

Size and results
----------------

Both models use one set with two ways, the lines of three pages (A, B and C) in
that set, two ports with two requests each, and one write-back buffer.

.. list-table::
   :header-rows: 1

   * - run
     - model and settings
     - states
     - time (2 threads)
     - result
   * - ``messages_base``
     - messages, 2 miss entries, replay queue 2, 2 issue credits
     - 609,770
     - 17 s
     - no error
   * - ``messages_flush``
     - as above with 1 miss entry and a flush command at any time
     - 8,190,481
     - 258 s
     - no error
   * - ``messages_invalidate``
     - as base with a table invalidate command at any time
     - 4,391,400
     - 137 s
     - no error
   * - ``pipeline_fixed``
     - pipeline, 2 miss entries, replay queue 3, 3 issue credits, with the two
       rules proposed below
     - 4,955,510
     - 125 s
     - no error
   * - ``pipeline_plan``
     - pipeline with only the stalls and bypasses of the architecture
     - 2,717
     - under 1 s
     - counterexample P1
   * - ``pipeline_no_bypass``
     - pipeline with the replay hold rule only
     - 14,634
     - 1 s
     - counterexample P1
   * - ``pipeline_no_hold``
     - pipeline with the cycle-5 bypass only
     - 1,151,152
     - 26 s
     - counterexample P2

With two threads the checker can report a different counterexample of the same
fault from one run to the next. The traces below are from our run, with P0 and P1
for the two ports and .0 and .1 for their first and second request.

The other ``messages_fault_*`` runs each break one rule of the protocol and must
report the counterexample named in the Makefile. They are the evidence that each
rule is needed and that each check can fail. ``make -C model`` builds and runs
all of them (outputs in ``build/model``, set by ``OUT``). A run that must pass
needs exit status 0, the clean summary and a non-zero state count. A run that must
fail needs its own error text. A time-out (``TIMEOUT``, 600 s, twice the longest
run) fails either kind.
The whole set takes about 11 minutes on two threads. The state count of a run
that stops at a counterexample varies from run to run, since the two threads
race to it.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - invariant: a line has at most one owner among the ways, the miss entries
       and the write-back buffers; no line is in two ways
   * - data
     - every hit and every fill compares the data with a ghost copy of the last
       write in the serialization; an invariant requires the last write of every
       line to be in its way, in a write-back buffer not yet accepted at dma_wr, or
       in host memory
   * - order
     - when a request completes, no older request of its port to the same line is
       still outstanding
   * - flush
     - when the flush ends, host memory holds every line that was dirty at the
       command
   * - table invalidate
     - no stale translation is installed, and none is used after the command ends
   * - deadlock (messages)
     - Rumur's stuck-state detection, with a final rule enabled only when every
       request has completed, and the liveness property that a state with every
       request complete is reachable from every state
   * - deadlock (pipeline)
     - invariant that a state with an outstanding request always holds something
       that moves it: an op in the pipeline, a request in the input queue, a fill
       staged, a miss or write-back in flight, or a replay head that may re-enter

Unexpected messages are explicit errors: line or table data for a miss entry
that does not wait for it, a wb_done with no write-back outstanding, a read tag
reused before its data returned, a second slot or fill that finds its way taken,
and replay queue overflow.

Rumur's liveness pass did not finish in five minutes on the pipeline model, since
its cycle-level state graph is deep, so the pipeline relies on the invariant
above. It does not exclude a livelock in which a replay head is sent back for
ever.

Rules the models fix
--------------------

Each of these is a rule for the specification.

#. A write-back buffer keeps its line address until wb_done, and a miss to that
   line waits in the replay queue (by line) until then. Releasing it when the last
   beat leaves the bank breaks ownership (run ``messages_fault_wb_release``).
#. A dirty victim needs a free write-back buffer at allocation, otherwise the
   request waits in the replay queue (by set). Read data is then always accepted.
#. An issue credit returns when its request completes as a hit or is taken as
   the primary request of a miss entry. A request in the replay queue keeps its
   credit, so a replay queue with as many entries as the issue credits never
   overflows. Returning the credit when the request enters the bank overflows the
   queue (``messages_fault_credit``).
#. The primary request of a miss is held by its miss entry and is performed by
   the fill. A write miss merges its word into the fill.
#. The victim is the LRU way, or another way when the LRU way has a fill in
   flight. A way with a fill in flight is never a victim.
#. The replay queue is in order. Its head re-enters only when the miss,
   write-back, way, miss entry or buffer it waits for is free.
#. A request that matches the replay queue, by line or by any entry that waits by
   set, joins behind it (``messages_fault_no_replay_compare`` shows the order
   fault without this compare).
#. The flush walks the ways and skips a way with a fill in flight, since its line
   was not dirty at the command. An eviction during the flush from a way the walk
   has not passed yet is counted by the flush, and the flush ends only after that
   write-back's wb_done (``messages_fault_flush_eviction``).
#. A table invalidate clears the table cache and marks every table fetch in
   flight stale. A stale fetch serves only the miss entry or write-back buffer
   that issued it and is never installed. The command stays busy (STATUS bit 2)
   until every stale fetch has returned, so that no translation from before the
   command is used after it ends (``messages_fault_stale_install``).
#. A write reserves the slot after it at cycle 4 for its row write, whether it
   hits or not, so no op enters between the two.
#. The line data of a miss waits at most one cycle in its staging register. Its
   fill takes the next cycle-4 slot that is not the second slot of a write.

Findings
--------

The pipeline model found two faults in the bank pipeline as the architecture
describes it (section "Pipeline and latency"). Each needs a rule that the
architecture does not state. The flush rule above was found while the message
model was written.

P1: tag state read in cycle 4 misses the two ops ahead
   A request reads the tags in cycle 4, but the two ops ahead of it write the
   tags, miss entries and write-back buffers in cycle 6 in the next two cycles.
   The request then acts on a stale view. Trace of ``pipeline_plan`` (model
   cycles, inputs on the left)::

     1  P0 R A arrives
     2  P0 R A in c4; P0 W A arrives
     3  P0 W A in c4 (A becomes MRU, B is LRU); P1 R C arrives
     4  second slot of P0 W A
     5  P1 R C in c4 (miss, victim way 1 = B)
     6  P1 R B arrives
     7  P1 R C in c6 allocates and reserves way 1; P1 R B in c4 reads B in way 1
     9  P1 R B in c6 hits way 1, which no longer holds B

   A read gets the old row by luck, because the fill has not yet arrived, but a
   write changes a row that is about to be overwritten by the fill of C (or, with
   a dirty victim, a row already copied to the write-back buffer), so the write
   is lost. With the replay hold rule alone (``pipeline_no_bypass``) the same
   fault shows with a read of B one cycle behind a miss that evicts B.

   Proposed rule: in cycle 5, a request whose set matches the op in cycle 6, or
   the op that left cycle 6 in the previous cycle, goes to the replay queue (by
   set) when that op wrote tag, miss-entry or write-back state. A station request
   in cycle 5 behind an op that joined the replay queue in the same two cycles
   joins behind it. A replayed request is not sent back for ops that join the
   queue behind it, to avoid starving the head.

   Directed test: ``tests/cases/model_pipeline_stale_hit.txt``. Line B is the
   LRU way of a full set. A second port requests a read of C and a write of B in
   consecutive cycles. A later read of B must return the written word.

P2: a replayed request sent back to the replay queue loses its place
   When the head of the replay queue leaves at re-entry and is sent back in cycle
   6, it joins at the tail, behind a later request of its own port to the same
   line. Trace of ``pipeline_no_hold``::

     1  P1 W C arrives
     2  P1 W C in c4 (miss, victim way 0 = A dirty); P0 W B arrives
     3  P0 R B arrives
     4  P0 W B in c4 (hit); P1 W C in c6 allocates, A to the write-back buffer
     6  data for C; P0 W B in c6 sent to replay by the bypass
     7  fill of C in c4
     8  P0 W B re-enters (entry freed); P0 R B in c6 sent to replay behind it
     10 P0 W B in c6 sent back by the bypass (fill ahead), joins behind P0 R B
     12 P0 R B in c6 hits B and completes ahead of P0 W B

   Proposed rule: a replay entry stays in the queue until its request passes
   cycle 6. Only the head re-enters, one at a time, and a head that is sent back
   keeps its place.

   Directed test: ``tests/cases/model_pipeline_replay_order.txt``. With A dirty
   and LRU, a second port's write miss to C evicts A, and one port writes B and
   reads B back to back while the host returns C's data at once. The read must
   follow the write and return its data.

M1: flush ends before an eviction of a line dirty at the command is written
   Trace of ``messages_fault_flush_eviction``::

     P0 W A (hit, A dirty), P0 R B (hit, A is LRU)
     flush command (A must reach host memory)
     P1 R C misses, evicts A into the write-back buffer
     flush passes way 0 (fill in flight) and way 1 (B clean)
     flush ends, A's last beat not yet accepted at dma_wr

   Directed test: ``tests/cases/model_messages_flush_eviction.txt``. dma_wr_ready
   is held low, the flush is started and a miss evicts the dirty line. STATUS bit
   1 must stay high until the write-back is accepted.

The fault runs of the message model give these further directed tests, one per
rule that they break:

.. list-table::
   :header-rows: 1

   * - run
     - short trace
     - directed test
   * - ``messages_fault_wb_release``
     - P0 W A, P0 R B, P1 R C evicts A, both write-back beats leave the bank
       but are not accepted, P1 R A allocates a miss while the write-back owns A
     - ``model_messages_wb_release.txt``: with dma_wr_ready low, no line read of
       A may appear, and after release the read of A follows the write and
       returns its data
   * - ``messages_fault_stale_install``
     - P1 W C misses, its table fetch is accepted, table invalidate, the fetch
       returns after the command has ended and is installed
     - ``model_messages_stale_table.txt``: STATUS bit 2 stays high until the
       held fetch returns, and a later miss in the same page fetches the new
       entry
   * - ``messages_fault_credit``
     - P0 R C misses and evicts A, then P0 R A, P1 R A and P1 R A wait for the
       write-back of A and overflow a replay queue of two
     - ``model_messages_replay_overflow.txt``: five requests to A wait behind
       the write-back of A, and all complete with A's data
   * - ``messages_fault_no_replay_compare``
     - P0 R B, P0 R C misses, P1 R C waits for the miss, the fill completes
       P0 R C, then P1's next request to C hits ahead of its own waiting one
     - ``model_messages_replay_order.txt``: the second port's read and write of
       C complete in order

Directed test format
--------------------

Each file in ``tests/cases/model_*.txt`` is a list of commands, one per line.
Lines that start with ``#`` are comments, and the first line names the case.
Consecutive ``req`` lines are presented in consecutive cycles, each on its own
port. Line names map to one bank and one set, so with ``STRIDE0`` set to 10 and
``BASE0`` at 0 the lines A to E of type 0 at indices 0, 32, 64, 96 and 128 are in
pages 0, 8, 16, 24 and 32 of bank 0, set 0. The RTL has four ways, so each test
fills the other ways first and makes the model's victim the LRU way.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``cfg NAME VALUE``
     - register write (``STRIDE0``, ``COMMAND``)
   * - ``line NAME TYPE INDEX LINE``
     - names a line by req_type, req_index and req_line
   * - ``req PORT ID NAME rd``
     - read request on port snd, rcv, cpl or key with req_id ID
   * - ``req PORT ID NAME wr WORD DATA``
     - write of DATA to 16-byte word WORD with all bytes enabled
   * - ``host hold_wr`` / ``host release_wr``
     - hold dma_wr_ready low, then release it
   * - ``host read_delay N``
     - return read data N cycles after the read is accepted
   * - ``host table NAME FRAME``
     - set the table entry of the line's page to FRAME (present)
   * - ``host hold_table NAME`` / ``host release_table NAME``
     - hold the table fetch of the line's page, then return it
   * - ``wait idle`` / ``wait cycles N``
     - wait for every response, or for N cycles
   * - ``wait status BIT VALUE`` / ``wait rsp PORT ID``
     - wait for a STATUS bit, or for a response
   * - ``expect rsp PORT ID word W DATA``
     - the response carries DATA in word W
   * - ``expect order PORT ID1 ID2``
     - the response to ID1 came before the one to ID2
   * - ``expect status BIT VALUE``
     - STATUS bit now
   * - ``expect host NAME word W DATA``
     - host memory of the line holds DATA in word W
   * - ``expect no_read NAME``
     - no line read of NAME has been issued since the last ``host`` command
   * - ``expect read_after_write NAME``
     - the line read of NAME was accepted after the last beat of its write-back
   * - ``expect table_fetches NAME N``
     - N table fetches of the line's page have been issued in all
   * - ``expect line_read NAME frame F``
     - the last line read of NAME used host frame F

What the models leave out
-------------------------

- One set, two ways and three lines, where the RTL has 64 sets, four ways, eight
  miss entries and two write-back buffers. Misses to two lines of one page, and
  so shared table fetches, do not occur.
- Poison, ECC, the tag-poison flag and error injection.
- The response path and its credits, rsp_free, rd_allow and wb_allow, and the
  one-read-every-two-cycles limit.
- Reset, the post-reset sweep and clock gating.
- The message model runs the flush with one miss entry and the flush and table
  invalidate in separate runs, to keep each run under five minutes.
- The pipeline model has no table lookup (every translation hits), no flush or
  table invalidate, and takes the host value of a line read when the read is
  issued. Line data arrive as one event, at most one line is staged, and wb_done
  completes the write-back in one step.
- Station queues are not modelled. Requests reach the bank in the order of the
  model's arrival rule, which covers every order between the ports.
- The pipeline model treats the tag arrays as readable in cycle 4 while cycle 6
  writes them. The single-port tag macros need the tag write and a cycle-4 read
  in separate cycles, which the RTL must arrange on its own.
