====================================
Run 01: first placement of the RTL
====================================

The first full-size RTL went through synthesis, floorplan, power grid and
placement with the flow's first settings (ABC's delay map with its own
buffering). Setup missed by 4.76 ns at ss_100C_1v60::

    Startpoint: u_line_buffer.g_entry[8].g_copy[1].u_copy/ctrl_q[47]_reg
    Endpoint: u_line_buffer.g_entry[8].g_copy[1].u_copy/data_q[101]_reg
    ... 40 cells, a ripple of ten nand2 across the entries, then
    ... a fan-out of 29 through three buf_12 into every entry's data enable
    16.112   data arrival time
    -4.763   slack (VIOLATED)

The line buffer decided, in one cycle, which entry a lookup merges into and
drove that decision straight into the enables of all 36 entry copies. We now
register the merge and allocation commands before they fan out, and the
priority chains across entries are trees. The same run showed the raw reset
bounded at 6 ns through the scan bypass to every flop (-3.58 ns in the flow's
view, a path that sign-off never times in func mode), so the flow's bound for
it became one clk period.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
   * - cells after synthesis
     - 63,918
   * - WNS, TNS
     - -4.76 ns, -43,949 ns
   * - utilization after placement
     - 48%

Congestion was not recorded in this run.
