=============================
cornett-cmt integration notes
=============================

``cmt_top`` is delivered as a hard block: a routed and signed-off layout with
eight ``cmt_bank`` instances merged into its GDS, its own abstract and timing
views, and the constraints that it was closed against. These notes cover what
the chip needs to place, supply, clock, time and test it. The ports and their
behaviour are in *cornett-cmt interface*, and the plan behind the figures is in
*cornett-cmt specification*.

Hand-off set
============

``make handoff`` writes the set into ``build/handoff/`` from the final
databases, with a ``MANIFEST.sha256`` over every file, and checks it with
``scripts/check_handoff.py``. The check refuses a missing or empty file, an
abstract and timing views that disagree on the pins, views whose outputs are
not faster at each faster corner, a mode's constraints without their clocks or
scan setting, and a file that differs from the manifest. ``make
check-handoff-fails`` shows it refusing a set whose fast view holds the slow
delays.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file (``cmt_top/`` and ``cmt_bank/``)
     - contents
   * - ``LEVEL.gds``
     - final layout, the top with the banks and the kit's cells merged
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions on every layer
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written in a session with its corner alone
   * - ``LEVEL.v``
     - final netlist, with fill and tap cells
   * - ``LEVEL.spef``
     - extracted parasitics of the final routes (one model serves every
       corner in the kit's extraction rules)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as read on the final database, with every port
       budget resolved to its reference register, so that they need none of
       the project's scripts
   * - ``flat_timing/``
     - reports of both levels timed flat at the slow and fast corners in both
       modes (``make flat-timing``)

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``cmt_top``
     - ``cmt_bank``
   * - outline
     - 414.126 x 632.340 um
     - 146.070 x 146.070 um
   * - signal routing
     - M2 to M7
     - M2 to M6
   * - supply
     - M7 straps, M8 and M9 grid, bumps on M9
     - M5 straps, M6 straps as supply pins
   * - pins
     - 2,013 on the south edge, 641 on the north edge, on M3, M5 and M7
     - 1,125 on the east edge, on M4 and M6

The top covers its whole outline on every layer up to M9, so the chip routes
no wire across it. The top is placed in its drawn orientation, since its
requester and register ports face the engines at the south and its DMA port
faces the DMA engine at the north. The banks are placed inside the top only.

The bank's signal pins are listed from south to north, with their layers and
their offsets from the bank's south edge, in the table *cornett-cmt bank pins*.
The floorplan check (``make check-layout``) holds this order in the top. It
takes the placement of each of the eight banks from the top's final DEF, and
from the placed top, and fails unless every signal pin of the bank touches its
edge that faces the spine and the pins keep the abstract's order from the
south. The west banks in orientation N and the mirrored east banks in FN are
held to the same order.

Power
=====

The top is fed from bumps on M9 at a pitch of 50 um for each rail, each bump
over a bundle of four 1.8 um M9 straps under a 16 um pad. The bump positions
are the power sources of the top's sign-off (``signoff/cmt_top.power.toml``,
written by the floorplan). The chip's bump map must land a bump of the same
rail on each of these positions, or the IR drop below no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value (runs 022 and 023)
   * - static IR drop at the top, with the banks' power at their supply pins
     - VDD 1.28%, VSS 1.62% (share 2%, run 023)
   * - static IR drop inside a bank, from its supply pins
     - VDD 0.79%, VSS 0.78% (share 1%, run 022)
   * - power with the full-load workload's activity
     - 567.6 mW, the banks at 57.6 mW each *(est.)* (run 023)

The SRAM powers are the specification's estimates at full activity, so the
total and the drop are estimates.

Clocks and timing
=================

``clk_core`` and ``clk_cfg`` each enter at the south edge and have their own
tree inside the top. The views carry the insertion delay from the clock pin to
the registers, so the chip's tree balances against the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - period (``func``, ``shift``)
     - insertion, slow corner
     - insertion, fast corner
   * - ``clk_core``
     - 714 ps, 10 ns
     - 475 to 563 ps
     - 310 to 378 ps
   * - ``clk_cfg``
     - 4.0 ns, 10 ns
     - 209 to 219 ps
     - 128 to 135 ps

The insertion figures are the views' clock tree arcs for a rising edge at the
smallest input slew (run 023). The two clocks are asynchronous, and the
register port's handshake is the only crossing between them.

Each port budget counts from the mean clock arrival at the registers, as set
out in the specification, section "Timing budgets at the slow corner":
290 ps for the requester ports, 360 ps for the DMA port and 1.8 ns for the
register port, with a BUFx2 driving each input and 4 fF on each output. The
chip-level paths to and from the engines must fit the rest of the period
after these budgets.

