=====================================
Run 24: the first pass through routing
=====================================

Run 24 takes run 22's tree (commit fbe6ad6, run 19's placement) through
global routing, antenna repair, detailed routing, fill, GDS, the hand-off
views and a whole ``make signoff``. It runs on commit 5bdb0a0 with 8
threads, reusing run 22's stages up to the tree, whose stamps match.

Global routing
==============

Run 23 had shown that a repair with routed parasitics reaches about
-0.75 ns, but that antenna repair on the incrementally rerouted design
stops the router with GRT-0228. The stage is now split in two sessions.
The first routes, repairs slew, capacitance, setup and hold with the
global routes' parasitics and reroutes only the nets that the repairs
touch (``5_2_1_grt_repair.odb``). The second routes that database afresh
and repairs antennas (``5_2_grt.odb``), and detailed routing reads its
overflow from the second session's log.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, TNS (ns)
     - hold (ns)
     - overflow
     - notes
   * - run 22, no repair after routing
     - -3.85, -468
     - -0.245
     - 0
     - 3,095 slew and capacitance violations
   * - run 24, after the repair (first session)
     - -0.699, -13.3
     - +0.080
     - 0 before the repair
     - 553 buffers for slew, 96 for setup, 199 for hold
   * - run 24, after the fresh route and antenna repair
     - -4.275, -557
     - -0.551
     - 0
     - 12,438 diodes and 2,548 jumpers, 3,801 electrical violations

The repair holds only on the routes that it saw. On the fresh route a
buffer that the first session had placed for the APB register decode
drives 1.12 pF at a 4.3 ns slew (``place16829``, from
``u_apb_regs.request[16]``), and the worst path grows from -0.70 to
-4.28 ns. Every repair must therefore come after the last route that
detailed routing follows.

Detailed routing
================

Detailed routing with the tool's 64 passes was stopped in its third pass,
because it did not converge::

    0th pass   97,759 violations   19 min   met1 shorts 47,218, met2 shorts 18,298
    1st pass   69,643 violations   20 min   met1 shorts 40,825, met2 shorts 11,891
    2nd pass   stopped after 40 min

The shorts sit on met1 and met2, where the global router saw 34% and 37%
usage with the platform's 0.2 adjustment and no overflow. Pin access on
met1 needs far more room than that model reserves. To finish the first
pass within the session, the stage was run again with its first two passes
alone and no antenna rounds (``DRT_END_ITERATION=1 DRT_ANTENNA_ROUNDS=0``,
which the stage's stamp now holds), so the routed database carries the
1st pass's 69,643 violations, and the sign-off run below judges that
layout.

Two trials on the side
======================

Run 26 repaired a second time in the antenna session, on the fresh route
after the diodes, and stopped with GRT-0116 when the incremental route
that followed the repair kept some overflow. Run 27 took run 25's tree
(commit c11298c, 4 threads) into global routing and stopped the same way
after its timing repair (WNS -0.837 ns before the reroute). The
incremental routes after a repair now keep their overflow
(``-allow_congestion``), since the fresh route after them is the one that
detailed routing follows.

Not run
=======

No detailed routing has converged, so DRC, LVS, antennas and timing
below rest on a layout with the 1st pass's violations. The tree of run 25
has not been routed in detail.
