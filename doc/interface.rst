=====================
cornett-cmt interface
=====================

``cmt_top`` has four requester ports, one DMA port to host memory, a register
port and the scan ports. Every port except the register port is synchronous to
the rising edge of ``clk_core``. The register port is synchronous to
``clk_cfg``, which is asynchronous to ``clk_core``. The design behind the ports
is described in *cornett-cmt specification*, and the port timing budgets are in
its section "Timing budgets at the slow corner".

Unless a row says otherwise, a value given for a register or a port holds at
``NUM_BANKS = 8``, and ``NUM_BANKS`` is one of 4, 6 or 8.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock, 714 ps in ``func``, 10 ns in ``shift``
   * - ``clk_cfg``
     - in
     - register port clock, 4.0 ns in ``func``, 10 ns in ``shift``. It may
       stop while no register access is in progress.
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously, released through two
       ``clk_core`` flops
   * - ``rst_cfg_n``
     - in
     - register port reset, active low, asserted asynchronously, released
       through two ``clk_cfg`` flops

The requesters and the DMA engine are reset with ``rst_core_n``. What each
reset does at each port is given in section "Resets".


Requester ports
===============

The four requester ports have the prefixes ``rq_snd_`` (port 0, send),
``rq_rcv_`` (1, receive), ``rq_cpl_`` (2, completion) and ``rq_key_`` (3, key
check). The signals below are shown without the prefix, so that
``req_valid`` of the send port is ``rq_snd_req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - signal
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request accepted at this edge if ``req_valid`` is high, driven from a
       register
   * - ``req_id``
     - in
     - 6
     - request identifier, returned in ``rsp_id``
   * - ``req_type``
     - in
     - 2
     - object type, selects BASE and STRIDE
   * - ``req_index``
     - in
     - 24
     - object index
   * - ``req_line``
     - in
     - 4
     - line within the object
   * - ``req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``req_word``
     - in
     - 2
     - 16-byte word of the line that a write replaces
   * - ``req_wdata``
     - in
     - 128
     - write data, byte ``i`` in bits ``8i+7:8i``
   * - ``req_wbe``
     - in
     - 16
     - write byte enables, bit ``i`` enables byte ``i``
   * - ``rsp_valid``
     - out
     - 1
     - response beat valid
   * - ``rsp_id``
     - out
     - 6
     - ``req_id`` of the request answered
   * - ``rsp_data``
     - out
     - 256
     - response beat data
   * - ``rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``rsp_poison``
     - out
     - 1
     - the response is poisoned, the same on every beat of it
   * - ``rsp_credit``
     - in
     - 1
     - one cycle high returns one line of response credit

Requests
--------

A request is transferred when ``req_valid`` and ``req_ready`` are high at a
rising edge of ``clk_core``. ``req_ready`` does not depend on ``req_valid``, and
a request that has not been transferred may be changed or withdrawn.
``req_ready`` is low while the core reset is asserted, until every bank has
finished its post-reset sweep (STATUS[0]), and whenever the port's skid queue
(2 requests) is full. After ``rst_core_n`` is released, ``req_ready`` rises no
sooner than 128 ``clk_core`` cycles later.

The request addresses the 64-byte line at context address
``base[req_type] + (req_index << stride_log2[req_type]) + (req_line << 6)``,
modulo 2^34, with ``base`` and ``stride_log2`` from the BASE and STRIDE
registers. Byte ``j`` of a line is byte ``j`` of that address range.

A read returns the whole line. A write replaces bytes ``16 * req_word + i`` of
the line for every ``i`` with ``req_wbe[i]`` set, with byte ``i`` of
``req_wdata``. A write with no byte enabled leaves the line's data as it was,
marks the line dirty and is answered like any other write.

Responses and credit
--------------------

A read is answered by two beats in consecutive cycles, with ``rsp_valid`` high
on both and ``rsp_last`` on the second. Beat 0 carries bytes 0 to 31 of the
line and beat 1 bytes 32 to 63, byte ``j`` of a beat in bits ``8j+7:8j``. A
write is answered by one beat with ``rsp_last`` high and ``rsp_data`` zero.
``rsp_id`` and ``rsp_poison`` are the same on every beat of a response.
Responses have no ready signal and are never held back by the requester.

