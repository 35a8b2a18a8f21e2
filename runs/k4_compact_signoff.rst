===========================================
k4: the compact derivative, signed off
===========================================

The derivative's layout is run k2's floorplan with two changes that its first routed pass asked for, built by
``make GRADE=compact grade-build`` at eight threads. The sign-off command ran on it twice: once in full, when every
check passed but the record, which had no row for the configuration yet, and once with ``--record``.

What the first pass changed
===========================

The kit's density deck failed the first filled GDS on Metal2 (32.25%) and Metal3 (34.91%), both under 35%. The
core is 30% macros, over which the fill keeps out, and its wires leave gaps too narrow for release 1.1's 2.6 and
1.2 um squares at 0.5 um from the wires. The build's fill now adds strips 1 um wide along each layer's direction
and 1 um squares, at 0.45 um from the wires and from each other, on those two layers only (``FILL_OPTIONS`` in
``grades/ircr_compact/grade.mk``). The deck then read 35.46% and 37.37% and passed; the other releases' fill is
unchanged.

The first sign-off's timing run read +0.050 ns of hold at the fast corner, with the ECO holding to +0.05 ns. The
denser fill couples more than release 1.1's, and grounded fill took up to 0.04 ns of hold there (run f1), so the
build's ECO holds to +0.08 ns. It added delay cells, and the worst hold end came to +0.096 ns.

A rebuild from the floorplan on, after a comment in the build's settings changed, gave the same final DEF, GDS
and netlist byte for byte.

Sign-off
========

``signoff run signoff/ircr_compact.toml --record -j 8`` at commit 2435c2f, with only documents changed beside it
(25 minutes)::

  SIGNOFF PASS ircr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first full run, on the same layout (24 minutes)::

  SIGNOFF FAIL ircr_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  error run: runs/signoff.csv has no row for ircr_compact: run once with --record, and commit it

Its goals, in both runs::

  bench_resolve_cycles: 37043 (at most 40000)
  die_area_um2: 2.2877e+06 (at most 3.0588e+06)
  die_area_um2: 2.2877e+06 (at most 2.29e+06)
  power_mw: 40.827 (at most 44)
  setup_slack_func_slow_1p08V_125C_ns: 0.84628 (at least 0.3)
  setup_slack_bist_slow_1p08V_125C_ns: 0.84628 (at least 0.3)

The die-area goal was seen to fail once: a copy of the configuration with the bound at 2,280,000 um2, run with
``--only placement,goals``, gave ``fail die_area_um2: 2.2877e+06 (at most 2.28e+06)``.

Against release 1.4
===================

Release 1.4's figures are run w2's sign-off, and the derivative's are this run's, unless the row names our own
check or estimate.

=====================================  ==========================  ==========================
figure                                 release 1.4 (w2)            compact derivative (k4)
=====================================  ==========================  ==========================
die                                    1988.16 x 1538.46 um,       1719.36 x 1330.56 um,
                                       3,058,705 um2               2,287,712 um2 (-25.2%)
core, aspect                           1968.00 x 1515.78 um, 1.30  1699.20 x 1307.88 um, 1.30
utilization (our check)                52.21%                      70.4%
cell area, cells placed                839,361 um2, 60,170         845,852 um2, 60,626
cells synthesized, logic cells         52,616, 50,775              52,892, 50,845
wire length                            2,944,468 um                2,699,593 um
overflow at global route               1 track at the end          830 tracks on 390 edges over the
                                                                   adjusted capacity, none over the
                                                                   tracks (run k2)
setup, slow: func and bist             +1.242 ns                   +0.846 ns
setup, slow: shift and capture         +3.738 ns                   +3.404 ns
setup, typical and fast: func          not recorded                +2.811 ns, +3.589 ns
hold, fast: every mode                 +0.110 ns                   +0.096 ns
hold, slow and typical: func           not recorded                +0.339 ns, +0.196 ns
skew over clk and aclk (sign-off)      0.213 ns                    0.276 ns
skew, own check, slow and fast         0.329 and 0.154 ns          0.431 and 0.216 ns
IR drop, VDD and VSS                   0.37% and 0.38%             0.361% and 0.368%
power at the peak window               40.59 mW                    40.83 mW
sequential, combinational              12.40, 13.64 mW             12.29, 14.06 mW
clock tree, macros                     4.63, 9.92 mW               4.55, 9.93 mW
idle standard cells (own, typical)     1.657 of 27.115 mW, 6.1%    1.657 of 27.386 mW, 6.1%
decap, spares                          4.17%; 928 (1.54%),         4.15%; 864 (1.44%),
                                       142.7 um                    146.1 um
coverage, lines and branches           98.87% and 97.18%           98.87% and 95.77%
mutants, all and control               26 of 30, 18 of 20          26 of 30, 18 of 20
=====================================  ==========================  ==========================

The two builds' power agrees within 0.6% by sign-off, with 0.24 m less wire and the same logic. The skew is
larger than release 1.4's and within 0.6 ns.

Branch coverage reads 1.4 points under release 1.4's on the same testbench. Sign-off's lists of uncovered
branches differ by 14, all in the derivative: the implicit hold branch of a gated bank's load condition (for
example ``ircr_peak.v:42``, ``if (capture)``, and ``ircr_strip.v:63``, ``if (|capture_load)``). Such a branch
runs only when the bank's clock ticks without its load condition. The testbench holds ``test_mode`` high through
one core reset, which in release 1.4 opened every bank gate and ran those branches; here the bank gates take
``scan_en``, which the testbench never raises. The branches run in scan shift, and sign-off's bar is 90%.

