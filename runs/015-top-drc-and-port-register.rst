015 The top's DRC to its end, bundled M9 straps and a port register's clock
===========================================================================

This run rebuilt both levels from the committed files on a new machine, ran
the top's sign-off DRC and constraint audit to their ends for the first time,
and mended the two faults that they found: M9 straps wider than the deck
allows, and a port register whose clock the skew stage had delayed too far.

Rebuild
-------

The build cache was empty, so ``make`` rebuilt synthesis, the bank and the top
to GDS from commit 8e79808 at eight threads, in about 15 minutes. Every figure
of run 014 came back exactly: the top's router timing +6.3 ps setup and
+5.1 ps hold with 0 violations, the bank's +4.8 ps and +11.9 ps, flat timing
(slow setup +6.3 ps, fast hold +5.1 ps), idle power 11.91%, SLVT 11.61% and
10.89% placed, every scan chain, the floorplan checks and the four-state reset
simulation.

DRC of the top
--------------

The sign-off DRC alone (``--only drc``, eight jobs) on that GDS checked its
sample of 538 of the die's 2,688 windows in 63 minutes, where run 013 had
estimated 21 hours, and failed one rule:

::

  OPEN  drc          3 of 4 items passed, 3795 s
        fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm' at (213.58, 317.08) in cmt_top,
          (188.58, 317.08) in cmt_top, (238.58, 317.08) in cmt_top and 13 more; stock blocks have none
        note: the deck ran on 538 of the die's 2688 windows; --seed draws others
        note: 1107204 markers lie in 17 rules that stock blocks break too, and are not judged

Every marker sits on one of the 8 um M9 straps under the bump columns. Commit
7674665 makes each of them a bundle of four 1.8 um straps, 13.8 um across,
under the 16 um bump pad, and each bump's source points now lie on all four
straps (a607da9). The router's grid builder kept only every second strap of a
bundle when the straps stood closer than about their width plus 0.2 um, well
above the kit's 1 um spacing for wide M9:

.. list-table::
   :header-rows: 1

   * - strap width (um)
     - strap pitch (um)
     - straps kept of five
   * - 1.8
     - 2.8, 2.9, 3.5, 3.6, 3.7
     - 3
   * - 1.8
     - 4.0, 4.4, 5.0
     - 5
   * - 1.0
     - 2.0
     - 3
   * - 1.0
     - 2.4, 2.8
     - 5

The bundles therefore stand at a 4 um pitch. The M9 metal per bump column went
from 8.0 to 7.2 um.

Constraint audit and the port register
--------------------------------------

The audit checks (``--only sdc,constrained,exceptions,clocks``, four jobs) on
the rebuilt database of 8e79808 took 85 minutes. sdc passed 21 of 21 items,
constrained 19 of 19 and exceptions 3 of 3. clocks failed on one register:

::

  FAIL  clocks       14 of 16 items passed, 5103 s
        fail port_skew/func/SS/clk_core: 0.055166 ns (at most 0.0357), u_host_arbiter.reads_pending$_DFF_P_/CLK
          at 0.6146, mean 0.5595; 1 of 3828 port registers over
        fail port_skew/func/TT/clk_core: 0.037495 ns (at most 0.0357), u_host_arbiter.reads_pending$_DFF_P_/CLK
          at 0.4769, mean 0.4394; 1 of 3828 port registers over

Run 013 had delayed the clock of ``reads_pending`` by two buffers (49 ps) in
the skew stage, to meet the input paths from ``dma_rd_ready`` and
``dma_rdata_valid``, and a register on a port must stay near the mean arrival.
Without that delay both paths missed by 5 to 7 ps in the router's timing. The
``dma_rd_ready`` path ran through the port buffer and then three repair
buffers of a fanout tree (76 ps), and both paths ended in a 36 um wire back
north from the gate that computes the register's input, with a repair buffer
on it (22 ps).

Commit ce5b22e leaves the register's clock alone. The skew stage moves the first
gate of the ``dma_rd_ready`` path onto the port buffer's output, and moves
the register beside the gate that computes its input, removing that buffer.
The register's own paths had over 150 ps of slack. The closing stage then left
the top at +6.7 ps setup and +5.7 ps hold, but the port-margin stage's single
round of repair left ``rq_cpl_rsp_data[168]`` at -6.8 ps after detailed
routing, worse than its estimate. Commit 4301d98 gives that stage up to three
rounds, each starting from the routed parasitics, while the ports miss their
margin and the last round gained:

::

  5_5_ports: before repair, setup -13.3 ps, hold 5.7 ps, ports with margin -13.3 ps
  5_5_ports: after repair round 1, setup -26.8 ps, hold 5.9 ps, ports with margin -26.8 ps
  5_5_ports: after repair round 2, setup -20.0 ps, hold 6.3 ps, ports with margin -20.0 ps
  5_5_ports: after repair round 3, setup -20.0 ps, hold 6.3 ps, ports with margin -20.0 ps

