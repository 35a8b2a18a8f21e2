===============================================================
i2: why the grade's hand-off IR report reads less than sign-off
===============================================================

For release 1.1 the hand-off's own IR analysis (``flow/ir_report.tcl``, in the layout tool) read 6 to 7% more
drop than the sign-off command at 13% less power (run i1). For the 130 MHz grade of run v4 it reads 0.528% on
``VDD`` where sign-off reads 0.571%, 7.4% less, while on ``VSS`` it still reads more (0.537% against 0.500%).
This run traced the change on copies of the v4 layouts of the grade and of release 1.1, with the same dumps and
sign-off's own power and activity tables.

The cause is one spot of the grade's layout where sign-off's grid model cuts a Metal1 rail. The hand-off script
takes the grade's clock, activity and power as it should, and the two tools' power and grids otherwise differ
as i1 found.

Clock, activity and power
=========================

The grade's peak-window dump holds 510 rising edges of ``clk`` at a mean period of 7.6920 ns, and the IR session
reads the grade's functional constraints (``clk`` at 7.692 ns). Both count, because the layout tool takes the rate
of 1,136 pins of the clock network (768 of them on ``clk``) from the constraints' clock period and that of every
other pin from the dump. With release 1.1's constraints (8.695 ns) the same session reads 48.795 mW in place of
49.221 mW and 6.320 mV in place of 6.341 mV on ``VDD``, and warns that the dump's clock differs. The
grade's own session gives no such warning. With sign-off's pin activities in place of the dump, the session reads
49.207 mW, so the two windows, which start 170 ns apart, give the same activity.

The power by group, the layout tool's per instance against sign-off's ``instances.tsv``, shows the same pattern
as release 1.1, larger by the ratio of the clocks:

=============  ==========  ==========  ==========  ====================
group (mW)     hand-off    sign-off    difference  release 1.1's
=============  ==========  ==========  ==========  ====================
sequential     13.148      20.406      +7.258      +6.417
clock tree     7.801       7.698       -0.103      -0.088
combinational  16.527      16.426      -0.100      -0.060
macros         11.745      11.739      -0.005      -0.004
total          49.221      56.270      +7.050      +6.264
=============  ==========  ==========  ==========  ====================

The sequential difference is again the flops' clock-pin internal power (11.751 against 19.020 mW), 7.083 mW of
it in the 4,796 ``sg13g2_sdfrbpq_1`` flops. It is 1.13 times release 1.1's, as 8.695 ns over 7.692 ns is.

Grid
====

Each tool's grid was solved with each power list, with the technology LEF's resistances in both:

=================================  ===============  ===============  ===============  ===============
worst drop (mV)                    ``VDD``,         ``VDD``,         ``VSS``,         ``VSS``,
                                   hand-off power   sign-off power   hand-off power   sign-off power
=================================  ===============  ===============  ===============  ===============
layout tool                        6.341            7.010            6.438            7.106
OpenROAD                           6.355            6.849            5.394            6.000
OpenROAD, rail cut removed         5.322            5.928            5.394            6.000
=================================  ===============  ===============  ===============  ===============

With equal power the layout tool reads 1.184 times OpenROAD on ``VSS``, close to the 1.169 and 1.176 of release 1.1
(6.081 against 5.200 mV on ``VDD``, 6.164 against 5.242 mV on ``VSS``). On the grade's ``VDD`` it reads only 1.023
times, and OpenROAD's worst pin moves from the cluster at (575, 660) um, where both tools find every other worst,
to ``FILLER_370_1182`` at (577.68, 1413.72) um. Away from that spot the two reports relate as before. Over every
pin of ``VDD`` the hand-off's mean drop is 0.946 of sign-off's, in the grade as in release 1.1.

Along the ``VDD`` rail at y = 1413.72 um, OpenROAD's pin voltages step by 1.161 mV within 2 um, where the layout
tool's rise smoothly::

  1.161 mV on the rail at y 1413.72 between x 558.97 and 561.12 (5.656 to 6.817 mV), DECAP_1310 and _091364_

