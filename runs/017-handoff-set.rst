017 Hand-off set for chip integration
=====================================

The signed-off databases of run 016 had their GDS, netlists and SPEF, and the
bank had its abstract and timing views, but the top had no views of its own,
and each mode's constraints needed the project's scripts to be read. This run
adds ``make handoff``, which writes the whole set for both levels from the
final databases and checks it. It changes no database, so the sign-off runs of
run 016 stand for it. The integration notes (*cornett-cmt integration notes*)
describe the set.

The top's views
---------------

``flow/top/views.tcl`` writes the top's abstract and one timing view per
corner, each in a session with that corner alone, as the bank's are written.
A view written with several corners loaded takes the slow corner's
clock-to-output into the fast view and hides hold misses one level up. The
top's constraints drive every input through a buffer, which the timing model
would count into every arc from the clock port, so the views session reads
them with that driver left out. Each session printed the router's own timing
of the final top in the layout's mode:

::

  views slow: setup 1.6 ps, hold 26.7 ps
  views typical: setup 84.9 ps, hold 14.6 ps
  views fast: setup 134.1 ps, hold 7.8 ps

The timing model leaves out exceptions that name a ``-through`` or ``-to``
point (the multicycles at the scan chain ends and the limits between the two
clocks), so the views time those paths more tightly than the constraints. The
integration notes say so.

Constraints
-----------

``flow/handoff_sdc.tcl`` reads each level's mode constraints on its final
database with the built tree, as the sign-off reads them, and writes them out
with every port budget resolved to its reference register. The copies need
neither the project's constraint files nor the procedures that the sign-off's
constraint library adds.

Check
-----

``scripts/check_handoff.py`` runs at the end of ``make handoff``. On this set:

::

  cmt_bank: 1117 pins; worst clock to output, fast 260.7 ps, typical 342.9 ps, slow 489.1 ps
  cmt_top: 2642 pins; worst clock to output, fast 962.9 ps, typical 1208.3 ps, slow 1639.5 ps
  handoff: pass

The top's worst clock-to-output is ``scan_out[29]``, a bank chain end with a
shift budget of four core periods. ``make check-handoff-fails`` swaps the
slow view in for the top's fast one, and the check refuses it:

::

  FAIL: cmt_top: 1528 outputs are not faster at fast than at typical, first cfg_ack
  FAIL: cmt_top/cmt_top_fast.lib differs from its manifest entry

Flat timing at the bank boundary
--------------------------------

``make handoff`` also copies the flat timing reports of both levels. The
groups at the bank boundary, in functional mode on the final databases of
run 016 (the shift mode met as well):

.. list-table::
   :header-rows: 1

   * - group
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - spine to bank (through the banks' request pins)
     - +8.7
     - +156.7
     - +290.6
     - +64.7
   * - bank to spine (through the banks' outputs)
     - +19.6
     - +50.5
     - +279.4
     - +19.9
   * - bank ICG enables
     - +177.4
     - +346.6
     - +414.2
     - +187.7

The worst spine-to-bank setup path runs from station 1's
``bank_req_valid[1]`` to ``u_bank_3/u_pipeline.write_data_q[40]``, and the
worst hold out of the banks from ``u_bank_1``'s write-back data to station 0's
``chain_out_beat[528]``. Every ICG enable has over 170 ps at every corner.

More DRC windows
----------------

The top's sign-off DRC runs the deck on a draw of 538 of the die's 2,688
windows. Further draws of the same database, each ``--only drc --seed N``
with its own output folder, passed as the whole run's draw had:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - result
     - time
   * - run 016, whole run
     - 538
     - pass, 0 violations
     - 4,951 s (eight jobs)
   * - seed 2
     - 538
     - pass, 0 violations
     - 4,270 s (six jobs)
   * - seed 3
     - 538
     - pass, 0 violations
     - 4,261 s (six jobs)
   * - seed 4
     - 538
     - pass, 0 violations
     - 4,392 s (six jobs)

The draws may overlap, so together they cover fewer than 2,152 of the 2,688 windows. The
die is still not checked whole.

Clean checkout
--------------

A clean clone of a47616d passed ``make ci`` (16 passed, 0 failed, in 15
minutes) and then built ``make handoff`` from there in 24 minutes. Its final
DEFs of both levels were identical to those that were signed off in run 016,
its GDS files held the same layout by KLayout's ``strmcmp``, though not the
same bytes (2,024 of the bank's 56.7 MB differ, in records that carry no
shapes), its flat timing reports were identical, and its check
passed.

What was not run
----------------

- The views were not read back into a chip-level design, and the sign-off
  does not judge the top's own views.
- The check compares the corners' clock-to-output delays and the pins. It does
  not compare the views' setup and hold arcs with the flat timing.
