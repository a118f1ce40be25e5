016 Whole sign-off of both levels on a rebuilt database
=======================================================

This run rebuilt both levels on a new machine from the committed files of
b445099, whose flow is that of da15990, and ran the sign-off of the top whole
to its end for the first time, then the bank's and the top's again.

Rebuild
-------

The build cache was empty, so ``make`` rebuilt synthesis, the bank and the top
to GDS at eight threads, from 20:38 to 21:00. Every figure of run 015 came back
exactly. The port-margin stage of the top printed the same lines:

::

  5_5_ports: after repair round 3, setup -20.0 ps, hold 6.3 ps, ports with margin -20.0 ps
  5_5_ports: 6 pins over the slew limit
  5_5_ports: after the slew repair, 1 pins over the slew limit, setup -20.1 ps, hold 6.3 ps
  PASS: cmt_top routed, setup_wns_ps -0.1, setup_tns_ps -0.1, hold_wns_ps 6.3, drc_violations 0, unrouted_nets 0

First whole run of the top
--------------------------

The whole run (eight jobs, ``--record``) took 114 minutes. Every check
that run 015 had left unfinished ended, and each passed but one:

::

  PASS  drc          3 of 3 items passed, 5109 s
        note: the deck ran on 538 of the die's 2688 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 5154 s
  PASS  constrained  19 of 19 items passed, 5155 s
  PASS  clocks       16 of 16 items passed, 5155 s
  PASS  sdc          21 of 21 items passed, 5157 s
  PASS  lvs          7 of 7 items passed, 5586 s
  PASS  routing      6 of 6 items passed, 6802 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail cmt_bank: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL cmt_top (not signed off): 28 passed; failed: levels

The levels check takes the bank's own whole run from the build folder, on the
same GDS and RTL. The bank's passing run (run 012) was made on the earlier
machine, and its folder went with that machine's cache. The port-skew miss of
run 015 is mended: ``reads_pending`` now stands 18.1 ps from the mean arrival
of the 3,828 core port registers (at most 35.7 ps).

The bank's whole run
--------------------

The bank's whole run on its rebuilt database (eight jobs, ``--record``) took
12 minutes and gave the figures of run 012 again:

::

  PASS  slack        36 of 36 items passed, 80 s
  PASS  drc          3 of 3 items passed, 634 s
  PASS  mutants      2 of 2 items passed, 714 s
  figures: ... setup_slack_ns=0.002642 hold_slack_ns=0.013398 ...
  SIGNOFF PASS cmt_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The levels check of the top alone (``--only levels``, its own output folder)
then passed, and the top's whole run was started again.

Second whole run of the top
---------------------------

The second whole run (eight jobs, ``--record``, 23:19 to 01:20) passed every
check:

::

  PASS  slack        39 of 39 items passed, 1315 s
  PASS  drc          3 of 3 items passed, 4951 s
  PASS  clocks       16 of 16 items passed, 5080 s
  PASS  lvs          7 of 7 items passed, 5421 s
  PASS  routing      6 of 6 items passed, 6889 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=489.76 period_ns=0.714 setup_slack_ns=0.004599 hold_slack_ns=0.011001 ...
  SIGNOFF PASS cmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, slow corner (ps)
     - +4.6 (``dma_wr_ready`` to ``u_host_arbiter.bank_wb_done[1]``)
     - +4.6
   * - hold slack, fast corner (ps)
     - +11.0 (a station arbiter's mask to its neighbour's ``issue_open``)
     - +11.0
   * - output setup slack, slow corner (ps)
     - +72.4 (``rq_cpl_rsp_data[168]``)
     - +72.4
   * - IR drop, VDD and VSS
     - 0.50% and 0.53% (at most 2%)
     - 1.14% and 1.45%, worst at the banks'
       supply pins (``g_row_3.u_bank_6``, ``u_bank_1``)
   * - core port-register skew, slow corner (ps)
     - 18.1 (at most 35.7)
     - 18.1
   * - power (mW)
     - 77.7
     - 489.8

The second run counts each bank with its own run's power (51.5 mW), which the
first could not find, in both the power figure and the IR analysis, so its IR
drop is the one that holds. Both rest on the estimated macro powers. The
figures written to ``runs/signoff.csv`` are those of the second run.

Project checks on the rebuilt databases
---------------------------------------

``make signoff-checks`` ran on the rebuilt databases beside the bank's
sign-off and passed every step, with the figures of run 015:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-route-bank check-route-top``
     - bank +4.8 ps setup, +11.9 ps hold; top -0.1 ps setup (open as
       ``top_final_router_slack``), +6.3 ps hold; 0 violations at both
   * - ``make check-layout``
     - both floorplans pass
   * - ``make slvt-share``
     - bank 11.61%, top 10.89% placed
   * - ``make xcheck``
     - no control output unknown after reset
   * - ``make scan-shift`` (bank and top, 6_final)
     - every chain shifts
   * - ``make flat-timing``
     - slow corner setup +2.7 ps, hold +32.9 ps; fast corner setup
       +132.8 ps, hold +10.4 ps; shift mode met
   * - ``make idle-power POWER_STAGE=6_final``
     - 11.81% (20.546 of 173.913 mW)

Routed layouts
--------------

``make doc-pictures`` draws both final databases without the supply grid.

.. image:: ../doc/images/cmt_bank_routed.png
   :alt: cmt_bank routed

.. image:: ../doc/images/cmt_top_routed.png
   :alt: cmt_top routed, eight banks around the spine

What the sign-off does not judge
--------------------------------

- The DRC ran on the sign-off's sample of 538 of the top's 2,688 windows, not
  on the whole die.
- The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices, and the banks were traced to their
  pins only.
- The top is timed with the bank's Liberty views. Flat timing across both
  levels is the project's own ``make flat-timing``, above.
- Every slack that touches an SRAM rests on the kit's typical-only models with
  a 10% derate, and the bank's power and the IR drop rest on the estimated
  macro powers, so these figures are estimates.
- The router's timing of the final top misses setup by 0.1 ps on
  ``rq_cpl_rsp_data[168]`` (``signoff/pending``), and ``load_slew2754/A`` is
  2.4 ps over the slew limit there. The sign-off's slack and electrical checks
  passed both on their own extraction.
