006 Top placement after the spine rework
========================================

The top was placed twice at full size on the 112 um spine after the station
queues became per row and the DMA paths were re-registered. The slow corner is
timed with ideal clocks, 5% derates and 20 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - placement
     - commit
     - setup WNS (ps)
     - TNS (ns)
     - cells placed
     - worst paths
   * - A
     - dddd071
     - -208
     - -89.5
     - 132,334
     - ``scan_mode`` into the clk_cfg reset bypass (-208), response
       crossbar ``offer_entry`` to ``rsp_data`` (-146), read lane count to the
       DMA read skid (-140)
   * - B
     - bc05c94
     - -148
     - -45.7
     - 132,955
     - response buffer ``pick_arrival`` to ``rsp_data`` (-148 to -107),
       register port read data (-21)

Between A and B the layout's constraint file took ``scan_mode`` out of timing
(a static test pin that both sign-off modes fix by case analysis), the response
buffer decoded its entry select a cycle early and the host arbiter registered
its lane grant. The read lane paths left the worst ten.

In B the crossbar path still misses by 148 ps. Read from the report, it is
about 220 ps of buffer tree from one select register to the 512 data bits of its
buffer, 150 ps of entry select, 190 ps of wire and repeaters from the buffer to
the port register, and 150 ps of the port's pick:

::

  u_response_xbar.g_buffer[7].u_buffer.pick_arrival$_SDFF_PP0_/QN   77.980
  rebuffer20093/Y (BUFx3_ASAP7_75t_R)   fanout 14               300.264
  _143746_/Y (AND4x1_ASAP7_75t_L)                               453.018
  rebuffer19333/Y (BUFx3_ASAP7_75t_R)                           642.400
  u_response_xbar.rsp_data[488]$_DFFE_PP_/D                     801.287
  slack (VIOLATED)                                             -148.005

The next fix replicates the select registers per data slice, so that no copy
drives more than a small load.
