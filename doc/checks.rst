=======================
Our own sign-off checks
=======================

The sign-off command judges most of what ``ircr`` must meet: timing in every mode, the bench on RTL and
netlists, equivalence, crossings, the grid, IR drop, DRC and LVS. A few of the specification's targets lie
outside what it measures, and a short script of our own holds the final layout to each of them. Every check
prints what it read and measured, closes with a line ``NAME: N passed, N failed`` and exits non-zero on a miss.
A check that cannot run fails as well: a missing layout, netlist or dump, a build that breaks, a report it cannot
read or a simulation that ends without a verdict.

``make own-checks`` runs all of them on ``build/ircr/final.odb``, ``final.def`` and ``final.v`` (``FINAL_DB``,
``FINAL_DEF`` and ``FINAL_NETLIST`` on the command line point them elsewhere), carries on past a failure and ends
with a count of the checks passed and failed. It never builds the layout itself, so a missing one fails the checks
that need it. Each check also has a target of its own. Output goes to ``build/own_checks/``, and every step runs
on four threads.

=============================  ===================  =================================================  ===============
target                         limit                script                                             make target
=============================  ===================  =================================================  ===============
skew over clk and aclk         0.6 ns at each       ``scripts/check_skew.tcl``                         own-skew
                               corner
idle standard-cell power       15% of full load     ``scripts/check_idle_power.sh`` and ``.tcl``       own-power
decap                          4% of cell area      ``scripts/check_decap.tcl``                        own-decap
spare cells                    about 1.5%, 150 um   ``scripts/check_spares.tcl``                       own-spares
utilization and aspect         52%, about 1.3:1     ``scripts/check_utilization.tcl``                  own-utilization
scan shift                     every chain          ``scripts/check_scan.sh``, ``scan_chains.py``      own-scan
control outputs after reset    never unknown        ``scripts/check_reset_x.sh``                       own-reset
BIST against SRAM faults,      each fault flagged   ``tb/run_faults.sh`` on the fault testbench        own-faults
clock gates idle               on its macro alone;
                               gates still when
                               idle
=============================  ===================  =================================================  ===============

The layout checks run as Tcl in the layout tool and read its database, and the utilization check reads the final
DEF there. The scan and power checks simulate the final netlist in two states, through the simulator's
Verilator-compatible build, with cell models that synthesis writes from the functions of the typical Liberty
(``make`` writes them to ``build/own_checks/cells/``), the kit's SRAM models with
``FUNCTIONAL`` defined, and our own model of the clock gate ``sg13g2_slgcp_1`` (``scripts/sg13g2_slgcp_1.v``),
which the Liberty describes only as a clock-gating cell. The reset check runs in the four-state simulator through
its hook in ``tools/``.

Clock skew
==========

We read the layout at one corner a session, the slow one (standard cells at 1.08 V and 125 C) and the fast one
(1.32 V and -40 C, the SRAMs at -55 C), with the functional constraints and propagated clocks. The sinks are the
clock pins of every edge-triggered register that ``clk`` or ``aclk`` reaches, together with every clock pin of the
ten SRAMs (``A_CLK``, ``B_CLK`` and their BIST clocks, 22 pins). The BIST clock pins have no timing check of their
own, so the timer does not count them as registers, and the script adds them by name. The skew is the spread of
the latest rising arrival over all sinks of both clocks together, and it must not exceed 0.6 ns at either corner.

Derates are taken off for this, because skew is a property of the tree and the 5% OCV is margined in the timing
sign-off. On a routed layout the parasitics are extracted from the wires with the kit's nominal extraction rules at
both corners, so the slow and fast RC corners that the timing sign-off uses are not applied here. On a layout that
is not yet routed they are estimated from placement, and the script says so. Every SRAM clock pin must lie on a
net and have an arrival, and a sink without an arrival fails the check.

Idle power
==========

The testbench's ``workload`` run prints the full-load window (``FIGURE peak_from_ns`` to ``peak_to_ns``, four lanes
correlating while another buffer fills) and the idle window (``idle_from_ns`` to ``idle_to_ns``, every buffer
free and no traffic). The bench itself writes no files, so ``scripts/ircr_trace_tb.sv`` is a top of its own that
instantiates ``ircr_tb`` and dumps the block's nets to a VCD file over a window named by plusargs.

