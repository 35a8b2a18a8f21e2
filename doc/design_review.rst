============================
Haddock-IRCR design review
============================

The plan was reviewed before design work by reading it against the requirements, working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second round of cases was read against the plan later. Each fault below
came with a failing case; the fix is now part of the specification, and the last column names the test or run
that covers it. Where that test or run does not exist yet, the row says so.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Modems 10 samples apart (gains 1000 and 700). After de-rotation at the first, the pair average keeps 99.8%
       of the second, so one subtraction removes both and the count is 1.
     - high
     - Estimator window of 2 to 64 bins set by ``WINDOW``; the specification gives the separation each window
       resolves, from the model.
     - bench run ``cases``: ``close_w2`` (count 1, the failing case kept), ``close_clean`` (count 2) and
       ``close_wide`` (the false image of a 64-bin window); ``model/separation.py``
   * - R2
     - Preamble entries of plus or minus 1 with no scaling: the regenerator subtracts 2Y and leaves -Y, so one
       modem is reported four times.
     - high
     - Constant-modulus preamble, excluded bins zero, scaling by ``RECIP`` and by the count of bins in use; the
       gain chain written as equations.
     - bench run ``cases``: ``single`` (one modem leaves nothing above threshold), ``comb``
   * - R3
     - A bin of 30000+j30000 de-rotated near an axis reaches 42,426 and clips at 32,767 in a 16-bit estimate.
     - medium
     - The estimate holds half the gain (one guard bit); the subtrahend reaches the subtract with 22 bits.
     - bench run ``cases``: ``fullscale``
   * - R4
     - Idle with the capture gate closed: bin 0 is accepted before the gate opens and lands nowhere, so every bin
       shifts by one.
     - high
     - Input register, ``tready`` and buffer states on the always-on branch; the capture gates opened from the
       registered ``tvalid``.
     - bench run ``stream`` (zone in the first idle cycle after a long idle and after each reset)
   * - R5
     - A BIST instruction mid-zone switches live macros to BIST, loses 310 bins and zeroes the preamble.
     - high
     - A BIST start is a request; the engine drains, closes the macro gates and disables the macros before
       setting the BIST select, and ends BIST with buffers free, results invalid and ``PRE_LOST`` set.
     - bench run ``bist_traffic``
   * - R6
     - After power-up every gate is closed and the TAP's start never reaches a synchronizer behind the BIST gate.
     - high
     - TAP-to-``clk`` synchronizers on the always-on branch.
     - bench run ``bist`` from a fully idle block, also on the final netlist in sign-off's gate simulation (run s2)
   * - R7
     - ``aresetn`` asserted just before a ``clk`` edge changes crossing registers inside the other domain's
       setup window.
     - medium
     - Resets synchronized on both edges and applied synchronously in ``clk`` and ``aclk``.
     - bench reset runs (each cycle of a transfer); timing of the crossings in sign-off
   * - R8
     - An inferred gate on the configuration bank has no test input, so the ``aclk`` chain passes no data.
     - medium
     - No inferred gates; every gate is the wrapper around ``sg13g2_slgcp_1`` with its test input on
       ``test_mode``.
     - synthesis script (no clock-gate inference); scan shift simulation through all eight chains on the final
       netlist (run s2)
   * - R9
     - Enable registers near the root arrive 1.1 to 1.5 ns before the gated leaves, breaking skew and engine
       hold.
     - high
     - Balanced enable registers beside their gates, set a cycle early with no logic after them.
     - skew script (0.269 ns over every sink, run s2) and enable-path slack of 5.8 ns or more (run r1)
   * - R10
     - SRAM input hold is 0.94 to 1.0 ns at the slow corner, needing one delay cell per pin, not budgeted.
     - medium
     - 1.1 ns hold budget, SRAM clock tapped 0.15 ns early, grouped BM pins, 140 um channels.
     - hold at both corners in sign-off (+0.071 ns, run s2); 1,141 delay cells on macro inputs (run r1)
   * - R11
     - A core sized at 52% from the first placement ends at 57 to 58% after the tree and repair.
     - medium
     - Core sized for the final area from the synthesized area (about 2015 x 1550 um once synthesis showed
       0.68 mm2 of cells), about 48% at first placement.
     - utilization script on the routed layout (51.98%, run s2); run r1 records the first core's 49.5%
   * - R12
     - Points behind die-edge macros lie 231 to 240 um from the nearest row, beyond the 150 um spare reach.
     - medium
     - 30 um row strips along macro backs and die-facing edges; clusters at a pitch of at most 190 um.
     - floorplan check (row strips); spare-cell distance script (144.4 um at most, run s2)
   * - R13
     - The ``aclk`` tree arrives 0.8 to 1.1 ns before the ``clk`` leaves, so ``aclk`` to ``clk`` hold misses.
     - medium
     - ``aclk`` tree built to the ``clk`` leaf latency; skew measured over both clocks; window writes
       registered in ``clk``.
     - skew script over both clocks and sign-off hold between them (run s2)
   * - R14
     - With the residual beside the capture column, 65 of its pins faced the column's back.
     - medium
     - Residual alone in the south row between the columns, preamble table on the north edge.
     - floorplan check (no pin edge facing the die edge or a macro)

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - BIST or a core reset after 300 of 512 beats: the remaining 212 beats enter a fresh buffer at bin 0 and
       every later zone is misaligned.
     - high
     - ``tlast`` marks bin 511; a zone is full only when ``tlast`` comes with bin 511, an early ``tlast`` drops
       it, a late one drops it and discards up to the next ``tlast``.
     - bench runs ``stream`` and ``bist_traffic``
   * - S2
     - ``aresetn`` falls just before an ``aclk`` edge while a preamble write crosses to ``clk``; an
       asynchronously cleared request could carry a mixed address and data.
     - medium
     - Assertion synchronized as well as release, resets applied synchronously, gates held open during reset.
     - bench reset runs (each cycle of a transfer)
   * - S3
     - ``aclk`` arrives 0.3 ns after ``clk`` at the block's pins, so a crossing with 0.05 ns of hold slack
       fails in the chip while block sign-off passes.
     - medium
     - A pin-to-pin skew budget of 0.10 ns in the integration notes, added to the uncertainty of every path
       between the two clocks.
     - the constraints' inter-clock uncertainty, timed in sign-off's slack check (run s2)
   * - S4
     - A zone arrives while software is still writing the preamble after reset or BIST; the engine resolves it
       with a half-loaded table and reports false modems.
     - high
     - ``CTRL.RUN``, cleared by either functional reset and by BIST; the engine takes a buffer only while it is
       set, and preamble writes are refused while the engine is busy.
     - bench runs ``resets``, ``bist`` and ``collisions``
   * - S5
     - TopMetal2 fill placed over the chip's strap routes bridges VDD and VSS straps once the chip adds them.
     - medium
     - Three 60 um TopMetal2 corridors kept free of fill and left open in the LEF, recorded in the integration
       notes.
     - fill script and hand-off LEF; TopMetal2 spacing script on the filled GDS (run s2)

