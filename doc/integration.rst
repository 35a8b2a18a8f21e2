==============================
Haddock-IRCR integration notes
==============================

``ircr`` is a flat hard block of 1988.16 x 1538.46 um on IHP SG13G2, with ten SRAM macros inside. It takes the
ranging zone's bins on the west edge, talks to the register bus on the north edge and has its clock, reset and
test ports on the south edge. The chip places it as a macro, feeds each rail through six via stacks from its
TopMetal2 straps, and times it with the Liberty views. What the block does at its ports is in the interface
specification (*Haddock-IRCR interface specification*), and how it works inside is in the design
specification (*Haddock-IRCR design specification*).

Unless another run is named, figures here come from the final layout of release 1.1, signed off in run s7
(commit 37ca5d3) and rebuilt from a clean clone in run v2. Release 1.0 (runs s4 and v1) had the same placement,
pins and scan chains, and a clock tree, routing and figures that differ slightly. Release 1.8 lays every build out
again from the mended RTL, in the same outlines and pins, and its figures, which differ slightly from those here,
are in run v12. Release 1.2 and the 130 MHz grade, release 1.3, are described in their own sections below.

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
``clk``    4,672 register clock pins       1.510 ns (1.456 to     0.609 ns
                                           1.601 ns)
``aclk``   189 register clock pins         1.488 ns               0.575 ns
``clk``    22 SRAM clock pins              1.388 ns               0.564 ns
=========  ==============================  =====================  ==============

The SRAM clock pins are tapped about 0.12 ns early on purpose, to give the macros' read paths more time. The
Liberty views carry this latency in their arcs.

Resets
======

Each domain has its own reset, and the three are independent. ``rst_n`` and ``aresetn`` pass through two-flop
synchronizers that synchronize both assertion and release, so the clock of each must run while it is low.
``trst_n`` resets the TAP asynchronously and needs no clock. At power-up the chip must hold ``trst_n`` low together
with ``rst_n``, because the TAP has no power-on reset of its own.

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
of 0.108 ns at the port registers of ``clk``.

In functional use and BIST the resets are asynchronous at the pins and have no budget. Inside the block the wire
from each reset pin is bounded to one core period (8.695 ns), with no hold check, because a synchronizer follows
``rst_n`` and ``aresetn``, and a release of ``trst_n`` cannot leave the TAP in an illegal state. ``scan_en`` is
held at 0 there by case analysis.

Test modes
----------

In scan shift and stuck-at capture the tester pulses ``clk`` and ``aclk`` together at 40 ns, and the modes also
time ``tck`` at 50 ns, the periods of the specification's limits, so the data ports keep the budgets above. The
manufacturing test patterns hold ``tck`` low and ``trst_n`` low (see Manufacturing test). ``test_mode``
hands the resets to the ports past their synchronizers, so in both test modes the resets are synchronous inputs
of the tester and are timed for setup and hold, or recovery and removal for ``trst_n``. ``scan_en`` is held at 1
in shift and switches in capture. The tester must meet these budgets, which count from the mean arrival of the
clock at the block's registers, for ``trst_n`` too, unlike the other TAP inputs. The hand-off's ``ircr_shift.sdc``
and ``ircr_capture.sdc`` name the register whose clock pin stands for that arrival (``-reference_pin``):

=============  =================  ======  ============  ==========
port           modes              clock   budget (max)  hold (min)
=============  =================  ======  ============  ==========
``scan_en``    capture            clk     20 ns         0.1 ns
``rst_n``      shift, capture     clk     20 ns         0.1 ns
``aresetn``    shift, capture     aclk    20 ns         0.1 ns
``trst_n``     shift, capture     tck     20 ns         0.1 ns
=============  =================  ======  ============  ==========

The ``scan_en`` tree reaches the enable pin of every one of the 4,861 scan flops, and the budget is half the
tester's period, so the tester changes ``scan_en`` in the first half of the cycle that follows a rising clock edge.
The capture-mode timing of that path is given under Test.

