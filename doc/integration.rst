==============================
Haddock-IRCR integration notes
==============================

``ircr`` is a flat hard block of 1988.16 x 1538.46 um on IHP SG13G2, with ten SRAM macros inside. It takes the
ranging zone's bins on the west edge, talks to the register bus on the north edge and has its clock, reset and
test ports on the south edge. The chip places it as a macro, feeds each rail through six via stacks from its
TopMetal2 straps, and times it with the Liberty views. What the block does at its ports is in the interface
specification (*Haddock-IRCR interface specification*), and how it works inside is in the design
specification (*Haddock-IRCR design specification*).

Unless another run is named, figures here come from the final layout of run s4 (commit f0a2c2f), which the clean
rebuild of run s5 at commit dc8261b reproduced exactly.

Outline and pins
================

The die runs from (0, 0) to (1988.16, 1538.46) um, and the core, where every cell and macro stands, from
(10.08, 11.34) to (1978.08, 1527.12) um. Signal pins are on Metal2 (0.20 x 0.72 um) on the north and south
edges and on Metal3 (0.72 x 0.20 um) on the west edge. The east edge has no pin. The supply pins are on
TopMetal1 and are described under Power below.

======  ===========================================================  =====  ======================  =======
edge    ports                                                        pins   position (um)           layer
======  ===========================================================  =====  ======================  =======
west    bin stream (``s_axis_*``)                                    35     y 742.14 to 813.54      Metal3
north   ``aclk``, ``aresetn``                                        2      x 1428.00 and 1435.20   Metal2
north   AXI4-Lite (``s_axil_*``) and ``irq``                         109    x 1447.20 to 1946.40    Metal2
south   ``clk``, ``rst_n``                                           2      x 628.80 and 631.20     Metal2
south   TAP, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   23     x 1358.40 to 1555.20    Metal2
======  ===========================================================  =====  ======================  =======

The bin stream enters between the two pairs of capture RAMs, the register bus lies east of the preamble table,
and ``clk`` and ``rst_n`` sit just west of the residual RAM. The pins of a bus are mostly not in bit order, because
the pin placer ordered them by wire length. The position, layer and shape of every pin, bit by bit, are in the
pin table (`ircr pins <pins.rst>`_), which ``make doc-pins`` writes from the final layout with
``scripts/pin_table.py``.

Clocks
======

``clk`` (115 MHz) and ``aclk`` (57.5 MHz) must come from one source, with every rising edge of ``aclk`` aligned
with a rising edge of ``clk``. The block times every path between them as synchronous, with one core period in
each direction, and has no synchronizers there. The chip must therefore hold the arrival of ``aclk`` at its pin
within 0.10 ns of the arrival of ``clk`` at its pin, early or late, at every corner. The two pins are on
opposite edges (``clk`` on the south edge, ``aclk`` on the north edge), so the chip's clock tree has to be
balanced to them on purpose. The block's constraints add the 0.10 ns to the setup and hold uncertainty of every
path between the two clocks (0.36 ns setup and 0.15 ns hold, against 0.26 ns and 0.05 ns elsewhere), so a path
that passed block sign-off still passes with the pins that far apart.

``tck`` is asynchronous to both and may run at up to 20 MHz. ``tms`` and ``tdi`` are sampled on its rising edge,
and ``tdo`` changes on its falling edge.

The block's own insertion delay, from the flow's report of the final stage (extracted wires, capacitance not
scaled):

=========  ==============================  =====================  ==============
clock      sinks                           slow corner, mean      fast corner
=========  ==============================  =====================  ==============
``clk``    4,672 register clock pins       1.445 ns (1.379 to     0.581 ns
                                           1.569 ns)
``aclk``   189 register clock pins         1.487 ns               0.574 ns
``clk``    22 SRAM clock pins              1.335 ns               0.541 ns
=========  ==============================  =====================  ==============

The SRAM clock pins are tapped about 0.15 ns early on purpose, to give the macros' read paths more time. The
Liberty views carry this latency in their arcs.

Resets
======

Each domain has its own reset, and the three are independent. ``rst_n`` and ``aresetn`` pass through two-flop
synchronizers that synchronize both assertion and release, so the clock of each must run while it is low.
``trst_n`` resets the TAP asynchronously and needs no clock.

=============  ============  ==================  =======================================================
reset          clock         minimum low time    at the ports
=============  ============  ==================  =======================================================
``rst_n``      ``clk``       4 ``clk`` cycles    ``s_axis_tready`` is low from the first cycle of the
                                                 synchronized reset
``aresetn``    ``aclk``      4 ``aclk`` cycles   the AXI4-Lite ready signals are low from the first
                                                 cycle of the synchronized reset