.. list-table::
   :header-rows: 1

   * - database
     - router setup (ps)
     - router hold (ps)
     - worst end
   * - 8e79808, rebuilt
     - +6.3
     - +5.1
     - response outputs; ``reads_pending`` clocked 55 ps late
   * - 7674665, bundled M9
     - +7.8
     - +5.5
     - as above
   * - skew stage with the moved input pin alone (not committed)
     - -4.2
     - +5.6
     - ``reads_pending`` from ``dma_rdata_valid``
   * - ce5b22e, one port round
     - -6.8
     - +5.9
     - ``rq_cpl_rsp_data[168]``
   * - 4301d98, up to three port rounds
     - +0.0
     - +6.3
     - ``rq_cpl_rsp_data[168]``

The final top has no margin left in the router's timing on
``rq_cpl_rsp_data[168]``, a long repeated wire from the response crossbar's
port register to the south edge.

Slew limits
-----------

The whole sign-off run on 4301d98 (eight jobs, started 16:04) passed lock,
size, structure, placement, design, bench 16 of 16, coverage, crossings,
equiv, rtl, grid, macros, gatesim 24 of 24, power, parasitics, corners and
slack (39 of 39), and failed the electrical check:

::

  FAIL  electrical   7 of 13 items passed, 2136 s
        fail slew/func/SS: 4 pins over; worst remap35233/A 0.3929 ns (at most 0.32), load_slew2754/A 0.3623 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst remap35233/A 0.3714 ns (at most 0.32)

It was stopped there, after 50 minutes, so that the next run could start on a
mended database. The router's timing showed six such pins, each at the end of
a wire of about 90 um behind a BUFx3 or BUFx4 that the earlier repairs had
left. A full repair of the limits is not run at the top (it buffered over
2,000 nets in an earlier stage). Commit da15990 adds a last step to the port-margin
stage that sizes each such driver to BUFx12f and puts a repeater halfway along
a wire that is still over the limit:

::

  5_5_ports: 6 pins over the slew limit
  5_5_ports: after the slew repair, 1 pins over the slew limit, setup -20.1 ps, hold 6.3 ps
  router's timing: setup -0.1 ps (rq_cpl_rsp_data[168]), TNS -0.1 ps, hold +6.3 ps; 0 violations, no net without wire

The pin left over the limit is ``load_slew2754/A`` at 322 ps (2.4 ps over).
The router's setup miss of 0.1 ps stands in ``signoff/pending`` as
``top_final_router_slack``. Flat timing on this database passed: slow corner
setup +2.7 ps and hold +32.9 ps, fast corner setup +132.8 ps and hold
+10.4 ps, shift mode met.

Project checks on the final databases of da15990
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - slow corner setup +2.7 ps, hold +32.9 ps; fast corner setup +132.8 ps,
       hold +10.4 ps; shift mode met at both corners
   * - ``make check-route-top check-layout``
     - pass, with the router's setup miss of 0.1 ps open as
       ``top_final_router_slack`` (hold +6.3 ps, 0 violations, no net without wire)
   * - ``make scan-shift`` (top, 6_final)
     - every chain shifts
   * - ``make idle-power POWER_STAGE=6_final``
     - 11.81% (20.546 of 173.913 mW)
   * - ``scripts/slvt_share.py``
     - top 10.89% placed, 10.71% final
   * - ``make equiv-top`` (5_5_ports netlist)
     - equivalent to the RTL (scan_en held at 0, scan outputs not compared)

The bank did not change in this run; its checks are those of the rebuild
above. A clean clone of 7674665 passed ``make ci`` (16 passed, 0 failed).

Sign-off of the top
-------------------

The whole run on the final database of da15990 (eight jobs, ``--record``)
started at 17:30 and was stopped at hand-in, 90 minutes later. By then these
checks had passed:

::

  PASS  lock, size, structure, placement, design (14 of 14), bench (16 of 16), coverage,
        equiv, grid, crossings (8 of 8), rtl, macros, gatesim (24 of 24)
  PASS  electrical   13 of 13 items passed, 1798 s
  PASS  slack        39 of 39 items passed, 1811 s
  PASS  corners      11 of 11 items passed, 1812 s
  PASS  power        4 of 4 items passed, 1981 s
  PASS  ir           2 of 2 items passed, 2493 s
  PASS  mutants      2 of 2 items passed, 3604 s

The IR analysis read 0.50% on VDD and 0.53% on VSS, against 1.19% and 1.48%
in run 014, since each bump now feeds four straps. The mutant survivors are
those of run 014 (4, 20 and 24 of all; 90, 94 and 102 of the control set).

When the run was stopped the DRC had checked 425 of its 538 windows, and their
marker files hold no M9.W.5 marker. The constraint audit had gone through every port
in its first sweep and half of them in its second, and the routing check had
begun its tiles. LVS had not started.

What was not judged on the final database
------------------------------------------

- The constraint audit (sdc, constrained, exceptions, clocks) ran to its end
  only on the database of 8e79808. The port-skew miss that it found is mended,
  but the clocks check was not run again.
- The DRC ran to its end only on the GDS of 8e79808, and only on the
  sign-off's sample of a fifth of the windows.
- LVS, routing, levels, goals and faults of the top have not yet ended in any
  run, and ``runs/signoff.csv`` has no rows for the top.
- The router's timing misses setup by 0.1 ps on ``rq_cpl_rsp_data[168]``, and
  ``load_slew2754/A`` is 2.4 ps over the slew limit there (the sign-off's
  electrical check passed it).