``test_mode`` is held at 1 in both test modes and at 0 in the others, so none of them times it. The chip must
drive it from a register that holds it for the whole test session, change it only while ``clk`` and ``aclk`` are
stopped, and let it settle for at least one tester period (40 ns) before the first shift edge. The latest path
from ``test_mode`` to any register or macro takes 6.867 ns at the slow corner (``ircr_timing_test_mode_slow.rpt``).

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

Sign-off read a static drop of 0.433% on ``VDD`` and 0.437% on ``VSS`` at the peak power of the workload, against
the specification's 2% at 1.25 times peak power (1.6% at peak). It applies ideal sources at these pins, so the
chip's own drop down to the pins adds to the block's, and the chip must budget the two together. Sign-off's
power figure for the workload run is 49.08 mW. The hand-off's own IR reports read 0.456% and 0.460% at 42.81 mW,
because the layout tool reads the flops' clock-pin power and the cells' ties to the rails differently (run i1).
Both are far inside the limit, and the block is signed off with sign-off's figures.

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
(run s7).

Test
====

Every flip-flop of the ``clk`` and ``aclk`` domains is a muxed-D scan flop, on one of eight chains. The TAP's own
flops (on ``tck``) and the spare flops are on no chain, and the SRAMs are tested by BIST. We measured the chains
with ``scripts/scan_chains.py`` on the stitched netlist of the run s4 layout (commit f0a2c2f), whose placement
release 1.1 shares. The final and LVS netlists give the same chains, and every ``scan_out`` carries its chain's
data without inversion.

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
(runs s4 and s7). The manufacturing test patterns use the tester cycle given under Manufacturing test
instead. Loading the longest chain takes 668 cycles. In functional use ``scan_en`` and ``test_mode`` must
both be 0.

To capture, the tester lowers ``scan_en`` after the last shift edge, pulses ``clk`` and ``aclk`` with every flop
taking its functional input, and raises ``scan_en`` again before the next shift, each change within the budget
under Port timing. The resets may stay high as in the testbench, or be pulsed within their budgets. Capture is
timed as a mode of its own at the tester's periods, and these are its slacks on the release layout (hand-off
timing reports, run s7):

===============================================  ===========  ===========
paths                                            slow corner  fast corner
===============================================  ===========  ===========
every path, setup                                3.612 ns     4.283 ns
every path, hold                                 0.324 ns     0.069 ns
``scan_en`` to the scan enables, setup           12.776 ns    17.147 ns
``scan_en`` to the scan enables, hold            0.660 ns     0.254 ns
``rst_n``, ``aresetn``, setup                    10.818 ns    11.499 ns
``rst_n``, ``aresetn``, hold                     0.380 ns     0.176 ns
``trst_n``, recovery                             3.782 ns     4.374 ns
``trst_n``, removal                              0.528 ns     0.230 ns
===============================================  ===========  ===========

The ``scan_en`` tree takes about 6.4 ns from the pin to the latest enable at the slow corner, so a change
reaches every flop well inside the half period that the budget leaves.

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

Done and the flags stay until the next start request, and from that request on ``BIST_STAT`` shows neither until
the new run has finished. A core reset clears them too. ``BIST_STAT`` changes only on ``tck`` edges and shows the
cleared flags from the edge that the interface specification (TAP and BIST) gives, so a scan from Run-Test/Idle
with ``tck`` stopped since the reset still reads the result from before it. Software that reads the result after
resetting the core therefore clocks ``tck`` once in Run-Test/Idle after the reset and before the scan. A bus reset
or a TAP reset alone keeps done and the flags. A TAP reset during BIST stops it, and the block comes back as after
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
``ircr_shift_slow.lib``,                    timing views of scan shift at the slow and fast corners
``ircr_shift_fast.lib``
``ircr_capture_slow.lib``,                  timing views of stuck-at capture at the slow and fast corners
``ircr_capture_fast.lib``
``ircr_func.sdc``                           constraints of the functional mode as the timer writes them on this
                                            layout, with the port delays resolved, sourcing no other file