``trst_n``     none          1 ``tck`` period    the TAP goes to Test-Logic-Reset and a BIST request
                                                 is dropped
=============  ============  ==================  =======================================================

The minimum covers the two synchronizer stages, the cycle in which the synchronized reset is applied, and one
cycle of margin. Resets asserted together act as the union of their effects, and the design specification
(Resets) gives what each does alone. The testbench's power-on reset holds all three low together for 12
``clk`` cycles with every clock running. With ``test_mode`` high the synchronizers are bypassed and the reset
ports drive the registers directly.

Port timing
===========

The budgets below are the time that the chip may use outside the block. For ``clk`` and ``aclk`` they count
from the mean arrival of that clock at the block's registers, and for the TAP from the edge at the ``tck`` pin.

================  ====================================  ======  ===================  ======================
interface         ports                                 clock   budget (max)         hold (min)
================  ====================================  ======  ===================  ======================
bin stream        ``s_axis_tdata``, ``tvalid``,         clk     3.5 ns               0.1 ns in, 0.0 ns out
                  ``tlast``, ``tready``
AXI4-Lite         ``s_axil_*``                          aclk    7.8 ns of 17.39 ns   0.1 ns in, 0.0 ns out
interrupt         ``irq``                               aclk    4.3 ns               0.0 ns
scan              ``scan_in``, ``scan_out``             clk     3.5 ns               0.1 ns in, 0.0 ns out
TAP               ``tms``, ``tdi``, ``tdo``             tck     20 ns                0.1 ns in, 0.0 ns out
================  ====================================  ======  ===================  ======================

Every input is modelled as driven by ``sg13g2_buf_2``, and every port is loaded with 10 fF. Sign-off read a skew
of 0.097 ns at the port registers of ``clk``.

The resets are asynchronous at the pins and have no budget. Inside the block the wire from each reset pin is
bounded to one core period (8.695 ns), with no hold check. ``scan_en`` and ``test_mode`` are held constant by case
analysis in every mode, so they have no budget either and must be steady before the clock edges that follow a
change.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Each rail has six pins on TopMetal1, each
6.00 x 10.00 um, three on the south edge and three on the north edge at the same x, about one sixth, one half
and five sixths of the die width. The chip's TopMetal2 straps must drop a via stack onto every one of them.

=======  ======================================
rail     pin centre x, north and south (um)
=======  ======================================
``VDD``  322.38, 985.14, 1647.90
``VSS``  334.38, 997.14, 1659.90
=======  ======================================

Sign-off read a static drop of 0.427% on ``VDD`` and 0.429% on ``VSS`` at the peak power of the workload, against
the specification's 2% at 1.25 times peak power (1.6% at peak). It applies ideal sources at these pins, so the
chip's own drop down to the pins adds to the block's, and the chip must budget the two together. Sign-off's
power figure for the workload run is 49.03 mW.

TopMetal2 corridors
-------------------

The chip's straps cross the block on TopMetal2, and the block draws no TopMetal2 of its own except fill, which
the density rule requires. Fill stays out of three vertical corridors over the full height of the block, each
60 um wide and centred on one pair of feed pins, and also keeps 5 um from each corridor edge:

==========  ========================
corridor    x (um)
==========  ========================
west        301.36 to 361.36
middle      964.08 to 1024.08
east        1626.80 to 1686.80
==========  ========================

The block's LEF blocks TopMetal2 everywhere outside the corridors, so the chip's router places its straps only
inside them. A strap inside a corridor keeps the 5 um that the kit's rule asks of a line wider than 5 um that
runs beside other metal for more than 50 um (TM2.bR). Our own check found no such violation on the filled GDS
(run s5).

Test
====

Every flip-flop of the ``clk`` and ``aclk`` domains is a muxed-D scan flop, on one of eight chains. The TAP's own
flops (on ``tck``) and the spare flops are on no chain, and the SRAMs are tested by BIST. We measured the chains
with ``scripts/scan_chains.py`` on the stitched netlist of the run s4 layout (commit f0a2c2f). The final and LVS
netlists give the same chains, and every ``scan_out`` carries its chain's data without inversion.

=======  =====  ======  ==================================
chain    clock  flops   ports
=======  =====  ======  ==================================
0        clk    667     ``scan_in[0]``, ``scan_out[0]``
1        clk    667     ``scan_in[1]``, ``scan_out[1]``
2        clk    668     ``scan_in[2]``, ``scan_out[2]``
3        clk    667     ``scan_in[3]``, ``scan_out[3]``
4        clk    668     ``scan_in[4]``, ``scan_out[4]``
5        clk    667     ``scan_in[5]``, ``scan_out[5]``
6        clk    668     ``scan_in[6]``, ``scan_out[6]``
7        aclk   189     ``scan_in[7]``, ``scan_out[7]``
=======  =====  ======  ==================================

