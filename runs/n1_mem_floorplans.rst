========================================================
n1: first passes and floorplans of the memory derivative
========================================================

The memory derivative holds the four estimate windows in one 1,024-word macro, and asks for a die of at most
2,230,000 um2. Its netlist came from synthesis in seconds and the flow reaches the final layout in under a minute
at eight threads, so every placement of the estimate macro was judged on its routed layout after the post-route
ECO, in the flow's own timing (every mode, 5% OCV, capacitance scaled as sign-off scales it).

First passes
============

Synthesis gave 51,209 cells, 4,624 of them registers (release 1.5: 52,902 and 4,930), and estimated the clock met
with 0.17 ns to spare after layout. The floorplan derived a core of 1647.84 x 1270.08 um for 70%, which left the
centred preamble table 9.6 um from the capture column, under two 5 um keep-outs. We froze the core at
1665.12 x 1281.42 um, a die of 1685.28 x 1304.10 um (2,197,774 um2).

The first layout stopped in the spare stage::

  Error: decap_spares.tcl, 211 spare clusters still leave (1657.92, 631.34) 182.1 um away

That point lies on the core edge beside the macro, which stood 5 um from the edge as the columns do. The macro is
336.46 um tall, so points beside its middle are far from every row above and below it. A strip of 30 um and then
32 um of core between the macro and the edge gave rows of 24.96 um on the site grid, too short for a cluster of
29.28 um, and the same error came back. With 36 um the rows hold a cluster, and the error moved inside the macro::

  Error: decap_spares.tcl, 235 spare clusters still leave (1380.08, 671.34) 156.5 um away

No row can bring the middle of the macro within 150 um: it lies 168.2 um from the nearest macro edge. The flow now
reports such points and holds the rest of the core to its aim, where a build allows it (the derivative's settings
do), and our spare check keeps the 150 um limit everywhere (design review M1). Points whose best row lies within
5 um of the aim were left in the search too at first, and legalization then moved a cluster so that one of them
read 151.1 um, so the flow now leaves out points that no row brings within the aim less that margin.

Placements of the estimate macro
================================

Each from the same netlist, with every other setting equal:

=======================================  =================  ==============  ========  ===========  ==================
placement                                setup before and   hold after ECO  overflow  utilization  floorplan check
                                         after ECO (ns)     (ns)
=======================================  =================  ==============  ========  ===========  ==================
centred on the east edge, pins south     +0.479, +0.482     +0.101          7         68.35%       2 failed
the same in a core of 1690.08 x          +0.292, +0.298     +0.080          5         67.57%       1 failed
1277.64 um
centred on the east edge, pins north     +0.433, +0.433     +0.100          5         68.39%       passed
at 0.65 of the height, pins south        +0.320, +0.320     +0.082          5         68.40%       not run
=======================================  =================  ==============  ========  ===========  ==================

Setup is ``func`` and ``bist`` at the slow corner, hold ``func`` at the fast corner, overflow the tracks over the
global router's adjusted capacity (none over the physical tracks). Every run routed with no marker and no antenna
fault, and kept its spares within 145.3 um outside the macro.

The first placement failed our floorplan check twice::

  FAIL pins of u_preamble_ram.u_macro face the back of u_estimate_ram.u_macro
  FAIL 2 soft blockages, where the four channel mouths need one each

The second was the check's own: a single macro has no channels, so the check now expects the mouths of the columns
of four only. The first is real. The preamble table (x 450.24 to 1234.72 um) is wider than the residual (499.68 to
1185.17 um) and both are centred, so a macro whose pins face south toward the residual's pin edge always lies,
for 12 um, under the preamble table's pin edge with its back. A core 25 um wider and one row lower (die
1710.24 x 1300.32 um, 2,223,859 um2) moved the macro clear of the preamble table, but then its pins faced the die
edge past the residual, and setup fell to +0.298 ns, under the +0.30 ns goal. Facing north, the macro's pins look
up to the preamble table's pin edge and its back clears the residual's, the check passes, and setup keeps
+0.433 ns. That placement went on. The fourth placement has the first's x range and would fail the same way, and
it lost 0.16 ns besides.

The worst paths of the chosen layout are a lane's and the estimator's multipliers, as in release 1.5::

  u_resolver.u_datapath.lanes[1].u_lane.product_qc[31]$_DFF_P_/D    +0.48 ns (first placement)
  u_resolver.u_datapath.u_estimator.estimate_middle[30]$_DFF_P_/D   +0.49 ns

and the estimate macro's read into ``u_estimate_ram.dout_q`` keeps more than +0.4 ns, although the 1,024-word
macro gives its data 0.7 ns later than a capture RAM.

Unchecked here: power (judged at sign-off, run n2), and the first placement's own power and IR.
