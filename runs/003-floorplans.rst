003 Floorplans and first placements
===================================

The first floorplans used the plan's figures: a 140 um square bank and a top of
two columns of four banks around a 90 um spine. Both had to grow.

Bank outline
------------

At 140 um the placed bank reached 68.7% utilization, over the 63% target. The
floorplan script now sizes a square core for 63% from the netlist's cell area
(each flop counted as its scan twin) and the macros, with 3% for repair. The
07:12 netlist gave 147.7 um and the current one 146.1 um, which places at 62%.

Spine width
-----------

Global route of the top with a 90 um spine left 8.8% of the die's gcell edges
over capacity, nearly all in the spine above row 0, where the bank response
buses, the request buses, the read data and the write-back columns run side by
side. At 112 um every edge had free tracks at global route. The die follows
from the bank's LEF and the spine: 414.1 by 632.3 um (1.53:1), channels of
9.8 um.

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - bank
     - die
     - gcell edges over capacity
   * - first top placement (08:17 netlists)
     - 90 um
     - 147.7 um
     - 395.3 x 639.1 um
     - 8.8%
   * - second (same netlists)
     - 112 um
     - 146.1 um
     - 414.1 x 632.3 um
     - 0 at global route before repair

Power grid
----------

The stock pitches dropped 2.8% in the bank and 4.9% at the top with default
activity, against shares of 1% and 2%. The bank's M5 straps went to a 2.7 um
pitch (1.0%), and the top's M5, M7, M8 and M9 to 2.7, 5.4, 5 and 50 um pitches
(1.5%, without the banks' own current). These figures use the router's default
activity, not the workload, and are estimates until sign-off's own drop check.

Not checked
-----------

* The top's drop leaves out the banks' current. No figure here is from the
  sign-off command.