``check_idle_power.sh`` builds the testbench on the final netlist, runs ``workload`` once (it must pass, and its
windows are read from its log), and runs it twice more with a dump of each window. Nets whose names start with an
underscore are dumped too, as most of the netlist's are. ``check_idle_power.tcl`` then reads each dump onto the
layout (``read_vcd -nets`` under the scope ``ircr_trace_tb/bench/dut``), so that each net's activity reaches every
pin on it, and takes the power at the typical corner (1.20 V, 25 C) with the clocks propagated and the same
parasitics as the skew check. Standard-cell power is the total without the macros and pads. The idle figure must
be at most 15% of the full-load figure, and each dump must annotate at least 95% of the pins. A build may bound
the idle figure itself as well (``IDLE_LIMIT_MW``), which the low-power build sets to 3.0 mW.

Only the standard cells are compared, as the target asks. The SRAMs draw almost nothing while idle, so the
comparison with the macros included would read lower. Glitches are not counted, because the simulation has no
delays.

Decap
=====

Decap is the area of the ``sg13g2_decap_*`` cells. Standard-cell area is counted as utilization counts it, without
fill and decap, and decap must be at least 4% of it.

Spare cells
===========

Spares are found by name (an instance name that starts with ``spare`` or has it after a dot or underscore). The
tie cells that hold their inputs carry the same name but are not spares. A spare whose centre lies within 20 um of
another belongs to its cluster, and a cluster stands at the mean of its cells' centres.

A spare whose output drives anything is taken as used by an ECO. Used spares are listed by cluster, with the
cells that each cluster has left, and they count neither in the share nor in the reach. The check asks five
things of what is left:

* Free spares are 1.2% to 1.8% of the instances without fill and decap, which is how we read "about 1.5%".
* Every input of every free spare sits on a net driven by a tie cell or on a supply.
* Every input of every used spare sits on a net that has a driver.
* Every spare is placed.
* Every point of the core, macros included, on a 10 um grid from corner to corner, lies within 150 um of the
  centre of a cluster that still has a free cell, measured in a straight line.

With ``SPARE_MAP`` set, the script writes one line a cluster (centre and count of free cells), and ``make
own-spares`` leaves this map in ``build/own_checks/spare_map.txt``. On release 1.1 no spare is used, and the
check reads the same as before ECOs were counted.

Where points lie beyond the limit, the script also says how many of them lie inside macros and how far the
farthest point outside them is. That line is for the reader: the check fails on every point beyond 150 um, inside
a macro or not. On the memory derivative it fails on 128 points inside the estimate macro, whose middle no row
can bring within reach (design review M1).

Utilization
===========

The floorplan check (``scripts/check_floorplan.py``) already counts utilization as the floorplan defines it:
standard cells without fill and decap, plus macros, over the core. ``check_utilization.tcl`` counts it the same
way on the final DEF in the layout tool and holds the figure within two points of the floorplan's target of 52%
(``target_utilization`` in ``flow/settings.tcl``), so 50% to 54%. Above that band the router runs short of room,
and below it the core is larger than the design needs.

Scan shift
==========

``scan_chains.py`` traces the eight chains in the netlist written when they were stitched
(``3_2_scan_stitch.v``), from ``scan_in[i]`` through each flop's ``SCD`` and ``Q`` to ``scan_out[i]``, across
buffers, delay cells and inverters. It fails where a chain forks, loops or stops, or where a scan flop is on no
chain, and writes the chains with their order and inversions for the testbench.

``scripts/ircr_scan_tb.sv`` then simulates the final netlist in shift mode (``scan_en`` and ``test_mode`` high,
both resets released at their ports, ``clk`` and ``aclk`` together at 25 MHz). It first flushes zeros and times a
single one through every chain, which must take exactly the chain's length. It then shifts a random pattern of
twice the longest chain through all eight at once and compares ``scan_out`` with the pattern, delayed by the length
and inverted where the chain inverts. From the shift that fills the longest chain on, it also reads each flop's
output by name after every shift and compares it with the bit that its place in the chain should hold. A chain
passes when all three agree.

