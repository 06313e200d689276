==================================================
Run 07: registered freed state and mask-empty flag
==================================================

Run 05's worst paths ran from one line buffer entry's voted mask, through a
12-way partner mux, into the enables of another entry's three copies. The RTL
now registers each entry's freed state and a mask-empty flag, each in three
kept copies behind a voter, and the AR and AW picks reach the entries as
one-hot selects (commit af89e8c). The region runs up the west column again
(run 06) and the density is 0.5. This run used eight threads, the earlier
ones four::

    worst slack max -1.730
    tns max -1082.080
    Startpoint: u_line_buffer.g_entry[1].g_copy[2].u_copy/ctrl_q[48]_reg
    Endpoint:   axi_awaddr[21]_reg
    Total  61.34%  379164
    Total wirelength: 11201494 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - cells after synthesis
     - 35,640
     - 36,030
   * - WNS, TNS (ns)
     - -1.86, -2,313
     - -1.73, -1,082
   * - wirelength (m)
     - 10.80
     - 11.20
   * - global routing overflow
     - 346,466
     - 379,164
   * - worst slew after repair (ns)
     - 1.19
     - 1.39

The entry enables left the top of the report. The worst paths now run from an
entry's voted control state through the AW and AR picks into the AXI address
registers (-1.73 and -1.41 ns), and from entry 3's valid bit into entry 0's
control (-1.31 ns). Registering the AW and AR issue would delay each AXI
request by a cycle. The bound for this stage, -0.6 ns, is still missed by
1.13 ns.

The overflow keeps rising with the wirelength, and met1 is the fullest layer
at 74%. Global routing is not yet fit for detailed routing. Every slew lies
under the specification's 1.5 ns.

.. image:: 07_place.png
