013 The top kept to its spine, and a credit copy per row
=======================================================

Run 012 left the top at -463.5 ps after its ECO stage, from a placement that
missed by 90.4 ps. Two changes, each read from the reports of that run, took
the routed top to within a few tens of picoseconds.

Cells outside the spine
-----------------------

The worst routed path of run 012 started in ingress 1 at (189.8, 5.1) um and
went through an OA331 at (127.2, 3.5) um, in the strip below bank 0, outside
the spine. Its net was 75 fF, driven by a BUFx2 with a 1.17 ns slew at the far
pin, and global routing was tightest right there (128 to 134% of what the
detailed router can fill, at the spine's south-west corner). The placement
picture showed more cells in the channels beside rows 0 and 1.

Nothing in the top needs a cell over a bank column: every bank pin faces the
spine and every die pin lies within the spine's width. The floorplan now puts a
soft placement blockage over each column, from the die edge to the bank's halo.
A hard blockage failed the placement check on the taps and row ends that stay
in those strips.

A copy of the credit return per row
-----------------------------------

With the blockages alone the placement missed at four ends, all on the
write-back credit return:

::

  u_host_arbiter.wb_credit_return[1] -> g_station[3].u_station.g_column[1].outstanding[3]
  18 repeaters in one chain, station 0 served before station 3     slack -72.9 ps

The one register at the north end fed the counters of all four stations, and
the repair strung its buffers down the spine to station 0 and back to station
3, which stands beside the host arbiter. The RTL now registers one copy for
each row (the specification, section "RTL freeze", lists the change). The
bench passed on it (16 of 16 runs), and so did coverage and the mutant check,
with the same survivors as in run 012.

Results
-------

The top was synthesized again (112,973 cells, 52,621 registers) and taken
through every stage at eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - global route
     - router violations
   * - placement, run 012
     - -90.4
     - -2.39
     - not timed
     - not routed
     - not routed
   * - placement, blockages only
     - -72.9
     - -0.16
     - not timed
     - not routed
     - not routed
   * - placement
     - -32.3
     - -0.67
     - not timed
     - not routed
     - not routed
   * - clock tree
     - -27.2
     - -0.05
     - +5.5
     - not routed
     - not routed
   * - detailed route
     - -34.4
     - -0.29
     - +5.0
     - 52 tracks over, tightest 119%
     - 0
   * - ECO stage
     - -32.6
     - -0.29
     - +5.4
     - 52 tracks over, tightest 119%
     - 0
   * - closing stage
     - -32.5
     - -0.10
     - +5.4
     - 52 tracks over, tightest 119%
     - 0

Global routing went from 344 to 52 tracks over capacity, and detailed routing
from 31 to 8 minutes. The routed clock also holds its shape. In run 012 the top's
registers were clocked between 592 and 732 ps after routing, against 565 to
585 ps in the tree stage's estimate. Now they are clocked between 575 and
628 ps, and the banks' clock pins between 373 and 388 ps (run 012: 372 to
461 ps).

The ECO stage's routed repair gained 1.8 ps. Each of its rounds first repaired
slew limits, buffering about 2,200 nets into the banks, and lost more slack
than it won, so it was taken back. A closing stage (``5_2_close``, top only)
now runs the same repair without the repair of limits. It took the failing
ends from 87 to 41 and the TNS from -0.29 to -0.10 ns, but not the worst end.

Three ends still miss by more than 3 ps in the router's timing:

::

  dma_rdata_valid -> u_host_arbiter.reads_pending                      -32.5 ps
  u_registers.inj_bank[0] -> u_registers.inj_armed                    -20.5 ps
  g_station[1].u_station.bank_req_valid[0] -> u_bank_2/req_valid        -9.8 ps

The first is an input with the 360 ps budget of the DMA port and six gates
behind it, and with the 5% derates its register is clocked 82 ps before the
mean arrival that the budget counts from. The second runs from the error-injection registers at the
south end through eleven repeaters and back. The third is a bank request pin:
its station register is clocked 614 ps after the root (late), and the bank's
clock pin 325 ps (early), to which the bank's view adds its 205 ps of
insertion delay.

Useful skew on the two ends
---------------------------

Slack on the other side of each register decided the fix:

::

  u_host_arbiter.reads_pending                 to it -20.1 ps   from it +260.9 ps
  u_registers.inj_armed                        to it -20.5 ps   from it  +11.8 ps
  g_station[1].u_station.bank_req_valid[0]     to it +209.3 ps  from it   -9.8 ps

A new stage, ``5_3_skew``, delays the clock of ``reads_pending`` by two BUFx2
and clocks ``bank_req_valid[0]`` from the input net of its leaf buffer, routes
the changed clock nets again and puts the fill back. That left -20.5 ps at
``inj_armed`` and a hold miss of -3.6 ps on the scan input of
``reads_pending``. The closing repair, run again (``5_4_close``), mended both:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - router violations
   * - closing stage (5_2_close)
     - -32.5
     - -0.10
     - +5.4
     - 0
   * - useful skew on two ends (5_3_skew, 250abb3)
     - -20.5
     - -0.06
     - -3.6
     - 0
   * - second closing stage (5_4_close, 250abb3)
     - +1.3
     - 0
     - +5.1
     - 0
   * - useful skew on three ends (5_3_skew, e6eb2f7)
     - -2.7
     - not read
     - -3.6
     - 0
   * - second closing stage (5_4_close, e6eb2f7)
     - +1.0
     - 0
     - +5.1
     - 0

