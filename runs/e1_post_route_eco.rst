=====================================
e1: post-route ECO and the hold pad
=====================================

The flow had no stage after detailed routing, and the route stage timed with the platform's wire values, while
sign-off extracts with the kit's rules and the technology LEF's cut resistances, scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one, and applies 5% OCV in every mode. Until now the gap was bridged by
padding every hold end to 0.1 ns, after the clock tree and again at global route (run r1).

The ECO stage
=============

``flow/eco.tcl`` runs on ``5_2_route.odb`` and writes ``5_3_eco.odb``, from which ``flow/final.tcl`` places the
fill cells and writes the final views. It extracts once, writes one SPEF per corner with the capacitance unit
scaled as sign-off scales it, and times func, shift and bist at both corners in one session. When any end fails
setup, hold is under 0.05 ns anywhere, or a pin comes within 5% of a slew or capacitance limit or over a fanout
limit (the last two thresholds were added later, see below), it repairs at the cause (``repair_design``
for limits, ``repair_timing`` for setup and for hold, hold with delay cells only), legalizes only the new and
resized cells, destroys the wires of every net whose pins changed or moved, and routes them again (incremental
global route, then detailed route). It then extracts again, and repeats once more if anything still fails. A clean database is copied
unchanged, and the log says so.

One fault turned up while writing it. The platform's wire values, which the route stage loads before its own
extraction, set the via resistance to 0.002 ohm, against 20 ohm in the technology LEF. The ECO stage sets every
cut layer back to the LEF's value before it extracts.

On the layout of run s3 (commit 8fc22c4, hold pad 0.1 ns) the stage read the same fast-corner hold as sign-off
and a slightly lower slow-corner setup, and found nothing to repair:

==========================  =================  ===============
figure                      ECO stage          sign-off (s3)
==========================  =================  ===============
hold, func, fast            +0.0706 ns         +0.0706 ns
hold, func, slow            +0.303 ns          +0.306 ns
setup, func, slow           +1.093 ns          +1.181 ns
limits broken               0                  0
==========================  =================  ===============

Its slow-corner setup is 0.09 ns lower than sign-off's on the same endpoint
(``u_resolver.u_datapath.lanes[0].u_lane.product_qc[28]``). Run f1 found the cause in the extraction: the
layout tool's extractor gives 2.7% more capacitance than the OpenROAD extractor that sign-off runs with the same
rules (440.5 against 429.0 pF before scaling), while the layout tool's timer on sign-off's own SPEF reads within
1 ps of sign-off. The stage is the more pessimistic of the two, so it can repair an end that sign-off would
pass, never the reverse, and we keep its extraction in the layout tool.

Trials of the hold pad
======================

Five builds from synthesis differed only in the pad (``HOLD_MARGIN``) given to hold repair after the clock tree
and at global route. Slack is the ECO stage's reading before any repair, and after its repair where it made one.
Delay cells are ``sg13g2_dlygate4sd3_1`` on the final layout of each build.

======  ==========================  =========================  ==========  ===========  ==============
pad     fast hold before ECO (ns)   failing ends before ECO    ECO cells   delay cells  fast hold (ns)
======  ==========================  =========================  ==========  ===========  ==============
0.10    +0.071                      0                          none        1,357        +0.071
0.05    +0.040                      0                          none        1,249        +0.040
0.00    +0.043                      0                          none        1,234        +0.043
-0.05   -0.015                      4                          174         1,300        +0.078
-0.10   -0.088                      55                         410         1,329        +0.042
======  ==========================  =========================  ==========  ===========  ==============