``ircr_shift.sdc``                          the same for scan shift
``ircr_capture.sdc``                        the same for stuck-at capture
``ircr_bist.sdc``                           the same for BIST
``ircr_timing_MODE_CORNER.rpt``             for each mode at the slow and fast corners, worst slacks, the worst
                                            path of each clock pair and each port group, clock latency and skew
``ircr_timing_MODE_CORNER_paths.rpt``       the 20 worst setup and hold paths of each path group, in full
``ircr_timing_test_mode_slow.rpt``          the settling time of ``test_mode`` and its five latest paths
``ircr_ir_VDD.rpt``, ``ircr_ir_VSS.rpt``    static IR drop of each rail at the workload's peak and at 1.25 times it
``ircr_spare_map.txt``                      the spare cells, described below
``README.rst``                              what the folder holds, and the commit and run it was written from
==========================================  ======================================================================

The chip times each mode of the block with these views, and the SPEF files serve every mode:

===========  ==========================================  ====================  ===============================
mode         Liberty                                     constraints           timing reports
===========  ==========================================  ====================  ===============================
functional   ``ircr_slow.lib``, ``ircr_typ.lib``,        ``ircr_func.sdc``     ``ircr_timing_func_*``
             ``ircr_fast.lib``
shift        ``ircr_shift_slow.lib``,                    ``ircr_shift.sdc``    ``ircr_timing_shift_*``
             ``ircr_shift_fast.lib``
capture      ``ircr_capture_slow.lib``,                  ``ircr_capture.sdc``  ``ircr_timing_capture_*``,
             ``ircr_capture_fast.lib``                                         ``ircr_timing_test_mode_slow.rpt``
BIST         the functional views                        ``ircr_bist.sdc``     ``ircr_timing_bist_*``
===========  ==========================================  ====================  ===============================

What the views leave out
------------------------

The SPEF files, the timing views and the timing reports see no metal fill, which only the GDS carries. Run f1
bounded its effect with every fill shape grounded. On the release 1.1 layout setup at the slow corner went from
+1.161 ns to +0.969 ns and hold at the fast corner from +0.062 ns to +0.045 ns, both still positive. The timing reports come from the layout
tool's extraction, which gives about 2.7% more capacitance than sign-off's, so their slow-corner setup reads up
to 0.09 ns lower than sign-off's (run e1).

The functional views (``ircr_slow.lib``, ``ircr_typ.lib``, ``ircr_fast.lib``) are written from the functional
constraints, and the views of shift and capture from those modes' constraints at the slow and fast corners, each
in a session of its own with its corner's SPEF. In the test-mode views ``test_mode``, and in shift ``scan_en``, are
held and have no arcs, and the recovery and removal of ``trst_n`` appear as setup and hold arcs against ``tck``.
BIST runs in functional use with the functional port budgets, so it has no view of its own and appears in the
timing reports and its SDC. The view writer keeps no exception that has a ``-to`` or a ``-through``, and an
exception between two clocks has no counterpart at the pins of a view. Every exception in the block's
constraints is listed here with what the chip does about it:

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
reason there. The four on the reset ports hold in functional use and BIST only, and the test modes time the
resets from the ports instead. The block has no multicycle path and no clock groups. The extra uncertainty between ``clk`` and
``aclk`` is not in the views either, and the pin-to-pin skew of the Clocks section stands in for it. The BIST
mode's case analysis on the engine's BIST select registers is inside the block and has no counterpart in the
views.

Spare cells
===========

Spare cells stand in 116 clusters, 88 on a grid of 11 by 8 over the core (pitch 178.9 by 189.5 um) and 28 more
where moving a cluster off a macro left a point out of reach. Every point of the core lies within 143.0 um of a
cluster (run s7). A cluster contains these cells, and cluster ``n`` names them ``spare_n_KIND_i``:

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

Release 1.2
===========

