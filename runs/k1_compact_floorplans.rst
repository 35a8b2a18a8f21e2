==============================================
k1 to k3: floorplans of the compact derivative
==============================================

The compact derivative asks for a die of at most 2,290,000 um2, about 70% utilization, where every build so far
sits at 52% in 3,058,705 um2. We kept release 1.1's arrangement of the macros, which follows the data flow, and
changed its margins. Each floorplan was judged on its global routes and its routed layout, since the flow reaches
both in about a minute at eight threads: overflow, worst slack by path class, the picture and our power estimate.

Trials on release 1.4's RTL
===========================

Before the build's RTL patch landed, three trials ran with release 1.4's RTL. They decided the margins.

The first kept release 1.1's margins in a core derived for 70% (1699.20 x 1307.88 um): columns and the preamble
table 20 um from the core edge, a 5 um halo at a macro's edges without pins and 20 um at its pin edge, and every
row piece that cutting left. It routed without a marker, but after the post-route ECO a lane's multiplier still
missed setup by 1.124 ns in ``func``, with 15 failing ends. Its path ran through cells placed in a 10 um slot of
rows between the preamble table and the capture column, and in the pocket north of that column::

  _093977_/X  xor2_1  (452.2, 1205.8)  1.77 ns    into a cell 60 um away
  _094697_/X  or3_2   (409.4, 1247.4)  1.03 ns    in the strip north of capture RAM 0

The second stood the columns and the preamble table against the core edge and left out row pieces shorter than
25 um, which removed those slots and the 15 um strips along the east and west edges. The ECO found nothing to
repair, and ``func`` read +0.848 ns in its timing. A third tried the columns 20 um in again but with no rows
there, as a routing lane along each edge, and a 50% density limit in the gaps beside the residual. The limit
pushed cells into the residual's strip, and the flow could no longer keep a spare cluster within 150 um of the
residual's middle, so the limit was dropped. Without it the lanes cost the datapath 30 um of width and ``func``
read -0.563 ns before the ECO.

The build's RTL, derived core and noise
=======================================

With the build's RTL the netlist grew by 0.4%, and the derived core by 1.44 x 3.78 um, to a die of
2,296,175 um2, over the target. That layout also read -0.436 ns before the ECO (+0.011 ns after), against the
+0.848 ns of the same floorplan on a 0.2% smaller core. Run k5 later found that this layout also took the flow's default spare pitch of 190 um, so it
differed from the frozen core in its spare grid too, and traced the loss to two of the rotator's nets. We froze the core at 1699.20 x 1307.88 um and ran the
three floorplans again on the build's RTL, with every other setting equal (spare pitch 150 um), as runs k1 to
k3. The margins of each:

===  =========================================================================================
run  floorplan
===  =========================================================================================
k1   columns and preamble table 20 um from the core edge, row pieces of 5 um and more kept
k2   columns and preamble table against the core edge (5 um), row pieces under 25 um left out
k3   as k2, with the columns 20 um in and no rows between them and the core edge
===  =========================================================================================

A fourth run, k2 with the placer's routability-driven option, gave a placement byte for byte equal to k2's, so
the layout tool already makes room for routes without it, and the option is not used.

Results
=======

All three have the same die, 1719.36 x 1330.56 um (2,287,713 um2), and route with no marker. Overflow is global
routing's after its incremental round, against the capacity left by the layer adjustments; every such edge has
free tracks. Slack is in ``func`` at the slow corner: at global route by the flow, and after detailed routing
by the ECO stage's own timing (sign-off's capacitance scaling and 5% OCV) before it repairs anything. Power is
our estimate at the peak window (``make power-estimate`` on each final layout).

=====================================  ===============  ===============  ===============
figure                                 k1               k2               k3
=====================================  ===============  ===============  ===============
utilization                            69.98%           70.00%           70.17%
overflow, first routes (tracks)        19,833           15,698           19,363
overflow at the end (edges, tracks)    360, 783         390, 830         664, 1,672
tightest area                          122%             118%             148%
setup at global route                  +0.552 ns        +0.912 ns        +0.019 ns
setup before the ECO                   -0.512 ns        +0.745 ns        -1.653 ns
setup after the ECO                    +0.077 ns        nothing to do    +0.119 ns
hold at global route                   +0.042 ns        +0.068 ns        +0.060 ns
wire length                            2.852 m          2.689 m          2.827 m
power at the peak window               40.85 mW         40.56 mW         41.11 mW
spare clusters, share                  109, 1.46%       108, 1.44%       109, 1.46%
=====================================  ===============  ===============  ===============

Worst setup by path class on the routed layouts (``scripts/path_classes.tcl`` with extraction, 5% OCV)::

  k1  lanes        -0.510  lanes[1] product_qs[6] -> sum_i[31]      (7 ends under 0.3 ns)
      estimator    +0.530
  k2  estimator    +0.750  mean[1] -> estimate_high[30]             (9 ends within 1.0 ns in all)
      regenerator  +1.000
  k3  lanes        -1.650  strip copy[2] -> lanes[2] product_ic[25] (16 ends under 0.3 ns)
      rotator      +0.130

k2 decides. Its columns give the datapath 30 um more width than k1's and k3's, it has the least first-route
overflow and wire, and it is the only one that needs no timing repair after routing. Its overflow at the end is a
little above k1's because the router uses the 15 um lane between each column and the die edge (C1 in the design
review). k3's lanes were meant to take that traffic, but the narrower datapath area costs far more than they
give. The tightest area of all three is the gap between the residual's east end and the estimate column, the
south-east corner where the test ports and the TAP, BIST and estimator logic meet.

The build's layout is k2 with the ECO's hold margin raised to 0.08 ns and narrow Metal2 and Metal3 fill, which
the first routed pass asked for (run k4).

What was not done
=================

The attempts' power is our estimate, not sign-off's, and only the chosen layout went to sign-off. The trials
on release 1.4's RTL were not repeated on the build's RTL, and their databases are gone. The settings of k1 and
k3 are the build's with the lines in the table above changed, and are not committed as files of their own.