Every request, read or write, owes one line of response credit. The port holds
16 lines of credit after a core reset, and each cycle with ``rsp_credit`` high
returns one line, so ``rsp_credit`` high in consecutive cycles returns one
line per cycle. A request that finds the port without credit waits in the skid
queue, so a port never has more than 16 responses owed. The requester raises
``rsp_credit`` once for each response it has taken and whose slot it has
freed, at the earliest in the cycle of the response's last beat, and never more
often than responses have arrived.

Responses to different lines return in any order, even from one port. Two
requests from one port to one line are answered in the order they were
accepted, two reads included.

Poison
------

``rsp_poison`` is set when a data word of the line is uncorrectable, when the
line's set carries the sticky tag-poison flag, when the line fetch returned
``dma_rdata_error``, or when the table entry of the page is not present or its
fetch returned ``dma_rdata_error``.

* A read poisoned by a failed translation or fetch, or by the tag-poison flag,
  returns data 0. A read poisoned by an uncorrectable data word returns the
  raw, uncorrected data.
* A write answered with poison did not take effect, except a write into a line
  that holds an uncorrectable word. That write is performed, and its answer
  may or may not carry ``rsp_poison``. The 16 bytes of ``req_word`` are two
  8-byte code words. A code word that was uncorrectable and has all 8 of its
  bytes enabled is stored clean, and one that is partly written keeps the
  poison code and stays uncorrectable.
* Every access to a set with the tag-poison flag answers poisoned until a flush
  clears the flag.


DMA port
========

The block is the master of the DMA port. It sends line reads, table reads and
write-backs, and receives read data.

.. list-table:: Read request
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - meaning
   * - ``dma_rd_valid``
     - out
     - 1
     - read request valid
   * - ``dma_rd_ready``
     - in
     - 1
     - the engine takes the request at this edge if ``dma_rd_valid`` is high
   * - ``dma_rd_addr``
     - out
     - 52
     - host byte address
   * - ``dma_rd_len``
     - out
     - 1
     - 0 for one 32-byte beat, 1 for two beats
   * - ``dma_rd_tag``
     - out
     - 7
     - ``{bank[2:0], local[3:0]}``, local 0 to 7 a miss entry, 8 and 9 the
       victim translation of a write-back buffer

.. list-table:: Read data
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - meaning
   * - ``dma_rdata_valid``
     - in
     - 1
     - read data beat valid
   * - ``dma_rdata_ready``
     - out
     - 1
     - high whenever the core is out of reset
   * - ``dma_rdata``
     - in
     - 256
     - read data beat
   * - ``dma_rdata_tag``
     - in
     - 7
     - ``dma_rd_tag`` of the read
   * - ``dma_rdata_last``
     - in
     - 1
     - last beat of the read
   * - ``dma_rdata_error``
     - in
     - 1
     - the read failed

.. list-table:: Write
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - meaning
   * - ``dma_wr_valid``
     - out
     - 1
     - write beat valid
   * - ``dma_wr_ready``
     - in
     - 1
     - the engine takes the beat at this edge if ``dma_wr_valid`` is high
   * - ``dma_wr_addr``
     - out
     - 52
     - host byte address of the line, 64-byte aligned, the same on both beats
   * - ``dma_wr_data``
     - out
     - 256
     - beat 0 bytes 0 to 31 of the line, beat 1 bytes 32 to 63
   * - ``dma_wr_last``
     - out
     - 1
     - high on beat 1
   * - ``dma_wr_poison``
     - out
     - 1
     - on both beats when the victim had an uncorrectable word

