021 Five RTL faults mended, both levels rebuilt, the bank signed off again
==========================================================================

Simulation of ``cmt_top`` at its ports found five faults of the RTL frozen at
58f72b4, and a reading of the checks found four that were weaker than the
requirements. Each fault was mended at its cause with a bench case that fails
on the old RTL. Both levels were then rebuilt from b39bae1 at eight threads.

RTL faults and their tests
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend (commit)
     - bench case, and its failure on the old RTL
   * - a write behind a flush answered poisoned, and lost, when its miss entry
       was reused by a failed fetch of another page
     - a replay entry takes poison only from a fetch it still waits for, and a
       request behind an entry of its line already poisoned takes that poison
       (22ade58)
     - ``test=reused_miss``, run at the end of ``test=directed``: ``port 0 id 0
       write line 0040680: unexpected poison``
   * - a miss read its line from the host while the line's write-back still
       waited at ``dma_wr``
     - the write-back buffer that starts in the cycle in which the other is
       released becomes the oldest (c754c80)
     - ``test=writeback_order``, at the end of ``test=ordering``, and a host
       model check: ``line read of 0000125128180 taken while the write-back of
       that line waits at dma_wr``
   * - a bank's response buffer overflowed and a read was never answered
     - the bank admits lines against the buffer's free count less its own
       lookups of the last eight cycles (1f0cd2e); overflow checks in the
       buffer, the read lanes and the write-back FIFOs
     - ``test=response_overflow``, at the end of ``test=contention``:
       ``request 1867 of port 2 not answered after 3000 cycles``
   * - eager requesters reached 1.47 to 1.85 lines per cycle on the workload's
       pattern
     - the same free count, and the port picks take crowded buffers first
       (1f0cd2e)
     - ``test=workload`` on the reported pattern with requesters that present
       whenever ``req_ready`` allows: ``1.675 lines per cycle ... below 2.0``
   * - a ``rst_core_n`` pulse between two edges let the spine leave reset
       before the banks entered it
     - the core synchronizers hold their release three edges more (ef73855)
     - ``test=reset_pulse``, at the end of ``test=reset_core``: ``port 0 ready
       at edge 7 after rst_core_n rose`` and ``DMA read request at edge 6``

The figure of the workload run depends on when the requesters return their
credit. With the old allow level (5 lines, a margin of 4) the pattern ran at
1.85 lines per cycle with credit returned in the cycle after the last beat
and 1.47 with a delay of three cycles. We first tried deeper buffers with the
margin of 6 that the overflow needs (same pattern, credit in the next cycle):

.. list-table::
   :header-rows: 1

   * - buffer lines, margin
     - lines per cycle
   * - 5, 4 (old)
     - 1.85
   * - 7, 6
     - 1.85
   * - 9, 6
     - 1.80
   * - 10, 6
     - 1.95 to 1.98
   * - 11, 6 and deeper
     - 2.00

Synthesis of the top (bank as a black box) gave 184,472 cells and
36,365 um2 at 12 lines against 126,970 cells and 23,436 um2 at 5, which the
spine and the sign-off's memory could not take. Taking crowded buffers first
in the port picks gave 2.00 at 5 and 7 lines for some credit delays but 1.88
for others. The exact free count with the same crowded-first picks gives 2.00
at 5 lines for every credit delay tried (0 to 5 cycles), and 1.70 to 1.87
lines per cycle with random banks (was 1.52). The bank's history of seven
lookups is exact: with one cycle less the workload run overflows a buffer,
and the overflow check fails it.

The read-request lanes and the write-back column buffers keep their single
allow bits. With their margins cut by one entry no bench run overflowed them,
so their margins have a spare entry, as the specification now derives.

Checks made stronger
--------------------

* The route check takes from a pending row only the router figures it gives
  (setup WNS, setup TNS, hold WNS), up to those figures (e98ba4a). Summaries
  with hold at -150 ps, or setup at -400 ps and TNS -99 ns, against a row
  that lists a 37.6 ps setup miss now fail (``make check-route-fails``).
* The SRAM derate covers the macros' setup and hold checks (cd6e31c): the
  address setup of ``fakeram_256x128`` is timed at 55 ps, not 50 ps.
* The SLVT share is measured on each level's final database (8d35e25,
  2170ca2): bank 17.12%, top 20.42% (placed figures were 10.1% and 10.8%; the
  closing repairs add SLVT cells).
* The port registers' clocks: on the rebuilt top every register on a port
  path is within -25 to +33 ps of the mean clock arrival at the slow corner
  and -22 to +28 ps at the fast corner (limit 35.7 ps).

The bank
--------

The bank was rebuilt once, on its RTL of 1f0cd2e and the constraints of
cd6e31c; later commits changed neither. Router's timing after the ECO
stage +10.4 ps setup and +10.5 ps hold, 0 violations; die 146.34 um square
(21,415 um2, goal 21,500), 32,633 cells placed.

Its first whole sign-off failed in the gate-level runs alone: the new
overflow checks fired at time 0, before any reset, because two-state
simulation starts every register at random. The checks now wait for their
unit's first reset (274d5b1). The second failed one gate-level run: in
``test=reset_cfg`` from one random start the register access of round 2
never met its phase while traffic was in flight, because the round's burst
had drained; the run now sends more traffic when a try misses (520a97a). The
third whole run, on the files of the final commit, passed::

  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD 0.79957 % (at most 1), drop/VSS 0.78186 % (at most 1)
  PASS  mutants      all 28 of 30 caught, control 18 of 20 caught
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS cmt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +9.7 ps and hold +12.7 ps (``runs/signoff.csv``).