That is 4,861 scan flops. To shift, the tester holds ``scan_en`` and ``test_mode`` high and pulses ``clk`` and
``aclk`` together at up to 25 MHz. ``test_mode`` makes every clock gate transparent and hands the resets to the
reset ports. Our scan testbench holds ``rst_n`` and ``aresetn`` high and ``trst_n`` low, changes ``scan_in`` while
the clocks are low and reads ``scan_out`` before each rising edge, and so shifted every chain of the final netlist
(run s4). The tester should hold the resets the same way. Loading the longest chain takes 668 cycles. In
functional use ``scan_en`` and ``test_mode`` must both be 0.

TAP
---

The TAP follows IEEE 1149.1 and starts in ``IDCODE``. Its instruction codes, register lengths and bit fields are
in the interface specification (TAP and BIST).

=============  ====================================================================
instruction    use
=============  ====================================================================
``IDCODE``     the block's identification code, selected after a TAP reset
``BIST_CTRL``  the BIST start request
``BIST_STAT``  BIST running, done and one fail flag for each macro
``BYPASS``     one-bit bypass, also selected by every unused code
=============  ====================================================================

BIST
----

BIST runs March C- on all ten macros on ``clk``, which the BIST mode times at 115 MHz, and the block is out of
service meanwhile. The testbench runs it as follows:

1. Load ``BIST_CTRL`` and shift in 1. The request takes effect at Update-DR, and the testbench reads
   ``STATUS.BIST`` as 1 after 16 ``clk`` cycles. The engine drops ``s_axis_tready``, drains and then starts BIST.
2. Load ``BIST_STAT`` and poll it until running is set, then until done is set. From an idle block, done came
   10,650 ``clk`` cycles after the request (run b3).
3. Read the result. A pass reads 0x002 (done, no fail flag). A set fail flag names the failing macro in the
   order of the interface specification (TAP and BIST).
4. Load ``BIST_CTRL`` and shift in 0 to hand the block back. ``STATUS.BIST`` falls.
5. Reload the preamble table and the settings over AXI4-Lite and set ``CTRL.RUN`` again, because BIST overwrote
   the macros (``STATUS.PRE_LOST`` is 1) and cleared ``RUN``.

Done and the flags stay until the next start. A TAP reset during BIST stops it, and the block comes back as after
BIST.

Views
=====

``make handoff`` writes the views into ``build/ircr/handoff/``:

==========================================  ======================================================================
file                                        contents
==========================================  ======================================================================
``ircr.gds``                                the filled layout, cells and macros streamed from the kit
``ircr.lef``                                abstract with pins, every routing layer blocked but at the pins, and
                                            TopMetal2 open only in the three corridors
``ircr.v``                                  LVS netlist with supply connections, fill cells left out
``ircr_typ.spef``                           parasitics from the kit's extraction rules, which hold one nominal RC
                                            model
``ircr_slow.spef``                          the same with every capacitance scaled by 1.12, as sign-off reads the
                                            slow corner
``ircr_fast.spef``                          the same scaled by 0.88, for the fast corner
``ircr_slow.lib``                           timing view of the functional mode at the slow corner, from that
                                            corner's SPEF
``ircr_typ.lib``                            the same at the typical corner
``ircr_fast.lib``                           the same at the fast corner
``ircr_func.sdc``                           constraints of the functional mode as the timer writes them on this
                                            layout, with the port delays resolved, sourcing no other file
``ircr_shift.sdc``                          the same for scan shift
``ircr_bist.sdc``                           the same for BIST
``ircr_timing_MODE_CORNER.rpt``             for each mode at the slow and fast corners, worst slacks, the worst
                                            path of each clock pair and each port group, clock latency and skew
``ircr_timing_MODE_CORNER_paths.rpt``       the 20 worst setup and hold paths of each path group, in full
``ircr_ir_VDD.rpt``, ``ircr_ir_VSS.rpt``    static IR drop of each rail at the workload's peak and at 1.25 times it
``ircr_spare_map.txt``                      the spare cells, described below
``README.rst``                              what the folder holds, and the commit and run it was written from
==========================================  ======================================================================

What the views leave out
------------------------

The SPEF files, the timing views and the timing reports see no metal fill, which only the GDS carries. Run f1
bounded its effect with every fill shape grounded. Setup at the slow corner went from +1.287 ns to +0.853 ns and
hold at the fast corner from +0.064 ns to +0.029 ns, both still positive. The timing reports come from the layout
tool's extraction, which gives about 2.7% more capacitance than sign-off's, so their slow-corner setup reads up
to 0.09 ns lower than sign-off's (run e1).

