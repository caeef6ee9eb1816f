Spare cells
===========

Written by ``scripts/spare_cells.tcl`` and ``scripts/spare_cells.py`` (``make spare-tables``) from ``build/flow/final.odb``; do not edit.

The layout holds 826 spare cells in 59 clusters for metal-only changes.
Of the clusters, 4 in region D, 1 in region K, 1 in region H, and 53 outside the regions.
Each cell is named after its cluster, its role and an index (``spare07_flop_1``).
Every input of a cluster is tied low by the cluster's own tie cell on the net ``spare<NN>_low``, and no gate output is connected.
The spare flops are scan flops on ungated leaves of ``clk`` or ``pclk`` and are stitched into the chains.
The gates have no clock and no chain, so those columns are left empty in their rows.

Places are the centre of each cell in um, in the die's frame, after detailed placement.
The region is the fence of the cell's group.
The clock leaf is the net on the flop's ``CLK`` pin, and its clock is the port that the net reaches back to through the tree.
The arrival is the mean of the early and late rising edge at ``CLK`` in ps, timed in the functional mode (``func_1g2.sdc``) with the parasitics of the flow's own extraction, ``final.spef``.
That one extraction is read with the SS and with the FF cell libraries, and sign-off's extraction was not used.
A chain runs from ``scan_in[i]`` to ``scan_out[i]``, and the position counts its flops from ``scan_in[i]`` (1 is the first), whatever port taps, lockup latches and buffers stand between them.
Each chain was traced back from its scan output in the routed netlist, and its length and end flops agree with the stitching's report.

Spare flops by clock
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - leaves
     - arrival SS (ps)
     - arrival FF (ps)
   * - clk
     - 114
     - 43
     - 264.5 to 284.5
     - 162.0 to 176.6
   * - pclk
     - 4
     - 2
     - 138.4 to 138.7
     - 79.1 to 80.1

Spare flops by chain
--------------------

The last two columns count the lockup latches and the other cells (port taps, port buffers, hold and repair buffers) that the chain passes through.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - spare flops
     - their positions
     - lockup latches
     - other cells
   * - 0
     - 693
     - 24
     - 8, 9, 10, 11, 99, 102, 301, 309, 461, 485, 615, 616, 653, 654, 655, 656, 657, 658, 663, 664, 669, 672, 675, 676
     - 0
     - 194
   * - 1
     - 693
     - 13
     - 5, 19, 20, 59, 65, 99, 213, 234, 444, 463, 486, 657, 663
     - 0
     - 272
   * - 2
     - 693
     - 12
     - 169, 474, 481, 489, 623, 632, 653, 654, 672, 674, 684, 687
     - 0
     - 422
   * - 3
     - 693
     - 8
     - 29, 30, 275, 295, 547, 554, 638, 660
     - 0
     - 447
   * - 4
     - 693
     - 20
     - 175, 176, 181, 182, 196, 197, 208, 209, 238, 239, 240, 247, 530, 538, 646, 669, 672, 673, 674, 678
     - 0
     - 214
   * - 5
     - 693
     - 26
     - 1, 2, 3, 4, 5, 6, 11, 12, 13, 14, 164, 166, 241, 260, 403, 421, 671, 677, 678, 679, 682, 683, 684, 685, 691, 692
     - 0
     - 116
   * - 6
     - 693
     - 2
     - 95, 108
     - 0
     - 478
   * - 7
     - 698
     - 13
     - 132, 133, 134, 206, 221, 222, 240, 264, 265, 290, 291, 356, 371
     - 2
     - 429

Cells
-----

One row per cell, grouped by cluster. Places are in um and arrivals in ps.

==============  ===================  ======  ======  ======  =====  ==================  ==========  ==========  =====  ========
cell            master               x       y       region  clock  clock leaf          arrival SS  arrival FF  chain  position
==============  ===================  ======  ======  ======  =====  ==================  ==========  ==========  =====  ========
spare00_flop_0  SDFHx1_ASAP7_75t_L   172.34  61.16   D       clk    clknet_leaf_27_clk  284.5       175.1       4      208
spare00_flop_1  SDFHx1_ASAP7_75t_L   173.47  61.42   D       clk    clknet_leaf_28_clk  283.8       175.1       4      196
spare00_nand_0  NAND2x1_ASAP7_75t_L  173.34  61.16   D
spare00_nand_1  NAND2x1_ASAP7_75t_L  171.77  61.70   D
spare00_nor_0   NOR2x1_ASAP7_75t_L   172.10  61.70   D
spare00_nor_1   NOR2x1_ASAP7_75t_L   172.42  61.70   D
spare00_inv_0   INVx1_ASAP7_75t_L    172.83  61.70   D
spare00_inv_1   INVx1_ASAP7_75t_L    172.66  61.70   D
spare00_ao22_0  AO22x1_ASAP7_75t_L   173.15  61.70   D
spare00_oa21_0  OA21x2_ASAP7_75t_L   173.31  61.97   D
spare00_xor_0   XOR2x1_ASAP7_75t_L   173.88  61.97   D
spare00_buf_0   BUFx2_ASAP7_75t_L    173.64  61.16   D
spare00_hold_0  HB1xp67_ASAP7_75t_R  171.56  61.97   D
spare00_tie_0   TIELOx1_ASAP7_75t_L  171.53  62.23   D

spare01_flop_0  SDFHx1_ASAP7_75t_L   175.37  61.42   D       clk    clknet_leaf_42_clk  278.5       167.3       4      181
spare01_flop_1  SDFHx1_ASAP7_75t_L   177.04  61.42   D       clk    clknet_leaf_42_clk  277.8       166.4       4      175
spare01_nand_0  NAND2x1_ASAP7_75t_L  176.20  61.42   D
spare01_nand_1  NAND2x1_ASAP7_75t_L  174.64  61.70   D
spare01_nor_0   NOR2x1_ASAP7_75t_L   175.12  61.70   D
spare01_nor_1   NOR2x1_ASAP7_75t_L   175.45  61.70   D
spare01_inv_0   INVx1_ASAP7_75t_L    175.69  61.70   D
spare01_inv_1   INVx1_ASAP7_75t_L    175.85  61.70   D
spare01_ao22_0  AO22x1_ASAP7_75t_L   176.18  61.70   D
spare01_oa21_0  OA21x2_ASAP7_75t_L   176.61  61.70   D
spare01_xor_0   XOR2x1_ASAP7_75t_L   177.12  61.70   D
spare01_buf_0   BUFx2_ASAP7_75t_L    177.58  61.70   D
spare01_hold_0  HB1xp67_ASAP7_75t_R  174.31  61.70   D
spare01_tie_0   TIELOx1_ASAP7_75t_L  174.45  61.42   D

spare02_flop_0  SDFHx1_ASAP7_75t_L   172.72  63.85   D       clk    clknet_leaf_29_clk  275.8       170.6       4      209
spare02_flop_1  SDFHx1_ASAP7_75t_L   173.85  63.05   D       clk    clknet_leaf_28_clk  283.8       175.2       4      197
spare02_nand_0  NAND2x1_ASAP7_75t_L  174.04  64.12   D
spare02_nand_1  NAND2x1_ASAP7_75t_L  173.12  64.67   D
spare02_nor_0   NOR2x1_ASAP7_75t_L   173.18  64.12   D
spare02_nor_1   NOR2x1_ASAP7_75t_L   173.23  64.94   D
spare02_inv_0   INVx1_ASAP7_75t_L    173.75  64.39   D
spare02_inv_1   INVx1_ASAP7_75t_L    173.91  64.39   D
spare02_ao22_0  AO22x1_ASAP7_75t_L   173.64  64.94   D
spare02_oa21_0  OA21x2_ASAP7_75t_L   174.07  64.94   D
spare02_xor_0   XOR2x1_ASAP7_75t_L   173.99  64.67   D
spare02_buf_0   BUFx2_ASAP7_75t_L    174.12  64.39   D
spare02_hold_0  HB1xp67_ASAP7_75t_R  173.34  64.39   D
spare02_tie_0   TIELOx1_ASAP7_75t_L  173.10  64.39   D

spare03_flop_0  SDFHx1_ASAP7_75t_L   174.66  63.31   D       clk    clknet_leaf_28_clk  283.8       175.1       4      182
spare03_flop_1  SDFHx1_ASAP7_75t_L   176.23  63.31   D       clk    clknet_leaf_44_clk  276.8       165.5       4      176
spare03_nand_0  NAND2x1_ASAP7_75t_L  177.34  64.94   D
spare03_nand_1  NAND2x1_ASAP7_75t_L  174.69  64.67   D
spare03_nor_0   NOR2x1_ASAP7_75t_L   175.23  64.67   D
spare03_nor_1   NOR2x1_ASAP7_75t_L   175.01  64.39   D
spare03_inv_0   INVx1_ASAP7_75t_L    175.74  64.67   D
spare03_inv_1   INVx1_ASAP7_75t_L    175.96  64.67   D
spare03_ao22_0  AO22x1_ASAP7_75t_L   176.28  64.67   D
spare03_oa21_0  OA21x2_ASAP7_75t_L   176.28  64.39   D
spare03_xor_0   XOR2x1_ASAP7_75t_L   177.12  64.67   D
spare03_buf_0   BUFx2_ASAP7_75t_L    177.04  64.94   D
spare03_hold_0  HB1xp67_ASAP7_75t_R  174.96  64.67   D
spare03_tie_0   TIELOx1_ASAP7_75t_L  175.53  64.67   D

spare04_flop_0  SDFHx1_ASAP7_75t_L   106.35  41.72   K       clk    clknet_leaf_71_clk  277.4       171.2       1      234
spare04_flop_1  SDFHx1_ASAP7_75t_L   107.86  41.45   K       clk    clknet_leaf_71_clk  277.4       171.2       1      213
spare04_nand_0  NAND2x1_ASAP7_75t_L  107.41  41.98   K
spare04_nand_1  NAND2x1_ASAP7_75t_L  107.68  41.72   K
spare04_nor_0   NOR2x1_ASAP7_75t_L   106.60  41.45   K
spare04_nor_1   NOR2x1_ASAP7_75t_L   107.35  41.72   K
spare04_inv_0   INVx1_ASAP7_75t_L    107.65  42.26   K
spare04_inv_1   INVx1_ASAP7_75t_L    106.78  41.98   K
spare04_ao22_0  AO22x1_ASAP7_75t_L   106.46  41.98   K
spare04_oa21_0  OA21x2_ASAP7_75t_L   107.06  41.98   K
spare04_xor_0   XOR2x1_ASAP7_75t_L   107.24  42.26   K
spare04_buf_0   BUFx2_ASAP7_75t_L    107.70  41.98   K
spare04_hold_0  HB1xp67_ASAP7_75t_R  106.76  42.26   K
spare04_tie_0   TIELOx1_ASAP7_75t_L  106.57  42.26   K

