==========================================
Runs 12 and 14: density and the lane width
==========================================

Run 11 left its vertical overflow inside the line buffer region, where the
placer packed the unit into the eastern half at the target density of 0.5
and left the western 200 um of the region empty. Run 12 lowered the target
to 0.42 (commit b08dd56). Run 14 then also ended the region 100 um short of
the macro field instead of 40 um, to widen the lane beside the data rows
(commit 893ff12)::

    run 12: worst slack max -0.126   tns max -0.328
            Total          2214158        964707           43.57%            12 / 17 / 24834
    run 14: worst slack max -0.307   tns max -1.515
            Total          2214268        978403           44.19%            14 / 14 / 23158

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12 (density 0.42)
     - run 14 (and a 100 um lane)
   * - WNS, TNS (ns)
     - -0.27, -2.94
     - -0.13, -0.33
     - -0.31, -1.52
   * - global routing overflow
     - 35,668
     - 24,834
     - 23,158
   * - horizontal, vertical overflow in the report's gcells
     - 10,963, 22,232
     - 6,225, 17,340
     - 3,855, 16,392

The lower density helped both timing and routing and is kept. The wider
lane took 7% off the overflow but lost 0.18 ns of slack, so the region
still ends 40 um from the field. The vertical overflow that remains lies
along the west side of the upper data row, in the lane and over the macro's
western edge, and inside the region at the height of the data rows.
