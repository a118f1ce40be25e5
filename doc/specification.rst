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
     - 2-entry skid queue, address formation, bank select, station and
       response credit check
   * - top
     - request crossbar
     - four request buses up the spine, one station per bank row with a
       2-entry queue per port shared by the row's two banks, a 4:1 arbiter
       per bank, issue credits returned by the bank
   * - top
     - response crossbar
     - one bus per bank into a buffer per bank at the south end, per port the
       oldest line addressed to it in each buffer, an 8:1 arbiter and an
       output register per port
   * - top
     - host arbiter
     - 8:1 arbiter for read requests (one lane per bank) ahead of write-back
       beats (one registered chain per column, driven by one bank of the
       column at a time), DMA skid registers, read data broadcast down the
       spine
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
     - address formation, bank select, station and response credit taken
   * - 2
     - dispatch
     - spine
     - request bus to the station of the bank's row
   * - 3
     - station
     - spine, beside the bank
     - 4:1 arbitration, the station's pin register drives the bank's request
       pins, bank clock enable raised from the station queue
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
   * - first beat of a hit, read or write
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
   * - hit throughput, four ports streaming, eight banks (the traffic of
       section "Throughput")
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
write-back beats there. Of two hits that reach one bank together, the second
reaches the bank's pins one cycle after the first and cannot take the next
slot, because a bank admits at most one read every two slots. It goes through
the bank's input queue, enters the lookup three cycles after the first and
returns its first beat in cycle 14 (cycle 15 when both are to one set, by the
same-set spacing). These cases are outside the bound. The contention run
prints the collision figure (``collision_hit_latency_cycles``).

At four banks the bank buses cap the throughput at exactly 2.0 lines per cycle.


Bank operation
==============

Lookup and miss
---------------

The lookup reads the tag set (4 ways) and the table set (2 ways) in cycle 4.
A hit reads its row in cycle 6. The victim is chosen in cycle 5. It is the
lowest empty way that has no fill in flight, or else the pseudo-LRU way
(3 bits per set), steered away from ways with a fill in flight. A way with a
fill in flight is never a victim, so a miss waits while every way of its set
has one.
In cycle 6 a miss allocates one of 8 miss entries, and the same cycle-6 data
read takes the victim row. If the victim is dirty, its row goes into one of
the 2 write-back buffers, which must be free at allocation. Otherwise the
request waits in the replay queue. Reserving the buffer at allocation means
that read data never depends on a write-back finishing.

When the translation hits, the line read is issued at once. When it misses,
the miss entry first fetches the table entry (one beat) and then the line
(two beats). A miss to another line of a page whose table fetch is in flight
waits for that fetch and then looks up again. The fill holds beat 0 until
beat 1 arrives, then writes the tag in its cycle-4 slot and the row in cycle
6. The request that missed waits in the replay queue and replays after the
fill, with every request that waits for the same line.

A write-back needs the victim's host address. The victim's translation comes
from the table cache, or from a table fetch tagged with the write-back
buffer's number. If that fetch returns the entry not present or with
``dma_rdata_error``, the victim is dropped and counted as uncorrectable. Its
dirty data are lost, so this is an error case, like a bad table in host
memory. A write-back line is sent as two beats in consecutive cycles on the
column's write-back chain.

Ordering and hazards
--------------------

* Slot order. Each cycle-4 slot goes to the first of: a fill or table
  install, the second slot of a write, a tag rewrite, a victim translation
  lookup, a sweep or flush step, a replay, and last a new request from the
  bank's input queue or its pins. A request on the pins that cannot enter
  goes into the input queue (4 entries).
* Same-set spacing. A lookup (a request or a flush step) enters cycle 4 only
  when no lookup of the same set is in cycles 5 to 7 and the set has no write
  waiting for its second slot. Two lookups of one set are therefore at least
  four slots apart. The later one compares with the miss entries, write-back
  buffers and way reservations after the earlier one's cycle-6 outcome, and
  reads the tags after any tag rewrite that outcome started, since that
  rewrite takes a slot ahead of any new lookup.
* Tag writes. The tag macros are single-port. Every tag write takes a cycle-4
  slot of its own (fill, second slot of a write, tag rewrite after a
  correction or a flush step, sweep step), so a tag read and a tag write never
  meet.
* Read-modify-write. A write reads the row in cycle 6, merges the enabled
  bytes, re-encodes and writes the row in a second slot of its own, the first
  slot after its cycle-6 outcome that no fill or install takes. From its cycle
  4 until that slot no other write enters, and no lookup of its set.
* Read rate. The slot after a read takes no new request, so a bank sends at
  most one read line every two cycles, the rate of its 256-bit bus. A write
  acknowledgment is one beat.
