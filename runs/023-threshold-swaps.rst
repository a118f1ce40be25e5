023 Threshold swaps on the routed top
=====================================

Run 022 left the routed top 42.4 ps short of setup in the router's timing
(39.4 ps in the sign-off, 42.5 ps in flat timing). The routed repair of the
closing and port stages had stopped gaining, and it never touches the scan
flops, since ``SDF*`` is kept from its cell choice. A new stage,
``5_6_swap``, gives the cells of the paths that still miss their SLVT twins
on the routed database, which needs no routing, and the top now meets timing.

The last misses
---------------

The worst path of run 022 starts at station 1's ``bank_req_payload[153]``,
placed on the spine's east side, and ends at bank 2's ``req_set[0]`` across
the spine. Its data path was already SLVT after the register: two repeaters
and an inverter, 79 ps. The register itself (``SDFHx1_ASAP7_75t_R``) took
94 ps from clock to output, and the SLVT flop takes 55 ps. The register's
inputs have 35 ps of slack, with three hold buffers in front of its ``D``, so
the skew stage had left its clock alone. The other misses (response crossbar
port registers and picks, a station write-back chain register, two ingress
entries and three response outputs) also started or ended at RVT scan flops.

A swap of the flops alone, tried on the final database, took the worst path
from -42.4 to -20.0 ps and hold from +13.4 to +9.2 ps, the latter on scan
inputs behind a faster flop.

The threshold stage
-------------------

``flow/top/swap.tcl`` runs after the port stage. For each path under 5 ps of
setup slack it swaps the data cells, the launching flop included, to SLVT,
and keeps the swaps of that path only where neither the worst nor the total
setup slack gets worse and hold stays above 8 ps. A register whose path is
then all SLVT and still misses may have its own gated clock branch (clock
gate and buffers up to the gate) swapped as well, under the same test,
unless it is a port register. The stage works against the port stage's
budgets, 20 ps tighter, because flat timing picks another port reference.

Three forms were tried before it:

.. list-table::
   :header-rows: 1

   * - form
     - router setup (ps)
     - hold (ps)
   * - every cell on the failing paths swapped, hold paths under the floor
       swapped back, up to 8 rounds
     - between +1.8 and -32.3 with the target and the start, not converging:
       a path's pin list also holds its launch clock, so clock buffers were
       swapped too
     - +7.1 to +8.4
   * - each path's swaps kept only where they gain, the pins read from the
       wrong end
     - -42.4: only clock buffers were tried, and every path was refused
     - +13.4
   * - data cells only, kept where they gain (adopted), without the port
       margin
     - +1.6, but flat timing -0.5 ps on two response outputs
     - +9.2

The adopted stage on the database of run 022:

.. list-table::
   :header-rows: 1

   * - figure
     - run 022 (``5_5_ports``)
     - run 023 (``5_6_swap``)
   * - router setup WNS, TNS
     - -42.4 ps, -0.17 ns
     - +1.6 ps, 0
   * - router hold WNS
     - +13.4 ps
     - +8.0 ps
   * - flat timing, slow setup
     - -42.5 ps, TNS -1.33 ns
     - +2.0 ps
   * - flat timing, hold (slow, fast)
     - +16.2, +7.1 ps
     - +16.2, +8.0 ps
   * - sign-off setup (SS), hold (FF)
     - -39.4 ps, +12.7 ps
     - +5.8 ps, +7.3 ps
   * - SLVT share of the top
     - 12.84%
     - 13.11%

The stage swapped 612 cells and one gated branch, that of station 1's
``bank_req_payload`` registers, whose clock arrives 13 ps earlier at the slow
corner. Its log::

  5_6_swap: before, setup -42.4 ps, hold 13.4 ps
  5_6_swap: with the port margin, setup -43.5 ps
  5_6_swap: round 1, swaps kept on 494 paths and refused on 69, setup -18.2 ps, TNS -122.8 ps, hold 8.0 ps
  5_6_swap: 612 cells swapped to SLVT
  5_6_swap: branch of g_station[1].u_station.bank_req_payload[153]$_DFFE_PP_ swapped (3 cells)

The setup figures in the log include the 20 ps port margin. The tightest
ends now are the response crossbar's ``offer_line_port[2]`` of buffer 1
(+1.6 ps) and two ingress entries (+1.8 and +2.4 ps), whose paths are all
SLVT.