Register map version 2
======================

The dropped-zone interrupt of release 1.2 (the interface specification's version 2, and the design
specification's section on it) was reviewed the same way before its patches were written, by reading the
specification, the RTL change and the plan for mapping it onto spare cells. The cases worked through were a
drop in the cycle of a clear and at each core-clock offset around it, a drop in each reset and in the first
cycle after it, a drop at saturation, a drop during BIST, ``DROP_EN`` set while ``DROP`` is pending, the scan
modes, drops in consecutive cycles, the core-to-register clock transfer, the power-up state of the hold
registers, and the reach, types, clock leaves and timing of the spares. A drop is always seen by exactly one
``aclk`` edge, every reset and the clear race behave as the specification says, and the gate counts can be
built from the released netlist's nets. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The spare flop beside the only ``aclk`` leaf with room at the south of the register block takes its reset
       pin from the nearest register's constant-high net, which already drives eight loads, so the join makes
       nine, over the cells' fanout limit.
     - medium
     - The reset pin joins the nearest constant-high net with room for a load, and the ECO's connect stage
       stops if any net that gains a load drives more than eight. A first trial did put a ninth load on the
       bus-reset buffer behind ``DROP_EN``, which the timing stage reported; the tap moved to another copy.
     - ECO connect stage; the sign-off command's fanout check on the ECO (run s8)
   * - V2
     - Two nets feed the ``DROPPED`` counter. One of them also holds the saturation and the core reset, and
       with it a drop at 255 leaves ``DROP`` at 0 and every core reset sets ``DROP``.
     - medium
     - The capture registers take ``net9549`` (``early | late``) and its inverse by name.
     - the sign-off command's equivalence check of the ECO's netlist with the patched RTL; bench runs
       ``drop_irq`` (saturation) and ``drop_resets`` on the ECO's netlist (run s8)
   * - V3
     - The read multiplexer has no net that equals a reply bit, and the index decodes hold on every page: a read
       term added after the low-page select makes a read of the preamble word at 0x208 return ``DROP_EN`` in
       bit 2.
     - medium
     - New read terms enter ahead of the low-page select (bits 1 and 2), and the ``VERSION`` change uses a
       select made of the index decode and the low-page select; the nets are listed in the design
       specification.
     - the sign-off command's equivalence check of the ECO (run s8); bench run ``drop_irq``, which reads the
       preamble words at 0x204, 0x208 and 0x214, the estimate words at 0x1004, 0x1008 and 0x1014 and the
       unmapped 0x104, 0x108 and 0x114 with ``DROP_EN`` and ``DROP`` set
   * - V4
     - The specification said that no drop is lost between the read of ``IRQ_STATUS`` and the clear. A drop
       three or more core cycles before the clear's edge sets ``DROP`` and is then cleared, and a handler that
       reads ``DROPPED`` before clearing misses it until the next drop.
     - medium
     - The claim is removed; the specification asks the handler to clear ``DROP`` first and read ``DROPPED``
       after.
     - bench run ``drop_irq``, which sweeps a drop from six cycles before to three after the clear's edge
   * - V5
     - Version 1 ignored writes to unnamed bits, so a version 1 driver that writes ``CTRL`` as 0xFFFF_FFFF
       turns ``DROP_EN`` on and gets an ``irq`` that stays high after the first dropped zone.
     - low
     - The Version 1 section states the condition (write 0 to bits that version 1 does not name).
     - documentation only; no bench run models a version 1 driver
   * - V6
     - The design specification's Test section still said that every ``clk`` and ``aclk`` flop is a scan flop,
       and its ``rst_n`` row did not name ``DROP``.
     - low
     - Both amended.
     - documentation only
   * - V7
     - The four new flops cannot be loaded by scan, so a single-capture stuck-at pattern sees them as unknown,
       and ``DROP_EN`` stuck at 0 cannot be detected by scan.
     - low
     - The excluded cone is stated with a bound (at most 190 of 409,712 pin faults); the dropped-zone bench
       runs serve as functional patterns.
     - no fault simulator is run; the bound is counted from the ECO's cells


The 130 MHz grade
=================

The design specification's section on the 130 MHz grade was reviewed against the grade's locked limits, its
constraints and sign-off configuration, and the sign-off timing of the first routed layout (run g1), for timing
and budget faults. The budgets were recomputed: the port shares of the new periods, the residual read's
arithmetic against sign-off's path, the macro clock lead against the macro input paths, hold and skew, the
enable-path budget, the ``clk`` to ``aclk`` transfers at the new periods, the TAP and reset bounds that use the
core period, the test-mode budgets, the 40,000-cycle bound in time, and the scaling of power and IR drop. These
held, and every figure of the path-class table matched sign-off's. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's own target of 0.10 ns of setup slack in ``func`` and ``bist`` was checked by nothing: the
       locked limits ask only for a positive slack, so a layout at +0.02 ns would have signed off.
     - medium
     - The grade's sign-off configuration holds ``setup_slack_func_slow_1p08V_125C_ns`` and
       ``setup_slack_bist_slow_1p08V_125C_ns`` to at least 0.10 as goals.
     - the sign-off command's goals check (run g3), and once with the bound at 0.40, which must fail
   * - G2
     - The specification said that up to about 1 ns more macro clock lead could be taken from the macro input
       paths. The SRAM clock pins are already the earliest sinks, with 0.25 ns of skew, so 1 ns more lead gives
       about 1.25 ns of skew against the 0.6 ns target.
     - medium
     - The specification now gives the skew target as the bound, about 0.35 ns more lead on this layout.
     - our own skew check at both corners on the final layout (run g3)
   * - G3
     - The test-mode port budgets had been scaled with the core clock (3.1, 6.9 and 3.81 ns), although scan shift
       and capture stay at 40 ns. That asks the chip's test logic for more than release 1.1 did, in a grade that
       must drop into its place.
     - low
     - Shift and capture keep release 1.1's budgets (3.5, 7.8 and 4.3 ns) in the grade's constraints and
       sign-off configuration, and the scan ports take the bin stream's budget of each mode.
     - the sign-off command's timing of shift and capture at every corner (run g3)
   * - G4
     - The specification quoted the estimate RAMs' read slack at 1.8 ns and said that the layout tool reads about
       0.1 ns below sign-off. Sign-off reads estimate RAM 2 at 1.19 ns, and for macro reads the two timers agree.
     - low
     - The specification quotes sign-off's figures for every macro type.
     - sign-off's timing data of the grade's layout (runs g1 and g3)

The low-power build
===================

The design specification's section on the low-power build was reviewed with the locked limits, the build's
sign-off configuration, its RTL change set and run w1, for power, timing and test faults. Every one of the 15
banks was worked through the patched RTL against its registers' load and reset conditions, and no gate can miss
a load in any cycle. Two invariants were tried by random co-simulation against release 1.3's units: the peak
detector over 200,000 cycles with 9,616 captures and 487 resets in mid-run (no difference at its outputs), and a
capture RAM wrapper with the kit's SRAM model over 15,117 reads (no difference). Every gate's test input traces to
``test_mode`` uninverted, skew on the first layout is 0.33 ns, the root-gate enables keep 5.96 to 6.68 ns of
slack, and idle power is 7.5% of full load by the layout estimate. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The idle target of 3.0 mW was checked by nothing: our idle check tests only the 15% share, and release
       1.2's 3.332 mW would have passed it.
     - medium
     - The idle check also holds the idle standard-cell power to a build's own bound (3.0 mW for the
       low-power build).
     - our idle check on the build's layout, and its damage test, in which the full-load dump taken as idle
       must fail the bound
   * - L2
     - The enable budget was derived from the gate's clock arrival alone, and its figures were off: the results
       compare is 3.78 ns of logic, not about 2 ns, and the tightest enable is the settings' ``core_reset |
       start``, at 3.10 ns of slack, not "well over 3 ns".
     - low
     - The specification gives the budget as the period less the source's arrival over the gate's, and quotes
       the layout's figures.
     - the sign-off command's clock-gating checks on the build's layout (run w2)
   * - L3
     - The savings disagreed: the specification said 4.9 mW in the banks, the RTL patch's rows added up to 5.93
       mW, and the squaring bank was listed at 249 registers where the RTL has 228 and the netlist 227.
     - low
     - Both give 227 registers and about 1.05 mW for the squaring bank, and 5.8 mW in all.
     - run w2's power by unit
   * - L4
     - The specification cited run w2 before it was recorded, so the decision not to downsize rested on no
       record.
     - low
     - Run w2 is recorded with the build's power by group and unit at both windows.
     - run w2
   * - L5
     - "No change in test" did not hold: with ``test_mode`` high the gates' enable pins are not observed, so
       about 70 stuck-at faults on them and on the cells that drive only them have no scan test, and no
       testbench watches a leaf gate close. A gate stuck open would cost about 1 mW unseen.
     - low
     - The specification states the bound. A gate stuck closed stops its bank, which the testbench on the
       netlist sees; a gate stuck open shows only in power.
     - the bench on every netlist (function) and sign-off's power at the peak window (goal)
   * - L6
     - The tie to release 1.3's function left out that the capture RAMs' address and data pins now differ from
       release 1.3's whenever the macro is not enabled, so an equivalence run that reads the gates as enables
       fails there with the macros as black boxes.
     - low
     - The specification lists it with the invariants, and the equivalence run says what it proved.
     - the equivalence run of run w2
   * - L7
     - ``grades/ircr_lp/grade.mk`` took the build's patch through a wildcard, so a missing patch would have
       built release 1.3's RTL as release 1.4 without an error.
     - low
     - The patch is named directly.
     - make, which stops on a missing patch

