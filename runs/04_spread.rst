=====================================================
Run 04: a lower placement density and a taller region
=====================================================

Run 03 overflowed along the top and east edges of the line buffer region, so
this run set the global placement density from 0.5 to 0.35 and let the region
run up the whole west column to the top of the tag row. Both changes aimed at
local crowding. The result was worse::

    worst slack max -4.712
    tns max -949.090
    met1   69.55%  108340
    met2   59.82%   63086
    met3   60.22%   48595
    met4   39.57%   30177
    Total  58.11%  250198
    Total wirelength: 10367836 um        (run 03: 8765891 um)

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - density, region top
     - 0.5, data rows
     - 0.35, tag row
   * - WNS, TNS (ns)
     - -3.62, -736
     - -4.71, -949
   * - wirelength (m)
     - 8.77
     - 10.37
   * - global routing overflow
     - 168,966
     - 250,198

Spreading made the wires 18% longer. The overflow moved east with the cells,
into the channels between the macro rows and their mouths (x = 750 to
1750 um), so the demand is in the long nets between the line buffer and the
macros, not in crowded bins. The density goes back to 0.5. The taller region
stays until a run tests it alone. The next step is the data flow itself: the
line buffer's voted data (12 entries of 128 bits) feeds the forwarding mux and
the macro write registers, and those buses have to reach the channels through
a mouth of about 470 usable horizontal tracks.

.. image:: 04_place.png