Release 1.2 carries version 2 of the register map, which adds an interrupt for dropped zones (``CTRL.DROP_EN``,
``IRQ_STATUS.DROP``, ``VERSION`` 2), as the interface specification gives it. Software should clear ``DROP``
before it reads ``STATUS.DROPPED``. For the chip, release 1.2 drops into release 1.1's place: the same outline,
pins, pin order, LEF and supply pins, and the same port budgets. It is laid out by the flow from its own RTL
(``make GRADE=drop_irq``), so its cells, clock tree, scan chains and wiring are its own, and every flip-flop of
the new interrupt is on a scan chain. ``make handoff`` writes its views into ``build/ircr_drop_irq/handoff/``, in
the same form as release 1.1's, with its own spare map.

The 130 MHz grade (release 1.3)
===============================

Release 1.3 is a faster grade of the same block, with release 1.2's function and release 1.1's outline, pins and
supply pins, so it drops into the place on the chip that release 1.1 takes. Software sees register map version 2,
as in release 1.2, and nothing else changes at the registers. ``make handoff`` writes its views into
``build/ircr_130/handoff/``, in the same form as release 1.1's, and figures in this section come from run
g3 (commit 3716e7a and its fixes, rebuilt from a clean clone in run v4).

For the chip, these differ from release 1.1:

=======================  ========================  ========================================================
item                     release 1.1 and 1.2       130 MHz grade
=======================  ========================  ========================================================
``clk``                  8.695 ns                  7.692 ns (130 MHz), BIST at the same speed
``aclk``                 17.39 ns                  15.384 ns, still half the core clock, edges aligned
bin stream budget        3.5 ns                    3.1 ns in functional use and BIST
register bus budget      7.8 ns                    6.9 ns in functional use and BIST
``irq`` budget           4.3 ns                    3.81 ns in functional use and BIST
scan ports in use        3.5 ns                    3.1 ns in functional use and BIST
test modes               40 ns, budgets as above   unchanged: 40 ns, with release 1.1's budgets
TAP                      20 ns at 50 ns            unchanged
reset wire bound         8.695 ns                  7.692 ns (one core period)
power at the peak        49.08 and 49.10 mW        56.27 mW
static IR drop           0.433% and 0.437%         0.571% (VDD) and 0.500% (VSS)
=======================  ========================  ========================================================

The LEF is the same as release 1.1's in its outline, class, pins (shapes, layers, directions and order) and its
blockages on the TopMetal layers, which the project's drop-in check compares (``scripts/check_dropin.py``), and
the sign-off command holds the grade's ports, pins, pin order and outline to release 1.1's database. Only the
antenna figures of the pins differ, since the wiring behind them is new. The chip's straps, corridors and the six
via stacks per rail stay as they are. The clock tree is new, so the chip must take the insertion delay and the
port budgets' reference registers from the grade's own views (``ircr_func.sdc`` and the timing reports), not
from release 1.1's. The grade's Liberty views, SPEF, SDC of every mode, timing and IR reports and spare map
replace release 1.1's one for one. The spare map lists the grade's own clusters, all free.

The ``test_mode`` settling time of the grade is 6.345 ns at the slow corner (``ircr_timing_test_mode_slow.rpt``),
so one tester period of 40 ns still covers it.

The reset synchronizers' test-mode bypass is an instance of ``sg13g2_mux2_1`` in the grade (the design
specification gives the reason), and the scan chains are stitched anew on the grade's placement, with the same
counts of chains as release 1.1: seven of 667 or 668 flops on ``clk`` and one of 191 on ``aclk``. The grade's
four dropped-zone registers are scan flops, as in release 1.2.

The low-power build (release 1.4)
=================================

Release 1.4 is the 115 MHz block with less power, for new chips in place of release 1.2. It has release 1.3's
function, so software sees register map version 2 exactly as in releases 1.2 and 1.3, and release 1.1's clocks,
port budgets, outline, pins, pin order, pin layers and supply pins, so it drops into the place that release 1.1
takes. ``make handoff`` writes its views into ``build/ircr_lp/handoff/``, in the same form as release 1.1's.

