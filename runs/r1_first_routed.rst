=================================
r1: first clock tree and routing
=================================

``make final THREADS=8`` took the placed design through the clock tree, hold repair, spares and decap, global
and detailed routing and filler cells in about 50 s. Two runs decided something.

First routed run
================

The stages met timing throughout (flow timing, two corners in one session, ns):

============================  ==========  ==========  =========  =========  ===============  ===========
stage                         setup slow  setup fast  hold slow  hold fast  skew slow/fast   utilization
============================  ==========  ==========  =========  =========  ===============  ===========
clock tree                    +1.295      +3.564      -0.640     -0.269     0.209 / 0.097    48.40%
hold repair                   +1.256      +3.587      +0.270     +0.100     0.204 / 0.092    49.08%
spares and decap              +1.259      +3.591      +0.270     +0.100     0.205 / 0.093    49.50%
global route                  +1.276      +3.605      +0.265     +0.100     0.259 / 0.125    49.52%
detailed route, extracted     +1.302      +3.605      +0.258     +0.095     0.254 / 0.121    49.52%
============================  ==========  ==========  =========  =========  ===============  ===========

Sign-off's timing groups on that layout found three faults, each fixed in the flow before the next try:

* ``electrical``: 143 ports met logic with no buffer between. The clock-tree stage now buffers the ports.
* ``electrical``: slew on 18 pins, worst ``u_resolver.u_engine.enable_bist$_DFF_P_/RESET_B`` at 2.589 ns
  (limit 2.507). The enable registers' tied-off reset pins shared one tie cell through a buffer tree, and moving
  the registers beside their gates stretched one leg to 1.5 mm. Each moved register now has its own tie cell.
* ``slack``: hold at the fast corner read 0.016 ns where the flow read 0.084, so the hold margin at global route
  went from 0.05 to 0.1 ns (48 more delay cells).

Two faults remained that the flow's own stages did not show:

* The router ended with 3,312 markers, every one a Metal5 stripe 0.18 um from the other supply's via pad (rule
  M5.b, 0.21 um), for example VDD (9.08, 11.83)-(2016.12, 13.23) against VSS (17.32, 11.03)-(18.84, 11.65). They
  were there on the placed layout before any signal wire. The grid script gave the stripe's offset as if it
  placed the stripe's lower edge, but the grid generator places its centre line, so every stripe sat 0.7 um low.
  The offset is now half a row, and the stripes sit mid-row, 0.88 um clear of both rails' pads.
* Utilization read 49.5% against the 52% target: the core had been sized for 20% growth from the synthesized
  area with scan, and the cells grew 10% (0.755 to 0.832 mm2). The floorplan now uses the measured growth.

The same run's netlist could not be read by a simulator, because the spare tie cells and the SRAM clock taps
shared their names with the nets they drove; the new nets now carry a suffix.

Second routed run
=================

With those fixes the core is 1968.00 x 1515.78 um (1.30:1) in a die of 1988.16 x 1538.46 um, the router ends with
no marker, there are no antenna violations after detailed routing, and global routing has no overflow (22.9% of
capacity used). The figures of this layout are in the README, from the sign-off run that followed (run s2).

Delay cells (``sg13g2_dlygate4sd3_1``) on the macro inputs in the second run: 351 on the capture RAMs, 269 on the
residual, 376 on the estimate RAMs and 145 on the preamble table, 1,141 in all, within the 1,000 to 1,800 that
the plan budgeted (R10), and 216 more on register paths. The SRAM clock pins lead the mean register leaf by
0.11 ns at the slow corner (1.318 against 1.430 ns) against the planned 0.15 ns; 0.13 ns in the first run.
