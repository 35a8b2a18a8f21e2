.. Written by scripts/pin_table.py from the final layout (final.def) by make GRADE=mem doc-pins.
   Change the script or the layout, not this file.

=============================
Pins of the memory derivative
=============================

The outline is the die of ``ircr``, with its origin at the south-west corner. Cells and macros stand in the core.

====  ===========  ===========  =========  =========  =================
box   x from (um)  y from (um)  x to (um)  y to (um)  size (um)
====  ===========  ===========  =========  =========  =================
die   0.00         0.00         1685.28    1304.10    1685.28 x 1304.10
core  10.08        11.34        1675.20    1292.76    1665.12 x 1281.42
====  ===========  ===========  =========  =========  =================

A pin's position is the centre of its shape along its edge, measured as x from the die origin on the north and south edges and as y on the west and east edges. The shape is its width (x) by its height (y). Where bits of one bus follow each other along an edge in bit order at one pitch, one row gives them as ``name[first:last]``. Its position is that of the first bit named, and each next bit lies one pitch further north or east, so bit ``first + k`` (or ``first - k`` where the range counts down) sits at the position plus ``k`` pitches.

North edge
==========

111 signal pins from 1272.48 to 1625.76 um and 6 supply pin shapes.

========================  =====  =========  =============  ==========  ============
pin                       dir    layer      position (um)  pitch (um)  shape (um)
========================  =====  =========  =============  ==========  ============
``VDD``                   inout  TopMetal1  271.86                     6.00 x 10.00
``VSS``                   inout  TopMetal1  283.86                     6.00 x 10.00
``VDD``                   inout  TopMetal1  833.58                     6.00 x 10.00
``VSS``                   inout  TopMetal1  845.58                     6.00 x 10.00
``aclk``                  in     Metal2     1272.48                    0.20 x 0.72
``aresetn``               in     Metal2     1277.28                    0.20 x 0.72
``s_axil_rdata[18:21]``   out    Metal2     1314.72        2.88        0.20 x 0.72
``s_axil_rdata[12]``      out    Metal2     1326.24                    0.20 x 0.72
``s_axil_rdata[25]``      out    Metal2     1329.12                    0.20 x 0.72
``s_axil_rdata[24]``      out    Metal2     1332.00                    0.20 x 0.72
``s_axil_rdata[26:29]``   out    Metal2     1334.88        2.88        0.20 x 0.72
``s_axil_rdata[17]``      out    Metal2     1346.40                    0.20 x 0.72
``s_axil_rdata[10]``      out    Metal2     1349.28                    0.20 x 0.72
``s_axil_rdata[13]``      out    Metal2     1352.16                    0.20 x 0.72
``s_axil_rdata[11]``      out    Metal2     1355.04                    0.20 x 0.72
``irq``                   out    Metal2     1357.92                    0.20 x 0.72
``s_axil_rdata[14]``      out    Metal2     1360.80                    0.20 x 0.72
``s_axil_rdata[15]``      out    Metal2     1363.68                    0.20 x 0.72
``s_axil_rdata[0]``       out    Metal2     1366.56                    0.20 x 0.72
``s_axil_awready``        out    Metal2     1369.44                    0.20 x 0.72
``s_axil_rdata[22]``      out    Metal2     1372.32                    0.20 x 0.72
``s_axil_rdata[23]``      out    Metal2     1375.20                    0.20 x 0.72
``s_axil_rdata[2]``       out    Metal2     1378.08                    0.20 x 0.72
``s_axil_araddr[2]``      in     Metal2     1380.96                    0.20 x 0.72
``s_axil_araddr[3]``      in     Metal2     1383.84                    0.20 x 0.72
``s_axil_araddr[5]``      in     Metal2     1386.72                    0.20 x 0.72
``s_axil_araddr[11]``     in     Metal2     1389.60                    0.20 x 0.72
``s_axil_araddr[6]``      in     Metal2     1392.48                    0.20 x 0.72
``VDD``                   inout  TopMetal1  1395.30                    6.00 x 10.00
``s_axil_araddr[10]``     in     Metal2     1395.36                    0.20 x 0.72
``s_axil_araddr[12]``     in     Metal2     1398.24                    0.20 x 0.72
``s_axil_araddr[4]``      in     Metal2     1401.12                    0.20 x 0.72
``s_axil_araddr[7]``      in     Metal2     1404.00                    0.20 x 0.72
``s_axil_araddr[8]``      in     Metal2     1406.88                    0.20 x 0.72
``VSS``                   inout  TopMetal1  1407.30                    6.00 x 10.00
``s_axil_araddr[9]``      in     Metal2     1409.76                    0.20 x 0.72
``s_axil_arready``        out    Metal2     1412.64                    0.20 x 0.72
``s_axil_arvalid``        in     Metal2     1415.52                    0.20 x 0.72
``s_axil_awaddr[10:12]``  in     Metal2     1418.40        2.88        0.20 x 0.72
``s_axil_awaddr[2:9]``    in     Metal2     1427.04        2.88        0.20 x 0.72
``s_axil_awvalid``        in     Metal2     1450.08                    0.20 x 0.72
``s_axil_bready``         in     Metal2     1452.96                    0.20 x 0.72
``s_axil_bresp[0]``       out    Metal2     1455.84                    0.20 x 0.72
``s_axil_bresp[1]``       out    Metal2     1458.72                    0.20 x 0.72
``s_axil_bvalid``         out    Metal2     1461.60                    0.20 x 0.72
``s_axil_rdata[16]``      out    Metal2     1464.48                    0.20 x 0.72
``s_axil_rdata[1]``       out    Metal2     1467.36                    0.20 x 0.72
``s_axil_rdata[30]``      out    Metal2     1470.24                    0.20 x 0.72
``s_axil_rdata[31]``      out    Metal2     1473.12                    0.20 x 0.72
``s_axil_rdata[3:9]``     out    Metal2     1476.00        2.88        0.20 x 0.72
``s_axil_rready``         in     Metal2     1496.16                    0.20 x 0.72
``s_axil_rresp[0]``       out    Metal2     1499.04                    0.20 x 0.72
``s_axil_rresp[1]``       out    Metal2     1501.92                    0.20 x 0.72
``s_axil_rvalid``         out    Metal2     1504.80                    0.20 x 0.72
``s_axil_wdata[0]``       in     Metal2     1507.68                    0.20 x 0.72
``s_axil_wdata[10:19]``   in     Metal2     1510.56        2.88        0.20 x 0.72
``s_axil_wdata[1]``       in     Metal2     1539.36                    0.20 x 0.72
``s_axil_wdata[20:29]``   in     Metal2     1542.24        2.88        0.20 x 0.72
``s_axil_wdata[2]``       in     Metal2     1571.04                    0.20 x 0.72
``s_axil_wdata[30]``      in     Metal2     1573.92                    0.20 x 0.72
``s_axil_wdata[31]``      in     Metal2     1576.80                    0.20 x 0.72
``s_axil_wdata[3:9]``     in     Metal2     1579.68        2.88        0.20 x 0.72
``s_axil_wready``         out    Metal2     1599.84                    0.20 x 0.72
``s_axil_wstrb[0:3]``     in     Metal2     1602.72        2.88        0.20 x 0.72
``s_axil_wvalid``         in     Metal2     1614.24                    0.20 x 0.72
``s_axil_awaddr[1]``      in     Metal2     1617.12                    0.20 x 0.72
``s_axil_awaddr[0]``      in     Metal2     1620.00                    0.20 x 0.72
``s_axil_araddr[1]``      in     Metal2     1622.88                    0.20 x 0.72
``s_axil_araddr[0]``      in     Metal2     1625.76                    0.20 x 0.72
========================  =====  =========  =============  ==========  ============