The Liberty views hold the functional mode only, written from the functional constraints, so shift and BIST
appear only in the timing reports and their SDC. The view writer keeps no exception that has a ``-to`` or a
``-through``, and an exception between two clocks has no counterpart at the pins of a view. Every exception in
the block's constraints is listed here with what the chip does about it:

.. list-table::
   :header-rows: 1

   * - exception
     - in the Liberty views
     - what the chip does
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
     - no, it names clocks, and its paths lie inside the block
     - declares ``tck`` asynchronous to ``clk`` and ``aclk``, and nothing more
   * - ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
     - no, as above
     - as above
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
     - no, as above
     - as above
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
     - no, as above
     - as above
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n aresetn}]``
     - as a setup check against ``clk`` and ``aclk``
     - treats both pins as asynchronous, which the block's synchronizers allow, or times the setup check where a
       register of that clock drives the pin
   * - ``set_false_path -hold -from [get_ports {rst_n aresetn}]``
     - yes, the views have no hold check on these pins
     - no hold check on these pins
   * - ``set_max_delay 8.695 -ignore_clock_latency -from [get_ports trst_n]``
     - as setup checks against both edges of ``tck``
     - treats the pin as asynchronous, as for the other resets
   * - ``set_false_path -hold -from [get_ports trst_n]``
     - yes, the views have no hold check on this pin
     - no hold check on this pin

The first four are in the clock constraints and the last four in the port constraints, and each carries its
reason there. The block has no multicycle path and no clock groups. The extra uncertainty between ``clk`` and
``aclk`` is not in the views either, and the pin-to-pin skew of the Clocks section stands in for it. The BIST
mode's case analysis on the engine's BIST select registers is inside the block and has no counterpart in the
views.

Spare cells
===========

Spare cells stand in 116 clusters, 88 on a grid of 11 by 8 over the core (pitch 178.9 by 189.5 um) and 28 more
where moving a cluster off a macro left a point out of reach. Every point of the core lies within 143.3 um of a
cluster (run s4). A cluster contains these cells, and cluster ``n`` names them ``spare_n_KIND_i``:

=========  ===================  =====
kind       cell                 count
=========  ===================  =====
``nand2``  ``sg13g2_nand2_1``   2
``nor2``   ``sg13g2_nor2_1``    2
``inv``    ``sg13g2_inv_1``     2
``buf``    ``sg13g2_buf_1``     1
``flop``   ``sg13g2_dfrbpq_1``  1
``tie``    ``sg13g2_tielo``     2
=========  ===================  =====

That is 928 spare cells, 1.55% of the instances. Every input of a cluster, the flop's ``D``, ``CLK`` and
``RESET_B`` included, is tied low by one of the cluster's two tie cells over the net ``spare_n_tie_k_net``, at
most eight inputs to a tie cell. The gates and tie cells are marked dont-touch. The flop is not, because the clock
tree builder stops at a dont-touch flop.

``ircr_spare_map.txt`` has one line a spare cell after its comment line, sorted by instance name. It gives the
cluster, the instance, the cell, the lower-left corner in um, the orientation, and each input as
``PIN=TIE_INSTANCE:LEVEL``. The line of cluster 0's flop, for example, reads (wrapped here)::

      0 spare_0_flop_0           sg13g2_dfrbpq_1       97.440   105.840 MX
        RESET_B=spare_0_tie_1:0 D=spare_0_tie_1:0 CLK=spare_0_tie_1:0

Known weaknesses
================

* The SRAM macros are the kit's black boxes in DRC and LVS.
* The Liberty views carry the functional mode only, and not the four exceptions between clocks listed under
  Views.
* The fill's effect on timing is an estimate (run f1), not part of the signed-off timing, and IR drop was not
  estimated with fill, since the fill touches neither rail.
* Glitch power is not counted, and 1,045 of 16,644 points of the sign-off command's RTL comparison rest on
  random simulation.
* The sign-off testbench leaves six mutants alive, four in the BIST collars and the TAP's fail flags, one on the
  preamble RAM's gate enable and one on the BIST gate's test input. It sees only the ports, where none of them
  shows. The fault-injection testbench catches all six (run b3).
* Scan capture (``scan_en`` low with ``test_mode`` high) is not a mode of the constraints, so it was never timed.
  The changes of ``scan_en`` and ``test_mode``, which every mode holds constant, were not timed as paths either.
  Only the slew and load of the ``scan_en`` tree are checked.
