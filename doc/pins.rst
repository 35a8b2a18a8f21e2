.. Written by scripts/pin_table.py from the final layout (final.def) by make doc-pins.
   Change the script or the layout, not this file.

=========
ircr pins
=========

The outline is the die of ``ircr``, with its origin at the south-west corner. Cells and macros stand in the core.

====  ===========  ===========  =========  =========  =================
box   x from (um)  y from (um)  x to (um)  y to (um)  size (um)
====  ===========  ===========  =========  =========  =================
die   0.00         0.00         1988.16    1538.46    1988.16 x 1538.46
core  10.08        11.34        1978.08    1527.12    1968.00 x 1515.78
====  ===========  ===========  =========  =========  =================

A pin's position is the centre of its shape along its edge, measured as x from the die origin on the north and south edges and as y on the west and east edges. The shape is its width (x) by its height (y). Where bits of one bus follow each other along an edge in bit order at one pitch, one row gives them as ``name[first:last]``. Its position is that of the first bit named, and each next bit lies one pitch further north or east, so bit ``first + k`` (or ``first - k`` where the range counts down) sits at the position plus ``k`` pitches.

North edge
==========

111 signal pins from 1428.00 to 1946.40 um and 6 supply pin shapes.

========================  =====  =========  =============  ==========  ============
pin                       dir    layer      position (um)  pitch (um)  shape (um)
========================  =====  =========  =============  ==========  ============
``VDD``                   inout  TopMetal1  322.38                     6.00 x 10.00
``VSS``                   inout  TopMetal1  334.38                     6.00 x 10.00
``VDD``                   inout  TopMetal1  985.14                     6.00 x 10.00
``VSS``                   inout  TopMetal1  997.14                     6.00 x 10.00
``aclk``                  in     Metal2     1428.00                    0.20 x 0.72
``aresetn``               in     Metal2     1435.20                    0.20 x 0.72
``s_axil_rdata[18:21]``   out    Metal2     1447.20        2.40        0.20 x 0.72
``s_axil_rdata[12]``      out    Metal2     1456.80                    0.20 x 0.72
``s_axil_rdata[25]``      out    Metal2     1459.20                    0.20 x 0.72
``s_axil_rdata[24]``      out    Metal2     1461.60                    0.20 x 0.72
``s_axil_rdata[26:29]``   out    Metal2     1464.00        2.40        0.20 x 0.72
``s_axil_rdata[17]``      out    Metal2     1473.60                    0.20 x 0.72
``s_axil_rdata[10]``      out    Metal2     1476.00                    0.20 x 0.72
``s_axil_rdata[13]``      out    Metal2     1478.40                    0.20 x 0.72
``s_axil_rdata[11]``      out    Metal2     1480.80                    0.20 x 0.72
``irq``                   out    Metal2     1483.20                    0.20 x 0.72
``s_axil_rdata[14]``      out    Metal2     1485.60                    0.20 x 0.72
``s_axil_rdata[15]``      out    Metal2     1488.00                    0.20 x 0.72
``s_axil_rdata[0]``       out    Metal2     1490.40                    0.20 x 0.72
``s_axil_awready``        out    Metal2     1492.80                    0.20 x 0.72
``s_axil_rdata[22]``      out    Metal2     1495.20                    0.20 x 0.72
``s_axil_rdata[23]``      out    Metal2     1497.60                    0.20 x 0.72
``s_axil_rdata[2]``       out    Metal2     1500.00                    0.20 x 0.72
``s_axil_araddr[2]``      in     Metal2     1502.40                    0.20 x 0.72
``s_axil_araddr[3]``      in     Metal2     1504.80                    0.20 x 0.72
``s_axil_araddr[5]``      in     Metal2     1507.20                    0.20 x 0.72
``s_axil_araddr[11]``     in     Metal2     1509.60                    0.20 x 0.72
``s_axil_araddr[6]``      in     Metal2     1512.00                    0.20 x 0.72
``s_axil_araddr[10]``     in     Metal2     1514.40                    0.20 x 0.72
``s_axil_araddr[12]``     in     Metal2     1516.80                    0.20 x 0.72
``s_axil_araddr[4]``      in     Metal2     1519.20                    0.20 x 0.72
``s_axil_araddr[7:9]``    in     Metal2     1521.60        2.40        0.20 x 0.72
``s_axil_arready``        out    Metal2     1528.80                    0.20 x 0.72
``s_axil_arvalid``        in     Metal2     1531.20                    0.20 x 0.72
``s_axil_awaddr[10:12]``  in     Metal2     1533.60        2.40        0.20 x 0.72
``s_axil_awaddr[2:9]``    in     Metal2     1540.80        2.40        0.20 x 0.72
``s_axil_awvalid``        in     Metal2     1560.00                    0.20 x 0.72
``s_axil_bready``         in     Metal2     1562.40                    0.20 x 0.72
``s_axil_bresp[0]``       out    Metal2     1564.80                    0.20 x 0.72
``s_axil_bresp[1]``       out    Metal2     1567.20                    0.20 x 0.72
``s_axil_bvalid``         out    Metal2     1569.60                    0.20 x 0.72
``s_axil_rdata[16]``      out    Metal2     1572.00                    0.20 x 0.72
``s_axil_rdata[1]``       out    Metal2     1574.40                    0.20 x 0.72
``s_axil_rdata[30]``      out    Metal2     1576.80                    0.20 x 0.72
``s_axil_rdata[31]``      out    Metal2     1579.20                    0.20 x 0.72
``s_axil_rdata[3:9]``     out    Metal2     1581.60        2.40        0.20 x 0.72
``s_axil_rready``         in     Metal2     1598.40                    0.20 x 0.72
``s_axil_rresp[0]``       out    Metal2     1600.80                    0.20 x 0.72
``s_axil_rresp[1]``       out    Metal2     1603.20                    0.20 x 0.72
``s_axil_rvalid``         out    Metal2     1605.60                    0.20 x 0.72
``s_axil_wdata[0]``       in     Metal2     1608.00                    0.20 x 0.72
``s_axil_wdata[10:19]``   in     Metal2     1610.40        2.40        0.20 x 0.72
``s_axil_wdata[1]``       in     Metal2     1634.40                    0.20 x 0.72
``s_axil_wdata[20:24]``   in     Metal2     1636.80        2.40        0.20 x 0.72
``VDD``                   inout  TopMetal1  1647.90                    6.00 x 10.00
``s_axil_wdata[25:29]``   in     Metal2     1648.80        2.40        0.20 x 0.72
``VSS``                   inout  TopMetal1  1659.90                    6.00 x 10.00
``s_axil_wdata[2]``       in     Metal2     1660.80                    0.20 x 0.72
``s_axil_wdata[30]``      in     Metal2     1663.20                    0.20 x 0.72
``s_axil_wdata[31]``      in     Metal2     1665.60                    0.20 x 0.72
``s_axil_wdata[3:9]``     in     Metal2     1668.00        2.40        0.20 x 0.72
``s_axil_wready``         out    Metal2     1684.80                    0.20 x 0.72
``s_axil_wstrb[0:3]``     in     Metal2     1687.20        2.40        0.20 x 0.72
``s_axil_wvalid``         in     Metal2     1696.80                    0.20 x 0.72
``s_axil_awaddr[1]``      in     Metal2     1867.20                    0.20 x 0.72
``s_axil_awaddr[0]``      in     Metal2     1869.60                    0.20 x 0.72
``s_axil_araddr[1]``      in     Metal2     1944.00                    0.20 x 0.72
``s_axil_araddr[0]``      in     Metal2     1946.40                    0.20 x 0.72
========================  =====  =========  =============  ==========  ============