For the chip, these differ from release 1.2:

=======================  ========================  ========================================================
item                     release 1.2               low-power build
=======================  ========================  ========================================================
clocks and budgets       as release 1.1            unchanged
power at the peak        49.10 mW                  40.56 mW by sign-off (run w2)
idle standard cells      3.332 mW                  1.659 mW by our idle check, 6.1% of full load
static IR drop           0.433% and 0.437%         0.37% (VDD) and 0.38% (VSS) by sign-off at the build's own
                                                   peak window, 0.416% and 0.422% in the hand-off reports
clock gates              eight root gates          the same eight, and 22 more inside the units
=======================  ========================  ========================================================

As for the 130 MHz grade, the LEF keeps release 1.1's outline, pins and TopMetal blockages, which our drop-in
check compares, and the sign-off command holds the ports, pins, pin order and outline to release 1.1's database.
The clock tree, the scan chains and the placement are the build's own, so the chip takes the insertion delay,
the port budgets' reference registers and the spare map from this build's views, not from release 1.1's or
1.2's. The activity of the peak window that the IR reports use is the workload's, as for the other releases.

The 22 new gates are instances of the same wrapper as the root gates, with ``test_mode`` on their test input, so
in test mode every gate passes the clock and the scan chains shift through the gated registers as before. The
shift and capture views therefore time the same chains, with the new gates on their clock paths. The gates'
enable pins are not observed in capture, which leaves about 70 stuck-at faults on them and on the few cells that
drive only them without a scan test, as the design specification states. The four dropped-zone registers are
scan flops, as in the 130 MHz grade.

The compact derivative (release 1.5)
====================================

Release 1.5 is the 115 MHz block for a new, smaller chip that places it anew. Software sees register map version 2
exactly as in releases 1.2 to 1.4, and the clocks, port budgets, pin layers and supply scheme are release 1.1's.
The outline, the pin positions and the supply feed points are the derivative's own, so the chip takes every view
from ``build/ircr_compact/handoff/``, which ``make handoff`` writes in the same form as release 1.1's.

=======================  ==============================  ==================================================
item                     release 1.4                     compact derivative
=======================  ==============================  ==================================================
die                      1988.16 x 1538.46 um,           1719.36 x 1330.56 um, 2,287,712 um2 (25.2% less)
                         3,058,705 um2
core                     1968.00 x 1515.78 um            1699.20 x 1307.88 um, 10.08 um in from the west and
                                                         east die edges and 11.34 um from the south and north
pins                     release 1.1's positions         release 1.1's order on each edge, new positions
                                                         (`Pins of the compact derivative <pins_compact.rst>`_)
supply feed points       1/6, 1/2 and 5/6 of 1988.16 um  x 277.56 and 289.56, 850.68 and 862.68, 1423.80 and
                                                         1435.80 um (VDD and VSS), each 6 x 10 um on TopMetal1
                                                         at the north and south edges
TopMetal2 corridors      60 um at 1/6, 1/2, 5/6          60 um centred at 286.6, 859.7 and 1432.8 um
power at the peak        40.59 mW                        40.83 mW by sign-off (run k4)
static IR drop           0.37% and 0.38%                 0.361% (VDD) and 0.368% (VSS) by sign-off at the
                                                         build's own peak window, 0.431% and 0.441% in the
                                                         hand-off reports
clock insertion, slow    the build's own                 1.567 ns (``clk``) and 1.507 ns (``aclk``) mean
                                                         arrival by sign-off
=======================  ==============================  ==================================================

