==============================================
Run 08: line buffer read ports, wider channels
==============================================

Runs 05 to 07 had the line buffer's voted lines (``entry_data`` and
``entry_mask``, 1,728 bits) leave the unit twice, once for the lookup's
forwarding and once for the AXI write data. The RTL now reads the entries
through two read ports inside ``l2_line_buffer`` and registers the AR and AW
picks for a cycle (commit 3744bcc). The floorplan widened the data channel
from 200 to 300 um and the tag channel from 150 to 250 um (commit 2ccd520)::

    worst slack max -0.924
    tns max -18.878
    Total          2205410       1200825           54.45%            38 / 31 / 303114

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - cells after synthesis
     - 36,030
     - 35,497
   * - WNS, TNS (ns)
     - -1.73, -1,082
     - -0.92, -18.9
   * - global routing overflow
     - 379,164
     - 303,114

The registered picks took the AXI address paths out of the report, and the
worst path became the slot select into the write registers. The overflow
hardly moved. The congestion report lists the nets of the entries' voters
(``u_vote_data.a``, ``.b`` and ``.c``) in gcells over the copy 0 macros, and
each entry copy's 405 cells spread over the whole west column. Only the entry
copies were held in the region, so the placer drew the flattened voters and
read ports towards their loads in the channels, and three wires a bit made
the trip instead of one. The next run keeps the line buffer whole.
