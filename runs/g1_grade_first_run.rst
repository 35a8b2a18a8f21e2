===================================================
g1: the 130 MHz grade, first synthesis and layout
===================================================

``make GRADE=130 final`` at commit d9901da synthesized release 1.2's RTL at 7.692 ns and laid it out on release
1.1's floorplan, with no change to the RTL or to any placement, tree or repair setting. The run takes about a
minute on eight threads. We read the worst paths by class before changing anything.

Trials before the run
=====================

Three faults of the new build showed in trials and were fixed before this run:

- Synthesis read no clock. The grade's mode files source the shared clock and port files from the folder above,
  which synthesis may not read by default, so it warned that it could not read them and built the netlist for
  area, with no path timed. The
  synthesis script now names ``constraints/`` as a folder it may read.
- The floorplan sizes the core from the netlist's area, and the grade's netlist gave a die 0.48 um wider than
  release 1.1's, with every pin placed anew. The grade's settings now fix the core at release 1.1's
  1968.00 x 1515.78 um and place each signal pin from ``grades/ircr_130/pins.tcl``, written from release 1.1's
  final layout. The pins now stand as FIXED where release 1.1 has them PLACED, at the same places, layers and sizes.
- A grade build started from the top-level Makefile inherited the release build's exported netlist and
  constraints, so it laid out release 1.1's netlist at 115 MHz in the grade's folder. It showed as a wire length
  and a component count equal to release 1.1's to the last unit. The grade now sets both itself.

Synthesis
=========

==============================  ====================  ====================
figure                          release 1.2 (8.695)   grade (7.692)
==============================  ====================  ====================
cells                           51,872                52,494
registers                       4,926                 4,926
cell area                       1,398,159 um2         1,402,999 um2
estimated slack                 +0.20 ns              +0.04 ns
latest path                     strip copy to a lane  lane sine to product
==============================  ====================  ====================

Release 1.2's figures are its patched RTL synthesized at 8.695 ns as the ECO's equivalence reference.

Paths by class
==============

Worst setup slack of each class at the slow corner in ``func`` with 5% OCV: at placement from
``scripts/path_classes.tcl`` (ideal clocks, estimated wires), on the routed layout from the sign-off command
(``--only slack,electrical``). "near" counts the routed ends within 1 ns of failing.

====================  =========  ========  ====  ===================================================================
class                 placement  routed    near  worst routed path
====================  =========  ========  ====  ===================================================================
rotator               +0.47      +0.339    59    ``u_rotator.cosine[2]`` to ``u_rotator.product_qc[27]``
macro read            +0.19      +0.359    160   ``u_residual_ram`` ``A_DOUT[6]`` to ``a_dout_q[6]``
regenerator           +0.76      +0.401    14    ``u_regen.preamble_entry[5]`` to ``u_regen.subtrahend_i[21]``
lanes                 +0.55      +0.431    117   ``u_strip.copy[3].lane_q[18]`` to ``lanes[3].u_lane.product_qc[31]``
estimator             +0.66      +0.448    29    ``u_estimator.recip[13]`` to ``u_estimator.estimate_high[30]``
strip                 +0.77      +0.533    43    ``u_strip.bin_in_word[2]`` to ``u_strip.copy[1].lane_q[18]``
peak                  +0.78      +0.709    4     ``u_peak.square_cross[0]`` to ``u_peak.square[42]``
input ports           +1.00      +0.912    14    ``s_axis_tvalid`` to ``u_capture.buffer[0].state[0]``
macro inputs          over 1     +3.110    0     ``est_men[2]`` to ``u_estimate_ram_2`` ``A_WEN``
clock-gate enables    over 1     +5.236    0     ``enable_lanes`` to ``u_cg_lanes`` ``GATE``
====================  =========  ========  ====  ===================================================================

At placement the residual's read is the worst class, because the clocks are still ideal and the macro clock lead
does not exist yet. After the tree it gains the lead and the reconvergence credit and reads +0.36 ns. The
residual read's budget is derived in the specification's section on the grade. The layout tool's timer on the routed
layout (``scripts/path_classes.tcl`` with extraction) read the macro reads at +0.36 (residual), +0.49 to +0.55
(capture), +1.03 (preamble) and +1.81 ns (estimate RAM 0), and the paths into the pins of those macros at +3.45 ns or more.

Sign-off slack
==============

The sign-off command's timing groups passed on this layout (``slack`` 78 of 78, ``electrical`` 37 of 37)::

    PASS  electrical   37 of 37 items passed, 118 s
    PASS  slack        78 of 78 items passed, 118 s
    figures: period_ns=7.692 setup_slack_ns=0.33901 hold_slack_ns=0.074468

=================  ==============  ==============
mode               setup, slow     hold, fast
=================  ==============  ==============
func               +0.339          +0.074
bist               +0.339          +0.074
shift              +3.543          +0.074
capture            +3.543          +0.074
=================  ==============  ==============

The post-route ECO stage read the routed layout at +0.243 ns setup and +0.075 ns hold, found nothing to repair and
kept it unchanged. Its setup figure is 0.096 ns below sign-off's, as the flow's extraction was already known to
be (run f1).

Decision
========

Every class meets the grade's own target of +0.10 ns with 0.24 ns or more to spare, and no class is near a miss,
so the grade keeps release 1.1's layout settings as they are and changes no RTL for timing. The full sign-off of
this layout (run g2) then failed the crossing check on the reset synchronizer's bypass, which became the grade's
one RTL change.