Reading the flops is what catches two flops that have changed places, since such a chain keeps its length and
passes a pattern through unchanged. One read would miss such a pair whenever the pattern happens to put the same
bit at both places, so the flops are read at every shift of the second half. Taking the chains from the stitched netlist means that a reordering after
stitching fails as well, which is what we want as long as no later step reorders the chains.

Scan capture of the bank gates
==============================

In the compact derivative the bank gates (every clock gate outside the root pattern, ``root_gate_pattern`` in
``flow/settings.tcl``) take ``scan_en`` on their test input and the root gates keep ``test_mode``, so in stuck-at
capture a bank loads only when its own enable is high, as it does in the memory derivative. Those builds' make
sets ``SCAN_CAPTURE_CASE=1``, and the scan check then adds a capture case after the shift. Other builds run the
shift alone, as before.

``scan_chains.py`` lists the bank gates in the stitched netlist, each with the scan flops whose clock it reaches
through buffers and inverters, and fails unless it finds exactly 22 gates with at least one flop each.
``scripts/ircr_capture_tb.sv`` then loads 5,000 patterns (``SCAN_CAPTURE_PATTERNS``, 20,000 in the memory
derivative, where 5,000 saw the register block's settings gate load no differing value) through the chains: all zeros, all ones, and random
patterns whose share of ones steps through 1/2, 1/4, 3/4, 1/8 and 7/8, with the data inputs set the same way.
After each load it drops ``scan_en`` and gives ``clk`` and ``aclk`` one pulse, as the capture mode has them. Before
the pulse it reads every gate's ``GATE`` pin and every flop's ``D`` and ``Q``, halfway through the pulse each
flop's clock pin, and after the pulse ``Q`` again. A flop behind a low enable must see no clock and keep its
``Q``, and a flop behind a high enable must see the clock and take its ``D``.

A gate passes when none of its flops breaks this, and when it was seen at least once with its enable low and at
least once with its enable high and some flop whose ``D`` differs from its ``Q``. A gate never seen in one of
these fails, because the case cannot judge it. Synthesis keeps the enable's multiplexer in front of most banks,
so their ``D`` equals ``Q`` whenever the enable is low, and a kept ``Q`` alone would show nothing. This is why
the clock pins are read, and why a hold counts without a differing ``D``. For the same reason a capture RAM's read
gate is judged whatever its macro's read data is. Each gate's line gives how often its enable was seen low and
high, and in how many of those patterns some ``D`` differed from ``Q``. Some enables are decoded from many
register bits and are seldom high: on the first compact layout the register block's settings gate loaded a
differing ``D`` in one pattern of the 5,000. The case takes about 2.5 minutes on four threads.

Control outputs after reset
===========================

``scripts/ircr_reset_x_tb.sv`` runs the RTL from an unknown start in the four-state simulator. It holds each reset
for exactly its minimum length (4 ``clk`` cycles, 4 ``aclk`` cycles, one ``tck`` period) with the other inputs
idle, then makes one register write and one read and moves the TAP out of Test-Logic-Reset and back. From the
release of each output's own reset on, it samples ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rresp``, ``s_axil_rvalid`` and ``irq`` at every
falling ``clk`` edge and ``tdo`` at every rising ``tck`` edge, and none may be unknown. The write and the read must
also be answered, so that the responses are seen switching. ``s_axil_rdata`` and ``scan_out`` are data and are not
judged. The run is short (about 0.7 us) and covers the RTL only, not the netlist.

Tests of the checks
===================

``make own-checks-bad`` runs ``tests/test_own_checks.py``, which feeds each check a damaged copy of its input. A
test passes when the check fails on the damaged copy with a line that the undamaged input does not give.

================  ===========================================================================================
check             damage
================  ===========================================================================================
skew              four delay cells in front of one register's clock pin (``tests/damage_layout.tcl``)
decap             every decap cell removed
spares, reach     the spares in the west half of the core removed
spares, tie-offs  one spare input cut from its tie cell
spares, used      a spare made to drive a new buffer, with one of its inputs left on no net
utilization       every standard cell listed twice in the DEF
power             the idle dump replaced by the full-load dump (reads the dumps that ``own-power`` leaves),
                  which must fail the share and, where a build sets one, the idle bound
scan              flops 10 and 20 of chain 0 change places, with the chain's length kept
                  (``tests/damage_netlist.py``)
scan capture      one bank gate's test input tied to 1, in two copies: the first bank gate, and the first
                  capture RAM's read gate (only where ``SCAN_CAPTURE_CASE=1``)
reset             the reset of ``s_axil_bvalid`` taken out of a copy of ``rtl/ircr_axil.v``
================  ===========================================================================================

Limits of these checks
======================

* Skew is measured in the functional mode only, on nominal extracted parasitics, without derates.
* Power is taken without glitches and from a zero-delay simulation of the netlist. Both windows come from one
  workload run, and the figures hold for that run's traffic alone.
* The spare reach is a straight-line distance to a cluster's centre, not a routed one.
* Apart from the compact derivative's capture case, which judges the bank gates alone, the scan check shifts
  only. Capture of the logic is left to a fault simulator, which the project does not have.
* The reset check of release 1.1 runs on the RTL, so X pessimism or optimism of the netlist's cells is not
  covered there. For release 1.2 and the 130 MHz grade it runs on the final netlist with the kit's cell models.
* The drop-in check compares abstracts, not layouts: a change that the LEF does not show (a TopMetal1 strap
  under the blockage, say) passes it. The sign-off command's frozen check holds the grade's ports, pins, pin
  order and outline on the layout itself.

BIST against faults and the idle clock gates
============================================

The fault testbench (``tb/README.rst``) runs on the final netlist with the same cell and SRAM models as the scan
check. Each of its 14 fault runs breaks one SRAM model and expects the TAP to report a fail for exactly that
macro, the control run expects every macro to pass, the gating run holds every root gate and macro clock pin
still while the block is idle and moving while its unit works, and one run with a wrong expectation must end in
a fail. ``make test-faults`` runs the same on the RTL, in CI.

Port runs
=========

Six more runs of the testbench hold the block to rows of the interface specification where requests meet at the
ports, and to what each reset alone does there (Register bus, Requests that meet, ``STATUS``, TAP and BIST).
``tb/`` stays locked, so they come as ``tests/port_faults.patch``, which adds ``tb/ircr_port_pkg.sv`` and makes
the top build its ``PortBench`` in place of the ``Bench``. ``PortBench`` extends ``Bench`` and uses its drivers,
monitors, checks and watchdog, and every other ``+test`` still goes to the bench's own runs. The patch applies
to ``tb/`` and to the copies that the builds patch.

``tests/port_faults.sh SRC BUILD [NETLIST]`` builds the patched bench from ``SRC`` (its ``rtl/``, ``tb/`` and
``design.json``, which names the sources and macros) with Verilator and runs the six runs, four at a time. It
prints a line for each run with its time and its first errors, then ``N passed, N failed``, and exits non-zero on
a miss. A run passes when it ends in ``BENCH PASS`` with no error. With a netlist the runs go on it, with the
cell models of the other netlist checks (``CELLS``), as ``tb/run_faults.sh`` does.

==============================  ====================================  ==============
make target                     copy that is patched                  ``clk`` period
==============================  ====================================  ==============
``port-faults``                 ``rtl/`` and ``tb/`` of the checkout  8.695 ns
``grade-drop_irq-port-faults``  ``build/ircr_drop_irq/src``           8.695 ns
``grade-130-port-faults``       ``build/ircr_130/src``                7.692 ns
``grade-lp-port-faults``        ``build/ircr_lp/src``                 8.695 ns
``grade-compact-port-faults``   ``build/ircr_compact/src``            8.695 ns
``grade-mem-port-faults``       ``build/ircr_mem/src``                8.695 ns
==============================  ====================================  ==============

Each target copies ``rtl/``, ``tb/`` and ``design.json`` into ``port_faults/src`` under its build folder and
leaves the logs there. ``PORT_FAULTS_NETLIST=FILE`` on the command line runs them on that netlist, and
``make port-faults-netlists`` runs them on every build's final netlist. CI runs them on the RTL of every build.

=========================  ===========================================================  ======================================
run                        drives                                                       checks
=========================  ===========================================================  ======================================
``release_at_completion``  ``CTRL`` 0x3, ``THRESHOLD`` 0xFFFF_FFFF and a zone at one    every trial ends with ``DONE`` set,
                           beat a cycle, whose last beat is taken at a ``clk`` edge     one rising ``irq`` edge and ``STATUS``
                           with a rising ``aclk`` edge or between two. A first          0x0000_0200 (``RELEASE`` first, no
                           opportunity in each phase gives the time from that beat to   effect) or 0 (``RELEASE`` after
                           ``irq``. Then 46 trials write 1 to ``RELEASE``, with the     ``VALID`` rose). Each phase must show
                           handshake from 28 ``clk`` cycles before the expected         both, so that the sweep spans the
                           ``irq`` edge to 16 after, one ``aclk`` cycle apart, in both  completion
                           phases
``withdrawn_write``        the AXI4-Lite pins directly: a write or read is offered,     the preamble word keeps its value, no
                           and in the cycle in which the slave raises its ready         ``bvalid`` or ``rvalid`` from the
                           ``aresetn`` falls, the valids go low and ``wdata`` turns     offer until 12 cycles after the reset,
                           to 0xDEAD_BEEF or keeps the offer. ``aresetn`` stays low 4   the next read answers normally, and
                           to 7 ``aclk`` cycles. Eight preamble writes (0x228 and       the frozen results stay valid until a
                           random words), six reads (``ID``, a preamble and an          ``RELEASE`` that is taken
                           estimate word), two ``RELEASE`` writes with results frozen
``bist_status_request``    one BIST run to done and handed back, then a four-modem      no fail flag at any capture, done never
                           opportunity (``RUN`` 1, ``THRESHOLD`` 0) and during it a     with running, and done only after
                           new request (IR 0x8, DR 1) followed by ``BIST_STAT`` scans   running was seen and no sooner after
                           back to back until done. Once that run is handed back with   the request than the first run was
                           ``BIST_STAT`` 0x002, a third request during another such     seen running (about 10,100 cycles).
                           opportunity, ``trst_n`` low for one ``tck`` period 12        After the TAP reset no capture shows
                           ``clk`` cycles after its Update-DR, while the engine         done or a fail flag, ``STATUS.BIST``
                           drains, then IR 0x9 and ``BIST_STAT`` scans back to back     falls within 20,000 cycles,
                           until four scans after ``STATUS.BIST`` was read 0            ``BIST_STAT`` then reads 0 and
                                                                                        ``PRE_LOST`` 1, and the first capture
                                                                                        comes before the second run was seen
                                                                                        running
``refused_window_read``    BIST straight after power-up, with no window access before,  each read answers SLVERR with
                           and again after 0x1111_1111 is written to 0x200 and read     ``rdata`` 0, and ``STATUS.BIST`` is
                           back. While ``STATUS.BIST`` is 1, reads of 0x200, 0x204,     still 1 after the reads
                           0x3FC, 0x1000, 0x1400 and 0x1FFC
``pre_lost_core_reset``    BIST to done and handed back, then bus resets of 4 and 7     ``PRE_LOST`` is 1 20 ``clk`` cycles
                           ``aclk`` cycles, a TAP reset and core resets of 4 to 7       after each reset alone, 0 after the
                           ``clk`` cycles, each alone (BIST again first wherever        preamble write and after the core
                           ``PRE_LOST`` was lost), then a preamble write and one more   reset that follows it. After each
                           core reset. Then 13 times a write to 0x200 (``PRE_LOST``     hand-back in a core reset
                           0), BIST to done (``BIST_STAT`` 0x002) and the hand-back     ``STATUS.BIST`` is 0 in back-to-back
                           (DR 0) with ``rst_n`` low for 4 to 7 ``clk`` cycles. For     reads over 60 cycles, ``PRE_LOST`` is
                           each length ``rst_n`` falls 0 to 1 cycle before the          1 and 0x200 no longer reads the value
                           update, 2 to 3 (length 4) up to 5 to 6 (length 7) cycles     written
                           before it, and 1 to 2 cycles after it. Once more it falls
                           for 5 cycles at the rising ``tck`` edge into Update-DR
``bist_status_resets``     IR 0x9 and a ``BIST_STAT`` capture after power-up, then      ``BIST_STAT`` is 0x000 after power-up,
                           BIST to done and handed back, a bus reset of 4 ``aclk``      0x002 after each hand-back and after
                           cycles and a TAP reset, each alone. Then core resets of 4    the bus and the TAP reset, and 0x000
                           to 7 ``clk`` cycles, each alone, with BIST to done and       at both captures after each core
                           handed back before each. After the bus reset and each core   reset. ``STATUS.BIST`` is 0 40 cycles
                           reset the capture comes on the fourth rising ``tck`` edge    after each core reset
                           after the reset ends (one cycle in Run-Test/Idle, then
                           Select-DR and Capture-DR), and after each core reset once
                           more 40 ``clk`` cycles on
=========================  ===========================================================  ======================================

``refused_window_read`` and ``bist_status_resets`` start every flop that no reset reaches at a random value
(``+verilator+rand+reset+2``, seeds 7 and 11). Started at zero, the window's read register would hold 0 after
power-up, and a refused read that returns it would pass. At power-up, when the chip holds ``trst_n`` low with
``rst_n``, ``pre_lost_core_reset`` accepts either value of ``PRE_LOST``, so it does not judge a core reset
together with a TAP reset.

The core reset in ``pre_lost_core_reset`` meets BIST after done, while the engine still holds the macros.
``BIST_CTRL`` takes the 0 on the falling ``tck`` edge in Update-DR. The engine acts on the request level, so a
request still set when the reset ends starts BIST again, and that short entry would set ``PRE_LOST`` by itself.
To avoid this, the run fails a hand-back whose update should lie inside the reset and does not, and it reads
``STATUS`` back to back after the reset. Those reads caught the entry in a trial whose reset ended before the
update. Where ``rst_n`` falls after the update, the
engine has already seen the request fall and is stopping the collars when the reset arrives. A probe of the
engine's state in a copy of the bench showed the reset meeting ``BIST_STOP`` in those trials and ``BIST_RUN`` in
the others.

The BIST controller and its collars run on the BIST clock gate, which is closed after every hand-back, so a core
reset reaches them only because the engine holds every gate open in reset. ``bist_status_resets`` finds a
controller that misses the reset at every length, since done then stays set and ``BIST_STAT`` reads 0x002 where
0x000 is due. Flags show only together with done, so a fault-free run decides it through done alone.
``make port-faults-bad`` applies ``tests/cases/bist_gate_closed_in_reset.patch``, which drops the line that
opens that gate in reset, to a copy of the RTL and passes only if ``bist_status_resets`` fails there. It fails
at all four core reset lengths, with seed 11 as well as with seeds 3 and 7, with every flop started at 1 and
without a random start. From a random start the copy also goes wrong after power-up: with seed 3 ``BIST_STAT``
reads 0x001 before any request and the first run ends with fail flags on fault-free macros (0x60E), and with
seed 11 the first run does not start. We read both as the controller's random start state left in place by the
missed reset (not probed). The other five runs pass on that copy. The target itself failed once as it must, on a
copy of the patch that leaves the line in place. CI runs it.

The TAP reset in ``bist_status_request`` clears the TAP side and the request, but the engine still runs the
entry that it has seen, so the run before must not reappear in ``BIST_STAT``. At a ``clk`` period of 8.695 ns
the second request was seen running 552 cycles after its Update-DR, and the first capture after the TAP reset
came after 81 cycles (624 and 91 at 7.692 ns).

On the RTL each run takes under a second of Verilator time, except ``release_at_completion`` (3 to 7 seconds)
and ``pre_lost_core_reset`` (1 to 2.5 seconds), after a build of about 15 seconds. On the six final netlists of
run q2 the build took 2.0 to 2.9 minutes, ``release_at_completion`` 31 to 59 seconds, ``pre_lost_core_reset`` 8
to 19 seconds and each other run under 7 seconds, with four runs at a time, and ``make port-faults-netlists``
took 20 minutes.

Fill coupling, an estimate
==========================

``make fill-coupling`` is not a pass or fail check of a target. It bounds what the metal fill, which the GDS
alone carries, does to the worst 100 setup ends at the slow corner and the worst 100 hold ends at the fast
corner, with every fill shape tied to ground (run f1). It stops with an error when the fill is missing from its
input, and fails when a slack with fill is negative.

Drop-in of the 130 MHz grade
============================

The 130 MHz grade must drop into release 1.1's place on the chip. ``make grade-130-dropin`` compares the grade's
hand-off LEF with release 1.1's (``scripts/check_dropin.py``): the macro's name, class, origin and size, the set of
pins, their order, each pin's direction, use, layers and shapes, and every blockage on TopVia1, TopMetal1, TopVia2
and TopMetal2. Antenna figures are not compared, since the wiring behind each pin is the grade's own. It closes
with ``dropin: N passed, N failed``.

``make grade-130-dropin-bad`` runs ``tests/test_check_dropin.py`` on six copies of release 1.1's LEF: an
unchanged copy, which must pass, and copies with ``irq`` moved by one track (0.48 um), ``s_axis_tvalid`` on
Metal4, the outline one site wider, one TopMetal2 blockage taken out, and no macro at all, each of which must
fail on the item it damages. ``make grade-130-own-checks`` runs the checks above on the grade's layout, in its
patched copy, with the idle and full-load windows at 130 MHz.

The low-power build
===================

``make grade-lp-own-checks``, ``grade-lp-own-checks-bad``, ``grade-lp-dropin`` and ``grade-lp-dropin-bad`` run the
same checks on the low-power build's layout, with its idle bound of 3.0 mW. Its synthesis log is checked too
(``make GRADE=lp check-synth-log``): synthesis must have aimed at the constraints' clock without relaxing it,
which the tools notes describe with the seven damaged logs of ``check-synth-log-bad``. ``make
lp-gate-equivalence`` and ``make lp-gate-proofs`` compare the build with release 1.3 (run w3); they are records,
not part of ``make signoff``.

Manufacturing test
==================

Release 1.6's stuck-at patterns come from our own generator and fault simulator, so three checks of our own hold
them to the netlists, and each has a test on a small netlist with known answers in CI. ``make scan-test`` runs the
three on every build and counts the builds that pass. It needs the layouts and builds none.

====================================  =========================================  ================================
check                                 what must hold                             test on damaged input
====================================  =========================================  ================================
pattern run (``dft/run_patterns.sh``  every strobed 0 or 1 of the build's STIL   one expected bit flipped: one
and ``dft/pattern_tb.sv``)            file matches the four-state simulation of  miss and a failed run; four
                                      its final netlist with the kit's models    damaged files that the reader
                                                                                 refuses
fault cross-check                     each of 200 detected faults shows a        the patterns and fault list of a
(``dft/cross_check.py``)              known, different value in its own          generator built with one cell's
                                      pattern, and each of 200 undetected        function complemented: 43 of 140
                                      faults shows nothing in 32 patterns,       verdicts disagree
                                      injected one at a time
redundancy proof                      every fault called redundant has no test   a detected fault relabelled
(``dft/check_redundant.py``)          by SAT on the relaxed frame (Yosys and     redundant must be refuted
                                      ABC), and 20 detected faults have one
====================================  =========================================  ================================

The pattern run and the cross-check read the STIL file by its own rules, with a reader written apart from the
generator, and use the kit's Verilog cell models, where the generator reads the Liberty. The redundancy proof
builds its frame and miter itself, from the Liberty through Yosys. ``make atpg-test`` holds the generator to the
hand-worked class of each of the small netlist's 156 faults.