East edge
=========

No pin is placed on the east edge.

South edge
==========

25 signal pins from 457.44 to 1357.92 um and 6 supply pin shapes.

=================  =====  =========  =============  ==========  ============
pin                dir    layer      position (um)  pitch (um)  shape (um)
=================  =====  =========  =============  ==========  ============
``VDD``            inout  TopMetal1  271.86                     6.00 x 10.00
``VSS``            inout  TopMetal1  283.86                     6.00 x 10.00
``clk``            in     Metal2     457.44                     0.20 x 0.72
``rst_n``          in     Metal2     462.24                     0.20 x 0.72
``VDD``            inout  TopMetal1  833.58                     6.00 x 10.00
``VSS``            inout  TopMetal1  845.58                     6.00 x 10.00
``scan_out[0:7]``  out    Metal2     1252.32        4.80        0.20 x 0.72
``tdo``            out    Metal2     1290.72                    0.20 x 0.72
``test_mode``      in     Metal2     1295.52                    0.20 x 0.72
``trst_n``         in     Metal2     1300.32                    0.20 x 0.72
``tdi``            in     Metal2     1305.12                    0.20 x 0.72
``tck``            in     Metal2     1309.92                    0.20 x 0.72
``scan_en``        in     Metal2     1314.72                    0.20 x 0.72
``scan_in[0]``     in     Metal2     1319.52                    0.20 x 0.72
``tms``            in     Metal2     1324.32                    0.20 x 0.72
``scan_in[1:7]``   in     Metal2     1329.12        4.80        0.20 x 0.72
``VDD``            inout  TopMetal1  1395.30                    6.00 x 10.00
``VSS``            inout  TopMetal1  1407.30                    6.00 x 10.00
=================  =====  =========  =============  ==========  ============