spare05_flop_0  SDFHx1_ASAP7_75t_L   118.02  62.51   H       clk    clknet_leaf_18_clk  279.7       170.2       1      444
spare05_flop_1  SDFHx1_ASAP7_75t_L   119.96  62.51   H       clk    clknet_leaf_22_clk  283.2       176.6       2      489
spare05_nand_0  NAND2x1_ASAP7_75t_L  120.80  62.51   H
spare05_nand_1  NAND2x1_ASAP7_75t_L  120.80  63.05   H
spare05_nor_0   NOR2x1_ASAP7_75t_L   117.94  62.77   H
spare05_nor_1   NOR2x1_ASAP7_75t_L   118.26  63.05   H
spare05_inv_0   INVx1_ASAP7_75t_L    118.18  62.77   H
spare05_inv_1   INVx1_ASAP7_75t_L    118.34  62.77   H
spare05_ao22_0  AO22x1_ASAP7_75t_L   118.67  62.77   H
spare05_oa21_0  OA21x2_ASAP7_75t_L   118.83  63.05   H
spare05_xor_0   XOR2x1_ASAP7_75t_L   119.39  63.05   H
spare05_buf_0   BUFx2_ASAP7_75t_L    120.45  62.77   H
spare05_hold_0  HB1xp67_ASAP7_75t_R  120.53  63.05   H
spare05_tie_0   TIELOx1_ASAP7_75t_L  120.66  62.77   H

spare06_flop_0  SDFHx1_ASAP7_75t_L   108.08  6.34    none    pclk   clknet_leaf_0_pclk  138.5       79.2        6      95
spare06_flop_1  SDFHx1_ASAP7_75t_L   108.67  6.62    none    pclk   clknet_leaf_0_pclk  138.4       79.1        6      108
spare06_nand_0  NAND2x1_ASAP7_75t_L  108.92  6.34    none
spare06_nand_1  NAND2x1_ASAP7_75t_L  110.00  6.34    none
spare06_nor_0   NOR2x1_ASAP7_75t_L   109.30  6.34    none
spare06_nor_1   NOR2x1_ASAP7_75t_L   109.19  6.08    none
spare06_inv_0   INVx1_ASAP7_75t_L    109.11  5.80    none
spare06_inv_1   INVx1_ASAP7_75t_L    109.54  6.34    none
spare06_ao22_0  AO22x1_ASAP7_75t_L   108.41  5.80    none
spare06_oa21_0  OA21x2_ASAP7_75t_L   108.84  5.80    none
spare06_xor_0   XOR2x1_ASAP7_75t_L   109.67  6.08    none
spare06_buf_0   BUFx2_ASAP7_75t_L    110.46  6.34    none
spare06_hold_0  HB1xp67_ASAP7_75t_R  110.54  6.08    none
spare06_tie_0   TIELOx1_ASAP7_75t_L  110.24  6.34    none

spare07_flop_0  SDFHx1_ASAP7_75t_L   128.93  16.61   none    pclk   clknet_leaf_6_pclk  138.6       80.0        7      371
spare07_flop_1  SDFHx1_ASAP7_75t_L   130.17  15.79   none    pclk   clknet_leaf_6_pclk  138.7       80.1        7      356
spare07_nand_0  NAND2x1_ASAP7_75t_L  131.00  15.79   none
spare07_nand_1  NAND2x1_ASAP7_75t_L  131.33  15.79   none
spare07_nor_0   NOR2x1_ASAP7_75t_L   129.22  16.88   none
spare07_nor_1   NOR2x1_ASAP7_75t_L   129.92  16.61   none
spare07_inv_0   INVx1_ASAP7_75t_L    130.71  16.61   none
spare07_inv_1   INVx1_ASAP7_75t_L    130.49  16.88   none
spare07_ao22_0  AO22x1_ASAP7_75t_L   130.17  16.88   none
spare07_oa21_0  OA21x2_ASAP7_75t_L   130.38  16.61   none
spare07_xor_0   XOR2x1_ASAP7_75t_L   131.00  16.88   none
spare07_buf_0   BUFx2_ASAP7_75t_L    131.41  16.34   none
spare07_hold_0  HB1xp67_ASAP7_75t_R  130.95  16.61   none
spare07_tie_0   TIELOx1_ASAP7_75t_L  131.09  16.34   none

spare08_flop_0  SDFHx1_ASAP7_75t_L   107.16  14.71   none    clk    clknet_leaf_31_clk  277.9       171.0       1      20
spare08_flop_1  SDFHx1_ASAP7_75t_L   108.51  14.71   none    clk    clknet_leaf_31_clk  277.8       170.9       1      19
spare08_nand_0  NAND2x1_ASAP7_75t_L  108.43  14.98   none
spare08_nand_1  NAND2x1_ASAP7_75t_L  108.11  14.98   none
spare08_nor_0   NOR2x1_ASAP7_75t_L   106.33  14.71   none
spare08_nor_1   NOR2x1_ASAP7_75t_L   107.62  15.26   none
spare08_inv_0   INVx1_ASAP7_75t_L    107.38  15.26   none
spare08_inv_1   INVx1_ASAP7_75t_L    107.11  15.26   none
spare08_ao22_0  AO22x1_ASAP7_75t_L   106.73  15.26   none
spare08_oa21_0  OA21x2_ASAP7_75t_L   108.94  14.98   none
spare08_xor_0   XOR2x1_ASAP7_75t_L   107.62  14.98   none
spare08_buf_0   BUFx2_ASAP7_75t_L    108.46  15.26   none
spare08_hold_0  HB1xp67_ASAP7_75t_R  107.89  15.26   none
spare08_tie_0   TIELOx1_ASAP7_75t_L  108.67  14.98   none

spare09_flop_0  SDFHx1_ASAP7_75t_L   121.58  10.66   none    clk    clknet_leaf_32_clk  277.2       170.5       7      133
spare09_flop_1  SDFHx1_ASAP7_75t_L   123.31  10.66   none    clk    clknet_leaf_32_clk  277.2       170.5       7      134
spare09_nand_0  NAND2x1_ASAP7_75t_L  122.42  10.94   none
spare09_nand_1  NAND2x1_ASAP7_75t_L  122.96  11.21   none
spare09_nor_0   NOR2x1_ASAP7_75t_L   121.01  11.47   none
spare09_nor_1   NOR2x1_ASAP7_75t_L   120.96  11.21   none
spare09_inv_0   INVx1_ASAP7_75t_L    121.26  11.47   none
spare09_inv_1   INVx1_ASAP7_75t_L    121.42  11.47   none
spare09_ao22_0  AO22x1_ASAP7_75t_L   121.36  11.21   none
spare09_oa21_0  OA21x2_ASAP7_75t_L   121.85  11.21   none
spare09_xor_0   XOR2x1_ASAP7_75t_L   121.93  10.94   none
spare09_buf_0   BUFx2_ASAP7_75t_L    123.09  10.94   none
spare09_hold_0  HB1xp67_ASAP7_75t_R  122.69  10.94   none
spare09_tie_0   TIELOx1_ASAP7_75t_L  123.09  11.47   none

spare10_flop_0  SDFHx1_ASAP7_75t_L   136.81  13.10   none    clk    clknet_leaf_34_clk  278.7       171.6       7      221
spare10_flop_1  SDFHx1_ASAP7_75t_L   138.16  13.10   none    clk    clknet_leaf_34_clk  278.9       171.8       7      206
spare10_nand_0  NAND2x1_ASAP7_75t_L  138.78  13.63   none
spare10_nand_1  NAND2x1_ASAP7_75t_L  139.10  13.63   none
spare10_nor_0   NOR2x1_ASAP7_75t_L   137.00  13.63   none
spare10_nor_1   NOR2x1_ASAP7_75t_L   137.21  13.37   none
spare10_inv_0   INVx1_ASAP7_75t_L    136.49  13.37   none
spare10_inv_1   INVx1_ASAP7_75t_L    136.54  13.63   none
spare10_ao22_0  AO22x1_ASAP7_75t_L   136.81  13.37   none
spare10_oa21_0  OA21x2_ASAP7_75t_L   137.13  12.82   none
spare10_xor_0   XOR2x1_ASAP7_75t_L   136.78  12.55   none
spare10_buf_0   BUFx2_ASAP7_75t_L    139.62  13.10   none
spare10_hold_0  HB1xp67_ASAP7_75t_R  139.16  12.82   none
spare10_tie_0   TIELOx1_ASAP7_75t_L  139.35  13.63   none

spare11_flop_0  SDFHx1_ASAP7_75t_L   97.12   30.38   none    clk    clknet_leaf_71_clk  277.0       170.8       0      99
spare11_flop_1  SDFHx1_ASAP7_75t_L   97.12   30.64   none    clk    clknet_leaf_71_clk  277.0       170.8       0      102
spare11_nand_0  NAND2x1_ASAP7_75t_L  97.96   30.38   none
spare11_nand_1  NAND2x1_ASAP7_75t_L  97.52   30.11   none
spare11_nor_0   NOR2x1_ASAP7_75t_L   98.28   30.38   none
spare11_nor_1   NOR2x1_ASAP7_75t_L   98.60   30.38   none
spare11_inv_0   INVx1_ASAP7_75t_L    98.95   30.11   none
spare11_inv_1   INVx1_ASAP7_75t_L    99.22   30.11   none
spare11_ao22_0  AO22x1_ASAP7_75t_L   98.63   30.11   none
spare11_oa21_0  OA21x2_ASAP7_75t_L   99.17   30.38   none
spare11_xor_0   XOR2x1_ASAP7_75t_L   98.44   30.64   none
spare11_buf_0   BUFx2_ASAP7_75t_L    97.88   30.11   none
spare11_hold_0  HB1xp67_ASAP7_75t_R  98.87   30.38   none
spare11_tie_0   TIELOx1_ASAP7_75t_L  98.09   30.11   none

spare12_flop_0  SDFHx1_ASAP7_75t_L   105.27  25.79   none    clk    clknet_leaf_70_clk  279.3       172.3       1      59
spare12_flop_1  SDFHx1_ASAP7_75t_L   105.92  25.52   none    clk    clknet_leaf_70_clk  279.3       172.3       1      65
spare12_nand_0  NAND2x1_ASAP7_75t_L  104.92  24.70   none
spare12_nand_1  NAND2x1_ASAP7_75t_L  105.25  24.70   none
spare12_nor_0   NOR2x1_ASAP7_75t_L   105.57  24.98   none
spare12_nor_1   NOR2x1_ASAP7_75t_L   104.33  24.98   none
spare12_inv_0   INVx1_ASAP7_75t_L    104.57  24.98   none
spare12_inv_1   INVx1_ASAP7_75t_L    104.73  24.98   none
spare12_ao22_0  AO22x1_ASAP7_75t_L   104.46  24.70   none
spare12_oa21_0  OA21x2_ASAP7_75t_L   105.06  24.98   none
spare12_xor_0   XOR2x1_ASAP7_75t_L   106.06  24.98   none
spare12_buf_0   BUFx2_ASAP7_75t_L    106.03  24.70   none
spare12_hold_0  HB1xp67_ASAP7_75t_R  105.79  24.70   none
spare12_tie_0   TIELOx1_ASAP7_75t_L  105.49  24.70   none