The chip's three TopMetal2 straps for each rail must drop their via stacks onto the six pins of that rail, at one
sixth, one half and five sixths of the die width, on both the north and the south edge. The block draws no
TopMetal2 but fill, which stays out of the three 60 um corridors and keeps 5 um from each, and the LEF blocks
TopMetal2 everywhere else. The columns of macros stand 15 um from the west and east die edges and the preamble
table 19 um from the north edge, and some of the block's own signal wires run in that margin, on the east edge
up to 0.48 um from the die edge. The LEF closes Metal1 to TopMetal1 over the whole die, so the chip's router
keeps out, but the chip should keep its own wires at the kit's spacing from the block's edge.

The activity of the peak window that the IR reports use is the workload's, as for the other releases.

In test, the 22 bank gates take ``scan_en`` on their test input, so they are open in shift and follow their
enables in capture, where release 1.4 held them open with ``test_mode``. The eight root gates keep ``test_mode``.
The tester's capture pattern therefore sees the bank gates' enables, and a pattern generator must model the gates
as clock gates whose test input is ``scan_en``. The capture views time ``scan_en`` to the gates' test pins with
the scan flops' enables, against the tester's clocks at 40 ns.

The memory derivative (release 1.7)
===================================

Release 1.7 is release 1.5's block with the four channel-estimate windows in one 1,024-word macro, seven macros
in all, in a die 3.9% smaller. Software sees register map version 2 exactly as before, at the same addresses, and
the TAP, the test modes, the clocks, the port budgets, the pin layers and the supply scheme are release 1.5's. The
outline, pin positions and feed points are its own, so the chip takes every view from ``build/ircr_mem/handoff/``.

=======================  ==============================  ==================================================
item                     release 1.5                     memory derivative
=======================  ==============================  ==================================================
die                      1719.36 x 1330.56 um,           1685.28 x 1304.10 um, 2,197,774 um2
                         2,287,712 um2
core                     1699.20 x 1307.88 um            1665.12 x 1281.42 um, 10.08 um in from the west and
                                                         east die edges and 11.34 um from the south and north
pins                     release 1.1's order             release 1.1's order on each edge, new positions
                                                         (`Pins of the memory derivative <pins_mem.rst>`_)
supply feed points       x 277.56 and 289.56, 850.68     x 271.86 and 283.86, 833.58 and 845.58, 1395.30 and
                         and 862.68, 1423.80 and         1407.30 um (VDD and VSS), each 6 x 10 um on TopMetal1
                         1435.80 um                      at the north and south edges
TopMetal2 corridors      60 um at 286.6, 859.7 and       60 um centred at 280.9, 842.6 and 1404.4 um
                         1432.8 um
power at the peak        40.83 mW                        40.00 mW by sign-off (run n2)
static IR drop           0.361% and 0.368%               0.314% (VDD) and 0.334% (VSS) by sign-off at the
                                                         build's own peak window
clock insertion, slow    1.567 ns and 1.507 ns           1.585 ns (``clk``) and 1.558 ns (``aclk``) mean
                                                         arrival by sign-off
BIST run time            10,449 ``clk`` cycles from      the same, 10,443 to 10,449 on the final netlist
                         idle
=======================  ==============================  ==================================================

The chip's TopMetal2 straps drop their via stacks onto the six pins of each rail, as for release 1.5. The capture
column stands 15 um from the west die edge and the preamble table 19 um from the north edge. The estimate macro
stands 46 um from the east die edge, with a strip of rows beside it.

A test program reads ``BIST_STAT`` as for release 1.5, with one difference for diagnosis. Flags 5 to 8 name the
four estimate windows, which now share one macro, so a fault in that macro's decoders, sense amplifiers or write
drivers can set several of them at once, where release 1.5 set the one flag of one macro. Binning must read flags
5 to 8 as one macro for this derivative. ``IDCODE`` and ``VERSION`` are release 1.5's and do not tell the two
apart, so the chip's own identification must.

A bus read of an estimate window can now wait for the engine's use of any window, at most one ``clk`` cycle, and
still answers within 12 ``aclk`` cycles.

Manufacturing test (release 1.6)
================================

