002 Second synthesis and the bank count
=======================================

The RTL changed a great deal after run 001: the bank now registers its reset
pin, and the ingress, the stations and the response buffers were reworked. We synthesized both levels again with ``make synth`` at
``NUM_BANKS = 8``, now with the bank's slow timing view from its first placement,
and built the top at ``NUM_BANKS = 6`` and ``4`` with the same script.

Cell counts
-----------

The top's counts leave out the bank instances.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - bank
     - top
     - all (bank x NUM_BANKS + top)
     - run 001
   * - 8
     - 28,407 (7,832 registers)
     - 108,228 (53,064 registers)
     - 335,484
     - 393,738
   * - 6
     - 28,407
     - 89,111 (43,013 registers)
     - 259,553
     - 301,834
   * - 4
     - 28,407
     - 64,354 (31,506 registers)
     - 177,982
     - 207,712

The top lost most of the 32,800 ``INVx1`` of run 001, although it gained
registers.

The first placements show how much each level grows before the clock tree.
The bank went from 30,382 synthesized cells to 33,117 placed (x1.09), and the
top from 126,784 to 159,444 (x1.26, mostly taps over its larger die). The
plan's own factor was 1.23.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - placed, measured growth
     - placed, the plan's factor
   * - 8
     - about 384,000
     - about 413,000
   * - 6
     - about 298,000
     - about 319,000
   * - 4
     - about 205,000
     - about 219,000

NUM_BANKS decision
------------------

By the placed-cell estimate alone, six banks come nearest the planned 300,000
placed cells (about 298,000 against 384,000 for eight). We keep
``NUM_BANKS = 8`` all the same, for three reasons:

* Six banks stand in three rows of two, so the top would be about 380 by 450 um
  (1.2:1). The specification's outline target of about 1.6:1, taller than
  wide, can only be met with four rows.
* The 300,000 figure is the plan's estimate built from eight banks of 32,000
  cells and a top of 45,000, and the specification's own count is 88 SRAM
  macros. The overshoot is the top's storage (response buffers, station queues
  and write-back columns), not the banks.
* At six banks the modulo-6 select costs the ingress a second cycle, so the
  first beat comes in cycle 12, at the bound, and the six-bank build misses
  714 ps by 151 ps in that select today.

The top is being reduced toward the plan instead (station queues per port per
row as planned, leaner buffers). The six-bank and four-bank counts stay above as
trial builds, and the rule's outcome is recorded as an open item.

Timing
------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis estimate at 714 ps
     - worst path
   * - bank
     - met, 1 ps to spare
     - ``req_valid`` to ``u_pipeline.write_data_q``
   * - top, 8 banks
     - 22 ps short
     - ``u_response_xbar.port_locked`` to ``g_buffer[*].u_buffer.offer_single``
   * - top, 6 banks
     - 151 ps short
     - ``g_ingress[*].u_ingress.g_formed_stage.stage_page`` to
       ``response_open``: the modulo-6 bank select and the credit check in one
       cycle

The six-bank top has its own late path after the extra ingress stage that only
the six-bank build has. It would have to be fixed in the RTL before a
six-bank build could close.

Not checked
-----------

* The counts at six and four banks are trial builds of the top; no layout was
  made at those sizes.
* Timing is the synthesis estimate; no layout of these netlists has been timed.
