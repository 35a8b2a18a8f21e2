=====================================
Haddock-IRCR design specification
=====================================

Haddock-IRCR resolves collisions in the initial-ranging opportunities of an upstream OFDMA receiver. When several
modems answer one opportunity, their preambles land on top of each other in the same 512 frequency-domain bins.
The block captures those bins from the FFT, then peels the modems off one at a time: it correlates the residual
against the known preamble at 64 delay hypotheses, keeps the strongest delay above a programmable threshold,
estimates that modem's channel at that delay, and subtracts the regenerated preamble from the residual in place.
It stops after four modems, or when no peak clears the threshold, and raises an interrupt. Software reads the
delays, peak magnitudes and channel estimates over AXI4-Lite.

The block is one flat level, ``ircr``, on IHP SG13G2 at 115 MHz with ten SRAM macros, and a 130 MHz grade of it has
a section of its own. The register map, the ports and what happens when requests meet are given in the interface
specification (*Haddock-IRCR interface specification*). This document covers the algorithm with its arithmetic, the
pass schedule, the memories, clocks, resets, test, floorplan and power grid, and derives the main sizes and
margins.

.. contents::
   :local:
   :depth: 1

Operation
=========

An opportunity arrives as 512 beats on the bin stream, one bin a beat, bin 0 first, and is written into one of
four capture buffers. While the engine is enabled (``CTRL.RUN``) and no earlier results are waiting for software,
it takes the oldest full buffer and resolves it:

1. The first correlation pass reads the capture buffer and copies every bin into the residual RAM. Later passes
   read the residual.
2. An iteration is ``ceil(64/LANES)`` correlation passes, in which hypothesis ``h`` is tested by lane
   ``h mod LANES`` in pass ``h / LANES``. At the end of the last pass the peak detector holds the best hypothesis.
3. If the best peak does not exceed the threshold, the opportunity ends.
4. Otherwise the hypothesis and its magnitude are recorded as modem ``m``, an estimation pass writes modem
   ``m``'s channel estimate into estimate RAM ``m``, and, unless ``m`` is 3, a regeneration pass subtracts that
   modem's preamble from the residual. The next iteration then starts.
5. After the fourth modem, or at step 3, the results are frozen, the capture buffer is freed and the interrupt
   status is set. The engine takes no other buffer until software releases the results.

The fourth modem's regeneration is skipped because nothing reads the residual after it.

A pass is one sweep over the 512 bins at one bin per core cycle. With ``LANES`` = 4 an iteration is 16
correlation passes plus estimation and regeneration, 18 x 512 = 9,216 cycles, so four modems take
3 x 9,216 + 17 x 512 = 36,352 cycles plus the turnarounds between passes. The bound for four modems is 40,000
cycles, which leaves about 3,600 cycles, or about 50 a pass, for turnarounds. Three lanes would need
3 x 24 x 512 + 23 x 512 = 48,640 cycles and miss the bound, so ``LANES`` is 4 or 5.

With P = ceil(64/``LANES``), an opportunity that ends after n < 4 modems runs (n + 1)P + 2n passes and one with
four modems 4P + 7. ``CYCLES`` is 512 a pass plus at most 16 cycles of turnaround a pass (the workload run's four
modems take 37,043 cycles, 71 passes).

Arithmetic
==========

All values are two's complement integers. ``>>>`` is an arithmetic right shift (a floor division by a power of
two), ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit signed number, and a complex value is a pair of
integers ``(re, im)``. The reference model in ``model/`` computes every step below bit for bit.

Bins and preamble
-----------------

A bin ``R[k]`` (``k`` = 0..511) is 16-bit I and 16-bit Q. The residual keeps that format with saturation.

The preamble ``P[k]`` is a 4-bit signed I and a 4-bit signed Q for each bin, eight bins to a 64-bit word of the
preamble table: word ``j`` holds bins ``8j`` to ``8j+7``, bin ``8j+b`` in bits ``[8b+3:8b]`` (I) and
``[8b+7:8b+4]`` (Q). A bin whose entry is zero is excluded. The preamble must have constant modulus: every bin in
use has the same ``M = |P|^2 = P_I^2 + P_Q^2``. Software writes ``RECIP = round(2^17 / M)`` with the table.

Strip
-----

The strip multiplies each bin by the conjugate of its preamble entry::

    S_I[k] = R_I[k]*P_I[k] + R_Q[k]*P_Q[k]
    S_Q[k] = R_Q[k]*P_I[k] - R_I[k]*P_Q[k]

``S`` fits in 21 bits. The strip registers one copy of ``S`` for each lane and one for the rotator.

Phase and rotation
------------------

Hypothesis ``h`` has the 16-bit phase increment ``inc(h) = (BASE + h*STEP) mod 2^16`` and the phase
``phi(h,k) = (inc(h) * k) mod 2^16`` at bin ``k``. With ``STEP`` = 128 and ``BASE`` = 0, hypothesis ``h`` is a
delay of ``h`` samples of the 512-point symbol.

Sine and cosine come from a quarter-wave table of 256 entries::

    T[i] = round(2047 * sin(2*pi*(i + 0.5)/1024)),   i = 0..255

For a phase ``p``, with quadrant ``q = p[15:14]`` and index ``i = p[13:6]``, the pair ``(c, s)`` is
``(T[255-i], T[i])`` for ``q`` = 0, ``(-T[i], T[255-i])`` for 1, ``(-T[255-i], -T[i])`` for 2 and
``(T[i], -T[255-i])`` for 3. That is 2047 times the cosine and sine of ``2*pi*(p[15:6] + 0.5)/1024``; the half
step keeps the table symmetric. The table is written into ``rtl/ircr_sincos_table.v`` by ``model/gen_tables.py``.

The forward rotation of a complex ``x`` by ``p`` (multiplication by ``exp(+j*phase)``) is::

    rot_I = (x_I*c - x_Q*s) >>> 11
    rot_Q = (x_I*s + x_Q*c) >>> 11

and the backward rotation (``exp(-j*phase)``) uses ``-s`` in place of ``s``.

Correlation lanes and peak
--------------------------

Lane ``l`` in pass ``n`` tests ``h = n*LANES + l`` (a lane whose ``h`` exceeds 63 is idle) and accumulates the
forward rotation of ``S`` over the 512 bins::

    A(h) = sum over k of rot(S[k], phi(h,k))          (32-bit I and Q, no overflow is possible)

The peak detector forms, for each hypothesis::

    a_I = A_I >>> 10,  a_Q = A_Q >>> 10                 (22 bits)
    mag(h) = (a_I^2 + a_Q^2) >>> 12                     (32 bits, unsigned)

It keeps the hypothesis with the largest ``mag``; among equal magnitudes the lowest ``h`` wins. A peak clears the
threshold when ``mag > THRESHOLD``; a peak equal to the threshold does not. ``THRESHOLD`` resets to
``0xFFFF_FFFF``, at which nothing is ever detected.

A modem of gain ``g`` at delay ``d`` (``R[k] = g*P[k]*exp(-j*2*pi*k*d/512)``) gives ``S[k] = g*M`` after
de-rotation, so ``|A(d)|`` is close to ``512*g*M*2047/2048`` and ``mag(d)`` close to ``(512*g*M)^2 / 2^32``.
For example, ``g`` = 1000 with ``M`` = 50 gives ``mag`` of about 152,000.

Channel estimate
----------------

The estimation pass de-rotates ``S`` at the recorded hypothesis ``h*``, ``D[k] = rot(S[k], phi(h*,k))`` (23
bits), and averages it over windows of ``W = 2^WINDOW`` bins (``WINDOW`` = 1..6, so ``W`` = 2 to 64). Window
``w`` covers bins ``w*W`` to ``w*W + W - 1``. With ``n_w`` the number of bins in use in the window::

    SUM_w = sum of D[k] over the window                       (29 bits)
    A_w   = (SUM_w * RN[n_w] + 2^15) >>> 16,   RN[n] = round(2^16 / n), RN[0] = 0
    E_w   = sat_16((A_w * RECIP + 2^17) >>> 18)

``A_w`` is the mean of ``D`` over the bins in use, ``g*M`` for a lone modem, and ``E_w`` is ``A_w / (2*M)``,
half the channel gain ``g``. The halving is the guard bit: de-rotation can grow a full-scale bin by the square
root of two, and a 16-bit estimate at full gain would clip there (design-review finding R3). ``E_w`` is written
into every word of estimate RAM ``m`` that covers the window, one word a bin pair: word ``i`` holds the estimate
for bins ``2i`` and ``2i+1`` as ``{E_Q, E_I}``.

Regeneration
------------

For each bin, the regenerator rotates the estimate backwards and multiplies by the preamble::

    F = rot_back(E[k/2], phi(h*,k))                             (plain products, no shift)
        F_I = E_I*c + E_Q*s,   F_Q = E_Q*c - E_I*s
    G_I = (F_I*P_I - F_Q*P_Q + 2^9) >>> 10
    G_Q = (F_I*P_Q + F_Q*P_I + 2^9) >>> 10                       (22 bits, no saturation)
    R'[k] = sat_16(R[k] - G[k])

``F`` carries the 2047/2048 scale of the table, and the shift by 10 rather than 11 restores the factor of two
taken by the guard bit, so ``G`` is ``g*P*exp(-j*phase)`` to within rounding. The subtrahend reaches the
saturating subtract with 22 bits (at least 18 are needed, R3).

Gain of the chain
-----------------

For a lone modem ``R = g*P*exp(-j*theta)`` at a tested hypothesis, the chain gives::

    S = g*M*exp(-j*theta)
    D = g*M*(2047/2048)
    E = g/2*(2047/2048)
    G = g*P*exp(-j*theta)*(2047/2048)^2

so one subtraction leaves about 0.1% of the modem (-60 dB) plus rounding, and every lane falls far below any
useful threshold (R2). A preamble entry set of plus or minus 1 without ``RECIP`` would leave the gain at ``M``
instead of 1, which is why ``RECIP`` is part of the configuration.

Window width and close modems
-----------------------------

After de-rotation at modem A, a modem B offset by ``delta`` samples still turns by ``2*pi*delta/512`` a bin. A
window of ``W`` bins keeps ``|sin(pi*W*delta/512) / (W*sin(pi*delta/512))|`` of B in A's estimate, and nulls B
when ``delta`` is a multiple of ``512/W``. The bin-pair average (``W`` = 2) keeps almost all of a nearby modem:
with B 10 samples from A it keeps 99.8%, so both are subtracted at once and only one is reported (R1). A wider
window is needed for close modems, at the price of assuming that the channel is flat across the window.

The reference model finds, for each window, the smallest separation at which two modems (gains 1000 and 700,
constant-modulus QPSK preamble) are both resolved with the right delays. Its table is in the section
`Separation resolved by each window`_.

Memories
========