Every build comes with stuck-at test patterns for its chains, in ``ircr_patterns.stil`` among its hand-off views,
with the class of every fault in ``ircr_faults.txt`` and the coverage in ``ircr_coverage.rpt``. The design
specification (Manufacturing test) gives the protocol, the fault classes and how the patterns are made. The
four-state simulator played every pattern of every build on that build's final netlist, through the ports and
chains, with every strobe matching (run v12).

What the chip must hold during the whole test session:

=============  ============  ==========================================================================
port           value         why
=============  ============  ==========================================================================
``test_mode``  1             clock gates transparent (but the compact and memory derivatives' bank
                             gates in capture), resets from the ports; set 40 ns or more before the first shift
``trst_n``     0             the TAP stays in its reset state, so ``tdo`` and the BIST request stay quiet
``tck``        0
``tms``        0
``tdi``        0
=============  ============  ==========================================================================

The tester drives ``clk`` and ``aclk`` together, ``scan_en``, ``scan_in``, ``rst_n``, ``aresetn`` and the data
inputs, and strobes every output. Every cycle is 40 ns (25 MHz). A clock pulse rises at 0 ns and falls at 20 ns,
inputs change at 2 ns and outputs are strobed at 39 ns. ``scan_en`` is high for every shift cycle, falls at 2 ns of
the first capture cycle (after the last shift edge) and rises at 2 ns of the second (after the capture edge). The
resets stay high while the chains shift and are the pattern's inputs in capture, where they reset the registers
synchronously. A set of N patterns on chains of at most L flops takes 2L + N (L + 2) + L cycles: the chain test,
then a load, which unloads the pattern before, and a two-cycle capture for each pattern, and a last unload.

===========  ================  ========  =============  ==============
build        chains (flops)    patterns  tester cycles  time at 25 MHz
===========  ================  ========  =============  ==============
release 1.1  7 x 668/669, 189  1,228     825,995        33.04 ms
release 1.2  7 x 668/669, 191  1,492     1,003,139      40.13 ms
release 1.3  7 x 668/669, 191  1,395     938,052        37.52 ms
release 1.4  7 x 669, 191      1,469     987,706        39.51 ms
release 1.5  7 x 669, 191      1,593     1,070,910      42.84 ms
release 1.7  7 x 625/626, 191  1,293     813,882        32.55 ms
===========  ================  ========  =============  ==============

Coverage of each build's final netlist by class, with faults collapsed by equivalence (uncollapsed in the
coverage reports):

===========  =======  =======  ===  ======  =====  =====  =============  ==============
build        faults   DT       PT   UD      AU     ND     test coverage  fault coverage
===========  =======  =======  ===  ======  =====  =====  =============  ==============
release 1.1  293,819  275,995  430  11,176  5,760  458    97.65%         93.93%
release 1.2  292,368  274,736  411  11,138  5,746  337    97.69%         93.97%
release 1.3  302,183  284,596  441  11,046  5,727  373    97.75%         94.18%
release 1.4  294,190  276,005  471  11,084  6,242  388    97.49%         93.82%
release 1.5  293,223  272,521  461  13,281  6,188  772    97.35%         92.94%
release 1.7  284,996  265,986  341  12,742  5,020  907    97.70%         93.33%
===========  =======  =======  ===  ======  =====  =====  =============  ==============

Test coverage counts DT against every fault but the undetectable (UD) ones, and fault coverage against all. What is
left untested is mostly ATPG-untestable (AU): the logic that drives only the SRAMs' inputs, with their hold delay
cells, since the macros are black boxes in the patterns, then the logic that feeds only the flops outside the chains
(the TAP's and BIST's on ``tck``) and logic behind an SRAM's unknown read data. The fault simulator estimates (run
v8) that a test-mode bypass of the macros (their inputs observed and outputs controlled in capture) would raise
release 1.1's collapsed test coverage to about 99.2%, and that putting the flops outside the chains on a chain would
add only 81 collapsed faults, because most of them are the TAP's, which the test holds in reset.

