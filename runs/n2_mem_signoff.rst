=======================================
n2: the memory derivative, signed off
=======================================

The derivative's layout is the placement that run n1 chose (the estimate macro centred on the east edge, pins
north), built by ``make GRADE=mem grade-build`` at eight threads from commit 9ea3a2c's settings. The sign-off
command ran on it with ``--record`` (25 minutes); a full run on the first placement before it had passed every
check but the record, which had no row for the configuration yet.

Sign-off
========

::

  SIGNOFF PASS ircr_mem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Its goals::

  bench_resolve_cycles: 37043 (at most 40000)
  die_area_um2: 2.1978e+06 (at most 3.0588e+06)
  die_area_um2: 2.1978e+06 (at most 2.23e+06)
  power_mw: 40 (at most 44)
  setup_slack_func_slow_1p08V_125C_ns: 0.54642 (at least 0.3)
  setup_slack_bist_slow_1p08V_125C_ns: 0.54642 (at least 0.3)

Each of the build's own goals was seen to fail once: a copy of the configuration with the bars just past the
measured figures, run with ``--only size,placement,power,slack,goals`` (4.4 minutes), gave::

  fail die_area_um2: 2.1978e+06 (at most 2.197e+06)
  fail power_mw: 40 (at most 39.99)
  fail setup_slack_func_slow_1p08V_125C_ns: 0.54642 (at least 0.55)
  fail setup_slack_bist_slow_1p08V_125C_ns: 0.54642 (at least 0.55)

Figures
=======

Release 1.5's figures are run k4's sign-off; the derivative's are this run's, unless the row names our own check.

=========================================  =============================  =============================
figure                                     release 1.5 (k4)               memory derivative (n2)
=========================================  =============================  =============================
die                                        1719.36 x 1330.56 um,          1685.28 x 1304.10 um,
                                           2,287,712 um2                  2,197,774 um2 (3.9% less)
core                                       1699.20 x 1307.88 um           1665.12 x 1281.42 um (1.30:1)
macros                                     ten, 717,975 um2               seven, 660,202 um2
utilization (sign-off)                     70.4%                          68.39%
cells: logic (sign-off), synthesized,      50,845; 52,892; 60,626         49,636; 51,202; 58,026
placed
registers                                  4,930                          4,624
standard-cell area                         845,852 um2                    799,071 um2
wire length                                2,699,593 um                   2,372,687 um
setup, slow: func and bist;                +0.846 ns; +3.404 ns           +0.546 ns; +3.663 ns
shift and capture
setup, fast: func and bist                 not recorded                   +3.407 ns
hold, fast; slow (every mode)              +0.096 ns; not recorded        +0.098 ns; +0.311 ns
clock skew (sign-off); own check,          0.276 ns; 0.431 / 0.216 ns     0.158 ns; 0.280 / 0.132 ns
slow / fast
port-register skew                         not recorded                   0.100 ns
power at the peak window                   40.83 mW                       40.00 mW
of which sequential, combinational,        12.29, 14.06, 4.55, 9.93 mW    12.26, 13.39, 4.42, 9.93 mW
clock tree, macros
idle standard-cell power (own, typical)    1.657 mW, 6.1% of 27.386 mW    1.508 mW, 5.7% of 26.560 mW
static IR drop, VDD and VSS                0.361% and 0.368%              0.314% and 0.334%
decap; spares                              4.15%; 864 (1.44%), 146.1 um   4.15%; 904 (1.56%), see below
testbench coverage, lines and branches     98.87% and 95.77%              98.88% and 95.59%
mutants, all and control                   26 of 30, 18 of 20             26 of 30, 17 of 20
=========================================  =============================  =============================

The macros are 0.058 mm2 smaller and the synthesized logic 88,000 um2 smaller than release 1.5's, since three
collars, three read registers and the four-way selects of the estimate data went. The wire is 12% shorter: the
east column's pairs and their channels are gone, and the estimate data runs from one macro.

The worst setup paths are the lanes' and the estimator's multipliers, as in release 1.5. The estimate macro's read,
7.25 to 7.41 ns at the slow corner, keeps more than +0.4 ns at its read register.

Our own checks
==============