spare13_flop_0  SDFHx1_ASAP7_75t_L   117.96  10.66   none    clk    clknet_leaf_30_clk  279.1       171.5       1      5
spare13_flop_1  SDFHx1_ASAP7_75t_L   120.93  10.94   none    clk    clknet_leaf_30_clk  279.1       171.5       7      132
spare13_nand_0  NAND2x1_ASAP7_75t_L  120.69  9.86    none
spare13_nand_1  NAND2x1_ASAP7_75t_L  119.93  9.86    none
spare13_nor_0   NOR2x1_ASAP7_75t_L   118.64  10.39   none
spare13_nor_1   NOR2x1_ASAP7_75t_L   118.15  10.39   none
spare13_inv_0   INVx1_ASAP7_75t_L    118.39  10.39   none
spare13_inv_1   INVx1_ASAP7_75t_L    118.61  10.12   none
spare13_ao22_0  AO22x1_ASAP7_75t_L   119.53  9.86    none
spare13_oa21_0  OA21x2_ASAP7_75t_L   119.10  9.86    none
spare13_xor_0   XOR2x1_ASAP7_75t_L   120.20  10.12   none
spare13_buf_0   BUFx2_ASAP7_75t_L    120.39  9.86    none
spare13_hold_0  HB1xp67_ASAP7_75t_R  120.64  10.12   none
spare13_tie_0   TIELOx1_ASAP7_75t_L  120.18  9.86    none

spare14_flop_0  SDFHx1_ASAP7_75t_L   118.12  23.62   none    clk    clknet_leaf_35_clk  278.7       172.3       7      264
spare14_flop_1  SDFHx1_ASAP7_75t_L   119.47  23.62   none    clk    clknet_leaf_35_clk  278.7       172.3       7      265
spare14_nand_0  NAND2x1_ASAP7_75t_L  119.99  23.89   none
spare14_nand_1  NAND2x1_ASAP7_75t_L  120.20  24.43   none
spare14_nor_0   NOR2x1_ASAP7_75t_L   117.94  24.70   none
spare14_nor_1   NOR2x1_ASAP7_75t_L   117.83  24.43   none
spare14_inv_0   INVx1_ASAP7_75t_L    118.07  24.43   none
spare14_inv_1   INVx1_ASAP7_75t_L    117.69  24.70   none
spare14_ao22_0  AO22x1_ASAP7_75t_L   118.39  24.70   none
spare14_oa21_0  OA21x2_ASAP7_75t_L   118.39  24.43   none
spare14_xor_0   XOR2x1_ASAP7_75t_L   118.96  24.70   none
spare14_buf_0   BUFx2_ASAP7_75t_L    120.28  23.89   none
spare14_hold_0  HB1xp67_ASAP7_75t_R  120.04  24.16   none
spare14_tie_0   TIELOx1_ASAP7_75t_L  120.23  24.16   none

spare15_flop_0  SDFHx1_ASAP7_75t_L   118.34  36.85   none    clk    clknet_leaf_36_clk  275.4       170.7       1      99
spare15_flop_1  SDFHx1_ASAP7_75t_L   119.69  36.85   none    clk    clknet_leaf_36_clk  275.4       170.8       2      169
spare15_nand_0  NAND2x1_ASAP7_75t_L  119.34  39.83   none
spare15_nand_1  NAND2x1_ASAP7_75t_L  119.66  39.83   none
spare15_nor_0   NOR2x1_ASAP7_75t_L   118.64  38.48   none
spare15_nor_1   NOR2x1_ASAP7_75t_L   118.21  39.28   none
spare15_inv_0   INVx1_ASAP7_75t_L    118.45  39.28   none
spare15_inv_1   INVx1_ASAP7_75t_L    118.12  39.83   none
spare15_ao22_0  AO22x1_ASAP7_75t_L   118.45  39.83   none
spare15_oa21_0  OA21x2_ASAP7_75t_L   119.91  39.55   none
spare15_xor_0   XOR2x1_ASAP7_75t_L   119.18  39.28   none
spare15_buf_0   BUFx2_ASAP7_75t_L    118.83  39.83   none
spare15_hold_0  HB1xp67_ASAP7_75t_R  119.07  39.83   none
spare15_tie_0   TIELOx1_ASAP7_75t_L  119.96  39.83   none

spare16_flop_0  SDFHx1_ASAP7_75t_L   95.82   56.30   none    clk    clknet_leaf_18_clk  280.6       171.1       0      309
spare16_flop_1  SDFHx1_ASAP7_75t_L   97.01   54.95   none    clk    clknet_leaf_18_clk  280.6       171.1       0      301
spare16_nand_0  NAND2x1_ASAP7_75t_L  96.88   55.22   none
spare16_nand_1  NAND2x1_ASAP7_75t_L  96.55   55.22   none
spare16_nor_0   NOR2x1_ASAP7_75t_L   96.23   55.22   none
spare16_nor_1   NOR2x1_ASAP7_75t_L   95.90   55.22   none
spare16_inv_0   INVx1_ASAP7_75t_L    95.66   55.22   none
spare16_inv_1   INVx1_ASAP7_75t_L    95.55   55.48   none
spare16_ao22_0  AO22x1_ASAP7_75t_L   95.28   55.22   none
spare16_oa21_0  OA21x2_ASAP7_75t_L   97.23   55.22   none
spare16_xor_0   XOR2x1_ASAP7_75t_L   97.36   55.48   none
spare16_buf_0   BUFx2_ASAP7_75t_L    97.82   55.48   none
spare16_hold_0  HB1xp67_ASAP7_75t_R  97.79   54.95   none
spare16_tie_0   TIELOx1_ASAP7_75t_L  97.50   55.22   none

spare17_flop_0  SDFHx1_ASAP7_75t_L   109.16  54.95   none    clk    clknet_leaf_22_clk  282.8       176.1       1      486
spare17_flop_1  SDFHx1_ASAP7_75t_L   111.16  55.76   none    clk    clknet_leaf_22_clk  282.7       176.1       1      463
spare17_nand_0  NAND2x1_ASAP7_75t_L  110.92  55.22   none
spare17_nand_1  NAND2x1_ASAP7_75t_L  110.32  54.95   none
spare17_nor_0   NOR2x1_ASAP7_75t_L   110.00  54.95   none
spare17_nor_1   NOR2x1_ASAP7_75t_L   109.51  54.67   none
spare17_inv_0   INVx1_ASAP7_75t_L    109.75  54.67   none
spare17_inv_1   INVx1_ASAP7_75t_L    110.03  54.67   none
spare17_ao22_0  AO22x1_ASAP7_75t_L   109.59  55.22   none
spare17_oa21_0  OA21x2_ASAP7_75t_L   110.03  55.22   none
spare17_xor_0   XOR2x1_ASAP7_75t_L   110.16  55.76   none
spare17_buf_0   BUFx2_ASAP7_75t_L    111.05  55.48   none
spare17_hold_0  HB1xp67_ASAP7_75t_R  110.81  55.48   none
spare17_tie_0   TIELOx1_ASAP7_75t_L  110.30  55.22   none

spare18_flop_0  SDFHx1_ASAP7_75t_L   121.31  57.91   none    clk    clknet_leaf_22_clk  283.1       176.4       2      481
spare18_flop_1  SDFHx1_ASAP7_75t_L   121.64  55.48   none    clk    clknet_leaf_22_clk  283.0       176.3       2      474
spare18_nand_0  NAND2x1_ASAP7_75t_L  121.45  54.67   none
spare18_nand_1  NAND2x1_ASAP7_75t_L  121.82  54.41   none
spare18_nor_0   NOR2x1_ASAP7_75t_L   121.28  55.76   none
spare18_nor_1   NOR2x1_ASAP7_75t_L   121.12  54.67   none
spare18_inv_0   INVx1_ASAP7_75t_L    121.69  54.67   none
spare18_inv_1   INVx1_ASAP7_75t_L    121.85  54.67   none
spare18_ao22_0  AO22x1_ASAP7_75t_L   120.88  55.76   none
spare18_oa21_0  OA21x2_ASAP7_75t_L   121.47  54.41   none
spare18_xor_0   XOR2x1_ASAP7_75t_L   121.99  54.95   none
spare18_buf_0   BUFx2_ASAP7_75t_L    120.83  55.48   none
spare18_hold_0  HB1xp67_ASAP7_75t_R  121.23  54.95   none
spare18_tie_0   TIELOx1_ASAP7_75t_L  121.42  54.95   none

spare19_flop_0  SDFHx1_ASAP7_75t_L   88.37   73.03   none    clk    clknet_leaf_19_clk  278.8       169.1       0      461
spare19_flop_1  SDFHx1_ASAP7_75t_L   89.61   71.69   none    clk    clknet_leaf_18_clk  281.3       171.8       0      485
spare19_nand_0  NAND2x1_ASAP7_75t_L  89.75   71.42   none
spare19_nand_1  NAND2x1_ASAP7_75t_L  89.75   72.22   none
spare19_nor_0   NOR2x1_ASAP7_75t_L   87.97   73.31   none
spare19_nor_1   NOR2x1_ASAP7_75t_L   89.21   73.03   none
spare19_inv_0   INVx1_ASAP7_75t_L    89.13   72.77   none
spare19_inv_1   INVx1_ASAP7_75t_L    89.99   72.22   none
spare19_ao22_0  AO22x1_ASAP7_75t_L   88.80   72.77   none
spare19_oa21_0  OA21x2_ASAP7_75t_L   90.05   72.50   none
spare19_xor_0   XOR2x1_ASAP7_75t_L   90.02   71.95   none
spare19_buf_0   BUFx2_ASAP7_75t_L    89.56   72.50   none
spare19_hold_0  HB1xp67_ASAP7_75t_R  89.69   72.77   none
spare19_tie_0   TIELOx1_ASAP7_75t_L  89.78   72.50   none