The stages of 250abb3 were first tried in a scratch folder, and ``make`` then
rebuilt the same database byte for byte. Those of e6eb2f7 ran once, from the
committed scripts in a scratch folder, and their databases were taken into the
build folder with their content stamps.

Sign-off of the top
-------------------

A sign-off run of the slack and electrical checks alone on the final database
of 250abb3 gave:

::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        38 of 39 items passed
        fail setup/func/SS: -0.002755 ns (at least 0), u_registers.inj_bank[0]$_DFFE_PP_/QN
             to u_registers.inj_armed$_DFFE_PP_/D; 1 of 112597 endpoints miss
  figures: period_ns=0.714 setup_slack_ns=-0.002755 hold_slack_ns=0.004025

So one end misses, by 2.8 ps, where the router's timing had +1.3 ps. Hold is
met at every corner in both modes, and the slew limits that run 012 broke at
49 pins are met (``cmt_top:electrical`` is closed).

The launching register, ``inj_bank[0]``, sits directly behind a clock gate
(``clockgate$_570``) of six error-injection registers, which a leaf buffer
drives. The gate's enable had 158 ps of setup slack, the paths into its
registers over 240 ps, and the hold paths that they launch 21.9 ps. Commit
e6eb2f7 adds the gate to ``5_3_skew``: it takes its clock from the leaf
buffer's input net, and the second closing repair pads the hold paths. The
router's timing then read +1.0 ps setup and +5.1 ps hold.

The whole run on that database (every check but DRC, ``--only`` with
``--record``, six jobs, started at 02:57) had not ended at hand-in, after two
hours. Its checks so far:

::

  PASS  lock, size, structure, design, placement, bench (16 of 16), coverage,
        crossings (8 of 8), grid (7 of 7), equiv, rtl, macros, electrical (13 of 13),
        parasitics, corners, gatesim (24 of 24), mutants, power
  PASS  slack        39 of 39 items passed (worst setup +1.7 ps, slow corner;
                     worst hold +4.0 ps, fast corner; from its reports)
  ERROR ir           1 of 2 items passed
        error drop/VDD: power.sources: ['M9', 38.58, 633.0] lies on no wire of VDD
  ERROR sdc, exceptions, constrained, clocks
        error run: openroad had not finished after 60 minutes (patience = 3 ...)
  PASS  lvs          7 of 7 items passed, 7284 s

VSS dropped 1.48% in that run, against the top's share of 2%. The VDD error
came from the top row of bumps, whose pads overhang the end of the M9 straps:
commit b45714e keeps only the source points on a strap, with the floorplan's
database unchanged, and a run of the IR check alone (``--only ir``) then passed, 2 of 2 items, with VDD at 1.19% and VSS at 1.48%. The
constraint audit timed out on the routed top. The same audit passed on the
placed top in CI's early run (``sdc`` 21 of 21, ``constrained`` 19 of 19,
``exceptions`` 3 of 3), and the configuration now gives the top a patience of
8. The routing, levels, goals and record checks had not ended, so
``runs/signoff.csv`` has no top rows yet.

The DRC check was left out of every run of the top. In run 012 it checked the
top's GDS in 538 windows of 10 um and finished 63 of them in 150 minutes at
four jobs, so the die would take about 21 hours. It stands open as a fault of
the command's reach on this machine (``cmt_top:drc``). The router's violation
count on the final top (0, held by the route check) and the bank's DRC pass
stand in for it.

Project checks on the final databases
-------------------------------------

On the final databases of e6eb2f7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - slow corner setup -8.6 ps (TNS -0.18 ns, requester response outputs),
       hold +21.1 ps; fast corner setup +133.1 ps, hold +5.1 ps; shift mode met
   * - ``make scan-shift`` (top, 6_final)
     - every chain shifts, 2,615 bits through each
   * - ``make idle-power POWER_STAGE=6_final``
     - 11.91% (20.590 of 172.861 mW)
   * - ``scripts/slvt_share.py``
     - 10.9% placed, 12.4% final
   * - ``make check-route-top``, ``make check-layout``, ``make xcheck``
     - pass
   * - ``make equiv-top`` (5_4_close netlist), and on the 5_route netlist
       as CI runs it
     - equivalent to the RTL

Flat timing reads the response outputs worse than the top's own timing does,
since it takes the mean clock arrival that the port budgets count from over
every register, those inside the banks included: its reference for these
outputs is ``u_bank_7/u_row.syndrome_q[27]``.

Run 014 found that explanation wrong: the top's and the banks' registers
arrive at the same mean, and the gap comes from the reference register that
each session picks and the clock path that it shares with the port registers.

Next
----

Flat timing's response outputs need a few picoseconds more at the response
crossbar's port registers, and the top's DRC needs a way to run in a session.

Not run
-------

- The top's DRC (above).
- A clean-clone run of ``make ci`` with the top's new route and equivalence
  steps; each step was run on its own in the build folder.