The timing views are written in the layout's mode, with ``scan_en`` free and
no driving cell on the inputs. A timing view keeps no exception that names a
``-through`` or ``-to`` point, so the views time the scan chain ends and the
paths between the two clocks without their multicycle and delay limits, more
tightly than the constraints do. Time those paths with the mode constraints
on the netlist and parasitics instead.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low, may assert at any time, and
are released inside the top through two-stage synchronizers in their own
domains. The core's holds its release three edges more, so a pulse of any
width resets the whole block. After ``rst_core_n`` is released the banks sweep their tags and
tables for 128 cycles, and no requester port is ready until every bank is.
The requesters and the DMA engine must be reset with the same signal, since
they discard their outstanding requests then. The outcome of
each reset at each port is in the interface, section "Resets".

Scan
====

Shift runs both clocks at 10 ns with ``scan_en`` high. ``scan_mode`` holds the
synchronized resets inactive and the clock gates transparent, and must be low
in functional operation. Each chain starts at ``scan_in[N]`` and ends at
``scan_out[N]``. The flops have only an inverted output, so a chain of odd
length inverts its data.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - chains
     - flops
     - clock
     - length
   * - 0 to 31
     - chain ``N mod 4`` of bank ``N / 4``
     - ``clk_core``
     - 1,962, 1,962, 1,962 and 1,959
   * - 32 to 61
     - the top's core registers
     - ``clk_core``
     - 1,995 each
   * - 62
     - the top's core registers
     - ``clk_core``
     - 1,983
   * - 63
     - the register port
     - ``clk_cfg``
     - 76

The lengths are those that the layout stitched in run 022. ``make scan-shift``
flushes a pattern through every chain of the final netlists and checks each
chain's length and polarity.

Neither sign-off mode times a change of the test pins, since ``func`` holds
``scan_en`` and ``scan_mode`` low and ``shift`` holds them high. The layout
times ``scan_en`` against ``clk_core`` at 714 ps with four periods for setup
and hold at the edge the change follows, bounds it into ``clk_cfg`` to the
same four periods, and leaves ``scan_mode`` untimed. The tester must therefore
keep to the windows below at every shift and capture edge. Each window is
measured at the pins from the preceding rising edge of either clock, since the
tester pulses both together.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - action
     - no sooner than
     - no later than
   * - ``scan_in[N]``
     - changes
     - 0.571 ns after the edge
     - 3 ns after the edge
   * - ``scan_out[N]``
     - is strobed
     - 7.571 ns after the edge
     - the next edge
   * - ``scan_en``
     - changes
     - 0.571 ns after the edge
     - 2.856 ns before the next edge
   * - ``scan_mode``
     - is set, with both clocks stopped
     -
     - 10 ns before the first edge

The figures come from these rules:

- A change waits for the slowest clock insertion (571 ps, in "Clocks and
  timing"), so that no register sees it before the edge it follows. The
  minimum budgets are zero from the clock at the registers.
- ``scan_in`` and ``scan_out`` keep the shift mode's 3 ns budgets, which count
  from the clock at the registers. These windows also give the chain ends the
  four core periods that the layout assumed.
- ``scan_en`` is settled four ``clk_core`` periods (4 x 714 ps = 2.856 ns)
  before the next edge of either clock. At the 10 ns shift period it changes
  between 0.571 and 7.144 ns after an edge and the clocks keep running. A
  tester that captures with a faster pulse must stop both clocks while
  ``scan_en`` changes, because no edge may come within the four periods after
  the change.
- ``scan_mode`` is static for the whole test. It is set before the first load
  and is not changed until both clocks have stopped after the last unload.

At a capture pulse the flops that read a register of the other clock take an
unreliable value, because the two clocks have no hold check between them. The
patterns must mask them.

``make scan-capture SCAN_LEVEL=cmt_top SCAN_STAGE=6_final`` loads every chain
of the final netlists with a random pattern, drops ``scan_en`` exactly 2.856 ns before one capture edge of both
clocks, raises it exactly 2.856 ns before the first unload edge, and compares
the unload with a prediction of every flop from the kit's cell functions, the
loaded state and the tied functional inputs. A flop that stays behind a closed
clock gate is expected to hold its load. The bench watches the pins and fails
on any change, edge or strobe outside the windows above and on any change of
``scan_mode`` after the first edge. Flops whose data comes from an SRAM
output, a non-scan flop or an open input, and flops that read the other clock,
are not predicted and their unload bits are not compared. ``make
scan-capture-fails`` shows the bench refusing a ``scan_en`` change 1 ps late
and a bank netlist with the scan enable of every 50th flop tied high.

What rests on estimates
=======================

- The SRAMs have typical-corner models only, taken with a 10% derate at every
  corner. Every slack through an SRAM, in the views too, is an estimate.
- The macro powers are the specification's estimates, so the power figures
  and the IR drop are estimates.
- The sign-off DRC ran on a sample of the top's windows, not on the whole die,
  and the kit has no LVS deck. Run 016 gives what the sign-off checked.