The top
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placed (ps)
     - final, router's timing
   * - A
     - rebuilt on 1f0cd2e with the flow of run 020
     - -27.7
     - -44.7 ps, TNS -44.6 ns, hold +5.3 ps
   * - B
     - from A's ECO database: the port reference picked again after
       extraction, and the hold chains behind the input ports redone
       (85cc134)
     - (A)
     - -24.6 ps, TNS -3.46 ns, hold +5.3 ps
   * - C
     - rebuilt on b39bae1 (read count formed from its register) with the
       repair's area weight lowered (090f671)
     - -106.4
     - -22.2 ps, TNS -1.81 ns, hold +5.1 ps
   * - D
     - C with the crowded flag registered and both picks formed at once
     - -186.9
     - route -160.0 ps; taken back (74e689e)
   * - C again
     - b39bae1, the same files as C
     - -106.4
     - -22.2 ps, TNS -1.81 ns, hold +5.1 ps (the same database)

In layout A the worst paths were the ingress inputs, about 15 hold buffers
deep. They kept 73 ps of hold slack at the fast corner while missing setup by
37 ps at the slow one. Every stage read its constraints before its wires were
known, so the register nearest the mean clock arrival, from which the port
budgets count, was picked from a tree without wires, and the earlier stages'
hold repairs padded the inputs for that reference. The closing, skew and
port stages now read the constraints again after extraction, and the closing
stages take out the chains of hold buffers that start at an input port
(6,235 in layout B's first closing stage) before their hold repair puts back
what the extracted layout needs. The padding is now thin: 5 ps of hold in the
router's timing, and below it at one input per mode in the sign-off.

The remaining setup misses are the port picks of the response crossbar, whose
path starts at the buffers' free counts (the crowded-first choice), and the
dispatch buses to the far stations. Registering the crowded flag and forming
both picks at once (layout D) moved the placement of the buffers apart and
lost 140 ps, so it was taken back.

The project's own checks on the final databases (b39bae1)::

  slvt_share: PASS, SLVT share 17.12% within the limit of 25%    (bank)
  slvt_share: PASS, SLVT share 20.42% within the limit of 25%    (top)
  cmt_top: 58 chains, 115485 scan flops, lengths 76 to 2106
  checked 120578 unload bits on 58 chains, 0 wrong, 0 spacing violations
  idle / full load: 10.51% with wires, limit 15%
  idle / full load without wires (cross-check): 12.50%
  XCHECK PASS
  check_floorplan cmt_top: passed
  slow_func setup WNS -32.6 ps, TNS -8832.0 ps       (flat timing)
  fast_func hold WNS -5.2 ps, TNS -348.7 ps

The flat timing picks its port reference from the flat design, the banks'
registers included, so its port budgets count from a different register than
the top's own timing does. Its setup misses are the requester response
outputs and its hold misses the DMA read data inputs, whose padding the
closing stages now size against the top's reference.

The top's whole sign-off run (eight jobs, ``--record``, on the files of
b39bae1 with this database) gave, in the checks that had ended when the
session closed::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  OPEN  slack        36 of 39 items passed
        fail setup/func/SS: -0.018855 ns (at least 0), u_response_xbar.g_buffer[6].u_buffer.rsp_free[2]$_DFF_P_/QN
          to u_response_xbar.rsp_data[551]$_DFFE_PP_/D; 140 of 112841 endpoints miss, by 0.6056 ns in all
        fail hold/func/FF: -0.000787 ns (at least 0), dma_rdata[114] to u_host_arbiter.rdata_data[114]$_DFFE_PP_/D
        fail hold/shift/FF: -0.0008 ns, cfg_wdata[2] to u_cfg_port.held_wdata[2]$_DFFE_PP_
  PASS  gatesim      24 of 24 items passed
  PASS  ir           VDD 1.28 %, VSS 1.62 % (at most 2)
  PASS  mutants      all 27 of 30, control 16 of 20 caught
  PASS  drc          3 of 3 items passed (538 of the die's 2,688 windows)

and PASS in lock, size, structure, placement, design, coverage, crossings,
rtl, grid, macros, electrical, parasitics, corners and power. The clocks check
passed (16 of 16 items), so every register on a port path is within the
specification's 5% of the mean clock arrival at every corner, and sdc,
constrained, exceptions and lvs (a trace of the metal to the cells' pins)
passed as well. The routing check had not ended when the session closed, so
the run wrote no record to ``runs/signoff.csv``.

The top's surviving mutants are 4, 19 and 23 as in run 020, and 90, 95, 103
and 106 (control): a bank's tree state held through reset (90, 95), a
response buffer's arrival data kept through reset (103) and the flush test in
stage 4's line select of bank 1 inverted (106). None has a killing test yet.
The bank's survivors are 13 and 31 (all) and 96 and 98 (control), as in
run 020.

Not run in this session: ``make handoff`` on the rebuilt databases, further
DRC draws of the bank or the top, and a clean-clone run of ``.ci/run``.
