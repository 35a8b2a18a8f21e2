==========
Run record
==========

One row a run that decided something. Slacks are at the slow corner (1.08 V, 125 C) in the functional mode, in
ns; hold before the clock tree is built is against ideal clocks and only shows the macro inputs that hold
repair will take. Area is standard cells plus macros, in mm2. The records beside this file give the details.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - s1
     - a4b3c41
     - synthesis, LANES 4 and 5
     - -0.99
     - -135
     - n/a
     - n/a
     - n/a
     - 1.402
     - ``s1_first_synthesis.rst``
   * - p1
     - 944af0d
     - detailed placement with repair
     - +1.18
     - 0
     - -0.64
     - not routed
     - not routed
     - 1.501
     - ``p1_first_placement.rst``
   * - b1
     - 72bd9a2
     - testbench, nine runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b1_bench_collisions.rst``
   * - m1
     - 8f84a26
     - reference model, window separation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m1_window_separation.rst``
   * - b2
     - 1ab2ce6
     - mutants on the testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b2_mutants.rst``
   * - r1
     - before 0701fe5
     - routed, first run (its faults fixed in 0701fe5)
     - +1.302
     - 0
     - +0.095
     - 0
     - 3,312
     - 1.550
     - ``r1_first_routed.rst``
   * - s2
     - 8fc22c4
     - routed, filled, full sign-off passed
     - +1.181
     - 0
     - +0.071
     - 0
     - 0
     - 1.551
     - ``s2_full_signoff.rst``
   * - s3
     - 8fc22c4
     - make signoff from a clean checkout, passed
     - +1.181
     - 0
     - +0.071
     - 0
     - 0
     - 1.551
     - ``s3_clean_signoff.rst``