* Replay queue. It has 8 entries, 4 of which can hold write data. A request
  waits there when it matches a miss in flight (by line), when its page's
  table fetch is in flight, or when it needs a way, a miss entry, a
  write-back buffer or the end of its line's write-back (by set). In cycle 5
  every request is compared with the queue, and a match (same line, or same
  set for an entry that waits for a resource) makes it depend on that entry.
  An entry re-enters at cycle 4 when its wait is over and every entry it
  depends on has left the queue. An entry leaves only when its request passes
  cycle 6 and completes. A request sent back keeps its entry, and later
  entries still depend on it. A request that depends on an entry waiting for a
  fetch also waits for that fetch. Two requests from one port to one line
  therefore complete in the order they were accepted.
* Issue credits. The bank returns an issue credit when a request leaves its
  input queue for cycle 4, or enters cycle 4 straight from the pins. A new
  request enters only while the replay queue has a free entry for it and for
  every new request already in cycles 4 to 6, and a free data slot if it is a
  write, so the replay queue never overflows.
* Requests from different ports to one line take effect in the order they
  reach the station arbiter.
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
  A stale fetch serves only the miss entry or write-back buffer that issued it
  and is never installed. STATUS[2] stays high until every stale fetch has
  returned, so when it falls every translation comes from a fetch issued after
  the command.
* Flush. The flush walks every set and way. It skips a way that is invalid or
  has a fill in flight, moves a dirty line into a write-back buffer and
  invalidates a clean one. Every write-back buffer that is full when the flush
  starts, and every victim taken while it runs, counts toward the flush, and
  STATUS[1] stays high until their ``wb_done``. Every line dirty at the
  command is thus written back (last beat accepted at ``dma_wr``), every line
  is invalidated, and every tag-poison flag that was set when the command
  arrived is cleared, before STATUS[1] falls. Requests during the flush are
  served normally.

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
   * - station queue, per port per row, shared by the row's two banks
     - 2 entries
     - ingress
     - the station, when the entry leaves the queue for the bank's pin
       register
   * - bank input queue
     - 4 entries
     - station
     - ``issue_credit`` pulse from the bank
   * - bank response buffer at the south end
     - 7 lines
     - top, ungated clock
     - the merge, when a line leaves the buffer (the bank sees ``rsp_free``)
   * - read-request lane at the north end
     - 6 entries
     - top, ungated clock
     - the host arbiter (the bank sees ``rd_allow``)
   * - write-back column buffer at the north end
     - 8 beats per column
     - top, ungated clock
     - the host arbiter (the bank sees ``wb_allow``)

Ingress accepts a request (``req_ready`` high, driven from a register) while
its 2-entry skid queue has room. It passes the request on in cycle 1 when the
target row's station queue has an entry for the port and the port has a line
of response credit, and takes both. Otherwise the request waits in the skid
queue. Every request, read or write, takes one line of response credit, so a
response never waits for the requester and the response crossbar only
arbitrates bandwidth.

Each station keeps one queue per port for both banks of its row and offers
only the head, to the arbiter of the bank it names. A port's requests
therefore leave the row in the order they came, and a request for one bank
can wait behind the port's request for the other bank of the row.

The bank spends its own pipeline slots on fills, table installs, victim reads,
replays and the second slot of a read-modify-write, so the station never
overruns it.

Only one bank of a column sends write-back beats at a time. Each column's
chain passes a token from row to row. The bank that holds it gets
``wb_allow``, and the token moves on after 8 cycles of ``wb_allow`` without a
beat, once the beats the bank sent have left the column buffer.

Response room and allow margins
-------------------------------

Each bank's response buffer holds 7 lines. It registers its free line count
(``rsp_free``), and the bank registers it again before use. A line is counted when its first beat
reaches the buffer in cycle 9, five cycles after its op entered the lookup in
cycle 4, so the count that the bank uses in cycle 12 leaves out the lookups of
cycles 5 to 12. The bank keeps the last seven of them in a shift register and
admits a request or replay into the lookup only while the count, less those
lookups and the one entering now, leaves a free line for it. Every request and
replay that enters counts, whether or not it returns a line, so the room is
never overstated and no margin is needed: all 7 lines of the buffer serve. A
write acknowledgment takes a whole line like a read. The buffer counts the
release of a second beat as it happens but not that of a one-beat
acknowledgment, which keeps the port choice out of the count's path and only
delays a release by a cycle.

