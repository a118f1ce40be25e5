005 The RTL as the mutant check reads it
========================================

The first mutant run of the top stopped before drawing any mutant: with no
mutant on, the runs random, ordering, registers, errors and reset_cfg failed on
the RTL as Yosys writes it, while the same runs passed on the RTL itself.

::

  BENCH FAIL port 0 id 47  read line 0040280: line 0040280 byte 8: read 00, allowed e9 (cycle 770, test random)

Every failure was a partial write to words 1 to 7 of a line that read back as
zeros. The read-modify-write merge in ``cmt_bank_row`` wrote the new word pair
with a variable part-select on the left. Yosys writes that as a select at a
negative offset, and Verilator reads such a select as offset zero, so the bytes
landed in word 0 and the mask cleared the word meant to receive them. The merge
now compares ``merge_word`` with each fixed pair position. The change was
proved equal to the old module (7,622 points) before it went in.

.. list-table::
   :header-rows: 1

   * - run
     - runs passing on the Yosys reading
     - mutants caught (all draw, control draw)
   * - before
     - 2 of 11
     - not drawn
   * - after
     - 11 of 11
     - 20 of 30, 13 of 20 (bars 26 and 14)

The survivors are listed in ``signoff/pending`` and need better tests.