========================  ====================================  =====  =================  ======================
use                       macro                                 count  size (um)          clock to DOUT, slow
========================  ====================================  =====  =================  ======================
capture buffers           ``RM_IHPSG13_1P_512x32_c2_bm_bist``   4      416.64 x 191.34    6.52 ns
residual                  ``RM_IHPSG13_2P_512x32_c2_bm_bist``   1      685.49 x 219.77    6.70 ns
channel estimates         ``RM_IHPSG13_1P_256x32_c2_bm_bist``   4      416.64 x 118.78    5.26 ns
preamble table            ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36     5.29 ns
========================  ====================================  =====  =================  ======================

The macros cover 0.718 mm2. Each sits behind a wrapper that ties its ``*_DLY`` pins to 1 and registers its read
data in flip-flops with no logic in front of them. The residual's port A only reads and its port B only writes.
The capture, residual and estimate RAMs are written in whole words, so their bit masks are tied high; the preamble
table takes its bit mask from one register a byte, because software writes it a byte lane at a time.

The residual read-modify-write loop
-----------------------------------

The regenerator computes each subtrahend ahead of the residual read, so the loop from the read address register
to the write-back of that bin is: address register, macro read, read-data register, subtract register, write on
port B. That is four cycles against a bound of eight. The next correlation pass starts on the cycle after the
regeneration pass issues its last read. The two-port macro has no collision logic, so the testbench asserts that
port A never reads the address that port B writes in the same cycle, and that the pass after each regeneration
reads every bin after its write-back.

Read and hold budgets
---------------------

At the slow corner a 512-word read takes 6.70 ns. Of the 8.695 ns period, the setup uncertainty (0.26 ns) and the
5% late derate on the macro (0.34 ns) leave 1.4 ns for the wire to the read-data register and its setup, so that
register sits at the pin edge. The SRAM clock pins are tapped about 0.15 ns ahead of the register leaves to give
this path a little more.

Address hold into the macros is 0.94 ns at the slow corner with a realistic clock-pin slew, and data and mask hold
about 1.0 ns, so we budget 1.1 ns. Every driven macro input then needs about one ``sg13g2_dlygate4sd3_1``, 1,000 to
1,800 cells over the ten macros, functional and BIST pins together (R10). These are counted in each channel's
area.

Hold is repaired to 0.1 ns of slack after the clock tree and again on the global routes. A post-route ECO stage
then extracts the routed layout as sign-off does, times every mode at both corners, and repairs in place any end
under 0.05 ns of hold, which leaves room for the coupling of the metal fill (runs e1 and f1).

Clocks
======

=========  ===========  ===========================  ===========================================================
clock      port         period                       domain
=========  ===========  ===========================  ===========================================================
``clk``    ``clk``      8.695 ns (115 MHz)           engine, datapath, SRAMs, BIST
``aclk``   ``aclk``     17.39 ns                     AXI4-Lite slave and registers
``tck``    ``tck``      50 ns (20 MHz)               TAP, asynchronous to both
=========  ===========  ===========================  ===========================================================

``aclk`` comes from the same source as ``clk`` outside the block, at half its rate, with every rising edge of
``aclk`` aligned with a rising edge of ``clk``. Paths between the two are timed as synchronous, with one core
period in each direction, and carry no synchronizers. A single-cycle ``aclk`` pulse is seen by ``clk`` logic in
two consecutive cycles, so the core acts on levels or on edges it detects itself. Skew between the two clock pins
at the block boundary is an integration budget, given in the integration notes. The ``tck`` domain reaches
``clk`` only through two-flop synchronizers on the always-on clock branch.

Clock gating
------------

Idle power is capped at 15% of full load, and once the datapath is still the clock tree is most of what is left,
so the ``clk`` tree is gated at its root as well as at the leaves. Every gate is an instance of one wrapper around
``sg13g2_slgcp_1``, whose test input is driven by ``test_mode``; synthesis infers no gates, because the kit's
inferable gate has no test input and scan shift would stop at a closed gate (R8).

=====================  ======================================================================
root gate              gated logic
=====================  ======================================================================
capture                capture write registers
lanes                  strip, correlation lanes, peak detector
rotator                rotator, estimator, regenerator
capture RAMs           the four capture macros and their read-data registers
residual RAM           the residual macro and its read-data register
estimate RAMs          the four estimate macros and their read-data registers
preamble RAM           the preamble macro and its read-data register
BIST                   BIST controller and collars
=====================  ======================================================================

An always-on branch feeds the engine, every gate-enable register, the reset synchronizers, the TAP-to-``clk``
synchronizers and the capture input stage. The input stage, ``s_axis_tready`` and the buffer states stay on that
branch because a zone can start in any idle cycle and its first beat must not wait for a gate to open (R4). The
engine sets each enable register one cycle before the gated logic needs its clock, with no logic after the
register, and the registers are placed beside their gates. During a reset every gate is held open, so that the
gated registers see the edges that clear them.

During a resolution the lanes, residual and preamble gates stay open. The rotator and estimate gates open the
cycle before the estimation pass and close after the regeneration pass, and the capture-RAM gate closes after the
first correlation pass. A window access opens its macro's gate for its own cycles only.

The enable path budget at the slow corner is the period less the insertion delay to the enable register (1.8 ns),
its clock-to-output (0.4 ns), the gate's setup (0.3 ns) and the setup uncertainty (0.26 ns), about 5.9 ns, and
with derate and wire about 5 ns. All sinks of the tree are balanced, the enable registers and the engine included
(R9), and skew stays within 0.6 ns over all sinks of ``clk`` and ``aclk`` together, SRAM clock pins included. The
``aclk`` tree is built to the ``clk`` leaf latency, because the two trees share no path inside the block (R13).

Resets
======

Each domain has its own reset. ``rst_n`` and ``aresetn`` pass through a two-flop synchronizer that synchronizes
both assertion and release, and every ``clk`` and ``aclk`` register takes its domain's synchronized reset
synchronously. A reset of one domain alone therefore changes crossing registers only at that domain's own edges,
together, so the other domain sees either the whole old value or the whole new one, never a mix (R7). Macro inputs
change only at clock edges, so a reset during a read cannot disturb stored words either. ``trst_n`` resets the TAP
asynchronously, as IEEE 1149.1 expects. With ``test_mode`` high the synchronizers are bypassed and the reset ports
drive the resets directly.

A port never accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low from the first
cycle of the synchronized core reset, and the AXI4-Lite ready signals are low from the first cycle of the
synchronized bus reset.

=============  ============  ===========================================================================
reset          minimum       what it does alone
=============  ============  ===========================================================================
``rst_n``      4 ``clk``     Clears the capture stage (all buffers free, capture starting again at
               cycles        buffer 0, a partial zone is dropped), the engine (idle, results invalid,
                             ``RESULT``, ``CYCLES``, ``DELAY`` and ``MAG`` at 0, BIST select off) and
                             the BIST controller with its done and fail flags. These reach ``BIST_STAT``
                             only on ``tck`` edges, so it reads them as 0 from the ``tck`` edge that the
                             interface specification (TAP and BIST) gives. The reset also clears
                             ``CTRL.RUN`` and the ``DONE`` and ``DROP`` interrupt status in the register
                             block, so ``irq`` falls. Register settings, the preamble table, the
                             estimate RAMs and ``PRE_LOST`` keep their values. A window access in flight
                             completes or is refused as a whole.
``aresetn``    4 ``aclk``    Resets the AXI4-Lite slave and every register to its reset value, including
               cycles        ``RUN`` = 0 and ``IRQ_EN`` = 0. An opportunity being resolved finishes with the
                             settings latched at its start and its results are frozen, but no new one starts
                             until software sets ``RUN`` again. The core side of a window access in flight
                             completes whole. ``PRE_LOST`` keeps its value. ``DONE`` is cleared, also for an
                             opportunity that completes while the synchronized reset is asserted, so
                             software reads ``STATUS.VALID`` after a bus reset.
``trst_n``     1 ``tck``     Resets the TAP to Test-Logic-Reset and drops a BIST request. BIST in progress
               period        stops, and the engine returns to functional operation as after BIST. At
                             power-up the chip must hold ``trst_n`` low together with ``rst_n``, because the
                             TAP has no power-on reset of its own. A core reset during a TAP reset clears
                             ``PRE_LOST``, which the chip's power-up gives.
=============  ============  ===========================================================================

The minimum lengths cover the two synchronizer stages, the cycle in which the synchronized reset is applied, and
one cycle of margin. A reset asserted together with another behaves as the union of their effects.

Bin capture
===========

Capture writes the ring of four buffers in order. A buffer is free, filling, full or resolving. The beat that
completes a zone must carry ``s_axis_tlast``, which marks bin 511; a zone whose ``tlast`` comes early is dropped
and its buffer is filled again from bin 0 with the next beat, and a zone whose bin 511 arrives without ``tlast``
is dropped and capture discards beats up to and including the next ``tlast``. Either way the next zone starts at
bin 0, so a fragment left by a reset or a BIST request in mid-zone never shifts later zones. Dropped zones are
counted in ``STATUS``. The interface specification gives the exact rules.

The input stage is two registers deep on the always-on branch: the beat is registered, and the capture gate's
enable is set from the registered ``tvalid``, so the gated write registers take the beat one cycle later. A zone
that starts in the first idle cycle therefore loses nothing (R4).

BIST
====

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all ten macros through their
own BIST ports, at core speed, with one collar per macro port. The four capture, four estimate and preamble RAMs
and the residual's port A run together, then the residual's port B. It is started and read through the TAP.

A BIST start from the TAP is only a request to the engine (R5). The engine drops ``s_axis_tready``, drops a
partial zone, abandons an opportunity in progress, drains its pipelines, closes the macro clock gates and
deasserts every macro enable, and only then sets the BIST select, because that select also switches each
macro's clock. It then reopens the macro gates and grants BIST. When the TAP clears the request, the engine
closes the gates, clears the select, frees every buffer, invalidates the results, clears ``RUN`` and sets the
``PRE_LOST`` status bit, which says that the preamble table was overwritten. Software must reload the table and
set ``RUN`` again. The synchronizers for the request sit on the always-on branch, so BIST starts from a fully
idle block (R6).

The controller clears done and the fail flags when the engine grants it the macros, which can be a whole pass
after the request. They are therefore hidden from a new start request on: on the always-on ``clk`` the
controller sends done into ``tck`` only while no request has risen since the last grant, which holds after a
TAP reset during the drain too. The hide reaches ``BIST_STAT`` within four ``clk`` and three ``tck`` cycles of
the request, and the TAP needs eleven ``tck`` cycles from the request's Update-DR to the next capture of
``BIST_STAT``, so ``BIST_STAT`` never shows an earlier run's result for this one. ``PRE_LOST`` is set when the engine grants BIST the macros, before any collar writes, and
again at the end of BIST, so a core reset that ends BIST keeps it too. A preamble write that is carried out
clears it. It keeps its value
over a core reset alone, because the table keeps what BIST wrote. A core reset during a TAP reset clears it,
which the chip gives at power-up, when the table holds nothing that software wrote. The TAP reset reaches
``clk`` through a two-flop synchronizer on the always-on branch for this.