The pad of -0.10 ns is the run that shows the stage repairing a real miss. Before the ECO the worst hold ends
were the BIST pins of the macros at the fast corner::

  u_estimate_ram_3.u_macro/A_BIST_REN (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.872    0.785   -0.088 (VIOLATED)
  u_residual_ram.u_macro/B_BIST_WEN (RM_IHPSG13_2P_512x32_c2_bm_bist)      0.798    0.712   -0.086 (VIOLATED)
  u_estimate_ram_2.u_macro/A_BIST_REN (RM_IHPSG13_1P_256x32_c2_bm_bist)    0.877    0.798   -0.079 (VIOLATED)
  u_preamble_ram.u_macro/A_BIST_REN (RM_IHPSG13_1P_64x64_c2_bm_bist)       0.809    0.730   -0.078 (VIOLATED)

55 ends failed hold, with a total of -1.488 ns at the fast corner and -0.245 ns at the slow one. The stage
inserted 410 delay cells (``repair_timing`` found 115 ends under its 0.02 ns margin), legalized 434 new or
resized cells, routed 858 nets again with no router marker and no antenna violation, and read after::

  u_capture_ram_2.u_macro/A_DIN[12] (RM_IHPSG13_1P_512x32_c2_bm_bist)      0.991    1.033    0.042 (MET)
  u_estimate_ram_1.u_macro/A_DIN[1] (RM_IHPSG13_1P_256x32_c2_bm_bist)      0.921    0.965    0.044 (MET)

Setup at the slow corner stayed at +1.093 ns, and no limit was broken before or after.

First decision
==============

A pad of 0 gave the fewest delay cells, 1,234, at the same fast-corner hold slack as the pad of -0.10 ns
repaired by the ECO (+0.043 against +0.042 ns), and 123 fewer than the pad of 0.10 ns. Repair in the ECO costs
more cells per end than repair before routing, because it buffers on routed wires and aims at its own margin.
So hold repair was set to aim at zero slack (commit c87723b). That decision was taken back after the fill
estimate, below.

A slew miss that only sign-off saw
==================================

The first sign-off run on the pad-0 layout (started with ``--record``, stopped once the fault was clear) failed
``electrical`` in every mode at the slow corner::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_resolver.u_engine.enable_preamble_ram$_DFF_P_/SCE
       2.57 ns (at most 2.507), u_capture.buffer[1].state[0]$_DFFE_PP_/SCE 2.53 ns (at most 2.507)

All eight pins hang on one net of the ``scan_en`` tree, driven by an ``sg13g2_inv_1`` at (1446, 1249) um. The
clock-tree stage had moved ``enable_preamble_ram`` beside its root gate at (605, 36) um, so that net now crossed
1.4 mm of the core with 0.39 pF. Neither the flow nor the first ECO stage saw it. ``scan_en`` is held at 0 by
case analysis in the functional constraints, and the timer gives a constant net neither a slew check nor, when
its parasitics are estimated under the hold, any wire. The placement stage already lifted the case analysis
for its repair, but after the estimate, so the estimate had no wire on these nets either, and the clock-tree
stage did not lift it at all.

Three changes followed:

* The placement and clock-tree stages lift the case analysis on ``scan_en`` before the estimate and repair the
  limits with it lifted. The clock-tree stage's repair then buffers the moved registers' branch.
* The ECO stage counts slew, capacitance and fanout with ``scan_en`` switching, and treats a slew or
  capacitance within 5% of its limit as a miss. On that net it read 2.484 ns where sign-off read 2.570, 3.5%
  higher, so a plain count would have passed it.
* Its repair of limits runs with the same lifted case analysis and the same 5% margin.

On the routed database of that layout the new ECO stage found 8 slews and 4 loads within the margin, resized 39
cells and inserted 11 buffers, routed 89 nets again with no marker, and left none within the margin. With the
fixes in the placement and clock-tree stages the rebuilt layout reaches the ECO stage with nothing to repair.

A tighter trial clock
=====================

Setup repair was tried on the routed layout of the pad-0 build, timed by the ECO stage with a copy of the
constraints in which ``clk`` runs at 7.5 ns and ``aclk`` at 15 ns (``ECO_CONSTRAINTS``). The layout itself was
built at 8.695 ns, so the misses are real ones at the trial clock. The stage needed both of its rounds::

  before   u_resolver.u_datapath.lanes[3].u_lane.product_qc[31]$_DFF_P_/D     8.332    8.437   -0.104 (VIOLATED)
           u_resolver.u_datapath.u_estimator.mean_low[34]$_DFF_P_/D           8.407    8.499   -0.093 (VIOLATED)
  round 1  u_resolver.u_datapath.lanes[3].u_lane.product_ic[31]$_DFF_P_/D     8.391    8.395   -0.004 (VIOLATED)
           u_resolver.u_datapath.lanes[3].u_lane.product_qc[31]$_DFF_P_/D     8.332    8.320    0.012 (MET)

=========  ===============  ==============  ===============  ==============  ===============
round      setup, slow      TNS (ns)        failing ends     cells resized   nets rerouted
=========  ===============  ==============  ===============  ==============  ===============
before     -0.104 ns        -0.740          19               n/a             n/a
1          -0.004 ns        -0.004          1                38              103
2          +0.020 ns        0               0                3               8
=========  ===============  ==============  ===============  ==============  ===============

Hold stayed at +0.043 ns at the fast corner, and each round ended with no router marker and no antenna violation.
Both rounds took 25 s together at four threads.

Second decision: the pad and the fill
=====================================

The fill estimate of run f1 on the pad-0 layout (after the ``scan_en`` fix) read the fast-corner hold at
+0.029 ns without fill, in an extraction equal to sign-off's, and at -0.011 ns with every fill shape grounded,
the worst loss being 0.040 ns on an ``aclk`` to ``clk`` path. Grounded fill is an upper bound, but a layout
whose bound is negative is not one we hand over. Two ways to hold the routed layout at +0.05 ns were tried on
the current flow:

======================================  ================  ==============  ============
build                                   fast hold (ns)    delay cells     ECO cells
======================================  ================  ==============  ============
pad 0, no ECO repair                    +0.032            1,241           none
pad 0, ECO holding hold to 0.05 ns      +0.092            1,552           311
pad 0.10, no ECO repair needed          +0.066            1,435           none
======================================  ================  ==============  ============

The ECO found 3 ends under 0.05 ns but inserted 311 delay cells, because its repair judges the ends on the
estimated wires of the nets that it changes and overshoots. The pad of 0.10 ns reaches the slack with 117 fewer
cells, so the pad is back at 0.10 ns after the clock tree and at global route, and the ECO stage now treats a
hold slack under 0.05 ns in sign-off's timing as a miss (``eco_hold_margin``), which covers the fill's worst
loss. The layout of the pad of 0.10 ns reaches the ECO stage at +0.066 ns and passes unchanged. Its sign-off
and fill figures are in runs s4 and f1.
