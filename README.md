# Haddock-IRCR

Haddock-IRCR is an initial-ranging collision resolver for the upstream OFDMA receiver of a remote-PHY node. It
captures the 512 frequency-domain bins of a ranging opportunity from the FFT into one of four buffers, then finds
the modems whose preambles collided there one at a time: it correlates the residual against the known preamble at
64 delay hypotheses, keeps the strongest delay above a threshold, estimates that modem's channel, and subtracts
the regenerated preamble in place, for up to four modems. Results and channel estimates are read over AXI4-Lite,
with an interrupt, and BIST runs from a JTAG TAP. The block is one flat level, `ircr`, on IHP SG13G2 at 115 MHz,
with ten SRAM macros.

<img src="doc/ircr_placed.png" width="480" alt="ircr after detailed placement: capture RAMs in the west column, estimate RAMs in the east column, the residual RAM on the south edge and the preamble table on the north edge">

The picture is the layout after detailed placement (run p1). The design is **not signed off**: it has been
placed but not yet routed, and the full sign-off has not run.

## Targets and results

Figures come from commit 944af0d and the runs named; `runs/runs.rst` lists the runs. "Not run" means that no
figure exists yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.695 ns, setup uncertainty 0.26 ns, 5% OCV | worst setup +1.18 ns, TNS 0, after placement with estimated wires, ideal clocks | p1 |
| hold, slow and fast corners | uncertainty 0.05 ns | not run (no clock tree yet; -0.64 ns into macro inputs with ideal clocks) | p1 |
| port budgets | stream 3.5 ns, AXI4-Lite 7.8 ns, irq 4.3 ns, TAP 20 ns | constrained; early sign-off passes sdc 31/31, constrained 26/26, exceptions 3/3 | p1 |
| skew over `clk` and `aclk` | 0.6 ns | not run | |
| four modems resolved | 40,000 cycles | 37,043 cycles (bench, `workload`) | b1 |
| placed size | about 31,000 cells planned | 56,227 standard cells after placement repair; the plan's estimate is corrected in the specification | s1, p1 |
| utilization, aspect | 52%, about 1.3:1 | 48.1% after placement, core 2015.52 x 1553.58 um (1.30:1); the final figure is not measured yet | p1 |
| idle standard-cell power | 15% of full load | not run | |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | not run | |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow, held by the floorplan check; not routed | p1 |
| antenna, fill density, DRC, LVS | clean, no waivers | not run | |
| decap | 4% of standard-cell area | not placed yet | |
| spare cells | about 1.5%, every point within 150 um | not placed yet | |
| testbench | self-checking, from the specification | nine runs pass in Verilator and the four-state simulator, and in the sign-off bench check | b1 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 (2 more proved equivalent) and 18 of 20; six survivors, listed in `tb/README.rst` | b2 |
| equivalence | stitched netlist equal to the RTL | equivalent (15 s) | p1 |

## What is done and what is open

Done: the specification (`doc/plan.rst`), the interface specification (`doc/interface.rst`), integration notes
and the design review table (`doc/design_review.rst`); a bit-exact reference model with its cases; the full RTL;
the testbench; constraints for the three modes; synthesis; and the layout flow through detailed placement, with
scan stitched, on the planned floorplan.

Open:

- Six surviving mutants (`tb/README.rst`): four in the BIST collars, which fault-free SRAM models cannot
  expose from the ports, one power-only clock-gate enable and one test-mode-only gate input.
- Clock tree, hold repair, decap, spare cells, routing, fill, GDS, the full sign-off in every mode, our own
  sign-off scripts (skew, idle power, decap share, spare reach, TopMetal2 spacing, scan shift simulation,
  four-state reset check), the hand-off views, coverage and RTL freeze.

## Building and testing

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-check,
checks that the generated tables and cases match the committed ones, runs the sign-off command on the lock,
design, bench and mutants, takes the design through synthesis, floorplan, grid, global placement and scan
stitching with the placement and floorplan checks (and the floorplan check once on a damaged layout), proves the
stitched netlist equal to the RTL, and runs the early sign-off on the placed layout. `make place` continues to
detailed placement, and `make test` and `make test-fourstate` run the testbench alone.

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's platform files under `$FLOW_HOME`,
Verilator, OpenROAD and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `ircr.v` is the top |
| `tb/` | the testbench and its run script |
| `model/` | the reference model, the case generator and the table generator |
| `tests/cases/` | cases written by the model (generated, with their generator) |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | our own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
