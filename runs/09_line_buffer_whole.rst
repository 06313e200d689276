==================================
Run 09: the line buffer kept whole
==================================

Synthesis now keeps ``l2_line_buffer`` as one module, and the floorplan puts
every cell of it, voters and read ports included, in the west column region
(commit e1ac707, on the RTL of commit ffe713b). Only the unit's ports leave
the region. The copy count script follows the kept copies by their path from
the top, since the entries now sit inside a kept unit::

    floorplan: 28651 line buffer cells in the west column
    worst slack max -0.437
    tns max -2.057
    Total          2213429        902561           40.78%            15 / 18 / 38806

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - cells after synthesis
     - 35,497
     - 36,783
   * - WNS, TNS (ns)
     - -0.92, -18.9
     - -0.44, -2.06
   * - wirelength estimate, HPWL (m)
     - not recorded
     - 4.76
   * - global routing overflow
     - 303,114
     - 38,806

This was the decisive change for routing. The placed WNS is within the
bound of -0.6 ns for the first time, and every failing path is now the S2
way select from a tag macro into the data macros' address, which the
architecture fixes to one cycle. The remaining overflow lies at the west
end of the tag channel, where the entries' control state (``entry_ctrl``)
crosses to the lookup, and inside the line buffer along its east edge.

.. image:: 09_place.png
