=========================================
Run 19: the write registers by the macros
=========================================

The review of the later changes (finding C2 of the design review) showed
that holding all of ``l2_line_buffer`` in the west column put the three
write registers west of the data channel's mouth, so their 192 outputs and
24 mask bits crossed it instead of one voted beat. The floorplan now leaves
``g_write_copy`` out of the line buffer group (commit 9c56170, on the final
RTL of run 16)::

    worst slack max -0.229
    tns max -1.290
    Total          2238203        959744           42.88%            14 / 17 / 22956

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 19
   * - WNS, TNS (ns)
     - -0.257, -2.08
     - -0.229, -1.29
   * - global routing overflow (estimate, three iterations)
     - 34,323
     - 22,956

Both figures improved, so the change is kept. The worst paths are still the
S2 way select and the tag compare into S3 (finding C1, whose fix is not yet
made).
