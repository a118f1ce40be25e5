007 Top placement closed at 714 ps
==================================

The top was placed at full size many times between commits 6407867 and 87aa50c,
at the slow corner with ideal clocks, 5% derates and 20 ps of setup uncertainty.
Each run took two to four minutes, so each fix was judged on its own placement.
The worst groups of paths (start and end with their buses folded) were listed
after each run.

Stations held to their rows
---------------------------

Run 006 left the stations free, and the placer pulled them south toward the
ingress, so the station's pin registers drove the bank request pins across the
column (-144 ps). Holding each station in a 35 um band of the spine beside its
row (6407867) showed the paths that really crossed rows, at -442 ps:

::

  g_station[3].u_station.token_out[0]   -> g_station[0] ... timer[1]   -442.1
  u_registers.uncorrectable_seen[*]     -> err_uncorrectable[*]      -226.7
  u_registers.base[*]                   -> g_ingress[*] dispatch_valid -177.2
  u_core_reset_sync.stage2              -> u_host_arbiter.bank_wb_done -153.8
  g_ingress[*].dispatch_bank[*]         -> g_bank_clock[*].window[*]   -138.6

Every one of them carried logic at the far end of a wire that spans the column.
Commit 5294d86 made each such path one register-to-register hop: the token
returns to row 0 through a register, each unit takes the synchronized reset
through a register of its own, the bank clock enable is raised from the station
queue beside the bank, the station credit selects late, each ingress keeps
copies of the address registers, and status, error and injection signals are
registered at the receiving end. The bench figures did not change.

Two flow faults showed up on the way. The legalizer moved repair buffers that
had landed inside a region by up to 415 um (slews of 1.8 ns), because such
buffers join no group; the regions are now removed before repair. Requester
pins spread over one 200 um window let each ingress spread over the whole spine
width; each port now has its own share of the window.

Congestion
----------

The station bands packed each station's cells under the spine's vertical
buses. Global route of that placement overflowed about 100,000 tracks, nearly
all in the bands of rows 0 to 2. Without bands the overflow fell to 30,000,
in the west half of the spine above row 0, and the placed WNS improved from
-121.6 to -47.5 ps on the same netlist. Of the remaining overflow, most was
the requester pins that lay under the bank columns: their wires reached the
spine only through the 9 um strip below the banks. The south pin window now
lies within the spine (108 um, on M3, M5 and M7), and M5 to M7 are derated by
10% instead of 25%.

.. list-table::
   :header-rows: 1

   * - placement
     - global route overflow (tracks)
   * - station bands through placement, 25% on all layers
     - about 100,000
   * - no bands
     - 30,245
   * - no bands, density 0.48 in place of 0.60
     - 29,864
   * - no bands, M5 to M7 at 10%
     - 10,834
   * - south pins within the spine, M3 added
     - 9,010
   * - 87aa50c (ingress regions, station bands for the first placement only)
     - 2,959

A lower placement density did not help, so it was not kept.

Ingress and the rest
--------------------

Free, each ingress moved to the middle of the die, toward the four stations
that its dispatch bus feeds, and the requester pins then had no cycle left
(-133 ps from ``rq_cpl_req_valid``). Each ingress is now held above its pins
through global placement, and each station beside its row through the first
placement only, so that it starts there and the second placement spreads it.
The ingress resolves the request type as the skid entry loads and forms the set
and bank bits with a nine-bit adder of its own. The response crossbar (0f8d374)
and the host arbiter (7f76209 to 7364875) were reworked in the same way: picks
decoded for both outcomes of a late signal, selects copied per slice, the DMA
ready as the last select of its skid.

The last step was the repair itself. Its log said that it had stopped at the
worst end, which it took to be out of reach, and that some of the 1,164 ends
that missed might be within reach (the messages are quoted in the tools'
notes). Several remaining paths had a weak cell driving a wire (an ``FAx1`` at
194 ps). With the repair set to close every end within reach, it sized those
too.

.. list-table::
   :header-rows: 1

   * - commit
     - top WNS (ps)
     - top TNS (ns)
     - top cells
     - bank
   * - 6407867 (station bands)
     - -442.1
     - -83.4
     - 139,638
     - placed +5.0, routed -3.9
   * - 5294d86, 1af23d6 (spine hops, pin groups)
     - -121.6
     - -32.1
     - 138,343
     - as before
   * - 4b697d6 (no bands, crossbar rework)
     - -127.5
     - -40.4
     - 140,506
     - as before
   * - b013ef7 and ingress regions (host arbiter rework)
     - -172.5
     - -36.6
     - 145,043
     - as before
   * - 87aa50c (reachable ends repaired)
     - +8.9
     - 0
     - 143,739
     - placed +15.5, routed +1.3 setup, +7.8 hold, 0 DRC

Not checked here: the clock tree and routing of the top, which follow in their
own runs. Placement noise between runs of different netlists was about 50 ps
on single groups, so intermediate figures are only indications.