The buffer's size follows from how long a line holds its room. A line takes
one line of room in the cycle in which its op enters the lookup, and gives it
back once the release of its entry has passed the buffer's count register, the
bank's input register and the admission register. When the port takes the line
at once that is 11 cycles. At four banks each bank must send a line every two
cycles, so it needs room for 5.5 lines, and 7 lines leave one and a half for
lines that wait for a busy port. With 5 lines a bank can admit only 5 lines in
every 11 cycles, and the four-bank workload run measures 1.82 lines per cycle
(run 022).

The other two levels stay single bits with a margin.

* ``rd_allow`` is high only while at least 4 of the bank's 6 lane entries are
  free. The bank can send a read request every cycle, and the level it uses
  was formed two cycles earlier, so at most three requests are on their way
  when it falls.
* ``wb_allow`` is high only while the bank holds its column's token and at
  least 4 of the column buffer's 8 beats are free. The bank starts a line at
  most every second cycle, so at most one more line (2 beats) starts after the
  level falls, and one is on its way.

The response buffer, the lanes and the column buffers report an overflow as a
simulation error, so every bench run checks these derivations. Taking one
cycle less of history off the free count overflows a response buffer in the
workload run.

The response crossbar gives each port the oldest line addressed to it in each
bank's buffer, so a line for a busy port does not block a line for another
port behind it. Order is kept per port per bank.

Each cycle a buffer offers one line, the oldest for one of the ports that can
start a line in the next cycle, and it takes these ports in round-robin order.
A line for an idle port therefore leaves its buffer within ``2k + 1`` cycles of
the cycle in which it would leave an empty buffer, where ``k`` is the number of
other ports with lines held beside it. Each of them may get one offer first, an
offer taken costs one more cycle for its second beat, and a line whose second
beat is being sent as the line arrives costs one. With a single line for a busy
port ahead of it and no other line in the buffer, the bound is 2 cycles, so the
first beat comes by cycle 13 at the planned hit latency.

Throughput
----------

With the four ports streaming hits, each port's output is the limit at one beat
per cycle, which is 2.0 lines per cycle in all. The workload run measures it
with requesters that present whenever ``req_ready`` allows and return each
credit in the cycle after the last beat, each port on lines of its own:

.. list-table::
   :header-rows: 1

   * - banks
     - traffic
     - lines per cycle (run 022)
   * - 8
     - port ``p``'s ``k``-th request to bank ``(2p + k) mod 8``
     - 2.00
   * - 4
     - port ``p``'s ``k``-th request to bank ``(p + k) mod 4``
     - 2.00
   * - 8
     - every request to a bank drawn at random
     - 1.93

At four banks each bank must send a line every two cycles, which the response
room above allows. This needs two things from the response path.
The bank admits lines against the exact free count, so all 7 lines of its
buffer serve. The port picks take a buffer that holds two or more lines ahead
of the others, since a full buffer stops its bank for every port. Requests
held in a stopped bank's input queue stop the head of the row's station queue
for their port, and the port's skid queue behind it, so the port's requests
for other banks wait too.

With random banks a port is often sent lines by several banks at once while
taking one every 2 cycles, so lines wait in the buffers and stop their banks,
and the stall spreads to other banks through the station and skid queues as
above. No figure is specified for this traffic.


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - result
   * - correctable error in a tag or data word
     - corrected in the data used, counted in ERR_CORRECTED
   * - uncorrectable data word on a read
     - line returned with raw (uncorrected) data and ``rsp_poison``, counted
       in ERR_UNCORRECTABLE
   * - uncorrectable data word under a write
     - the write is performed, and its acknowledgment may carry
       ``rsp_poison``. An uncorrectable 8-byte code word with all its bytes
       enabled is stored clean, and one partly written keeps the poison code.
   * - read-modify-write
     - old check bytes are kept for words that are not written, so an error
       is never re-encoded as good data
   * - uncorrectable tag
     - the way is invalidated and the set's sticky poison flag is set. Every
       access to the set answers poisoned until a flush clears the flag,
       because the way may have held the only copy of dirty data.
   * - correctable or uncorrectable table word
     - treated as a table miss and fetched again (the host table is clean),
       counted as corrected or uncorrectable
   * - table entry not present, or its fetch returned ``dma_rdata_error``
     - every request waiting for the fetch, including those to other lines
       of the page and those queued behind them, answered poisoned (reads
       with data 0), nothing installed
   * - line fetch returned ``dma_rdata_error``
     - every request waiting for the line answered poisoned (reads with data
       0), nothing installed
   * - dirty victim with an uncorrectable word
     - written back with ``dma_wr_poison`` on both beats
   * - victim translation fetch returned not present or
       ``dma_rdata_error``
     - victim dropped and its dirty data lost, counted in ERR_UNCORRECTABLE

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
qualified signals, so they need no synchronizer. The core copies the held
address and data in the first cycle that it sees the synchronized request and
executes the access from the copies in the next, so the crossing ends at a
register that the synchronized flag enables.

