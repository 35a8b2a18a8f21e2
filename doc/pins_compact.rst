.. Written by scripts/pin_table.py from the final layout (final.def) by make GRADE=compact doc-pins.
   Change the script or the layout, not this file.

==============================
Pins of the compact derivative
==============================

The outline is the die of ``ircr``, with its origin at the south-west corner. Cells and macros stand in the core.

====  ===========  ===========  =========  =========  =================
box   x from (um)  y from (um)  x to (um)  y to (um)  size (um)
====  ===========  ===========  =========  =========  =================
die   0.00         0.00         1719.36    1330.56    1719.36 x 1330.56
core  10.08        11.34        1709.28    1319.22    1699.20 x 1307.88
====  ===========  ===========  =========  =========  =================

A pin's position is the centre of its shape along its edge, measured as x from the die origin on the north and south edges and as y on the west and east edges. The shape is its width (x) by its height (y). Where bits of one bus follow each other along an edge in bit order at one pitch, one row gives them as ``name[first:last]``. Its position is that of the first bit named, and each next bit lies one pitch further north or east, so bit ``first + k`` (or ``first - k`` where the range counts down) sits at the position plus ``k`` pitches.

North edge
==========

111 signal pins from 1289.76 to 1677.12 um and 6 supply pin shapes.

