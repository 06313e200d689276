=====================================================================
Run 69's sign-off, and the runs on its layout
=====================================================================

Run 69 (commit 3be5601 from a clean checkout, 5f00516 from detailed routing
on, 8 threads, `68_fresh_antennas.rst <68_fresh_antennas.rst>`_) is the
first layout whose detailed routing followed a fresh global route of the
repaired netlist. This record gives its whole ``make signoff`` and the runs
made on it.

The sign-off of run 69
======================

``make signoff`` ran at commit e782fc4 in run 69's checkout (6 threads,
with ``SIGNOFF_ARGS=--record``), reading run 69's final database, GDS and
hand-off views as they were built, without rebuilding them::

    SIGNOFF OPEN catmint_l2 (not signed off): 24 passed; open: antenna,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

lock and record are not applicable here only because the checkout lay
outside the project's folder; the locked limits are the ones that CI
compares. The make target's own sub-makes do not take make's ``-o``, so its
``scan-sim`` step found the tree stage's stamp out of date (the stamp
counts the thread count, and run 69 used 8) and began to rebuild the tree.
It was stopped before it wrote a database, and ``scan-sim``, ``xcheck``,
``check-floorplan`` and ``check-copies`` then ran one by one on run 69's
own databases, each with ``-o`` on them. All four pass.

.. list-table::
   :header-rows: 1

   * - figure (signoff, ss unless named)
     - run 62
     - run 69
   * - setup
     - -3.086 ns, 126 endpoints, -78.9 ns
     - -0.530 ns, 48 of 28,806 endpoints, -7.459 ns
   * - hold, worst corner
     - +0.044 ns
     - +0.015 ns at ff
   * - pins over the 1.5 ns slew limit
     - 949 at ss, 253 at tt, 85 at ff
     - 311 at ss, 23 at tt
   * - pins over their capacitance limit
     - 22 at ss
     - 15 at ss, 6 at tt, 1 at ff
   * - antenna nets
     - 7
     - 28
   * - clock pins over 150 ps at tt
     - 3 (296 ps)
     - 3 (299.8 ps)
   * - wire (routing check)
     - 7.82 m
     - 7.69 m
   * - cell area
     - 0.72 mm\ :sup:`2`
     - 0.78 mm\ :sup:`2`
   * - power at tt (estimate)
     - 169 mW
     - 168 mW
   * - IR drop, VDD and VSS (estimate)
     - 0.73% and 0.71%
     - 0.74% and 0.74%

``check-clocks`` on the same layout, with signoff's SPEF for each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
     - macro pin skew (ns)
   * - ss_100C_1v60
     - 2.635
     - 3.820
     - 1.003
     - 0.623
   * - tt_025C_1v80
     - 1.503
     - 2.118
     - 0.514
     - 0.335
   * - ff_n40C_1v95
     - 1.001
     - 1.372
     - 0.306
     - 0.189

The latest sink at ss is
``u_line_buffer/g_entry[7].g_copy[0].u_copy/data_q[94]_reg``, and the line
buffer's 7,240 sinks alone spread over 0.957 ns (2.681 to 3.820 ns). A probe
of run 69's tree-stage database placed each entry copy's 194 registers: they
cover the whole column, about 800 by 1,800 um, with the control bits in its
east third (x 600 to 830 um) and the low and high 32-bit halves of each beat
west of them. So each gate's tree needs four levels of buf_16 (0.40, 0.57,
0.39 and 0.31 ns on the worst path into ``err_addr[16]_reg``) after a gate
that the trunk already reaches at 1.79 ns.

Worst setup paths at ss, by endpoint class:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
     - start
   * - ``err_addr[*]_reg/D`` (miss controller)
     - 14
     - -0.530
     - ``u_line_buffer/g_entry[5].g_copy[0].u_copy/valid_q_reg``
   * - ``resp_data[53]_reg/D``
     - 1
     - -0.427
     - ``u_line_buffer/g_entry[4].g_copy[2].u_copy/ctrl_q[47]_reg``
   * - every data macro's ``addr0[1]`` (review finding C1)
     - 6
     - -0.084 to -0.343
     - ``u_tag.u_copy0/dout1[19]`` (falling edge, half a cycle)
   * - the entry copies' clock gate enables (``u_gate.u_cell/GATE``)
     - 14
     - -0.323
     - ``u_line_buffer/g_entry[5].g_copy[0].u_copy/valid_q_reg``
   * - ``u_port3.request_ready_reg/D``
     - 1
     - -0.290
     - ``ahb3_haddr[29]``
   * - ``u_line_buffer/g_write_copy[*].u_write/q[*]_reg/D``
     - 1
     - -0.243
     - ``sweep_active_reg``
   * - ``u_miss_ctrl.g_w_copy[*].u_wdata/q[*]_reg/D``
     - 6
     - -0.235
     - ``axi_awid[0]_reg``
   * - six others
     - 6
     - -0.008 to -0.091
     - tag reads, ``s3_slot``, ``ahb2_haddr[8]``

On the worst path the line buffer's gated clock reaches the launch register
at 3.465 ns and the capture register at 3.057 ns, so 0.41 ns of the 0.53 ns
is clock skew (0.37 ns after the reconvergence credit); the data path is 10.5 ns of cells and wire from the
entry's voter through the 11-way entry select (``mux4_2``, 1.19 ns) and a
``buf_16`` and ``clkbuf_16`` fanout to the register. The C1 class launches
from the tag macro's clock pin at 3.13 ns after the falling edge and
captures at the data macro's at 2.53 ns after the rising one.

The 28 antenna nets are mostly long met3 nets into the response and error
registers (``resp_data[62]`` at ratio 1085 against 400) and met2 nets into
the ports' write data (``net23772``, 439). They are left after the three
diode rounds because the diodes of the routing stage's repair were placed
for a route that detailed routing does not follow.
