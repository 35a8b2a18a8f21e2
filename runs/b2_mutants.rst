=====================================
b2: mutants and the harness's reading
=====================================

The sign-off command's mutant check (``signoff run signoff/ircr.toml --only mutants``) first runs every bench
run with no mutant on, on the RTL as its harness reads it: flattened by Yosys and simulated in Verilator. On the
first try every run failed there, from the first register write::

    ERROR 70028.888 ns axil: write 0x0008 not accepted in 4000 aclk cycles

Two faults stood behind it, neither in the design's function.

* The bench drove the block's inputs straight from interface members written by its classes. Verilator
  evaluated a continuous assignment that read only such members once, at time 0, and in the flattened design
  ``s_axil_awvalid && s_axil_wvalid`` is such an assignment, so no write was ever accepted. The RTL hid it
  because it reads these inputs only in clocked blocks. The bench top now copies each interface change onto
  variables of its own that drive the block.
* The engine stored DELAY and MAG with indexed part-selects (``delays[6 * modem +: 6]``). In the harness's
  Verilog that became a select with a signed base on a narrower word, which Verilator dropped for every modem
  past the first, so DELAY and MAG of modems 1 to 3 read 0. The engine now writes each modem in its own case
  arm, the same logic.

After both, at commit 1ab2ce6, the check passes in 221 s on six cores: 26 of 30 caught over all modules (86.7%,
two more proved equivalent) and 18 of 20 in control logic (90%). Two of the first round's survivors got tests
(``s_axis_tready`` in the first clk edge of a core reset in test mode, and BIST requested with all four buffers
full). Six survive:

=========  ==========================================================  =====================================
survivor   change                                                      why the bench cannot see it
=========  ==========================================================  =====================================
6          the preamble RAM's gate enable stuck at 1                   power only
18         the BIST gate's test input stuck at 0                       scan shift only; the scan shift
                                                                       simulation on the netlist covers it
21, 25     a collar's address bit inverted                             March C- still passes on a fault-free
                                                                       SRAM model
94         fail flags passed to the TAP before done                    with no memory fault the flags are 0
106        a collar that never reads                                   the same
=========  ==========================================================  =====================================

The same bench also passed all nine runs on the synthesized netlist from three random starts and from all ones,
in the way the sign-off command's gate simulation runs it.
