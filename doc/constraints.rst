Constraints
===========

The block has two clocks. ``clk_core`` runs the datapath at 714 ps and
``clk_cfg`` runs the register port at 4 ns, asynchronous to the core. Both run
at 10 ns in scan shift. Every SDC file is in ps and fF, the units of the ASAP7
libraries.

Each level has one body file and two thin mode files that set ``cmt_mode`` and
read the body. The body read alone is the layout's view of the design: the
functional clocks with the scan controls left free, so that placement and clock
tree repair also see the shift paths.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``constraints/cmt_top.sdc``
     - top body; synthesis and layout
   * - ``constraints/cmt_top_func.sdc``
     - top, functional mode (``scan_en`` and ``scan_mode`` at 0)
   * - ``constraints/cmt_top_shift.sdc``
     - top, shift mode (both at 1, both clocks at 10 ns)
   * - ``constraints/cmt_bank.sdc``
     - bank body; synthesis and layout
   * - ``constraints/cmt_bank_func.sdc``
     - bank, functional mode (``scan_en`` at 0)
   * - ``constraints/cmt_bank_shift.sdc``
     - bank, shift mode (``scan_en`` at 1, 10 ns)
   * - ``constraints/cmt_bank_views.sdc``
     - bank body without input drivers, for its timing views

Clocks and margins
------------------

Both levels take 20 ps of setup and 8 ps of hold uncertainty, and derate cells
and nets by 5% early and late. The SRAM macros have only a typical view, so the
bank derates them by 10%. That gives the 240 ps access and 55 ps setup of the
specification.

Port budgets count from the mean clock arrival at the registers. Before the
clock tree is built they are plain ``-clock`` delays; after it,
``at_mean_arrival`` adds a reference pin at each corner. Synthesis therefore
takes clocks to reach ports and registers at the same time.

The reference pin is the register nearest the mean in that session, and the
credit for the clock path that it shares with a port register changes with
it. The top's port stage, ``5_5_ports``, repairs the ``rq_*`` and ``dma_*``
inputs and outputs against budgets 20 ps tighter, and the threshold stage
after it, ``5_6_swap``, works against the same budgets, in each stage alone.
The constraints keep the budgets below (run 014).

Top ports
---------

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max)
     - load
   * - ``rq_*``
     - ``clk_core``
     - 290 ps
     - 4 fF
   * - ``dma_*``
     - ``clk_core``
     - 360 ps
     - 8 fF
   * - ``cfg_*``
     - ``clk_cfg``
     - 1800 ps
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - ``clk_core``; the last chain ``clk_cfg``
     - 3000 ps in shift
     - 4 fF

Every input is driven by ``BUFx2_ASAP7_75t_R``, the clocks included, and every
minimum delay is 0. The last scan chain belongs to the register port, so its two
ports are timed on ``clk_cfg``. In functional mode the scan data ports keep their
hold check and lose their setup check, because they carry no functional data;
they get the requesters' 290 ps (the register port's 1800 ps on the last chain)
so that hold is measured from a defined edge. In the layout's view ``scan_en``,
``scan_mode`` and the scan data ports get four periods for setup, since the tester
holds them long before and after a shift edge. Their setup checks then still
appear in the bank's timing views. ``scan_en`` also reaches the register
port's chain, which shifts on ``clk_cfg``; that path gets the same four core
periods in place of the one-period bound of the register port's crossing.

Crossings and resets
--------------------

The register port hands its request to the core through a two-flop
synchronizer and gets its acknowledgment back the same way. Address, write data
and read data are held across the handshake. Each direction between the clocks
is bounded by one core period with ``set_max_delay -ignore_clock_latency`` and has
no hold check. The held words then settle well before the synchronized flag that
qualifies them.

``rst_core_n`` and ``rst_cfg_n`` assert asynchronously and are released through
the reset synchronizers. Each is bounded by one period of its own clock and has
no hold check.

Bank port budgets
-----------------

The bank has no budgets of its own in the specification, so they are derived
from the top's floorplan. The bank is about 140 um square with every pin on its
spine edge. Each bank row has its station on the spine beside it, and the
farthest row is about 560 um from the south end of the spine.

Of the 714 ps period, 694 ps remain after the setup uncertainty. The top needs
most of that for the bank buses, which run between the bank's edge register and
the south end of the spine in one cycle of repeated wire. The bank keeps its edge
registers close to the pins and needs only a clock-to-output and a short drive
inside its own outline.

* Registered inputs and outputs get 480 ps outside the bank. That leaves the bank
  214 ps. At the slow corner a flop's clock-to-output is about 90 ps, and its
  output is inverted, so an inverter follows; the rest covers a buffer and at
  most 40 um of wire to the pin. On the way in the same wire and a setup of
  about 25 ps fit easily.
* The request pins are driven by the station register beside the bank and go
  straight into the tag and table SRAM address multiplexers in cycle 4. The
  station is at most half the spine width (about 45 um) from the pin, so the
  request pins get 150 ps outside: about 90 ps of clock-to-output with its
  inverter, 35 ps for a buffered 50 um wire and 25 ps for the difference between
  the station's clock and the bank's mean arrival. The bank keeps 544 ps for
  the multiplexer, the route across its width and the 55 ps SRAM setup.
* Every minimum delay is 0. The driving register is always at least a
  clock-to-output away, so hold repair inside the bank covers any arrival.
* Outputs see 4 fF, the input of a spine repeater and a short stub.
* In shift the scan ports get 4000 ps outside the bank: the top's 3000 ps port
  budget and up to 1000 ps of repeated spine wire to the farthest row.

The bank's timing views are written from the body without input drivers. The
timing model would otherwise add the clock port's driver to every arc.

Scan modes
----------

Functional mode holds ``scan_en`` and ``scan_mode`` at 0. Shift mode holds both
at 1, which loads every scan flop from its chain, keeps the synchronized resets
inactive and opens the clock gates. The bank has ``scan_en`` only; its clock
arrives already gated at the spine.
