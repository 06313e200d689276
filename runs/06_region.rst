===========================================
Run 06: the shorter region on the new RTL
===========================================

Runs 04 and 05 both had the taller line buffer region and wires a fifth
longer than run 03, so this run put the region back at the top of the data
rows, on the RTL of run 05 (commit d1c7392) with the density at 0.5. Placement
finished, but worse than run 05, and the congestion estimate stopped the
stage::

    Design area 3024106 um^2 49% utilization.
    worst slack max -2.187
    tns max -2405.187
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (220, 4) usage=65535 limit=2200

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (region to the tag row)
     - run 06 (region to the data rows)
   * - WNS, TNS (ns)
     - -1.86, -2,313
     - -2.19, -2,405
   * - global routing overflow
     - 346,466
     - stopped by GRT-0229

On the later RTL the longer wires of the taller region cost less than the
crowding of the shorter one, so the region goes back up the west column. The
edge usage of 65535 is the router's counter at its end, reached in a gcell
that the crowding filled; no overflow figure exists for this run. No layout
picture was written.
