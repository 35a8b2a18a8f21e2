===========================================
f2: fill coupling of the 130 MHz grade
===========================================

``make GRADE=130 fill-coupling`` ran the fill estimate of run f1 on the grade's final layout of run g3 (the same
layout that run v4 rebuilt), with the grade's functional constraints. The method is f1's: every fill shape of the
GDS is drawn as one grounded net, which gives each signal net the most capacitance that the floating fill could
add, the layout is extracted with and without it as sign-off extracts, and the worst 100 setup ends at the slow
corner and the worst 100 hold ends at the fast corner are timed in both. It took 3 minutes. The figures are an
estimate, not a sign-off result, and the commit that makes the estimate read the grade's constraints came after
release 1.3's.

=================================  ===================  ===================
figure                             setup, slow          hold, fast
=================================  ===================  ===================
worst slack without fill           +0.308 ns            +0.064 ns
worst slack with fill              +0.117 ns            +0.038 ns
largest loss                       0.289 ns             0.039 ns
worst slack less largest loss      +0.018 ns            +0.025 ns
net capacitance                    +12.8%               +12.8%
=================================  ===================  ===================

The largest setup loss is on a lane's product (``lanes[3].u_lane.product_qs[31]``), whose operands cross the
fill-dense area between the strip and the lanes, and the largest hold loss on ``u_engine.cfg_threshold[26]``. Every
compared end keeps a positive slack with fill, and the grade's own target of +0.10 ns holds on the worst of
them. The row "worst slack less largest loss" puts the largest loss on the worst path, a bound that no single
path reaches here. Ends outside the worst 100 without fill were not compared, so an end that starts with more
slack and loses more than 0.29 ns would not show here.
