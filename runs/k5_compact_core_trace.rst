=====================================================
k5: the compact derivative's setup on a larger core
=====================================================

Run k1 records that, with the same floorplan, a core 1.44 um wider and 3.78 um taller (1700.64 x 1311.66 um,
derived from the build's netlist) read -0.436 ns of setup before the post-route ECO, where the frozen core of
1699.20 x 1307.88 um reads +0.745 ns with no setup to repair. We traced that layout's worst paths by class and by
where their cells sat. The loss is two nets of the rotator that the route stage's hold round sent around the
estimate column, and the run also differed from the frozen core in its spare grid, which k1 does not say. Release
1.5's layout is unchanged, and nothing here was committed to its settings.

The larger core's run, repeated
===============================

The flow log of the larger core's attempt (not kept in the repository) and a run of the same core with today's
settings are the same line for line through hold repair, apart from the line that reports the fixed core, and part
at the spare cells::

  attempt:        spare grid 9 x 7, pitch 189.0 x 187.4 um
                  spares 584 in 73 clusters, 0.98% of 59604 instances, farthest core point 144.5 um from a cluster
  today's pitch:  spare grid 12 x 9, pitch 141.7 x 145.7 um
                  spares 864 in 108 clusters, 1.44% of 59954 instances, farthest core point 144.1 um from a cluster

The build's settings, with their 150 um spare pitch, did not exist yet, and the flow's default of 190 um applied.
So we built four layouts from commit 5bd63d8, each in its own checkout with only these lines of
``grades/ircr_compact/settings.tcl`` changed, at four threads:

===========  ===================  ===========  ================================================
layout       ``fixed_core_size``  spare pitch  what it is
===========  ===================  ===========  ================================================
frozen       1699.20 1307.88      150 um       release 1.5's settings
frozen, 190  1699.20 1307.88      190 um       the spare grid of the attempt on the frozen core
larger       1700.64 1311.66      150 um       the core change alone
larger, 190  1700.64 1311.66      190 um       the attempt
===========  ===================  ===========  ================================================

The layout "larger, 190" gave the attempt's log line for line through routing (the attempt ran at eight threads)
and the same -0.436 ns, so it is that layout. The frozen layout gave run k2's +0.745 ns and 830 tracks of overflow.
The larger core alone reads +0.651 ns, and the 190 um grid alone +0.869 ns. Neither change fails on its own.

Cause
=====

All six failing ends of "larger, 190" are the rotator's products ``product_qc[27]`` to ``[32]``, from the strip's
register ``rotator_stripped_q[19]``. In the frozen layout the same pair of registers has +1.863 ns.

The larger core places the rotator's product logic about 130 um further north than the frozen core does (the
failing paths' synthesized cells moved 142 um at the median, 239 um at most, and ``product_qc[30]`` sits in the
lower estimate channel, 50 um from its mouth, instead of in the pocket under the east column). The decode of the
stripped operand did not follow. Its repair buffer (``rebuffer3662``, a ``buf_1``) and the inverter after it
(``_064029_``, an ``inv_1``) sit at the top of the south-east gap between the residual and the estimate column
(x 1273 um, y 257 to 261 um), the router's tightest area, and drive loads both in the pocket (y 227 um) and 130
to 145 um north. Both larger layouts share this placement and the clock tree, since the spare cells come after
them, and the failing path's launch and capture latencies differ by 0.013 and 0.011 ns between the two.

At the first global route both nets are short and the path reads +1.054 ns (timed as the route stage times it,
without OCV). The hold round then adds 150 delay cells, only one of them near the corner (x 1150 to 1400 um,
y under 650 um), and moves no cell there. The incremental global route that closes the round
still routes both nets again, with none of their pins moved, and sends them around the estimate column: on Metal5
over estimate RAM 3 to the 15 um lane at the east die edge, down it on Metal4 and back west under the RAM. The
path loses 1.08 ns in that round, to -0.025 ns, and detailed routing keeps the detour. With the 150 um grid the
same round sent only the inverter's net round, and the path lost 0.44 ns, to +0.686 ns.

===========================================  ==================  ==================  =======
net (driver)                                 larger, 190         larger              pin box
===========================================  ==================  ==================  =======
``rebuffer3662``, guides at the first route  468 um, 0.030 pF    367 um, 0.024 pF    110 um
``rebuffer3662``, after the hold round       1,253 um, 0.100 pF  360 um, 0.027 pF
``rebuffer3662``, routed                     875 um              113 um
``_064029_``, guides at the first route      540 um, 0.056 pF    547 um, 0.064 pF    279 um
``_064029_``, after the hold round           1,354 um, 0.132 pF  1,426 um, 0.136 pF
``_064029_``, routed                         1,023 um            1,030 um
===========================================  ==================  ==================  =======

