==============================================
f3: fill coupling of the compact derivative
==============================================

``make GRADE=compact fill-coupling`` ran the fill estimate of runs f1 and f2 on the derivative's final layout of
run k4, with release 1.1's functional constraints, which the derivative uses. The method is f1's: every fill
shape of the GDS is drawn as one grounded net, which gives each signal net the most capacitance that the floating
fill could add, the layout is extracted with and without it as sign-off extracts, and the worst 100 setup ends
at the slow corner and the worst 100 hold ends at the fast corner are timed in both. It took 2 minutes. The
figures are an estimate, not a sign-off result.

This layout's fill is denser than the other releases' on Metal2 and Metal3, where strips and 1 um squares fill
the narrow gaps between wires 0.45 um from them (run k4), so its estimate was expected to lose more.

=================================  ===================  ===================
figure                             setup, slow          hold, fast
=================================  ===================  ===================
fill boxes                         604,934              604,934
worst slack without fill           +0.847 ns            +0.096 ns
worst slack with fill              +0.682 ns            +0.082 ns
largest loss                       0.260 ns             0.017 ns
median change                      -0.143 ns            0.000 ns
worst slack less largest loss      +0.587 ns            +0.079 ns
net capacitance                    +10.2%               +10.2%
=================================  ===================  ===================

The largest setup loss is on a strip copy register (``u_strip.copy[3].lane_i[13]``), whose wires cross the dense
datapath area between the strip and the lanes, and the largest hold loss on an estimate RAM collar's BIST data
(``u_collar_estimate_ram_1.bist_din[20]``, a scan input). Every compared end keeps a positive slack with fill, and
the build's own setup target of +0.30 ns holds on the worst of them, with 0.38 ns to spare. The ECO's hold margin
of 0.08 ns, raised for this build, leaves the worst hold end at +0.082 ns with fill, against +0.038 ns for the
130 MHz grade (run f2).

Not covered: ends outside the worst 100 without fill were not compared, so an end that starts with more slack
and loses more than 0.26 ns would not show here, and the capacitance is the bound of grounded fill, not the
floating fill of the GDS.
