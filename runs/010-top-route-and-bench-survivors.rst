010 First routed top, flat timing and the bench's survivors
===========================================================

The top of commit 299f8f8 (RTL) went through its clock tree, routing and a
routing ECO with the flow of a35643f, and both levels were then timed flat. In
the same period the testbench was extended against the mutants that had
survived, and one new case found a fault in the bank.

Clock tree and routing
----------------------

After the LVT clock tree of run 008 the top met 714 ps before routing (+2.0 ps
setup, +5.5 ps hold, TNS 0). Global routing converged to 120 tracks of overflow.
Detailed routing stood at about 190 violations from its 8th to its 16th
iteration, and stopping at the 20th left 18 on 8 nets after the router's
clean-up: 9 dead ends, 5 shorts on M4 to M6, 3 end-of-line spacing faults on
M4 and 1 open, five of them at (133.9, 163.8) um, where more nets met than the
gcell had tracks.

One of them was an open net, which stopped the extraction of the final stage
with one fault of the layout. The new ECO stage takes up the wires of
every net in the router's report and routes them again with all other wires in
place. It took 90 s and left no violation and no unrouted net.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - violations
   * - clock tree
     - +2.0
     - 0
     - +5.5
     - not routed
   * - detailed route, 20 iterations (36 min)
     - -55.2
     - -15.9
     - +2.8
     - 18
   * - routing ECO
     - -56.8
     - -17.6
     - +2.8
     - 0

Static IR drop from the bumps, without the banks' own current and with the
router's default activity, was 1.24% and 1.36% on the two rails.

Flat timing
-----------

Both levels' final netlists, with each bank's SPEF read for its instance, gave
(``make flat-timing``, 3.4 minutes for four sessions):

::

  slow_func setup WNS -76.6 ps, TNS -20040.8 ps     hold WNS 23.9 ps
  slow_shift setup WNS 5655.1 ps                    hold WNS 23.9 ps
  fast_func setup WNS 102.4 ps                      hold WNS -3.9 ps, TNS -3.9 ps
  fast_shift setup WNS 6222.0 ps                    hold WNS -3.9 ps

The worst setup ends are response outputs (``rq_rcv_rsp_data[179]``, -76.6 ps)
and the response crossbar's pick registers; flat timing counts the banks'
registers into the mean clock arrival from which the port budgets are taken.
The one hold miss is ``g_ingress[2].u_ingress.req_ready`` from its port. Every
bank clock gate enable meets setup by 203 ps or more. No net lacked parasitics.

The scan shift check flushed a pattern through every chain of the routed
netlists: the bank's four chains of 1,958 flops, and the top's 58, which
include the banks' 32 and the top's own 25 core chains of up to 2,101 flops
and its 76-flop ``clk_cfg`` chain.

Bench survivors
---------------

The bench now flips every bit of every data and tag code word, holds failing
table fetches and line reads in every miss entry, invalidates the table with a
fetch held across the command, checks the table's LRU, flushes a dirty line in
every set, and requires the error counters to stay at 0 in clean runs. The
host model had returned correct data on failed beats, so a failed fill could
not be seen before.

.. list-table::
   :header-rows: 1

   * - level
     - all draw (bar 26)
     - control draw (bar 14)
   * - bank, before
     - 22 of 30
     - 16 of 20
   * - bank, after
     - 27 of 30
     - 17 of 20
   * - top, before
     - 20 of 30
     - 13 of 20
   * - top, after (directed page-wait case set aside)
     - 25 of 30
     - 16 of 20

Survivors left, with why no short test reaches them: the reset values of the
replay queue's kind and miss fields and of the miss unit's state (every use is
gated by the valid bit and allocation overwrites them); the LRU tree's reset
value (rewritten before any victim is chosen); ``held_wdata[29]`` (copied two
to three core cycles after the ``clk_cfg`` edge, so the bit is never seen
dropping); a round-robin term whose mutant changes nothing; the response
buffer's age bit, the replay lock and follow wake-ups, and the miss unit's page
compare, which tests tried and did not catch. Two more checks of the top were
added after its last mutant run and have not been run on their mutants.

The fault found
---------------

::

  BENCH FAIL port 1 id 51 read line 0043c46: unexpected poison (cycle 35332, test directed)

A read of another line of a page arrives while the page's table fetch is in
flight for a first line. The fetch succeeds, the first line's read fails, and
the second read is answered poisoned with data 0, though its own line was
never read. The specification has such a request wait for the table fetch and
look up again, and poisons it only if that fetch fails. In the RTL it waits on
the whole miss entry and took the entry's poison at its release. Seven of the
eight banks showed it, each where the translation was not cached.

The replay queue now marks such a wait as a wait for the entry's table fetch.
It still wakes at the entry's release, and then looks up again, but it takes
poison only from a release that ends a failed table fetch, which the miss unit
now signals apart from a failed line read. A request that joins behind it
inherits the mark. All twelve runs pass with the same figures, and the
four-state reset check passes. The layouts and flat timing above are of the
RTL before this change (a35643f).

Not run: sign-off's own checks on the routed top.
