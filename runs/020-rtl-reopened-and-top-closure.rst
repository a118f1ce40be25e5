020 RTL reopened by review cases, the bank signed off again, the top not closed
===============================================================================

Three review cases (R3-1, R3-2 and R3-5 in the design review) were faults of
the RTL against the interface, so the RTL freeze of 462bc0a was reopened. The
bank was rebuilt and signed off again. The top was rebuilt eleven times with
different placements of the new reset logic and never closed setup. Every run
below is at eight threads from the committed files of the commit named, with
the bank of 417915d (its RTL did not change after that commit).

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - case
   * - 417915d
     - the merge judges a full write per 8-byte code word; each bank sends the
       4-bit error counts of every cycle to the spine; the port handshakes are
       gated with the asserting synchronizer outputs, with a second core
       synchronizer at the north end for the DMA port
     - R3-1, R3-2, R3-5
   * - ef767d5
     - the counts are summed by row before the eight banks' total (the single
       sum missed by 59 ps at placement); a synchronizer of their own for the
       requester ports (the core synchronizer's gating missed by 68 ps)
     - layout
   * - 58f72b4
     - the requester ports' own synchronizer is removed again, and their
       handshakes are gated with the core synchronizer's output as in 417915d
     - layout, below

The bank
--------

The bank's RTL changed in ``cmt_bank_row`` and ``cmt_bank_events`` (and its
error outputs are 4 bits wide now). It routed at +8.9 ps setup and +10.3 ps
hold in the router's timing with no violation. Its first whole sign-off
failed in the gate-level runs alone::

  FAIL  gatesim      22 of 24 items passed, 1241 s
        fail synth/test=directed: fails from ones: BENCH FAIL model_messages_wb_release:
          line A read before its write-back was taken (cycle 6115, test directed)

The bank's bench now runs ``test=directed`` (R3-6), and the case's fill of its
set left the tree's victim to the order in which the host returned the fills.
With the initial states of the gate-level runs the host returned the second
line last and the tree pointed at a line other than A. The bench now reads the
set's other lines again in a fixed order after the fills (57fa934). The second
whole run (six jobs, ``--record``) passed::

  PASS  slack        36 of 36 items passed, 119 s
  PASS  ir           2 of 2 items passed
        drop/VDD 0.71514 % (at most 1), 5.01 mV at u_tag_way0.u_macro (54.795, 142.08)
        drop/VSS 0.698 % (at most 1), 4.89 mV at u_tag_way0.u_macro (54.795, 141.696)
  PASS  goals        die_area_um2 21336 (at most 21500)
  SIGNOFF PASS cmt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 016 (RTL of 462bc0a)
     - this run (RTL of 417915d)
   * - setup slack, slow corner (ps)
     - +2.6
     - +5.3
   * - hold slack, fast corner (ps)
     - +13.4
     - +11.7
   * - die (um)
     - 146.3 x 146.3
     - 146.07 x 146.07 (21,336 um2)
   * - IR drop VDD, VSS
     - passed, not read
     - 0.72%, 0.70% (at most 1%)
   * - mutants caught
     - 29 of 30, 18 of 20 control
     - 28 of 30, 18 of 20 control

The surviving bank mutants are 13 (``pending`` of ``cmt_bank_events``
inverted, which keeps the bank's clock running while idle, seen only in the
idle power), 31 (the replay queue's kind held through reset), 96 and 98 (both
argued in run 012).

The top's bench and mutant checks (``--only lock,design,bench,mutants,coverage``,
its own output folder) passed on the bench of 57fa934: 16 of 16 bench items,
27 of 30 mutants and 16 of 20 control mutants caught (bars 26 and 14). The
survivors stay listed, each without a test that kills it yet:

- 4: bit 6 of the post-reset sweep's index held at 0 in the tag sweep of bank
  3, so half of the sets may be left unswept.
- 19: bit 29 of the register port's held write data held at 0.
- 23: bit 0 of the round-robin arbiter's mask at one station changed; the
  arbitration order between ports is free at the interface, so this one may
  change no outcome that the interface fixes.
- 90, 94 (control): a bank's tree state held through reset. Since 57fa934 the
  directed cases set the victim by their own touches.
- 102 (control): a response buffer's arrival data kept through reset (argued
  in run 012).
- 105 (control): the flush test in stage 4's line select of bank 1 inverted.

Survivors 4, 19 and 105 were not analysed further in this run.

