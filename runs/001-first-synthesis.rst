001 First synthesis at full size
================================

We synthesized both levels from the first complete RTL with ``make synth``, at
the RTL default of ``NUM_BANKS = 8``. Synthesis used the slow corner in LVT and
RVT, the body SDC of each level and the bank as a black box at the top. To size
the design we also built the top at ``NUM_BANKS = 6`` and ``4`` with the same
script, by ``SYNTH_PARAMETERS``. Every netlist has registers kept by name and
polarity, so the counts include the inverters that the QN-only flops need.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - bank
     - top
     - all (bank x NUM_BANKS + top)
   * - 8
     - 30,382 (8,589 registers)
     - 150,682 (50,588 registers)
     - 393,738
   * - 6
     - 30,382
     - 119,542 (41,095 registers)
     - 301,834
   * - 4
     - 30,382
     - 86,184 (30,146 registers)
     - 207,712

The bank is 17% over its planned 26,000 synthesized cells. The top is far over
its planned 45,000: its registers alone are 50,588 at eight banks. Most of them
are architectural storage, the response buffers (21,264 bits) and the station
queues (16,768 bits). About 32,800 of the top's cells are ``INVx1`` behind the
QN outputs of the data registers, a cost of keeping register polarity for the
equivalence and RTL checks.

The plan counts 26,000 synthesized cells as 32,000 placed, a factor of 1.23 for
taps, repair and the clock tree. At that factor the three sizes would place about
484,000, 371,000 and 255,000 cells.

NUM_BANKS decision
------------------

Run 002 replaces this decision: it keeps eight banks, after the top lost a third of
its cells. At the time of this run the counts gave the following.

Eight banks is out:

* 393,738 synthesized cells, 31% over the planned 300,000 placed before any
  placement growth.
* The top alone has 150,682 cells, over the 135,000 that sign-off allows at the
  top (1.5 times the specification's 90,000), and well over the 110,000 that one
  sign-off run fits on this machine.

Four banks is the nearest of the allowed sizes to 300,000 placed cells (about
255,000 against 371,000 for six), and its top (86,184) is the only one that fits
one sign-off run. We therefore set ``NUM_BANKS = 4``. At four banks the bank
buses cap the throughput at exactly the 2.0 lines per cycle of the goal, so the
workload run has no margin there. Six banks becomes the choice again if the top
comes under 110,000 cells at that size. The RTL default is set by the top's
owners; these counts rest on the RTL as of this run, and we count again at the
next synthesis.

Timing
------

Synthesis estimates the bank at 49 ps short of 714 ps. It reaches no period
below 882 ps at the top, so the top misses by 151 ps. These are the
paths that set the figures:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack
     - RTL cause
   * - top
     - ``g_ingress[*].u_ingress.read_ptr`` to ``response_credit[*]``
     - -232 ps (ideal clocks)
     - skid head select, address formation (shift and 34-bit add), bank select
       and the credit check in one cycle; about 24 levels
   * - top
     - ``u_response_xbar.port_locked[*]`` and ``g_buffer[*].u_buffer.locked`` to
       ``rsp_id``, ``rsp_poison``, ``rsp_last`` and the buffers' ``rsp_allow``
     - -206 ps (ideal clocks)
     - oldest-line search over the eight bank buffers and the 8:1 port
       arbitration in the same cycle
   * - bank
     - port ``rst_core_n`` to the clock gate enables and the sweep registers
     - -49 ps
     - the reset pin is used before it is registered in the bank
   * - bank
     - ``u_pipeline.s6_tag_syndrome`` to ``u_events.corrected_q``
     - -41 ps
     - tag syndrome decode and the error event in one cycle
   * - bank
     - ``u_row.syndrome_q`` to ``u_row.merged_row``
     - -26 ps
     - correction and the read-modify-write merge in one cycle
   * - bank
     - data SRAM ``rd_out`` to ``u_row.syndrome_q``
     - -25 ps
     - 240 ps SRAM access and the 72-bit syndrome

The two top paths need RTL changes; no synthesis setting recovers 150 ps there.
The bank's reset pin must be registered inside the bank, as every bank input
other than the request pins is. Its other three paths are within reach of a
higher effort or a small retiming in the RTL.

Not checked
-----------

* No layout: WNS is the synthesis estimate, hold is not timed, and the SRAM
  timing is the typical view derated by 10%, an estimate.
* The top was built without the bank's timing view, so paths into and out of
  the banks use synthesis's default guesses.
* SLVT is not used (0% of cells).