Guide lengths sum the global route's boxes and over-count, and capacitances are wire only, from the global
routes. The stages on the routed layouts, with the extracted load (``report_checks``, fanout, load, slew, delay)::

  larger, 190   8  0.144  0.912  0.874  4.057 ^ rebuffer3662/X (sg13g2_buf_1)
                6  0.186  1.043  1.305  5.368 v _064029_/Y (sg13g2_inv_1)
  larger        8  0.046  0.302  0.451  3.647 ^ rebuffer3662/X (sg13g2_buf_1)
                6  0.150  0.768  0.780  4.429 v _064029_/Y (sg13g2_inv_1)

Congestion is not the cause in itself. Both larger layouts end global routing with less overflow than the frozen
one, in the south-east gap too, and the detours come from which nets the router sends round the column, not from
how many tracks are short. The estimate column blocks Metal2 to Metal4 and stands against the core edge, so a net
between the pocket under it and the rest of the core leaves through the south-east gap or goes round the column.

The frozen layout's own worst path takes the same way round. ``mean[1]`` sits in the pocket (1453, 206 um) and its
repair buffer (``rebuffer9395``, a ``buf_2``) drives registers in the gap between the estimate pairs
(y 660 to 675 um) through 1,368 um of wire for a 545 um pin box: east to the lane, west over estimate RAM 3, north
beside the column and east again. That stage takes 0.560 ns at 0.205 pF and sets the estimator's +0.745 ns. The
worst paths of "frozen, 190" carry one such net too (822 um for a 113 um box, at the same corner).

Judged at placement, nothing warns. With ideal clocks and estimated wires only the macro reads come within 1 ns
in either core (+0.98 and +0.97 ns), and the rotator's pair reads +2.398 ns on the frozen core and +1.908 ns on
the larger one. The first global route reads +0.912 ns on the frozen layout and +0.869 ns on "larger, 190".

Results
=======

Setup and hold are ``func`` at the slow corner. "Before the ECO" and "after" are the ECO stage's own timing
(capacitance scaled by 1.12, 5% OCV), global route figures are the route stage's (no OCV), overflow is global
routing's at the end against the capacity that the layer adjustments leave (every such edge has free tracks),
and the by-region split sums the congestion report's markers by where their centre lies.

=====================================  =============  =============  =============  =============
figure                                 frozen         frozen, 190    larger         larger, 190
=====================================  =============  =============  =============  =============
spare clusters, share                  108, 1.44%     73, 0.98%      108, 1.44%     73, 0.98%
setup at global route, first           +0.912 ns      +0.957 ns      +0.796 ns      +0.869 ns
delay cells of the hold round          86             135            148            150
setup at global route, after it        +0.912 ns      +0.975 ns      +0.686 ns      -0.025 ns
hold at global route                   +0.068 ns      +0.059 ns      +0.053 ns      +0.058 ns
setup before the ECO, WNS              +0.745 ns      +0.869 ns      +0.651 ns      -0.436 ns
setup before the ECO, TNS, ends        0              0              0              -1.674 ns, 6
setup after the ECO                    +0.745 ns      +0.871 ns      +0.648 ns      +0.011 ns
overflow of the first routes (tracks)  15,698         15,761         15,302         15,181
overflow at the end (tracks, edges)    830, 390       752, 317       494, 320       529, 335
  east lane                            344            348            132            163
  south-east gap                       168            145            105            81
  south-west gap                       66             70             35             56
  rest of the core                     252            189            222            229
tightest area                          118%           117%           112%           113%
router markers                         0              0              0              0
=====================================  =============  =============  =============  =============

Worst setup by class on the routed layouts before the ECO (``scripts/path_classes.tcl`` with extraction, 5% OCV),
with the ends within 1 ns of failing and those under 0.3 ns. A class left out reads over +1.0 ns.

=============  ===================  ===================  ===================  ===================
class          frozen               frozen, 190          larger               larger, 190
=============  ===================  ===================  ===================  ===================
rotator        over +1.0            over +1.0            +0.650, 7, 0         -0.440, 21, 8
estimator      +0.750, 8, 0         +0.870, 3, 0         +0.720, 16, 0        +0.730, 24, 0
lanes          over +1.0            over +1.0            +0.990, 2, 0         +0.760, 42, 0
regenerator    +1.000, 1, 0         over +1.0            over +1.0            +0.870, 3, 0
strip          over +1.0            over +1.0            over +1.0            +0.960, 6, 0
=============  ===================  ===================  ===================  ===================

