==============================================
n4: the memory derivative's surviving mutants
==============================================

The sign-off command's mutant check on the memory derivative (run n2) caught 26 of 30 mutants and 17 of 20 in
control logic, over its bars of 85% and 70%, and left seven alive. Its testbench sees only the ports. Two of the
seven lie in units that the derivative changed::

  survivor 3 (all): ircr_bist_collar.v:139: bit 0 of a constant inverted in 'if (reset || !start) begin', in the
    logic of u_collar_estimate_ram.final_macro
  survivor 102 (control): ircr_window.v:107: the value after 'if (!dp_busy) begin' stuck at 1, in the logic of
    u_window.est_access

The other five (7, 17, 26, 94 and 107: the preamble RAM gate's enable, the BIST gate's test input, two in the
capture RAM 3 collar and the TAP's fail flags) are the kinds that the earlier releases' fault-injection testbench
catches (run b3).

Each survivor was applied by hand to a copy of the derivative's RTL (``tests/mem_survivors.py``, a collar's
mutation through a parameter that only the named instance sets), and the derivative's fault-injection testbench
ran on each copy (``make mem-faults-survivors``, 3.2 minutes at four threads). With the patch of run n2, 3 and 102
passed all 31 runs, and the other five were caught.

Why the two changed nothing at the ports: with survivor 3 the estimate collar's done rises three cycles after its
start, but the collar still runs its whole sequence, and BIST's done waits for the residual's port B collar,
which ends after the estimate collar's 10,240 accesses, so BIST ends at the same cycle with the same flags. With
survivor 102 the estimate macro reads the last bus word again in every cycle that its clock runs, and the
locked testbench, which checks every result and estimate word, still passed, so only power changes (not
measured).

The patch now adds two checks:

* each collar's done may rise only after its macro has given the whole March C- sequence at its pins (the
  residual's port A after the first of its two runs), and
* outside BIST, every estimate macro clock edge with ``A_MEN`` high must be a datapath access or the one access
  of a pending bus request to an estimate window, at the requested word; requests are taken at the AXI4-Lite
  ports, and one answered OKAY must have made exactly one access.

::

  pass  mutant 3: 0 passed, 31 failed
  pass  mutant 102: 30 passed, 1 failed
  pass  mutant 102b: 30 passed, 1 failed
  pass  mutant 7: 30 passed, 1 failed
  pass  mutant 17: 30 passed, 1 failed
  pass  mutant 26: 0 passed, 31 failed
  pass  mutant 94: 3 passed, 28 failed
  pass  mutant 107: 0 passed, 31 failed
  survivors: 8 caught, 0 missed

102b is survivor 102 read literally, with the flag set only where the bus access is carried out. Their first
error lines::

  ERROR 1887.032 ns march: collar estimate_ram: done rose after 1 of the 10240 accesses of March C- at estimate_ram
  ERROR 106904.276 ns estimate: A_MEN high at address 63 with neither the datapath nor a bus request

The unmutated RTL passes 31 of 31 with the new checks, and the gating run prints ``512 datapath accesses, 256
bus accesses for 256 requests``; the final netlist of run n2 passes 31 of 31 too. A copy that checked only the
address part was seen to fail with ``A_MEN high at address 1 for a request to word 0``.

These checks came after the release commit of release 1.7 (run v9), whose own checks ran the patch of run n2.
The new checks were seen to fail only on RTL mutants; on the netlist they pass but were not seen failing. The
estimate-enable check has work only in the gating run, the one run in which the datapath and the bus use the
macro outside BIST, and a bus request refused during BIST is not checked, since no run makes one.
