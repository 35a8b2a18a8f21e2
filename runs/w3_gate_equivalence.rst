===========================================================
w3: the low-power build's function against release 1.3's
===========================================================

We compared the low-power build's synthesized netlist with release 1.3's RTL, with ``scan_en`` and
``test_mode`` held at 0, so that each of the 22 new clock gates reads as the load enable of the registers
behind it. The equivalence check reads the kit's gate cell by its Liberty function and needed no model or hint
for it. Two things had to change in the setup. The build masks the capture RAMs' address and data pins with
their enables, and the macros are compared at their pins, so the unmasked reference differs in 164 pins (4 RAMs
of 9 address and 32 data pins). The reference therefore takes the same masks. Hints from the build's own
synthesis do not fit another reference, and a direct run of the RTL against the netlist left 2,429 points
undecided after 1,500 s. So we synthesized the masked reference with the same script and compared netlist with
netlist (``make lp-gate-equivalence``, ``tools/equivalence_gates.sh``, whose messages are in the tools notes).

==============================================================  ==============  ======
comparison                                                      result          time
==============================================================  ==============  ======
masked release 1.3 RTL against its own netlist                  equivalent      13 s
release 1.3 netlist against the low-power netlist               undecided       46 s
the same, pipeline gate and the four read gates as buffers      equivalent      6 s
the same, the four read gates as buffers                        undecided       57 s
the same, the pipeline gate as a buffer                         undecided       45 s
low-power RTL against its netlist                               equivalent      14 s
low-power netlist with ``u_axil.u_cg_rdata`` on the wrong       not equivalent  13 s
enable (a check of the check)
==============================================================  ==============  ======

The third row proves 17 of the 22 gates. The whole comparison stays undecided because of five gates, and no
run found a difference at a port.

The squaring pipeline in ``ircr_peak`` (``u_cg_pipeline``) holds its stages once a sequence ends, where release
1.3 reloads them every cycle. After a complete sequence the reloaded values equal the held ones, but after a core
reset in mid-sequence, or before the first sequence after power-up, release 1.3 reloads from element 0 and the
gated stages keep older words. The registers really differ then (184 compare points under name pairing). The
peak detector reads a stage only while its valid flag is set, so the outputs agree, and the check does not find
such a conditional relation by itself.

The capture RAMs' read registers (``u_cg_read``) load only in the cycle after a read. With the macros as black
boxes their outputs are free in every cycle, so the 128 ``dout_q`` bits can differ between reads, and the four
``read_q`` registers have no counterpart in release 1.3.

We covered both groups with module proofs in Yosys and SBY (``formal/gates``, ``make lp-gate-proofs``), open tools standing in where the equivalence check left the question undecided. A Yosys pass moves every
flip-flop behind a gate cell to the gate's input clock with the gate's enable as its clock enable. For
``ircr_peak``, k-induction proves the outputs equal from any power-up that pairs the registers one to one, with a
written relation: every stage agrees while its valid flag is set. The three multipliers of each copy are cut and
replaced by values that agree when their inputs agree, because the solver did not get past the second step in
25 minutes with them. For ``ircr_ram_512x32`` with the masked pins, k-induction proves that both macros see the
same access and that both ``dout_q`` agree from the first read on, given a macro whose output changes only at an
edge that reads, as the functional model of the SRAM macros in the process kit has it. Both proofs fail as they
should when ``partial_valid`` is left out of the pipeline gate's enable or ``bist_en`` out of ``read_q``.

Not checked: there is no single proof of the whole block, only the chain of the runs above. Before the first read
of each capture RAM its ``dout_q`` differs from release 1.3's, and that neither the strip nor the BIST collar
reads it then is not proved. That the macro holds its output between reads, and ignores the address without
``men`` and the data without ``wen``, is taken from the kit's functional model and is not proved. ABC's
``dprove`` and ``pdr`` without the written relation ended without an answer (162 s and 1,200 s).

The figures above come from the run on the signed-off netlist of run w2. In the
proofs' own log::

    ungate: 2 gates read as enables of 21 flip-flop cells
    share_arith: 3 pairs of $mul cells cut
    ungate: 1 gates read as enables of 1 flip-flop cells
    peak: proved (Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))
    ram: proved (Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))

With ``partial_valid`` taken out of the pipeline gate's enable and ``bist_en`` out of ``read_q`` in a copy of the
RTL, both proofs fail at the first step (``DONE (FAIL, rc=2)``).

So the tie to release 1.3's function is this chain: 17 of the 22 gates by the equivalence check reading them as
enables, the other five by module proofs under the macro model stated above, and the whole build by the locked
testbench, which passes unchanged on its RTL and netlists.
