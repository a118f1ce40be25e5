=========================
cornett-cmt design review
=========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards. Each
finding below is a fault shown by a failing case. DR-1 to DR-12 came from
those cases. R2-1 to R2-5 came from a second set of cases, drawn from reading
the plan alone after the first fixes, and all five are taken into the plan.
Section names refer to *cornett-cmt specification* and *cornett-cmt
interface*. The last column names what covers each case today: a testbench
run (``test=NAME``, each passing on the current RTL), the four-state reset
check (``tests/xcheck``), a protocol model run (*Protocol models of the bank*)
or a run record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 33 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The bank clock gate resets off and is raised by the bank's ``busy``
       flop, which never gets an edge. No bank samples its reset or runs its
       sweep, no port becomes ready, and every bank output is X in a
       four-state simulation.
     - high
     - The enable register resets on and stays on through the core reset
       until the bank raises ``ready`` (specification, "Bank clock gating").
     - four-state reset check (no control output unknown after reset, every
       bank clock running until its sweep is done); ``test=reset_core``
       (core resets in traffic over all eight banks)
   * - DR-2
     - A single hit to idle bank 5 loses the edge that ends cycle 5, because
       the enable falls one cycle after the station empties (latency 12,
       spread 1). Credits returned in cycles 12 and 13, after ``busy`` has
       fallen, are dropped, and after a few idle-then-hit sequences the port
       hangs.
     - high
     - The enable is raised while the row's station queue holds a request for
       the bank (on in cycle 4, the edge that takes the request) and held for
       a 16-cycle window after the last event. The credit counters are on
       the spine's ungated clock and the bank sees registered allow levels.
     - ``test=latency`` (first hit after a 60-cycle idle gap at every bank
       and port, and 120 single hits after gaps of 4 to 80 cycles, spread 0)
   * - DR-3
     - Two ports stream 16-byte writes to one bank, one per cycle. Each is a
       read-modify-write needing two data-array slots, and fills, victim reads
       and replays need slots too. Two reads granted in consecutive cycles
       collide on the 256-bit output. Requests and fills are lost.
     - high
     - The station holds 4 issue credits per bank, the bank spends its own
       slots on fills, victims, replays and the second write slot, and admits
       at most one read line every two cycles.
     - ``test=contention`` (two ports streaming writes to one bank, a
       same-set miss storm from all four ports)
   * - DR-4
     - A port reads A (miss) then B (hit). B returns first and is taken for
       A. A 16-byte write does not say which quarter of the line it
       replaces.
     - high
     - ``req_id`` is returned as ``rsp_id``, and ``req_word`` selects the
       16-byte word.
     - every run checks each response by id against the reference model;
       ``test=contention`` writes each word of a line, whole and in part
   * - DR-5
     - Read R1 waits in replay because every way of its set has a fill in
       flight. A later write W2 from the same port to the same line finds a
       freed way and allocates first, so R1 returns W2's data.
     - high
     - Cycle 5 compares every request with the replay queue (by line, and by
       set for a way wait). A match joins behind, and replay re-enters ahead
       of the station.
     - ``test=ordering`` (a read waiting for a way, then a write and a read
       of the same line from the same port); ``test=random``. The pipeline
       model checks order for its in-order replay queue, not the RTL's
       dependency form (specification, "Protocol models").
   * - DR-6
     - An uncorrectable tag on a dirty line invalidates the way, and the next
       read refetches stale host data without poison. A read-modify-write
       re-encodes a bad word. A dirty victim with a bad word reaches the host
       unmarked.
     - high
     - Sticky poison flag per set on an uncorrectable tag, old check bytes
       kept and a poison code stored by a read-modify-write, and
       ``dma_wr_poison`` on write-back beats.
     - ``test=errors`` (single and double errors in each array, a double
       tag error on a dirty line, a partial write over a bad word, a poisoned
       write-back)
   * - DR-7
     - Bank 3's buffer holds a line for the send port (busy) at its head and
       one for the receive port behind it, so the receive port idles. Random
       traffic reaches only 1.70 to 1.81 lines per cycle.
     - high
     - Each port takes the oldest line addressed to it in each bank's buffer.
     - ``test=directed`` (a line for the idle receive port behind a held line
       of the streaming send port in bank 3's buffer, first beat within 2
       cycles of its latency alone, and failing with the fix reverted, run
       018); ``test=workload`` (``lines_per_cycle`` at least 2.0, measured
       2.00 with 5 buffer lines per bank). The workload run also prints
       ``random_bank_lines_per_cycle``, which has no limit (1.52 in run 018).
   * - DR-8
     - With a write-back bus per bank, about 3,370 wires cross the spine below
       row 3, against about 4,300 usable vertical tracks in a 90 um spine
       before straps and pin access.
     - medium
     - Write-backs run north on one registered chain per column, which one
       bank of the column drives at a time, and reads keep narrow lanes. The busiest cut is now 3,516 wires above row
       0 (82% of the usable spine tracks), with M7 over the bank columns in
       reserve (specification, "Top outline").
     - top global route (run 013): 52 tracks over capacity after global
       routing of the 112 um spine, the tightest place 119% of what the
       detailed router can fill, and no router violation after detailed
       routing.
   * - DR-9
     - The data macros face east in a row, and each one's 266 signals leave on
       M6 over its neighbours, about 800 wires on about 855 usable M6 tracks
       over 84 um (93%).
     - medium
     - A 10 um band above the data row holds the decoders and adds M2, M4 and
       M6 tracks (84 + 10 + 43.2 = 137.2 um).
     - bank global route (overflow and congestion map). Not covered yet, since
       no run record gives them.
   * - DR-10
     - Two hits to one bank in the same cycle return the second at cycle 13,
       and four misses in the same cycle issue at cycles 9 to 12. At six
       banks the modulo-6 bank select takes about 1,050 ps in the ingress
       cycle.
     - medium
     - The bounds are stated for a request that meets no other, reads go ahead
       of write-back beats, and at six banks ingress takes two cycles (first
       beat in cycle 12).
     - ``test=latency`` per bank and port; ``test=contention`` prints the
       latency of two hits to one bank in the same cycle (14 cycles); runs
       001 and 002 synthesize the top at ``NUM_BANKS = 6``, where the
       ingress still misses 714 ps
   * - DR-11
     - A table fetch issued before a table invalidate returns after it and
       installs the old translation.
     - medium
     - Fetches in flight at the command are marked stale, serve their
       waiting miss once at most and are never installed.
     - ``test=commands`` (invalidate with a table fetch held at the host, then
       a changed entry must be fetched); message model run
       ``messages_invalidate``
   * - DR-12
     - A core reset clears the held read data after the acknowledgment has
       been synchronized, so the port completes a read with zeros.
     - medium
     - The read-data holding register has no reset. The rest of the first fix
       (wait for a new rising ``cfg_req``) is replaced by R2-4.
     - ``test=reset_core`` (core reset after a register read has executed,
       and at several points of a read)
   * - R2-1
     - Dirty line L is evicted and its write-back waits at the host arbiter
       behind reads. A new miss to L issues its read first, and the host
       returns the old data.
     - high
     - Each write-back buffer keeps its line address until the host arbiter
       reports its last beat taken at ``dma_wr`` (``wb_done``), and a miss to
       that line waits until then.
     - message model runs ``messages_base`` and
       ``messages_fault_wb_release``; ``test=contention`` (a dirty line
       evicted and read again while its write-back waits at ``dma_wr``);
       ``test=directed`` (the model's write-back release and replay
       overflow traces); ``test=random`` (write-backs held at the host)
   * - R2-2
     - A request waits in the station for an issue credit for longer than
       the window. The bank returns the credit and drops ``busy`` before the
       station sends the request, because ``busy`` covers only the bank, and
       the clock stops with the request still in the station.
     - high
     - The enable is also held while any station queue entry or the bank's
       pin register at the station holds a request for the bank.
     - ``test=directed`` (a bank 1 request held about 150 cycles in the
       station behind a bank 0 request without issue credit);
       ``test=contention``; ``test=latency`` (idle gaps)
   * - R2-3
     - A bank's fills wait to write their rows until dirty victims leave for
       write-back buffers. A write-back waits for its victim's table fetch,
       whose data is stuck at the DMA port behind those fills. Read data
       stops for every bank and all banks hang.
     - high
     - A dirty victim is read into a write-back buffer reserved at
       allocation (a miss with a dirty victim and no free buffer waits), so
       read data is always taken and never depends on a write-back finishing.
     - message model deadlock check (``messages_base``); ``test=contention``
       (dirty misses whose victims need table fetches while fills return);
       ``test=directed`` (more dirty misses than write-back buffers with the
       write-backs held at the host); ``test=random``
   * - R2-4
     - A core reset during a register access leaves the port hung, because
       the master holds ``cfg_req`` high and the core waits for a new rising
       edge.
     - medium
     - A pending flag in the ``clk_cfg`` domain is cleared by the completion.
       The core executes while pending is high and its done flag is low, and
       a core reset clears the done flag only while nothing is pending. A
       pending access executes after the reset, and an executed one completes
       with its held read data.
     - ``test=reset_core`` (core reset before and after an access executes,
       and at several points of a read); ``test=reset_cfg`` (register port
       reset during accesses); ``test=registers`` (accesses during the
       post-reset sweep); ``test=directed`` (a read and a write started while
       the core is in reset complete after it)
   * - R2-5
     - The response credit count is undefined after a core reset, and a
       requester that keeps its old slots can be sent more lines than it
       holds.
     - high
     - The requesters are reset with ``rst_core_n`` and discard outstanding
       requests and buffered lines. Each ingress holds 16 lines of response
       credit after reset, matching the requester's slots.
     - ``test=reset_core`` (reset with responses owed, then a request
       accepted in the first cycle each port is ready); ``test=directed``
       (exactly 16 lines answered per port without credit returns, before
       and after a core reset)