Test
====

Every flip-flop in the ``clk`` and ``aclk`` domains is a muxed-D scan flop. The TAP's own flops are left out,
because they run on ``tck`` and are the access path to BIST. Eight chains, balanced within each domain and never
mixing two clocks, are stitched by placement after the first global placement, and no chain ends on a
synchronizer's first stage. ``test_mode`` makes every clock gate transparent and hands the resets to the reset
ports. The scan ports stand in the RTL with the outputs tied low, so that the block's abstract and its RTL agree
before stitching.

=========  =======================================  ================================================
mode       what runs                                held by case analysis
=========  =======================================  ================================================
func       everything at speed                      ``scan_en`` = 0, ``test_mode`` = 0
shift      scan shift, every clock at 40 ns         ``scan_en`` = 1, ``test_mode`` = 1
capture    stuck-at capture, every clock at 40 ns   ``test_mode`` = 1
bist       March C- on all macros at 115 MHz        ``scan_en`` = 0, ``test_mode`` = 0, BIST select = 1
=========  =======================================  ================================================

In capture ``scan_en`` switches around the capture pulse, so it is an input of the tester's ``clk`` with half
the period as its budget, and its tree is timed to every scan enable. In shift and capture the resets reach the
registers past their synchronizers, so they are inputs of the tester too, timed for setup and hold (recovery and
removal for ``trst_n``). In func and bist they stay asynchronous, bounded to one core period with no hold check.

Floorplan
=========

Size
----

The first synthesis gives the standard-cell area. The clock tree, timing and hold repair, the macro hold delay
cells and the spare cells add 15 to 20% to it, so we size the core for the final area rather than the first
placement (R11). The plan started from about 31,000 placed cells and 0.72 mm2 of final cell area, which gave a
core of 1900 x 1460 um. The first full-size synthesis at four lanes gave 52,250 cells and 0.683 mm2, because each
lane's four 21 x 12 multipliers and two sine tables come to about 6,000 cells, and the rotator and estimator to
about 6,000 each. With 0.071 mm2 more for the scan flops and a growth of 1.2 for the rest, the final cell area is
about 0.90 mm2, and with the macros' 0.718 mm2 52% utilization needs a core of about 3.12 mm2, or about
2015 x 1550 um at 1.30:1. The floorplan script derives the outline from the synthesized area in this way, and the
first placement reads about 48%. The planned size is therefore about 56,000 placed cells before the clock tree.
Utilization counts standard cells without fill and decap, plus macros, over the core.

Macro placement
---------------

Macros face their pins to the logic that uses them. No pin edge faces the die edge or another macro's back, and no
macro row lies under a column (R14).

* South edge: the residual alone, mirrored so that its pins face north, centred (x about 607 to 1292). The strip
  sits at its pin edge and the lanes above it.
* North edge: the preamble table, pins facing south, centred (x about 558 to 1342). Its read data runs about 1.1 mm
  to the strip through two pipeline stages, which costs nothing because words are fetched well ahead.
* West column: the four capture RAMs as two facing pairs (top R0, bottom MX) with a 140 um channel inside each pair,
  and a 100 um gap between the pairs where the bin-stream ports and the always-on input stage sit. Read-data
  registers and hold cells sit in the channels, write registers and BIST collars at the channel mouths.
* East column: the four estimate RAMs as two facing pairs with 140 um channels, next to the estimator and
  regenerator.
* North-east: the AXI4-Lite ports east of the preamble table, with the slave and registers under them.
* South, beside the residual: the test ports, the TAP and BIST controller, and the ``clk`` and ``rst_n`` ports.

Every macro keeps a strip of standard-cell rows about 30 um wide along its back and along any edge that faces the
die boundary, because spare cells must reach every point of the core within 150 um and the residual alone is
220 um tall (R12). Each macro has a halo of at least 20 um, and the channel mouths get soft placement blockages.

Routing layers
--------------

Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and the block draws nothing on
TopMetal2.

Power grid
==========

Standard-cell rails are on Metal1. Metal5 carries horizontal stripes, which also cross the SRAMs' Metal4 supply
pins, and TopMetal1 carries wide vertical straps and the block's supply pins. Supply enters through six via stacks
per rail from the chip's TopMetal2 straps, three on the north edge and three on the south, at about one sixth, one
half and five sixths of the width. The straps carry current from both edges toward the middle, so we expected
the worst drop at mid-height between the feed points. On the final layout it lies instead between the west and
middle feed columns, near x = 650 um, and changes little with height, 5.1 to 5.4 mV from south to north on VDD
(hand-off IR report on the layout of run s4). We have not traced why.

The limit is a static drop of 2% per rail at 1.25 times peak power. Static drop scales with current, so this is
1.6% at the peak power itself, measured over the peak window of the workload run (four lanes correlating while
another buffer fills), which the testbench brackets with ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``.

Decap of at least 4% of the standard-cell area is placed after hold repair and before detailed routing, and plain
fill cells close the rows.

Separation resolved by each window
==================================

``model/separation.py`` places two modems (gains 1000 and 700, the QPSK preamble with ``M`` = 50, ``STEP`` = 128,
2 LSB of noise) at every separation from 1 to 63 hypotheses, six random placements each (start delay, which modem
comes first, both phases), with ``THRESHOLD`` 20 dB below the weaker modem's peak. For each window it gives the
smallest separation from which every larger one is resolved with both delays right, and the smallest from which no
third, false modem is reported. The run took 77 s; a run with 16 placements gave the same table.

==========  =============  =========================  =========================
``WINDOW``  window (bins)  both delays right from     no false third modem from
==========  =============  =========================  =========================
1           2              53                         53
2           4              24                         24
3           8              12                         12
4           16             12                         51
5           32             6                          29
6           64             3                          15
==========  =============  =========================  =========================

The false modems come from the window itself. A modem that leaks into another's estimate is subtracted as a
staircase, constant over each window, and the error of that staircase shows up at multiples of ``512/W`` samples
from the leaking modem. With windows of 16 bins and more these images reach the threshold: two modems 10 apart
with ``WINDOW`` = 6 give a third report 15.5 dB below the second. ``WINDOW`` = 3 (8 bins) puts the first image 64
hypotheses away, outside the tested range at ``STEP`` = 128, so it resolves modems 12 or more apart with no false
report, and it is the reset value. Smaller windows only suit modems far apart, and wider ones need a threshold
above the images or a software check of the reported delays. The figures depend on the threshold.

Dropped-zone interrupt (release 1.2)
====================================

Release 1.2 adds an interrupt for dropped zones, register map version 2 of the interface specification. The RTL
and testbench changes are patches in ``eco/drop_irq/`` that make applies to a copy of the project, as every later
build does first. Release 1.2 is laid out by the same flow with ``GRADE=drop_irq`` into ``build/ircr_drop_irq``,
in release 1.1's core and pins (``grades/ircr_drop_irq/settings.tcl``), so it drops into release 1.1's place. It
takes the 130 MHz grade's patch that makes the reset synchronizers' test-mode bypass a kit multiplexer, because its
synthesis otherwise built the bypass from gates through which ``rst_n`` reaches the core registers past the
synchronizer. Up to
release 1.7 it was a metal-only ECO that joined spare cells on release 1.1's final database. The ECO's scripts in
``eco/drop_irq/`` name nets and cells of that database, so they run only at commit 32218e0.

Logic
-----

Four registers are new. Two sit in capture on the always-on core clock and hold each drop for two cycles, and two
sit in the register block on ``aclk``.

==================  ========  =======================================================================
register            clock     next state
==================  ========  =======================================================================
``drop_event_q``    ``clk``   ``early | late``, the drop of the beat accepted at this edge
``drop_pulse_q``    ``clk``   ``early | late | drop_event_q``
``drop_enable``     ``aclk``  0 in a bus reset, else ``access_wdata[2]`` on a ``CTRL`` write, else held
``drop``            ``aclk``  0 in a bus reset, else 1 when ``drop_pulse_q`` is 1, else 0 on a clear
                              or the core reset mark, else held
==================  ========  =======================================================================

``irq`` takes ``(done & irq_enable) | (drop & drop_enable)``, and the read multiplexer returns ``drop_enable`` in
``CTRL[2]``, ``drop`` in ``IRQ_STATUS[1]`` and 2 in ``VERSION[15:8]``. ``early | late`` is the signal that already
counts ``DROPPED``, so the two always agree. ``drop_pulse_q`` is high for the two core cycles after the accepting
edge, and since ``aclk`` rises on every second ``clk`` edge, exactly one ``aclk`` edge samples it. The path from
``drop_pulse_q`` to ``drop`` is an ordinary ``clk`` to ``aclk`` path of the related clocks, timed with one core
period.

Sign-off
--------

Release 1.2 has its own sign-off configuration, ``signoff/ircr_drop_irq.toml``, with the locked limits and a
frozen table that holds its ports, pins, pin order and outline, and the chip's TopMetal2 straps and via stacks,
to release 1.1's database.

The 130 MHz grade (release 1.3)
===============================

The 130 MHz grade is the same block at a 7.692 ns core clock. It has release 1.2's function, register map version
2, and release 1.1's outline and pins, so it drops into the same place on the chip. ``aclk`` stays at half the
core clock (15.384 ns) and ``tck`` at 50 ns, and scan shift and capture stay at 40 ns. BIST runs at the new core
speed. Releases 1.1 and 1.2 are unchanged and are still built and signed off beside the grade.

==========================  ================  ================  ============================================
item                        115 MHz           130 MHz grade     note
==========================  ================  ================  ============================================
``clk``                     8.695 ns          7.692 ns          slow corner, 1.08 V, 125 C
``aclk``                    17.39 ns          15.384 ns         rising edges on every second ``clk`` edge
bin stream in and out       3.5 ns            3.1 ns            about 40% of the core period
register bus in and out     7.8 ns            6.9 ns            45% of the ``aclk`` period
``irq``                     4.3 ns            3.81 ns           about half the core period
TAP data                    20 ns             20 ns             from the ``tck`` pin
setup slack at sign-off     above 0           at least 0.10 ns  ``func`` and ``bist``, slow corner, 5% OCV
==========================  ================  ================  ============================================