By unit, from our estimate (``make GRADE=compact grade-power-estimate``), which reads 0.17 mW below sign-off at
the peak window; release 1.4's columns are run v5's:

======================  =========  =========  =========  =========
unit (mW)               1.4, peak  1.5, peak  1.4, idle  1.5, idle
======================  =========  =========  =========  =========
clock tree              4.488      4.403      1.007      1.008
capture                 1.303      1.328      0.606      0.605
strip                   2.788      2.735      0.001      0.001
lane 0                  4.701      4.638      0.001      0.001
lane 1                  4.784      4.833      0.001      0.001
lane 2                  4.708      5.075      0.001      0.001
lane 3                  4.850      4.730      0.001      0.001
peak detector           0.309      0.304      0.001      0.001
rotator                 0.008      0.001      0.001      0.001
estimator               0.001      0.005      0.001      0.001
regenerator             0.033      0.024      0.000      0.000
datapath control        0.875      0.895      0.015      0.015
engine                  0.416      0.422      0.403      0.405
register block          0.186      0.171      0.162      0.163
BIST and TAP            0.143      0.164      0.077      0.075
capture RAM 0 macro     0.063      0.075      0.000      0.000
capture RAM 1 macro     5.069      5.062      0.000      0.000
capture RAM 2 macro     0.064      0.088      0.000      0.000
capture RAM 3 macro     0.064      0.085      0.000      0.000
residual RAM macro      4.088      4.089      0.000      0.000
preamble RAM macro      0.897      0.902      0.000      0.000
estimate RAMs           0.000      0.000      0.000      0.000
read registers          0.618      0.605      0.000      0.000
other                   0.016      0.029      0.002      0.002
total                   40.473     40.663     2.283      2.281
======================  =========  =========  =========  =========

Our own checks
==============

``make GRADE=compact grade-own-checks``: 8 of 8 passed (``own-checks: 8 passed, 0 failed``).

* skew 0.431 ns at the slow corner and 0.216 ns at the fast one, over 4,891 sinks with the SRAM clock pins
* idle standard-cell power 1.657 mW, 6.1% of the full load's 27.386 mW, under 15% and under 3.0 mW
* decap 4.15%, utilization 70.4% (within 68% to 72%), core aspect 1.299
* spares 864 of 60,130 instances (1.44%) in 108 clusters, the farthest core point 146.1 um from a cluster,
  found at (851.6, 153.3) over the residual by the finer sampling near the limit
* scan: eight chains shift (seven of 668 or 669 flops on ``clk``, 191 on ``aclk``), and the capture case passed
  all 22 bank gates (``capture: 22 passed, 0 failed``, ``scan: 30 passed, 0 failed``). The register block's
  settings gate was seen loading a differing ``D`` in one pattern of the 5,000 and the engine's settings gate in
  four, so those two are the thinnest
* the four-state reset check on the final netlist and the fault testbench on the final netlist passed

``make GRADE=compact grade-own-checks-bad``: 12 of 12 damage tests passed, the capture case's two among them::

  pass  scan_capture: FAIL  u_axil.u_cg_fields.u_cell: 47 flops, enable low in 4199 patterns (0 with D unlike Q),
        high in 801 (792), 197353 clock pins and 0 captures wrong, first at u_axil.access_address[10]$_DFFE_PP_
  pass  scan_capture: FAIL  u_capture_ram_0.u_cg_read.u_cell: 32 flops, enable low in 2551 patterns (2551 with D
        unlike Q), high in 2449 (2448), 81632 clock pins and 38846 captures wrong, first at u_capture_ram_0.dout_q[0]$_DFF_P_

The synthesis log check passed (``synthesis log: PASS``): synthesis aimed at 8.695 ns.

Equivalence: the stitched netlist against the build's RTL (``make GRADE=compact grade-equivalence``) and against
release 1.4's RTL with ``scan_en`` and ``test_mode`` held at 0 (``make compact-equivalence``) both ended::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0 ...
  boxes, compared at their pins alone: 10

Sign-off's ``equiv`` and ``rtl`` checks tie the final netlist to the build's RTL.

The scan enable's paths to the 22 bank gates' test pins are timed in capture (``make GRADE=compact
grade-gate-test-paths``, ``scripts/gate_test_paths.tcl`` on the hand-off's parasitics): the worst setup slack is
+13.312 ns at the slow corner (``u_peak.u_cg_held``) and the worst hold slack +1.442 ns at the fast corner
(``u_cg_residual_write``), with none untimed. On release 1.4's layout the same script finds all 22 untimed and
fails, since those gates take ``test_mode``. This ran after the record run, on the same layout.

The TopMetal2 check on the filled GDS passed, and the floorplan check on the placed layout passed with the
build's settings and release 1.1's pin order (``west edge: 35 pins in the reference's order``, north 111, south
25, east none).

The RTL change
==============

``grades/ircr_compact/rtl.patch`` moves the test input of the 22 bank gates from ``test_mode`` to ``scan_en``,
through a port ``gate_test`` that replaces release 1.4's ``test_mode`` port on the ten units that hold them. It
was asked for by the review of release 1.4 (L5): with ``test_mode`` on their test input, capture held the bank
gates open and their enables had no scan test. The eight root gates keep ``test_mode``. With both inputs low the
function is release 1.4's, which the equivalence check shows on the stitched netlist.

What was not run
================

The hand-off IR reports read 0.431% and 0.441%, more than sign-off, at less power (37.32 mW), as for the other
releases (run i1); not traced further. No fault simulator measured the coverage that the capture case adds.
