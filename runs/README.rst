Runs
====

One row per run that decided something, newest last. Slacks are setup at the
slow corner unless the stage says otherwise. Synthesis rows give the synthesis
estimate of the layout (wires, clock tree and port buffers), not a placed
timing. Areas include the SRAM macros.

``signoff.csv`` is generated: the sign-off command writes each level's figures
there when a whole run is made with ``--record``, and later runs compare with
them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - cmt_bank
     - synthesis
     - -49
     - -188 (ideal clocks)
     - not timed
     - not routed
     - not routed
     - 12,244
   * - `001 <001-first-synthesis.rst>`_
     - cmt_top, NUM_BANKS = 8
     - synthesis
     - -151
     - -219 (ideal clocks)
     - not timed
     - not routed
     - not routed
     - 24,790
   * - `002 <002-second-synthesis.rst>`_
     - cmt_bank
     - synthesis
     - +1
     - -60 (ideal clocks)
     - not timed
     - not routed
     - not routed
     - 11,853
   * - `002 <002-second-synthesis.rst>`_
     - cmt_top, NUM_BANKS = 8
     - synthesis
     - -22
     - -64 (ideal clocks)
     - not timed
     - not routed
     - not routed
     - 21,958 (without the banks)
   * - `003 <003-floorplans.rst>`_
     - cmt_top, 90 um spine
     - global route
     - -131 (placement)
     - -87
     - not timed
     - 8.8% of gcell edges
     - not routed
     - die 395 x 639 um
   * - `003 <003-floorplans.rst>`_
     - cmt_top, 112 um spine
     - placement
     - -131
     - -87
     - not timed
     - 0 at global route
     - not routed
     - die 414 x 632 um
   * - `004 <004-bank-route.rst>`_
     - cmt_bank
     - detailed route
     - -3.9
     - -0.010
     - +8.6
     - 0
     - 0
     - die 146 x 146 um, 62%
   * - `005 <005-rtl-as-read-for-mutants.rst>`_
     - cmt_top RTL
     - mutant check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
   * - `006 <006-top-placement.rst>`_
     - cmt_top, A (dddd071)
     - placement
     - -208
     - -89.5
     - not timed
     - not routed
     - not routed
     - 132,334 cells
   * - `006 <006-top-placement.rst>`_
     - cmt_top, B (bc05c94)
     - placement
     - -148
     - -45.7
     - not timed
     - not routed
     - not routed
     - 132,955 cells
   * - `007 <007-top-placement-closure.rst>`_
     - cmt_top, station bands (6407867)
     - placement
     - -442.1
     - -83.4
     - not timed
     - about 100,000 tracks at global route
     - not routed
     - 139,638 cells
   * - `007 <007-top-placement-closure.rst>`_
     - cmt_top, spine hops (5294d86)
     - placement
     - -121.6
     - -32.1
     - not timed
     - not routed
     - not routed
     - 138,343 cells
   * - `007 <007-top-placement-closure.rst>`_
     - cmt_top (87aa50c)
     - placement
     - +8.9
     - 0
     - not timed
     - 2,959 tracks at global route
     - not routed
     - 143,739 cells
   * - `007 <007-top-placement-closure.rst>`_
     - cmt_bank (87aa50c)
     - detailed route
     - +1.3
     - 0
     - +7.8
     - 0
     - 0
     - 32,832 cells placed
   * - `008 <008-clock-trees.rst>`_
     - cmt_bank, LVT tree
     - detailed route
     - +16.5
     - 0
     - +9.5
     - 0
     - 0
     - die 146 x 146 um
   * - `008 <008-clock-trees.rst>`_
     - cmt_top, LVT tree, ICGs at the bank pins
     - clock tree
     - -135
     - -43.8
     - +3.5
     - not routed
     - not routed
     - 138,707 cells placed
   * - `009 <009-bank-first-signoff.rst>`_
     - cmt_bank (299f8f8), whole sign-off
     - sign-off
     - met (slack check)
     - 0
     - met
     - 0
     - 0 judged
     - die 146 x 146 um
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - cmt_top (a35643f), clock tree
     - clock tree
     - +2.0
     - 0
     - +5.5
     - not routed
     - not routed
     - 144,293 cells placed
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - cmt_top (a35643f), 20 iterations
     - detailed route
     - -55.2
     - -15.9
     - +2.8
     - 120 tracks at global route
     - 18
     - die 414 x 632 um
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - cmt_top (a35643f), routing ECO
     - detailed route
     - -56.8
     - -17.6
     - +2.8
     - 0
     - 0
     - die 414 x 632 um
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - both levels flat (a35643f)
     - flat timing
     - -76.6 (slow)
     - -20.0
     - -3.9 (fast)
     - 0
     - 0
     - all 8 banks
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - cmt_bank (87a1d67, page-wait fix)
     - detailed route
     - +3.2
     - 0
     - +9.0
     - 0
     - 0
     - 32,893 cells placed
   * - `010 <010-top-route-and-bench-survivors.rst>`_
     - cmt_top (87a1d67)
     - placement
     - -37.2
     - -0.9
     - not timed
     - not routed
     - not routed
     - 143,050 cells
   * - `011 <011-idle-power.rst>`_
     - cmt_top (895eced), select copies gated
     - placement
     - -78.8
     - -1.3
     - not timed
     - not routed
     - not routed
     - 147,181 cells
   * - `011 <011-idle-power.rst>`_
     - cmt_top (462bc0a)
     - placement
     - +19.1
     - 0
     - not timed
     - not routed
     - not routed
     - 145,116 cells
   * - `012 <012-timing-eco-bank-signoff.rst>`_
     - cmt_bank (c2d2fdc), ECO stage
     - sign-off, PASS
     - +2.6
     - 0
     - +13.4
     - not read
     - 0
     - cells 6,088.9 um2
   * - `012 <012-timing-eco-bank-signoff.rst>`_
     - cmt_top (2d31cd5), ECO stage trial
     - detailed route
     - -43.6
     - -3.99
     - +5.2
     - 0
     - 0
     - die 414 x 632 um
   * - `012 <012-timing-eco-bank-signoff.rst>`_
     - cmt_top (c2d2fdc), bank's new views
     - placement
     - -90.4
     - -2.39
     - not timed
     - not routed
     - not routed
     - 144,390 cells
   * - `012 <012-timing-eco-bank-signoff.rst>`_
     - cmt_top (c2d2fdc), ECO stage
     - detailed route
     - -463.5
     - -146.1
     - -50.0
     - 344 tracks at global route
     - 0
     - die 414 x 632 um
   * - `012 <012-timing-eco-bank-signoff.rst>`_
     - both levels flat (c2d2fdc)
     - flat timing
     - -463.5 (slow)
     - -263.2
     - -46.9 (fast)
     - 0
     - 0
     - all 8 banks
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (8d696ca), spine blockages only, trial
     - placement
     - -72.9
     - -0.16
     - not timed
     - not routed
     - not routed
     - 144,250 cells
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (dafd309), credit copy per row
     - placement
     - -32.3
     - -0.67
     - not timed
     - not routed
     - not routed
     - 146,842 cells
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (dafd309)
     - clock tree
     - -27.2
     - -0.05
     - +5.5
     - not routed
     - not routed
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (dafd309)
     - detailed route
     - -34.4
     - -0.29
     - +5.0
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (dafd309)
     - ECO stage
     - -32.6
     - -0.29
     - +5.4
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (b740e0c)
     - closing stage
     - -32.5
     - -0.10
     - +5.4
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (250abb3)
     - useful skew
     - -20.5
     - -0.06
     - -3.6
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (250abb3)
     - second closing stage
     - +1.3
     - 0
     - +5.1
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (e6eb2f7)
     - useful skew on three ends
     - -2.7
     - not read
     - -3.6
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (e6eb2f7)
     - second closing stage
     - +1.0
     - 0
     - +5.1
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - cmt_top (e6eb2f7), sign-off run not ended at hand-in
     - sign-off slack check
     - +1.7 (slow)
     - 0
     - +4.0 (fast)
     - 52 tracks at global route
     - 0 (router); sign-off DRC not run
     - die 414 x 632 um
   * - `013 <013-top-spine-keepout.rst>`_
     - both levels flat (e6eb2f7)
     - flat timing
     - -8.6 (slow)
     - -0.18
     - +5.1 (fast)
     - 0
     - 0
     - all 8 banks
   * - `014 <014-top-output-margin.rst>`_
     - cmt_top (a491e5c)
     - output-margin repair (5_5_ports)
     - +1.3
     - 0
     - +5.1
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `014 <014-top-output-margin.rst>`_
     - cmt_top (4fa95e8)
     - port-margin repair (5_5_ports, inputs too)
     - +6.3
     - 0
     - +5.1
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `014 <014-top-output-margin.rst>`_
     - both levels flat (4fa95e8)
     - flat timing
     - +6.3 (slow)
     - 0
     - +5.1 (fast)
     - 0
     - 0
     - all 8 banks
   * - `015 <015-top-drc-and-port-register.rst>`_
     - cmt_top (8e79808, rebuilt)
     - sign-off DRC (M9.W.5) and audit (port skew)
     - +6.3
     - 0
     - +5.1
     - 52 tracks at global route
     - 0
     - die 414 x 632 um
   * - `015 <015-top-drc-and-port-register.rst>`_
     - cmt_top (7674665)
     - bundled M9 straps (5_5_ports)
     - +7.8
     - 0
     - +5.5
     - 43 tracks at global route
     - 0
     - die 414 x 632 um
   * - `015 <015-top-drc-and-port-register.rst>`_
     - cmt_top (4301d98)
     - port register's input path, port rounds (5_5_ports)
     - +0.0
     - 0
     - +6.3
     - 43 tracks at global route
     - 0
     - die 414 x 632 um
   * - `015 <015-top-drc-and-port-register.rst>`_
     - both levels flat (4301d98)
     - flat timing
     - +2.4 (slow)
     - 0
     - +11.1 (fast)
     - 0
     - 0
     - all 8 banks
   * - `015 <015-top-drc-and-port-register.rst>`_
     - cmt_top (da15990)
     - slew repair (5_5_ports)
     - -0.1
     - -0.0001
     - +6.3
     - 43 tracks at global route
     - 0
     - die 414 x 632 um
   * - `015 <015-top-drc-and-port-register.rst>`_
     - both levels flat (da15990)
     - flat timing
     - +2.7 (slow)
     - 0
     - +10.4 (fast)
     - 0
     - 0
     - all 8 banks
   * - `016 <016-whole-signoff-both-levels.rst>`_
     - cmt_bank (b445099, rebuilt)
     - sign-off, PASS
     - +2.6
     - 0
     - +13.4
     - not read
     - 0
     - cells 6,088.9 um2
   * - `016 <016-whole-signoff-both-levels.rst>`_
     - cmt_top (b445099, rebuilt), first whole run
     - sign-off, FAIL on levels alone
     - +4.6 (slow)
     - 0
     - +11.0 (fast)
     - 43 tracks at global route
     - 0 (538 of 2,688 windows)
     - die 414 x 632 um
   * - `016 <016-whole-signoff-both-levels.rst>`_
     - cmt_top (b445099, rebuilt), second whole run
     - sign-off, PASS
     - +4.6 (slow)
     - 0
     - +11.0 (fast)
     - 43 tracks at global route
     - 0 (538 of 2,688 windows)
     - die 414 x 632 um
   * - `017 <017-handoff-set.rst>`_
     - cmt_top views (da15990 database of run 016)
     - hand-off views, one session a corner
     - +1.6 (slow, router's timing)
     - 0
     - +7.8 (fast, router's timing)
     - not read
     - not run (database unchanged)
     - die 414 x 632 um
   * - `018 <018-response-blocking.rst>`_
     - cmt_top, RTL
     - simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
   * - `019 <019-drc-samples.rst>`_
     - cmt_bank
     - DRC draws on the final GDS
     - not timed
     - not timed
     - not timed
     - not read
     - 0 (seeds 2 to 5)
     - 21,336
   * - `020 <020-rtl-reopened-and-top-closure.rst>`_
     - cmt_bank
     - whole sign-off, SIGNOFF PASS
     - +5.3 (sign-off)
     - 0
     - +11.7 (fast, sign-off)
     - 75 tracks after global route
     - 0
     - 21,336
   * - `020 <020-rtl-reopened-and-top-closure.rst>`_
     - cmt_top
     - final database (5_5_ports), not closed
     - -37.6 (router's timing); -26.7 (sign-off, layout 11)
     - -0.83
     - +9.1 (router's timing)
     - 47 tracks after global route
     - 0
     - die 414 x 632 um
   * - `021 <021-rtl-faults-and-rebuild.rst>`_
     - cmt_bank
     - whole sign-off, SIGNOFF PASS
     - +9.7 (sign-off)
     - 0
     - +12.7 (fast, sign-off)
     - not read
     - 0
     - 21,415
   * - `021 <021-rtl-faults-and-rebuild.rst>`_
     - cmt_top
     - final database (5_5_ports), not closed
     - -22.2 (router's timing); -18.9 (sign-off)
     - -1.81 (router's timing); -0.61 (sign-off)
     - -0.8 (fast, sign-off); +5.1 (router's timing)
     - not read
     - 0
     - die 414.7 x 633.7 um
   * - `022 <022-response-room-and-placement.rst>`_
     - cmt_bank
     - whole sign-off, SIGNOFF PASS (database of run 021)
     - +9.7 (sign-off)
     - 0
     - +12.7 (fast, sign-off)
     - not read
     - 0
     - 21,415
   * - `022 <022-response-room-and-placement.rst>`_
     - cmt_top
     - first layout of the 7-line RTL, flow of run 021, routed
     - -168.9 (router's timing)
     - -200.7
     - +7.0
     - 944 tracks after global route
     - 9
     - die 414.7 x 633.7 um
   * - `022 <022-response-room-and-placement.rst>`_
     - cmt_top
     - final database (5_5_ports), pins held in placement, not closed
     - -42.4 (router's timing); -39.4 (sign-off)
     - -0.17 (router's timing); -0.087 (sign-off)
     - +12.7 (fast, sign-off); +13.4 (router's timing)
     - 1,796 tracks after global route
     - 0
     - die 414.7 x 633.7 um
   * - `023 <023-threshold-swaps.rst>`_
     - cmt_top
     - whole sign-off, SIGNOFF PASS (threshold stage ``5_6_swap`` on the database of run 022)
     - +1.6 (router's timing); +5.8 (sign-off)
     - 0
     - +7.3 (fast, sign-off); +8.0 (router's timing)
     - not read
     - 0
     - die 414.7 x 633.7 um
