=====================================
q1: the port faults and their mend
=====================================

Five faults were seen through the ports of the frozen RTL, which every build shares: a ``RELEASE`` written as an
opportunity completed cleared ``VALID`` between two ``aclk`` edges, so ``DONE`` never came; an AXI4-Lite offer
withdrawn at a bus reset was carried out with whatever lay on the bus; ``BIST_STAT`` showed the previous run's
done and flags after a new request; refused window reads returned the last word read; and a core reset cleared
``PRE_LOST`` (design review M2). This record covers the port runs, the mend in three steps, its review and the
two release runs that were stopped on the way (v10 and v11). Run v12 is the release run.

Port runs
=========

``tests/port_faults.patch`` adds five runs to a copy of the locked testbench, and ``tests/port_faults.sh`` runs
them (the checks document describes them). Their first error lines on the RTL before the mend (commit 71c00f2),
0 of 5 passing::

  ERROR 2865532.008 ns bench: RELEASE -6 clk cycles from irq, phase 1: IRQ_STATUS 0x00000000, expected DONE set by the completion
  ERROR 1191.352 ns bench: preamble write to 0x0228 withdrawn at a bus reset of 4 aclk cycles, wdata reset: the word reads 0xdeadbeef, expected 0x22222222
  ERROR 146263.100 ns bench: second BIST, requested during an opportunity: BIST_STAT 0x002 63 clk cycles after the request, done before this run was seen running
  ERROR 1556.584 ns bench: reads during BIST straight after power-up: read of 0x0200 answered SLVERR with 0x810f84b0, expected SLVERR with 0
  ERROR 94673.352 ns bench: core reset alone of 4 clk cycles: STATUS 0x00000000, expected PRE_LOST 1

``release_at_completion`` failed in 1 of its 46 trials, the same one each time and under three other random
starts; the other runs failed in every trial that met their fault. Undoing one repair at a time in a copy of the
mended RTL failed exactly the run named after it, and PRE_LOST cleared by a TAP reset alone, or only the read
side of the AXI repair undone, failed theirs too.

The mend
========

======================  ==========================================================================================
commit                  change
======================  ==========================================================================================
e38e3a4                 ``RELEASE`` acts only when the edge that carries it out sees ``VALID``; the slave takes a
                        transfer only at an edge with its valids high, and clears the preamble hold of a withdrawn
                        offer; the TAP side hides an old done from a new request; a refused window reply returns
                        0; ``PRE_LOST`` outlives a core reset, and a core reset inside a TAP reset clears it
007b13e                 ``PRE_LOST`` set at the BIST grant too (P1); an old done hidden on the always-on ``clk``
                        from the synchronized request until the grant, also after a TAP reset during the drain (P2)
742a7b5                 the TAP side's hide removed, as the ``clk`` side's covers it (below)
======================  ==========================================================================================

Every build carries the mend through the shared RTL; release 1.2's and the memory derivative's patches were
rebased on it (contexts and the BIST header comment only), and the other builds' patches apply unchanged.

Review
======

A review of e38e3a4 worked cases through the RTL of all six builds, found the five mends correct and found P1 to
P4 (design review): a core reset that ends BIST left ``PRE_LOST`` at 0 with preamble word 0x200 reading 0 instead
of the 0x1111_1111 written before (high), a TAP reset during the drain brought the old ``BIST_STAT`` 0x002 back
for about 300 ``clk`` cycles (medium), and two sentences of the new text were wrong (medium and low). Its own
throwaway testbench failed P1 and P2 on e38e3a4 and passed them on 007b13e. The two port runs then gained these
cases, which fail on e38e3a4 alone::

  ERROR 293913.100 ns bench: TAP reset while the engine drains: BIST_STAT 0x002 81 clk cycles after the request, done or flags of the run before
  ERROR 191998.984 ns bench: core reset of 4 clk cycles, rst_n falling 0.3 cycles before the hand-back's update: STATUS 0x00000000, expected PRE_LOST 1

(13 of 13 hand-backs read ``PRE_LOST`` 0, and five captures read 0x002 up to 472 cycles after the request.)

Runs v10 and v11, stopped
=========================

Run v10 was ``make signoff`` in a clean clone of c1390df (the RTL of e38e3a4). It built every layout in 36
minutes, each with positive slack before sign-off (slow setup, fast hold in ns):

============  =========  =========
build         setup      hold
============  =========  =========
ircr          +1.277     +0.093
drop_irq      +1.253     +0.112
ircr_130      +0.380     +0.103
ircr_lp       +1.209     +0.079
ircr_compact  +0.996     +0.093
============  =========  =========

The sign-off command on ``ircr`` passed every check up to gate simulation (18 of 18, from random starts too, with
``PRE_LOST`` reset only with the TAP), crossings (12 of 12, the TAP reset's new synchronizer under its listed
entry) and IR, and failed the mutant check::

  FAIL  mutants      1 of 2 items passed, 1153 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        note: survivor 14 (all): rtl/ircr_bist.v:149: u_bist.stale is never reset

The other six survivors are those of every earlier release (the preamble RAM gate's enable, the BIST gate's test
input, two in the collars, the TAP's fail flags and a collar's read flag). The run was stopped when the review's
findings came in. Run v11, on 007b13e, was stopped during its layouts: the mutant check alone on 007b13e's RTL
gave the same 25 of 30 with the same survivor 14.

Why survivor 14 lived: after P2, the ``clk`` side hides an old done within four ``clk`` and three ``tck`` cycles
of the request (about 185 ns), while the TAP needs eleven ``tck`` cycles (550 ns) from the ``BIST_CTRL``
Update-DR to the next capture of ``BIST_STAT``, so nothing the TAP side's two flops did could reach the ports.
742a7b5 removed them. On its RTL the mutant check reads 26 of 30 and 18 of 20 for ``ircr`` (the six old
survivors), and passes for the compact and memory derivatives and for release 1.2, the 130 MHz grade and the
low-power build (``signoff run ... --only mutants``, in a copy). The port runs pass on every build's RTL, as do the
locked testbench (10 of 10) and the locked fault testbench (17 of 17).

Not run
=======

The port runs were not run in the four-state simulator. Before v12 they ran on synthesized netlists of the first
mend only (0 of 5 before, 5 of 5 after); v12 runs them on every final netlist.