In ``shift`` both clocks run at 10 ns, ``scan_en`` is high, and ``scan_mode``
holds the synchronized resets inactive and the clock gates transparent.

The bank's clock tree has an insertion delay of 205 ps at the slow corner and
125 ps at the fast one, from the bank's clock pin to its registers and SRAM
clock pins, with at most 23 ps between the earliest and the latest of them at
either corner. These are the figures of the routed bank in run 008 (*Clock
trees of the bank and the top*), and the bank's timing views carry them. Each
bank ICG stands at the spine edge beside the bank's clock pin, and the top
balances its own registers against the arrival at that pin plus this delay.

A few clocks of the routed top are moved on purpose, by the closing stages of
its layout. The skew stage gives a station pin register whose path into its
bank still misses, and whose own inputs have over 100 ps in hand, its clock
from ahead of its leaf buffer, so that it launches early into the bank's
request pin (station 0's ``bank_req_payload[157]`` in run 023). It does the
same for the clock gate of the error-injection registers where ``inj_armed``
misses. The threshold stage then swaps the clock gate and buffers of one gated
branch to SLVT where a register on it still misses once its whole path is SLVT:
station 1's ``bank_req_payload`` registers behind that gate take their clock
13 ps earlier at the slow corner (run 023). Hold on what these registers
launch is repaired, or held above its floor, after each move. A register on a
port is never moved this way, since its clock must stay within 5% of the
period of the mean arrival at the port registers.
``u_host_arbiter.reads_pending``, which captures ``dma_rd_ready`` and
``dma_rdata_valid``, is instead met in its data path, by a shorter input wire
and a register placed beside the gate that computes its input (run 015).


Resets
======

``rst_core_n`` and ``rst_cfg_n`` assert asynchronously and release through a
two-stage synchronizer in their own domain. Every other flop uses the
synchronized reset synchronously (ASAP7 scan flops have no asynchronous reset),
or has no reset. The synchronized core reset reaches every spine unit through
one more register of the unit's own (each ingress, each station, each bank
clock unit, the registers, the response crossbar and the host arbiter), so
that no reset net spans the spine in one cycle and all units leave reset in the
same cycle. The core reset reaches each bank as a synchronous ``rst_core_n``
registered once more in the station at the bank's row, and once more in the
bank, so a bank takes it two edges after the spine. The core synchronizers
therefore hold their release three edges past the second stage. A pulse that
spans no clock edge then keeps the spine in reset until every bank has cleared
its outputs, and the spine never loads a bank's state from before the reset.

Because the units take the reset two edges after it asserts, the handshake
outputs are gated with a synchronizer's output, which falls at once:
``req_ready`` and ``rsp_valid`` with the core synchronizer's, ``dma_rd_valid``,
``dma_wr_valid`` and ``dma_rdata_ready`` with a second core synchronizer at the
north end beside the DMA pins, and ``cfg_ack`` with the register port's. Every
register behind these ports resets to idle, so the two core synchronizers may
release a cycle apart. The interface, section "Resets", gives when each port
stops and starts again.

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

The sweep writes tag set i and table set i in its step i, so the tag array
is written only in the first 64 of its 128 steps. No port accepts a transfer
while the logic behind it is in reset or in its post-reset sweep. The outcome of each reset at each port is given in
*cornett-cmt interface*, section "Resets".


Bank clock gating
=================

Each bank's clock leaves the spine through its own ICG at the spine edge, so
an idle bank draws only leakage. The ICG enable is a spine register on the
ungated clock. It follows these rules.

* It resets to on and stays on during a core reset and until the bank's
  ``ready`` output is high, so the bank samples its reset and runs its sweep
  (DR-1).
* It is raised while an entry of the row's station queue holds a request for
  the bank. The entry is written at the end of cycle 2, so the enable is on in
  cycle 4 and the bank gets the edge that ends cycle 4, which takes the
  request (DR-2). The same edge refreshes the bank's registered allow levels,
  and a bank that was gated had nothing to send before it. The enable is
  formed beside the bank from the station's own queue, so no enable path
  crosses the spine.
* It stays on for a window of 16 cycles after the last of these events: a
  station queue entry for the bank, a read data beat delivered to the bank, a
  ``wb_done`` pulse for the bank, and the delivery of a command or an
  injection arm to the bank (DR-2).
* It stays on while a station queue entry or the bank's pin register holds a
  request for the bank, so a request that waits in the station past the
  window still finds the bank clocked (R2-2).
