=====================================================
b1: the collisions run and the random-start reset run
=====================================================

The testbench's first full run on the RTL (nine runs, Verilator and the four-state simulator) passed seven runs
and failed two.

Preamble write against the engine's start
=========================================

``collisions`` failed in both simulators. The interface specification says that a preamble write in flight when
the engine would start is carried out, and the opportunity uses the new word. When the write's handshake fell
on the same edge as the zone's last beat, or one ``clk`` cycle before it, the write was refused with SLVERR.

The engine checked only for a window request already seen by the core. That request reaches ``clk`` two to three
``aclk`` cycles after the AXI handshake, so the engine could take the buffer in between and the window then
refused the write because the engine was busy. The bus slave now raises a register, ``preamble_write_held``,
in the cycle in which its ready rises for a preamble write, one ``aclk`` cycle ahead of the handshake, and clears
it with the response. The engine takes no buffer while it is set. The specification's row now says exactly
that.

Residual assertions before the first reset
==========================================

From a random power-up state (Verilator seeds 1 and 2, four-state seeds 1 and 7), the residual assertions in the
datapath fired at 4 to 13 ns, while ``rst_n`` was still low and before the synchronized reset had reached the
datapath. A one-bit "armed" flag would itself power up armed half the time, so a 32-bit key that the reset
writes now arms the checks.

After
=====

At commit 72bd9a2 all nine runs and the random-start reset run pass in both simulators, and the sign-off bench
check passes 14 of 14 items in 19 s.
