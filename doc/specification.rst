=========================
cornett-cmt specification
=========================

cornett-cmt is the context memory translator and cache of a 400 Gb/s channel
adapter. Four requester ports (send, receive, completion and key check) read and
write 64-byte lines of queue, key and completion contexts. The contexts live in
host pages, and a table in host memory, written by the driver, maps each context
page to a host physical page. The block caches both the lines and the table
entries, and reaches host memory through one 256-bit DMA port.

We build it in ASAP7 for 1.4 GHz (714 ps) at the slow corner (SS, 0.63 V,
100 C) as a top level ``cmt_top`` and a hardened bank partition ``cmt_bank``
that is placed eight times. Every port and register seen from outside is
specified in *cornett-cmt interface*. The cases worked through the plan, and
the fixes they led to, are listed in *cornett-cmt design review*.

Figures marked *(est.)* rest on the typical-only SRAM Liberty, on wire and cell
delays read from the kit before any extraction, or on a guessed cell area. They
are replaced by measured figures as the layouts come in.


Design
======

The bank count is the ``cmt_top`` parameter ``NUM_BANKS`` (4, 6 or 8, planned
8). Banks are interleaved by page and come in mirrored pairs, one per row.
``u_bank_0`` to ``u_bank_3`` are always present, ``u_bank_4`` and ``u_bank_5``
are in the generate block ``g_row_2`` (``NUM_BANKS >= 6``), and ``u_bank_6``
and ``u_bank_7`` in ``g_row_3`` (``NUM_BANKS == 8``). Even banks are in the
west column and odd banks in the east, and the row is the index divided by 2,
counted from the south.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - unit
     - function
   * - top
     - ingress (x4)
     - port skid register, address formation, bank select, station and
       response credit check
   * - top
     - request crossbar
     - four request buses up the spine, one station per bank row with 2 queue
       entries per port per bank, a 4:1 arbiter per bank, issue credits
       returned by the bank
   * - top
     - response crossbar
     - one bus per bank into a buffer per bank at the south end, per port the
       oldest line addressed to it in each buffer, an 8:1 arbiter and an
       output register per port
   * - top
     - host arbiter
     - 8:1 arbiter for read requests (one lane per bank) ahead of write-back
       beats (one registered chain per column, merged row by row), DMA skid
       registers, read data broadcast down the spine
   * - top
     - register block
     - four-phase handshake from ``clk_cfg``, registers in the core domain
   * - top
     - bank clock gates
     - one ICG per bank at the spine edge
   * - bank
     - lookup pipeline
     - tag and table read and compare, data read, SECDED correction, beat
       output
   * - bank
     - miss unit
     - 8 entries, table fetch then line fetch, fill, replay of waiting
       requests
   * - bank
     - write-back
     - 2 buffers, victim translation (table cache or a table fetch), DMA
       write
   * - bank
     - SRAM and ECC wrappers
     - one wrapper per macro type, Hsiao encoders and decoders for the three
       codes


Address and cache organization
==============================

A request names an object type (2 bits), a 24-bit index and a 4-bit line
offset. Ingress forms the 34-bit context address::

   addr[33:0] = base[type] + (index << stride_log2[type]) + (line << 6)   (mod 2^34)

The page number is ``addr[33:12]`` (22 bits) and the set is ``addr[11:6]``,
the line within the page. The bank is ``page mod NUM_BANKS`` and the key the
bank works on is ``page div NUM_BANKS`` (20 bits, zero-extended). At eight banks
the bank is ``addr[14:12]`` and the key ``addr[33:15]``. In the table cache the
set is ``key[6:0]`` and the key tag ``key[19:7]``.

