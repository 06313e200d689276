=========================================
Run 05: the RTL after its timing pass
=========================================

The RTL timing pass registered the line buffer's allocation and merge
commands, the slot pick, the outvoted-word reduction and the first W beat
(commit d1c7392). Before placement the worst path had +1.35 ns, the S2 tag
vote into the data macros' address. Placed with the taller line buffer region
of run 04 and the density back at 0.5::

    worst slack max -1.860
    tns max -2313.114
    Startpoint: u_line_buffer.g_entry[8].g_copy[0].u_copy/mask_q[4]_reg
    Endpoint:   u_line_buffer.g_entry[9].g_copy[0].u_copy/ctrl_q[19]_reg
    Total  58.96%  346466
    Total wirelength: 10800080 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - cells after synthesis
     - 36,190
     - 35,640
   * - WNS, TNS (ns)
     - -3.62, -736
     - -1.86, -2,313
   * - wirelength (m)
     - 8.77
     - 10.80
   * - global routing overflow
     - 168,966
     - 346,466

The worst setup miss fell from -3.62 to -1.86 ns, but TNS rose because 388
entry control enables and 3 clock-gate enables now miss by up to 1.86 ns. On
the worst path entry 8's mask decides that its failed fill frees in this
cycle, and that decision passes a 12-way partner mux into the enable of entry
9's three copies (36 flops). The fix is to register the partner's freed state
and a mask-empty flag per entry, so that no entry's enable depends on another
entry's voted state in the same cycle.

Runs 04 and 05 both had the taller region and both had wires a fifth longer
than run 03, so the region goes back to the top of the data rows (run 06).
Every slew lies under the specification's 1.5 ns, and 266 pins lie between the
flow's 1.0 ns repair target and 1.19 ns.

.. image:: 05_place.png