* It stays on while the bank's registered ``busy`` output is high. ``busy``
  covers every queue, miss entry, replay, write-back buffer, output beat,
  pending error event and running command in the bank.
* It stays on while a flush, a table invalidate or an injection arm waits for
  delivery. A command reaches the bank only after its clock has run for two
  cycles, so a bank that was gated has its input registers clocked when the
  pulse arrives.
* CONTROL[0] = 0 keeps every bank clock running, and ``scan_mode`` makes every
  gate transparent.

The window only has to bridge the cycles between an event and the first cycle
in which a registered hold keeps the enable on. An enable that is on in a
cycle lets through the edge that ends that cycle.

* Queue entry in cycle 3. The entry itself keeps the enable on from cycle 4,
  and the station's hold register, set in cycle 4, from cycle 5. The hold for
  the pin register and then the bank's ``busy``, which counts the request on
  its pins in cycle 4 and is seen by the spine in cycle 6, take over without a
  gap. The window is not needed.
* Command delivered in cycle t. The pulse is on the bank's pin in t+1 and in
  its input register in t+2, ``busy`` is high in t+3 and the spine sees it in
  t+4, so the enable is held from t+5. The window covers t+2 to t+4, 3
  cycles.
* Read data and ``wb_done`` only reach a bank that is busy with the miss or
  write-back they belong to, so ``busy`` already holds the enable.

The longest gap is 3 cycles, after a command. We use 16 to leave a wide margin, at the cost of
about 17 cycles of bank clock after the last event, which is small against the
idle periods that the idle-power figure measures. The credit counters for the
bank's buffer, lane and column buffer are on the ungated clock, so a credit
returned while the bank is gated is never lost.

The enables and the spine-to-bank hold paths are on the critical list. Each
ICG is placed at its bank's clock pin. The enable register stays on the
balanced tree, since its own inputs (the station queue flags and the holding
terms) need most of a cycle; the ICG enable check then has the cycle less the
bank's insertion delay (205 ps at the slow corner), which it meets with margin
(run 008). Wide spine registers (station
queues, response buffers, bus registers, write-back chain and read data rows)
use clock gates inferred from their load enables, which are low at idle. The
enables come from registers, because an enable that comes from a port
(``dma_rdata_valid``, ``dma_rd_ready``, ``dma_wr_ready``) would reach its clock
gate too late once the clock tree is built. Some of them are not obvious:

* The registers that take the DMA read data pins load while a read request is
  outstanding, by a count of accepted requests less the last beats returned.
* The DMA skid output registers load while they hold a beat or one arrives,
  with the port's ready left as the last data select. While the output is
  empty, its data pins keep their last value.
* The copies of the address registers in each ingress and of the table base in
  the host arbiter load while they differ from their source.
* The response buffers' arrival data registers load with the bank's registered
  response valid.

The ingress skid entries load while ``req_valid`` is high, the only port that
reaches a clock gate enable. That path has 218 ps of slack at placement at the
slow corner, and the bank's response valid 180 ps.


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
the station's pin register and feed the tag and table SRAM address
multiplexers directly in cycle 4, which is what lets the hit meet cycle 11.

Budgets
-------

All bank ports connect to spine registers at the bank's own row, except two
groups that make the spine hop. The response bus runs to the south end and the
read-request lane to the north end. The read data is broadcast down from the
north end and registered at each row. The hop is at most four bank heights
(4 x 140 = 560 um). With repeated wire at 0.6 ps/um *(est.)* it costs 336 ps,
and with a 90 ps clock to output and a 35 ps setup *(est.)* the hop takes
461 ps of the 661 ps left after the 20 ps uncertainty and 5% OCV. Row-local
connections run at most 120 um (half the spine width plus half a bank height
of pin spread), about 72 ps of wire.

The constraints give each group of bank ports one budget, derived in
*Constraints*, section "Bank port budgets". Budgets count from the mean clock
arrival at the bank's registers, and the two shares of each path add to
694 ps, the period less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - group
     - outside the bank
     - inside the bank
   * - request pins (``req_*``)
     - 150 ps
     - 544 ps for the address multiplexer, the route across the bank and the
       55 ps SRAM setup
   * - registered inputs (reset, allow levels, read data, ``wb_done``,
       commands, injection)
     - 480 ps
     - 214 ps to the first flop
   * - registered outputs
     - 480 ps
     - 214 ps from the bank clock to the pin
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 4,000 ps
     - the rest of the 10 ns period