spare20_flop_0  SDFHx1_ASAP7_75t_L   113.05  68.44   none    clk    clknet_leaf_18_clk  280.1       170.6       1      657
spare20_flop_1  SDFHx1_ASAP7_75t_L   114.83  69.25   none    clk    clknet_leaf_18_clk  280.3       170.9       1      663
spare20_nand_0  NAND2x1_ASAP7_75t_L  115.72  68.98   none
spare20_nand_1  NAND2x1_ASAP7_75t_L  116.05  68.98   none
spare20_nor_0   NOR2x1_ASAP7_75t_L   113.18  68.17   none
spare20_nor_1   NOR2x1_ASAP7_75t_L   113.51  68.72   none
spare20_inv_0   INVx1_ASAP7_75t_L    113.27  68.98   none
spare20_inv_1   INVx1_ASAP7_75t_L    113.43  69.25   none
spare20_ao22_0  AO22x1_ASAP7_75t_L   113.81  69.25   none
spare20_oa21_0  OA21x2_ASAP7_75t_L   114.72  68.98   none
spare20_xor_0   XOR2x1_ASAP7_75t_L   115.24  68.98   none
spare20_buf_0   BUFx2_ASAP7_75t_L    115.64  69.25   none
spare20_hold_0  HB1xp67_ASAP7_75t_R  115.88  68.44   none
spare20_tie_0   TIELOx1_ASAP7_75t_L  115.86  69.25   none

spare21_flop_0  SDFHx1_ASAP7_75t_L   126.82  90.58   none    clk    clknet_leaf_20_clk  284.1       173.2       2      623
spare21_flop_1  SDFHx1_ASAP7_75t_L   127.52  91.94   none    clk    clknet_leaf_20_clk  284.1       173.2       2      632
spare21_nand_0  NAND2x1_ASAP7_75t_L  127.76  91.39   none
spare21_nand_1  NAND2x1_ASAP7_75t_L  127.33  91.12   none
spare21_nor_0   NOR2x1_ASAP7_75t_L   126.90  91.12   none
spare21_nor_1   NOR2x1_ASAP7_75t_L   126.63  91.67   none
spare21_inv_0   INVx1_ASAP7_75t_L    126.66  91.12   none
spare21_inv_1   INVx1_ASAP7_75t_L    126.87  91.67   none
spare21_ao22_0  AO22x1_ASAP7_75t_L   126.60  91.94   none
spare21_oa21_0  OA21x2_ASAP7_75t_L   126.98  92.20   none
spare21_xor_0   XOR2x1_ASAP7_75t_L   127.82  91.12   none
spare21_buf_0   BUFx2_ASAP7_75t_L    127.84  90.86   none
spare21_hold_0  HB1xp67_ASAP7_75t_R  127.22  90.86   none
spare21_tie_0   TIELOx1_ASAP7_75t_L  127.03  90.86   none

spare22_flop_0  SDFHx1_ASAP7_75t_L   135.35  13.10   none    clk    clknet_leaf_34_clk  278.6       171.5       7      240
spare22_flop_1  SDFHx1_ASAP7_75t_L   136.27  12.82   none    clk    clknet_leaf_34_clk  278.6       171.5       7      222
spare22_nand_0  NAND2x1_ASAP7_75t_L  136.78  11.74   none
spare22_nand_1  NAND2x1_ASAP7_75t_L  135.92  11.47   none
spare22_nor_0   NOR2x1_ASAP7_75t_L   135.70  12.55   none
spare22_nor_1   NOR2x1_ASAP7_75t_L   135.38  12.55   none
spare22_inv_0   INVx1_ASAP7_75t_L    136.27  12.55   none
spare22_inv_1   INVx1_ASAP7_75t_L    136.11  12.55   none
spare22_ao22_0  AO22x1_ASAP7_75t_L   136.59  12.29   none
spare22_oa21_0  OA21x2_ASAP7_75t_L   135.57  11.47   none
spare22_xor_0   XOR2x1_ASAP7_75t_L   136.03  12.29   none
spare22_buf_0   BUFx2_ASAP7_75t_L    136.32  11.74   none
spare22_hold_0  HB1xp67_ASAP7_75t_R  136.73  11.47   none
spare22_tie_0   TIELOx1_ASAP7_75t_L  136.54  11.74   none

spare23_flop_0  SDFHx1_ASAP7_75t_L   136.81  33.62   none    clk    clknet_leaf_39_clk  277.0       171.3       7      291
spare23_flop_1  SDFHx1_ASAP7_75t_L   138.54  33.62   none    clk    clknet_leaf_39_clk  277.1       171.5       7      290
spare23_nand_0  NAND2x1_ASAP7_75t_L  139.64  33.88   none
spare23_nand_1  NAND2x1_ASAP7_75t_L  139.59  33.62   none
spare23_nor_0   NOR2x1_ASAP7_75t_L   135.97  33.62   none
spare23_nor_1   NOR2x1_ASAP7_75t_L   137.65  33.62   none
spare23_inv_0   INVx1_ASAP7_75t_L    137.40  33.88   none
spare23_inv_1   INVx1_ASAP7_75t_L    137.13  34.16   none
spare23_ao22_0  AO22x1_ASAP7_75t_L   137.46  34.16   none
spare23_oa21_0  OA21x2_ASAP7_75t_L   138.81  33.88   none
spare23_xor_0   XOR2x1_ASAP7_75t_L   138.29  33.88   none
spare23_buf_0   BUFx2_ASAP7_75t_L    139.13  33.88   none
spare23_hold_0  HB1xp67_ASAP7_75t_R  139.37  33.88   none
spare23_tie_0   TIELOx1_ASAP7_75t_L  139.35  33.62   none

spare24_flop_0  SDFHx1_ASAP7_75t_L   139.13  48.73   none    clk    clknet_leaf_25_clk  280.0       174.7       3      275
spare24_flop_1  SDFHx1_ASAP7_75t_L   140.00  47.92   none    clk    clknet_leaf_26_clk  281.5       173.5       3      295
spare24_nand_0  NAND2x1_ASAP7_75t_L  141.59  48.73   none
spare24_nand_1  NAND2x1_ASAP7_75t_L  140.83  48.47   none
spare24_nor_0   NOR2x1_ASAP7_75t_L   139.43  48.47   none
spare24_nor_1   NOR2x1_ASAP7_75t_L   139.91  48.47   none
spare24_inv_0   INVx1_ASAP7_75t_L    139.67  48.47   none
spare24_inv_1   INVx1_ASAP7_75t_L    139.40  48.20   none
spare24_ao22_0  AO22x1_ASAP7_75t_L   139.72  48.20   none
spare24_oa21_0  OA21x2_ASAP7_75t_L   141.56  48.20   none
spare24_xor_0   XOR2x1_ASAP7_75t_L   140.99  47.92   none
spare24_buf_0   BUFx2_ASAP7_75t_L    141.67  47.92   none
spare24_hold_0  HB1xp67_ASAP7_75t_R  141.43  47.92   none
spare24_tie_0   TIELOx1_ASAP7_75t_L  141.78  48.47   none

spare25_flop_0  SDFHx1_ASAP7_75t_L   136.92  58.45   none    clk    clknet_leaf_25_clk  279.3       174.0       3      554
spare25_flop_1  SDFHx1_ASAP7_75t_L   139.51  58.45   none    clk    clknet_leaf_25_clk  279.5       174.2       3      547
spare25_nand_0  NAND2x1_ASAP7_75t_L  139.48  57.91   none
spare25_nand_1  NAND2x1_ASAP7_75t_L  139.16  57.91   none
spare25_nor_0   NOR2x1_ASAP7_75t_L   137.81  59.53   none
spare25_nor_1   NOR2x1_ASAP7_75t_L   138.13  59.27   none
spare25_inv_0   INVx1_ASAP7_75t_L    138.21  58.99   none
spare25_inv_1   INVx1_ASAP7_75t_L    138.05  58.99   none
spare25_ao22_0  AO22x1_ASAP7_75t_L   138.21  59.53   none
spare25_oa21_0  OA21x2_ASAP7_75t_L   139.19  58.19   none
spare25_xor_0   XOR2x1_ASAP7_75t_L   138.29  58.73   none
spare25_buf_0   BUFx2_ASAP7_75t_L    138.70  58.45   none
spare25_hold_0  HB1xp67_ASAP7_75t_R  138.29  58.19   none
spare25_tie_0   TIELOx1_ASAP7_75t_L  138.10  58.19   none

spare26_flop_0  SDFHx1_ASAP7_75t_L   143.72  68.17   none    clk    clknet_leaf_25_clk  280.7       175.4       3      638
spare26_flop_1  SDFHx1_ASAP7_75t_L   145.29  67.91   none    clk    clknet_leaf_25_clk  280.7       175.4       3      660
spare26_nand_0  NAND2x1_ASAP7_75t_L  146.12  67.91   none
spare26_nand_1  NAND2x1_ASAP7_75t_L  146.45  67.91   none
spare26_nor_0   NOR2x1_ASAP7_75t_L   143.53  68.44   none
spare26_nor_1   NOR2x1_ASAP7_75t_L   143.86  68.44   none
spare26_inv_0   INVx1_ASAP7_75t_L    143.83  68.72   none
spare26_inv_1   INVx1_ASAP7_75t_L    143.99  68.72   none
spare26_ao22_0  AO22x1_ASAP7_75t_L   144.42  68.44   none
spare26_oa21_0  OA21x2_ASAP7_75t_L   144.59  68.17   none
spare26_xor_0   XOR2x1_ASAP7_75t_L   145.04  68.44   none
spare26_buf_0   BUFx2_ASAP7_75t_L    144.96  68.98   none
spare26_hold_0  HB1xp67_ASAP7_75t_R  145.04  68.17   none
spare26_tie_0   TIELOx1_ASAP7_75t_L  144.85  68.17   none

spare27_flop_0  SDFHx1_ASAP7_75t_L   165.75  54.67   none    clk    clknet_leaf_27_clk  284.1       174.7       4      247
spare27_flop_1  SDFHx1_ASAP7_75t_L   167.26  55.22   none    clk    clknet_leaf_27_clk  284.0       174.6       4      239
spare27_nand_0  NAND2x1_ASAP7_75t_L  168.86  54.67   none
spare27_nand_1  NAND2x1_ASAP7_75t_L  168.59  54.41   none
spare27_nor_0   NOR2x1_ASAP7_75t_L   165.51  55.22   none
spare27_nor_1   NOR2x1_ASAP7_75t_L   166.16  55.22   none
spare27_inv_0   INVx1_ASAP7_75t_L    166.13  54.95   none
spare27_inv_1   INVx1_ASAP7_75t_L    165.97  54.95   none
spare27_ao22_0  AO22x1_ASAP7_75t_L   165.65  54.95   none
spare27_oa21_0  OA21x2_ASAP7_75t_L   167.43  54.95   none
spare27_xor_0   XOR2x1_ASAP7_75t_L   167.35  54.41   none
spare27_buf_0   BUFx2_ASAP7_75t_L    168.78  54.95   none
spare27_hold_0  HB1xp67_ASAP7_75t_R  168.59  54.67   none
spare27_tie_0   TIELOx1_ASAP7_75t_L  168.83  54.41   none

