012 Timing ECO, the bank signed off, and the top's fragile placement
====================================================================

The RTL of commit 462bc0a (the frozen RTL) went through both levels with a new
ECO stage, ``5_1_eco``, that repairs setup and hold on the extracted routes of
each routed level. The bank then passed its whole sign-off run. The top, placed
again on the bank's new views, came out far worse than before from a small
change in its inputs.

Bank: the last femtoseconds
---------------------------

The first whole sign-off run of the session, on the bank routed with the flow
of 2d31cd5, passed 26 checks and failed one slack item:

::

  fail setup/func/SS: -3.8e-05 ns (at least 0), inj_double to u_inject.double_q$_DFF_P_/D;
       1 of 17045 endpoints miss, by 3.8e-05 ns in all

The path is an input with its 480 ps budget, three hold buffers and a flop
whose clock arrives 32 ps before the reference register of the input budget.
The router's timing had it at +3.2 ps. The ECO stage's routed repair (commit
98d3d48) took that end to +11.0 ps, the bank's worst to +4.8 ps and its hold
from +9.0 to +11.9 ps, with no router violations, in about 5 minutes. The bench,
coverage, mutant, gate-level, DRC, LVS and IR checks passed in that run on the
committed bench.

The second whole run, on the bank's ECO database and with ``--record``, gave
``SIGNOFF PASS cmt_bank: 27 passed`` in 62 minutes with four jobs. It wrote the
bank's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - bank
     - setup (ps)
     - hold (ps)
     - cell area (um2)
     - sign-off
   * - routed (router's timing)
     - +3.2
     - +9.0
     - 6,008.6
     - slack missed by 0.04 fs
   * - after the ECO stage (router's timing)
     - +4.8
     - +11.9
     - 6,088.9
     - not run
   * - after the ECO stage (sign-off)
     - +2.6
     - +13.4
     - 6,088.9
     - PASS

The mutant check lists six survivors at the bank (three of all mutants, three
of the control mutants) although its bars are met. They are open for better
tests.

Top on the old views
--------------------

Before the bank changed, the top of 462bc0a went through its clock tree
(-15.2 ps setup, +4.0 ps hold) and routing (-59.9 ps, TNS -4.30 ns, hold
-0.8 ps, 2 router violations). A trial of the ECO stage on that database, in a
scratch folder, moved 32 late nets to faster layers and tried two rounds of
buffering, which it took back because the wires were crowded. It ended at
-43.6 ps, TNS -3.99 ns, hold +5.2 ps, with no violations. The worst ends were
the response crossbar's port data registers, whose launching select registers
sit behind a clock gate 94 ps later in the tree than the capturing registers.

Top on the new views
--------------------

The bank's ECO changed its timing views, so the top was synthesized again
(111,042 cells) and placed again. The same flow and settings then gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - router violations
   * - placement (old views)
     - +19.1
     - 0
     - not timed
     - not routed
   * - placement
     - -90.4
     - -2.39
     - not timed
     - not routed
   * - clock tree
     - -121.5
     - -1.26
     - +5.9
     - not routed
   * - detailed route
     - -529.5
     - -154.8
     - -50.7
     - 0
   * - ECO stage
     - -463.5
     - -146.1
     - -50.0
     - 0

The run is reproducible: the same placement made at four threads in another
build folder, with the flow of the last section, was identical byte for byte.
So the top's result moves by over 100 ps on a change of a few picoseconds in
the bank's views, and the +19.1 ps of run 011 was not margin. Three causes can
be read from the reports:

- The worst placed path runs from ``u_host_arbiter.wb_credit_return[1]`` at
  (230.6, 554.6) um through a chain of 11 repeaters that goes south to
  y = 81 um and back north to station 3 at y = 503 um, about 400 ps of wire.
  The credit return feeds all four stations, and the repair strung its
  buffers in one chain down the spine.
- Global routing was tightest at (150, 7) um, 128 to 134% of what the detailed
  router can fill, where cells stand in the narrow strip below bank 0 beside
  the spine's south end. 6% of the die asked for more than the router could
  fill.
- The routed worst paths (ingress dispatch payload, -529.5 ps) carry nets of
  64 to 76 fF driven by BUFx2 and BUFx3 repeaters, with input slews of 0.5 to
  1.2 ns: the detailed router went far round the crowded area.

These need work in the top's placement (copies of the credit return per row,
a keep-out in the strip below the bank columns) before the top can close,
and the response crossbar's select registers need their clock gate balanced
against the port data registers. They are the next work.

Flat timing, scan and idle power on the final databases
-------------------------------------------------------

``make flat-timing`` (3.2 minutes, four sessions at eight threads) on the final
netlists and SPEF of both levels:

::

  slow_func  setup WNS -463.5 ps, TNS -263214.9 ps    hold WNS -12.7 ps
  slow_shift setup WNS 5644.4 ps                      hold WNS -12.7 ps
  fast_func  setup WNS -179.3 ps, TNS -1032.2 ps      hold WNS -46.9 ps
  fast_shift setup WNS 6203.0 ps                      hold WNS -46.9 ps

``make scan-shift`` passed on both final netlists, every chain shifting 2,615
bits. ``make idle-power POWER_STAGE=6_final`` gave 11.79% of full load
(20.656 mW of 175.238 mW standard-cell power), against 15%.

Surviving mutants
-----------------

The mutant bars were met at both levels, but survivors were left: six at the
bank (0, 30, 32 of all mutants, 96, 98, 106 of the control mutants) and eight
at the top (4, 20, 24 and 90, 92, 93, 94, 102). New bench cases (merge
d45caf7) kill four of them. Each kill was also seen by hand, with the mutation
applied to a scratch copy of the RTL and the one run failing.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - status
     - case or reason
   * - bank 0
     - killed
     - a second request to a page whose table fetch is not yet issued waits for
       it, for each of the 8 miss entries in every bank (``test=errors``)
   * - bank 32
     - killed
     - two write-backs of one bank sent together, the host taking only the
       first; a miss to the second line waits for its own write-back
       (``test=contention``)
   * - bank 106
     - killed
     - a poisoned follower in every replay entry, and a clean request beside a
       failed fetch (``test=errors``)
   * - top 93
     - killed
     - a victim's table fetch made stale by a table invalidate is never
       installed (``test=directed``)
   * - top 92
     - survives, listed miss
     - the directed case with several lines for one port in two response
       buffers fails on a hand-made version that breaks entry 0 against entry
       2, but not on the sign-off's mutant, which breaks entry 0 against one of
       entries 1, 3 or 4; a deeper pile-up is still to be written
   * - bank 30, 96
     - not told apart
     - ``kind_q`` and the miss ``state_q`` are read only behind ``valid_q`` or
       into fields of a free entry that allocation overwrites
   * - bank 98
     - not told apart
     - the lock term of ``eligible`` is ``rmw_q``, and while it is high no
       replay is taken
   * - top 24
     - not told apart
     - bit 0 of ``~x + 1`` equals ``x[0]``, so the grant is unchanged
   * - top 90, 94
     - not told apart
     - the LRU tree is read only when every way of the set has been allocated
       since reset, which writes all three tree bits
   * - top 102
     - not told apart
     - ``arrival_data`` is used only in the cycle after its load, through
       ``arrival_read_data``
   * - top 4
     - not told apart by the specification
     - extra zero tag writes late in the reset sweep, which the specification
       allows anywhere in its 128 cycles
   * - top 20
     - not told apart at the specified clocks
     - the core copies the held write data about 2.1 ns after the request, and
       the mutant clears a bit only at the next ``clk_cfg`` edge (4 ns)

With the new cases, ``--only lock,design,bench,mutants,coverage`` passed at
both levels: the bank catches 29 of 30 and 18 of 20, the top 27 of 30 and 16
of 20. The whole bench takes about 6 s more CPU (124 s). The bank's whole
sign-off run above used the bench before these cases; its gate-level check
has not run with them.

Flow changes
------------

- The ECO stage (98d3d48) runs at both levels. The bank's final stage and views
  read it.
- The global route's incremental session now spans the repair at global route
  (2955f39). The bank's routed database was identical before and after.
- The router's own commands and options are hooks in the tool folder (merge
  61095c6): the clock tree's skew limit, the placement repair's setting, the
  extraction handed to the timer, and the routed repair. Without the hooks the
  flow runs on OpenROAD's commands and says what it leaves out. The bank's
  databases through the ECO stage and its views, and the top's placement,
  came out identical with the hooks.