Every minimum delay is 0 and every output sees 4 fF. The 480 ps outside
covers the spine hop above (461 ps). The request pins are driven by the
station register beside the bank, at most half the spine width away. The top
balances its station and row registers to the arrival at the bank's clock pin
plus the insertion delay that the bank's timing view states. Hold on the
request pins, which go straight into the SRAM addresses, is checked flat
across both levels.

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
   * - ``rsp_free``
     - in
     - 3
     - free lines in the bank's response buffer, as last counted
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
     - 4, 4
     - events of the cycle (at most 14 and 15)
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

Each budget counts from one reference register near the mean clock arrival,
and a port path gets credit for the clock path that its register shares with
that reference. Which register a timing session picks, and so the credit,
changes between sessions: flat timing across both levels read the response
outputs 10 to 20 ps worse than the layout's own sessions, and the sign-off's
slow corner read one DMA input 5 ps worse (run 014). The routed top's port
stage (``5_5_ports``) therefore repairs the requester and DMA inputs and
outputs against budgets 20 ps tighter than these, and the threshold stage
after it (``5_6_swap``) works against the same tighter budgets. The
constraints themselves keep the budgets above.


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
     - response outputs, ``issue_credit``, ``rsp_free``
     - 271
   * - 2
     - request inputs
     - 182
   * - 3
     - clock, reset, commands, injection, status, scan
     - 49
   * - 4
     - read data inputs
     - 263
   * - 5
     - read request and write-back outputs, ``rd_allow``, ``wb_allow``,
       ``wb_done``
     - 360
   * -
     - east edge total (north, south and west edges have none)
     - 1,125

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
   * - station credit returns of rows 1 to 3, one per port
     - 4
     - 12
   * - read data broadcast to row 0, south
     - 266
     - 266
   * - write-back chains of both columns, north
     - 308
     - 616
   * - read-request lanes of banks 0 and 1, north
     - 52
     - 104
   * - write-back token of each column from row 3 to row 0, and column
       buffer credit returns
     - 2
     - 4
   * - control and status of banks 2 to 7 (allow levels, commands,
       injection, counters, ready, busy, reset)
     - 30
     - 180
   * - total
     -
     - 3,516

The vertical tracks on M3 (36 nm), M5 (48 nm) and M7 (64 nm) give
1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um. After about 25% for the M7
straps, pin access and the spine's own cell wiring, 48 tracks per um are
usable, so the cut alone needs 3,516 / 48 = 73 um. We make the spine **90 um**
wide (5,781 tracks before adjustment, about 4,300 usable, 82% used at the cut).
M7 over the bank columns is open to the top as well (2 x 140 / 0.064 = 4,375
more tracks before straps) and takes any overflow. Soft placement blockages
cover both bank columns from the die edge to the banks' halos, channels and
edge strips included, so the placer keeps the top's cells inside the spine.
Cells that it had put in those strips drew spine nets into their few tracks,
where the router took them far round (run 013). Being soft, the blockages
still take repair cells (413 cells of the final top, nine in ten of them small
buffers and inverters).

* Width: 2 x 140 (banks) + 90 (spine) + 2 x 5 (edge) = **380 um**.
* Height: 4 x 140 (banks) + 3 x 10 (channels) + 2 x 10 (pin and edge margin at
  north and south) = **610 um**.
* Aspect ratio 610 / 380 = 1.61, taller than wide.

The ingress and the response crossbar sit at the south end of the spine, the
host arbiter at the north end, and one station beside each bank row. The
top's cells take about 27,700 um2 in the placement of the current top (about
139,000 cells), about half the area of a 90 um spine. Write-back data runs north on one registered chain per
column, and each bank has only a narrow read-request lane to the north. The
top routes to M7.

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
       75, clocks and resets 4, scan 130 (64 chains)
     - 2,013
   * - north
     - DMA read request 62, read data 267, write 312
     - 641
   * - east, west
     - none
     -

The south pins are placed over the middle 200 um of the edge on M5 and M7 with
a pin on every second track (2,083 + 1,562 = 3,645 positions, 55% used), and
the north pins over the middle 90 um above the spine (937 + 703 = 1,640
positions, 39% used).


Power
=====

The standard cells use M1 and M2 rails. The bank has M5 and M6 straps (the M6
straps are its supply pins), the top has M7 straps over the whole die, and M8
and M9 carry power only. Supply is modelled as bumps on M9 at a 50 um pitch per
rail. Under each column of a rail's bumps the M9 strap is a bundle of four
1.8 um straps, 13.8 um across, because the kit's rules allow M9 no wider than
2 um. The 16 um bump pad covers the bundle.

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
has an inferred gate. Against about 110,000 registers clocked at full load
(8 x 7,832 in the banks and 47,062 at the top, by synthesis) this is under 5%
of the clock and register power *(est.)*, so leakage decides the
margin. SLVT cells are kept to at most 25% at each level. The ratio is measured
with the workload run's activity for full load and an idle activity with the
clocks running and every port quiet.