spare28_flop_0  SDFHx1_ASAP7_75t_L   166.46  63.59   none    clk    clknet_leaf_27_clk  284.3       174.9       4      240
spare28_flop_1  SDFHx1_ASAP7_75t_L   167.81  63.59   none    clk    clknet_leaf_27_clk  284.3       174.9       4      238
spare28_nand_0  NAND2x1_ASAP7_75t_L  168.26  63.05   none
spare28_nand_1  NAND2x1_ASAP7_75t_L  169.02  63.05   none
spare28_nor_0   NOR2x1_ASAP7_75t_L   166.16  63.05   none
spare28_nor_1   NOR2x1_ASAP7_75t_L   166.27  63.85   none
spare28_inv_0   INVx1_ASAP7_75t_L    166.51  63.85   none
spare28_inv_1   INVx1_ASAP7_75t_L    166.67  63.85   none
spare28_ao22_0  AO22x1_ASAP7_75t_L   167.00  63.85   none
spare28_oa21_0  OA21x2_ASAP7_75t_L   167.70  63.85   none
spare28_xor_0   XOR2x1_ASAP7_75t_L   167.99  64.12   none
spare28_buf_0   BUFx2_ASAP7_75t_L    168.02  63.85   none
spare28_hold_0  HB1xp67_ASAP7_75t_R  169.02  64.12   none
spare28_tie_0   TIELOx1_ASAP7_75t_L  168.94  63.31   none

spare29_flop_0  SDFHx1_ASAP7_75t_L   168.18  78.17   none    clk    clknet_leaf_43_clk  272.5       163.8       4      538
spare29_flop_1  SDFHx1_ASAP7_75t_L   169.05  77.36   none    clk    clknet_leaf_43_clk  272.5       163.8       4      530
spare29_nand_0  NAND2x1_ASAP7_75t_L  170.05  77.08   none
spare29_nand_1  NAND2x1_ASAP7_75t_L  170.37  77.08   none
spare29_nor_0   NOR2x1_ASAP7_75t_L   167.29  77.62   none
spare29_nor_1   NOR2x1_ASAP7_75t_L   167.29  78.17   none
spare29_inv_0   INVx1_ASAP7_75t_L    167.37  77.08   none
spare29_inv_1   INVx1_ASAP7_75t_L    167.59  77.08   none
spare29_ao22_0  AO22x1_ASAP7_75t_L   169.64  77.08   none
spare29_oa21_0  OA21x2_ASAP7_75t_L   169.21  77.08   none
spare29_xor_0   XOR2x1_ASAP7_75t_L   167.35  77.36   none
spare29_buf_0   BUFx2_ASAP7_75t_L    167.81  77.36   none
spare29_hold_0  HB1xp67_ASAP7_75t_R  170.59  77.62   none
spare29_tie_0   TIELOx1_ASAP7_75t_L  170.40  77.62   none

spare30_flop_0  SDFHx1_ASAP7_75t_L   185.57  63.85   none    clk    clknet_leaf_44_clk  276.9       165.6       5      260
spare30_flop_1  SDFHx1_ASAP7_75t_L   186.06  63.59   none    clk    clknet_leaf_44_clk  276.9       165.6       5      241
spare30_nand_0  NAND2x1_ASAP7_75t_L  186.89  64.12   none
spare30_nand_1  NAND2x1_ASAP7_75t_L  186.46  64.39   none
spare30_nor_0   NOR2x1_ASAP7_75t_L   185.27  64.39   none
spare30_nor_1   NOR2x1_ASAP7_75t_L   184.95  64.39   none
spare30_inv_0   INVx1_ASAP7_75t_L    185.52  64.94   none
spare30_inv_1   INVx1_ASAP7_75t_L    185.35  64.94   none
spare30_ao22_0  AO22x1_ASAP7_75t_L   185.52  64.67   none
spare30_oa21_0  OA21x2_ASAP7_75t_L   186.00  64.39   none
spare30_xor_0   XOR2x1_ASAP7_75t_L   186.08  64.67   none
spare30_buf_0   BUFx2_ASAP7_75t_L    187.08  63.85   none
spare30_hold_0  HB1xp67_ASAP7_75t_R  186.89  63.59   none
spare30_tie_0   TIELOx1_ASAP7_75t_L  186.71  64.39   none

spare31_flop_0  SDFHx1_ASAP7_75t_L   197.45  60.34   none    clk    clknet_leaf_44_clk  277.5       166.3       5      166
spare31_flop_1  SDFHx1_ASAP7_75t_L   199.23  60.08   none    clk    clknet_leaf_44_clk  277.5       166.3       5      164
spare31_nand_0  NAND2x1_ASAP7_75t_L  198.99  60.62   none
spare31_nand_1  NAND2x1_ASAP7_75t_L  199.31  61.42   none
spare31_nor_0   NOR2x1_ASAP7_75t_L   197.69  60.08   none
spare31_nor_1   NOR2x1_ASAP7_75t_L   197.59  60.62   none
spare31_inv_0   INVx1_ASAP7_75t_L    197.50  60.88   none
spare31_inv_1   INVx1_ASAP7_75t_L    197.67  60.88   none
spare31_ao22_0  AO22x1_ASAP7_75t_L   197.99  60.88   none
spare31_oa21_0  OA21x2_ASAP7_75t_L   198.31  61.42   none
spare31_xor_0   XOR2x1_ASAP7_75t_L   198.77  61.16   none
spare31_buf_0   BUFx2_ASAP7_75t_L    199.02  60.34   none
spare31_hold_0  HB1xp67_ASAP7_75t_R  199.48  60.62   none
spare31_tie_0   TIELOx1_ASAP7_75t_L  199.23  60.62   none

spare32_flop_0  SDFHx1_ASAP7_75t_L   204.85  69.53   none    clk    clknet_leaf_46_clk  275.7       165.3       5      403
spare32_flop_1  SDFHx1_ASAP7_75t_L   206.20  69.53   none    clk    clknet_leaf_46_clk  275.7       165.3       5      421
spare32_nand_0  NAND2x1_ASAP7_75t_L  207.36  70.06   none
spare32_nand_1  NAND2x1_ASAP7_75t_L  207.36  70.61   none
spare32_nor_0   NOR2x1_ASAP7_75t_L   204.71  70.61   none
spare32_nor_1   NOR2x1_ASAP7_75t_L   205.15  70.61   none
spare32_inv_0   INVx1_ASAP7_75t_L    205.55  70.61   none
spare32_inv_1   INVx1_ASAP7_75t_L    205.71  70.61   none
spare32_ao22_0  AO22x1_ASAP7_75t_L   206.04  70.61   none
spare32_oa21_0  OA21x2_ASAP7_75t_L   206.31  71.14   none
spare32_xor_0   XOR2x1_ASAP7_75t_L   206.60  70.88   none
spare32_buf_0   BUFx2_ASAP7_75t_L    207.12  70.88   none
spare32_hold_0  HB1xp67_ASAP7_75t_R  207.09  70.06   none
spare32_tie_0   TIELOx1_ASAP7_75t_L  207.12  70.61   none

spare33_flop_0  SDFHx1_ASAP7_75t_L   126.82  142.16  none    clk    clknet_leaf_54_clk  267.2       167.1       2      674
spare33_flop_1  SDFHx1_ASAP7_75t_L   127.74  140.81  none    clk    clknet_leaf_54_clk  267.3       167.2       2      672
spare33_nand_0  NAND2x1_ASAP7_75t_L  127.87  141.62  none
spare33_nand_1  NAND2x1_ASAP7_75t_L  127.71  142.16  none
spare33_nor_0   NOR2x1_ASAP7_75t_L   127.12  141.62  none
spare33_nor_1   NOR2x1_ASAP7_75t_L   127.06  141.88  none
spare33_inv_0   INVx1_ASAP7_75t_L    127.31  141.88  none
spare33_inv_1   INVx1_ASAP7_75t_L    127.36  141.62  none
spare33_ao22_0  AO22x1_ASAP7_75t_L   127.31  141.07  none
spare33_oa21_0  OA21x2_ASAP7_75t_L   127.79  141.07  none
spare33_xor_0   XOR2x1_ASAP7_75t_L   127.60  141.34  none
spare33_buf_0   BUFx2_ASAP7_75t_L    127.58  141.62  none
spare33_hold_0  HB1xp67_ASAP7_75t_R  127.87  142.43  none
spare33_tie_0   TIELOx1_ASAP7_75t_L  127.68  142.43  none

spare34_flop_0  SDFHx1_ASAP7_75t_L   6.99    22.27   none    clk    clknet_leaf_66_clk  274.1       171.1       0      8
spare34_flop_1  SDFHx1_ASAP7_75t_L   7.75    22.55   none    clk    clknet_leaf_66_clk  274.1       171.1       0      9
spare34_nand_0  NAND2x1_ASAP7_75t_L  5.67    22.55   none
spare34_nand_1  NAND2x1_ASAP7_75t_L  5.08    22.27   none
spare34_nor_0   NOR2x1_ASAP7_75t_L   5.13    22.55   none
spare34_nor_1   NOR2x1_ASAP7_75t_L   4.97    22.82   none
spare34_inv_0   INVx1_ASAP7_75t_L    6.83    22.55   none
spare34_inv_1   INVx1_ASAP7_75t_L    6.67    22.55   none
spare34_ao22_0  AO22x1_ASAP7_75t_L   6.08    22.27   none
spare34_oa21_0  OA21x2_ASAP7_75t_L   6.24    22.55   none
spare34_xor_0   XOR2x1_ASAP7_75t_L   5.78    22.82   none
spare34_buf_0   BUFx2_ASAP7_75t_L    5.26    22.82   none
spare34_hold_0  HB1xp67_ASAP7_75t_R  5.40    22.55   none
spare34_tie_0   TIELOx1_ASAP7_75t_L  5.32    22.27   none

spare35_flop_0  SDFHx1_ASAP7_75t_L   168.51  156.47  none    clk    clknet_leaf_55_clk  269.0       167.4       4      674
spare35_flop_1  SDFHx1_ASAP7_75t_L   169.43  155.66  none    clk    clknet_leaf_55_clk  269.0       167.4       4      678
spare35_nand_0  NAND2x1_ASAP7_75t_L  170.21  156.74  none
spare35_nand_1  NAND2x1_ASAP7_75t_L  169.88  157.00  none
spare35_nor_0   NOR2x1_ASAP7_75t_L   170.53  156.74  none
spare35_nor_1   NOR2x1_ASAP7_75t_L   169.34  157.00  none
spare35_inv_0   INVx1_ASAP7_75t_L    168.83  156.74  none
spare35_inv_1   INVx1_ASAP7_75t_L    169.64  157.00  none
spare35_ao22_0  AO22x1_ASAP7_75t_L   170.56  157.00  none
spare35_oa21_0  OA21x2_ASAP7_75t_L   169.37  156.47  none
spare35_xor_0   XOR2x1_ASAP7_75t_L   169.88  157.54  none
spare35_buf_0   BUFx2_ASAP7_75t_L    170.18  157.00  none
spare35_hold_0  HB1xp67_ASAP7_75t_R  170.48  157.54  none
spare35_tie_0   TIELOx1_ASAP7_75t_L  170.29  157.54  none

