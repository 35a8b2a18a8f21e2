=====================================================
w1: where release 1.2's power goes at the peak window
=====================================================

Before any change for the low-power build, we measured release 1.2's final layout over the workload's peak
window (four lanes correlating while another buffer fills, 31,023 to 35,466 ns of the workload run) and its idle
window. The layout, its netlist and both activity dumps are those of the clean release build v4 (commit
675bf71). ``scripts/power_estimate.tcl`` times the layout in OpenROAD at the typical corner, with the routed wires
extracted by the kit's rules and read back as a SPEF, as sign-off reads them, and writes the power of every
instance. ``scripts/power_units.py`` shares that out by unit. A register belongs to the unit in its name, a
logic or repair cell to the units of the registers and macros that its output reaches, and every clock buffer and
gate to the clock tree. A register holds when its clock pin toggled in the window and its output never did.
``make eco-power-estimate`` repeats the run on release 1.2's layout.

Groups
======

=================  ========  =========  =====================================
group (mW)         w1        sign-off   note
=================  ========  =========  =====================================
sequential         17.945    18.098     internal 16.688, switching 1.254
combinational      13.886    13.890
clock tree         6.734     6.729
macros             10.374    10.385
total              48.940    49.102     runs s8 and v4
=================  ========  =========  =====================================

The groups agree with sign-off's within 0.16 mW, and 0.15 mW of that is in the sequential group. Sign-off
simulates the window itself, and we did not trace how its activity differs from our dump's. Our own idle check
reads the same full-load window at 32.44 mW of standard cells, against 38.56 mW here, because the layout tool
reads the flops' clock-pin power without the kit's unconditioned group (run i1).

Units
=====

============================  =========  ========  =====  =====  =====  ======  =======  =======
unit (mW)                     registers  internal  logic  clock  macro  total   holding  held mW
============================  =========  ========  =====  =====  =====  ======  =======  =======
clock tree                                                6.732         6.732
capture                       1.165      1.063     0.082                1.247   29       0.144
strip                         2.353      2.137     1.023                3.376   107      0.557
lane 0                        1.790      1.617     2.900                4.691   30       0.152
lane 1                        1.868      1.637     3.114                4.982   21       0.105
lane 2                        1.832      1.630     3.024                4.856   22       0.110
lane 3                        1.862      1.646     3.095                4.957   21       0.106
peak detector                 2.253      2.252     0.010                2.263   278      1.403
rotator                       0.003      0.002     0.001                0.003
estimator                                          0.001                0.001
regenerator                   0.017      0.017     0.004                0.021
datapath control              1.094      1.082     0.130                1.224   149      0.755
engine                        1.578      1.571     0.007                1.585   300      1.482
register block                0.942      0.942     0.029                0.972   284      0.942
BIST and TAP                  0.102      0.102     0.028                0.130   63       0.075
capture RAM 0 macro                                0.104         0.155  0.259
capture RAM 1 macro                                0.104         4.957  5.060
capture RAM 2 macro                                0.091         0.155  0.246
capture RAM 3 macro                                0.093         0.155  0.248
residual RAM macro                                 0.013         4.076  4.089
preamble RAM macro                                 0.011         0.876  0.888
estimate RAM 0 macro                                                    0.000
estimate RAM 1 macro                                                    0.000
estimate RAM 2 macro                                                    0.000
estimate RAM 3 macro                                                    0.000
capture RAM 0 read register   0.109      0.109                          0.109   32       0.109
capture RAM 1 read register   0.158      0.158                          0.158   32       0.158
capture RAM 2 read register   0.157      0.157                          0.157   32       0.157
capture RAM 3 read register   0.157      0.157                          0.157   32       0.157
residual RAM read register    0.236      0.160                          0.236
preamble RAM read register    0.250      0.228                          0.250   16       0.042
estimate RAM 0 read register                                            0.000
estimate RAM 1 read register                                            0.000
estimate RAM 2 read register                                            0.000
estimate RAM 3 read register                                            0.000
spares                        0.018      0.018                          0.018
outputs                                            0.022                0.022
physical                                           0.002                0.002
total                                                                   48.939  1,448    6.454
============================  =========  ========  =====  =====  =====  ======  =======  =======

"Internal" is the registers' internal power, "holding" counts the registers that held and "held mW" is their
power. "Logic" of a unit is the logic and repair cells whose outputs reach its registers or its macro, "outputs"
the cells that reach only ports, and "physical" the decap, antenna and fill cells. The units add up to 48.939 mW,
against 48.940 mW by group, since every figure is rounded.

Of 3,123 registers whose clock toggled in the window, 1,448 held their value from start to end and drew 6.45 mW,
nearly all of it at the clock pin. The rotator, estimator, regenerator and estimate RAMs are behind closed root
gates in this window and draw almost nothing. The largest holding banks are the engine's results (152
registers), the peak detector's held sums (184, of which 148 hold) and its squaring pipeline, which runs for
eight elements once a pass, the four capture RAMs' read registers (128), the engine's and the register block's
copies of the settings (85 each), the strip's preamble words, which load once in eight cycles, and the bus and
window transfer registers.

Two more findings came from the tables. The three capture RAMs that are not written draw 0.155 mW each in
their macros, because the four share the write address and data, so every write toggles the address and data
pins of all four. The residual RAM's port A reads in nearly every cycle of the window, and every read is used
(the copy pass reads the capture buffer and not the residual), so there is no read to leave out there.

Idle window
===========

=================  ========
group (mW)         w1
=================  ========
sequential         3.221
clock tree         1.707
combinational      0.007
macros             0.002
total              4.937
=================  ========

When idle, the always-on branch still clocks the engine's 318 registers (1.58 mW), the register block's 284 on
``aclk`` (0.94 mW) and the capture input stage's 120 (0.60 mW). Our idle check, in the layout tool, reads 3.332
mW of standard cells for the same window, the figure that release 1.2 reports against the 15% target.

Not done here: no power by unit was read from sign-off's own tables, and the 0.16 mW gap in the sequential group
was not traced.