Cell counts
===========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - synthesized cells
     - registers
     - placed cells
   * - bank
     - 27,958
     - 7,832
     - 32,373
   * - top, ``NUM_BANKS = 8``
     - 110,338
     - 52,606
     - 144,293
   * - top, ``NUM_BANKS = 6``
     - 84,850
     - 38,465
     - not placed
   * - top, ``NUM_BANKS = 4``
     - 60,170
     - 28,412
     - not placed
   * - eight banks and top
     - 334,002
     - 115,262
     - 403,277

The eight-bank counts are from commit 299f8f8 (runs 007 and 008), synthesized at
high effort with 40 ps of margin. The six- and four-bank tops were synthesized
once, in the build after the station queues became shared per row, and are
kept for the sizing decision only. The top's counts leave out the bank
instances.

``NUM_BANKS`` stays 8, for the reasons given in run 002 (the outline target
needs four rows, and six banks cost the ingress a second cycle). The excess
over the planned 300,000 cells is in the top, not the banks. The top is more
than twice the 45,000 cells first planned, because its storage (response
buffers, station queues and write-back column buffers) is built from
flip-flops.


Scan
====

Scan uses SDFH flops with ``scan_en``. Chains are separate per clock domain.
Each bank has four chains on its own scan ports, about 2,100 flops each (8,400
bank flops). The top has ``4 * NUM_BANKS + 32`` scan ports, 64 at eight banks.
Chain ``4 * b + i`` is chain ``i`` of bank ``b``. The next 31 are the top's
``clk_core`` chains, about 2,000 flops each, sized for the 61,833 core flops
of the top at eight banks, and the last is the top's ``clk_cfg`` chain. The
top's own chains are stitched by the layout flow, so their outputs are tied to
0 in the RTL. Shift runs both clocks at 10 ns.


Protocol models
===============

The miss unit, replay and write-back rules were model-checked in Murphi before
their RTL was written. The two models under ``model/`` run at the smallest size
at which requests collide (one set of two ways over three lines, two ports with
two requests each, two miss entries and one write-back buffer), and check
ownership, data, order and deadlock. Their runs, traces and what they leave
out are in *Protocol models of the bank*. The bank RTL follows the rules in
section "Ordering and hazards". Where it differs from the rule the model
checked, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - finding or rule
     - rule the model checked
     - rule in the RTL
   * - P1, stale tag view. A request reads the tags in cycle 4 while the two
       ops ahead of it still write tag, miss and write-back state in cycle 6,
       so a write can land in a row that is being refilled
     - in cycle 5 a request of the same set as the op in cycle 6, or the op
       that left cycle 6 a cycle earlier, goes to the replay queue when that
       op wrote such state
     - Same-set spacing. A lookup enters cycle 4 only when no lookup of its
       set is in cycles 5 to 7, so no bypass is needed. The model did not
       check the spacing.
   * - P2, replay order. A replayed request sent back to the queue joins the
       tail, behind a later request of its own port to the same line
     - the queue is in order, only the head re-enters, one at a time, and an
       entry stays until its request passes cycle 6, so a head sent back
       keeps its place
     - entries stay until their request passes cycle 6 and completes, and
       order is kept by each entry's dependencies on the older entries it
       matched, not by one head. The model checked the in-order queue.
   * - issue credits
     - a credit returns when its request completes as a hit or becomes the
       primary request of a miss entry. Returning it at entry overflows the
       replay queue (run ``messages_fault_credit``).
     - the credit returns at entry to cycle 4, and a new request enters only
       while the replay queue has room for it and every new request in
       cycles 4 to 6. The model did not check this backpressure, for overflow
       or for deadlock.
   * - primary request of a miss
     - held by the miss entry and performed by the fill, a write merged into
       the fill
     - waits in the replay queue and replays after the fill
   * - write and its row write
     - a write reserves the slot after it at cycle 4 for its second slot
     - the second slot is the first slot after the write's cycle-6 outcome
       that no fill or install takes, and no write and no lookup of its set
       enters between the two
   * - tag macros single-port (a cycle-4 read and a cycle-6 write meet)
     - not modelled
     - every tag write takes a cycle-4 slot of its own
   * - flush eviction. The flush ends before a line dirty at the command and
       evicted by a miss is written back
     - an eviction from a way the flush has not reached counts toward the
       flush
     - every write-back buffer full at the start and every victim taken
       during the flush counts toward it, which includes the model's case
   * - stale table fetch installed after a table invalidate
     - a stale fetch serves only its miss entry or write-back buffer, is
       never installed, and STATUS[2] stays high until every stale fetch has
       returned
     - the same
   * - victim choice
     - the LRU way, or another way when the LRU way has a fill in flight
     - the lowest empty way, else the pseudo-LRU way, steered away from ways
       with a fill in flight, and never a way with a fill in flight
   * - dirty victim with no free write-back buffer, and a write-back buffer
       released before ``wb_done``
     - the miss waits, and the buffer keeps its line address until
       ``wb_done``
     - the same

