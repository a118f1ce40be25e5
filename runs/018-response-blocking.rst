018 Response blocking in the crossbar and throughput with random banks
======================================================================

The response crossbar lets each port take the oldest line addressed to it in
each bank's buffer, so that a line for a busy port does not hold back a line
for another port behind it (DR-7 in the design review). Until this run no
testbench run built that case. The workload run has the ports meet different
banks, and a copy of the RTL whose buffers offer only their head line passed
every run of the bench. This run adds a directed case for it, shows the case
failing with the fix reverted, and explains the workload run's random-bank
figure from counters. Every figure is from the RTL of f139cd8 in the simulator
at 0.714 ns, seed 1. The bench and the head-only run gave the same figures and
failing line on the RTL of ef767d5, and the sign-off's bench build passed
(``random_bank_lines_per_cycle`` 1.52 there too).

Directed case
-------------

The directed run (``test=directed``) now ends with the case "a line for an
idle port behind a line for a busy port". The send port reads a burst of 16
hits, one per cycle, from banks 0, 4, 6, 1, 5 and 7, so its output streams
lines of six banks. One read of the burst goes to bank 3, and the receive port
reads another line of bank 3 two or three cycles after it. The bank-3 read is
moved through places 2 to 13 of the burst, which gives 24 trials.

The receive line alone has its first beat 11 cycles after its handshake.
Behind a held send line it must come within 2 cycles more, the bound given in
the specification, section "Allow margins". A trial counts as built when the
send line's first beat comes after the cycle in which the receive line could
have left, and the send port's output was busy in every cycle in between. The
case fails if fewer than a quarter of the trials are built, if the receive
port is not idle, or if a bank-3 read misses. All of it is read at the ports,
since the bench must not reach inside the design.

::

  a line for an idle port behind a line for a busy port: 17 of 24 trials held the send
    line ahead of the receive line, which came at most 12 cycles after its handshake (11 alone)

With the burst slowed to one read every 3 cycles in a scratch copy of the
bench, the send port no longer streams, and the case failed as it should::

  BENCH FAIL a line for an idle port behind a line for a busy port: only 0 of 24 trials
    held the send line ahead of the receive line (cycle 72077, test directed)

With the fix reverted
---------------------

``tests/cases/response_head_only.patch`` makes every buffer offer only its
oldest line, to that line's port, and offer an arriving line directly only to
an empty buffer. ``make response-head-only-fails`` applies it to a copy of the
RTL in the build folder and runs the directed run on that copy, which must
fail on the new case. It failed there and on no other case.

::

  BENCH FAIL a line for an idle port behind a line for a busy port: trial 2 (place 3, spacing 2):
    the receive line accepted in cycle 67059 answered in cycle 67079, 20 cycles, above 13; the
    send line ahead of it answered in cycle 67077 (cycle 67254, test directed)
  FATAL: tb/cmt_ref_model.sv:107: bench stopped after 1 errors

With ``+max_errors=100`` the run goes on and fails every built trial, with
the receive line 14 to 20 cycles after its handshake, always 2 cycles after
the send line ahead of it.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of f139cd8
     - head line only
   * - directed run
     - BENCH PASS
     - BENCH FAIL, 17 errors
   * - trials built
     - 17 of 24
     - 17 of 24
   * - receive line in the built trials, worst (cycles after its handshake)
     - 12
     - 20
   * - ``lines_per_cycle``
     - 2.00
     - 2.00
   * - ``random_bank_lines_per_cycle``
     - 1.52
     - 1.42
   * - the same with the wait probes (another random draw)
     - 1.56
     - 1.46

Throughput with random banks
----------------------------

The workload run now prints counters of its random-bank window (1,000
cycles), read at the ports. Lines owed are handshakes less credit pulses. With
18 owed the skid queue is full and every credit is spent. With 15 or fewer a
credit is free, so a full skid queue waits for the row's station queue.

::

  workload: random banks, port 0: output busy 0.70, 12.0 lines owed, skid queue full 0.65 (for credit 0.00, for the station queue 0.55)
  workload: random banks, port 1: output busy 0.73, 12.4 lines owed, skid queue full 0.63 (for credit 0.00, for the station queue 0.52)
  workload: random banks, port 2: output busy 0.76, 12.2 lines owed, skid queue full 0.63 (for credit 0.00, for the station queue 0.53)
  workload: random banks, port 3: output busy 0.84, 13.5 lines owed, skid queue full 0.58 (for credit 0.00, for the station queue 0.40)
  FIGURE random_bank_lines_per_cycle 1.52

The ports are idle a quarter of the time while credit is left, so the
requests wait inside. ``tests/cases/workload_wait_probes.patch`` adds
probes of the ingress, the stations, the bank input queues and the response
buffers to a scratch copy of the bench, applied with ``patch -p1`` like the
RTL patch above. The probes shift the random draw, and the run measured 1.56::

  probe port 0: skid 1.61 (credit wait 0.15, station wait 0.46), station entries 2.01 (head waits 1.03, of which no issue credit 0.85), beats 0.78, idle with a line held 0.112
  probe bank 3: input queue 1.73 (blocked by allow 0.24), buffer lines 1.02, allow low 0.28
  probe bank 7: input queue 2.01 (blocked by allow 0.28), buffer lines 1.20, allow low 0.35

A bank stops admitting reads once 2 lines wait in its buffer, because
``rsp_allow`` needs 4 of the 5 lines free. Allow is low in 28% to 36% of the
cycles at each bank. The bank's input queue then holds its issue credits, the
head of each port's station queue waits for the bank in 0.8 of the cycles (summed over
the rows), and the skid queue waits behind it for a station entry. Credit is
seldom the wait. With deeper buffers at the same margin of 4 lines
(``RSP_BUFFER_LINES`` in a scratch copy), the figure rises and the station
waits fall, so the buffer's slack is the limiting resource:

.. list-table::
   :header-rows: 1

   * - buffer lines
     - ``random_bank_lines_per_cycle``
     - allow low at bank 3
     - port 0 skid queue full for the station queue
   * - 5
     - 1.56
     - 0.28
     - 0.44
   * - 6
     - 1.71
     - 0.16
     - 0.34
   * - 8
     - 1.87
     - 0.06
     - 0.19
   * - 12
     - 1.94
     - 0.00
     - 0.07

Deeper buffers were not taken into the design. They cost area at the south end
of the spine, and the specification's throughput goal is met by the ports
streaming hits.

Not checked
-----------

* One random draw for each figure. The random-bank figure moves with the draw
  (1.52 in the bench, 1.56 with the probes), so the second decimal is not
  significant.
* The bound of ``2k + 1`` cycles is exercised only with one other port
  holding a line (``k = 1``, no line whose second beat is being sent).
* The buffer depths above changed only the buffer parameter, with no timing,
  area or sign-off run.
* The head-only patch was run only in the directed and workload runs.
