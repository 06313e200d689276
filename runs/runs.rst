=================
Catmint-L2 runs
=================

One row per flow run that decided something. WNS and TNS are setup figures at
ss_100C_1v60 with estimated parasitics and ideal clocks, as the placement
report gives them, so they are estimates until the tree and extraction exist.
Hold, routing DRC and IR drop need a clock tree and routing, which no run has
reached yet. Cell area counts standard cells after placement, taps included.
Runs 01 to 06 used four threads and run 07 eight.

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
