=================
Catmint-L2 runs
=================

One row per flow run that decided something. WNS and TNS are setup figures at
ss_100C_1v60 with estimated parasitics and ideal clocks, as the placement
report gives them, so they are estimates until the tree and extraction exist.
From run 17 on, WNS, TNS and hold are read after the clock tree with
propagated clocks, and from run 22 on also after global routing, with its
parasitics. Run 24 is the first with detailed routing, and its WNS, TNS and
hold are signoff's, worst over the corners with extracted parasitics. From run 30 on, the overflow at placement is the estimate's under the capacity model of the global routes (0.6, 0.45, 0.2 and 0.15 on met1 to met4), with three congestion iterations. Cell area counts standard cells at the last stage reached,
taps and diodes included. Runs 15 and 21 were copies of other runs stopped
for newer scripts and are not listed.
Runs 44 to 47 used eight threads from synthesis on (run 44 up to placement; run 47's global routing probe and its placement trials four), and runs 48 to 51 eight from the floorplan on (run 48's global routing probe four, its detailed routing probe three). Runs 52 to 54 used eight threads from the tree on, with run 51's placement (run 53's detailed routing probe eight), and runs 55 to 58 eight with run 53's placement and tree (their reserve probes three). Runs 59 and 60 used eight threads from the floorplan on, and run 61 six from the tree on with run 60's placement (the probes of their record four and six). Run 62 used eight threads from synthesis on, and runs 63 to 67 six from the routing stage on with run 62's tree (runs 64 to 66 built the same tree again at six threads, with the same figures, and run 67 took run 65's routing stage; the probes of their record two). Runs 68, 69 and 72 used eight threads (run 69 from synthesis on, runs 68 and 72 from detailed routing on with run 67's and run 69's routing stage; run 69's whole ``make signoff`` six), run 70 four and run 71 six; runs 73 and 77 eight from detailed routing on with run 69's routing stage, run 74 four, run 75 three, run 76 four, run 78 eight and run 79 eight from synthesis on; the probes of their record one and two. Runs 01 to 06, 08 to 13, 16, 19, 25, 27, 28, 30 to 36, 38 and 41 to 43 used four threads, run 40 four, runs 37 and 39 four up to placement and eight from the tree on (run 37's routing probe six and twelve), runs 07, 17, 18,
20, 22 to 24 eight, and runs 14 and 26 three. Runs 08 to 12, 14, 18 to 20, 23, 26 and 28 are
trials on commits of their own, which the main line took up afterwards (all
but the lane of run 14 and the repairs of runs 23, 26 and 28), and whose commits the main line's history keeps.
Runs 30 to 36, 38 and 41 to 43 ran on uncommitted variants of the commit named in their row, each
described in its record, and run 40 on the flight ECO's branch.
Runs 08 to 12 and 14 had 12 entries and no scan, runs 13 on have 11
entries and full scan.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm\ :sup:`2`)
     - record
   * - 01
     - 1dcd430
     - detailed placement
     - 63,918
     - -4.76
     - -43,949
     - not reached
     - not recorded
     - not reached
     - 0.76
     - `01_first_placement.rst <01_first_placement.rst>`_
   * - 02
     - ad574bf
     - detailed placement
     - 63,489
     - -3.50
     - -17,999
     - not reached
     - 254,477
     - not reached
     - 0.76
     - `02_mapping.rst <02_mapping.rst>`_
   * - 03
     - 6b4fbc7
     - detailed placement
     - 36,190
     - -3.62
     - -736
     - not reached
     - 168,966
     - not reached
     - 0.67
     - `03_density.rst <03_density.rst>`_
   * - 04
     - 6e9d5a8
     - detailed placement
     - 36,190
     - -4.71
     - -949
     - not reached
     - 250,198
     - not reached
     - 0.70
     - `04_spread.rst <04_spread.rst>`_
   * - 05
     - d1c7392
     - detailed placement
     - 35,640
     - -1.86
     - -2,313
     - not reached
     - 346,466
     - not reached
     - 0.70
     - `05_rtl_timing.rst <05_rtl_timing.rst>`_
   * - 06
     - e66c310
     - detailed placement; the congestion estimate stopped (GRT-0229)
     - 35,640
     - -2.19
     - -2,405
     - not reached
     - not measured
     - not reached
     - 0.74
     - `06_region.rst <06_region.rst>`_
   * - 07
     - af89e8c
     - detailed placement
     - 36,030
     - -1.73
     - -1,082
     - not reached
     - 379,164
     - not reached
     - 0.71
     - `07_entry_flags.rst <07_entry_flags.rst>`_
   * - 08
     - 2ccd520
     - detailed placement
     - 35,497
     - -0.92
     - -18.9
     - not reached
     - 303,114
     - not reached
     - 0.69
     - `08_read_ports.rst <08_read_ports.rst>`_
   * - 09
     - e1ac707
     - detailed placement
     - 36,783
     - -0.44
     - -2.06
     - not reached
     - 38,806
     - not reached
     - 0.66
     - `09_line_buffer_whole.rst <09_line_buffer_whole.rst>`_
   * - 10
     - 8feb06c
     - detailed placement
     - 37,053
     - -0.19
     - -0.71
     - not reached
     - 54,083
     - not reached
     - 0.67
     - `10_compare.rst <10_compare.rst>`_
   * - 11
     - ecc677b
     - detailed placement
     - 37,053
     - -0.27
     - -2.94
     - not reached
     - 35,668
     - not reached
     - 0.66
     - `11_tag_row.rst <11_tag_row.rst>`_
   * - 12
     - b08dd56
     - detailed placement
     - 37,053
     - -0.13
     - -0.33
     - not reached
     - 24,834
     - not reached
     - 0.67
     - `12_density.rst <12_density.rst>`_
   * - 13
     - 07bf9e0
     - detailed placement, with scan
     - 33,488
     - -0.29
     - -0.45
     - not reached
     - 26,457
     - not reached
     - 0.69
     - `13_integrated.rst <13_integrated.rst>`_
   * - 14
     - 893ff12
     - detailed placement
     - 37,053
     - -0.31
     - -1.52
     - not reached
     - 23,158
     - not reached
     - 0.67
     - `12_density.rst <12_density.rst>`_
   * - 16
     - f91f392
     - detailed placement, with scan
     - 33,506
     - -0.26
     - -2.08
     - not reached
     - 34,323 (estimate)
     - not reached
     - 0.69
     - `16_tree.rst <16_tree.rst>`_
   * - 17
     - 9ae9f9e
     - clock tree; global routing stopped after 75 minutes
     - 33,506
     - -0.19
     - -0.86
     - +0.080
     - not written
     - not reached
     - 0.74
     - `16_tree.rst <16_tree.rst>`_
   * - 18
     - 87a04ba
     - global routing, 30 iterations; stopped
     - 33,506
     - not written
     - not written
     - not written
     - met2 17, rest not written
     - not reached
     - 0.74
     - `20_global_route.rst <20_global_route.rst>`_
   * - 19
     - 9c56170
     - detailed placement, with scan
     - 33,506
     - -0.23
     - -1.29
     - not reached
     - 22,956 (estimate)
     - not reached
     - 0.69
     - `19_write_registers.rst <19_write_registers.rst>`_
   * - 20
     - 442b341
     - global routing, 60 iterations; stopped in antenna repair
     - 33,506
     - not written
     - not written
     - not written
     - 0
     - not reached
     - 0.74
     - `20_global_route.rst <20_global_route.rst>`_
   * - 22
     - fbe6ad6
     - global routing and antenna repair
     - 33,506
     - -3.85 (-0.53 after the tree)
     - -468 (-1.83 after the tree)
     - -0.245 (+0.080 after the tree)
     - 0
     - not reached
     - 0.77
     - `22_shared_trunk.rst <22_shared_trunk.rst>`_
   * - 23
     - 598b96d
     - global routing with repair; stopped by GRT-0228 in antenna repair
     - 33,506
     - -0.75 (after repair, before antennas)
     - not written
     - repaired (199 hold buffers)
     - 0 before the repair
     - not reached
     - not written
     - `20_global_route.rst <20_global_route.rst>`_
   * - 24
     - 5bdb0a0
     - ``make signoff`` (detailed routing capped at two passes)
     - 33,497
     - -6.57 (-0.70 after the first repair)
     - -2,378 (-13.3 after the first repair)
     - -1.21 (+0.080 after the first repair)
     - 0
     - 69,643 (router), 12,432 (deck)
     - 0.72
     - `24_first_routing.rst <24_first_routing.rst>`_
   * - 25
     - 9c362fe
     - clock tree
     - 33,506
     - -0.175
     - -0.592
     - +0.081
     - not reached
     - not reached
     - not written
     - `25_tree_depth.rst <25_tree_depth.rst>`_
   * - 26
     - 71efceb
     - global routing, repair after antennas; stopped by GRT-0116, then with overflow kept
     - 33,506
     - -1.60
     - -80.5
     - +0.043
     - kept after the last incremental route
     - not reached
     - not written
     - `24_first_routing.rst <24_first_routing.rst>`_
   * - 27
     - cf68b29
     - global routing and antenna repair, run 25's tree
     - 33,506
     - -1.88 (-1.27 after the first repair)
     - -67.5
     - -0.192 (+0.080 after the first repair)
     - 0
     - not reached
     - not written
     - `24_first_routing.rst <24_first_routing.rst>`_
   * - 28
     - 71efceb on run 27's first session
     - global routing, repair after antennas, run 25's tree
     - 33,506
     - -2.67
     - -49.5
     - +0.004
     - kept after the last incremental route
     - not reached
     - not written
     - `24_first_routing.rst <24_first_routing.rst>`_
   * - 30
     - bca378d
     - detailed placement and estimate; region to the north edge, padding, 500 um wires
     - 33,506
     - -1.18
     - -29.6
     - not reached
     - 59,272 (estimate)
     - not reached
     - 0.779
     - `30_routability.rst <30_routability.rst>`_
   * - 31
     - bca378d
     - global placement (GPL-0307), then legalisation (DPL-0036)
     - 33,506
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `30_routability.rst <30_routability.rst>`_
   * - 32
     - bca378d
     - global placement (GPL-0307), then detailed placement and estimate without a region
     - 33,506
     - -1.52
     - -51.3
     - not reached
     - 67,892 (estimate)
     - not reached
     - 0.752
     - `30_routability.rst <30_routability.rst>`_
   * - 33
     - bca378d
     - global placement stopped, then detailed placement and estimate with the data flops as an array
     - 33,506
     - -1.01
     - -24.9
     - not reached
     - 110,692 (estimate)
     - not reached
     - 0.797
     - `30_routability.rst <30_routability.rst>`_
   * - 34
     - bca378d with run 30's region
     - detailed placement and estimate; region to the north edge, 500 um wires
     - 33,506
     - -1.26
     - -28.9
     - not reached
     - 57,822 (estimate)
     - not reached
     - 0.779
     - `30_routability.rst <30_routability.rst>`_
   * - 35
     - as run 34, density 0.36
     - estimate stopped (GRT-0229)
     - 33,506
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `30_routability.rst <30_routability.rst>`_
   * - 36
     - as run 34, density 0.32
     - detailed placement and estimate
     - 33,506
     - -1.14
     - -26.1
     - not reached
     - 30,985 (estimate)
     - not reached
     - 0.795
     - `30_routability.rst <30_routability.rst>`_
   * - 37
     - 4df0ad6
     - detailed placement and estimate (4 threads); tree (8 threads); global routing stopped at the end of the session, still in its congestion iterations; routing probe on the placed database
     - 33,506
     - -0.572 placed; +0.001 after the tree
     - -9.58 placed; 0.000 after the tree
     - +0.080 after the tree
     - 23,037 (estimate)
     - probe: 72,199, 38,914, 35,527, 21,527 and 18,520 router violations after passes 0 to 4
     - 0.702
     - `30_routability.rst <30_routability.rst>`_
   * - 38
     - as run 37, density 0.29
     - detailed placement and estimate
     - 33,506
     - -0.768
     - -7.76
     - not reached
     - 24,323 (estimate)
     - not reached
     - 0.702
     - `30_routability.rst <30_routability.rst>`_
   * - 39
     - a30498f
     - run 37 again on main's scripts (placement identical, HPWL and estimate equal); tree (8 threads); global routing stopped at the end of the session
     - 33,506
     - -0.572 placed
     - -9.58 placed
     - not reached
     - 23,037 (estimate)
     - not reached
     - 0.702
     - `30_routability.rst <30_routability.rst>`_

   * - 40
     - dcd9093 and b6bc0b2 on run 24's final.odb
     - flight ECO trial to its incremental global route; detailed routing stopped
     - 33,497
     - -5.18 (signoff on the trial output, changed nets unrouted)
     - -672.7
     - -0.87 (met at repair)
     - congestion (GRT-0115)
     - not reached
     - 0.73
     - `40_flight_eco_trial.rst <40_flight_eco_trial.rst>`_
   * - 41
     - as run 37, second region box over the north strip
     - global placement (GPL-0307)
     - 33,506
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `30_routability.rst <30_routability.rst>`_
   * - 42
     - as run 37 without a region
     - detailed placement and estimate
     - 33,506
     - -0.591
     - -10.7
     - not reached
     - 50,867 (estimate)
     - not reached
     - 0.690
     - `30_routability.rst <30_routability.rst>`_
   * - 43
     - as run 37, bits 0 to 31 in the west column and 32 to 63 in the north strip
     - global placement (GPL-0307)
     - 33,506
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `30_routability.rst <30_routability.rst>`_
   * - 44
     - 32e1896's parent, a 120 um cell-free corridor west of ``u_copy0_hi``
     - placement estimate
     - 33,506
     - -1.130
     - not recorded
     - not reached
     - 37,607 (tile reserve)
     - not reached
     - not recorded
     - `44_reserve.rst <44_reserve.rst>`_
   * - 45
     - 32e1896
     - global routing, lost with the machine
     - not recorded
     - -0.208 (tree)
     - not recorded
     - +0.080 (tree)
     - 6,559 (estimate, flat reserve)
     - not reached
     - not recorded
     - `44_reserve.rst <44_reserve.rst>`_
   * - 46
     - d7820cf
     - global routing and repair, stopped
     - not recorded
     - -0.252 (tree), -8.552 (first route)
     - -2,890 (first route)
     - +0.080 (tree), -1.007 (first route)
     - 1,424 after 60 iterations
     - not reached
     - 3.02 (design area)
     - `44_reserve.rst <44_reserve.rst>`_
   * - 47
     - d821a21
     - tree; global routing and detailed routing as probes outside the flow
     - 33,506
     - -0.658 (placement), -0.252 (tree), -8.552 (60-iteration route)
     - -2,890 (route)
     - +0.080 (tree), -1.007 (route)
     - 6,559 (estimate), 1,424 after 60 iterations
     - probe: 2 after the router's own passes (one net across a macro)
     - 2.98 (design area, placement)
     - `47_structure.rst <47_structure.rst>`_
   * - 48
     - 9b0425d
     - tree; global route and its repair, repair stopped
     - 33,506
     - -0.375 (placement), -0.659 (tree), -4.972 (60-iteration route)
     - -1,526 (route)
     - +0.080 (tree), -0.382 (route)
     - 5,215 (estimate), 764 after 60 iterations (222 on report edges)
     - probe: 0 after 15 of the router's passes (no timing repair)
     - 3.02 (design area, tree)
     - `48_mirror_straps.rst <48_mirror_straps.rst>`_
   * - 49
     - 4c60743
     - tree; global route, repair stopped
     - 33,506
     - -0.375 (placement), -0.659 (tree), -7.001 (60-iteration route)
     - -1,466 (route)
     - +0.080 (tree), -0.352 (route)
     - 4,411 (estimate), 66 on report edges after 60 iterations
     - not reached
     - 3.02 (design area, tree)
     - `48_mirror_straps.rst <48_mirror_straps.rst>`_
   * - 50
     - fd35f66
     - tree; global route, repair stopped
     - 33,506
     - -0.375 (placement), -0.659 (tree), -6.455 (60-iteration route)
     - -1,382 (route)
     - +0.080 (tree), -0.303 (route)
     - 4,147 (estimate), 33 on report edges after 60 iterations
     - not reached
     - 3.02 (design area, tree)
     - `48_mirror_straps.rst <48_mirror_straps.rst>`_
   * - 51
     - cdbfdbd
     - global route; stopped in the antenna repair (EST-0104)
     - 33,506
     - -0.398 (placement), -0.316 (tree), -2.799 (route)
     - -841 (route)
     - +0.081 (tree), -0.462 (route)
     - 4,348 (estimate), 0 at the fresh route
     - not reached
     - 3.03 (design area, tree)
     - `48_mirror_straps.rst <48_mirror_straps.rst>`_
   * - 52
     - ddda5b7
     - global route; stopped in setup repair (GRT-0228)
     - 33,506
     - -0.316 (tree)
     - not reached
     - +0.081 (tree)
     - 0 at the fresh route
     - not reached
     - 3.03 (design area, tree)
     - `52_routing_stage.rst <52_routing_stage.rst>`_
   * - 53
     - 4889ddf
     - global route written (last incremental route with overflow); detailed routing probe
     - 33,506
     - -0.308 (tree), -0.886 (repair), -2.499 (route), -3.613 (probe, extracted)
     - -40.0 (route), -273.8 (probe, extracted)
     - +0.081 (tree), -0.013 (probe, extracted, ff)
     - 0 at the fresh route, GRT-0115 at the last
     - 0 (probe, 8 antenna nets left)
     - 3.10 (design area, route)
     - `52_routing_stage.rst <52_routing_stage.rst>`_
   * - 54
     - 52754d5
     - detailed route, finish and GDS; signoff --only
     - 33,506
     - -0.308 (tree), -0.886 (repair), -2.797 (route), -5.42 (signoff)
     - -115.8 (route), -517.3 (signoff)
     - +0.081 (tree), -0.22 at ss and -0.17 at ff (signoff)
     - 0 at the last route
     - 0 router violations; routing and lvs pass; drc 6 npc.2
     - 3.12 (design area, final)
     - `52_routing_stage.rst <52_routing_stage.rst>`_
   * - 55
     - 1b2b073
     - detailed routing of run 54's route with the diode padding; stopped in the antenna rounds
     - 33,506
     - not reached
     - not reached
     - not reached
     - 0 (run 54's route)
     - first passes equal to run 54's
     - 3.12 (design area, run 54)
     - `55_reserve.rst <55_reserve.rst>`_
   * - 56
     - d86e29b
     - detailed routing; stopped in the first antenna round
     - 33,506
     - -0.460 (repair), -1.543 (route)
     - -11.9 (route)
     - +0.074 (route)
     - 0 at the last route
     - 0 router violations before the antenna rounds
     - 3.08 (design area, route)
     - `55_reserve.rst <55_reserve.rst>`_
   * - 57
     - 0c43452
     - detailed route, finish and GDS; signoff --only
     - 33,506
     - -0.754 (repair), -1.525 (route), -3.98 (signoff)
     - -25.1 (route), -486.2 (signoff)
     - met at every corner (signoff)
     - 0 at the last route
     - 0 router violations; routing and lvs pass; drc 5 npc.2
     - 3.08 (design area, final)
     - `55_reserve.rst <55_reserve.rst>`_
   * - 58
     - b5facdf
     - closing ECO trial on run 57's routed layout (one round); antenna rounds stopped
     - 33,506
     - -10.287 (ECO's extraction)
     - -1,821.8 (ECO's extraction)
     - +0.055 at ff (ECO's extraction)
     - GRT-0115 in the ECO's incremental route
     - 0 router violations before the antenna rounds
     - not read
     - `55_reserve.rst <55_reserve.rst>`_
   * - 59
     - ab6a313
     - placement with the ``o21ai_0`` padding; stopped in global routing for the parasitics fit
     - 33,506
     - -0.388 (placement)
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - `59_parasitics.rst <59_parasitics.rst>`_
   * - 60
     - 92237fa (to the tree), 7084806 (global routing), 3819fba (detailed routing, branch run60)
     - detailed route and finish; signoff not yet run
     - 33,506
     - -0.484 (tree), -1.083 (first route), -2.920 (final route), -3.048 (repair), -2.868 (finish's extraction)
     - -68.7 (final route), -71.0 (repair), -59.4 (finish's extraction)
     - +0.068 (route), +0.025 (finish's extraction)
     - 0 at the last route
     - 0 router violations after three antenna rounds; 13 antenna nets left
     - 3.09 (design area, route)
     - `59_parasitics.rst <59_parasitics.rst>`_
   * - 61
     - de6a07c
     - tree and global routing (run 60's placement); detailed routing stopped
     - 33,506
     - -0.270 (tree), -1.132 (first route), -3.212 (final route), -3.322 (repair)
     - -93.6 (first route), -110.6 (repair)
     - +0.072 (route)
     - 0 at the last route
     - not reached
     - 3.11 (design area, route)
     - `59_parasitics.rst <59_parasitics.rst>`_
   * - 62
     - 9675ab9
     - whole ``make signoff`` (the flight ECO stopped before routing)
     - 33,497
     - -0.270 (tree), -1.132 (first route), -3.212 (final route), -3.322 (end of the routing stage), -3.076 (finish's extraction), -3.086 (signoff)
     - -110.6 (routing stage), -78.9 (signoff)
     - +0.044 (signoff)
     - 0 at the last route
     - 0 router violations; the kit's deck passes; 7 antenna nets
     - 3.11 (design area, finish)
     - `62_route_order.rst <62_route_order.rst>`_
   * - 63
     - 310c26f (branch run63)
     - routing stage with a fresh route after the repair; stopped in detailed routing
     - 33,497
     - -1.002 (repair), -3.104 (fresh route), -3.115 (end of the stage)
     - -9.9 (repair), -32.9 (end of the stage)
     - +0.068 (route)
     - 0 at the last route
     - not reached
     - not read
     - `62_route_order.rst <62_route_order.rst>`_
   * - 64
     - 977f17b (branch run64)
     - stopped in the routing stage
     - 33,497
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - `62_route_order.rst <62_route_order.rst>`_
   * - 65
     - 0a183eb (branch run65)
     - routing stage with the antenna repair ahead of the timing repair; detailed routing stopped
     - 33,497
     - -2.102 (end of the stage)
     - -22.4 (end of the stage)
     - +0.081 (route)
     - 0 at the last route
     - not reached
     - not read
     - `62_route_order.rst <62_route_order.rst>`_
   * - 66
     - 492a4f8 (branch run66)
     - routing stage with a fresh route at its end; detailed routing stopped
     - 33,497
     - -3.432 (last route)
     - -86.3 (last route)
     - +0.078 (route)
     - 0 at the last route
     - not reached
     - not read
     - `62_route_order.rst <62_route_order.rst>`_
   * - 67
     - 1f1cae7 (branch run67)
     - detailed routing after a fresh route in its own session (run 65's routing stage)
     - 33,497
     - -0.603 (the detailed routing stage's own route)
     - -6.2 (that route)
     - +0.076 (that route)
     - 0 at the last route
     - 0 router violations in 17 passes; 1,032 antenna nets for the diode rounds, the first still running
     - 3.11 (design area, route)
     - `62_route_order.rst <62_route_order.rst>`_
   * - 68
     - 3be5601 (branch run68)
     - stopped at the start of detailed routing (DRT-0222)
     - 33,497
     - not reached
     - not reached
     - not reached
     - 0 at the last route
     - not reached
     - not read
     - `68_fresh_antennas.rst <68_fresh_antennas.rst>`_
   * - 69
     - 3be5601, 5f00516 from detailed routing on (clean checkout); ``make signoff`` at e782fc4
     - whole ``make signoff``: SIGNOFF OPEN, 24 passed
     - 33,497
     - -2.102 (routing stage), -0.554 (detailed routing's route), -0.527 (finish's extraction), -0.530 (signoff)
     - -22.4 (routing stage), -7.9 (finish), -7.459 (signoff)
     - +0.015 at ff (signoff)
     - 0 at the last route
     - 0 router violations in 12 passes and after each of three diode rounds; routing, drc and lvs pass; 28 antenna nets
     - 0.78 (signoff's cell area); 3.13 (design area, finish)
     - `68_fresh_antennas.rst <68_fresh_antennas.rst>`_, `69_signoff.rst <69_signoff.rst>`_
   * - 70
     - c14c019 (branch eco62)
     - closing ECO trial on run 62's route, stopped in its diode round (DRT-1231)
     - 33,497
     - -3.086 (base), -3.140 (after the ECO)
     - -80.6 (base), -155.3 (after)
     - -0.281 at ss, -0.118 at ff (after)
     - not read
     - 0 router violations in 14 passes
     - not read
     - `68_fresh_antennas.rst <68_fresh_antennas.rst>`_
   * - 71
     - ec625fb and 4402b68 (branch flight62)
     - flight ECO on run 62 and ``make signoff-flight``
     - 33,497
     - -5.789 (signoff)
     - -149.5 (signoff)
     - passes with 60 ps (signoff)
     - not read
     - 0 router violations after each of three diode rounds; routing, drc and lvs pass; 78 antenna nets
     - not read
     - `68_fresh_antennas.rst <68_fresh_antennas.rst>`_
   * - 72
     - 79735dd (branch run68)
     - stopped in detailed routing's incremental route after its antenna repair (GRT-0116)
     - 33,497
     - -0.541 (its fresh route)
     - -3.6 (that route)
     - +0.075 (that route)
     - overflow after the repair's legalisation
     - not reached
     - not read
     - `68_fresh_antennas.rst <68_fresh_antennas.rst>`_
   * - 73
     - c8d481a (branch run73)
     - stopped in detailed routing's first diode round (DRT-0352)
     - 33,497
     - -0.541 (fresh route), -0.532 (after the repair's reroute)
     - -3.6 and -5.8 (those routes)
     - +0.069 (after the repair)
     - kept after the repair's legalisation (GRT-0115)
     - 0 router violations in 14 passes; 266 antenna nets for the diode rounds (run 69: 991)
     - not read
     - `69_signoff.rst <69_signoff.rst>`_
   * - 74
     - e782fc4
     - closing ECO on run 69's route (``make route_eco``); diode session of branch ecoant (8c236a0)
     - 33,497
     - -0.530 (base), -2.802 (after the round, its own extraction)
     - -81.9 (after)
     - +0.045 at ff (after)
     - not read
     - 0 router violations in 33 passes
     - not read
     - `69_signoff.rst <69_signoff.rst>`_
   * - 75
     - e782fc4
     - flight ECO on run 69, stopped in its detailed route
     - 33,497
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not read
     - `69_signoff.rst <69_signoff.rst>`_
   * - 76
     - 25a3c66 (branch gate74)
     - clock tree (trial of a second gate per entry copy)
     - 33,553
     - -1.514 (tree)
     - -6.1 (tree)
     - +0.081 (tree)
     - not read
     - not reached
     - 3.06 (design area, tree)
     - `69_signoff.rst <69_signoff.rst>`_
   * - 77
     - 58a60f3 (branch run73); ``make signoff`` there
     - whole ``make signoff``: SIGNOFF OPEN, 24 passed
     - 33,497
     - -0.532 (after the repair's reroute), -1.030 (finish), -1.040 (signoff)
     - -5.8 (that route), -12.1 (finish), -9.804 (signoff)
     - +0.023 (signoff)
     - kept after the repair's legalisation (GRT-0115)
     - 0 router violations in 14 passes and after each of three diode rounds (266, 41 and 17 nets); routing, drc and lvs pass; 3 antenna nets
     - 0.77 (signoff's cell area); 3.11 (design area, finish)
     - `69_signoff.rst <69_signoff.rst>`_
   * - 78
     - 707aaeb (branch ecofresh)
     - closing ECO round on run 69's route with a fresh global route in the same session; stopped before its diode session
     - 33,497
     - -0.530 (base), -7.899 (after the round, its own extraction)
     - not read
     - +0.043 at ff (after)
     - 0 at the fresh route; 71 detoured nets
     - 0 router violations
     - not read
     - `69_signoff.rst <69_signoff.rst>`_
   * - 79
     - 716d293
     - rebuild of run 69 on a new machine; stopped in detailed routing's second diode round
     - 33,497
     - -2.102 (routing stage)
     - -22.37 (routing stage)
     - +0.081 (routing stage)
     - 0
     - 0 router violations after the router's own passes and the first diode round
     - not read
     - `69_signoff.rst <69_signoff.rst>`_
