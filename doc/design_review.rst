=========================
cornett-cmt design review
=========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards. Each
finding below is a fault shown by a failing case. DR-1 to DR-12 came from
those cases. R2-1 to R2-5 came from a second set of cases, drawn from reading
the plan alone after the first fixes, and all five are taken into the plan.
R3-1 to R3-15 came from reading the design as it stood at sign-off (RTL of
462bc0a, run 016), and R3-1, R3-2 and R3-5 reopened the RTL freeze.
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
       2.00 with 7 buffer lines per bank at eight banks and at four, run 022).
       The workload run also prints ``random_bank_lines_per_cycle``, which has
       no limit (1.93 in run 022).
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
   * - R3-1
     - A write with ``req_wbe = 16'h00FF`` over a line whose code word 0 is
       uncorrectable stores word 0 with the poison code, because the merge
       judged a full write over all 16 bytes, and every later read of the line
       answers ``rsp_poison``. The interface stores such a code word clean.
     - high
     - The merge judges a full write per 8-byte code word
       (``cmt_bank_row``).
     - ``test=errors`` (00FF and FF00 over a bad code word 0 and 1, read back
       clean, and 00FF over a bad word 1, 007F and FE00 that stay poisoned);
       seen failing on the previous merge
   * - R3-2
     - One read can raise up to 14 corrected events, and the bank drained
       them one a cycle through a count that saturated at 63. With a
       single-bit error in each of the 8 code words of a line, 32 reads
       counted 135 events instead of 256.
     - medium
     - Each bank sends the counts of every cycle (4 bits, at most 14 and 15)
       to the spine, which sums them by row and then over the rows, so no
       event is held back or lost (interface, "Error counters").
     - ``test=errors`` (exactly 256 corrected and 0 uncorrectable events for
       that case); seen failing with the previous counters
   * - R3-3
     - The reference model accepted each byte of a read from any write that
       could come first, so a read returning bytes 0 to 7 of one full write
       and 8 to 15 of another passed and became the expected value.
     - medium
     - A read must equal the line after one allowed serial order of the open
       writes, each taken whole.
     - ``tests/cases/ref_model_torn_tb.sv`` (a planted torn read is refused,
       and both serial orders are accepted); the whole bench
   * - R3-4
     - The SRAM simulation models held their read data while ``ce`` was low,
       so a use of stale read data passed.
     - medium
     - The models drive random data in every cycle that does not follow a
       read. The power runs keep the data, so that idle macros add no
       switching.
     - the whole bench, the bank's mutant runs and the four-state reset check
       on the new models; the gate-level runs of the sign-off (run 020)
   * - R3-5
     - ``req_ready``, ``rsp_valid``, ``dma_rd_valid``, ``dma_wr_valid``,
       ``dma_rdata_ready`` and ``cfg_ack`` came from registers that took the
       reset two edges after the synchronizer, so a handshake could complete
       on the first edges of a reset. The agents checked only after four
       reset cycles.
     - high
     - Each handshake output is gated with a synchronizer output, which
       falls as soon as the reset does: the core synchronizer's for the
       requester ports, one of its own at the north end for the DMA port, and
       the register port's for ``cfg_ack``. The interface gives when each port
       stops and starts again (interface, "Resets").
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=directed`` (every
       handshake checked from the first edge of each reset alone, asserted in
       mid-traffic at a cycle where a transfer would complete, and an access
       in the first cycle after it ends); seen failing without the gating
   * - R3-6
     - The bank's sign-off bench ran every test but ``test=directed``, which
       holds the protocol models' counterexamples, with no reason written.
     - low
     - ``test=directed`` is in the bank's bench, and the specification says
       which counterexamples it runs.
     - the bank's bench and mutant checks (28 of 30 and 18 of 20 caught)
   * - R3-7
     - ``test=workload`` made the ports meet different banks, so no run built
       DR-7's blocking case, and the random-bank figure had no explanation.
     - medium
     - A directed case holds a line for the busy send port ahead of a line for
       the idle receive port in bank 3's buffer and bounds the second at 13
       cycles. The workload run counts where requests wait, and the
       specification derives the random-bank figure (section "Throughput with
       random banks").
     - ``test=directed``; run 018 (the case fails with the fix reverted,
       ``make response-head-only-fails``); 1.52 lines per cycle for random
       banks, 2.00 for the streaming pattern
   * - R3-8
     - The layout's constraints multicycle ``scan_en`` and the scan data and
       false-path ``scan_mode`` on the tester's behaviour alone, which no
       bench asserted and the integration notes did not state.
     - medium
     - The integration notes state the tester's spacing of ``scan_en`` and
       the scan data around each shift and capture edge and a static
       ``scan_mode``. A shift-and-capture simulation of the final netlists
       drives that spacing and asserts it.
     - ``make scan-capture`` and ``make scan-capture-fails`` (run 020)
   * - R3-9
     - CI stopped the top at its detailed route and held it to a pending row,
       so the stages that made the signed-off top were never run in CI.
     - medium
     - CI carries both levels through every stage to the final databases and
       runs the route check, the equivalence check and the scan shift and
       capture on them. The top's route check still passes only with its open
       row, since the top does not close (R3-10).
     - ``make ci`` (17 steps, run 020)
   * - R3-10
     - The router's timing of the final top missed setup by 0.1 ps on one
       output, and one pin was 2.4 ps over the slew limit, both listed open.
     - low
     - Open. The top rebuilt on the reopened RTL misses setup by 37.6 ps in
       the router's timing of its final stage, and one pin is 2.3 ps over the
       slew limit there (run 020).
     - listed as open; the route check of the final top in CI
   * - R3-11
     - The bank's DRC also ran on a sample of windows (45 of 225), while only
       the top's was described as one, and no record said which windows each
       draw checked.
     - low
     - ``scripts/drc_windows.py`` lists each draw's windows and their union
       at each level from the sign-off reports. The README states the sample
       at both levels.
     - run 019 (bank draws with seeds 2 to 5)
   * - R3-12
     - The idle ratio was measured without wire parasitics, while idle power
       is mostly the clock trunk and the ungated spine registers, whose wire
       load that leaves out.
     - medium
     - ``make idle-power`` reads each level's final SPEF and judges the ratio
       with it, and prints the ratio without wires as a cross-check. It fails
       on a missing or incomplete SPEF.
     - ``make idle-power`` and ``make idle-power-fails`` (run 020)
   * - R3-13
     - The README picture was the placed top of an earlier commit.
     - low
     - The README shows the final routed top, named by its run.
     - run 020
   * - R3-14
     - The README gave the bank's IR drop as passed with no figure.
     - low
     - The README gives VDD and VSS from the bank's sign-off run.
     - run 020
   * - R3-15
     - The top's useful-skew stage moved a gate pin and a register by name,
       and would stop on a changed netlist.
     - low
     - Each move is made only where its path still misses and its cells stand
       as the stage expects, and the log and the run record say which moves
       were made. The station move is found by query. The moves on the path
       from ``dma_rd_ready`` to ``reads_pending`` remain named, and the closing
       stage's report of run 020 called for them.
     - run 020
