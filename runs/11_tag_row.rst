===========================
Run 11: the tag row centred
===========================

The tag row now stands centred over the data rows (commit ecc677b). Its
compare lies over the middle of the six data address pins that it drives,
and a strip about 300 um wide opens west of it, above the upper data row, for
the traffic between the ports, the line buffer and the channels::

    worst slack max -0.267
    tns max -2.942
    Total          2214301        945234           42.69%            15 / 24 / 35668

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - WNS, TNS (ns)
     - -0.19, -0.71
     - -0.27, -2.94
   * - global routing overflow
     - 54,083
     - 35,668
   * - horizontal, vertical overflow in the report's gcells
     - 17,583, 22,331
     - 10,963, 22,232

The horizontal overflow at the tag row's west end is gone. The vertical
overflow that remains lies inside the line buffer region between the data
rows' heights (y 750 to 1,150 um), where the placer packs the unit into the
eastern half of the region at the target density of 0.5. The worst paths are
still the S2 way select (-0.27 ns, tag copy 1 to data copy 1), now a little
longer because the tag macros moved east.

.. image:: 11_place.png