The SRAMs are tested by BIST, not by these patterns. After the scan test the chip lowers ``test_mode`` and
``scan_en``, resets the block (``rst_n``, ``aresetn`` and ``trst_n`` low, then high), and runs the BIST program of
the section BIST above from the TAP with ``clk`` at up to 115 MHz: load ``BIST_CTRL`` and shift in 1, poll
``BIST_STAT`` until done, read the result (0x002 is a pass), and load ``BIST_CTRL`` with 0. From an idle block
done came 10,650 ``clk`` cycles after the request (about 93 us at 115 MHz).

Known weaknesses
================

* The SRAM macros are the kit's black boxes in DRC and LVS.
* The Liberty views leave out the four exceptions between clocks listed under Views. BIST has no view of its own,
  and the test-mode views give the recovery and removal of ``trst_n`` as setup and hold arcs.
* The fill coupling estimates (runs f1 to f3) were made on the layouts before release 1.8 and not repeated on its
  layouts.
* The fill's effect on timing is an estimate (run f1), not part of the signed-off timing, and IR drop was not
  estimated with fill, since the fill touches neither rail.
* Glitch power is not counted, and 1,045 of 16,644 points of the sign-off command's RTL comparison rest on
  random simulation.
* The sign-off testbench leaves six mutants alive, four in the BIST collars and the TAP's fail flags, one on the
  preamble RAM's gate enable and one on the BIST gate's test input. It sees only the ports, where none of them
  shows. The fault-injection testbench catches all six (run b3).
* ``test_mode`` is held in every mode, so its paths are not timed against a clock. Its settling time is reported
  (6.867 ns at the slow corner) and the chip must leave one tester period for it.
* The hand-off's IR reports read 6 to 7% more drop than sign-off at 13% less power, because the two tools read
  the flops' clock-pin power and the cells' ties to the rails differently (run i1). The notes quote sign-off's
  figures. For the 130 MHz grade the hand-off's report reads 7.4% less drop than sign-off on ``VDD`` (0.528%
  against 0.571%), because sign-off's grid model cuts one Metal1 rail of the grade where the supply stubs of two
  cells overlap by 5 nm. Without that cut sign-off reads 0.494% (run i2).
* In the low-power build, the enable pins of the 22 new clock gates are not observed in scan capture, since
  ``test_mode`` overrides them, so 100 more stuck-at faults than in release 1.1 have no scan test (run v8). A gate
  stuck closed stops its bank, which the testbench on the netlist sees. A gate stuck open costs only power. The
  locked fault-injection testbench probes the root gates and the macros' clock pins, not the new gates.
* Three of the low-power build's changes rest on invariants rather than on the gates' own load conditions: the
  peak detector's squaring pipeline holds what it would reload, the capture RAMs hold their output between reads,
  and a capture RAM ignores its address and data pins while not enabled. The testbench covers them, and module
  proofs cover the first two under a model of the macro (run w3).
* The 130 MHz grade's fill coupling is an estimate too (run f2): with every fill shape grounded, the worst of the
  100 worst setup ends reads +0.117 ns and of the 100 worst hold ends +0.038 ns.
* In the memory derivative no spare cluster lies within 150 um of the middle of the estimate macro, which is
  336.46 um tall: 128 points of our spare check's 10 um grid inside it are farther, at worst 190.4 um, while
  outside the macros every point is within 134.6 um (run v12). An ECO that needs a spare gate there takes one from
  the clusters around the macro.
* ``PRE_LOST`` cannot tell power-up from a core reset during a TAP reset, so such a pair after BIST clears it while
  the table still holds BIST's pattern. Software that resets the core and the TAP together reloads the table.
* The locked fault-injection testbench's alias fault forced the SRAM model's address from the previous access,
  so an alias case made about 2,000 reads wrong instead of a few, and passed only because the check named the
  flagged macro. The memory derivative's patch of that testbench re-forces the address on every change and
  compares every BIST read, and its alias cases flag only the windows that read wrong. The earlier releases'
  alias runs stay as they were, with the locked testbench.
