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
   * - e1
     - c87723b
     - post-route ECO on the routed layout, hold-pad and trial-clock trials
     - +1.091
     - 0
     - +0.043
     - 0
     - 0
     - 1.549
     - ``e1_post_route_eco.rst``
   * - b3
     - f0bd605
     - fault-injection testbench, RTL and final netlist, survivors by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b3_bist_faults.rst``
   * - f1
     - 899510c
     - fill coupling estimate, final layout, fill grounded
     - +0.853
     - 0
     - +0.029
     - 0
     - 0
     - 1.551
     - ``f1_fill_coupling.rst``
   * - s4
     - f0a2c2f
     - routed, filled, full sign-off with the record, passed
     - +1.288
     - 0
     - +0.064
     - 0
     - 0
     - 1.551
     - ``s4_record_signoff.rst``
   * - s5
     - dc8261b
     - make signoff from a clean checkout, passed
     - +1.288
     - 0
     - +0.064
     - 0
     - 0
     - 1.551
     - ``s5_clean_signoff.rst``
   * - s6
     - dc8261b
     - release run of the sign-off command, passed
     - +1.288
     - 0
     - +0.064
     - 0
     - 0
     - 1.551
     - ``s6_release.rst``
   * - v1
     - 9a18e39
     - release 1.0: make signoff, release run and make handoff from a clean clone, passed
     - +1.288
     - 0
     - +0.064
     - 0
     - 0
     - 1.551
     - ``v1_release.rst``
   * - i1
     - 9a18e39
     - hand-off IR analysis against sign-off's, traced on the release 1.0 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.551
     - ``i1_ir_trace.rst``
   * - c1
     - 37ca5d3
     - capture mode and test-mode resets timed; scan_en port buffer, layout rebuilt from the clock tree
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``c1_capture_mode.rst``
   * - s7
     - a700573
     - full sign-off in four modes with the record, passed
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``s7_record_signoff.rst``
   * - v2
     - 14fc4a7
     - release 1.1: make signoff, release run and make handoff from a clean clone, passed
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``v2_release.rst``
   * - e2
     - 21049ef
     - dropped-zone ECO: spares bound, touched nets routed on Metal2-Metal3, every mode timed; five routing trials
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``e2_drop_irq_eco.rst``
   * - s8
     - 21049ef
     - full sign-off of the ECO (release 1.2) with its record, passed
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``s8_drop_irq_signoff.rst``
   * - v3
     - 0faf3fe
     - release 1.2: make signoff of both releases, release run of the ECO and make handoff from a clean clone, passed
     - +1.162
     - 0
     - +0.062
     - 0
     - 0
     - 1.550
     - ``v3_release.rst``
   * - g1
     - d9901da
     - 130 MHz grade: first synthesis and layout on release 1.1's floorplan, paths by class, sign-off timing
     - +0.339
     - 0
     - +0.074
     - 0
     - 0
     - 1.549
     - ``g1_grade_first_run.rst``
   * - g2
     - d9901da
     - 130 MHz grade: first full sign-off, failed on the reset synchronizer's bypass (crossings)
     - +0.339
     - 0
     - +0.074
     - 0
     - 0
     - 1.549
     - ``g2_grade_signoff.rst``
   * - g3
     - 3716e7a
     - 130 MHz grade: full sign-off with its record, passed
     - +0.308
     - 0
     - +0.064
     - 0
     - 0
     - 1.557
     - ``g3_grade_signoff.rst``
   * - f2
     - after 675bf71
     - 130 MHz grade: fill coupling estimate on the layout of g3
     - +0.117 with fill
     - 0
     - +0.038 with fill
     - 0
     - 0
     - 1.557
     - ``f2_grade_fill_coupling.rst``
   * - v4
     - 675bf71
     - release 1.3: make signoff of releases 1.1, 1.2 and the 130 MHz grade, release run of the grade and make handoff from a clean clone, passed
     - +0.308
     - 0
     - +0.064
     - 0
     - 0
     - 1.557
     - ``v4_release.rst``
   * - w1
     - 675bf71
     - release 1.2's layout: power at the peak and idle windows, by group and by unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.550
     - ``w1_power_release_1_2.rst``
   * - i2
     - 675bf71
     - 130 MHz grade: hand-off IR analysis against sign-off's, traced on the layout of v4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.557
     - ``i2_grade_ir_trace.rst``
   * - w2
     - 7b3dbb4
     - low-power build: two layouts by the flow's power estimate, first sign-off (one port buffer), full sign-off with its record, passed
     - +1.242
     - 0
     - +0.110
     - 0
     - 0
     - 1.557
     - ``w2_low_power_build.rst``
   * - w3
     - 3ba27e4
     - low-power build against release 1.3: 17 of 22 gates proved as enables, five by module proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``w3_gate_equivalence.rst``
   * - v5
     - 9dfef44
     - release 1.4: make signoff of releases 1.1 to 1.3 and the low-power build, release run of the low-power build and make handoff from a clean clone, passed
     - +1.242
     - 0
     - +0.110
     - 0
     - 0
     - 1.557
     - ``v5_release.rst``
   * - k1
     - before ac113cd
     - compact derivative, floorplan 1: columns and preamble table 20 um in; routed, not signed off
     - -0.512 (+0.077 after the ECO)
     - -1.39
     - +0.042
     - 783 over the adjusted capacity, none over the tracks
     - 0
     - 1.555
     - ``k1_compact_floorplans.rst``
   * - k2
     - before ac113cd
     - compact derivative, floorplan 2: columns and preamble table against the core edge; routed, chosen
     - +0.745
     - 0
     - +0.068
     - 830 over the adjusted capacity, none over the tracks
     - 0
     - 1.556
     - ``k1_compact_floorplans.rst``
   * - k3
     - before ac113cd
     - compact derivative, floorplan 3: columns 20 um in with a lane of no rows; routed, not signed off
     - -1.653 (+0.119 after the ECO)
     - -19.85
     - +0.060
     - 1,672 over the adjusted capacity, none over the tracks
     - 0
     - 1.559
     - ``k1_compact_floorplans.rst``
   * - k4
     - 2435c2f
     - compact derivative: k2 with narrow Metal2 and Metal3 fill and a hold margin of 0.08 ns, full sign-off and its record, passed
     - +0.846
     - 0
     - +0.096
     - 830 over the adjusted capacity, none over the tracks
     - 0
     - 1.564
     - ``k4_compact_signoff.rst``
   * - f3
     - ea0a1bf
     - compact derivative: fill coupling estimate on the layout of k4
     - +0.682 with fill
     - n/a
     - +0.082 with fill
     - n/a
     - n/a
     - 1.564
     - ``f3_compact_fill_coupling.rst``
   * - v6
     - ea0a1bf
     - release 1.5: make signoff of releases 1.1 to 1.4 and the compact derivative, release run of the derivative and make handoff from a clean clone, passed
     - +0.846
     - 0
     - +0.096
     - 830 over the adjusted capacity, none over the tracks
     - 0
     - 1.564
     - ``v6_release.rst``
   * - k5
     - 5bd63d8
     - compact derivative: the -0.44 ns of the core 0.2% larger traced to two rotator nets that the route stage's hold round sent around the estimate column, on release 1.1's spare pitch (four layouts to the ECO stage, not signed off)
     - -0.436 (frozen core +0.745)
     - -1.67
     - +0.058
     - 529 over the adjusted capacity, none over the tracks
     - 0
     - 1.553
     - ``k5_compact_core_trace.rst``
   * - v7
     - 5bd63d8
     - make signoff of releases 1.1 to 1.5 from a clean clone, with the scan enable's timing to the bank-gate test pins among the derivative's own checks, passed; layouts byte-identical to v6
     - +0.846
     - 0
     - +0.096
     - 830 over the adjusted capacity, none over the tracks
     - 0
     - 1.564
     - ``v7_make_signoff.rst``
   * - t1
     - d40b2ff
     - manufacturing test: our pattern generator and fault simulator on the five final netlists, checked in the four-state simulator; every pattern passes, collapsed stuck-at test coverage 97.32% to 97.78%, five faults of our own tools found and mended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``t1_manufacturing_test.rst``
   * - v8
     - bac7655
     - release 1.6: the five layouts rebuilt from a clean clone (byte-identical to v6), patterns among every build's hand-off views, scan-test 5 of 5 (every pattern played with no miss, 400 of 400 sampled verdicts agreeing, every redundant verdict proved), what-if estimates
     - +0.846
     - 0
     - +0.096
     - 830 over the adjusted capacity, none over the tracks
     - 0
     - 1.564
     - ``v8_release.rst``
   * - n1
     - f17bb1f
     - routed and ECO, four placements of the memory derivative's estimate macro
     - +0.298 to +0.482
     - 0
     - +0.080 to +0.101
     - 5 to 9 tracks over the adjusted capacity, none over the tracks
     - 0
     - 1.458 to 1.460
     - ``n1_mem_floorplans.rst``
   * - n2
     - 9ea3a2c
     - memory derivative signed off (SIGNOFF PASS, 29 passed, record written); spare reach missed inside the estimate macro
     - +0.546
     - 0
     - +0.098
     - 5 over the adjusted capacity, none over the tracks
     - 0
     - 1.459
     - ``n2_mem_signoff.rst``
   * - n3
     - 56b656b
     - release 1.5's hold logic behind its bank gates counted (1,382 cells, 11,182 um2, 31.7 uW), not removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``n3_hold_logic.rst``
   * - n4
     - fddbb42
     - the memory derivative's seven sign-off survivors applied by hand: all caught by its fault-injection testbench with two new checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``n4_mem_survivors.rst``
   * - v9
     - 32218e0
     - release 1.7: make signoff from a clean clone, six times SIGNOFF PASS (own checks fail only on the memory derivative's spare reach), scan-test 6 of 6, make handoff, the derivative's release run
     - +0.546
     - 0
     - +0.098
     - 5 over the adjusted capacity, none over the tracks
     - 0
     - 1.459
     - ``v9_release.rst``
   * - q1
     - 742a7b5
     - the port mend: five port runs failing before it (0 of 5) and passing after it on every build's RTL; its review (P1 to P4); runs v10 (c1390df, every layout built, ircr's mutant check 25 of 30) and v11 (007b13e) stopped; the mutant check 26 of 30 on every build once the TAP side's hide went
     - +1.277 (v10)
     - 0
     - +0.093 (v10)
     - n/a
     - n/a
     - n/a
     - ``q1_port_mend.rst``
   * - v12
     - 742a7b5, fb160d7, 8610bd6, c6bbb61
     - release 1.8: every build laid out again from the mended RTL; own checks (7 of 8 on the memory derivative, spare reach), port runs on every final netlist, stuck-at patterns of every build; sign-off with --record on all six configurations, SIGNOFF PASS (130, lp and compact after pulling c6bbb61, documents only)
     - +1.124 (ircr)
     - 0
     - +0.062 (ircr)
     - n/a
     - 0
     - 1.551
     - ``v12_release.rst``
   * - v13
     - 21a3e74
     - make signoff of release 1.8 from a clean clone in one run: all six layouts byte for byte run v12's, SIGNOFF PASS for all six configurations without --record (record 20 of 20 each), own checks as in v12 (7 of 8 on the memory derivative, spare reach)
     - +1.124 (ircr)
     - 0
     - +0.062 (ircr)
     - n/a
     - 0
     - 1.551
     - ``v13_signoff.rst``
   * - q2
     - d0e0a88
     - port run bist_status_resets (BIST_STAT over each reset alone): fails on a copy of the RTL whose engine leaves the BIST gate closed in a core reset, which passed every earlier test; 6 of 6 port runs on every build's RTL and, after make final of all six layouts, on every final netlist
     - +1.222 (ircr, flow)
     - 0
     - +0.098 (ircr, flow)
     - n/a
     - n/a
     - 1.551
     - ``q2_bist_status_resets.rst``