spare36_flop_0  SDFHx1_ASAP7_75t_L   88.05   135.94  none    clk    clknet_leaf_63_clk  267.0       164.5       0      663
spare36_flop_1  SDFHx1_ASAP7_75t_L   87.61   135.68  none    clk    clknet_leaf_64_clk  266.1       167.3       0      664
spare36_nand_0  NAND2x1_ASAP7_75t_L  86.78   135.68  none
spare36_nand_1  NAND2x1_ASAP7_75t_L  88.02   135.41  none
spare36_nor_0   NOR2x1_ASAP7_75t_L   86.78   135.94  none
spare36_nor_1   NOR2x1_ASAP7_75t_L   87.10   135.94  none
spare36_inv_0   INVx1_ASAP7_75t_L    86.27   135.94  none
spare36_inv_1   INVx1_ASAP7_75t_L    86.53   135.94  none
spare36_ao22_0  AO22x1_ASAP7_75t_L   85.94   135.94  none
spare36_oa21_0  OA21x2_ASAP7_75t_L   86.10   135.41  none
spare36_xor_0   XOR2x1_ASAP7_75t_L   85.91   135.68  none
spare36_buf_0   BUFx2_ASAP7_75t_L    85.78   135.41  none
spare36_hold_0  HB1xp67_ASAP7_75t_R  86.40   135.41  none
spare36_tie_0   TIELOx1_ASAP7_75t_L  88.26   135.41  none

spare37_flop_0  SDFHx1_ASAP7_75t_L   209.98  144.04  none    clk    clknet_leaf_57_clk  268.6       163.9       5      685
spare37_flop_1  SDFHx1_ASAP7_75t_L   210.90  143.50  none    clk    clknet_leaf_58_clk  269.4       164.9       5      684
spare37_nand_0  NAND2x1_ASAP7_75t_L  211.95  143.78  none
spare37_nand_1  NAND2x1_ASAP7_75t_L  211.30  144.04  none
spare37_nor_0   NOR2x1_ASAP7_75t_L   210.49  143.78  none
spare37_nor_1   NOR2x1_ASAP7_75t_L   210.82  144.04  none
spare37_inv_0   INVx1_ASAP7_75t_L    210.84  144.31  none
spare37_inv_1   INVx1_ASAP7_75t_L    210.68  144.31  none
spare37_ao22_0  AO22x1_ASAP7_75t_L   211.17  144.31  none
spare37_oa21_0  OA21x2_ASAP7_75t_L   211.17  143.78  none
spare37_xor_0   XOR2x1_ASAP7_75t_L   212.00  144.04  none
spare37_buf_0   BUFx2_ASAP7_75t_L    212.14  143.50  none
spare37_hold_0  HB1xp67_ASAP7_75t_R  211.52  143.78  none
spare37_tie_0   TIELOx1_ASAP7_75t_L  211.06  144.04  none

spare38_flop_0  SDFHx1_ASAP7_75t_L   307.61  38.20   none    clk    clknet_leaf_51_clk  267.5       162.5       5      4
spare38_flop_1  SDFHx1_ASAP7_75t_L   308.37  38.48   none    clk    clknet_leaf_51_clk  267.5       162.5       5      3
spare38_nand_0  NAND2x1_ASAP7_75t_L  309.80  38.74   none
spare38_nand_1  NAND2x1_ASAP7_75t_L  309.80  38.48   none
spare38_nor_0   NOR2x1_ASAP7_75t_L   307.53  38.74   none
spare38_nor_1   NOR2x1_ASAP7_75t_L   307.85  38.74   none
spare38_inv_0   INVx1_ASAP7_75t_L    308.10  38.74   none
spare38_inv_1   INVx1_ASAP7_75t_L    307.61  38.48   none
spare38_ao22_0  AO22x1_ASAP7_75t_L   308.48  38.74   none
spare38_oa21_0  OA21x2_ASAP7_75t_L   309.23  38.48   none
spare38_xor_0   XOR2x1_ASAP7_75t_L   309.10  38.74   none
spare38_buf_0   BUFx2_ASAP7_75t_L    310.10  38.48   none
spare38_hold_0  HB1xp67_ASAP7_75t_R  309.53  38.74   none
spare38_tie_0   TIELOx1_ASAP7_75t_L  309.56  38.48   none

spare39_flop_0  SDFHx1_ASAP7_75t_L   167.91  106.78  none    clk    clknet_leaf_45_clk  275.1       165.7       4      669
spare39_flop_1  SDFHx1_ASAP7_75t_L   168.88  105.70  none    clk    clknet_leaf_45_clk  274.9       165.5       4      646
spare39_nand_0  NAND2x1_ASAP7_75t_L  169.07  106.78  none
spare39_nand_1  NAND2x1_ASAP7_75t_L  169.24  105.97  none
spare39_nor_0   NOR2x1_ASAP7_75t_L   168.75  106.78  none
spare39_nor_1   NOR2x1_ASAP7_75t_L   168.26  106.25  none
spare39_inv_0   INVx1_ASAP7_75t_L    168.13  106.52  none
spare39_inv_1   INVx1_ASAP7_75t_L    167.97  106.52  none
spare39_ao22_0  AO22x1_ASAP7_75t_L   167.86  106.25  none
spare39_oa21_0  OA21x2_ASAP7_75t_L   169.26  106.25  none
spare39_xor_0   XOR2x1_ASAP7_75t_L   168.75  106.25  none
spare39_buf_0   BUFx2_ASAP7_75t_L    169.16  106.52  none
spare39_hold_0  HB1xp67_ASAP7_75t_R  169.40  106.52  none
spare39_tie_0   TIELOx1_ASAP7_75t_L  169.48  105.97  none

spare40_flop_0  SDFHx1_ASAP7_75t_L   47.38   76.55   none    clk    clknet_leaf_19_clk  280.1       170.4       0      616
spare40_flop_1  SDFHx1_ASAP7_75t_L   46.58   76.81   none    clk    clknet_leaf_61_clk  270.7       170.8       0      615
spare40_nand_0  NAND2x1_ASAP7_75t_L  44.77   76.81   none
spare40_nand_1  NAND2x1_ASAP7_75t_L  45.90   76.55   none
spare40_nor_0   NOR2x1_ASAP7_75t_L   44.12   76.81   none
spare40_nor_1   NOR2x1_ASAP7_75t_L   44.28   76.55   none
spare40_inv_0   INVx1_ASAP7_75t_L    46.14   76.55   none
spare40_inv_1   INVx1_ASAP7_75t_L    44.04   76.55   none
spare40_ao22_0  AO22x1_ASAP7_75t_L   43.71   76.81   none
spare40_oa21_0  OA21x2_ASAP7_75t_L   43.77   76.55   none
spare40_xor_0   XOR2x1_ASAP7_75t_L   44.77   76.55   none
spare40_buf_0   BUFx2_ASAP7_75t_L    44.47   76.81   none
spare40_hold_0  HB1xp67_ASAP7_75t_R  45.14   76.81   none
spare40_tie_0   TIELOx1_ASAP7_75t_L  45.23   76.55   none

spare41_flop_0  SDFHx1_ASAP7_75t_L   127.36  155.38  none    clk    clknet_leaf_53_clk  269.7       168.3       2      684
spare41_flop_1  SDFHx1_ASAP7_75t_L   127.79  155.12  none    clk    clknet_leaf_53_clk  269.6       168.3       2      687
spare41_nand_0  NAND2x1_ASAP7_75t_L  127.98  155.66  none
spare41_nand_1  NAND2x1_ASAP7_75t_L  127.66  155.66  none
spare41_nor_0   NOR2x1_ASAP7_75t_L   127.44  156.19  none
spare41_nor_1   NOR2x1_ASAP7_75t_L   127.71  156.74  none
spare41_inv_0   INVx1_ASAP7_75t_L    127.36  156.47  none
spare41_inv_1   INVx1_ASAP7_75t_L    128.12  156.47  none
spare41_ao22_0  AO22x1_ASAP7_75t_L   127.68  156.47  none
spare41_oa21_0  OA21x2_ASAP7_75t_L   127.31  156.74  none
spare41_xor_0   XOR2x1_ASAP7_75t_L   128.09  156.19  none
spare41_buf_0   BUFx2_ASAP7_75t_L    128.22  156.74  none
spare41_hold_0  HB1xp67_ASAP7_75t_R  127.66  155.93  none
spare41_tie_0   TIELOx1_ASAP7_75t_L  127.68  156.19  none

spare42_flop_0  SDFHx1_ASAP7_75t_L   86.21   114.08  none    clk    clknet_leaf_62_clk  267.9       165.8       0      657
spare42_flop_1  SDFHx1_ASAP7_75t_L   87.56   114.08  none    clk    clknet_leaf_62_clk  268.0       165.8       0      658
spare42_nand_0  NAND2x1_ASAP7_75t_L  88.02   114.61  none
spare42_nand_1  NAND2x1_ASAP7_75t_L  88.02   114.34  none
spare42_nor_0   NOR2x1_ASAP7_75t_L   86.13   114.34  none
spare42_nor_1   NOR2x1_ASAP7_75t_L   85.81   114.34  none
spare42_inv_0   INVx1_ASAP7_75t_L    85.83   114.61  none
spare42_inv_1   INVx1_ASAP7_75t_L    86.37   114.34  none
spare42_ao22_0  AO22x1_ASAP7_75t_L   86.64   114.61  none
spare42_oa21_0  OA21x2_ASAP7_75t_L   87.40   114.34  none
spare42_xor_0   XOR2x1_ASAP7_75t_L   86.78   114.34  none
spare42_buf_0   BUFx2_ASAP7_75t_L    87.29   114.61  none
spare42_hold_0  HB1xp67_ASAP7_75t_R  87.75   114.61  none
spare42_tie_0   TIELOx1_ASAP7_75t_L  87.78   114.34  none

spare43_flop_0  SDFHx1_ASAP7_75t_L   143.13  12.02   none    clk    clknet_leaf_34_clk  279.0       172.0       3      30
spare43_flop_1  SDFHx1_ASAP7_75t_L   142.69  11.47   none    clk    clknet_leaf_34_clk  279.0       172.0       3      29
spare43_nand_0  NAND2x1_ASAP7_75t_L  146.12  12.02   none
spare43_nand_1  NAND2x1_ASAP7_75t_L  146.18  11.74   none
spare43_nor_0   NOR2x1_ASAP7_75t_L   144.34  11.74   none
spare43_nor_1   NOR2x1_ASAP7_75t_L   144.40  12.02   none
spare43_inv_0   INVx1_ASAP7_75t_L    145.61  11.74   none
spare43_inv_1   INVx1_ASAP7_75t_L    145.94  11.74   none
spare43_ao22_0  AO22x1_ASAP7_75t_L   146.10  11.21   none
spare43_oa21_0  OA21x2_ASAP7_75t_L   145.61  11.21   none
spare43_xor_0   XOR2x1_ASAP7_75t_L   145.48  11.47   none
spare43_buf_0   BUFx2_ASAP7_75t_L    145.83  12.02   none
spare43_hold_0  HB1xp67_ASAP7_75t_R  145.91  11.47   none
spare43_tie_0   TIELOx1_ASAP7_75t_L  145.77  11.74   none