=======================  =====  =========  =============  ==========  ============
pin                      dir    layer      position (um)  pitch (um)  shape (um)
=======================  =====  =========  =============  ==========  ============
``VDD``                  inout  TopMetal1  277.56                     6.00 x 10.00
``VSS``                  inout  TopMetal1  289.56                     6.00 x 10.00
``VDD``                  inout  TopMetal1  850.68                     6.00 x 10.00
``VSS``                  inout  TopMetal1  862.68                     6.00 x 10.00
``aclk``                 in     Metal2     1289.76                    0.20 x 0.72
``aresetn``              in     Metal2     1294.56                    0.20 x 0.72
``s_axil_rdata[18:21]``  out    Metal2     1314.24        3.36        0.20 x 0.72
``s_axil_rdata[12]``     out    Metal2     1327.68                    0.20 x 0.72
``s_axil_rdata[25]``     out    Metal2     1331.04                    0.20 x 0.72
``s_axil_rdata[24]``     out    Metal2     1334.40                    0.20 x 0.72
``s_axil_rdata[26:29]``  out    Metal2     1337.76        3.36        0.20 x 0.72
``s_axil_rdata[17]``     out    Metal2     1351.20                    0.20 x 0.72
``s_axil_rdata[10]``     out    Metal2     1354.56                    0.20 x 0.72
``s_axil_rdata[13]``     out    Metal2     1357.92                    0.20 x 0.72
``s_axil_rdata[11]``     out    Metal2     1361.28                    0.20 x 0.72
``irq``                  out    Metal2     1364.64                    0.20 x 0.72
``s_axil_rdata[14]``     out    Metal2     1368.00                    0.20 x 0.72
``s_axil_rdata[15]``     out    Metal2     1371.36                    0.20 x 0.72
``s_axil_rdata[0]``      out    Metal2     1374.72                    0.20 x 0.72
``s_axil_awready``       out    Metal2     1378.08                    0.20 x 0.72
``s_axil_rdata[22]``     out    Metal2     1381.44                    0.20 x 0.72
``s_axil_rdata[23]``     out    Metal2     1384.80                    0.20 x 0.72
``s_axil_rdata[2]``      out    Metal2     1388.16                    0.20 x 0.72
``s_axil_araddr[2]``     in     Metal2     1391.52                    0.20 x 0.72
``s_axil_araddr[3]``     in     Metal2     1394.88                    0.20 x 0.72
``s_axil_araddr[5]``     in     Metal2     1398.24                    0.20 x 0.72
``s_axil_araddr[11]``    in     Metal2     1401.60                    0.20 x 0.72
``s_axil_araddr[6]``     in     Metal2     1404.96                    0.20 x 0.72
``s_axil_araddr[10]``    in     Metal2     1408.32                    0.20 x 0.72
``s_axil_araddr[12]``    in     Metal2     1411.68                    0.20 x 0.72
``s_axil_araddr[4]``     in     Metal2     1415.04                    0.20 x 0.72
``s_axil_araddr[7]``     in     Metal2     1418.40                    0.20 x 0.72
``s_axil_araddr[8]``     in     Metal2     1421.76                    0.20 x 0.72
``VDD``                  inout  TopMetal1  1423.80                    6.00 x 10.00
``s_axil_araddr[9]``     in     Metal2     1425.12                    0.20 x 0.72
``s_axil_arready``       out    Metal2     1428.48                    0.20 x 0.72
``s_axil_arvalid``       in     Metal2     1431.84                    0.20 x 0.72
``s_axil_awaddr[10]``    in     Metal2     1435.20                    0.20 x 0.72
``VSS``                  inout  TopMetal1  1435.80                    6.00 x 10.00
``s_axil_awaddr[11]``    in     Metal2     1438.56                    0.20 x 0.72
``s_axil_awaddr[12]``    in     Metal2     1441.92                    0.20 x 0.72
``s_axil_awaddr[2:9]``   in     Metal2     1445.28        3.36        0.20 x 0.72
``s_axil_awvalid``       in     Metal2     1472.16                    0.20 x 0.72
``s_axil_bready``        in     Metal2     1475.52                    0.20 x 0.72
``s_axil_bresp[0]``      out    Metal2     1478.88                    0.20 x 0.72
``s_axil_bresp[1]``      out    Metal2     1482.24                    0.20 x 0.72
``s_axil_bvalid``        out    Metal2     1485.60                    0.20 x 0.72
``s_axil_rdata[16]``     out    Metal2     1488.96                    0.20 x 0.72
``s_axil_rdata[1]``      out    Metal2     1492.32                    0.20 x 0.72
``s_axil_rdata[30]``     out    Metal2     1495.68                    0.20 x 0.72
``s_axil_rdata[31]``     out    Metal2     1499.04                    0.20 x 0.72
``s_axil_rdata[3:9]``    out    Metal2     1502.40        3.36        0.20 x 0.72
``s_axil_rready``        in     Metal2     1525.92                    0.20 x 0.72
``s_axil_rresp[0]``      out    Metal2     1529.28                    0.20 x 0.72
``s_axil_rresp[1]``      out    Metal2     1532.64                    0.20 x 0.72
``s_axil_rvalid``        out    Metal2     1536.00                    0.20 x 0.72
``s_axil_wdata[0]``      in     Metal2     1539.36                    0.20 x 0.72
``s_axil_wdata[10:19]``  in     Metal2     1542.72        3.36        0.20 x 0.72
``s_axil_wdata[1]``      in     Metal2     1576.32                    0.20 x 0.72
``s_axil_wdata[20:29]``  in     Metal2     1579.68        3.36        0.20 x 0.72
``s_axil_wdata[2]``      in     Metal2     1613.28                    0.20 x 0.72
``s_axil_wdata[30]``     in     Metal2     1616.64                    0.20 x 0.72
``s_axil_wdata[31]``     in     Metal2     1620.00                    0.20 x 0.72
``s_axil_wdata[3:9]``    in     Metal2     1623.36        3.36        0.20 x 0.72
``s_axil_wready``        out    Metal2     1646.88                    0.20 x 0.72
``s_axil_wstrb[0:3]``    in     Metal2     1650.24        3.36        0.20 x 0.72
``s_axil_wvalid``        in     Metal2     1663.68                    0.20 x 0.72
``s_axil_awaddr[1]``     in     Metal2     1667.04                    0.20 x 0.72
``s_axil_awaddr[0]``     in     Metal2     1670.40                    0.20 x 0.72
``s_axil_araddr[1]``     in     Metal2     1673.76                    0.20 x 0.72
``s_axil_araddr[0]``     in     Metal2     1677.12                    0.20 x 0.72
=======================  =====  =========  =============  ==========  ============

East edge
=========

No pin is placed on the east edge.

South edge
==========

25 signal pins from 474.72 to 1375.20 um and 6 supply pin shapes.

