==============================================
Run 10: the S2 line compare in the line buffer
==============================================

The lookup compared the S2 line with every entry's line, so 12 x 28 line
bits crossed from the line buffer to the tag channel. The compare now sits in
the line buffer, and only the set and line match vectors (one bit an entry)
go to the lookup (commit 8feb06c, on the RTL of commit 4ebf26c, whose way-1
compare is built from kit cells)::

    worst slack max -0.193
    tns max -0.709
    Total          2215187        939304           42.40%            17 / 22 / 54083

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - cells after synthesis
     - 36,783
     - 37,053
   * - WNS, TNS (ns)
     - -0.44, -2.06
     - -0.19, -0.71
   * - global routing overflow
     - 38,806
     - 54,083

Timing improved, but the overflow rose and gathered at the west end of the
tag row (about x 900 to 1,050 um, y 1,250 to 1,500 um). With the tag row flush
with the field's west edge, every net between the AHB ports in the north
strip, the line buffer and the two channels had to pass through the 40 um
between the region and the tag macro copy 0. The next run moves the tag row.
