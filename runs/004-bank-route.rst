004 Bank routed at full size
============================

The bank (netlist of commit c8e64ad, layout scripts of dddd071) went through
placement, clock tree and detailed routing in one pass at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - other
   * - placement
     - +5.0
     - 0
     - not timed
     - 32,836 cells, 62% utilization, four chains of 1,958 flops
   * - detailed route
     - -3.9
     - -9.6
     - +8.6
     - 0 router violations, drop 1.13% (VDD) and 1.08% (VSS)

An earlier routed bank (netlist of 08:17) passed sign-off's slack and electrical
checks at every mode and corner, with setup +0.2 ps and hold +9.0 ps. The current
route misses by 3.9 ps in the router's own timing, so the slack row stays open
until sign-off judges it.

The drop is 0.1% over the bank's 1% share, with the router's default activity.
Sign-off's drop check, at the workload's power, decides it.