Top: first whole sign-off run
-----------------------------

The top's whole sign-off run, on the final database above with four jobs and
``--record``, was started once. These checks had ended when this record was
written, about 2.5 hours in:

::

  PASS  design 14/14, size 2/2, structure 6/6, placement 4/4, bench 16/16,
        equiv 6/6, rtl 6/6, coverage 3/3, macros 7/7, power 4/4,
        parasitics 3/3, corners 11/11, gatesim 24/24
  FAIL  grid 5/7         fed/VDD, fed/VSS: no block pin and no power.sources
  FAIL  crossings 6/8    32 scan inputs into the banks' chain inputs unlisted;
                         the reset entry for the shift mode matched nothing
  ERROR ir 0/2           drop/VDD, drop/VSS: no power.sources
  FAIL  electrical 7/13  slew over 0.32 ns at 49 pins (slow), worst 1.255 ns
  OPEN  slack 32/39      setup -472.9 ps slow (4,248 ends), -301.9 ps typical,
                         -197.8 ps fast; hold -20.7 ps typical, -34.3 ps fast

The grid, crossing and IR faults were in the configuration, not the design:
the bump sources that the floorplan writes were never given to the command,
the top's first 32 scan inputs run into the banks' chain inputs, which the
crossing check takes as clocked bank pins, and the shift mode is not searched
for crossings, so its reset entry matched nothing. Commit 1bf1672 gives the
sources as ``signoff/cmt_top.power.toml``, lists the scan inputs for the
functional mode with their reason, and drops the shift entry. A run of
``--only grid,crossings,ir`` on the same database then passed grid (7 of 7)
and crossings (8 of 8); its IR check had not ended at hand-in. The slack and
slew misses are those of the layout above, and stand in ``signoff/pending``.
DRC, LVS, routing, the mutants and the record were still running; their results and the top's figures in ``runs/signoff.csv``
are missing.