The table entry of page P is the 64-bit word at host byte address
``table_base + 8 * P``, with ``P = key * NUM_BANKS + bank``. Bit 0 of the entry
is the present bit and bits 51:12 are the host frame. A line is read from host
address ``{frame[39:0], set[5:0], 6'b0}`` (52 bits).

Each bank holds a line cache and a table cache. Every word is protected by a
Hsiao SECDED code, applied to tag and data words as in "Efficient Cache
Architectures for Reliable Hybrid Voltage Operation Using EDC Codes",
section III.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - array
     - organization
     - macros per bank
     - code word
   * - line tags
     - 64 sets x 4 ways, set = line within page
     - 4 x ``fakeram7_64x28``, one per way
     - (28,22): valid, dirty, 20-bit key
   * - line data
     - 256 rows, row = set * 4 + way
     - 4 x ``fakeram_256x128`` (data), 1 x ``fakeram_256x64`` (check bytes)
     - eight (72,64) words per row
   * - table
     - 128 sets x 2 ways, set = key[6:0]
     - 2 x ``fakeram7_128x64``, one per way
     - (64,57): valid, 13-bit key tag, 40-bit frame, 3 spare

That is 11 macros per bank and 88 at eight banks. A code word is
``{check, data}`` with the data in the low bits. The poison code is the correct
check bits with the two lowest bits inverted, which decodes as a double error.
LRU state (3 bits per line set, 1 bit per table set) and the sticky tag-poison
flag (1 bit per line set) are in registers.

The macros have no write mask, so every partial write is a read-modify-write
of the whole 576-bit row, and a fill holds its first beat until the second
arrives. The macro's read data is valid only in the cycle after a read. The
bank never relies on it holding.


Pipeline and latency
====================

Cycle 0 is the cycle of the valid/ready handshake at the requester port. Every
bank has the same stages, because each spine hop is one cycle to any row.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 58

   * - cycle
     - stage
     - where
     - work
   * - 0
     - accept
     - port
     - request captured at the end of the cycle
   * - 1
     - ingress
     - spine south
     - address formation, bank select, station and response credit taken,
       bank clock enable raised
   * - 2
     - dispatch
     - spine
     - request bus to the station of the bank's row
   * - 3
     - station
     - spine, beside the bank
     - 4:1 arbitration, station output register drives the bank's request pins
   * - 4
     - lookup
     - bank
     - the request pins address the tag and table SRAMs directly (the table
       read does not wait for the tag compare)
   * - 5
     - compare
     - bank
     - tag compare on the raw tag with the syndrome in parallel, table compare,
       replay queue compare
   * - 6
     - data read
     - bank
     - data and check SRAMs read row ``set * 4 + way`` (on a miss, the miss
       entry is allocated and the victim row is read)
   * - 7
     - syndrome
     - bank
     - raw row and eight syndromes registered
   * - 8
     - correct
     - bank
     - correction, beat 0 in the bank output register (beat 1 in cycle 9)
   * - 9
     - return
     - spine
     - bank bus to its buffer at the south end
   * - 10
     - merge
     - spine south
     - 8:1 arbitration per port, port output register
   * - 11
     - first beat
     - port
     - ``rsp_valid`` with beat 0

On a miss whose translation hits, the bank loads its read request output
register in cycle 6. Cycle 7 carries it up the spine, and cycle 8 arbitrates it
into the DMA output register, so ``dma_rd_valid`` is seen in cycle 9.

.. list-table:: Latency bounds
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - planned
     - bound
     - bench figure
   * - first beat of a hit
     - cycle 11
     - cycle 12
     - ``hit_latency_cycles``
   * - spread of the hit latency over banks and ports
     - 0
     - 0
     - ``hit_latency_spread_cycles``
   * - read request of a miss whose translation hits
     - cycle 9
     - cycle 11
     - ``miss_issue_cycles``
   * - hit throughput, four ports streaming, eight banks
     - 2.0 lines per cycle
     - at least 2.0
     - ``lines_per_cycle``

The bounds hold for an error-free request that meets no other request at its
bank, bank bus, port or host arbiter, and they include the first request to a
bank whose clock was gated. A tag syndrome that is not zero cancels the hit and
sends the request through a correction pass. At ``NUM_BANKS = 6`` the bank
select is a modulo-6 reduction of the 22-bit page number, which does not fit
the ingress cycle, so ingress takes two cycles and every figure above moves one
cycle later (first beat in cycle 12, read request in cycle 10).

Contention adds cycles as follows. A read that meets another at the host
arbiter waits one cycle, which still meets the miss bound. Reads go ahead of
write-back beats there. A bank returns at most one read line every two cycles,
so the second of two hits that reach one bank together returns its first beat
in cycle 13. The same holds for two lines that compete for one port. These
cases are outside the bound, and the latency run prints their figures.

At four banks the bank buses cap the throughput at exactly 2.0 lines per cycle.


Bank operation
==============

Lookup and miss
---------------

The lookup reads the tag set (4 ways) and the table set (2 ways) in cycle 4.
A hit reads its row in cycle 6. A miss allocates one of 8 miss entries in cycle
5 or 6 and chooses the victim by LRU among the ways that have no fill in
flight. The victim row is read by the same cycle-6 data read. If the victim is
dirty, its row goes into one of the 2 write-back buffers, which must be free at
allocation. Otherwise the request waits in the replay queue. Reserving the
buffer at allocation means that read data never depends on a write-back
finishing.

When the translation hits, the line read is issued at once. When it misses,
the miss entry first fetches the table entry (one beat) and then the line
(two beats). The fill holds beat 0 until beat 1 arrives and writes the row in
the next pipeline slot, together with the tag, and the waiting requests
replay.

A write-back needs the victim's host address. The victim's translation comes
from the table cache, or from a table fetch tagged with the write-back
buffer's number. A write-back line is sent as two beats in consecutive cycles
on the bank's write-back chain.

Ordering and hazards
--------------------

* Replay queue. A request that matches a miss in flight (by line), or that
  waits for a way, a miss entry, a write-back buffer or the write-back of its
  line (by set), waits in the replay queue. In cycle 5 every request is
  compared with the queue, and a match joins behind the waiting request.
  Replayed requests re-enter at cycle 4 ahead of the station. Two requests from
  one port to one line therefore complete in the order they were accepted.
* Requests from different ports to one line take effect in the order they
  reach the station arbiter.
* Read-modify-write. A write reads the row in cycle 6, merges the enabled
  bytes, re-encodes and writes the row in a second pipeline slot of its own.
  No op on the same set enters between the two slots.
* Write-back address. Each write-back buffer keeps its line address until the
  host arbiter reports the last beat of that write-back accepted at
  ``dma_wr`` (``wb_done``). A miss to that line waits until then, so its host
  read can never overtake the write-back. ``wb_done`` pulses are in the order
  of the bank's write-backs.
* The DMA engine keeps PCIe ordering, so a read issued after the last beat of a
  write-back was accepted returns the written data.
* Read data is always accepted (``dma_rdata_ready`` high). Each bank has one
  beat of staging, and a fill or a table install takes the next pipeline slot.
* Table invalidate. Table fetches in flight at the command are marked stale.
  A stale entry serves its waiting miss once at most and is never installed.
  When STATUS[2] falls, every translation comes from a fetch issued after the
  command.
* Flush. Every line dirty at the command is written back (last beat accepted at
  ``dma_wr``), every line is invalidated and the tag-poison flags are cleared
  before STATUS[1] falls. Requests during the flush are served normally.

Flow control
============

No ready signal crosses the spine combinationally. Every resource is guarded by
a credit counter or by a registered level.

.. list-table::
   :header-rows: 1
   :widths: 24 18 24 34

   * - resource
     - count
     - kept by
     - returned by
   * - response slots of a requester
     - 16 lines per port
     - ingress
     - ``rsp_credit`` pulse, one line each
   * - station queue, per port per bank
     - 2 entries
     - ingress
     - the station, when the entry moves to the station output register
   * - bank input queue
     - 4 entries
     - station
     - ``issue_credit`` pulse from the bank
   * - bank response buffer at the south end
     - buffer depth in lines
     - top, ungated clock
     - the merge, when a line leaves the buffer; the bank sees ``rsp_allow``
   * - read-request lane
     - lane depth
     - top, ungated clock
     - the host arbiter; the bank sees ``rd_allow``
   * - write-back chain
     - chain depth in beats
     - top, ungated clock
     - the host arbiter; the bank sees ``wb_allow``

Ingress accepts a request (``req_ready`` high, driven from a register) only
when its skid register is free. It passes the request on in cycle 1 when the
target bank's station queue has an entry for the port and the port has a line
of response credit, and takes both. Otherwise the request waits in the skid
register and ``req_ready`` stays low. Every request, read or write, takes one
line of response credit, so a response never waits for the requester and the
response crossbar only arbitrates bandwidth.

The bank spends its own pipeline slots on fills, table installs, victim reads,
replays and the second slot of a read-modify-write, so the station never
overruns it. A bank admits at most one response-producing op every two cycles,
the rate of its 256-bit bus (a write acknowledgment is one beat).

Allow margins
-------------

The top drives each allow level from a register, and the bank registers it
before use, so the loop from a counter change to the bank's admission decision
is 3 cycles. A response line reaches the south-end buffer 5 cycles after its
op is admitted at cycle 4 (beat 0 leaves the bank in cycle 8 and is in the
buffer at the end of cycle 9). Up to 8 cycles of admissions are therefore
uncounted, which is 4 lines at one line every 2 cycles. The same loop bounds
the other two levels.

* ``rsp_allow`` is high only while at least 4 lines of the bank's buffer are
  free beyond those counted.
* ``rd_allow`` is high only while at least 4 entries of the bank's read lane
  are free.
* ``wb_allow`` is high only while at least 4 beats of the chain are free. The
  bank starts a write-back line only while it is high.

The bank sends a read request only while ``rd_allow`` is high, and admits a
response-producing op into the lookup stage only while ``rsp_allow`` is high.

The response crossbar gives each port the oldest line addressed to it in each
bank's buffer, so a line for a busy port does not block a line for another
port behind it. Order is kept per port per bank.


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - result
   * - correctable error in any array
     - corrected in the data used, counted in ERR_CORRECTED
   * - uncorrectable data word on a read
     - line returned with raw (uncorrected) data and ``rsp_poison``, counted
       in ERR_UNCORRECTABLE
   * - uncorrectable data word under a write
     - the write is performed and acknowledged with ``rsp_poison``. An
       uncorrectable 8-byte code word with all its bytes enabled is stored
       clean, and one partly written keeps the poison code.
   * - read-modify-write
     - old check bytes are kept for words that are not written, so an error
       is never re-encoded as good data
   * - uncorrectable tag
     - the way is invalidated and the set's sticky poison flag is set. Every
       access to the set answers poisoned until a flush clears the flag,
       because the way may have held the only copy of dirty data.
   * - uncorrectable table word
     - treated as a table miss (the host table is clean)
   * - table entry not present, or its fetch returned ``dma_rdata_error``
     - request answered poisoned with data 0, nothing installed
   * - line fetch returned ``dma_rdata_error``
     - request answered poisoned with data 0, nothing installed
   * - dirty victim with an uncorrectable word
     - written back with ``dma_wr_poison`` on both beats

Every uncorrectable event in any array is counted in ERR_UNCORRECTABLE, and
every read beat that arrives with ``dma_rdata_error`` in ERR_DMA. A write
answered with poison did not take effect, except a write into a line with an
uncorrectable word, as above. Error injection (INJECT, INJECT_BITS)
flips one or two chosen bits of the next write to the chosen array in the
chosen bank, at any set and way, and then clears its arm bit.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk_core``
     - 714 ps
     - 10 ns
     - enters at the south edge, spine trunk, one ICG per bank
   * - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - asynchronous to ``clk_core``, register port only

Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes, with 5% OCV.
The only crossings are the register port handshake and the reset
synchronizers. ``cfg_req`` is synchronized into the core by two flops, the
access is done there, and the completion is synchronized back. Address, write
data and read data are held stable across the handshake and cross as
qualified signals, so they need no synchronizer.

In ``shift`` both clocks run at 10 ns, ``scan_en`` is high, and ``scan_mode``
holds the synchronized resets inactive and the clock gates transparent.


Resets
======

``rst_core_n`` and ``rst_cfg_n`` assert asynchronously and release through a
two-stage synchronizer in their own domain. Every other flop uses the
synchronized reset synchronously (ASAP7 scan flops have no asynchronous reset),
or has no reset. The core reset reaches each bank as a synchronous
``rst_core_n`` registered in the spine at the bank's row.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``rst_core_n``
     - Every core register returns to its default. Every bank drops all its
       data, dirty lines too, then sweeps (every tag and table set written
       invalid, 128 cycles) and raises ``ready``. No requester port is ready
       until every bank is ready, and each ingress then holds 16 lines of
       response credit. The requesters and the DMA engine are reset with the
       same signal and discard their outstanding requests and buffered lines.
       A register access pending at the reset is executed after it ends. The
       bank clocks run throughout.
   * - ``rst_cfg_n``
     - Any register access ends with ``cfg_ack`` and the pending flag low. A
       write in progress may or may not take effect. The core is untouched.

No port accepts a transfer while the logic behind it is in reset or in its
post-reset sweep. The outcome of each reset at each port is given in
*cornett-cmt interface*, section "Resets".


Bank clock gating
=================

Each bank's clock leaves the spine through its own ICG at the spine edge, so
an idle bank draws only leakage. The ICG enable is a spine register on the
ungated clock. It follows these rules.

* It resets to on and stays on during a core reset and until the bank's
  ``ready`` output is high, so the bank samples its reset and runs its sweep
  (DR-1).
* It is raised in cycle 1, when ingress has chosen the bank, so the bank has
  its edge for the station's request in cycle 4 (DR-2).
* It stays on for a window of 8 cycles after the last dispatch to the bank,
  read data return to the bank, credit return from the bank's buffer or lane,
  or register command (DR-2).
* It stays on while any station queue entry or the station output register
  holds a request for the bank, so a request that waits in the station past
  the window still finds the bank clocked (R2-2).
* It stays on while the bank's registered ``busy`` output is high. ``busy``
  covers every queue, miss entry, replay, write-back buffer, output beat and
  running command in the bank.
* CONTROL[0] = 0 keeps every bank clock running, and ``scan_mode`` makes every
  gate transparent.

The window covers the 6 cycles from a dispatch in cycle 1 to the bank's
registered ``busy`` being seen by the enable register (request captured in
cycle 4, ``busy`` registered in cycle 5, sampled by the spine in cycle 6), with
2 cycles to spare. The credit counters for the bank's buffer, lane and chain
are on the ungated clock, so a credit returned while the bank is gated is never
lost.

The enables and the spine-to-bank hold paths are on the critical list. The
enable register is clocked from the trunk ahead of the balancing delay, so the
ICG enable check has nearly a full cycle. Wide spine registers (station
queues, response buffers, bus registers, write-back chain, read data rows and
DMA skid registers) use clock gates inferred from their load enables.


Registers
=========

The register fields, resets and access rules are in *cornett-cmt interface*,
section "Registers". ``cfg_addr`` is a word address.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - address
     - name
     - use
   * - 0x00
     - ID
     - constant identification
   * - 0x01
     - STATUS
     - ready, flush busy, table invalidate busy, inject pending, bank count
   * - 0x02
     - CONTROL
     - bank clock gating enable
   * - 0x03
     - COMMAND
     - flush, table invalidate
   * - 0x04 to 0x07
     - BASE0 to BASE3
     - context base per type
   * - 0x08 to 0x0B
     - STRIDE0 to STRIDE3
     - log2 of the object size per type
   * - 0x0C, 0x0D
     - TABLE_BASE_LO, TABLE_BASE_HI
     - host address of the page table
   * - 0x10 to 0x12
     - ERR_CORRECTED, ERR_UNCORRECTABLE, ERR_DMA
     - error counters
   * - 0x14, 0x15
     - INJECT, INJECT_BITS
     - error injection


Bank partition
==============

Every bank output is driven from a register. Every bank input except the
request pins is registered in the bank before use. The request pins come from
the station output register and feed the tag and table SRAM address
multiplexers directly in cycle 4, which is what lets the hit meet cycle 11.

Budgets
-------

All bank ports connect to spine registers at the bank's own row, except two
groups that make the spine hop. The response bus runs to the south end and the
read-request lane to the north end. The read data is broadcast down from the
north end and registered at each row. The hop is at most four bank heights (4 x 140 = 560 um). With repeated
wire at 0.6 ps/um *(est.)* it costs 336 ps, and with a 90 ps clock to output
and a 35 ps setup *(est.)* the hop takes 461 ps of the 661 ps left after the
20 ps uncertainty and 5% OCV. Row-local connections run at most 120 um (half
the spine width plus half a bank height of pin spread), about 72 ps of wire.

We give every input the same budget and every output the same budget, set by
the longest case.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - group
     - top share
     - bank share
     - derivation
   * - request pins (``req_*``)
     - 300 ps
     - 394 ps to the SRAM address pin, 55 ps setup included
     - station register 90 ps plus 120 um of wire 72 ps at the pin
       *(est.)*; the bank needs a 2:1 address multiplexer and fan-out to
       six macros, about 150 ps *(est.)*
   * - other inputs
     - 300 ps
     - 394 ps to the first flop
     - the read data is registered at each row before it leaves the spine,
       so every input is row-local
   * - outputs
     - 480 ps
     - 214 ps from the bank clock to the pin
     - spine hop 336 ps plus about 50 ps of buffer write or merge logic and
       35 ps setup, 421 ps; bank clock to output 90 ps plus about 60 ps to
       the pin *(est.)*

Shares are measured from the bank's internal clock (the ideal clock plus the
bank's insertion delay) and add to 694 ps, the period less the setup
uncertainty. The bank's clock tree is built to an insertion delay of 150 ps at
the slow corner *(est.)*, and the top balances its station and row registers
to the arrival at the bank's clock pin plus the insertion delay that the bank's
timing view states. Hold on the request pins, which go straight into the SRAM
addresses, is checked flat across both levels.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - gated bank clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, registered at the spine
   * - ``req_valid``
     - in
     - 1
     - request from the station, one cycle
   * - ``req_port``
     - in
     - 2
     - requester (0 send, 1 receive, 2 completion, 3 key)
   * - ``req_id``
     - in
     - 6
     - request identifier, returned with the response
   * - ``req_key``
     - in
     - 20
     - page key
   * - ``req_set``
     - in
     - 6
     - line within the page
   * - ``req_write``, ``req_word``
     - in
     - 1, 2
     - write and its 16-byte word
   * - ``req_wdata``, ``req_wbe``
     - in
     - 128, 16
     - write data and byte enables
   * - ``issue_credit``
     - out
     - 1
     - pulse, one bank queue entry freed (the station starts with 4)
   * - ``rsp_valid``, ``rsp_port``, ``rsp_id``
     - out
     - 1, 2, 6
     - response beat and its destination
   * - ``rsp_data``
     - out
     - 256
     - response beat data
   * - ``rsp_last``, ``rsp_poison``
     - out
     - 1, 1
     - last beat, poisoned line
   * - ``rsp_allow``
     - in
     - 1
     - level, the bank may admit an op that produces a response line
   * - ``rd_valid``, ``rd_table``
     - out
     - 1, 1
     - host read request, one-beat table fetch
   * - ``rd_addr``
     - out
     - 46
     - host address [51:6] of a line read, or the page key in [19:0] of a
       table fetch
   * - ``rd_tag``
     - out
     - 4
     - local tag (0 to 7 miss entry, 8 and 9 write-back buffer)
   * - ``rd_allow``
     - in
     - 1
     - level, the bank may send a read request
   * - ``rdata_valid``, ``rdata_tag``
     - in
     - 1, 4
     - read data beat for this bank and its local tag
   * - ``rdata``
     - in
     - 256
     - read data
   * - ``rdata_last``, ``rdata_error``
     - in
     - 1, 1
     - last beat, failed read
   * - ``wb_valid``, ``wb_addr``
     - out
     - 1, 46
     - write-back beat, host address [51:6]
   * - ``wb_data``
     - out
     - 256
     - write-back data
   * - ``wb_last``, ``wb_poison``
     - out
     - 1, 1
     - last beat, victim had an uncorrectable word
   * - ``wb_allow``
     - in
     - 1
     - level, the bank may start a write-back line
   * - ``wb_done``
     - in
     - 1
     - pulse, the last beat of the bank's oldest outstanding write-back was
       accepted at ``dma_wr``
   * - ``cmd_flush``, ``cmd_table_inval``
     - in
     - 1, 1
     - command pulses
   * - ``inj_arm``, ``inj_array``, ``inj_double``
     - in
     - 1, 2, 1
     - error injection for this bank
   * - ``inj_bit0``, ``inj_bit1``
     - in
     - 10, 10
     - bits to flip
   * - ``inj_done``
     - out
     - 1
     - pulse, the flip was applied
   * - ``err_corrected``, ``err_uncorrectable``
     - out
     - 1, 1
     - pulse per event
   * - ``ready``
     - out
     - 1
     - post-reset sweep done
   * - ``busy``
     - out
     - 1
     - anything queued, in flight, waiting, buffered or being output, or a
       command running
   * - ``cmd_busy``
     - out
     - 1
     - flush or table invalidate running, including its write-backs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The bank is verified where it stands, by the top's testbench.


Timing budgets at the slow corner
=================================

A cycle leaves 694 ps after the 20 ps setup uncertainty, and 661 ps of nominal
path delay after 5% OCV. We take the following from the kit *(est.)*: a
scan flop (SDFHx1) has about 90 ps clock to output and 35 ps setup, a BUFx4f
stage about 45 ps, and repeated wire on M5 or M7 about 0.6 ps/um (from the
kit's layer RC, 19.3 ohm/um and 0.17 fF/um on M5, 12.5 ohm/um and 0.15 fF/um on
M7, with a BUFx4f every 100 um). The SRAMs take 240 ps from clock to output and
55 ps setup, which is the typical-only Liberty's 218 and 50 ps derated by 10%
*(est.)*.

.. list-table::
   :header-rows: 1
   :widths: 8 30 48 14

   * - cycle
     - path
     - estimate
     - of 661 ps
   * - 1
     - ingress address formation
     - 90 + 60 shift + 40 carry-save + 150 34-bit add + 60 bank select and
       credit check + 35
     - 435
   * - 2, 9
     - spine hop, 560 um
     - 90 + 336 + 35
     - 461
   * - 4
     - station register to tag and table SRAM address
     - 90 + 72 wire + 30 multiplexer + 60 fan-out to 6 macros + 55
     - 307
   * - 5
     - tag SRAM to compare register
     - 240 + 40 wire + 120 key compare and way select + 35
     - 435
   * - 6
     - hit way to data and check SRAM address
     - 90 + 60 row multiplexer + 80 fan-out to 5 macros + 55
     - 285
   * - 7
     - data SRAM to syndrome register
     - 240 + 30 wire + 150 XOR tree of a 72-bit word + 35
     - 455
   * - 8
     - correction and beat select to output register
     - 90 + 60 syndrome decode + 40 flip + 60 beat select + 50 wire + 35
     - 335
   * - 0, 11
     - requester port register to pin, 290 ps outside
     - 90 + 40 pin wire
     - 130 of 404

At six banks the modulo-6 bank select brings cycle 1 to about 1,050 ps
*(est.)*, so ingress takes two cycles there. The port budgets at the top are
290 ps outside for the requester ports, 360 ps for the DMA port, 1.8 ns for the
register port (against the 4.0 ns ``clk_cfg``) and 3 ns for the scan ports in
``shift``.


Floorplan
=========

Bank outline
------------

The macros come from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 34 20 12 34

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 5,617.9
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 1
     - 702.2
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722.3
   * - ``fakeram7_64x28``
     - 14.63 x 6
     - 4
     - 351.1
   * - total
     -
     - 11
     - 7,393.6

We estimate about 7,500 flops in a bank (pipeline and output registers about
2,500, write-back buffers 1,140, replay queue 1,500, miss entries 600, fill
staging and input registers 550, read-modify-write merge 600, LRU and poison
flags 400, the rest control) *(est.)*. At 0.365 um2 per SDFHx1 and about
0.09 um2 per logic cell (mostly 2- and 3-input gates, XOR2xp5 and AO22x1 in the
codecs and multiplexers, and buffers, 0.058 to 0.131 um2 in the kit's LEF),
32,000 placed cells take 7,500 x 0.365 + 24,500 x 0.09 = 4,950 um2, an average
of 0.155 um2 per cell *(est.)*.

Macros and cells take 7,394 + 4,950 = 12,344 um2, and at 63% utilization the
bank needs 19,590 um2, so we plan a square of **140 x 140 um** (19,600 um2).

Inside the bank the four data macros stand in a row in the south-west with
their pins facing east and routing channels between them (4 x 16.72 = 66.9 um
of macros). The check, table and tag macros are in the north-west, above a
band of about 10 um that holds the data decoders and gives the data macros'
signals M2, M4 and M6 tracks beside the M6 over the macros. The height is
84 + 10 + 43.2 = 137.2 um (the two table macros stacked) within the 140 um.
The pipeline, ECC and miss unit fill the east part between the macros and the
pins. Each data word is decoded near its macro, so only the check bytes and
the corrected 512 bits travel to the beat multiplexer. The bank routes on M1 to
M6.

Bank pins
---------

The bank is drawn as a west-column bank with every pin on its east edge, on M4
and M6. East-column banks are placed mirrored about the y axis, which keeps the
y order of the pins, so one pin order serves both columns. From south to north
the groups follow the direction of each bus in the spine.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - order
     - group
     - pins
   * - 1
     - response outputs, ``issue_credit``, ``rsp_allow``
     - 269
   * - 2
     - request inputs
     - 182
   * - 3
     - clock, reset, commands, injection, status, scan
     - 43
   * - 4
     - read data inputs
     - 263
   * - 5
     - read request and write-back outputs, ``rd_allow``, ``wb_allow``,
       ``wb_done``
     - 360
   * -
     - east edge total (north, south and west edges have none)
     - 1,117

With a pin on every second track, the 140 um edge offers 140 / 0.096 = 1,458
positions on M4 (pitch 48 nm) and 140 / 0.128 = 1,093 on M6 (pitch 64 nm),
2,551 in all. The pins fill 44% of them, which leaves room for the M6 supply
straps that end at the same edge.

Top outline
-----------

The top is two columns of four banks on either side of a north-south spine,
with 10 um channels between rows. The spine width is set by the wires that
cross its busiest cut, which is above row 0.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - wires crossing the cut above row 0
     - each
     - total
   * - response buses of banks 2 to 7, south
     - 267
     - 1,602
   * - request buses of the four ports, north
     - 183
     - 732
   * - station credit returns of rows 1 to 3
     - 1
     - 24
   * - read data broadcast to row 0, south
     - 266
     - 266
   * - write-back chains of both columns, north
     - 308
     - 616
   * - read-request lanes of banks 0 and 1, north
     - 52
     - 104
   * - control and status of banks 2 to 7 (allow levels, commands,
       injection, counters, ready, busy, reset)
     - 30
     - 180
   * - total
     -
     - 3,524

The vertical tracks on M3 (36 nm), M5 (48 nm) and M7 (64 nm) give
1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um. After about 25% for the M7
straps, pin access and the spine's own cell wiring, 48 tracks per um are
usable, so the cut alone needs 3,524 / 48 = 73 um. We make the spine **90 um**
wide (5,781 tracks before adjustment, about 4,300 usable, 82% used at the cut).
M7 over the bank columns is open to the top as well (2 x 140 / 0.064 = 4,375
more tracks before straps), with repeaters in the inter-bank channels, and
takes any overflow.

* Width: 2 x 140 (banks) + 90 (spine) + 2 x 5 (edge) = **380 um**.
* Height: 4 x 140 (banks) + 3 x 10 (channels) + 2 x 10 (pin and edge margin at
  north and south) = **610 um**.
* Aspect ratio 610 / 380 = 1.61, taller than wide.

The ingress and the response crossbar sit at the south end of the spine, the
host arbiter at the north end, and one station beside each bank row. The
top's cells, about 19,600 um2 *(est.: 47,500 flops at 0.365 um2 and 28,500
other cells at 0.08 um2)*, fill 36% of the spine. Write-back data is merged row by row into one registered chain per column, and
each bank has only a narrow read-request lane to the north. The top routes to
M7.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - south
     - four requester ports (185 request, 266 response each), register port
       75, clocks and resets 4, scan 82 (40 chains)
     - 1,965
   * - north
     - DMA read request 62, read data 267, write 312
     - 641
   * - east, west
     - none
     -

The south pins are placed over the middle 200 um of the edge on M5 and M7 with
a pin on every second track (2,083 + 1,562 = 3,645 positions, 54% used), and
the north pins over the middle 90 um above the spine (937 + 703 = 1,640
positions, 39% used).


Power
=====

The standard cells use M1 and M2 rails. The bank has M5 and M6 straps (the M6
straps are its supply pins), the top has M7 straps over the whole die, and M8
and M9 carry power only. Supply is modelled as bumps on M9 at a 50 um pitch per
rail.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside the bank (from its M6 supply pins down to the rails)
and 2% at the top (from the bumps down to the bank pins and the top's rails).
The SRAMs are taken at the estimates for full activity (3.0 mW per 256x128,
1.6 mW per 256x64, 0.9 mW per 128x64 and 0.3 mW per 64x28), 16.6 mW per bank
and 133 mW for eight banks.

Idle power
----------

The idle target is standard-cell power with all ports idle at most 15% of that
of the full-load workload. With every port idle, the bank clocks are gated once
the window has passed and ``busy`` has fallen. What remains is leakage, the
clock trunk up the spine with its eight ICGs, and the spine registers on the
ungated clock (credit counters, allow levels, clock enables, reset registers
and the register block), about 1,500 flops *(est.)*. Every wide spine register
has an inferred gate. Against about 107,000 flops clocked at full load this is
under 5% of the clock and register power *(est.)*, so leakage decides the
margin. SLVT cells are kept to at most 25% at each level. The ratio is measured
with the workload run's activity for full load and an idle activity with the
clocks running and every port quiet.


Cell estimates
==============

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - level and unit
     - flops
     - placed cells
   * - bank (32,000 placed, 26,000 synthesized)
     - 7,500
     - 32,000
   * - top: ingress x4
     - 1,600
     - 4,000
   * - top: stations (8 banks x 4 ports x 2 entries x 178 bits, output
       registers)
     - 12,850
     - 17,000
   * - top: response buffers (8 banks x 6 lines x 2 beats x 266 bits)
     - 25,500
     - 30,000
   * - top: merge and port output registers
     - 1,100
     - 5,000
   * - top: host arbiter, lanes, write-back chains, read data rows, DMA
       registers
     - 5,800
     - 8,000
   * - top: register block, clock gates, resets
     - 700
     - 2,000
   * - top: spine repeaters
     -
     - 10,000
   * - top total
     - 47,500
     - 76,000
   * - eight banks and top
     - 107,500
     - 332,000

All figures are estimates. The response buffer depth of 6 lines is an
assumption of this estimate (4 lines of allow margin and 2 in service). The top
is larger than the 45,000 cells first planned, because the station queues and
response buffers are flop arrays.


Scan
====

Scan uses SDFH flops with ``scan_en``. Chains are separate per clock domain.
Each bank has four chains on its own scan ports, about 1,900 flops each. The top
has ``4 * NUM_BANKS + 8`` scan ports. Chain ``4 * b + i`` is chain ``i`` of
bank ``b``, and the last eight are seven core chains and one ``clk_cfg`` chain
of the top.
At the estimated top flop count the seven core chains hold about 6,800 flops
each. Shift runs both clocks at 10 ns.


Protocol models
===============

The miss unit, replay and write-back rules are model-checked in Murphi before
their RTL is written. The models under ``model/`` run at the smallest size at
which requests collide (the message model has two ports, one set of two ways
over three lines, two miss entries and one write-back buffer), and check
ownership, data, order and deadlock.