Each counterexample is written as a directed case in ``tests/cases/``
(``model_*.txt``), and the directed run (``test=directed``) runs all seven of
them, the pipeline traces of P1 and P2 included. The testbench does not read
the case files. It holds each case as a sequence of its own, and four of them
differ from their files. The flush eviction case uses set 63, the last set the
flush visits, so that the miss meets the victim before the flush does. The
replay overflow case sends eight more reads of line A after the model's
requests, because the bank's replay queue has eight entries. The replay order
case is repeated on six sets, with the write sent 0 to 5 cycles after the
answer to the read that missed. The stale table case moves page C between two
frames above the default map (0x60_1000 and 0x60_2000) rather than 0x1000 and
0x2000. The contention run also repeats the write-back release case and the
commands run the stale table case, with sequences of their own.


RTL freeze
==========

The RTL was first frozen at commit 462bc0a. The review cases R3-1, R3-2 and
R3-5 (the design review) were faults of the RTL against the interface and
reopened it, and it was frozen again at commit 58f72b4 (run 020). Five
faults found by simulation at the ports (a poisoned write, a stale read after a
write-back, a lost read, 1.85 lines per cycle from eager requesters, and a
reset pulse between two edges) reopened it again, and it was frozen at commit
b39bae1 (run 021). Four banks streaming 1.82 lines per cycle reopened it for
the size of the response buffers, and both levels were rebuilt from that change
(run 022). A later RTL
change needs a reason from a sign-off or layout report, a review case or a
failing test, and its commit names that reason. From the freeze on, CI also
runs the coverage check on both levels.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the host arbiter drives one registered copy of the write-back credit
       return to each row's station, in place of one pair of bits for all four
     - the top's placement report (run 013): the worst path ran from the single
       credit register through a chain of 18 repeaters that served station 0
       before station 3, 72.9 ps late, although station 3 sits beside the host
       arbiter
   * - a full write is judged per 8-byte code word in the read-modify-write
       merge (417915d)
     - R3-1: a write with ``req_wbe = 16'h00FF`` over a bad code word 0 was
       stored poisoned
   * - each bank sends the 4-bit error counts of every cycle, and the
       registers sum them by row and then over the rows (417915d, ef767d5)
     - R3-2: the saturating drain of one event a cycle lost 121 of 256
       corrected events in the review's case; the single eight-input sum
       missed by 59 ps at placement
   * - the port handshakes are gated with the synchronizer outputs, with a
       second core synchronizer beside the DMA pins (417915d, 58f72b4)
     - R3-5: a handshake could complete on the first edges of a reset; the
       requester ports' own synchronizer of ef767d5 is removed again for the
       router (run 020)
   * - a replay entry takes poison only from the fetch it waits for, and a
       request behind an entry of its line already poisoned takes that poison
       (22ade58)
     - a write behind a flush was answered poisoned, and lost, when its miss
       entry was reused by a failed fetch of another page
   * - the write-back buffer that starts as the other is released becomes the
       oldest (c754c80)
     - a miss read its line from the host before the line's write-back had
       been taken, and returned stale data
   * - the bank admits response lines against the buffer's free count
       (``rsp_free``) less its own recent lookups, and the port choice takes
       crowded buffers first (1f0cd2e)
     - a response buffer overflowed and a read was never answered, and eager
       requesters reached 1.47 to 1.85 lines per cycle
   * - the core reset synchronizers hold their release three edges more
       (ef73855)
     - a ``rst_core_n`` pulse between two edges let the spine leave reset
       before the banks entered it, so a DMA read was sent during the sweep
   * - the count of outstanding DMA reads selects among neighbours formed from
       its register (b39bae1), with the same logic
     - the top's router timing (run 021): the count from ``dma_rdata_valid``
       was the worst path, 21 ps short
   * - each bank's response buffer holds 7 lines in place of 5, and the top
       has 31 ``clk_core`` scan chains in place of 25 for the added flops
     - four banks streamed 1.82 lines per cycle, since a line holds its room
       for 11 cycles and 5 lines let a bank admit only 5 lines in that time