=================  =====  =========  =============  ==========  ============
pin                dir    layer      position (um)  pitch (um)  shape (um)
=================  =====  =========  =============  ==========  ============
``VDD``            inout  TopMetal1  277.56                     6.00 x 10.00
``VSS``            inout  TopMetal1  289.56                     6.00 x 10.00
``clk``            in     Metal2     474.72                     0.20 x 0.72
``rst_n``          in     Metal2     479.52                     0.20 x 0.72
``VDD``            inout  TopMetal1  850.68                     6.00 x 10.00
``VSS``            inout  TopMetal1  862.68                     6.00 x 10.00
``scan_out[0:7]``  out    Metal2     1269.60        4.80        0.20 x 0.72
``tdo``            out    Metal2     1308.00                    0.20 x 0.72
``test_mode``      in     Metal2     1312.80                    0.20 x 0.72
``trst_n``         in     Metal2     1317.60                    0.20 x 0.72
``tdi``            in     Metal2     1322.40                    0.20 x 0.72
``tck``            in     Metal2     1327.20                    0.20 x 0.72
``scan_en``        in     Metal2     1332.00                    0.20 x 0.72
``scan_in[0]``     in     Metal2     1336.80                    0.20 x 0.72
``tms``            in     Metal2     1341.60                    0.20 x 0.72
``scan_in[1:7]``   in     Metal2     1346.40        4.80        0.20 x 0.72
``VDD``            inout  TopMetal1  1423.80                    6.00 x 10.00
``VSS``            inout  TopMetal1  1435.80                    6.00 x 10.00
=================  =====  =========  =============  ==========  ============

West edge
=========

35 signal pins from 630.84 to 702.24 um.

====================  ===  ======  =============  ==========  ===========
pin                   dir  layer   position (um)  pitch (um)  shape (um)
====================  ===  ======  =============  ==========  ===========
``s_axis_tdata[5]``   in   Metal3  630.84                     0.72 x 0.20
``s_axis_tdata[2]``   in   Metal3  632.94                     0.72 x 0.20
``s_axis_tdata[28]``  in   Metal3  635.04                     0.72 x 0.20
``s_axis_tdata[17]``  in   Metal3  637.14                     0.72 x 0.20
``s_axis_tdata[14]``  in   Metal3  639.24                     0.72 x 0.20
``s_axis_tdata[27]``  in   Metal3  641.34                     0.72 x 0.20
``s_axis_tdata[12]``  in   Metal3  643.44                     0.72 x 0.20
``s_axis_tdata[11]``  in   Metal3  645.54                     0.72 x 0.20
``s_axis_tdata[26]``  in   Metal3  647.64                     0.72 x 0.20
``s_axis_tdata[18]``  in   Metal3  649.74                     0.72 x 0.20
``s_axis_tdata[0]``   in   Metal3  651.84                     0.72 x 0.20
``s_axis_tdata[21]``  in   Metal3  653.94                     0.72 x 0.20
``s_axis_tdata[10]``  in   Metal3  656.04                     0.72 x 0.20
``s_axis_tdata[7]``   in   Metal3  658.14                     0.72 x 0.20
``s_axis_tdata[29]``  in   Metal3  660.24                     0.72 x 0.20
``s_axis_tdata[1]``   in   Metal3  662.34                     0.72 x 0.20
``s_axis_tdata[4]``   in   Metal3  664.44                     0.72 x 0.20
``s_axis_tdata[20]``  in   Metal3  666.54                     0.72 x 0.20
``s_axis_tdata[22]``  in   Metal3  668.64                     0.72 x 0.20
``s_axis_tdata[30]``  in   Metal3  670.74                     0.72 x 0.20
``s_axis_tdata[25]``  in   Metal3  672.84                     0.72 x 0.20
``s_axis_tdata[19]``  in   Metal3  674.94                     0.72 x 0.20
``s_axis_tdata[13]``  in   Metal3  677.04                     0.72 x 0.20
``s_axis_tdata[15]``  in   Metal3  679.14                     0.72 x 0.20
``s_axis_tdata[16]``  in   Metal3  681.24                     0.72 x 0.20
``s_axis_tdata[23]``  in   Metal3  683.34                     0.72 x 0.20
``s_axis_tdata[24]``  in   Metal3  685.44                     0.72 x 0.20
``s_axis_tdata[31]``  in   Metal3  687.54                     0.72 x 0.20
``s_axis_tdata[3]``   in   Metal3  689.64                     0.72 x 0.20
``s_axis_tdata[6]``   in   Metal3  691.74                     0.72 x 0.20
``s_axis_tdata[8]``   in   Metal3  693.84                     0.72 x 0.20
``s_axis_tdata[9]``   in   Metal3  695.94                     0.72 x 0.20
``s_axis_tvalid``     in   Metal3  698.04                     0.72 x 0.20
``s_axis_tready``     out  Metal3  700.14                     0.72 x 0.20
``s_axis_tlast``      in   Metal3  702.24                     0.72 x 0.20
====================  ===  ======  =============  ==========  ===========
