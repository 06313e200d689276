==========================================
Run 03: placement with the &nf netlist
==========================================

With the ``&nf`` mapping the netlist has 36,190 cells at ``LB_ENTRIES`` = 12.
Placement at a target density of 0.5 gave::

    Design area 2952400 um^2 48% utilization.
    worst slack max -3.623
    tns max -735.871
    met1   53.42%   47562
    met2   52.88%   66043
    met3   49.82%   30375
    met4   36.83%   24986
    Total  48.79%  168966

The worst paths all run from a line buffer entry's mask register to the
slot descriptor ``lb_slot`` that the line buffer offers the arbiter, the path
that the mapping change had moved up (run 02). The overflow sits along the
top and east edges of the line buffer region, where the entries' voter buses
meet the mouths of the two macro channels. Of the overflow that the
congestion report places, 90% lies west of x = 1250 um and below
y = 1250 um. The region stopped at the top of the data rows, which packed the
14,040 entry cells into 0.8 mm\ :sup:`2`.

The next run spreads placement to a density of 0.35 and lets the region run
up the whole west column to the top of the tag row. The slot selection is
being pipelined in the RTL.

The RTL of this run was commit 6b4fbc7 with edits of the RTL timing pass that
were not yet committed, so its netlist cannot be rebuilt exactly.

.. image:: 03_place.png