``make GRADE=mem grade-own-checks`` on the same layout, 7 of 8 at first::

  skew at the slow corner: 0.280 ns over clk and aclk (limit 0.6 ns)
  skew at the fast corner: 0.132 ns over clk and aclk (limit 0.6 ns)
  idle standard-cell power 1.508 mW is 5.7% of full load 26.560 mW (limit 15%)
  decap 2949 cells, 33149 um2 over 799071 um2 of standard cells: 4.15% (at least 4%)
  utilization 68.4%: cells 799071 um2 and macros 660202 um2 over a core of 2133718 um2
  FAIL 128 core points lie beyond 150 um of a cluster, the farthest 190.5 um at (1420.1, 661.3)
  FAIL  u_regs.u_cg_settings.u_cell: 85 flops, enable low in 4997 patterns (0 with D unlike Q), high in 3 (0),
        never seen loading a D unlike Q
  reset: 11 passed, 0 failed
  31 passed, 0 failed   (the fault-injection testbench with the derivative's patch, on the final netlist)

The spare miss is design review M1. All 128 points lie inside the estimate macro, whose middle is 168 um from its
edges; outside the macros the farthest point is 135.6 um from a cluster (the check now says so). It stays in the
pending list with its figure, and no placement can meet it with this macro.

The capture case failed on chance. The register block's settings gate opens only on a bus write to one of its
registers, and of 5,000 random capture patterns three raised its enable and none of those found a flop whose D
differed from its Q. On release 1.5's layout the same gate was seen loading in one pattern of 5,000, and this
layout's chains differ. With 20,000 patterns (10 minutes) the gate loaded a differing value in 3 of 20 patterns
with its enable high, and all 22 bank gates passed::

  pass  u_regs.u_cg_settings.u_cell: 85 flops, enable low in 19980 patterns (0 with D unlike Q), high in 20 (3)
  capture: 22 passed, 0 failed

so the derivative's case now draws 20,000. The damaged inputs of ``grade-own-checks-bad`` failed their checks but
the capture case's, whose undamaged netlist failed first at 5,000.

The scan enable's paths to the 22 bank gates' test pins (``make GRADE=mem grade-gate-test-paths``): setup
+15.605 ns at the slow corner and hold +1.006 ns at the fast one, none untimed. The stitched netlist is equivalent
to the derivative's RTL with ``scan_en`` and ``test_mode`` held low, the synthesis log check passes, and the
floorplan check passes 6,699 items with release 1.1's pin order.

BIST on the final netlist, in the locked testbench's runs of the sign-off command: 10,443 to 10,449 ``clk``
cycles from the TAP's request to done from idle, 10,926 to 10,932 during a resolution (the testbench polls
``BIST_STAT`` through the TAP, whose clock drifts across ``clk``), as on the RTL.

Fill coupling (estimate)
========================

``make GRADE=mem fill-coupling`` (2.4 minutes), with every fill shape grounded, worst 100 ends:

=================================  ===================  ===================
figure                             setup, slow          hold, fast
=================================  ===================  ===================
fill boxes                         602,475              602,475
worst slack without fill           +0.545 ns            +0.098 ns
worst slack with fill              +0.397 ns            +0.100 ns
largest loss                       0.283 ns             0.021 ns
worst slack less largest loss      +0.261 ns            +0.078 ns
net capacitance                    +10.3%               +10.3%
=================================  ===================  ===================

The largest setup loss is on a strip copy register (``u_strip.copy[1].lane_q[13]``), as in release 1.5. Every
compared end keeps a positive slack with fill, and the +0.30 ns goal holds on the worst of them with 0.10 ns to
spare.

Manufacturing test
==================

``make build/ircr_mem/dft/patterns.stil`` and ``make scan-test-ircr_mem`` on the same netlist:

========================  ==================  ==================
figure                    release 1.5 (v8)    memory derivative
========================  ==================  ==================
collapsed faults          293,843             285,530
DT, PT                    273,010; 457        266,503; 332
UD, of which redundant    13,315; 3,049       12,582; 2,759
AU, of which macro        6,246; 3,814        5,004; 2,891
ND                        815                 1,109
test coverage             97.32%              97.64%
fault coverage            92.91%              93.34%
uncollapsed test cov.     96.30%              96.75%
patterns                  1,362               1,368
tester time at 25 MHz     36.64 ms            34.38 ms
========================  ==================  ==================

Every pattern passed in the four-state simulator on the final netlist (1,369 runs with the chain test), 400
sampled faults and 3 references agreed with the fault simulator, and all 3,339 uncollapsed redundant verdicts
were proved again by SAT (20 detected faults testable). The one macro takes 923 fewer collapsed faults into AU
than release 1.5's four: the logic that drives only macro inputs shrinks with the three collars and the address
and enable pins of three macros, and three fewer read registers sit behind unknown macro outputs.

Not run here: the sign-off command's release run and the clean-clone rebuild (run v9).
