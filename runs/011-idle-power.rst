011 Idle power
==============

The first idle-power figure (6a484d5, bank routed, top after its clock tree,
typical corner, no wire parasitics) was 21.05% of full load against the
specification's 15%. At idle the banks drew only leakage, as their clock gates
intend, but about 8,700 of the top's flops were still clocked every cycle:
the ingress skid entries loaded the port pins whenever free, the ingress and
host arbiter copies of the address registers reloaded every cycle, the DMA read
data and skid registers loaded every cycle, and the response buffers took the
bank bus and refreshed their select copies every cycle. Together with the top's
ungated clock tree they made most of the idle power.

Commit 9e1f26a gave each of them a load enable that is low at idle, so that
synthesis gates their clocks: the skid entries load while ``req_valid`` is
high, the copies only when they differ from their source, the DMA read data
while a read is outstanding, the skid registers with a beat, and the response
buffers with a beat on the bus or around an offer. The ports show the same
values while their valid is high; while the DMA skid outputs are empty, the
address and data pins now keep their last value.

The enables on the response buffers' first-beat select copies lengthened the
crossbar's offer-to-pick path, and the top placed at -78.8 ps. Commit 462bc0a
loads those copies every cycle again, and the top placed at +19.1 ps, TNS 0.

.. list-table::
   :header-rows: 1

   * - commit
     - stage of both netlists
     - full load (mW)
     - idle (mW)
     - idle / full load
   * - before (unchanged RTL)
     - bank final, top after its clock tree
     - 170.0
     - 44.14
     - 25.96%
   * - 9e1f26a
     - bank final, top after its clock tree
     - 163.5
     - 18.87
     - 11.54%
   * - 462bc0a
     - both placed (no clock trees; the top's ideal clock net adds at least
       4.30 mW to both figures)
     - 115.6
     - 6.46
     - 5.59% as measured, 8.97% with that floor

The unchanged RTL measured 25.96% here against 21.05% before, because the
netlists of both levels had changed between the two measurements. The last row
has no clock tree at either level, so it understates the idle power; the
9e1f26a row is the one to compare with the target.

The timing cost after the clock tree was measured on 9e1f26a only (WNS -25.3 ps
against +2.0 ps before, at the new read-pending flag fed by
``dma_rdata_last``); the top of 462bc0a has not been taken through its clock
tree.
