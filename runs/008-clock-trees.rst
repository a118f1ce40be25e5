008 Clock trees of the bank and the top
=======================================

Both trees were rebuilt at 4 threads from the netlists of the current main. The
bank went through its tree, route and three timing views, and the top was
synthesized again against the new bank view, placed and taken through its tree
and repair. Figures are from the placement estimate unless they say routed.

What the reports showed
-----------------------

The bank's 212 ps of skew and the top's 475 to 845 ps of latency came from
``report_clock_latency``, whose min column is the fast corner's early arrival
and whose max column is the slow corner's late one. Read one corner at a time,
the bank's registers and SRAM clock pins lay within 20 ps of each other, and
the top's registers within 32 ps at 880 ps. The cost was the insertion delay
itself. Each port budget counts from a reference register whose clock path
gets no reconvergence credit against the capturing register, so the 5% derates
took about a tenth of the 880 ps from every port path, and hold repair padded
the short ones:

::

  877.011 ^ u_registers.core_rdata[11]$_DFFE_PP_/CLK       (reference, late)
  1483.266 ^ g_ingress[1].u_ingress.entry[1][187]$_DFFE_PP_/CLK  (714 + 769, early)
     0.000   clock reconvergence pessimism
  -189.022   slack (VIOLATED)

The bank's ICGs sat at 476 ps and the enable registers at 880 ps, which the
ICG enable check could not bridge.

Changes
-------

Both trees now use LVT buffers. The routed bank's insertion delay fell from
about 345 to 205 ps at the slow corner, which the top's balancing delay pays
again. SRAM clock pins stay on leaf buffers of the register tree and inside the
registers' spread at both corners.

With the shorter tree, in a trial on main's placement, the top exposed a
placement fault. The ICGs of banks 0 and 1 stood beside their enable logic in
row 2, 240 um from their banks, and the bank clock pins spread from 325 to
426 ps. The tree stage now moves every
ICG to the spine edge at its bank's clock pin before the tree is built, and the
pins then lie within 20 ps.

The specification's plan clocks the enable register from the trunk ahead of
the balancing delay. In the same trial we moved each enable register onto its
ICG's clock net after the tree. Its own input path, from the station's queue
flags through the terms that hold the enable, takes 581 ps at placement, and it
missed by 306 ps before repair. The enable registers stay on the balanced tree,
where the shorter bank tree leaves the ICG check enough.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - this run
   * - bank registers, slow late, routed
     - 357 to 377 ps (placed)
     - 211 to 234 ps
   * - bank registers, fast early, routed
     - 165 to 186 ps (placed)
     - 106 to 125 ps
   * - routed bank setup, hold
     - -3.8, +8.6 ps
     - +16.5, +9.5 ps
   * - bank hold buffers at the tree
     - 2,926
     - 2,043
   * - top registers, slow late
     - 866 to 897 ps
     - 521 to 542 ps
   * - top registers, fast early
     - 409 to 435 ps
     - 285 to 305 ps
   * - bank clock pins, slow late
     - 511 to 521 ps
     - 315 to 334 ps
   * - worst ICG enable check
     - failed (setup skew 455 ps)
     - +24.6 ps (banks 0 and 1), +105 ps or more elsewhere
   * - top setup after tree and repair, placement
     - -189, -128 ps
     - -135, -142 ps
   * - top TNS after tree and repair
     - -216.5 ns
     - -43.8 ns
   * - top hold after repair, hold buffers
     - +2.9 ps, 9,030
     - +3.5 ps, 7,109
   * - hold into and out of the banks
     - not reported
     - +57.6 and +11.8 ps

Main's top TNS includes the ``scan_en`` path into the register port's chain
(-783 ps), which the constraints have since bounded. Our top netlist was
synthesized against the new bank view, so its placement differs from main's.

Still open
----------

* The worst top paths are the requester inputs into ``g_ingress[0]``'s
  entries (-135 ps), and the station's request registers into banks 0 and 1
  miss by up to 108 ps. Both miss by as much at placement.
* The ICG enable wires of banks 0 and 1 cross two rows, so their checks keep
  only 25 ps.
* The top was not routed, and no figure here is from the sign-off command.
