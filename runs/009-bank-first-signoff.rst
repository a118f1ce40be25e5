009 First whole sign-off of the bank
====================================

The routed bank of commit 299f8f8 (synthesis at high effort with 40 ps of
margin, LVT clock tree of run 008) went through the whole sign-off run once,
with four jobs, in 67 minutes. The testbench was the committed one with the
error-injection run still being extended, and that run failed on its new case;
every check that runs the bench (bench, coverage, gatesim, mutants) failed or
stayed open on that run alone.

::

  PASS  placement    4 of 4      PASS  electrical  13 of 13
  PASS  grid         7 of 7      PASS  parasitics   3 of 3
  PASS  lvs          7 of 7      FAIL  slack       36 of 37
  PASS  equiv        6 of 6      PASS  corners     11 of 11
  PASS  crossings    2 of 2      PASS  power        3 of 3
  PASS  ir           2 of 2      PASS  routing      6 of 6
  PASS  drc          3 of 3      PASS  clocks      10 of 10
  FAIL  bench       13 of 14     OPEN  mutants      0 of 1
  FAIL  gatesim     20 of 22     ERROR coverage     1 of 2
  ERROR record       0 of 1
  SIGNOFF FAIL cmt_bank (not signed off)

The only slack item that failed was the pending row itself:

::

  fail pending/*: nothing fails under the pending row cmt_bank:slack: remove the row
  note: paths that touch fakeram7_128x64, fakeram7_64x28, fakeram_256x128 and 1 more
        are estimates: the timing views are typical only

So setup and hold are met at the slow and fast corners in both modes with the
sign-off's own extraction, and the row was removed. Static IR drop passed with
the bank's supplies taken at its M6 pin shapes. DRC ran on 45 of the die's 225
windows, which the command draws; 34,269 markers fell in ten rules that stock
blocks break too and are not judged. LVS traced the metal to the cells' pins,
since the kit has no LVS deck.

The record check needs a committed ``runs/signoff.csv``, which a run with
``--record`` writes. It was not written from this run, because the bench was
not in its final state.

Not run: the top's whole sign-off, which needs the routed top.