West edge
=========

35 signal pins from 619.50 to 690.90 um.

====================  ===  ======  =============  ==========  ===========
pin                   dir  layer   position (um)  pitch (um)  shape (um)
====================  ===  ======  =============  ==========  ===========
``s_axis_tdata[5]``   in   Metal3  619.50                     0.72 x 0.20
``s_axis_tdata[2]``   in   Metal3  621.60                     0.72 x 0.20
``s_axis_tdata[28]``  in   Metal3  623.70                     0.72 x 0.20
``s_axis_tdata[17]``  in   Metal3  625.80                     0.72 x 0.20
``s_axis_tdata[14]``  in   Metal3  627.90                     0.72 x 0.20
``s_axis_tdata[27]``  in   Metal3  630.00                     0.72 x 0.20
``s_axis_tdata[12]``  in   Metal3  632.10                     0.72 x 0.20
``s_axis_tdata[11]``  in   Metal3  634.20                     0.72 x 0.20
``s_axis_tdata[26]``  in   Metal3  636.30                     0.72 x 0.20
``s_axis_tdata[18]``  in   Metal3  638.40                     0.72 x 0.20
``s_axis_tdata[0]``   in   Metal3  640.50                     0.72 x 0.20
``s_axis_tdata[21]``  in   Metal3  642.60                     0.72 x 0.20
``s_axis_tdata[10]``  in   Metal3  644.70                     0.72 x 0.20
``s_axis_tdata[7]``   in   Metal3  646.80                     0.72 x 0.20
``s_axis_tdata[29]``  in   Metal3  648.90                     0.72 x 0.20
``s_axis_tdata[1]``   in   Metal3  651.00                     0.72 x 0.20
``s_axis_tdata[4]``   in   Metal3  653.10                     0.72 x 0.20
``s_axis_tdata[20]``  in   Metal3  655.20                     0.72 x 0.20
``s_axis_tdata[22]``  in   Metal3  657.30                     0.72 x 0.20
``s_axis_tdata[30]``  in   Metal3  659.40                     0.72 x 0.20
``s_axis_tdata[25]``  in   Metal3  661.50                     0.72 x 0.20
``s_axis_tdata[19]``  in   Metal3  663.60                     0.72 x 0.20
``s_axis_tdata[13]``  in   Metal3  665.70                     0.72 x 0.20
``s_axis_tdata[15]``  in   Metal3  667.80                     0.72 x 0.20
``s_axis_tdata[16]``  in   Metal3  669.90                     0.72 x 0.20
``s_axis_tdata[23]``  in   Metal3  672.00                     0.72 x 0.20
``s_axis_tdata[24]``  in   Metal3  674.10                     0.72 x 0.20
``s_axis_tdata[31]``  in   Metal3  676.20                     0.72 x 0.20
``s_axis_tdata[3]``   in   Metal3  678.30                     0.72 x 0.20
``s_axis_tdata[6]``   in   Metal3  680.40                     0.72 x 0.20
``s_axis_tdata[8]``   in   Metal3  682.50                     0.72 x 0.20
``s_axis_tdata[9]``   in   Metal3  684.60                     0.72 x 0.20
``s_axis_tvalid``     in   Metal3  686.70                     0.72 x 0.20
``s_axis_tready``     out  Metal3  688.80                     0.72 x 0.20
``s_axis_tlast``      in   Metal3  690.90                     0.72 x 0.20
====================  ===  ======  =============  ==========  ===========