spare44_flop_0  SDFHx1_ASAP7_75t_L   293.95  62.23   none    clk    clknet_leaf_48_clk  267.1       162.1       5      12
spare44_flop_1  SDFHx1_ASAP7_75t_L   295.30  62.23   none    clk    clknet_leaf_48_clk  267.0       162.0       5      11
spare44_nand_0  NAND2x1_ASAP7_75t_L  295.81  62.77   none
spare44_nand_1  NAND2x1_ASAP7_75t_L  295.60  63.05   none
spare44_nor_0   NOR2x1_ASAP7_75t_L   294.35  63.05   none
spare44_nor_1   NOR2x1_ASAP7_75t_L   294.35  62.51   none
spare44_inv_0   INVx1_ASAP7_75t_L    294.49  63.31   none
spare44_inv_1   INVx1_ASAP7_75t_L    294.65  63.31   none
spare44_ao22_0  AO22x1_ASAP7_75t_L   294.98  63.31   none
spare44_oa21_0  OA21x2_ASAP7_75t_L   295.89  63.31   none
spare44_xor_0   XOR2x1_ASAP7_75t_L   295.92  62.51   none
spare44_buf_0   BUFx2_ASAP7_75t_L    295.89  63.05   none
spare44_hold_0  HB1xp67_ASAP7_75t_R  295.54  62.77   none
spare44_tie_0   TIELOx1_ASAP7_75t_L  294.98  63.05   none

spare45_flop_0  SDFHx1_ASAP7_75t_L   210.36  92.47   none    clk    clknet_leaf_46_clk  275.6       165.2       5      671
spare45_flop_1  SDFHx1_ASAP7_75t_L   210.95  93.02   none    clk    clknet_leaf_46_clk  275.7       165.3       5      677
spare45_nand_0  NAND2x1_ASAP7_75t_L  211.57  92.47   none
spare45_nand_1  NAND2x1_ASAP7_75t_L  211.19  92.75   none
spare45_nor_0   NOR2x1_ASAP7_75t_L   210.28  92.75   none
spare45_nor_1   NOR2x1_ASAP7_75t_L   209.95  92.75   none
spare45_inv_0   INVx1_ASAP7_75t_L    210.74  92.75   none
spare45_inv_1   INVx1_ASAP7_75t_L    210.90  92.20   none
spare45_ao22_0  AO22x1_ASAP7_75t_L   210.57  92.20   none
spare45_oa21_0  OA21x2_ASAP7_75t_L   211.22  92.47   none
spare45_xor_0   XOR2x1_ASAP7_75t_L   211.68  92.20   none
spare45_buf_0   BUFx2_ASAP7_75t_L    211.49  92.75   none
spare45_hold_0  HB1xp67_ASAP7_75t_R  211.25  92.20   none
spare45_tie_0   TIELOx1_ASAP7_75t_L  211.06  92.20   none

spare46_flop_0  SDFHx1_ASAP7_75t_L   127.14  117.05  none    clk    clknet_leaf_21_clk  281.7       172.3       2      653
spare46_flop_1  SDFHx1_ASAP7_75t_L   127.03  117.58  none    clk    clknet_leaf_21_clk  281.8       172.4       2      654
spare46_nand_0  NAND2x1_ASAP7_75t_L  128.36  117.05  none
spare46_nand_1  NAND2x1_ASAP7_75t_L  128.52  116.78  none
spare46_nor_0   NOR2x1_ASAP7_75t_L   126.14  116.78  none
spare46_nor_1   NOR2x1_ASAP7_75t_L   126.74  116.78  none
spare46_inv_0   INVx1_ASAP7_75t_L    127.20  116.78  none
spare46_inv_1   INVx1_ASAP7_75t_L    126.39  116.78  none
spare46_ao22_0  AO22x1_ASAP7_75t_L   126.06  117.05  none
spare46_oa21_0  OA21x2_ASAP7_75t_L   128.01  117.05  none
spare46_xor_0   XOR2x1_ASAP7_75t_L   127.87  116.78  none
spare46_buf_0   BUFx2_ASAP7_75t_L    128.71  117.31  none
spare46_hold_0  HB1xp67_ASAP7_75t_R  128.63  117.05  none
spare46_tie_0   TIELOx1_ASAP7_75t_L  128.28  116.78  none

spare47_flop_0  SDFHx1_ASAP7_75t_L   56.51   27.68   none    clk    clknet_leaf_68_clk  273.3       169.5       0      10
spare47_flop_1  SDFHx1_ASAP7_75t_L   57.32   27.95   none    clk    clknet_leaf_68_clk  273.3       169.5       0      11
spare47_nand_0  NAND2x1_ASAP7_75t_L  58.16   27.95   none
spare47_nand_1  NAND2x1_ASAP7_75t_L  58.32   28.21   none
spare47_nor_0   NOR2x1_ASAP7_75t_L   56.16   27.95   none
spare47_nor_1   NOR2x1_ASAP7_75t_L   56.27   28.21   none
spare47_inv_0   INVx1_ASAP7_75t_L    56.40   27.95   none
spare47_inv_1   INVx1_ASAP7_75t_L    56.56   27.95   none
spare47_ao22_0  AO22x1_ASAP7_75t_L   56.94   28.21   none
spare47_oa21_0  OA21x2_ASAP7_75t_L   57.38   28.21   none
spare47_xor_0   XOR2x1_ASAP7_75t_L   57.51   27.68   none
spare47_buf_0   BUFx2_ASAP7_75t_L    58.13   27.68   none
spare47_hold_0  HB1xp67_ASAP7_75t_R  57.73   28.21   none
spare47_tie_0   TIELOx1_ASAP7_75t_L  57.91   27.68   none

spare48_flop_0  SDFHx1_ASAP7_75t_L   250.91  154.57  none    clk    clknet_leaf_59_clk  266.0       164.9       5      692
spare48_flop_1  SDFHx1_ASAP7_75t_L   251.67  154.84  none    clk    clknet_leaf_59_clk  266.0       164.9       5      691
spare48_nand_0  NAND2x1_ASAP7_75t_L  252.34  155.12  none
spare48_nand_1  NAND2x1_ASAP7_75t_L  252.02  155.12  none
spare48_nor_0   NOR2x1_ASAP7_75t_L   251.48  155.66  none
spare48_nor_1   NOR2x1_ASAP7_75t_L   251.80  155.66  none
spare48_inv_0   INVx1_ASAP7_75t_L    251.78  155.38  none
spare48_inv_1   INVx1_ASAP7_75t_L    251.56  155.38  none
spare48_ao22_0  AO22x1_ASAP7_75t_L   251.61  155.12  none
spare48_oa21_0  OA21x2_ASAP7_75t_L   251.78  154.57  none
spare48_xor_0   XOR2x1_ASAP7_75t_L   252.50  154.57  none
spare48_buf_0   BUFx2_ASAP7_75t_L    252.26  155.38  none
spare48_hold_0  HB1xp67_ASAP7_75t_R  252.61  155.12  none
spare48_tie_0   TIELOx1_ASAP7_75t_L  252.48  155.38  none

spare49_flop_0  SDFHx1_ASAP7_75t_L   86.21   104.08  none    clk    clknet_leaf_62_clk  268.4       166.3       0      654
spare49_flop_1  SDFHx1_ASAP7_75t_L   88.26   103.28  none    clk    clknet_leaf_62_clk  268.4       166.3       0      653
spare49_nand_0  NAND2x1_ASAP7_75t_L  87.80   103.81  none
spare49_nand_1  NAND2x1_ASAP7_75t_L  88.02   103.55  none
spare49_nor_0   NOR2x1_ASAP7_75t_L   86.72   103.28  none
spare49_nor_1   NOR2x1_ASAP7_75t_L   86.62   103.55  none
spare49_inv_0   INVx1_ASAP7_75t_L    86.48   103.28  none
spare49_inv_1   INVx1_ASAP7_75t_L    86.86   103.55  none
spare49_ao22_0  AO22x1_ASAP7_75t_L   87.34   103.28  none
spare49_oa21_0  OA21x2_ASAP7_75t_L   87.29   103.55  none
spare49_xor_0   XOR2x1_ASAP7_75t_L   86.56   103.81  none
spare49_buf_0   BUFx2_ASAP7_75t_L    87.61   103.55  none
spare49_hold_0  HB1xp67_ASAP7_75t_R  88.18   103.81  none
spare49_tie_0   TIELOx1_ASAP7_75t_L  88.53   103.55  none

spare50_flop_0  SDFHx1_ASAP7_75t_L   44.15   143.78  none    clk    clknet_leaf_64_clk  264.5       165.9       0      676
spare50_flop_1  SDFHx1_ASAP7_75t_L   45.01   143.50  none    clk    clknet_leaf_64_clk  264.6       165.9       0      675
spare50_nand_0  NAND2x1_ASAP7_75t_L  45.14   144.31  none
spare50_nand_1  NAND2x1_ASAP7_75t_L  44.23   144.04  none
spare50_nor_0   NOR2x1_ASAP7_75t_L   44.77   144.04  none
spare50_nor_1   NOR2x1_ASAP7_75t_L   43.85   144.31  none
spare50_inv_0   INVx1_ASAP7_75t_L    44.74   144.31  none
spare50_inv_1   INVx1_ASAP7_75t_L    44.15   144.31  none
spare50_ao22_0  AO22x1_ASAP7_75t_L   43.44   144.31  none
spare50_oa21_0  OA21x2_ASAP7_75t_L   43.44   144.04  none
spare50_xor_0   XOR2x1_ASAP7_75t_L   45.25   143.78  none
spare50_buf_0   BUFx2_ASAP7_75t_L    45.23   144.04  none
spare50_hold_0  HB1xp67_ASAP7_75t_R  44.50   144.04  none
spare50_tie_0   TIELOx1_ASAP7_75t_L  45.01   144.04  none