The limits themselves only ask for a positive slack. The grade's own target of 0.10 ns in ``func`` and ``bist``
covers what the layout tool's extraction and the metal fill can still move, and the run records report it.
Every other target of release 1.1 holds for the grade as well: skew, idle power (both measured at 130 MHz), IR
drop at the grade's own peak window, decap, spares, the layout decks, BIST on the final netlist, scan and
coverage. Four modems must still resolve within 40,000 core cycles, which is 308 us at 130 MHz. The residual
loop from the read address to the write-back of the same bin stays at four cycles, because the grade's one RTL
change is in the reset synchronizers.

Build
-----

The grade is built by the same flow with ``GRADE=130``. Its RTL is release 1.2's, made by applying release 1.2's
patches to a copy under ``build/ircr_130/src``. Every change that the grade makes to that RTL is one more patch there,
``grades/ircr_130/rtl.patch``, which gives each change with its reason. The grade has its own constraints in
``constraints/ircr_130/``, which set the periods and port budgets and share the clock and port files with
release 1.1, and its own settings in ``grades/ircr_130/settings.tcl``. These fix the core at release 1.1's
1968.00 x 1515.78 um, whatever the netlist's area, and take every signal pin from ``grades/ircr_130/pins.tcl``,
which ``make grade-pins`` writes from release 1.1's final layout. Since the macros, the grid and its six feed
points per rail are all placed from the core outline, they land where release 1.1 has them.

Memory read paths
-----------------

The macros set the floor. In the kit's slow Liberty the two-port 512x32's read data arrives 6.56 to 6.86 ns after
its clock, the single-port 512x32's 6.38 to 6.69 ns, and the 256x32 and 64x64 about 5.3 ns, depending on the
clock slew and the load. The read register sits at the pin with no logic in front of it, so the path is the
macro, a short wire and the register's setup. For the residual's worst bit on the first routed layout (run g1)
the period is shared as follows:

==========================================  ========  =============================================
item                                        ns        note
==========================================  ========  =============================================
period                                      7.692
setup uncertainty                           -0.260
read, 6.59 ns with the 5% late derate       -6.918    the D pin is at the macro's pin edge
setup of the scan read register             -0.317    ``sg13g2_sdfrbpq_2``
macro clock lead, net of OCV                +0.040    macro clock pin at 1.490, register at 1.530
clock reconvergence credit                  +0.123    the shared part of the two clock paths
slack                                       +0.361    sign-off reads +0.359
==========================================  ========  =============================================

