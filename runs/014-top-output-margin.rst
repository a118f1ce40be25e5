014 Response outputs repaired with a margin for the reference register
=====================================================================

Run 013 closed the top's timing in sign-off, but flat timing across both
levels missed setup at the slow corner by 8.6 ps (TNS -0.18 ns), all on
requester response outputs launched by the response crossbar's port
registers. This run finds the cause, adds a last layout stage for it, and
makes the top's whole sign-off run on the result.

Why flat timing read the outputs worse
--------------------------------------

Run 013 put the gap down to the mean clock arrival taken over the banks'
registers too. That is not so. In the flat slow-corner session the registers
of the top and of the banks arrive at the same time on average (late edge):

::

  top registers   52,621   mean 593.4 ps
  bank registers  62,816   mean 592.4 ps
  bank clock pins          372.8 to 387.3 ps

Each port budget counts from one reference register, the one nearest the mean
arrival, and the required time of each port path takes that register's early
arrival plus the credit for the clock path that the port register shares with
it (clock reconvergence pessimism removal). Which register is nearest the mean
changes from session to session, and so does the shared path. The worst flat
end, ``u_response_xbar.rsp_data[676]`` to ``rq_cpl_rsp_data[164]``, read:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - shared-path credit (ps)
     - slack (ps)
   * - flat, slow corner, the layout's SPEF
     - ``u_response_xbar.g_buffer[6].u_buffer.entry_data0[1][189]``
     - 26.1
     - -8.6
   * - top alone, slow corner, the layout's SPEF
     - ``g_station[2].u_station.chain_out_beat[594]``
     - 26.1
     - -7.0
   * - top alone, slow corner, the sign-off's SPEF
     - ``g_ingress[2].u_ingress.base_copy[46]``
     - 37.5
     - +12.3
   * - the layout's closing sessions (slow and fast corners loaded)
     - not printed
     - not printed
     - +5.4
   * - sign-off slack check, run 013
     - ``u_response_xbar.g_buffer[6].u_buffer.rsp_allow``
     - not printed
     - +56.3

The data path is the same in all of them (QN at 709 ps, the port at 948 ps,
through a wire of 3.4 kOhm and 29 fF). Over the 450 outputs within 40 ps of a
miss in flat timing, 437 read 10 to 20 ps less there than in the layout's
closing session, and the worst read 14 ps less.

Stage 5_5_ports
---------------

The new stage (``flow/top/ports.tcl``, commit a491e5c) opens the second
closing stage's database, sets the requester and DMA output budgets 20 ps
tighter than the specification's (310 and 380 ps), and runs the same routed
repair as the closing stages. It then reads the budgets back to the
specification's for its reports and summary. Nothing else in the constraints
changes, and sign-off reads the committed constraints as they are.

::

  5_5_ports: before repair, setup -14.6 ps, hold 5.1 ps, outputs with margin -14.6 ps
  Round 1 kept: 28 buffers inserted, 254 instances resized (202 up, 15 down, 37 Vt)
  5_5_ports: after repair, outputs with margin -0.2 ps
  router's timing: setup +1.3 ps, TNS 0, hold +5.1 ps; 0 violations, no net without wire

The stage took about six minutes at eight threads.

First sign-off run and the input margin
---------------------------------------

The top's whole sign-off run on the final database of a491e5c (every check
but DRC, six jobs, started at 05:52) passed lock, size, structure, design,
placement, bench (16 of 16), coverage, equiv, crossings, rtl, grid, macros,
gatesim (24 of 24), mutants, power, electrical (13 of 13), parasitics and
corners, and failed one timing item:

::

  FAIL  slack        38 of 39 items passed
        fail setup/func/SS: -3.6e-05 ns (at least 0), dma_wr_ready to
             u_host_arbiter.bank_wb_done[1]$_SDFF_PP0_/D; 1 of 112597 endpoints miss

The input budget counted from ``g_station[0].u_station.bank_req_payload[236]``,
clocked at 601 ps, while the capturing register's clock arrived at 526 ps
early with no shared-path credit. It is the same effect on an input. The run
was stopped there, and commit 4fa95e8 gives the ``rq_*`` and ``dma_*`` inputs
the same 20 ps in ``5_5_ports``:

::

  5_5_ports: before repair, setup -19.0 ps, hold 5.1 ps, ports with margin -19.0 ps
  5_5_ports: after repair, ports with margin -12.7 ps
  router's timing: setup +6.3 ps, TNS 0, hold +5.1 ps; 0 violations, no net without wire

The repair did not reach the whole margin on inputs. A slow-corner session of
the top alone with the layout's parasitics read +9.3 ps on the worst input
port and +20.4 ps on the worst output. Flat timing on these databases passed:
slow corner setup +6.3 ps and hold +19.4 ps, fast corner setup +137.6 ps and
hold +5.1 ps, shift mode met.

Project checks on the final databases
-------------------------------------

On the final databases of 4fa95e8, with both port margins (``make
signoff-checks``, then ``make equiv-top``). The same checks had passed on
those of a491e5c, with flat timing at +4.6 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - slow corner setup +6.3 ps, hold +19.4 ps; fast corner setup +137.6 ps,
       hold +5.1 ps; shift mode met at both corners; no net without
       parasitics
   * - ``make scan-shift`` (bank and top, 6_final)
     - every chain shifts (top: 58 chains, 2,615 bits through each)
   * - ``make idle-power POWER_STAGE=6_final``
     - 11.91% (20.601 of 173.025 mW)
   * - ``scripts/slvt_share.py``
     - top 10.89% placed, 12.55% final; bank 11.61% placed, 17.48% final
   * - ``make check-route-bank check-route-top check-layout xcheck``
     - pass (top: setup +6.3 ps, hold +5.1 ps, 0 violations)
   * - ``make equiv-top`` (5_5_ports netlist)
     - equivalent to the RTL

Mutant 92
---------

Control mutant 92 of the top survived runs 012 and 013. It makes entry 0 of
response buffer 1 stop counting as older than one other entry, so that two
lines for one port can look oldest at once. A new step of the directed run
(merge e7d5e0d) fills each response buffer to its fifth entry with lines for
three ports, the bank's lines held back by other banks' lines for the same
ports, and sweeps the timing for all eight banks. Every line in a port's run
is different, so two entries read out together give wrong data or a wrong id.
It fails on hand-made versions of the mutant for every entry from 1 to 4,
in buffer 1 alone and in every buffer, and the directed run grew from 39,814
to 65,517 cycles. The case reaches the fifth entry only through exact timing,
and the bench does not check that it got there, so a later change to the
crossbar or bank timing could lose it. In the sign-off run below mutant 92 is
caught.

Sign-off of the top
-------------------

The whole run on the final database of 4fa95e8 (every check but DRC,
``--only`` with ``--record``, six jobs) was cut off after about two and a half
hours by a restart of the machine, so it recorded nothing. By then these
checks had passed: lock, size, structure, design, placement, bench, coverage,
crossings, equiv, rtl, grid, macros, gatesim, mutants (mutant 92 caught, top
27 of 30 and 17 of 20 control), electrical, parasitics, slack (39 of 39, worst
setup +2.5 ps at the slow corner, hold +4.0 ps at the fast corner), corners,
power and ir (VDD 1.19%, VSS 1.48%). The constraint audit (sdc, constrained,
exceptions, clocks), routing, LVS, levels, goals and record had not ended.
Run 015 makes the next whole run.