East edge
=========

No pin is placed on the east edge.

South edge
==========

25 signal pins from 628.80 to 1555.20 um and 6 supply pin shapes.

=================  =====  =========  =============  ==========  ============
pin                dir    layer      position (um)  pitch (um)  shape (um)
=================  =====  =========  =============  ==========  ============
``VDD``            inout  TopMetal1  322.38                     6.00 x 10.00
``VSS``            inout  TopMetal1  334.38                     6.00 x 10.00
``clk``            in     Metal2     628.80                     0.20 x 0.72
``rst_n``          in     Metal2     631.20                     0.20 x 0.72
``VDD``            inout  TopMetal1  985.14                     6.00 x 10.00
``VSS``            inout  TopMetal1  997.14                     6.00 x 10.00
``scan_out[0:7]``  out    Metal2     1358.40        2.40        0.20 x 0.72
``tdo``            out    Metal2     1377.60                    0.20 x 0.72
``test_mode``      in     Metal2     1380.00                    0.20 x 0.72
``trst_n``         in     Metal2     1382.40                    0.20 x 0.72
``tdi``            in     Metal2     1384.80                    0.20 x 0.72
``tck``            in     Metal2     1387.20                    0.20 x 0.72
``scan_en``        in     Metal2     1389.60                    0.20 x 0.72
``scan_in[0]``     in     Metal2     1392.00                    0.20 x 0.72
``tms``            in     Metal2     1394.40                    0.20 x 0.72
``scan_in[1]``     in     Metal2     1396.80                    0.20 x 0.72
``scan_in[2:7]``   in     Metal2     1543.20        2.40        0.20 x 0.72
``VDD``            inout  TopMetal1  1647.90                    6.00 x 10.00
``VSS``            inout  TopMetal1  1659.90                    6.00 x 10.00
=================  =====  =========  =============  ==========  ============

