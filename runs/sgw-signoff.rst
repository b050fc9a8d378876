Top sign-off, first whole run
=============================

The first ``signoff run signoff/sgw.toml`` ran on the first routed top
(``runs/sgw-route.rst``: detailed route capped at five passes, 7,201 router
violations, no SPEF), with the lane of the third lane sign-off run. It was
started in a separate checkout of the same files, so that the next top run
could go on in the working one. At the time of this record it had not
finished: the groups after routing (drc and the timing setup checks that
follow it) were still running, and ``runs/excerpts/sgw-signoff-1.txt`` holds
the lines that it had printed.

Passed: lock, size, structure, design, placement, grid, bench, macros,
coverage, equiv, rtl, parasitics, gatesim (22 of 22), corners, power,
mutants.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 2328 crossings with no [[crossing]] entry: scan_in[31]
           (asynchronous) to u_lane_7.scan_in[3] (clk), u_apb_regs.access_addr[9] (pclk)
           to u_apb_regs.win_limit[9] (clk), ...
   FAIL  electrical   0 of 13 items passed
           fail slew/func/SS: 470 pins over; worst u_lane_7/scan_mode 2.193 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_rsp_path.u_column_1.rsp_data[291]$_DFF_P_/QN 49.19 fF
   FAIL  slack        35 of 45 items passed
           fail setup/func/SS: -0.27573 ns, u_rsp_path.u_column_1.rsp_data[291] to u_lane_1/rsp_data[291]; 314 endpoints
           fail hold/func/FF: -0.042756 ns, div_sync to u_clocks.phase[1]; 5 endpoints
           fail hold/shift/SS: -0.26722 ns, u_apb_regs.request to u_apb_regs.u_request_sync.first; 217 endpoints
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8073 % (at most 1.5), 36.6 mV at u_tag_array.g_way[9].u_mem.u_regfile
   FAIL  lvs          6 of 7 items passed
           fail shorts: 857 shorts
   FAIL  routing      4 of 43 items passed

Diagnosis and next fixes
------------------------

- Crossings. The APB words are held until their synchronized request or
  acknowledgement is seen, and the chain ports are false paths in the
  functional SDC, so both show as crossings. ``signoff/sgw.toml`` now lists
  them (qualified, synchroniser and other); not run yet.
- Slew. ``scan_mode`` is held by case analysis, so repair leaves its net, which
  reaches all eight lanes, unbuffered. It needs a buffer tree of its own.
- Slack, LVS and routing follow from the unclosed route: no repair on routes
  and no ECO ran on the top, and the router's shorts are the 857 LVS shorts.
  Closing the band's routing at the tag pair comes first.
- IR drop. 5.8% in the band at the tag array: the band grew from 44 to 60 um
  without a stronger grid.