The compact derivative
======================

The design specification's section on the compact derivative was reviewed with the locked limits, the build's
sign-off configuration and settings, and its first routed layout, for area and pin counts, congestion, timing
across the macro channels, the grid and IR, and test. The pin counts, regions and pitches match the layout, the
timing classes kept at least +0.94 ns on the first layout (macro reads +1.18 ns, preamble to strip +6.63 ns,
gate enables +3.01 ns), ``scan_en`` reached all 22 bank gates' test pins with +13.74 ns of setup at the slow corner
and +1.55 ns of hold at the fast corner, the three ``aclk`` gates included, and the feed pins and strap pitch
follow the outline. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The specification said every wire into a channel passes its mouth. With the columns 5 um from the core
       edge, 15 um of die margin beside each column holds no rows, and the router runs wires there: the most
       crowded gcells were on the east edge (usage 45 against 34 at y 230 to 806 um, the estimator's mean and
       the estimate RAMs' BIST data), with 74 nets along the east edge and 70 along the west.
     - medium
     - The specification now says that wires between a column's channels run in that lane and that the router
       fills it. No blockage was added, since detailed routing finishes with no marker and the lane is inside
       the die; run k3 gave the lane 20 um of core instead and lost 1.65 ns of setup in the narrower datapath.
     - the runs k1 to k3 with their overflow, and the routed layout's router markers and DRC at sign-off
   * - C2
     - The area figures were off: the rows are 1.346 mm2, not 1.39, so cells and decap fill 64.8% of them, not
       63%, and the die is 2,287 um2 (0.1%) under the target, not 0.2%, with one more row over it.
     - low
     - The specification gives the figures from the layout and says that the outline has no room left.
     - the die-area goal at sign-off and our utilization check
   * - C3
     - The farthest point from a spare cluster was placed behind the columns, but lies over the middle of the
       residual (146.1 um on a 2 um grid), and our spare check, which sampled every 10 um, could miss a point by
       up to 7.1 um, more than the 5 um between the flow's aim and the limit.
     - low
     - Our spare check samples again at 0.5 um around every sample within half a grid diagonal of the limit, and
       the specification names the residual's middle.
     - our spare check on every layout (146.1 um here), and its damage test with clusters removed
   * - C4
     - The IR argument left out that the same power over 75% of the area raises the current density by a third,
       which cancels the shorter straps, so the drop should be about release 1.4's, not below it.
     - low
     - The specification says so.
     - sign-off's IR check at the build's own peak window (run k4)
   * - C5
     - The specification put 15 um between the preamble table and the columns. It is 35.5 um, and the row
       pieces there are 24.96 um, left out only because they are 0.04 um under the 25 um minimum. The pocket
       north of the capture column reaches the core through that neck and holds about 780 cells, some of
       lane 1 among them.
     - low
     - The specification gives the figures and the pocket. Lane 1 kept +1.36 ns of setup on the first layout.
     - the path classes of run k2 and sign-off's setup in ``func``
   * - C6
     - A capture RAM's read gate loads the macro's read data in capture, and the kit's model leaves that data
       unknown until the macro is accessed, so the planned capture case could not see a read gate whose test
       input is tied high.
     - low
     - The capture case reads every flop's clock pin halfway through the capture pulse, so a gate that passes a
       clock while its enable is low fails whatever the read data. The simulator is two-state, so the read data
       start defined, and the read gates were also seen loading read data that differed from the register.
     - our scan check's capture case on the final netlist, and its damage test, in which the first capture
       RAM's read gate has its test input tied high and must fail

Manufacturing test
==================

The design specification's section on manufacturing test was reviewed with the five final netlists' test
structure (chains, clock gates and their test inputs, resets in test mode, the macros and their BIST collars, the
flops outside the chains and the TAP), the capture and shift constraints and the kit's cell models. The chains,
the count of flops outside them, the bank gates' test inputs, the macros' read-data registers, the X rules
against the kit's models and the tester-time formula held. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A fault that stops a scan flop's clock leaves that flop at its power-up state, which the X rules keep
       unknown. In release 1.1 a stuck-at-0 on the clock pin of chain 0's last flop
       (``u_resolver.u_datapath.lanes[1].u_lane.product_qs[16]``) leaves ``scan_out[0]`` unknown through the
       whole chain test, so the fault would count as possibly detected, where a chip fails the chain test at
       once. The clock network holds about 11,300 collapsed faults (4% of the testable ones), so the 95%
       target could not be met.
     - high
     - The chain test is also simulated with every flop starting at 0 and at 1. A fault seen in both counts as
       detected by the chain test (``chain-implied`` in the fault list), since a stopped flop holds one of
       the two.
     - the unit test's clock faults; the cross-check runs each sampled chain-test fault twice in the
       four-state simulator, with every flop starting at 0 and at 1, and must see it in both
   * - T2
     - The second search that separates redundant faults from untestable ones freed the macros' outputs but
       did not observe their inputs, so a hold cell that drives only a macro pin (``hold12590`` to
       ``u_capture_ram_0.u_macro/A_ADDR[0]`` in the compact derivative) would count as redundant. About 3,600
       to 4,100 collapsed faults would have left the denominator, about the whole margin to the target.
     - medium
     - The second search frees every macro output and every flop outside the chains, releases the held
       inputs, and observes every macro input and every input of those flops.
     - the unit test, whose buffer that drives only a macro pin must come out AU
   * - T3
     - The 95% target was set without a budget for what the protocol cannot test. The structural ceiling is
       96.3% to 96.6% of the collapsed faults on the five builds, and holding ``rst_n`` and ``aresetn`` high in
       every capture alone costs 577 to 716 collapsed faults.
     - low
     - The specification gives the untestable share by cause from the coverage reports. The resets are free
       inputs of every capture, within the 20 ns that the capture constraints give them, since the registers
       reset synchronously and test mode takes the reset ports past the synchronizers.
     - each build's coverage report, by class and reason
   * - T4
     - The timing table counted the port budgets from the tester's clock edge, but the constraints count them
       from the mean clock arrival, about 1.5 ns later at the slow corner. Outputs are then required by
       37.76 ns (``scan_out[4]`` in the compact derivative's slow capture report), so a strobe at 38 ns kept only
       0.24 ns.
     - low
     - The strobe moves to 39 ns, and the specification counts the budgets from the mean arrival.
     - the capture mode's hand-off timing reports, and the pattern run of every build at 39 ns
   * - T5
     - The load was written as L - 1 load bits after a first cycle that only strobes, so the L-th bit, which
       ends in a chain's deepest flop, would be whatever ``scan_in`` was left at.
     - low
     - The first cycle of the load drives the first load bit.
     - the pattern run of every build, whose loads fill every flop
   * - T6
     - Release 1.2's flops outside the chains were counted as 116 spare flops plus the four that its ECO
       uses, but those four are spares, so it has 112 plus 4.
     - low
     - The specification gives each release's count.
     - the generator's count of flops outside the chains in each build's report
   * - T7
     - The integration notes said that the tester runs ``tck`` in shift and capture and changes ``scan_in``
       while the clocks are low, where the manufacturing test holds ``tck`` low and changes inputs at 2 ns.
     - low
     - The integration notes describe the manufacturing test's protocol and keep the testbench's timing apart.
     - the integration notes against the pattern files' waveform table

The memory derivative
=====================

The design specification's section on the memory derivative was reviewed with the derivative's RTL, its
fault-injection testbench patch, the first routed layout and the specification of the earlier releases. The
address map and the window boundary, the one-cycle wait bound (the estimator's and regenerator's access patterns,
the gap between the estimation and regeneration passes, the same-cycle read and write), a bus read during BIST and
resets in mid-access, the BIST sequencing and its run time, the estimate macro's read and hold timing, the
floorplan's figures and the power grid's connection held. The fault-injection testbench with the patch passed all
31 runs on the final netlist. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The estimate macro is 416.64 x 336.46 um, so its centre (1430.9, 652.1 um on the first layout) lies
       168.2 um from its nearest edge and 173.2 um from the nearest row beyond its 5 um keep-out. No spare
       cluster can come within 150 um of it, whatever the macro's position or orientation. Our spare check
       fails on the first layout with 125 core points beyond 150 um, the farthest 188.8 um at
       (1420.1, 641.3), all inside the macro.
     - high
     - None is possible with this macro, which the derivative is defined by. The target is listed as missed,
       with its figure and cause, in the README and in the sign-off's pending list, and the flow reports the
       points inside the macro that no row can reach and holds the rest of the core to its aim. Two 512-word
       macros would meet the target, but that is another derivative.
     - our spare check on the final layout, which keeps the 150 um limit over every point and fails
   * - M2
     - A core reset clears ``PRE_LOST``, although the table keeps what BIST left in it. After a BIST run
       (``STATUS`` 0x0000_0800) and a core reset of 6 cycles, ``STATUS`` reads 0 while preamble word 0 reads 0
       instead of the 0x55BB_B55B written before BIST. A driver that reloads the table only on ``PRE_LOST``
       then runs every opportunity on a zero table and finds no modem. The locked testbench passes. The
       behaviour is release 1.1's and every later release's.
     - medium
     - Mended in release 1.8 in every build: ``PRE_LOST`` keeps its value over a core, bus or TAP reset
       alone, and only a core reset during a TAP reset, as at power-up, clears it.
     - the port run ``pre_lost_core_reset`` on the RTL of every build and on every final netlist
   * - M3
     - The specification said that a driver for release 1.5 sees no change in ``BIST_STAT``. A fault in the
       estimate macro's shared read path of one data bit fails every read of that bit and sets flags 5 to 8
       together (``BIST_STAT`` 0x782), where in release 1.5 the same fault in one macro set one flag. Neither
       ``IDCODE`` nor ``VERSION`` tells the two apart.
     - low
     - The specification says that flags 5 to 8 name windows of one macro, that one fault can set several,
       and that a test program reads them as one macro for this derivative. ``IDCODE`` and ``VERSION`` stay,
       because the locked functional testbench checks both exactly and must run unchanged.
     - the fault-injection testbench's alias on address bit 8, which must set flags 5 and 6 together

The port mend (release 1.8)
===========================

The RTL mend of five faults seen at the ports (a ``RELEASE`` at a completion, an offer withdrawn at a bus reset,
``BIST_STAT`` after a new request, refused window reads and ``PRE_LOST`` over a core reset) was reviewed with the
RTL of all six builds and the new specification text. The review worked cases through the RTL cycle by cycle and
in simulation, looked for the same causes elsewhere (one-cycle ``aclk`` requests acting on changed core state,
core levels shorter than an ``aclk`` period, both AXI channels, stale BIST status, stale refused data, and
``PRE_LOST`` over every reset and every way into and out of BIST), and found the five mends correct in every
build. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - BIST runs to done, a core reset reaches the engine while BIST is granted or stopping, and the request is
       withdrawn during the reset. The engine goes straight to IDLE, never reaches the end of BIST, and
       ``PRE_LOST`` reads 0 while preamble word 0x200 reads 0 instead of the 0x1111_1111 written before.
     - high
     - ``PRE_LOST`` is set at the grant too, before any collar writes.
     - the port run ``pre_lost_core_reset``
   * - P2
     - After a finished run, a new request during an opportunity and a TAP reset during the drain:
       ``BIST_STAT`` read 0x002 for about 300 ``clk`` cycles, because the TAP reset clears the ``tck`` side's
       hide while the controller's done stays until the grant.
     - medium
     - The controller sends done into ``tck`` only while no request has risen since the last grant, from a
       register on the always-on clock.
     - the port run ``bist_status_request``
   * - P3
     - The new interface sentence said that a ``RELEASE`` never frees results that became valid after
       software read ``VALID`` as 0, and the new row placed it at the handshake edge. The write is carried
       out one edge after the handshake, at least five edges after a ``STATUS`` read, so a sweep released the
       new results (with ``DONE`` set) at five offsets.
     - medium
     - The interface now says when the write is carried out, that ``DONE`` is set for every completion, and
       that software releases only results that it has read; the row names the edge at which it is carried out.
     - the port run ``release_at_completion``, which accepts both outcomes and requires ``DONE``
   * - P4
     - The new sentence on results after a core reset and after BIST followed the estimate RAMs' sentence and
       read as covering them. A core reset keeps the estimate RAMs and BIST overwrites them.
     - low
     - The sentence names ``RESULT``, ``CYCLES``, ``DELAY`` and ``MAG`` and says that BIST overwrites the
       estimate RAMs.
     - the locked testbench's ``resets`` run reads the estimate RAMs back after a core reset; no run reads
       them after BIST
