=======================================
Runs 17 to 22: global routing converges
=======================================

The global routing stage first used the congestion estimate's layer
adjustments (0.45 on met1 and met2, 0.35 on met3, 0.1 on met4) and at most 30
congestion iterations. On run 17's tree it was still in its iterations after
75 minutes, with no figure written, and was stopped. The estimate's overflow
lay mostly on met2, where those adjustments take 45% of the tracks away for
pin access, against the platform's 0.2.

Run 18 used the platform's 0.2 on met1 to met3 and kept 0.1 on met4
(commit 87a04ba). After 30 iterations only met2 still overflowed, by 17
(the met3 and met4 lines of its report had not reached the log when the
run was stopped, 95 minutes in). Run 20 allowed 60 iterations (commit
442b341), and the overflow reached zero at the 44th. Run 22, on the final
floorplan with the write registers by the macros (run 19) and the shared
trunk tree, reached zero at the 30th::

    run 20: Total          3000944       1102578           36.74%             0 /  0 /  0
            [INFO GRT-0018] Total wirelength: 9221532 um
    run 22: Total          3000898        996264           33.20%             0 /  0 /  0
            [INFO GRT-0018] Total wirelength: 8307344 um
            [INFO GRT-0015] Inserted 389 diodes.
            worst slack max -3.850
            worst slack min -0.245
            tns max -468.470

.. list-table::
   :header-rows: 1

   * - run
     - adjustments (met1 to met4)
     - iterations
     - overflow
   * - 17
     - 0.45, 0.45, 0.35, 0.1
     - 30
     - not written after 75 minutes, stopped
   * - 18
     - 0.2, 0.2, 0.2, 0.1
     - 30
     - met2 17, the rest not written
   * - 20
     - 0.2, 0.2, 0.2, 0.1
     - 60
     - 0 (at iteration 44)
   * - 22
     - 0.2, 0.2, 0.2, 0.1
     - 60
     - 0 (at iteration 30)

Run 22 is the first global route of the design without overflow, so the
floorplan is fit for detailed routing. Its timing is not. With the global
routes' parasitics, setup falls from -0.53 ns after the tree to -3.85 ns
and hold from +0.08 ns to -0.245 ns, and 3,095 pins break the flow's
1.0 ns slew target, up to 7.6 ns. The worst path is the error address read
port, a 12:1 mux whose last stage drives 0.61 pF to the error address
registers at a 2.7 ns slew, and the worst slews are long scan hops and the
antenna diodes' nets. The stage had no repair with routed parasitics, so the
next run adds one ahead of the antenna repair, rerouting only the nets that
it changes. Detailed routing was not started, because timing is not close.

Run 23 added that repair to the stage (commit 598b96d): ``repair_design``
and ``repair_timing`` with global routing parasitics, each between
``global_route -start_incremental`` and ``-end_incremental``::

    [INFO RSZ-0034] Found 580 slew violations.
    [INFO RSZ-0038] Inserted 553 buffers in 623 nets.
        final |      53 |     458 |       81 |      5 |    97 |    +0.1% |   -0.754 |     -655.1 |      -14.4 |     69 | err_addr\[8\]_reg/D
    [INFO RSZ-0032] Inserted 199 hold buffers.
    [INFO GRT-0302] Inserted 2060 jumpers for 1550 nets.
    [INFO GRT-0015] Inserted 7436 diodes.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (13, 186) usage=65535 limit=3000

The repair brought setup from -3.85 to -0.75 ns and fixed the hold misses,
but the antenna repair that follows then found far more violations than in
run 22 (7,436 diodes against 389) and its reroute stopped the stage with
GRT-0228, so no database was written and the change is not in the main
line. The next step is to find why the incremental reroute leaves so many
long single-layer wires, before the antenna repair runs again.