The top
-------

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and placement of the reset logic
     - placed (ps)
     - routed, router's timing
     - router rounds
     - outcome
   * - 1
     - 417915d, DMA synchronizer free
     - -193 (DMA gating)
     - not routed
     -
     - the synchronizer went south toward ``rst_core_n``
   * - 2
     - 417915d, DMA synchronizer in a band 87 x 40 um under the DMA pins
     - -68 (``req_ready`` gating)
     - -45.4 ps, TNS -7.8 ns
     - clean in 14
     - stopped for the gating of ``req_ready``
   * - 3
     - ef767d5, requester synchronizer in the gap between the ingress regions
       (10.7 x 40 um), DMA band
     - -1.6
     - -181 ps, TNS -67 ns
     - stuck near 200
     - the gap region displaced the response crossbar
   * - 4
     - ef767d5, requester synchronizer with an ingress unit, DMA band
     - +9.5
     - -126.7 ps, TNS -40.5 ns
     - stuck near 220
     - closing stage -55.2 ps; the skew stage stopped on a named move
   * - 5
     - ef767d5, requester synchronizer free, DMA band
     - +15.4
     - -99.0 ps, TNS -18.8 ns
     - stuck near 220
     - closing stage -54.2 ps, TNS -41.7 ns
   * - 6
     - as 5 with the single sum of 417915d
     - -69.3
     - -234 ps, TNS -61 ns
     - stuck near 210
     -
   * - 7, 8
     - ef767d5, DMA synchronizer moved after placement
     - -107, -57
     - -80.3 ps, TNS -28 ns
     - stuck near 220
     - its gating gates stayed where the placer had put them
   * - 9
     - 58f72b4's top with both synchronizers moved after placement
     - -513 (DMA gating)
     - not judged
     - clean in 12
     -
   * - 10
     - ef767d5, both synchronizers in 6 um boxes
     - +8.0
     - not routed
     - stuck near 250
     - ``reads_pending`` -190 ps after the clock tree
   * - 11
     - 58f72b4, DMA synchronizer in a 6 um box
     - -8.8
     - -69.2 ps, TNS -11.9 ns
     - clean in 13
     - final -30.5 ps, TNS -2.57 ns, hold +11.8 ps, 0 violations

Three findings came out of these layouts.

- A region for a cell keeps every other cell out of it during placement. A
  band of the spine's width under the DMA pins (3,480 um2, a twentieth of the
  spine) and a region in the gap between the ingress units both displaced the
  response crossbar or the host arbiter, so the DMA port's synchronizer now
  has a box of 6 um.
- A synchronizer moved after placement leaves its gating gates where the
  placer put them, so the move lengthens the path that it was to shorten.
- With the requester ports' own synchronizer, wherever it stood, the detailed
  router ended its first pass with 220 to 280 violations that twenty rounds did
  not clear, and the routed setup missed by 80 to 180 ps, in five layouts of
  five. Both layouts without it routed clean in twelve to fourteen rounds, as
  the signed-off top did. We did not find the cause. The last violations lie at
  bank request pins beside the ends of the bank's M6 supply straps, and the
  synchronizer itself sits far from them. 58f72b4 removes it, and the core
  synchronizer's output gates the requester handshakes again.

The remaining misses of layout 11 in the sign-off's slack check (``--only
slack``, its own output folder)::

  FAIL  slack        38 of 39 items passed
        fail setup/func/SS: -0.026713 ns (at least 0), g_station[1].u_station.bank_req_valid[1]$_DFF_P_/QN
          to u_bank_3/req_valid; 1079 of 112786 endpoints miss, by 5.081 ns in all
  figures: period_ns=0.714 setup_slack_ns=-0.026713 hold_slack_ns=0.010897

The misses are the station pin registers into bank 3 (-26.7 ps), the response
output registers (``rsp_data``, up to -21.8 ps), ``reads_pending`` (-19.6 ps)
and, in the router's own timing, about 850 input registers of the ingress
skid queues (up to -14 ps). The input paths carry hold buffers, because the
ingress registers' clock arrives 54 ps after the port reference register at
the fast corner, while at the slow corner it arrives 75 ps before it, so the
same padding that holds the fast corner costs setup at the slow one. Output
setup and every hold check pass.

The useful-skew stage now finds the station pin registers whose paths into a
bank miss by query, in place of the one register of station 1 that it named
before (R3-15), and makes each of its other moves only where its path still
misses. In the final layout it made these moves, each called for by the
closing stage's report of that layout::

  skew: remap35344/A2 moved from net30908 to net43, past 3 buffers
  skew: u_host_arbiter.reads_pending$_DFF_P_ moved beside _159371_, its buffer removed
  skew: g_station[1].u_station.bank_req_valid[1]$_DFF_P_ clocked from clknet_8_28__f_clk_core
  skew: g_station[1].u_station.bank_req_payload[146]$_DFFE_PP_ left alone, its inputs have no slack to spare
  skew: g_station[1].u_station.bank_req_valid[0]$_DFF_P_ clocked from clknet_leaf_370_clk_core
  skew: no missing path at u_registers.inj_armed$_DFFE_PP_/D

The repeat of layout 11 in the project's build folder gave the same synthesis
netlist and the same placed DEF, byte for byte, and the same stages up to the
skew stage, whose query is new there. The final database is that repeat
(flow of 9a17559):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - router violations
   * - 5_route
     - -69.2
     - -11.88
     - -1.3
     - 0
   * - 5_1_eco
     - -31.0
     - -7.59
     - +5.8
     - 0
   * - 5_2_close
     - -30.4
     - -7.50
     - +9.0
     - 0
   * - 5_4_close (after the skew stage)
     - -39.4
     - -5.53
     - +7.4
     - 0
   * - 5_5_ports
     - -37.6
     - -0.83
     - +9.1
     - 0

The port-margin stage's third round lost what its second had won (-36.0 ps
against -57.5 ps with the 20 ps margin) and was kept, because the stage stops
after a round that gains nothing but does not take that round back. One pin
(``load_slew4110/A``) stays 2.3 ps over the slew limit in the router's timing.
Both are open, with the setup misses.