At placement the frozen and larger cores read only the macro reads within 1 ns (+0.980 with 4 ends, +0.970 with
7). The 190 um layouts share their placement.

From the reports of "larger, 190"::

  func_slow    setup  -0.436 ns (total   -1.674)  hold   0.289 ns (total    0.000)
  failing ends: setup 6, hold 0
  rotator   21   8   -0.440  u_resolver.u_datapath.u_strip.rotator_stripped_q[19]$_DFF_P_/Q ->
                             u_resolver.u_datapath.u_rotator.product_qc[30]$_DFF_P_/D
  [INFO GRT-9011] Tightest area (1252.8, 230.4) (1281.6, 259.2) um: 113% of what detailed routing can fill

and from its hold round, replayed::

  first rebuffer3662/X   guides  45,   468.0 um of boxes, wire capacitance 0.0298
  first _064029_/Y       guides  36,   540.0 um of boxes, wire capacitance 0.0559
  first product_qc[30] slack 1.054 ns
  incremental rebuffer3662/X   guides  48,  1252.8 um of boxes, wire capacitance 0.1003
  incremental _064029_/Y       guides  44,  1353.6 um of boxes, wire capacitance 0.1319
  incremental product_qc[30] slack -0.025 ns
  x 1150 to 1400, y under 650: 1 cells added, 0 moved by the hold round

What follows for an ECO
=======================

The margin of this floorplan rests on which nets of the south-east corner the router sends around the estimate
column, and the frozen layout's +0.745 ns already includes one such net. A global route run again over the block
can pick others, with no pin of theirs moved, so an ECO must keep the wires of the nets it does not change and
must read the rotator and the estimator again with extraction whenever a wire in that corner changes. The
specification's section on the compact derivative gives the guidance.

Commands
========

In each checkout, with ``build`` a link to its own build folder::

  make GRADE=compact THREADS=4 final      (frozen and larger)
  make GRADE=compact THREADS=4 eco        (frozen, 190 and larger, 190)

Path classes, with the variables that make exports for the build and ``$(LAYOUT)`` the router's command line
from the make include in ``tools/``::

  LAYOUT_DB=build/ircr_compact/5_2_route.odb PARASITICS=extract PATH_REPORT=route.txt \
    $(LAYOUT) scripts/path_classes.tcl
  LAYOUT_DB=build/ircr_compact/3_3_place.odb PARASITICS=placement PATH_REPORT=place.txt \
    $(LAYOUT) scripts/path_classes.tcl

In the same session after the class table, the worst 60 ends of each group and every instance's place, then in
the other layouts the paths to the worst 50 ends of "larger, 190"::

  report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
  report_checks -path_delay max -from [get_cells {...rotator_stripped_q\[19\]$_DFF_P_}] \
    -to [get_pins {...product_qc\[30\]$_DFF_P_/D}]

The hold round was replayed on ``4_3_finish.odb`` with the route stage's own commands (``global_route``,
``repair_antennas``, then ``global_route -start_incremental``, ``repair_timing -hold``, ``detailed_placement``
and ``global_route -end_incremental``), reading each net's guides (``getGuides``), its wire capacitance
(``report_net``) and the path's slack after each step, and every cell's place before and after the round. The
routed lengths are ``[$net getWire] getLength`` on ``5_2_route.odb``, and the pin boxes come from the centres of
the net's instances. The detours were looked at in OpenROAD's ``save_image``, off screen, on a DEF of each routed
layout that kept only the traced nets' wires.

What was not checked
====================

None of these layouts went to sign-off, and their figures are the ECO stage's and the layout tool's timer's. The
frozen layout was built at four threads, not at k2's eight, and read the same figures. Why the incremental global
route takes these nets and not others was not traced inside the router. No remedy was tried on the larger core,
such as upsizing the two drivers before routing or keeping the hold round from routing the whole block again, and
release 1.5's layout and settings stay as they are. Only ``func`` at the slow corner was read by class, and the
other modes only through the ECO stage's table, where ``bist`` read as ``func`` and shift, capture and the fast
corner had over 3.3 ns in every layout. The 190 um grid gives 0.98% of the instances as spares, under the
specification's 1.5%, so those two layouts would not pass our spare check either; it was not run on them. The
attempt's own database is gone, and "larger, 190" stands in for it by its identical log.