The rail there is one continuous ``FOLLOWPIN`` from x = 9.08 to 581.76 um, fed by the via stack under the TopMetal1
strap at x = 543.3 um, and it ends at the keep-out of the preamble RAM. ``DECAP_1310`` (``sg13g2_decap_8``, row
below) and ``_091364_`` (``sg13g2_nand2_1``, row above) each have a Metal1 ``VDD`` stub that crosses the rail, from
560.225 to 560.485 um and from 560.480 to 560.740 um in x, so the two stubs overlap by 5 nm. OpenROAD's deck of the
grid joins the two stubs at their centres through that 5 nm strip, and keeps no rail resistor across it::

  R105863 Node_Metal1_560225_1413720 Node_Metal1_560480_1413045 R=3.573529e-01
  R105987 Node_Metal1_560480_1413045 Node_Metal1_560485_1414460 R=3.820500e+01
  R105988 Node_Metal1_560485_1414460 Node_Metal1_560740_1413720 R=3.917647e-01

The 38.2 ohm is 0.135 ohm a square over 1.415 um of length and 5 nm of width. Beyond it the rail feeds 18 pins
that draw 30.1 uA, most of it in ``clkbuf_5_25__f__000389_`` and ``clkbuf_leaf_155__000389_``, which gives
1.150 mV across it, the step above. Mirroring ``DECAP_1310`` in OpenROAD's copy moves its stub to x = 560.195
to 560.455 um, 25 nm clear of the other. The step then goes, and OpenROAD's worst ``VDD`` drop falls to 5.928 mV at
``FILLER_170_1170`` (572.64, 657.72) um, beside the hand-off's worst pin. The same edit leaves the layout
tool's figure at 7.010 mV. Physically the metal is continuous there, so the cut is a fault of sign-off's model.

OpenROAD's deck of the grade holds 2,034 such resistors of more than 5 ohm between stubs on either side of a rail,
and its ``VDD`` solution has 61 steps of more than 0.2 mV along a rail, where the layout tool's has none. Most are
bridged by the pins' ties to several rail nodes (run i1) or carry little current. Release 1.1's sign-off worst also
lies beyond such a cut (0.279 mV, where the stubs of ``_068541_`` and ``remap9782`` overlap by 10 nm at each end).
Mirroring ``_068541_`` removed that step and moved OpenROAD's worst from 5.200 to 5.196 mV, so there the cut did
not set the figure.

Placing the sources on the pin shapes as sign-off does, or taking the ports' own pin shapes, gives the same
figures in OpenROAD (6.849 and 6.000 mV). Whole pin shapes as sources in the layout tool do not change its
figures either (7.010 and 7.106 mV).

Outcome
=======

==========================================  ===================  ================================
``VDD``, worst drop                         as signed off        rail cut removed in OpenROAD
==========================================  ===================  ================================
sign-off (OpenROAD, sign-off power)         6.849 mV, 0.571%     5.928 mV, 0.494%
hand-off report (layout tool)               6.341 mV, 0.528%     6.341 mV, 0.528%
hand-off against sign-off                   -7.4%                +7.0%
==========================================  ===================  ================================

On ``VSS`` the hand-off reads 7.3% above sign-off, and release 1.1 read 5.2% and 5.3% above on its two rails in run
v4. So the sign changed only because sign-off's figure on the grade's ``VDD`` comes from its own rail cut.
Sign-off's 0.571% stays the signed-off figure. It is the higher one here and lies far inside the specification's
1.6%. The documents that said the hand-off reads more drop than sign-off now name both effects, so that either sign
is expected.

The hand-off script took the grade's clock, dump and constraints, so its figures stand. Because a dump at another
clock would only draw a warning, the script now reads the clock period from the log of the dump's run and fails
where it differs from the constraints. On the grade's dump with release 1.1's constraints it failed with::

  FAIL the dump ran clk at 7.692 ns and the constraints give 8.695 ns

On the grade and on release 1.1 it passes and writes the same reports as before.

Not checked
===========

* The experiments ran from scripts in a work folder outside the repository, on copies of the v4 layouts and
  sign-off's run folders, so they are not kept. The figures above are from their logs.
* OpenROAD's ``write_pg_spice`` again stopped before writing the current sinks, so the deck was read for its
  resistors only and was not solved with ngspice.
* How OpenROAD builds the strip between overlapping stubs was read off its deck, not off its source. Only the
  cut at the grade's worst pin and the one at release 1.1's worst pin were tested by an edit. The other cuts
  were counted, not measured.
* The flops' clock-pin internal power was compared by group only. Its Liberty reading was not traced again.
* The last 4% between the grids (macro pins, run i1) was not traced.
* Reading the cells' Liberty into OpenROAD's grid session, which sign-off does not do, changed its solution to
  19.8 mV on ``VDD`` with the same instance powers. We did not look into why, and no figure above comes from
  such a session.