Transfers happen when valid and ready are high at a rising edge. Once the block
raises ``dma_rd_valid`` or ``dma_wr_valid``, it holds the request or beat
unchanged until it is taken. A line read has a 64-byte aligned address and
``dma_rd_len = 1``. A table read has the address ``table_base + 8 * P``
(modulo 2^52) of the page's entry (8-byte aligned) and ``dma_rd_len = 0``, and
the engine returns the entry in bits 63:0 of its single beat (the rest of the
beat is ignored). Table entry bit 0 is the present bit and bits 51:12 are the
host frame. The other entry bits are ignored. The line of context page ``P``
and set ``s`` is read from ``{frame[39:0], s[5:0], 6'b0}``. A write-back is two
beats, beat 0 first, and the beats of different lines never interleave.

The DMA engine must guarantee the following.

* It returns every read it has taken exactly once, with
  ``dma_rdata_tag = dma_rd_tag``. The beats of one read (one beat for
  ``dma_rd_len = 0``, two for ``dma_rd_len = 1``) come together in consecutive
  cycles, beat 0 first, with ``dma_rdata_last`` on the last beat. Different
  reads may return in any order.
* ``dma_rdata_error`` on any beat fails the whole read. The engine still sends
  every beat of a failed read.
* A read taken after the last beat of a write to the same line was taken
  returns the written data (PCIe ordering).
* It is reset with ``rst_core_n`` and discards every outstanding read, so no
  read data arrives for a read taken before the core reset.

What the host does with a line written with ``dma_wr_poison`` is outside the
block. The engine is expected to fail a later read of that line with
``dma_rdata_error``, so the line comes back poisoned with data 0. The
testbench's host model does so.

The block never reuses a tag before the last beat of its read has returned, and
it never holds read data back (``dma_rdata_ready`` is high whenever the core is
out of reset, and read data acceptance never depends on a write-back).


Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - signal
     - dir
     - width
     - meaning
   * - ``cfg_req``
     - in
     - 1
     - access request, held high until ``cfg_ack`` rises
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access complete, driven from a ``clk_cfg`` register
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high

An access is a four-phase handshake on ``clk_cfg``.

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next access may start after that.

The ``clk_cfg`` side keeps a pending flag. It is set when ``cfg_req`` is seen
high with no access in progress, and cleared when the synchronized completion
arrives. The core executes the access while the synchronized pending flag is
high and its own done flag is low, and is not in reset. Accesses are executed
during the post-reset sweep. The core's read-data holding register has no
reset, and the core's done flag is cleared by a core reset only while the
pending flag is low.


Registers
=========

``cfg_addr`` is a word address and every register is 32 bits. Unlisted
addresses read 0 and ignore writes, and so do bits that no field names.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 12 46

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x434D5401
     - constant
   * - 0x01
     - STATUS
     - RO
     - see fields
     - [0] ready, every bank has finished its sweep; [1] flush busy; [2] table
       invalidate busy; [3] inject pending (INJECT[8]); [11:8] NUM_BANKS
   * - 0x02
     - CONTROL
     - RW
     - 0x1
     - [0] bank clock gating enable, 0 keeps every bank clock running
   * - 0x03
     - COMMAND
     - WO, reads 0
     - 0
     - [0] flush, [1] table invalidate; writing 1 starts the command
   * - 0x04 to 0x07
     - BASE0 to BASE3
     - RW
     - 0
     - [27:0] ``base[type][33:6]``, context base of type 0 to 3, 64-byte
       aligned
   * - 0x08 to 0x0B
     - STRIDE0 to STRIDE3
     - RW
     - 6
     - [3:0] ``stride_log2[type]``; a write below 6 stores 6, above 10 stores
       10
   * - 0x0C
     - TABLE_BASE_LO
     - RW
     - 0
     - [31:12] ``table_base[31:12]``; [11:0] read 0
   * - 0x0D
     - TABLE_BASE_HI
     - RW
     - 0
     - [19:0] ``table_base[51:32]``
   * - 0x10
     - ERR_CORRECTED
     - RO, write clears
     - 0
     - corrected errors in every array of every bank, saturating at
       0xFFFFFFFF
   * - 0x11
     - ERR_UNCORRECTABLE
     - RO, write clears
     - 0
     - uncorrectable errors in every array of every bank, saturating
   * - 0x12
     - ERR_DMA
     - RO, write clears
     - 0
     - read beats that arrived with ``dma_rdata_error``, saturating
   * - 0x14
     - INJECT
     - RW
     - 0
     - [2:0] bank; [4:3] array (0 tag, 1 data, 2 table); [5] flip two bits;
       [8] arm, cleared by the block when the flip is done
   * - 0x15
     - INJECT_BITS
     - RW
     - 0
     - [9:0] first bit; [25:16] second bit

STATUS reads 0 in bits 3:0 and ``NUM_BANKS`` in bits 11:8 right after a core
reset, and bit 0 rises when every bank has finished its sweep.

The flush writes back every line that is dirty at the command, invalidates
every line and clears every tag-poison flag. A flag set while the flush runs,
in a set that its walk has passed, stays until the next flush. STATUS[1] falls
after the last beat of the last of those write-backs has been taken at
``dma_wr``. The table invalidate drops every cached translation. STATUS[2]
falls when every translation used from then on comes from a table fetch issued
after the command. Software writes a command only while its busy bit is low.

Error injection flips the chosen bits of the next write to the chosen array in
the chosen bank (any set and way, from any source), then clears INJECT[8]. With
INJECT[5] low only the first bit is flipped. The bank field must be below
``NUM_BANKS`` and the array field below 3. A bit index counts in the stored code
word, which has the data in its low bits and the check bits above them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - array
     - index range
     - layout
   * - tag
     - 0 to 27
     - data 0 to 21 (20-bit key, valid, dirty), check 22 to 27
   * - data
     - 0 to 575
     - data bits 0 to 511 (word ``w`` in ``64w`` to ``64w+63``), then the
       check bytes 512 to 575 (check byte of word ``w`` in ``512+8w`` to
       ``512+8w+7``)
   * - table
     - 0 to 63
     - data 0 to 56, check 57 to 63

A counter write clears the counter whatever the data. An event in the same
cycle as the clearing write may or may not be counted.

Every bank passes the events of each cycle to the counters whole, so none is
lost however closely they follow each other. Each bad code word that an access
reads is one event, so a read that corrects two words counts 2, and a write
counts the bad words of the whole row that it reads. An access that passes one
bad word twice, such as a request sent through a tag correction pass or a flush
that reads a row with a bad word, may count it once or twice. A table entry
with a single-bit error may be fetched again from the host table, which is
clean, instead of being corrected in place, and counts in ERR_CORRECTED.

A dirty line whose page translation is fetched for its write-back and comes
back not present or with ``dma_rdata_error`` is dropped and counted in
ERR_UNCORRECTABLE (the failed beat also in ERR_DMA). The line is not written
back and its data are lost, so this is an error case. It only arises when the
host table changes or fails under a dirty cached line.


Test ports
==========

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - signal
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, holds the synchronized resets inactive and the clock gates
       transparent
   * - ``scan_in``
     - in
     - 4 * NUM_BANKS + 32
     - chain inputs
   * - ``scan_out``
     - out
     - 4 * NUM_BANKS + 32
     - chain outputs

Chain ``4 * b + i`` (``i`` from 0 to 3) is chain ``i`` of bank ``b``. The next
31 are the top's ``clk_core`` chains, and the last is its ``clk_cfg`` chain. At
eight banks there are 64 chains. In ``func`` mode ``scan_en`` and
``scan_mode`` are held low.


Resets
======

No port accepts a transfer while the logic behind it is in reset or in its
post-reset sweep. Both resets assert asynchronously. The output of each
reset synchronizer falls as soon as its reset input falls, and it gates the
handshake outputs of the ports behind it, so these are low at every rising
edge at which the reset input is low. No transfer completes at such an edge,
however long the units' own reset registers take. The core synchronizers
hold their outputs low for five edges after ``rst_core_n`` rises, so a reset
pulse of any width, even one between two edges, resets the spine and every
bank alike. In the layout the reset
input reaches each synchronizer within one period of its clock, the bound that
the constraints put on it, and the gating follows through the synchronizer's
clear and two gates. The bench drives each reset as an input of its clock and
checks every handshake from the first edge at which the reset is low.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - signal
     - stops
     - starts again
   * - ``req_ready`` (each requester port)
     - at the core reset
     - when every bank has finished its post-reset sweep (STATUS[0]), no
       sooner than 128 ``clk_core`` cycles after ``rst_core_n`` rises. A
       request in the first cycle with ``req_ready`` high is accepted.
   * - ``rsp_valid`` (each requester port)
     - at the core reset
     - with the response to the first request accepted after the sweep.
       Responses owed before the reset are never sent.
   * - ``dma_rdata_ready``
     - at the core reset
     - is first high at the eighth rising edge after ``rst_core_n`` rises
       (the ninth when the synchronizer's first stage resolves late), so it
       is high long before the first read is issued
   * - ``dma_rd_valid``, ``dma_wr_valid``
     - at the core reset
     - with the first read or write-back after the sweep
   * - ``cfg_ack``
     - at the register port reset
     - with the completion of an access whose ``cfg_req`` is seen high after
       ``rst_cfg_n`` rises

The bench tests each reset alone in mid-traffic, and an access at each port
in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - core reset alone (``rst_core_n``)
     - register port reset alone (``rst_cfg_n``)
   * - requester ports
     - ``req_ready`` and ``rsp_valid`` are low. Responses owed are never
       sent. The requesters are reset with ``rst_core_n`` and discard their
       outstanding requests and buffered lines. After the sweep ``req_ready``
       rises and each port holds 16 lines of response credit. A request in the
       first cycle with ``req_ready`` high is accepted.
     - untouched, traffic goes on
   * - DMA port
     - ``dma_rd_valid``, ``dma_wr_valid`` and ``dma_rdata_ready`` are low.
       Write-backs not yet taken are lost with the cached data. The engine
       discards every outstanding read. No read or write is sent before the
       sweep ends.
     - untouched, traffic goes on
   * - register port
     - An access pending at the reset is executed once the reset ends, during
       the sweep if one runs. An access already executed completes with its
       held read data. A write executed before the reset is undone by it, like
       every register, which returns to its default.
     - ``cfg_ack`` and the pending flag are low and any access is abandoned.
       A write in progress may or may not take effect. A master that holds
       ``cfg_req`` high through the reset has its access executed after the
       reset ends. An access started in the first ``clk_cfg`` cycle after the
       reset ends is executed normally.
   * - cached data
     - Every line and translation is dropped, dirty lines too. Every bank
       writes each tag and table set invalid (128 cycles). The tag-poison
       flags are cleared. Error counters, INJECT and every other register
       return to their defaults.
     - untouched

When both resets are asserted, both columns apply.


Where requests meet
===================

The outcome of every case in which requests can meet on one line or one
resource is given below. Where the order is free, every order listed is
correct and the bench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two requests from one port to one line
     - They take effect and are answered in the order they were accepted,
       two reads included. A read after a write from the same port returns
       the written data, and a write after a read does not change the data
       that the read returns.
   * - requests from two ports to one line
     - They take effect one at a time in the order they reach the bank's
       station arbiter. Which port goes first is free as seen at the ports,
       also for requests accepted in the same cycle. Each port's own order is
       kept.
   * - requests to different lines, from one port or several
     - Responses return in any order.
   * - a request to a line with a miss in flight
     - It waits for the fill and then takes effect in order behind the
       request that missed and every earlier request to the line.
   * - a miss to another line of a page whose table fetch is in flight
     - It waits for that fetch and then uses its translation. If the fetch
       fails, it is answered poisoned like the request that started it. A
       request that reaches the bank's lookup after the fetch has returned
       looks up again and may fetch the entry again.
   * - a write behind a read to the same line, from another port
     - Order free. The read returns the line either before or after the
       write.
   * - a miss to a line whose dirty copy was evicted and is being written back
     - The miss waits until the last beat of that write-back has been taken at
       ``dma_wr``, then issues its read. By the engine's ordering the read
       returns the written-back data, so the request sees every earlier write.
   * - a miss whose victim is dirty while no write-back buffer is free
     - It waits until a buffer is free. Read data is still accepted at once.
   * - more misses to one set than it has ways without a fill in flight
     - The later misses wait until a way is free. They then take effect in
       order behind earlier requests to their lines.
   * - flush during traffic
     - Requests are served normally, hit or miss, in any order with respect to
       the flush. Every line dirty at the command is written back before
       STATUS[1] falls. A line written during the flush may be written back by
       it or may stay cached dirty. Data stays correct.
   * - table invalidate during traffic
     - A table fetch in flight at the command serves its waiting miss once at
       most and is never installed. A request in flight during the command may
       use the old or the new translation. A miss served by such a stale fetch
       may return the data of the old or the new frame, and that line may
       stay cached until a flush. After STATUS[2] falls every translation
       comes from a fetch issued after the command.
   * - write to BASE, STRIDE or TABLE_BASE during traffic
     - The new value applies to every request accepted after ``cfg_ack``
       rises. A request accepted while the access is in progress may use the
       old or the new value. The two TABLE_BASE halves take effect one at a
       time. Translations already cached are kept, so software follows a
       TABLE_BASE change with a table invalidate.
   * - error injection during traffic
     - The flip goes into the next write to the chosen array in the chosen
       bank, whether a fill, a write, a tag update or a table install.
       INJECT[8] and STATUS[3] stay high until then.
   * - requests to a set with the tag-poison flag
     - Answered poisoned until a flush has cleared the flag.
   * - a failed line or table fetch with several requests waiting for it
     - Every request waiting for it, and every request queued behind those
       on the same line, is answered poisoned (reads with data 0). A write
       answered this way did not take effect. A request waits for a fetch when
       it reaches the bank's lookup while the fetch is in flight, or joins a
       request of its line that waits for it.