Without the lead the two-port macro leaves under 0.2 ns, and the 115 MHz plan's 0.15 ns lead is what this path
lives on, so the tree keeps it. The lead is paid for by the paths into the macros' address, data and enable
pins, which launch from registers on the later leaves. On the same layout these have 3.1 ns of slack or more at
the slow corner (the worst is an estimate RAM's write enable), so they do not bind. The skew target does: it
counts the SRAM clock pins, which are already the earliest sinks of the tree (0.25 ns of skew on this layout), so
about 0.35 ns more lead is all that the 0.6 ns target leaves. An earlier macro clock also helps hold into the
macros, where every driven pin already carries a delay cell. We keep 0.15 ns, because the target is met with it
and a longer lead would change the tree that the grade shares with release 1.1's scripts.

At sign-off the capture RAMs read with 0.49 to 0.54 ns of slack, the preamble table with 1.02 ns and the
estimate RAMs with 1.19 to 1.84 ns.

Other path classes
------------------

The first placement and the first routed layout show the next classes. Slacks are the worst of each class at
the slow corner in ``func``, with 5% OCV. The placement figures use ideal clocks and estimated wires
(``scripts/path_classes.tcl``), the routed ones are sign-off's, and "near" counts ends within 1 ns of failing.

====================  =================  ===============  ====  ==============================================
class                 first placement    routed, g1       near  worst path
====================  =================  ===============  ====  ==============================================
rotator               +0.47              +0.339           59    cosine register to complex product
macro read            +0.19              +0.359           160   residual ``A_DOUT`` to its read register
regenerator           +0.76              +0.401           14    preamble entry to subtrahend
lanes                 +0.55              +0.431           117   strip copy to the lane's complex product
estimator             +0.66              +0.448           29    reciprocal to the scaled estimate
strip                 +0.77              +0.533           43    bin word to the per-lane copies
peak                  +0.78              +0.709           4     cross term of the squared magnitude
input ports           +1.00              +0.912           14    ``s_axis_tvalid`` to a buffer state
engine                over 1             +1.166           0     core reset synchronizer to a loaded register
macro inputs          over 1             +3.110           0     estimate RAM write enable
clock-gate enables    over 1             +5.236           0     lanes enable register to its gate
====================  =================  ===============  ====  ==============================================

The multipliers of the rotator and the lanes are the deepest logic. Each is one register stage from operand to
product, a 21-bit operand by a 12-bit cosine or sine, and synthesis at 7.692 ns already built them for the clock (its estimate met the period
with 0.04 ns to spare, with a lane's sine register to its product as the latest path). The lanes' fan-out is
handled as in release 1.1: the strip registers one copy of its output for each lane, placed at the lane, so no
residual bin drives more than one lane's inputs. The enable registers of the root gates are set a cycle early
and drive their gates directly. Their budget is the period less the insertion delay (1.5 ns here), the
clock-to-output, the gate's setup and the uncertainty, about 5 ns, and they have 5.2 ns.

Since every class meets the target on the first routed layout, the grade changes no placement or clock-tree
setting and no RTL for timing. Hold is repaired as for release 1.1, to 0.1 ns after the tree and at global route
and to 0.05 ns in the post-route ECO.

Reset synchronizer bypass
-------------------------

In test mode each reset synchronizer hands its output to the reset port, through a bypass selected by
``test_mode``. At 8.695 ns synthesis built that bypass as a mux. At 7.692 ns it built the core one from an
``a21oi`` and an ``o21ai`` in which ``rst_n`` still reaches the output on a branch that only the logic cancels,
since ``!stage2`` covers ``!stage2 & rst_n``, so holding ``test_mode`` at 0 does not cut it. Sign-off's crossing
check then saw ``rst_n`` reach every core register without passing the synchronizer (run g2). The grade's RTL
therefore instantiates the kit's ``sg13g2_mux2_1`` for the bypass inside the synchronizer wrapper, as the clock
gates instantiate their cell, and ``test_mode`` on its select cuts the raw reset in every functional mode. The
synchronizer's output net stays untouched in synthesis, so synthesis now estimates its unbuffered fan-out as a
1.74 ns miss and builds the rest of the netlist for the period that it can reach. Layout buffers that net as
before, and the routed layout meets the target (run g3).

Power
-----

Dynamic power grows with the clock, so the peak window's power is about 13% above release 1.2's, and the IR drop
is judged at the grade's own peak window against the same 1.6%. Idle power against full load is measured with
both windows at 130 MHz, the workload run at the grade's period giving the activity.

The low-power build (release 1.4)
=================================

The low-power build is the 115 MHz block for new chips, in place of release 1.2. It has release 1.3's function,
register map version 2 with the reset synchronizers' bypass as the kit's mux, and release 1.1's clocks, outline,
pins, pin order, pin layers and grid feed from the chip's TopMetal2 straps, so it drops into the same place on
the chip. It is judged by the 115 MHz limits, and releases 1.1, 1.2 and 1.3 are still built and signed off
beside it.

==============================  ==================  =====================================================
item                            target              measured by
==============================  ==================  =====================================================
power at the peak window        at most 44.0 mW     sign-off's ``power_mw``, a goal of its configuration
idle standard-cell power        at most 3.0 mW and  our idle check, typical corner
                                15% of full load
setup slack                     at least +0.30 ns   sign-off, ``func`` and ``bist`` at the slow corner, goals
everything else                 as release 1.1      hold, skew, port budgets, IR at the build's own peak,
                                                    decap, spares, decks, BIST, scan, coverage, cycles
==============================  ==================  =====================================================

Setup slack above 0.30 ns may be spent on power and the rest may not. Four modems must still resolve within
40,000 cycles, and the residual's read address still reaches the write-back of the same bin in four cycles.

Where the power goes
--------------------

Release 1.2 draws 49.10 mW at the peak window by sign-off, and run w1 shares its power out by unit. The
sequential group (18.10 mW) is mostly the flops' internal power at the clock pin, drawn at every edge whether the
flop changes or not. In the window, 1,448 of the 3,123 clocked registers hold their value throughout and draw
6.45 mW. Only the eight root gates cut the clock, and each root branch serves a whole unit, so a bank that loads
once a pass inside an open branch still takes every edge. The macros (10.39 mW) are mostly the filling capture
buffer's writes (4.96 mW) and the residual RAM's reads (4.08 mW), one a cycle, all of them used. The three capture
RAMs that are not written draw 0.155 mW each, because the four share the write address and data, so their pins
toggle with every write. The lanes' logic (2.9 to 3.1 mW each) is the multiply and accumulate that the function
needs.

Measures
--------

We weighed four measures against the 5.1 mW that the target asks for.

=============================  ============  ============================================================
measure                        expected      cost
=============================  ============  ============================================================
clock gates on holding banks   5.8 mW in     22 gates and four registers. Each enable is timed at its gate
                               the banks,    (below). No change in test, since each gate is transparent
                               about 1.5 mW  in test mode. The gates that take a bank's own load condition
                               in the tree   keep the function as it is, and the squaring pipeline's gate
                                             relies on its stages holding the values that they would
                                             reload (below).
capture RAM pins held when     0.46 mW       an AND gate in front of each capture RAM's address and data
not in use                                   pins, on write paths with over 3 ns of slack
slack-driven downsizing        up to about   setup slack, down to the 0.30 ns margin, and a less regular
                               1 mW of       netlist to close again at every change. Not applied, since the
                               logic         gates reach the target with room (run w2)
a tree with fewer buffers      small         the Liberty fanout limit of 8 fixes the leaf clusters and so
or levels                                    the levels. The gates already stop the gated subtrees' buffers.
                                             Not applied
=============================  ============  ============================================================

The expected savings are the registers' own power in run w1. Macro enables on reads whose data is not used give
nothing here, since run w1 found no such read: the copy pass reads the capture buffer and not the residual, and
the preamble table is read once for eight bins.

Clock gates on holding banks
----------------------------

Every new gate is an instance of ``ircr_clock_gate``, whose test input is ``test_mode``, as the root gates are.
``grades/ircr_lp/rtl.patch`` holds all the build's RTL changes against release 1.3, with each bank, its
registers, its enable and its expected saving.

=============================  =========  ==================================================
bank                           registers  enable
=============================  =========  ==================================================
engine settings                85         ``core_reset`` or ``start``
engine results                 152        ``core_reset`` or a compare that found a peak
peak detector, held sums       184        ``capture``
peak detector, squaring        227        ``running`` or a valid stage
capture RAM read registers     4 x 32     a read in the cycle before, or BIST selected
register block settings        85         ``bus_reset`` or a bus write (``aclk``)
bus transfer fields            47         the two transfer states (``aclk``)
bus read data                  32         ``bus_reset`` or a read reply (``aclk``)
window request fields          45         a request taken in ``IDLE``
window read word               32         ``COLLECT``
strip capture word             32         a capture load
strip preamble words           2 x 64     their loads, one cycle in eight
pass context                   29         ``pass_start``
residual write registers       41         ``core_reset`` or a copy or subtraction write
lane increments                4 x 16     the first step of a pass
=============================  =========  ==================================================

A gate whose registers have a synchronous reset is open in reset, so that the reset still reaches them, as the
root gates are. The capture RAM read registers now take an edge only after a read. The macro holds its output
between reads, so the register keeps the word that it would have reloaded. BIST keeps its gate open, since the
collar checks that register in every cycle of a read.

The squaring pipeline of the peak detector is the one bank whose gate is not its own load condition. Its
stages loaded in every cycle, and once a sequence ends its element stays at the last one, so every stage
computes again the value that it holds. The gate is open while the sequence runs and while its last element
passes the three stages behind it. The two agree from the first capture after reset on. Before it, the gated
stages hold their unknown start values where the free-running ones would load values from the unloaded held
sums, and no output reads them before a capture.

The enables are timed at the gate. The gate's clock pin is ahead of its registers' by the delay of the gated
subtree, so the enable's budget is the period less the difference between the source register's clock arrival
and the gate's, the source's clock-to-output, the gate's setup and the setup uncertainty, and what is left is
the enable logic's. The longest enable logic is the engine results' compare of a 32-bit magnitude with the
threshold, 3.78 ns at the slow corner on the first layout, and the tightest enable is the engine settings'
``core_reset | start``, whose source registers sit far from the gate, with 3.10 ns of slack. Sign-off times
every gate's enable as a clock-gating check, and its figures are in the build's run record.

How the function is tied to release 1.3's
-----------------------------------------

The locked testbench runs unchanged on the new RTL, and sign-off proves each netlist equal to the build's RTL.
For each bank whose gate is its own load condition, the gated register loads exactly when the ungated one would
have changed, which an equivalence run can show by reading each gate as an enable. Three changes rest on
invariants instead: the squaring pipeline's stages hold what they would reload, the capture RAMs hold their
output between reads, and a capture RAM ignores its address and data pins while its enable, or for the data its
write enable, is low. The testbench covers all three. Run w3 reads the gates as enables: the equivalence
check proves 17 of the 22 gates against release 1.3 and leaves the squaring pipeline's and the four read gates
undecided, and module proofs cover those five under a macro model whose output changes only at a read.

Test
----

Every new gate is transparent in test mode, so scan shift and capture reach the gated registers as before, and our
scan check shifts every chain through them. In capture the gates' enable pins are not observed, since ``test_mode``
overrides them, so stuck-at faults on the 22 enable pins and on the few cells that drive only them have no scan test
(about 70 faults by our estimate, 100 by the fault simulator in run v8). A gate stuck closed stops its bank and
shows in the function, which the testbench on the netlist covers. A gate stuck open costs only power. The locked
fault-injection testbench probes the eight root gates and the macros' clock pins, not the new gates.

Build
-----

The build runs the same flow with ``GRADE=lp`` into ``build/ircr_lp``. Its RTL is release 1.2's with its
patches, ``grades/ircr_130/rtl.patch`` and ``grades/ircr_lp/rtl.patch``, in a copy under ``build/ircr_lp/src``. It
uses release 1.1's constraints in ``constraints/`` and its own settings in ``grades/ircr_lp/settings.tcl``, which
fix the core and take release 1.1's pins, as the 130 MHz grade's do. Synthesis buffers the reset synchronizers'
outputs (``SYNTH_BUFFER_RESETS``), so that it aims at 8.695 ns and reports that clock met or missed by its true
amount, where release 1.3's synthesis relaxed its clock for the unbuffered reset net.

The compact derivative (release 1.5)
====================================

The compact derivative is the 115 MHz block for a new, smaller chip that places it anew. It has release 1.4's
function and power design (register map version 2, the reset bypass as the kit's mux, and the 22 gates on holding
banks) and release 1.1's clocks, but an outline, pin positions and supply feed points of its own, in a die about a
quarter smaller. It is judged by the 115 MHz limits, and releases 1.1 to 1.4 are still built and signed off
beside it.

==============================  ==================  =====================================================
item                            target              measured by
==============================  ==================  =====================================================
die area                        at most             sign-off's ``die_area_um2``, a goal of its
                                2,290,000 um2       configuration
core aspect                     1.25 to 1.35        our floorplan check
utilization                     near 70%            our utilization check, as for release 1.1
power at the peak window        at most 44.0 mW     sign-off's ``power_mw``, a goal
idle standard-cell power        at most 3.0 mW and  our idle check, typical corner
                                15% of full load
setup slack                     at least +0.30 ns   sign-off, ``func`` and ``bist`` at the slow corner, goals
static IR drop                  1.6% per rail       sign-off, at the build's own peak window
everything else                 as release 1.1      hold, skew, port budgets, decap, spares, decks, BIST,
                                                    scan, coverage, equivalence, cycles, cell count
==============================  ==================  =====================================================

Size
----

The outline is derived from the synthesized area as release 1.1's was, with the same growth of 1.10 for the
tree, repair, hold cells and spares, but for 70% utilization. The first pass gave 0.692 mm2 of cells and
0.071 mm2 more for the scan flops, so the final cell area is about 0.839 mm2, and with the macros' 0.718 mm2 the
core is 2.224 mm2, or 1700 x 1308 um at 1.30:1. We froze it on the site and row grid at 1699.20 x 1307.88 um
(2,222,350 um2), which with the same margins as release 1.1 gives a die of 1719.36 x 1330.56 um, 2,287,713 um2,
2,287 um2 (0.1%) under the target and 25.2% under release 1.1's 3,058,705 um2. One more row would add 6,499 um2
and miss the target, so the outline has no room left on the row grid. The first routed pass read 70.0%.

Of that core, the macros and their keep-outs take 0.876 mm2, which leaves 1.346 mm2 of rows for 0.873 mm2 of
cells and decap, 64.8% on average. That is dense, and the denser parts are the datapath's.

Macro placement
---------------

The data flow is release 1.1's, so the arrangement is too: capture RAMs in the west column by the bin stream,
estimate RAMs in the east column by the estimator and regenerator, the residual alone on the south edge with the
strip at its pin edge and the lanes above it, and the preamble table on the north edge, pins facing south. The
columns keep two facing pairs each, with 140 um channels for the read-data registers and hold cells and a 100 um
gap between the capture pairs for the bin stream's ports and input stage. What changes is the margins.

* Only a macro's pin edge keeps the 20 um halo. Its other edges face a back, a side or the core edge and keep
  5 um, which gives the rows about 0.06 mm2 more than a 20 um halo all round.
* The columns and the preamble table stand 5 um from the core edge. A strip of rows there would be only 10 to
  15 um wide, and in the first attempt it filled with cells far from their logic. The 15 um between a column
  and the die edge (5 um of core and the 10 um margin) holds no rows and carries wires.
* The residual keeps 20 um to the south core edge, a strip of rows along its back, because spare cells must
  reach the core edge behind a macro 220 um tall (R12).
* Row pieces shorter than 25 um are left out. The preamble table leaves 35.5 um between its ends and the
  columns, and the row pieces between the keep-outs there come to 24.96 um on each side, so neither stays. In the first attempt, with the columns 20 um in, those pieces were 10 um long, and cells placed
  there stood apart from their logic and slowed a lane's multiplier by 1.2 ns. The pocket north of the capture
  column (about 0.03 mm2 of rows, x 10 to 462 um, y above 1247 um) reaches the rest of the core only through the
  neck west of the preamble table. It holds about 780 cells, some of lane 1 among them, whose worst setup slack
  on the first layout was +1.36 ns.

================================  ======  =========================  =====================================
macro                             orient  x (um)                     y (um)
================================  ======  =========================  =====================================
residual                          MX      516.96 to 1202.45          34.02 to 253.79, pins north
preamble table                    R0      467.52 to 1252.00          1247.40 to 1311.76, pins south
capture RAMs 0 to 3               R0, MX  15.36 to 432.00            1050.84, 718.20, 423.36 and 90.72 up
estimate RAMs 0 to 3              R0, MX  1287.36 to 1704.00         979.02, 718.20, 498.96 and 238.14 up
================================  ======  =========================  =====================================

The datapath fills the area between the columns, 845 um wide and about 950 um tall between the residual's halo
and the preamble table's. The residual's 32-bit bins fan out to the four lanes from its pin edge there, as in
release 1.1, and the lanes, peak detector, rotator and estimator take most of it. The capture channels open
only to the east and the estimate channels only to the west for cells, since their other ends stand against the
core edge, and each mouth keeps its soft blockage. Wires between a column's channels also run past the macros in
the 15 um lane along the die edge, which the global router fills: on the first layout its most crowded gcells
were there (east edge, y 230 to 806 um, with the estimator's mean and the estimate RAMs' BIST data), and 74 nets
ran there on the east and 70 on the west. The estimator's registers sit in the pocket under the east column. The
gaps between the residual's ends and the columns are only 85 um wide and carry the south edge's ports and the
test logic north, and the router's tightest area is in the east one (118% of what detailed routing can fill over
29 x 29 um). Global routing ends over its adjusted capacity on about 370 gcell edges, all with free tracks, and
detailed routing finishes with no marker.

Setup slack on this floorplan rests on the south-east corner. The estimate column blocks Metal2 to Metal4 and
stands against the core edge, so a net between the pocket under it and the rest of the core either leaves through
the gap between the residual's east end and the column, the router's tightest area (118% of what detailed routing
can fill), or goes round the column on Metal5 and through the 15 um lane at the east die edge, at up to eight times
the length of its pin box. The frozen layout's worst path, from the estimator's mean register in the pocket to the
registers between the estimate pairs, already goes round and sets its +0.75 ns before the ECO. A core 1.4 um wider
and 3.8 um taller, built with release 1.1's 190 um spare pitch, read -0.44 ns because the route stage's hold round
sent two of the rotator's nets round the column with none of their pins moved, while either change alone left at
least +0.65 ns (run k5). An ECO on this build must therefore keep the wires of the nets it does not change and
place its new cells, hold cells included, outside the gap and the pocket, using the spare clusters there first. A
net of that corner that must be routed again gets a driver strong enough for the long way round, and the rotator
and the estimator are timed again with extraction after every change of wire there.

Timing across the channels is release 1.1's. Read data is registered at every macro's pin edge, so a channel
carries registered signals only. The preamble table's words run about 970 um to the strip through its two
pipeline stages, against 1.1 mm in release 1.1. The estimate RAMs' read data runs to the regenerator beside the
east column, and the capture RAMs' to the strip through the capture mouths, about 500 um, with a full cycle.

Pins
----

Each edge keeps release 1.1's pin order and layers (Metal3 on the west edge, Metal2 on the north and south), and
each interface is placed in the region that the floorplan derives for it from the macros, centred, at the
largest pitch up to 4.8 um that fits.

===========================  =====  ====  =====================================  ==========
interface                    edge   pins  region (um along the edge)             pitch (um)
===========================  =====  ====  =====================================  ==========
bin stream                   west   35    gap between the capture pairs,         2.10
                                          624.7 to 708.2
bus clock and reset          north  2     east of the preamble table,            4.80
                                          1272.0 to 1312.0
register bus and interrupt   north  109   1312.0 to 1679.4                       3.36
core clock and reset         south  2     west of the residual, 456.9 to 497.0   4.80
test ports                   south  23    east of the residual,                  4.80
                                          1222.5 to 1422.5
===========================  =====  ====  =====================================  ==========

The integration notes list every pin's position.

Spare cells
-----------

The core is a quarter smaller than release 1.1's with about as many instances, so the spare grid's pitch is
150 um instead of 190 um, for about 1.5% of the instances. The clusters sit on the nearest rows to the grid
points, and the flow adds one wherever a point of the core, macros included, lies beyond 145 um from a cluster.
Behind the columns a point at the core edge in the middle of a capture RAM is about 116 um from the rows of the
nearest channel. The farthest point on the first layout lay over the middle of the residual, 146.1 um from a
cluster, since the residual is 220 um tall and its clusters sit in the strip along its back and at its pin edge.
Our spare check samples the core every 10 um and then every 0.5 um around each sample that comes within half a
grid diagonal of the limit, so a point between samples cannot hide a miss.

Power grid
----------

The grid is release 1.1's, placed from the new outline: Metal1 rails, Metal5 stripes every six rows, TopMetal1
strap pairs at 1/36 of the die width (47.8 um), and the six feed points of each rail at one sixth, one half and
five sixths of the width (x of about 287, 860 and 1433 um), on the north and south edges. The block draws
nothing on TopMetal2, and the TopMetal2 corridors for the chip's straps follow the feed points. The straps are
13% shorter from the edges to the middle and stand 13% closer, but the same power is drawn from a die of 75% of
the area, so the current density is a third higher. The drop scales with the current density and the square of
the distance from the feeds, so we expect about release 1.4's 0.37%, far under the 1.6% limit.

Clock gates and test
--------------------

In release 1.4 every gate took ``test_mode`` on its test input, so in stuck-at capture the 22 bank gates were
held open, and their enables, with the cells that drive only them, had no scan test (L5). In this build each
bank gate's test input takes the scan enable (``scan_en``) instead, through a new port ``gate_test`` on the units
that hold the gates. In shift the gate is open, as before, and in capture it follows its enable, so a bank whose
enable is low holds its shifted-in value through the capture pulse and one whose enable is high loads. With
``scan_en`` and ``test_mode`` low, every gate sees release 1.4's inputs.

=======================================  =============  =================================================
gates                                    test input     why
=======================================  =============  =================================================
22 bank gates                            ``scan_en``    their enables are logic of scan flops, which
                                                        capture now tests
root gates of capture, lanes, rotator    ``test_mode``  they stay open in capture, so that every capture
and BIST                                                pulse reaches their branches and the bank gates
                                                        behind them decide alone. A root enable shifted
                                                        in low would hide its whole branch, bank gates
                                                        included
root gates of the four macro groups      ``test_mode``  for the same reason: their branches hold the
                                                        read-data registers, and the capture RAMs'
                                                        branch holds four bank gates. The macros are on
                                                        no chain, so their reads in capture are not
                                                        observed either way
=======================================  =============  =================================================

The root enables are single registers on the always-on branch, and the locked fault-injection testbench probes
the eight root gates idle and running. In capture, ``scan_en`` is an input of the tester's clock with half the
period as its budget, and its paths to the 22 gates' test pins are timed there with those to the scan flops. The
three bank gates on ``aclk`` (the bus transfer fields, bus read data and register settings) take it across to
``aclk``, which runs at the same 40 ns from the tester in capture. Our scan check gains a capture case on the
final netlist, which checks both behaviours at every bank gate and fails on a netlist with one bank gate's test
input tied high. The equivalence check ties this build's stitched netlist to release 1.4's RTL with ``scan_en``
and ``test_mode`` held low.

Hold logic behind the bank gates
--------------------------------

Each register behind a bank gate is written with its load condition, for example ``if (capture)`` in front of the
peak detector's held sums, and synthesis maps that condition to a multiplexer that feeds the register's own output
back while it is low. In this build a bank gate takes ``scan_en`` on its test input, so it is open only while its
enable is high or while the chains shift, and in shift all 1,311 registers behind the gates take their scan input,
since every one is a scan flop. Where the gate's enable is also the register's load condition, the hold side of the
multiplexer is never used, in function or in capture. We measured this logic on release 1.5's final netlist (run n3, ``make compact-hold-logic``). For
each gate we took the cells that feed only the D pins of its registers and tried to replace each by a constant or
by one of its inputs, or to tie one of its inputs. A replacement was kept only where an SMT proof over the whole
fan-in of those D pins and of the enable showed that no D pin changes while the enable is high and ``scan_en`` is
low, with the replacements kept before it in place. Replacements that also hold with the enable low are not the
gate's doing and were left out. Areas are the kit's typical Liberty figures, and power is the sign-off's
per-instance power of the same layout at its peak-window activity.

==============================================  =========  =========  =====  ========  ======
bank (gate instance)                            registers  hold       cells  area      power
                                                           redundant         (um2)     (uW)
==============================================  =========  =========  =====  ========  ======
engine settings (``u_cg_settings``)             85         85         116    1,014.5   0.013
engine results (``u_cg_results``)               152        0          1      12.7      0.000
peak detector, held sums (``u_cg_held``)        184        184        421    3,346.2   0.787
peak detector, squaring (``u_cg_pipeline``)     227        0          0      0         0
capture RAM read registers (``u_cg_read``)      4 x 32     0          0      0         0
register block settings (``u_cg_settings``)     85         0          4      29.0      0.000
bus transfer fields (``u_cg_fields``)           47         11         20     150.6     0.002
bus read data (``u_cg_rdata``)                  32         32         65     541.7     0.007
window request fields (``u_cg_request``)        45         45         102    813.3     0.010
window read word (``u_cg_rdata``)               32         32         69     557.6     0.006
strip capture word (``u_cg_capture``)           32         32         37     270.3     0.004
strip preamble stage (``u_cg_preamble_stage``)  64         64         144    1,153.4   17.167
strip preamble word (``u_cg_preamble_word``)    64         64         139    1,117.1   12.737
pass context (``u_cg_context``)                 29         29         49     406.1     0.042
residual write (``u_cg_residual_write``)        41         41         79     681.2     0.830
lane increments (``u_cg_increment``)            4 x 16     64         136    1,088.6   0.121
total                                           1,311      683        1,382  11,182.4  31.728
==============================================  =========  =========  =====  ========  ======

The cells that the open gates make redundant come to 1,382, with 11,182 um2 (1.32% of the 847,071 um2 of standard
cells without decap) and 31.7 uW (0.08% of the 40.83 mW at sign-off). They are the multiplexers of 683 registers
(641 cells, mostly ``sg13g2_a22oi_1``), the 480 inverters behind them, 144 select copies and decodes, 107 hold
terms and 10 other cells, and 102 more cells would only lose an input (221 um2). The other 628 registers need their
conditions. The register settings and engine results load one word at a time behind a shared gate, the bus write
data and strobes load in only one of the two states that open their gate, and the squaring pipeline and the read
registers have no condition. Of the 3,049 redundant collapsed faults, 2,287 lie on these cells and 80 on the inputs
that the reduced cells would lose. The others are 644 in logic that reaches no register behind a bank gate, as in
the other builds, 23 that are redundant with the gate closed as well, and 15 on scan enable pins of flops.

The cells stay in this release. Removing them is an RTL change, because synthesis keeps every register with its
enable and we found no setting that lets an instantiated gate stand for that enable. The twelve banks whose gate is
their own load condition drop it from their always blocks, and the bus transfer fields drop only the ``TAKE_R``
test in front of the address. A trial synthesis of that RTL, not laid out, gave 50,912 cells against 52,902 and
18,830 um2 less standard-cell area. It also warned that four-state runs from power-up now see unknowns at
``s_axil_rdata``, so the four-state checks would have to run again. The equivalence check must then read each bank
gate as the enable of its registers. Against the unchanged RTL, with the new synthesis stages as hints, it stayed
undecided after 900 s. The unchanged RTL's own synthesized netlist and the new one, compared at gate level with
``scan_en`` and ``test_mode`` held low, were proved equal in 7 s, and a copy that also dropped a condition that its
gate does not imply (the threshold register's address test) failed in 9 s. These trials ran outside the
repository's flow, and their figures are run n3's.

Build
-----

The build runs the same flow with ``GRADE=compact`` into ``build/ircr_compact``. Its RTL is release 1.4's with one
more patch, ``grades/ircr_compact/rtl.patch``, in a copy under ``build/ircr_compact/src``. It uses release 1.1's
constraints and its own settings in ``grades/ircr_compact/settings.tcl``: the frozen core, the margins above, pins
in release 1.1's order, placement at a density of 0.72, the spare pitch and the ECO's hold margin. Fill adds
strips and small squares in the narrow gaps of Metal2 and Metal3, which the denser wiring leaves short of the
kit's 35% minimum density with release 1.1's fill alone (32.3% and 34.9% on the first layout). Its sign-off
configuration has no frozen table, since its outline and pins are new.

Manufacturing test (release 1.6)
================================

Every build is tested for stuck-at faults through its eight chains, with patterns that our own pattern
generator makes and our own fault simulator grades (``dft/atpg``), since no tool on the machine grades stuck-at
faults at this size. The layouts do not change for it. Each build's patterns, its fault list with classes and its
coverage report join its hand-off views, and the four-state simulator plays every pattern on the build's final
netlist before they are handed off.

Protocol
--------

A test session holds ``test_mode`` high from before the first shift to the end, so every root gate is
transparent and the resets come straight from their ports. The chip also holds ``trst_n`` low, which keeps the
TAP in its reset state, and ``tck``, ``tms`` and ``tdi`` low. The tester runs ``clk`` and ``aclk`` together at
25 MHz, as the shift and capture modes' constraints assume.

Every tester cycle is 40 ns. A clock pulse rises at 0 ns and falls at 20 ns, so it captures what the cycle
before set up. Inputs change at 2 ns and outputs are strobed at 39 ns. These times come from the capture mode's
port budgets. The constraints count them from the mean clock arrival at the registers, which is about 1.5 ns
after the tester's edge at the slow corner and less at the fast one:

========================================  =========================  ===========================
ports                                     inputs change after the    outputs valid before the
                                          mean arrival               next mean arrival
========================================  =========================  ===========================
bin stream, ``scan_in``, ``scan_out``     0.1 to 3.5 ns              3.5 ns
register bus                              0.1 to 7.8 ns              7.8 ns
``irq``                                                              4.3 ns
``scan_en``, ``rst_n``, ``aresetn``       0.1 to 20 ns
========================================  =========================  ===========================

Inputs at 2 ns therefore arrive 0.5 ns after the mean arrival at the slow corner, inside every input budget. The
latest output that the capture mode times is required 37.76 ns into the cycle (``scan_out[4]`` in the compact
derivative's slow capture report), so a strobe at 39 ns keeps 1.2 ns of margin, and nothing can change before the
next edge reaches the registers after 40 ns, since the minimum output delay is 0.

A pattern set starts with a chain test, which shifts ``0011`` repeated through every chain for twice the longest
chain and compares ``scan_out`` once the chains are full. Each pattern then takes three steps:

#. Load and unload, with ``scan_en`` high. The first cycle has no pulse. It drives the first load bit and strobes
   each chain's last flop. Each of the next L - 1 cycles (L is the longest chain) pulses both clocks, drives the
   next load bit and strobes the next unload bit, so the previous pattern's captured values leave as the new ones
   enter. The L-th pulse comes at the start of the capture. Shorter chains take their padding bits first.
#. Capture, cycle 1. The pulse at 0 ns is the last shift, with ``scan_en`` still high. At 2 ns ``scan_en`` falls
   and the inputs take the pattern's values, and at 39 ns every output except ``scan_out`` is compared.
#. Capture, cycle 2. The pulse at 0 ns captures, with ``scan_en`` low. At 2 ns ``scan_en`` rises again.

A final load and unload empties the chains after the last pattern. A set of N patterns therefore takes
2L + N (L + 2) + L tester cycles.

The resets are inputs of the pattern too. Every register of the ``clk`` and ``aclk`` domains resets synchronously
(their clear pins are tied high), and in test mode ``rst_n`` and ``aresetn`` reach that reset logic past the
synchronizers, so a capture can reset either domain like any other input, within the 20 ns that the capture
constraints give them. They stay high while the chains shift. The compact derivative's 22 bank gates take
``scan_en`` on their test inputs, so in capture they follow their enables, and a bank whose enable is low keeps
its shifted-in values through the pulse.

Faults and classes
------------------

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every signal pin of every standard cell and on every
port bit. The SRAM macros are the boundary, so their pins carry none. A fault on an input pin acts on that pin
alone, while one on an output pin or an input port acts on the whole net. Fill and decap cells have no signal
pins and carry no faults. Tie cells and the antenna diodes' single pin are in the list, and so are the spare
cells, whose tied inputs and open outputs make their faults undetectable. Faults are collapsed by equivalence:
an input fault that fixes a cell's output joins that output's fault, and the output of a net with a single load
joins that load's pin. Coverage is given both collapsed and uncollapsed.

=====  ========================  ======================================================================
class  name                      what it holds
=====  ========================  ======================================================================
DT     detected                  a compared bit is known in the good and the faulty circuit and differs,
                                 in the chain test or a capture pattern
PT     possibly detected         a compared bit is known in the good circuit and unknown in the faulty
                                 one. It does not count as detected
UD     undetectable              unused (no path to an output, flop or macro pin), tied (a tie cell holds
                                 the pin at the stuck value), blocked (tied logic stops every path) and
                                 redundant (a search that ran to its end found no test, even with the
                                 macros, the flops outside the chains, the held inputs and scan_en
                                 made free)
AU     ATPG-untestable           no test under the protocol: every path ends at a macro's input or at a
                                 flop outside the chains, or the held inputs, the low scan_en of
                                 capture, a macro's unknown output or such a flop's unknown state stop it
ND     not detected              every other fault, an aborted search among them
=====  ========================  ======================================================================

Test coverage is DT / (all - UD), and fault coverage is DT / all. The target is a test coverage of at least
95% of the collapsed faults on every build.

What stays unknown
------------------

A macro's outputs are unknown in every capture, because one capture pulse can read a macro but cannot first write
it, and the shifts before it write the macros at random. The flops outside the chains are unknown too: the TAP's 46
and BIST's 15 on ``tck``, and the spare flops: 115 in release 1.1, 116 in releases 1.2 to 1.4, 108 in the compact
derivative and 113 in the memory derivative (run v12). The TAP is in its reset state on the
chip, but the patterns do not rely on it. A fault whose effect reaches only a macro's inputs or such a flop is
therefore AU. The read-data registers at the macros' pin edges are on chains, so they capture unknown values, which
the tester masks.

The fault simulator keeps a value known only where plain three-valued evaluation of the cell's Liberty function
gives it, and an unknown clock edge or clear gives an unknown state. The kit's own cell models in the four-state
simulator resolve unknowns at least as well, so a bit that the pattern file expects as 0 or 1 is 0 or 1 in the
simulator too.

How the patterns are made
-------------------------

The generator reads the final netlist and takes every cell's function from the kit's Liberty. It traces the
chains from ``scan_out`` back to ``scan_in`` through each flop's scan input, with their inversions. The chain
test is simulated cycle by cycle for every fault that can reach a flop's clock, scan enable, scan input or clear,
a chain buffer or ``scan_out``. A fault that stops a flop's clock leaves that flop at
its power-up state, which three-valued simulation keeps unknown, so the chain test is simulated again with every
flop starting at 0 and at 1, and a fault seen in both runs counts as detected by the chain test. A fault that the
chain test misses but that changes a flop while the chains shift cannot be graded in the capture frame, because
its loads are wrong, so it is simulated cycle by cycle through the first 80 patterns of the set, as the tester
plays them.

The capture patterns come first from random fill, which the fault simulator grades 64 at a time, and then from a
search for each remaining fault, with a limit of 1,000 backtracks and several faults merged into each pattern.
The patterns are then compacted in reverse order, and every fault still without a test is graded against the
final set. A fault that the search finds untestable under the protocol is searched again in steps without the
protocol's limits, the held inputs and ``scan_en`` released, the macros' outputs and the flops outside the chains
free, and the macros' inputs and those flops' inputs observed, to decide between AU and redundant. An aborted
search anywhere leaves the fault ND. Every fault called redundant is proved so again by SAT on that relaxed frame,
by a second tool built apart from the generator (Yosys and ABC, ``dft/check_redundant.py``). The random seed and
the thread count are fixed, so a run repeats exactly.

Pattern file and checks
-----------------------

Each build's patterns are written in STIL (IEEE 1450), with the signals, the chains and their cells, one
waveform table with the times above, the load and unload and capture procedures, and every strobed value. The
four-state simulator plays the whole file on the build's final netlist with the kit's cell and SRAM models,
through the real ports and chains, and every strobed 0 or 1 must match. For each build at least 200 faults that
the fault simulator calls detected and 200 that it calls AU or ND are drawn at random and injected one at a time
into a copy of the netlist. A detected one must show a known, different value in the pattern that detects it,
played alone (a chain-test fault twice, with every flop starting at 0 and at 1), and an undetected one must show
no difference at all in 32 patterns of the set: the chain test, the first and the last pattern and 29 drawn with
the same seed. The whole set would take about two minutes a fault. The pattern run must fail on a file with one
expected bit flipped, the cross-check must disagree with a fault simulator built with one cell's function
damaged, and the redundancy proof must refute a detected fault relabelled redundant. CI runs the generator, the
pattern run, the cross-check and the redundancy proof on a small netlist with known answers.

The memory derivative (release 1.7)
===================================

The memory derivative is release 1.5's block with other memories. The four channel-estimate windows, which
release 1.5 keeps in four 256-word macros with a BIST collar each, share one ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
here, so the block has seven macros instead of ten and a die smaller by about the macro area saved. The estimator
writes one window at a time, the regenerator reads one at a time and the register bus reads one word at a time,
so one single-port macro can serve all three. Everything else is release 1.5's: the function, the register map,
the TAP, the test modes, the clock gates with their test inputs, the constraints and the pin order. Releases 1.1
to 1.5 are still built and signed off beside it.

==============================  ==================  =====================================================
item                            target              measured by
==============================  ==================  =====================================================
die area                        at most             sign-off's ``die_area_um2``, a goal of its
                                2,230,000 um2       configuration
core aspect                     1.25 to 1.35        our floorplan check
utilization                     near 70%            our utilization check
power at the peak window        at most 44.0 mW     sign-off's ``power_mw``, a goal
idle standard-cell power        at most 3.0 mW and  our idle check, typical corner
                                15% of full load
setup slack                     at least +0.30 ns   sign-off, ``func`` and ``bist`` at the slow corner, goals
everything else                 as release 1.5      hold, skew, port budgets, IR, decap, spares, decks,
                                                    BIST, scan, coverage, equivalence, cycles
==============================  ==================  =====================================================

The die goal is release 1.5's 2,287,712 um2 less the 57,771 um2 of macro saved (four 256-word macros take
197,954 um2 and the 1,024-word macro 140,183 um2).

Memories and address map
------------------------

========================  ====================================  =====  =================  ======================
use                       macro                                 count  size (um)          clock to DOUT, slow
========================  ====================================  =====  =================  ======================
capture buffers           ``RM_IHPSG13_1P_512x32_c2_bm_bist``   4      416.64 x 191.34    6.52 ns
residual                  ``RM_IHPSG13_2P_512x32_c2_bm_bist``   1      685.49 x 219.77    6.70 ns
channel estimates         ``RM_IHPSG13_1P_1024x32_c2_bm_bist``  1      416.64 x 336.46    7.25 to 7.41 ns
preamble table            ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36     5.29 ns
========================  ====================================  =====  =================  ======================

The estimate macro sits behind the wrapper ``ircr_ram_1024x32`` (instance ``u_estimate_ram``), which is built
like the others: ``A_DLY`` tied to 1, the BIST clock on the functional clock, the bit mask tied high and the read
data registered in ``dout_q``. Its read takes 7.25 to 7.41 ns of the 8.695 ns period at the slow corner for the
slews and loads in use, 0.7 ns more than a capture RAM's, so ``dout_q`` takes the macro's output with no logic in
front of it and stands at the pin edge. The macro and ``dout_q`` stay on the estimate RAMs' root gate
(``u_cg_estimate_ram``).

The macro holds the four windows one after the other. Word ``i`` of window ``m``, the estimates of modem ``m``, is
at macro address ``256m + i``, that is ``{m, i}``. The datapath addresses the macro as ``{modem of the pass,
word}``, and the register bus with bits [11:2] of its byte address, so the register map of the interface
specification is unchanged.

=======  ======  ===========  =============
window   word    bus address  macro address
=======  ======  ===========  =============
0        0       0x1000       0
0        255     0x13FC       255
1        0       0x1400       256
2        17      0x1844       529
3        255     0x1FFC       1023
=======  ======  ===========  =============

The engine's word counters (the estimator's write address and the regenerator's bin pair) are 8 bits wide and
wrap from 255 to 0, and the window index above them is the modem of the pass, never a carry. An estimation pass
of modem ``m`` therefore writes words 0 to 255 of window ``m`` and nothing of window ``m + 1``, and a regeneration
pass reads only its own window. Word 255 of window ``m`` and word 0 of window ``m + 1`` are neighbouring macro
words with neighbouring bus addresses, and each is read by its own address.

Arbitration
-----------

The engine has priority at the macro, as in release 1.5. A bus read of any window is held at the macro pins
(the window unit's ``ISSUE`` state) until a cycle in which the datapath does not use the macro, is carried out in
that cycle and returns its word two cycles later. Because the four windows now share one macro, a read of one
window also waits for the engine's accesses to the other three, where in release 1.5 it waited only for its own
macro.

The datapath never uses the estimate macro in two cycles in a row, so a bus read waits at most one ``clk`` cycle.

* The estimation pass writes. Each window of ``W`` bins (``W`` = 2 to 64, always even) ends every ``W`` cycles
  and gives ``W/2`` words, which the estimator writes one every two cycles, starting one cycle after the window's
  result is ready. The last write of one window and the first of the next are two cycles apart too.
* The regeneration pass reads one word for each bin pair, on the even bins, so one every two cycles.
* Correlation passes do not use the macro.
* The regeneration pass starts only after the estimation pass has retired, 4 idle cycles after its last write,
  and the next estimation pass follows at least 16 correlation passes later.

An assertion in the window unit fails if an estimate read stays in ``ISSUE`` for a second waiting cycle, and it
was seen to fire on a window unit altered to wait one cycle more. In the locked testbench's runs, 80 bus reads
waited one cycle and none waited two, the shortest gap between two engine uses was 4 cycles (a write and the
next read) and no engine use followed another. A window access therefore still answers within the interface
specification's 12 ``aclk`` cycles.

The bus never writes the estimate macro, so a bus read and the engine's write of the same word meet only at the
pins. A read held there in the cycle of that write is carried out in the next cycle and returns the word just
written. A read carried out before the write returns the old word. Which of the two happens depends on the cycle
in which the read reaches the pins, which the bus master does not control, so from the bus the order stays free,
as the interface specification says, and the final contents are the engine's.

BIST
----

BIST runs March C- on the seven macros through eight collars, one for each macro port.

======  ==================  ============  ======  ======================  ======================
collar  macro port          address bits  words   runs                    ``BIST_STAT`` fail flag
======  ==================  ============  ======  ======================  ======================
0 to 3  capture RAMs 0-3    9             512     main group              0 to 3
4       residual, port A    9             512     main group              4
5       residual, port B    9             512     after the main group    4
6       estimate macro      10            1,024   main group and after    5 to 8, by window
7       preamble table      6             64      main group              9
======  ==================  ============  ======  ======================  ======================

The estimate collar starts with the main group. When every other collar of the main group has finished (5,120
accesses), port B starts, and the estimate collar goes on with its 10,240 accesses. BIST is done when port B and
the estimate collar have both finished. Port B ends about 7 cycles after the estimate collar, so a run takes as
long as release 1.5's: 10,449 ``clk`` cycles from the TAP's request to done on a fully idle block (10,932 when
the request meets a resolution) in the locked testbench on the RTL, and 10,443 to 10,449 (10,926 to 10,932) on
the final netlist, since the testbench polls ``BIST_STAT`` through the TAP, whose clock drifts across ``clk``.

The estimate collar keeps a fail flag for each window: a failing read at macro address ``256m + i`` sets fail
flag ``5 + m``. The flags keep release 1.5's layout, with 0 to 3 for the capture RAMs, 4 for the residual (either
port), 5 to 8 for the estimate windows 0 to 3 and 9 for the preamble table, so a driver written for release 1.5
reads the same bits. Their meaning for diagnosis differs in one way. The four windows share the macro's decoders,
sense amplifiers and write drivers, so one fault there sets several of flags 5 to 8 at once (for example all four
for a read path of one data bit), where release 1.5 set one flag for one macro. A test program that bins parts by
flag must read flags 5 to 8 of this derivative as one macro.

``VERSION`` reads version 2 and ``IDCODE`` 0x11C2_D001, release 1.5's values, so neither tells the derivative
apart from release 1.5. The locked functional testbench checks both exactly, and it must run unchanged on this
build, so both stay, and an integrator identifies the block by its hand-off views.

Size
----

The outline is derived as release 1.5's was, for 70% utilization with a growth of 1.10. The first pass gave
0.662 mm2 of cells and 0.066 mm2 more for the scan flops, so the final cell area is about 0.801 mm2, and with the
macros' 0.660 mm2 the core for 70% is 2.087 mm2, or 1648 x 1270 um. There the centred preamble table came 9.6 um
from the capture column, less than two 5 um keep-outs, so we froze the core a little larger on the site and row
grid, at 1665.12 x 1281.42 um (2,133,718 um2, 1.30:1). With release 1.1's margins the die is
1685.28 x 1304.10 um, 2,197,774 um2, 32,226 um2 (1.4%) under the goal and 89,938 um2 under release 1.5's.

Macro placement
---------------

The capture column, the residual, the preamble table, the margins and the pin regions are release 1.5's, placed
from the new outline. The estimate macro takes the east column's place, between the estimator and regenerator in
the middle of the core and the register block under the bus pins in the north-east. It stands against the east
edge with 36 um of core beside it, because the rows there must hold a spare cluster (29.28 um) beside the macro's
5 um keep-out for the points at the core edge.

We judged four placements of the estimate macro after routing and the post-route ECO (run n1), each from the same
netlist. Setup is the flow's own figure at the slow corner after the ECO, with 5% OCV, and the overflow counts the
global router's tracks over its adjusted capacity, none over the physical tracks.

=======================================  ===========  ===========  ========  ====================================
placement                                setup (ns)   hold (ns)    overflow  floorplan check
=======================================  ===========  ===========  ========  ====================================
centred on the east edge, pins south     +0.482       +0.101       7         fails: the preamble table's pin edge
                                                                             faces the macro's back over 12 um
the same in a core 25 um wider           +0.298       +0.080       5         fails: the macro's pins face the die
                                                                             edge
centred on the east edge, pins north     +0.433       +0.100       5         passes
at 0.65 of the height, pins south        +0.320       +0.082       5         not run; the first's x range, so
                                                                             the first's fault
=======================================  ===========  ===========  ========  ====================================

With its pins facing south, the macro's pin edge faces the residual's only where its back lies under the preamble
table's pin edge, since the preamble table is wider than the residual and both are centred. Facing north, its
pins look up to the preamble table's and its back clears the residual's pin edge, and the register block's reads
have the shorter way. The third placement went on. Its worst paths are the lanes' and the estimator's multipliers,
as in release 1.5, and the estimate macro's read keeps more than +0.4 ns.

================================  ======  =========================  =====================================
macro                             orient  x (um)                     y (um)
================================  ======  =========================  =====================================
residual                          MX      499.68 to 1185.17          34.02 to 253.79, pins north
preamble table                    R0      450.24 to 1234.72          1220.94 to 1285.30, pins south
capture RAMs 0 to 3               R0, MX  15.36 to 432.00            1039.50, 706.86, 412.02 and 79.38 up
estimate macro                    MX      1222.56 to 1639.20         483.84 to 820.30, pins north
================================  ======  =========================  =====================================

Pins
----

Each edge keeps release 1.1's pin order and layers, and each interface is placed in the region that the
floorplan derives for it from the macros, as for release 1.5.

===========================  =====  ====  =====================================  ==========
interface                    edge   pins  region (um along the edge)             pitch (um)
===========================  =====  ====  =====================================  ==========
bin stream                   west   35    gap between the capture pairs          2.10
bus clock and reset          north  2     east of the preamble table             4.80
register bus and interrupt   north  109   from there to the corner keep-out      2.88
core clock and reset         south  2     west of the residual                   4.80
test ports                   south  23    east of the residual                   4.80
===========================  =====  ====  =====================================  ==========

The integration notes list every pin's position.

Spare cells
-----------

Clusters stand on a 150 um grid, as in release 1.5. The estimate macro is 336.46 um tall, so the middle of it
lies 168.2 um from its nearest edge and at least 173.2 um from any row beyond its keep-out. No cluster can come
within 150 um of those points, whatever the macro's position or orientation, so the target of every core point
within 150 um of a cluster cannot be met with this macro. The flow reports such points inside a macro and holds
the rest of the core to its aim, and our spare check, which keeps the 150 um limit over every point, fails on
this build and lists them. The figures are in the build's run record.

Power grid, clock gates and test
--------------------------------

The grid, the feed points and the clock gates with their test inputs are release 1.5's, placed from the new
outline. The estimate macro's Metal4 supply pins are crossed by the macro grid's Metal5 stripes over its whole
height, as every macro's are. The 22 bank gates take ``scan_en``, and our scan check's capture case runs on this
build too.

Fault-injection testbench
-------------------------

The derivative's fault-injection testbench is the locked one with ``grades/ircr_mem/fault_tb.patch``. It keeps
every locked case of the capture RAMs, the residual and the preamble table, the control run, the gating run with
seven macro probes, and the run that must fail. The estimate cases act on the one macro: a stuck bit in each
window, an alias on each of the ten address bits (bits 8 and 9 select the window), and couplings across the
boundary between windows 0 and 1. A failing read sets the flag of the window in which March C- reads the wrong
word, so an alias across windows sets both windows' flags and an inverting coupling from word 255 to word 256
sets window 1's alone; the patch gives each case's expected flags with the reason. The patch also mends the
locked testbench's alias model, which forced the address of the previous access, and compares every BIST read
with what BIST last wrote, so a case passes only where the flags name exactly the windows and macros that read
wrong. Two checks catch mutants that change nothing at the ports: a collar's done may rise only after its
macro's whole March C- sequence, and outside BIST the estimate macro may be enabled only by the datapath or by
the one access of a bus request.

Build
-----

The build runs the same flow with ``GRADE=mem`` into ``build/ircr_mem``. Its RTL is release 1.5's with one more
patch, ``grades/ircr_mem/rtl.patch``, and its fault-injection testbench the locked one with
``grades/ircr_mem/fault_tb.patch``, both applied in a copy under ``build/ircr_mem/src``. It uses release 1.1's
constraints, the macro list in ``grades/ircr_mem/grade.mk`` and its own settings in
``grades/ircr_mem/settings.tcl``.