The sign-off
------------

The first whole run of the top (eight jobs, ``--record``) was killed by the
kernel 17 minutes in, when memory ran out while a partial run of the slack
check and the bench simulations for the mutant cases below ran beside it. The
second whole run (16:36 to 20:26, files of 6bb8059, database of cb12dd5)::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed (27 of 30 and 16 of 20 caught)
  PASS  drc          3 of 3 items passed (538 of the die's 2,688 windows)
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed (VDD 1.28 %, VSS 1.62 %, at most 2)
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS cmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 5.8 ps at the slow corner and hold by 7.3 ps at the fast
corner (``runs/signoff.csv``). The clocks check passed, so the swapped gated
branch left every port register within 5% of the mean arrival. Power at full
load is 567.6 mW (567.5 in run 022). The bank's SIGNOFF PASS of run 022
stands, since its database did not change.

Surviving mutants
-----------------

Three bench cases were added for the survivors of run 022, each seen to pass
on the RTL and to fail on a copy of the RTL with the mutation applied:

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - fails on the mutant with
   * - 4, tag sweep of bank 3 writing in all 128 steps
     - ``test=registers``: a tag flip armed near sweep step 90 in each bank
       must still be pending when the sweep ends
     - ``register 01 with bank 3's tag flip armed in the sweep reads
       00000801, expected 00000809``
   * - 19, bit 29 of the register port's held write data
     - ``test=registers``: two ``TABLE_BASE_LO`` writes with bit 29 set while
       the core clock runs at 10 ns
     - ``register 0c written with a 10 ns core clock reads c5a5a000,
       expected e5a5a000``
   * - 106, the flush test in stage 4's line select of bank 1
     - ``test=directed``: writes to one dirty line a bank while two flushes
       take their first step, with ``dma_wr_ready`` high 10% of the time
     - ``write-back of line 0040040 byte 0: 15 is no value the line held``

The sign-off's bench check passed with them at both levels, and its mutant
check caught 29 of 30 and 17 of 20 at the top (was 27 and 16) and 28 of 30
and 18 of 20 at the bank, unchanged (partial runs on the bench with the new
cases, ``--only lock,design,bench`` and ``--only lock,design,mutants``). The
whole sign-off of the top above ran on the bench without them.

The other survivors change no output that we could find, from a reading of
the RTL:

- 23: bit 0 of ``~masked_request + 1`` always equals bit 0 of
  ``masked_request``, so forcing it to 1 leaves the grant unchanged.
- 90, 95 (a bank's LRU tree bits not reset): the tree is read only when all
  four ways of the set are valid or filling, and each of those ways was
  touched after the reset, which rewrote every bit on its path.
- 103 (a response buffer's arrival data not cleared in reset): the data is
  read only through flags that are set in the same edge that loads it and
  cleared by the reset.
- Bank 31 and 96 (replay kind and miss state not reset): every read of them is
  qualified by the entry's valid flag, and allocation writes both.
- Bank 98 (the lock-set compare inverted): the compare is used only while a
  read-modify-write holds the lookup, which blocks every pick that reads it.
- Bank 13 (``err_corrected != 0`` inverted): an idle bank then looks busy and
  keeps its clock, which costs power. At the ports it only moves a command or
  injection arm three cycles earlier, an order that the interface leaves free,
  so the bench does not catch it. Its effect is in the idle power, which
  was not measured with it.

Checks of the project
---------------------

On the final databases of this run: flat timing passes in both modes at both
corners (slow setup +2.0 ps, fast hold +8.0 ps), the SLVT share is 13.11% at
the top (bank 17.12%, unchanged), scan shift and scan capture pass through all
64 chains of the top, the top's final netlist is proved equal to its
synthesized netlist, the route check passes (setup +1.6 ps, hold +8.0 ps, 0
violations), and idle power is 11.94% of full load (31.123 of 260.766 mW). The
hand-off set was written and checked (``make handoff``).

Not run in this session: a clean-clone run of ``.ci/run`` (CI builds the top
through the new stage and reads its route summary), further DRC draws, and
the whole sign-off runs on the bench with the three new cases (its bench and
mutant checks were run on it as partial runs). The layout picture is that of
run 022, since no shape changed.
