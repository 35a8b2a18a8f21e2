=========================================================
s4: full sign-off of the final layout, with the record
=========================================================

``signoff run signoff/ircr.toml --record -j 8`` ran on the layout built by ``make final fill handoff`` from
commit f0a2c2f: the ECO stage, the ``scan_en`` repair after the clock tree, and the hold pad of 0.1 ns (run e1).
It was a full run, not a release, so the kit's extra DRC rules ran too. It took 25.4 minutes and ended::

  SIGNOFF PASS ircr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that it wrote into ``runs/signoff.csv`` moved from run s3 as follows:

====================  ============  ============
figure                s3            s4
====================  ============  ============
setup slack, slow     +1.181 ns     +1.288 ns
hold slack, fast      +0.0706 ns    +0.0637 ns
cell area             832,752 um2   832,813 um2
wire length           2.985 m       2.957 m
power, workload       48.88 mW      49.03 mW
====================  ============  ============

The worst setup path now runs from ``u_resolver.u_datapath.u_strip.rotator_stripped_q[7]`` into the rotator,
and the worst hold end is ``u_resolver.u_engine.cfg_threshold[12]``, launched in ``aclk`` by
``u_regs.threshold[12]``. Electrical checks passed in every mode, the slew on the ``scan_en`` tree included,
which had failed before the fix of run e1.

DRC
===

The ``drc`` item reads ``ran 862 KLayout rules, density``. Its folder holds the main deck in three parts
(front end, back end, wells), the density rules, and the kit's extra rules in six parts (``extra0`` to
``extra5``). Every report is empty::

  back.lyrdb 0 markers     front.lyrdb 0 markers    wells.lyrdb 0 markers    density.lyrdb 0 markers
  extra0.lyrdb 0 markers   extra1.lyrdb 0 markers   extra2.lyrdb 0 markers   extra3.lyrdb 0 markers
  extra4.lyrdb 0 markers   extra5.lyrdb 0 markers

So the extra rules did run in this full run, as they had in run s3 (whose folder held the same ten reports,
all empty). Earlier notes said that they were not run. That is true only of a release run, which leaves them
out on a design of over 10,000 cells, so this run is the record for them. DRC and LVS take the SRAM macros as
the kit's black boxes.

Other figures
=============

IR drop 0.427% on VDD and 0.429% on VSS (limit 1.6% at peak power), port-register skew 0.097 ns on ``clk``,
register clock skew 0.162 ns, clock slew 69 ps at the typical corner, coverage 98.85% of lines and 97.48% of
branches, mutants 26 of 30 and 18 of 20 with the same six survivors, which the fault testbench of run b3 catches
and the sign-off bench cannot see.

Our own checks ran on the same layout (``make own-checks``) and passed, 8 of 8: skew 0.284 ns slow and 0.148 ns
fast, idle power 10.2% of full load, decap 4.19%, spares 1.55% with every point within 143.3 um, utilization
52.0% at 1.298:1, scan shift through all eight chains, the four-state reset check, and the fault testbench on the
final netlist, 17 of 17.