spare51_flop_0  SDFHx1_ASAP7_75t_L   85.89   143.78  none    clk    clknet_leaf_63_clk  266.7       164.2       0      672
spare51_flop_1  SDFHx1_ASAP7_75t_L   87.72   143.50  none    clk    clknet_leaf_63_clk  266.8       164.3       0      669
spare51_nand_0  NAND2x1_ASAP7_75t_L  87.75   144.04  none
spare51_nand_1  NAND2x1_ASAP7_75t_L  87.86   143.78  none
spare51_nor_0   NOR2x1_ASAP7_75t_L   85.70   144.31  none
spare51_nor_1   NOR2x1_ASAP7_75t_L   85.81   144.04  none
spare51_inv_0   INVx1_ASAP7_75t_L    85.51   144.04  none
spare51_inv_1   INVx1_ASAP7_75t_L    86.64   143.78  none
spare51_ao22_0  AO22x1_ASAP7_75t_L   85.19   144.04  none
spare51_oa21_0  OA21x2_ASAP7_75t_L   86.16   144.04  none
spare51_xor_0   XOR2x1_ASAP7_75t_L   87.05   143.78  none
spare51_buf_0   BUFx2_ASAP7_75t_L    87.45   144.04  none
spare51_hold_0  HB1xp67_ASAP7_75t_R  88.18   144.04  none
spare51_tie_0   TIELOx1_ASAP7_75t_L  87.99   144.04  none

spare52_flop_0  SDFHx1_ASAP7_75t_L   240.27  62.77   none    clk    clknet_leaf_47_clk  272.7       165.0       5      14
spare52_flop_1  SDFHx1_ASAP7_75t_L   241.68  62.77   none    clk    clknet_leaf_47_clk  272.6       164.9       5      13
spare52_nand_0  NAND2x1_ASAP7_75t_L  242.03  63.05   none
spare52_nand_1  NAND2x1_ASAP7_75t_L  242.35  63.05   none
spare52_nor_0   NOR2x1_ASAP7_75t_L   240.03  63.05   none
spare52_nor_1   NOR2x1_ASAP7_75t_L   240.35  63.05   none
spare52_inv_0   INVx1_ASAP7_75t_L    240.60  63.05   none
spare52_inv_1   INVx1_ASAP7_75t_L    240.44  63.31   none
spare52_ao22_0  AO22x1_ASAP7_75t_L   240.76  63.31   none
spare52_oa21_0  OA21x2_ASAP7_75t_L   240.87  63.05   none
spare52_xor_0   XOR2x1_ASAP7_75t_L   241.33  63.31   none
spare52_buf_0   BUFx2_ASAP7_75t_L    242.49  62.77   none
spare52_hold_0  HB1xp67_ASAP7_75t_R  242.14  63.31   none
spare52_tie_0   TIELOx1_ASAP7_75t_L  241.57  63.05   none

spare53_flop_0  SDFHx1_ASAP7_75t_L   168.29  125.14  none    clk    clknet_leaf_45_clk  276.0       166.6       4      673
spare53_flop_1  SDFHx1_ASAP7_75t_L   167.75  124.61  none    clk    clknet_leaf_45_clk  276.0       166.5       4      672
spare53_nand_0  NAND2x1_ASAP7_75t_L  169.40  125.14  none
spare53_nand_1  NAND2x1_ASAP7_75t_L  169.29  125.42  none
spare53_nor_0   NOR2x1_ASAP7_75t_L   168.37  125.42  none
spare53_nor_1   NOR2x1_ASAP7_75t_L   168.70  125.42  none
spare53_inv_0   INVx1_ASAP7_75t_L    168.13  125.42  none
spare53_inv_1   INVx1_ASAP7_75t_L    168.99  125.42  none
spare53_ao22_0  AO22x1_ASAP7_75t_L   167.81  125.42  none
spare53_oa21_0  OA21x2_ASAP7_75t_L   167.48  124.88  none
spare53_xor_0   XOR2x1_ASAP7_75t_L   168.05  124.88  none
spare53_buf_0   BUFx2_ASAP7_75t_L    168.72  124.88  none
spare53_hold_0  HB1xp67_ASAP7_75t_R  169.13  125.14  none
spare53_tie_0   TIELOx1_ASAP7_75t_L  169.53  125.42  none

spare54_flop_0  SDFHx1_ASAP7_75t_L   291.36  3.10    none    clk    clknet_leaf_52_clk  266.1       162.2       5      1
spare54_flop_1  SDFHx1_ASAP7_75t_L   292.76  3.10    none    clk    clknet_leaf_52_clk  266.1       162.3       5      2
spare54_nand_0  NAND2x1_ASAP7_75t_L  293.17  3.65    none
spare54_nand_1  NAND2x1_ASAP7_75t_L  292.95  3.92    none
spare54_nor_0   NOR2x1_ASAP7_75t_L   291.17  3.65    none
spare54_nor_1   NOR2x1_ASAP7_75t_L   291.65  3.65    none
spare54_inv_0   INVx1_ASAP7_75t_L    291.63  3.92    none
spare54_inv_1   INVx1_ASAP7_75t_L    291.95  3.92    none
spare54_ao22_0  AO22x1_ASAP7_75t_L   292.11  3.65    none
spare54_oa21_0  OA21x2_ASAP7_75t_L   291.30  3.92    none
spare54_xor_0   XOR2x1_ASAP7_75t_L   292.68  3.65    none
spare54_buf_0   BUFx2_ASAP7_75t_L    293.46  3.65    none
spare54_hold_0  HB1xp67_ASAP7_75t_R  293.27  3.92    none
spare54_tie_0   TIELOx1_ASAP7_75t_L  292.71  3.92    none

spare55_flop_0  SDFHx1_ASAP7_75t_L   292.11  135.41  none    clk    clknet_leaf_60_clk  267.4       165.6       5      682
spare55_flop_1  SDFHx1_ASAP7_75t_L   292.17  135.68  none    clk    clknet_leaf_59_clk  267.6       166.4       5      683
spare55_nand_0  NAND2x1_ASAP7_75t_L  292.84  135.94  none
spare55_nand_1  NAND2x1_ASAP7_75t_L  293.06  136.22  none
spare55_nor_0   NOR2x1_ASAP7_75t_L   292.09  135.94  none
spare55_nor_1   NOR2x1_ASAP7_75t_L   292.68  136.22  none
spare55_inv_0   INVx1_ASAP7_75t_L    292.38  136.22  none
spare55_inv_1   INVx1_ASAP7_75t_L    291.84  135.94  none
spare55_ao22_0  AO22x1_ASAP7_75t_L   292.00  136.22  none
spare55_oa21_0  OA21x2_ASAP7_75t_L   292.49  135.94  none
spare55_xor_0   XOR2x1_ASAP7_75t_L   293.17  135.68  none
spare55_buf_0   BUFx2_ASAP7_75t_L    293.36  135.94  none
spare55_hold_0  HB1xp67_ASAP7_75t_R  293.11  135.94  none
spare55_tie_0   TIELOx1_ASAP7_75t_L  293.30  136.22  none

spare56_flop_0  SDFHx1_ASAP7_75t_L   44.15   113.81  none    clk    clknet_leaf_64_clk  264.7       166.1       0      655
spare56_flop_1  SDFHx1_ASAP7_75t_L   45.06   114.08  none    clk    clknet_leaf_64_clk  264.7       166.1       0      656
spare56_nand_0  NAND2x1_ASAP7_75t_L  44.98   113.81  none
spare56_nand_1  NAND2x1_ASAP7_75t_L  44.66   114.61  none
spare56_nor_0   NOR2x1_ASAP7_75t_L   43.31   114.61  none
spare56_nor_1   NOR2x1_ASAP7_75t_L   44.23   114.08  none
spare56_inv_0   INVx1_ASAP7_75t_L    43.98   114.08  none
spare56_inv_1   INVx1_ASAP7_75t_L    43.93   114.34  none
spare56_ao22_0  AO22x1_ASAP7_75t_L   43.66   114.08  none
spare56_oa21_0  OA21x2_ASAP7_75t_L   43.23   114.08  none
spare56_xor_0   XOR2x1_ASAP7_75t_L   43.31   114.34  none
spare56_buf_0   BUFx2_ASAP7_75t_L    44.47   114.34  none
spare56_hold_0  HB1xp67_ASAP7_75t_R  44.71   114.34  none
spare56_tie_0   TIELOx1_ASAP7_75t_L  44.90   114.61  none

spare57_flop_0  SDFHx1_ASAP7_75t_L   251.07  92.47   none    clk    clknet_leaf_50_clk  267.7       163.0       5      678
spare57_flop_1  SDFHx1_ASAP7_75t_L   251.67  92.75   none    clk    clknet_leaf_50_clk  267.6       162.9       5      679
spare57_nand_0  NAND2x1_ASAP7_75t_L  251.91  92.20   none
spare57_nand_1  NAND2x1_ASAP7_75t_L  251.64  93.02   none
spare57_nor_0   NOR2x1_ASAP7_75t_L   250.61  92.75   none
spare57_nor_1   NOR2x1_ASAP7_75t_L   250.83  93.02   none
spare57_inv_0   INVx1_ASAP7_75t_L    250.59  93.02   none
spare57_inv_1   INVx1_ASAP7_75t_L    250.91  92.75   none
spare57_ao22_0  AO22x1_ASAP7_75t_L   251.24  93.02   none
spare57_oa21_0  OA21x2_ASAP7_75t_L   251.34  92.20   none
spare57_xor_0   XOR2x1_ASAP7_75t_L   251.96  91.94   none
spare57_buf_0   BUFx2_ASAP7_75t_L    251.02  91.94   none
spare57_hold_0  HB1xp67_ASAP7_75t_R  251.26  91.94   none
spare57_tie_0   TIELOx1_ASAP7_75t_L  251.88  93.02   none

spare58_flop_0  SDFHx1_ASAP7_75t_L   255.72  33.34   none    clk    clknet_leaf_49_clk  269.2       163.6       5      6
spare58_flop_1  SDFHx1_ASAP7_75t_L   257.44  33.34   none    clk    clknet_leaf_49_clk  269.2       163.6       5      5
spare58_nand_0  NAND2x1_ASAP7_75t_L  257.85  32.80   none
spare58_nand_1  NAND2x1_ASAP7_75t_L  258.28  33.08   none
spare58_nor_0   NOR2x1_ASAP7_75t_L   255.96  33.08   none
spare58_nor_1   NOR2x1_ASAP7_75t_L   256.28  33.08   none
spare58_inv_0   INVx1_ASAP7_75t_L    256.47  33.34   none
spare58_inv_1   INVx1_ASAP7_75t_L    256.53  33.08   none
spare58_ao22_0  AO22x1_ASAP7_75t_L   256.85  33.08   none
spare58_oa21_0  OA21x2_ASAP7_75t_L   257.28  33.08   none
spare58_xor_0   XOR2x1_ASAP7_75t_L   257.80  33.08   none
spare58_buf_0   BUFx2_ASAP7_75t_L    258.15  32.80   none
spare58_hold_0  HB1xp67_ASAP7_75t_R  258.39  32.80   none
spare58_tie_0   TIELOx1_ASAP7_75t_L  258.20  33.34   none
==============  ===================  ======  ======  ======  =====  ==================  ==========  ==========  =====  ========