West edge
=========

35 signal pins from 742.14 to 813.54 um.

====================  ===  ======  =============  ==========  ===========
pin                   dir  layer   position (um)  pitch (um)  shape (um)
====================  ===  ======  =============  ==========  ===========
``s_axis_tdata[5]``   in   Metal3  742.14                     0.72 x 0.20
``s_axis_tdata[2]``   in   Metal3  744.24                     0.72 x 0.20
``s_axis_tdata[28]``  in   Metal3  746.34                     0.72 x 0.20
``s_axis_tdata[17]``  in   Metal3  748.44                     0.72 x 0.20
``s_axis_tdata[14]``  in   Metal3  750.54                     0.72 x 0.20
``s_axis_tdata[27]``  in   Metal3  752.64                     0.72 x 0.20
``s_axis_tdata[12]``  in   Metal3  754.74                     0.72 x 0.20
``s_axis_tdata[11]``  in   Metal3  756.84                     0.72 x 0.20
``s_axis_tdata[26]``  in   Metal3  758.94                     0.72 x 0.20
``s_axis_tdata[18]``  in   Metal3  761.04                     0.72 x 0.20
``s_axis_tdata[0]``   in   Metal3  763.14                     0.72 x 0.20
``s_axis_tdata[21]``  in   Metal3  765.24                     0.72 x 0.20
``s_axis_tdata[10]``  in   Metal3  767.34                     0.72 x 0.20
``s_axis_tdata[7]``   in   Metal3  769.44                     0.72 x 0.20
``s_axis_tdata[29]``  in   Metal3  771.54                     0.72 x 0.20
``s_axis_tdata[1]``   in   Metal3  773.64                     0.72 x 0.20
``s_axis_tdata[4]``   in   Metal3  775.74                     0.72 x 0.20
``s_axis_tdata[20]``  in   Metal3  777.84                     0.72 x 0.20
``s_axis_tdata[22]``  in   Metal3  779.94                     0.72 x 0.20
``s_axis_tdata[30]``  in   Metal3  782.04                     0.72 x 0.20
``s_axis_tdata[25]``  in   Metal3  784.14                     0.72 x 0.20
``s_axis_tdata[19]``  in   Metal3  786.24                     0.72 x 0.20
``s_axis_tdata[13]``  in   Metal3  788.34                     0.72 x 0.20
``s_axis_tdata[15]``  in   Metal3  790.44                     0.72 x 0.20
``s_axis_tdata[16]``  in   Metal3  792.54                     0.72 x 0.20
``s_axis_tdata[23]``  in   Metal3  794.64                     0.72 x 0.20
``s_axis_tdata[24]``  in   Metal3  796.74                     0.72 x 0.20
``s_axis_tdata[31]``  in   Metal3  798.84                     0.72 x 0.20
``s_axis_tdata[3]``   in   Metal3  800.94                     0.72 x 0.20
``s_axis_tdata[6]``   in   Metal3  803.04                     0.72 x 0.20
``s_axis_tdata[8]``   in   Metal3  805.14                     0.72 x 0.20
``s_axis_tdata[9]``   in   Metal3  807.24                     0.72 x 0.20
``s_axis_tvalid``     in   Metal3  809.34                     0.72 x 0.20
``s_axis_tready``     out  Metal3  811.44                     0.72 x 0.20
``s_axis_tlast``      in   Metal3  813.54                     0.72 x 0.20
====================  ===  ======  =============  ==========  ===========
