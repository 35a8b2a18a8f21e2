======================================
s1: first synthesis and the lane count
======================================

The first full-size synthesis ran ``tools/synth.tcl`` at commit a4b3c41 on the whole RTL at the slow corner, once
with ``LANES`` = 4 and once with 5. The plan expected about 31,000 placed cells at four lanes.

=========  =======  =========  ==============  ==================  ================
``LANES``  cells    registers  area (mm2)      worst slack (ns)    estimate (ns)
=========  =======  =========  ==============  ==================  ================
4          52,250   4,921      1.402           -0.99               +0.20
5          58,514   5,265      1.474           -0.94               +0.23
=========  =======  =========  ==============  ==================  ================

Area includes the ten macros (0.718 mm2). The worst slack is the synthesis tool's timing report with ideal clocks and
wires by fan-out; the estimate is its own layout estimate, which includes a clock tree and port buffers.

Lane count
==========

Neither count is near 31,000. The datapath alone is about 45,000 cells at four lanes: a lane is about 6,000
cells, most of it its four 21 x 12 multipliers and two quarter-wave tables, and the rotator and estimator are
about 6,000 each. A three-multiplier complex product saved about 5% of a lane in a trial and was not taken. The
requirements ask us neither to pad the design nor to cut its function, so we keep ``LANES`` = 4, which is
nearest the plan and meets the 40,000-cycle bound (37,043 cycles in the bench), and correct the planned size in
the specification to about 56,000 placed cells. Three lanes (49,227 cycles in a private run) miss the bound.

Slack
=====

The misses in the report are the lanes' multiply stages (``product_*``), the peak squarer and the estimator's
window mean, all single-cycle multiplies. A trial that split these multiplies over two stages made the report
worse (-1.22 to -1.53 ns over three seeds) and added 13% of cells, because synthesis spends any spare time on
smaller logic until each path just meets its own estimate. Placement with repair met these paths with margin
(run p1), so the RTL was left as it is.
