Spare cells
===========

Written by ``scripts/spare_cells.tcl`` and ``scripts/spare_cells.py`` (``make spare-tables``) from ``build/eco3/flow/final.odb``; do not edit.

The layout holds 854 spare cells in 61 clusters for metal-only changes.
Of the clusters, 4 in region D, 1 in region K, 1 in region H, and 55 outside the regions.
Each cell is named after its cluster, its role and an index (``spare07_flop_1``).
A metal-only change took 54 of them, 12 flops and 42 gates, as its table ``build/eco3/flow/reports/spares_taken.tsv`` records, and 800 are left.
Each taken cell is marked with the part of the change that it serves, and the tables of spare flops count the flops left.
Every input of a spare left is tied low by its cluster's own tie cell on the net ``spare<NN>_low``, and no gate output of a spare left is connected.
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
     - flops left
     - taken
     - leaves
     - arrival SS (ps)
     - arrival FF (ps)
   * - clk
     - 106
     - 8
     - 40
     - 263.9 to 282.4
     - 159.0 to 170.8
   * - pclk
     - 4
     - 4
     - 2
     - 152.5 to 152.8
     - 88.3 to 88.6

Spare flops by chain
--------------------

The last two columns count the lockup latches and the other cells (port taps, port buffers, hold and repair buffers) that the chain passes through.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - spare flops left
     - their positions
     - spare flops taken
     - lockup latches
     - other cells
   * - 0
     - 694
     - 24
     - 8, 9, 10, 11, 151, 165, 288, 298, 417, 418, 423, 426, 467, 493, 656, 657, 662, 663, 664, 665, 670, 673, 676, 677
     - 0
     - 0
     - 205
   * - 1
     - 694
     - 13
     - 1, 2, 57, 63, 91, 107, 215, 236, 439, 446, 449, 644, 656
     - 0
     - 0
     - 267
   * - 2
     - 694
     - 13
     - 488, 606, 620, 630, 631, 652, 653, 654, 655, 673, 675, 685, 688
     - 0
     - 0
     - 435
   * - 3
     - 694
     - 10
     - 30, 31, 203, 216, 307, 326, 521, 534, 677, 688
     - 0
     - 0
     - 452
   * - 4
     - 694
     - 8
     - 242, 243, 423, 426, 673, 674, 675, 679
     - 8
     - 0
     - 188
   * - 5
     - 694
     - 26
     - 1, 2, 3, 4, 5, 6, 11, 12, 13, 14, 165, 167, 273, 286, 376, 395, 672, 678, 679, 680, 683, 684, 685, 686, 692, 693
     - 0
     - 0
     - 125
   * - 6
     - 694
     - 4
     - 361, 364, 377, 381
     - 1
     - 0
     - 498
   * - 7
     - 695
     - 12
     - 211, 229, 235, 238, 241, 242, 257, 258, 260, 261, 270, 271
     - 3
     - 2
     - 439

Cells
-----

One row per cell, grouped by cluster. Places are in um and arrivals in ps.
The last column names the part of the change that took the cell.

==============  ===================  ======  ======  ======  =====  ===================  ==========  ==========  =====  ========  ===============================
cell            master               x       y       region  clock  clock leaf           arrival SS  arrival FF  chain  position  taken for
==============  ===================  ======  ======  ======  =====  ===================  ==========  ==========  =====  ========  ===============================
spare00_flop_0  SDFHx1_ASAP7_75t_L   172.12  61.16   D       clk    clknet_leaf_49_clk   273.6       165.5       4      212       synchroniser bit 0 first stage
spare00_flop_1  SDFHx1_ASAP7_75t_L   173.64  61.97   D       clk    clknet_leaf_49_clk   273.8       165.8       4      200       synchroniser bit 0 second stage
spare00_nand_0  NAND2x1_ASAP7_75t_L  173.88  61.16   D                                                                            trap term
spare00_nand_1  NAND2x1_ASAP7_75t_L  172.15  61.70   D                                                                            trap term
spare00_nor_0   NOR2x1_ASAP7_75t_L   172.48  61.70   D                                                                            trap term
spare00_nor_1   NOR2x1_ASAP7_75t_L   172.80  61.70   D                                                                            select
spare00_inv_0   INVx1_ASAP7_75t_L    173.15  61.70   D                                                                            select
spare00_inv_1   INVx1_ASAP7_75t_L    173.15  61.42   D                                                                            synchroniser bit 0 second stage
spare00_ao22_0  AO22x1_ASAP7_75t_L   173.10  61.16   D                                                                            select
spare00_oa21_0  OA21x2_ASAP7_75t_L   173.53  61.16   D
spare00_xor_0   XOR2x1_ASAP7_75t_L   173.88  61.42   D
spare00_buf_0   BUFx2_ASAP7_75t_L    174.18  61.16   D
spare00_hold_0  HB1xp67_ASAP7_75t_R  171.88  61.70   D
spare00_tie_0   TIELOx1_ASAP7_75t_L  171.69  61.70   D

spare01_flop_0  SDFHx1_ASAP7_75t_L   175.47  62.51   D       clk    clknet_leaf_50_clk   281.1       169.3       4      185       synchroniser bit 2 first stage
spare01_flop_1  SDFHx1_ASAP7_75t_L   177.04  62.51   D       clk    clknet_leaf_50_clk   280.4       168.5       4      179       synchroniser bit 2 second stage
spare01_nand_0  NAND2x1_ASAP7_75t_L  175.99  62.23   D
spare01_nand_1  NAND2x1_ASAP7_75t_L  175.12  61.70   D
spare01_nor_0   NOR2x1_ASAP7_75t_L   174.85  61.42   D
spare01_nor_1   NOR2x1_ASAP7_75t_L   175.07  61.97   D
spare01_inv_0   INVx1_ASAP7_75t_L    175.42  61.70   D                                                                            select
spare01_inv_1   INVx1_ASAP7_75t_L    175.47  61.97   D                                                                            synchroniser bit 2 second stage
spare01_ao22_0  AO22x1_ASAP7_75t_L   176.12  61.70   D                                                                            select
spare01_oa21_0  OA21x2_ASAP7_75t_L   176.99  61.42   D
spare01_xor_0   XOR2x1_ASAP7_75t_L   177.12  61.16   D
spare01_buf_0   BUFx2_ASAP7_75t_L    176.01  61.97   D
spare01_hold_0  HB1xp67_ASAP7_75t_R  175.12  61.42   D
spare01_tie_0   TIELOx1_ASAP7_75t_L  175.37  61.42   D

spare02_flop_0  SDFHx1_ASAP7_75t_L   172.61  63.85   D       clk    clknet_leaf_49_clk   273.5       165.5       4      213       synchroniser bit 1 first stage
spare02_flop_1  SDFHx1_ASAP7_75t_L   173.96  62.77   D       clk    clknet_leaf_50_clk   281.1       169.3       4      201       synchroniser bit 1 second stage
spare02_nand_0  NAND2x1_ASAP7_75t_L  174.04  63.31   D
spare02_nand_1  NAND2x1_ASAP7_75t_L  173.07  64.39   D
spare02_nor_0   NOR2x1_ASAP7_75t_L   172.26  64.94   D
spare02_nor_1   NOR2x1_ASAP7_75t_L   172.75  64.94   D
spare02_inv_0   INVx1_ASAP7_75t_L    172.66  64.67   D                                                                            synchroniser bit 1 second stage
spare02_inv_1   INVx1_ASAP7_75t_L    172.83  64.67   D                                                                            select
spare02_ao22_0  AO22x1_ASAP7_75t_L   173.15  64.67   D                                                                            select
spare02_oa21_0  OA21x2_ASAP7_75t_L   173.58  64.67   D
spare02_xor_0   XOR2x1_ASAP7_75t_L   174.10  64.67   D
spare02_buf_0   BUFx2_ASAP7_75t_L    174.07  63.85   D
spare02_hold_0  HB1xp67_ASAP7_75t_R  172.26  64.67   D
spare02_tie_0   TIELOx1_ASAP7_75t_L  172.50  64.94   D

spare03_flop_0  SDFHx1_ASAP7_75t_L   176.23  63.31   D       clk    clknet_leaf_50_clk   281.0       169.2       4      186       synchroniser bit 3 first stage
spare03_flop_1  SDFHx1_ASAP7_75t_L   176.28  64.39   D       clk    clknet_leaf_51_clk   274.0       164.7       4      180       synchroniser bit 3 second stage
spare03_nand_0  NAND2x1_ASAP7_75t_L  177.12  64.39   D
spare03_nand_1  NAND2x1_ASAP7_75t_L  175.45  64.12   D
spare03_nor_0   NOR2x1_ASAP7_75t_L   175.39  64.67   D
spare03_nor_1   NOR2x1_ASAP7_75t_L   175.23  64.94   D
spare03_inv_0   INVx1_ASAP7_75t_L    175.47  64.94   D                                                                            select
spare03_inv_1   INVx1_ASAP7_75t_L    175.80  64.94   D                                                                            synchroniser bit 3 second stage
spare03_ao22_0  AO22x1_ASAP7_75t_L   176.18  64.67   D
spare03_oa21_0  OA21x2_ASAP7_75t_L   176.66  64.67   D
spare03_xor_0   XOR2x1_ASAP7_75t_L   177.17  64.67   D
spare03_buf_0   BUFx2_ASAP7_75t_L    177.42  64.39   D
spare03_hold_0  HB1xp67_ASAP7_75t_R  175.18  64.12   D
spare03_tie_0   TIELOx1_ASAP7_75t_L  175.63  64.67   D

spare04_flop_0  SDFHx1_ASAP7_75t_L   106.41  42.26   K       clk    clknet_leaf_11_clk   275.0       163.2       1      236
spare04_flop_1  SDFHx1_ASAP7_75t_L   108.35  41.98   K       clk    clknet_leaf_16_clk   279.4       166.3       1      215
spare04_nand_0  NAND2x1_ASAP7_75t_L  108.05  42.52   K
spare04_nand_1  NAND2x1_ASAP7_75t_L  107.51  42.52   K
spare04_nor_0   NOR2x1_ASAP7_75t_L   106.54  42.80   K
spare04_nor_1   NOR2x1_ASAP7_75t_L   106.22  41.72   K
spare04_inv_0   INVx1_ASAP7_75t_L    106.14  42.80   K
spare04_inv_1   INVx1_ASAP7_75t_L    106.30  42.80   K
spare04_ao22_0  AO22x1_ASAP7_75t_L   106.08  41.98   K
spare04_oa21_0  OA21x2_ASAP7_75t_L   107.54  42.26   K
spare04_xor_0   XOR2x1_ASAP7_75t_L   108.11  42.26   K
spare04_buf_0   BUFx2_ASAP7_75t_L    107.22  42.80   K
spare04_hold_0  HB1xp67_ASAP7_75t_R  107.03  42.52   K
spare04_tie_0   TIELOx1_ASAP7_75t_L  107.22  42.52   K

spare05_flop_0  SDFHx1_ASAP7_75t_L   117.96  62.51   H       clk    clknet_leaf_33_clk   275.3       166.8       1      446
spare05_flop_1  SDFHx1_ASAP7_75t_L   119.64  62.51   H       clk    clknet_leaf_31_clk   282.4       170.3       2      488
spare05_nand_0  NAND2x1_ASAP7_75t_L  120.47  62.51   H
spare05_nand_1  NAND2x1_ASAP7_75t_L  120.80  62.51   H
spare05_nor_0   NOR2x1_ASAP7_75t_L   118.80  63.31   H
spare05_nor_1   NOR2x1_ASAP7_75t_L   118.21  62.77   H
spare05_inv_0   INVx1_ASAP7_75t_L    118.88  62.51   H
spare05_inv_1   INVx1_ASAP7_75t_L    118.83  62.77   H
spare05_ao22_0  AO22x1_ASAP7_75t_L   118.99  63.05   H
spare05_oa21_0  OA21x2_ASAP7_75t_L   119.58  63.05   H
spare05_xor_0   XOR2x1_ASAP7_75t_L   119.56  63.31   H
spare05_buf_0   BUFx2_ASAP7_75t_L    120.45  63.05   H
spare05_hold_0  HB1xp67_ASAP7_75t_R  120.42  62.77   H
spare05_tie_0   TIELOx1_ASAP7_75t_L  120.88  62.77   H

spare06_flop_0  SDFHx1_ASAP7_75t_L   107.11  10.94   none    pclk   clknet_leaf_8_pclk   152.8       88.6        6      381
spare06_flop_1  SDFHx1_ASAP7_75t_L   108.46  10.94   none    pclk   clknet_leaf_8_pclk   152.8       88.6        6      364
spare06_nand_0  NAND2x1_ASAP7_75t_L  108.49  11.21   none
spare06_nand_1  NAND2x1_ASAP7_75t_L  108.81  11.21   none
spare06_nor_0   NOR2x1_ASAP7_75t_L   108.27  11.47   none
spare06_nor_1   NOR2x1_ASAP7_75t_L   108.16  11.21   none
spare06_inv_0   INVx1_ASAP7_75t_L    107.49  11.74   none
spare06_inv_1   INVx1_ASAP7_75t_L    107.49  11.47   none
spare06_ao22_0  AO22x1_ASAP7_75t_L   107.38  11.21   none
spare06_oa21_0  OA21x2_ASAP7_75t_L   107.81  11.21   none
spare06_xor_0   XOR2x1_ASAP7_75t_L   109.46  10.94   none
spare06_buf_0   BUFx2_ASAP7_75t_L    109.48  11.21   none
spare06_hold_0  HB1xp67_ASAP7_75t_R  109.24  11.21   none
spare06_tie_0   TIELOx1_ASAP7_75t_L  109.05  11.21   none

spare07_flop_0  SDFHx1_ASAP7_75t_L   121.47  10.12   none    pclk   clknet_leaf_12_pclk  151.5       87.8        6      208       register bit 3
spare07_flop_1  SDFHx1_ASAP7_75t_L   122.66  10.39   none    pclk   clknet_leaf_12_pclk  151.4       87.7        7      5         register bit 2
spare07_nand_0  NAND2x1_ASAP7_75t_L  122.63  10.12   none                                                                         read data
spare07_nand_1  NAND2x1_ASAP7_75t_L  122.96  10.12   none                                                                         error decode
spare07_nor_0   NOR2x1_ASAP7_75t_L   121.12  11.21   none
spare07_nor_1   NOR2x1_ASAP7_75t_L   121.50  11.21   none
spare07_inv_0   INVx1_ASAP7_75t_L    121.36  10.94   none                                                                         register bit 2
spare07_inv_1   INVx1_ASAP7_75t_L    121.20  10.94   none                                                                         register bit 3
spare07_ao22_0  AO22x1_ASAP7_75t_L   121.69  10.94   none                                                                         register bit 2
spare07_oa21_0  OA21x2_ASAP7_75t_L   121.85  11.47   none
spare07_xor_0   XOR2x1_ASAP7_75t_L   122.96  11.47   none
spare07_buf_0   BUFx2_ASAP7_75t_L    123.09  11.21   none
spare07_hold_0  HB1xp67_ASAP7_75t_R  122.85  11.21   none
spare07_tie_0   TIELOx1_ASAP7_75t_L  122.12  11.47   none

spare08_flop_0  SDFHx1_ASAP7_75t_L   137.19  9.86    none    pclk   clknet_leaf_19_pclk  153.1       89.2        7      80        register bit 0
spare08_flop_1  SDFHx1_ASAP7_75t_L   137.67  9.59    none    pclk   clknet_leaf_19_pclk  152.8       88.9        7      82        register bit 1
spare08_nand_0  NAND2x1_ASAP7_75t_L  138.51  9.86    none                                                                         full flag
spare08_nand_1  NAND2x1_ASAP7_75t_L  139.05  9.86    none
spare08_nor_0   NOR2x1_ASAP7_75t_L   137.48  10.39   none                                                                         read data
spare08_nor_1   NOR2x1_ASAP7_75t_L   136.67  10.12   none                                                                         decode
spare08_inv_0   INVx1_ASAP7_75t_L    137.89  10.12   none                                                                         register bit 1
spare08_inv_1   INVx1_ASAP7_75t_L    136.92  10.39   none                                                                         register bit 0
spare08_ao22_0  AO22x1_ASAP7_75t_L   138.10  9.86    none                                                                         register bit 1
spare08_oa21_0  OA21x2_ASAP7_75t_L   138.16  10.12   none
spare08_xor_0   XOR2x1_ASAP7_75t_L   139.10  9.59    none
spare08_buf_0   BUFx2_ASAP7_75t_L    138.65  9.59    none
spare08_hold_0  HB1xp67_ASAP7_75t_R  138.78  9.86    none
spare08_tie_0   TIELOx1_ASAP7_75t_L  138.43  9.59    none

spare09_flop_0  SDFHx1_ASAP7_75t_L   107.70  16.07   none    pclk   clknet_leaf_9_pclk   152.5       88.3        6      377
spare09_flop_1  SDFHx1_ASAP7_75t_L   109.05  16.07   none    pclk   clknet_leaf_9_pclk   152.5       88.3        6      361
spare09_nand_0  NAND2x1_ASAP7_75t_L  109.57  16.61   none
spare09_nand_1  NAND2x1_ASAP7_75t_L  109.67  16.34   none
spare09_nor_0   NOR2x1_ASAP7_75t_L   107.78  16.61   none
spare09_nor_1   NOR2x1_ASAP7_75t_L   107.41  16.34   none
spare09_inv_0   INVx1_ASAP7_75t_L    107.54  16.61   none
spare09_inv_1   INVx1_ASAP7_75t_L    108.03  16.61   none
spare09_ao22_0  AO22x1_ASAP7_75t_L   107.22  16.61   none
spare09_oa21_0  OA21x2_ASAP7_75t_L   108.35  16.61   none
spare09_xor_0   XOR2x1_ASAP7_75t_L   109.08  16.61   none
spare09_buf_0   BUFx2_ASAP7_75t_L    110.08  16.61   none
spare09_hold_0  HB1xp67_ASAP7_75t_R  109.84  16.61   none
spare09_tie_0   TIELOx1_ASAP7_75t_L  109.92  16.34   none

spare10_flop_0  SDFHx1_ASAP7_75t_L   108.62  3.38    none    clk    clknet_leaf_15_clk   278.8       166.0       1      1
spare10_flop_1  SDFHx1_ASAP7_75t_L   110.19  3.38    none    clk    clknet_leaf_15_clk   278.7       166.0       1      2
spare10_nand_0  NAND2x1_ASAP7_75t_L  110.59  4.46    none
spare10_nand_1  NAND2x1_ASAP7_75t_L  110.86  4.18    none
spare10_nor_0   NOR2x1_ASAP7_75t_L   108.65  5.00    none
spare10_nor_1   NOR2x1_ASAP7_75t_L   108.86  4.72    none
spare10_inv_0   INVx1_ASAP7_75t_L    108.62  4.46    none
spare10_inv_1   INVx1_ASAP7_75t_L    108.62  4.72    none
spare10_ao22_0  AO22x1_ASAP7_75t_L   108.30  4.72    none
spare10_oa21_0  OA21x2_ASAP7_75t_L   109.81  3.92    none
spare10_xor_0   XOR2x1_ASAP7_75t_L   110.38  3.65    none
spare10_buf_0   BUFx2_ASAP7_75t_L    110.13  3.92    none
spare10_hold_0  HB1xp67_ASAP7_75t_R  110.86  4.46    none
spare10_tie_0   TIELOx1_ASAP7_75t_L  111.11  4.46    none

spare11_flop_0  SDFHx1_ASAP7_75t_L   128.12  13.63   none    clk    clknet_leaf_20_clk   278.9       166.4       7      242
spare11_flop_1  SDFHx1_ASAP7_75t_L   129.47  13.63   none    clk    clknet_leaf_23_clk   272.7       165.6       7      241
spare11_nand_0  NAND2x1_ASAP7_75t_L  129.17  13.37   none                                                                         decode
spare11_nand_1  NAND2x1_ASAP7_75t_L  128.95  13.90   none                                                                         write enable
spare11_nor_0   NOR2x1_ASAP7_75t_L   128.41  14.18   none                                                                         write enable
spare11_nor_1   NOR2x1_ASAP7_75t_L   128.63  13.90   none                                                                         write enable
spare11_inv_0   INVx1_ASAP7_75t_L    129.41  13.90   none                                                                         read data
spare11_inv_1   INVx1_ASAP7_75t_L    129.25  13.90   none                                                                         write enable
spare11_ao22_0  AO22x1_ASAP7_75t_L   130.28  13.90   none                                                                         register bit 3
spare11_oa21_0  OA21x2_ASAP7_75t_L   129.84  13.90   none                                                                         error decode
spare11_xor_0   XOR2x1_ASAP7_75t_L   129.49  14.45   none
spare11_buf_0   BUFx2_ASAP7_75t_L    128.44  14.45   none
spare11_hold_0  HB1xp67_ASAP7_75t_R  128.79  14.45   none
spare11_tie_0   TIELOx1_ASAP7_75t_L  129.57  13.90   none

spare12_flop_0  SDFHx1_ASAP7_75t_L   133.30  18.77   none    clk    clknet_leaf_25_clk   273.0       165.3       7      238
spare12_flop_1  SDFHx1_ASAP7_75t_L   135.24  18.50   none    clk    clknet_leaf_25_clk   272.7       165.0       7      235
spare12_nand_0  NAND2x1_ASAP7_75t_L  135.22  17.95   none
spare12_nand_1  NAND2x1_ASAP7_75t_L  135.59  17.95   none
spare12_nor_0   NOR2x1_ASAP7_75t_L   134.03  19.04   none
spare12_nor_1   NOR2x1_ASAP7_75t_L   133.65  18.23   none
spare12_inv_0   INVx1_ASAP7_75t_L    133.78  19.04   none
spare12_inv_1   INVx1_ASAP7_75t_L    134.27  19.04   none
spare12_ao22_0  AO22x1_ASAP7_75t_L   134.65  19.04   none                                                                         read data bit 0
spare12_oa21_0  OA21x2_ASAP7_75t_L   135.73  18.77   none
spare12_xor_0   XOR2x1_ASAP7_75t_L   135.27  19.04   none
spare12_buf_0   BUFx2_ASAP7_75t_L    135.84  18.23   none
spare12_hold_0  HB1xp67_ASAP7_75t_R  134.95  17.95   none
spare12_tie_0   TIELOx1_ASAP7_75t_L  134.76  17.95   none

spare13_flop_0  SDFHx1_ASAP7_75t_L   96.47   32.27   none    clk    clknet_leaf_10_clk   270.0       161.6       0      165
spare13_flop_1  SDFHx1_ASAP7_75t_L   98.04   32.80   none    clk    clknet_leaf_12_clk   277.1       164.5       0      151
spare13_nand_0  NAND2x1_ASAP7_75t_L  97.31   32.27   none
spare13_nand_1  NAND2x1_ASAP7_75t_L  97.63   32.27   none
spare13_nor_0   NOR2x1_ASAP7_75t_L   96.82   33.34   none
spare13_nor_1   NOR2x1_ASAP7_75t_L   96.50   33.34   none
spare13_inv_0   INVx1_ASAP7_75t_L    97.12   33.08   none
spare13_inv_1   INVx1_ASAP7_75t_L    97.12   32.80   none
spare13_ao22_0  AO22x1_ASAP7_75t_L   96.58   32.80   none
spare13_oa21_0  OA21x2_ASAP7_75t_L   97.01   32.53   none
spare13_xor_0   XOR2x1_ASAP7_75t_L   96.71   33.08   none
spare13_buf_0   BUFx2_ASAP7_75t_L    97.33   33.08   none
spare13_hold_0  HB1xp67_ASAP7_75t_R  96.93   32.80   none
spare13_tie_0   TIELOx1_ASAP7_75t_L  97.28   32.80   none

spare14_flop_0  SDFHx1_ASAP7_75t_L   104.46  26.05   none    clk    clknet_leaf_12_clk   276.8       164.1       1      57
spare14_flop_1  SDFHx1_ASAP7_75t_L   106.35  26.32   none    clk    clknet_leaf_12_clk   276.8       164.1       1      63
spare14_nand_0  NAND2x1_ASAP7_75t_L  106.54  25.79   none
spare14_nand_1  NAND2x1_ASAP7_75t_L  106.38  26.59   none
spare14_nor_0   NOR2x1_ASAP7_75t_L   103.84  26.59   none
spare14_nor_1   NOR2x1_ASAP7_75t_L   103.84  26.32   none
spare14_inv_0   INVx1_ASAP7_75t_L    104.08  26.59   none
spare14_inv_1   INVx1_ASAP7_75t_L    104.25  26.59   none
spare14_ao22_0  AO22x1_ASAP7_75t_L   104.57  26.59   none
spare14_oa21_0  OA21x2_ASAP7_75t_L   104.84  26.86   none
spare14_xor_0   XOR2x1_ASAP7_75t_L   105.46  26.86   none
spare14_buf_0   BUFx2_ASAP7_75t_L    106.84  26.59   none
spare14_hold_0  HB1xp67_ASAP7_75t_R  106.60  26.05   none
spare14_tie_0   TIELOx1_ASAP7_75t_L  106.62  26.59   none

spare15_flop_0  SDFHx1_ASAP7_75t_L   119.10  13.63   none    clk    clknet_leaf_20_clk   278.5       166.0       7      258
spare15_flop_1  SDFHx1_ASAP7_75t_L   123.74  15.53   none    clk    clknet_leaf_20_clk   278.3       165.7       7      257
spare15_nand_0  NAND2x1_ASAP7_75t_L  120.96  11.74   none
spare15_nand_1  NAND2x1_ASAP7_75t_L  121.23  11.47   none
spare15_nor_0   NOR2x1_ASAP7_75t_L   119.45  12.02   none
spare15_nor_1   NOR2x1_ASAP7_75t_L   119.29  11.74   none
spare15_inv_0   INVx1_ASAP7_75t_L    119.26  11.47   none                                                                         error decode
spare15_inv_1   INVx1_ASAP7_75t_L    119.53  11.74   none
spare15_ao22_0  AO22x1_ASAP7_75t_L   119.58  11.47   none                                                                         read data bit 2
spare15_oa21_0  OA21x2_ASAP7_75t_L   120.23  11.47   none
spare15_xor_0   XOR2x1_ASAP7_75t_L   120.20  11.74   none
spare15_buf_0   BUFx2_ASAP7_75t_L    120.66  11.74   none
spare15_hold_0  HB1xp67_ASAP7_75t_R  120.96  11.47   none
spare15_tie_0   TIELOx1_ASAP7_75t_L  120.77  11.47   none

spare16_flop_0  SDFHx1_ASAP7_75t_L   117.75  26.32   none    clk    clknet_leaf_14_clk   277.3       164.5       7      260
spare16_flop_1  SDFHx1_ASAP7_75t_L   119.10  26.32   none    clk    clknet_leaf_19_clk   276.7       164.7       7      261
spare16_nand_0  NAND2x1_ASAP7_75t_L  119.61  26.86   none
spare16_nand_1  NAND2x1_ASAP7_75t_L  119.29  26.86   none
spare16_nor_0   NOR2x1_ASAP7_75t_L   117.99  26.86   none
spare16_nor_1   NOR2x1_ASAP7_75t_L   117.99  26.59   none
spare16_inv_0   INVx1_ASAP7_75t_L    118.23  26.59   none
spare16_inv_1   INVx1_ASAP7_75t_L    117.53  26.59   none
spare16_ao22_0  AO22x1_ASAP7_75t_L   118.56  26.59   none
spare16_oa21_0  OA21x2_ASAP7_75t_L   118.94  26.86   none
spare16_xor_0   XOR2x1_ASAP7_75t_L   119.12  26.59   none
spare16_buf_0   BUFx2_ASAP7_75t_L    119.96  26.59   none
spare16_hold_0  HB1xp67_ASAP7_75t_R  119.72  26.59   none
spare16_tie_0   TIELOx1_ASAP7_75t_L  119.53  26.59   none

spare17_flop_0  SDFHx1_ASAP7_75t_L   118.29  42.52   none    clk    clknet_leaf_18_clk   277.4       164.8       1      107
spare17_flop_1  SDFHx1_ASAP7_75t_L   118.83  42.26   none    clk    clknet_leaf_16_clk   278.6       165.4       1      91
spare17_nand_0  NAND2x1_ASAP7_75t_L  119.66  42.26   none
spare17_nand_1  NAND2x1_ASAP7_75t_L  119.56  42.52   none
spare17_nor_0   NOR2x1_ASAP7_75t_L   118.42  43.06   none
spare17_nor_1   NOR2x1_ASAP7_75t_L   118.04  42.80   none
spare17_inv_0   INVx1_ASAP7_75t_L    118.29  42.80   none
spare17_inv_1   INVx1_ASAP7_75t_L    118.07  43.06   none
spare17_ao22_0  AO22x1_ASAP7_75t_L   118.61  42.80   none
spare17_oa21_0  OA21x2_ASAP7_75t_L   118.77  43.06   none
spare17_xor_0   XOR2x1_ASAP7_75t_L   119.29  43.06   none
spare17_buf_0   BUFx2_ASAP7_75t_L    119.26  42.52   none
spare17_hold_0  HB1xp67_ASAP7_75t_R  119.83  42.52   none
spare17_tie_0   TIELOx1_ASAP7_75t_L  119.04  42.52   none

spare18_flop_0  SDFHx1_ASAP7_75t_L   98.47   56.02   none    clk    clknet_leaf_33_clk   276.2       167.7       0      298
spare18_flop_1  SDFHx1_ASAP7_75t_L   100.09  55.48   none    clk    clknet_leaf_11_clk   275.0       163.1       0      288
spare18_nand_0  NAND2x1_ASAP7_75t_L  99.58   56.56   none
spare18_nand_1  NAND2x1_ASAP7_75t_L  99.25   56.56   none
spare18_nor_0   NOR2x1_ASAP7_75t_L   99.04   56.30   none
spare18_nor_1   NOR2x1_ASAP7_75t_L   98.12   56.30   none
spare18_inv_0   INVx1_ASAP7_75t_L    100.31  55.76   none
spare18_inv_1   INVx1_ASAP7_75t_L    99.28   56.30   none
spare18_ao22_0  AO22x1_ASAP7_75t_L   99.87   55.76   none
spare18_oa21_0  OA21x2_ASAP7_75t_L   99.82   56.02   none
spare18_xor_0   XOR2x1_ASAP7_75t_L   100.33  56.30   none
spare18_buf_0   BUFx2_ASAP7_75t_L    99.87   56.30   none
spare18_hold_0  HB1xp67_ASAP7_75t_R  99.47   56.30   none
spare18_tie_0   TIELOx1_ASAP7_75t_L  99.66   56.30   none

spare19_flop_0  SDFHx1_ASAP7_75t_L   117.21  55.22   none    clk    clknet_leaf_18_clk   277.8       165.2       1      449
spare19_flop_1  SDFHx1_ASAP7_75t_L   118.50  55.48   none    clk    clknet_leaf_18_clk   277.8       165.2       1      439
spare19_nand_0  NAND2x1_ASAP7_75t_L  119.61  55.22   none
spare19_nand_1  NAND2x1_ASAP7_75t_L  119.93  55.22   none
spare19_nor_0   NOR2x1_ASAP7_75t_L   117.67  55.48   none
spare19_nor_1   NOR2x1_ASAP7_75t_L   117.50  55.76   none
spare19_inv_0   INVx1_ASAP7_75t_L    117.80  56.02   none
spare19_inv_1   INVx1_ASAP7_75t_L    117.96  56.02   none
spare19_ao22_0  AO22x1_ASAP7_75t_L   117.91  56.30   none
spare19_oa21_0  OA21x2_ASAP7_75t_L   118.29  56.02   none
spare19_xor_0   XOR2x1_ASAP7_75t_L   118.48  56.30   none
spare19_buf_0   BUFx2_ASAP7_75t_L    120.07  56.30   none
spare19_hold_0  HB1xp67_ASAP7_75t_R  118.91  56.30   none
spare19_tie_0   TIELOx1_ASAP7_75t_L  119.80  56.30   none

spare20_flop_0  SDFHx1_ASAP7_75t_L   88.75   72.22   none    clk    clknet_leaf_35_clk   277.5       166.1       0      467
spare20_flop_1  SDFHx1_ASAP7_75t_L   89.61   71.42   none    clk    clknet_leaf_35_clk   277.5       166.1       0      493
spare20_nand_0  NAND2x1_ASAP7_75t_L  90.13   71.69   none
spare20_nand_1  NAND2x1_ASAP7_75t_L  90.45   71.69   none
spare20_nor_0   NOR2x1_ASAP7_75t_L   88.24   71.95   none
spare20_nor_1   NOR2x1_ASAP7_75t_L   90.50   72.22   none
spare20_inv_0   INVx1_ASAP7_75t_L    88.26   72.50   none
spare20_inv_1   INVx1_ASAP7_75t_L    89.13   72.50   none
spare20_ao22_0  AO22x1_ASAP7_75t_L   89.02   71.95   none
spare20_oa21_0  OA21x2_ASAP7_75t_L   88.59   71.95   none
spare20_xor_0   XOR2x1_ASAP7_75t_L   89.53   72.50   none
spare20_buf_0   BUFx2_ASAP7_75t_L    90.53   72.50   none
spare20_hold_0  HB1xp67_ASAP7_75t_R  90.23   72.50   none
spare20_tie_0   TIELOx1_ASAP7_75t_L  89.56   71.69   none

spare21_flop_0  SDFHx1_ASAP7_75t_L   110.46  66.02   none    clk    clknet_leaf_33_clk   274.7       166.2       1      644
spare21_flop_1  SDFHx1_ASAP7_75t_L   111.81  66.02   none    clk    clknet_leaf_33_clk   274.6       166.2       1      656
spare21_nand_0  NAND2x1_ASAP7_75t_L  112.27  66.56   none
spare21_nand_1  NAND2x1_ASAP7_75t_L  112.59  66.56   none
spare21_nor_0   NOR2x1_ASAP7_75t_L   111.02  66.83   none
spare21_nor_1   NOR2x1_ASAP7_75t_L   111.02  66.56   none
spare21_inv_0   INVx1_ASAP7_75t_L    110.78  66.56   none
spare21_inv_1   INVx1_ASAP7_75t_L    111.27  66.56   none
spare21_ao22_0  AO22x1_ASAP7_75t_L   111.59  66.56   none
spare21_oa21_0  OA21x2_ASAP7_75t_L   112.13  66.28   none
spare21_xor_0   XOR2x1_ASAP7_75t_L   112.64  66.28   none
spare21_buf_0   BUFx2_ASAP7_75t_L    112.02  66.83   none
spare21_hold_0  HB1xp67_ASAP7_75t_R  112.48  66.83   none
spare21_tie_0   TIELOx1_ASAP7_75t_L  112.67  66.83   none

spare22_flop_0  SDFHx1_ASAP7_75t_L   126.55  81.14   none    clk    clknet_leaf_32_clk   280.9       169.9       2      620
spare22_flop_1  SDFHx1_ASAP7_75t_L   127.25  80.06   none    clk    clknet_leaf_32_clk   280.8       169.8       2      606
spare22_nand_0  NAND2x1_ASAP7_75t_L  127.71  80.33   none
spare22_nand_1  NAND2x1_ASAP7_75t_L  127.17  80.59   none
spare22_nor_0   NOR2x1_ASAP7_75t_L   126.85  80.59   none
spare22_nor_1   NOR2x1_ASAP7_75t_L   126.52  80.59   none
spare22_inv_0   INVx1_ASAP7_75t_L    126.55  80.86   none
spare22_inv_1   INVx1_ASAP7_75t_L    126.71  80.86   none
spare22_ao22_0  AO22x1_ASAP7_75t_L   126.12  80.59   none
spare22_oa21_0  OA21x2_ASAP7_75t_L   126.28  80.06   none
spare22_xor_0   XOR2x1_ASAP7_75t_L   127.93  80.86   none
spare22_buf_0   BUFx2_ASAP7_75t_L    127.95  80.59   none
spare22_hold_0  HB1xp67_ASAP7_75t_R  127.71  80.59   none
spare22_tie_0   TIELOx1_ASAP7_75t_L  126.87  80.86   none

spare23_flop_0  SDFHx1_ASAP7_75t_L   135.51  12.29   none    clk    clknet_leaf_25_clk   273.6       165.9       7      229
spare23_flop_1  SDFHx1_ASAP7_75t_L   136.16  11.74   none    clk    clknet_leaf_25_clk   273.6       166.0       7      211
spare23_nand_0  NAND2x1_ASAP7_75t_L  137.27  12.02   none                                                                         decode
spare23_nand_1  NAND2x1_ASAP7_75t_L  137.21  12.55   none
spare23_nor_0   NOR2x1_ASAP7_75t_L   136.89  12.55   none
spare23_nor_1   NOR2x1_ASAP7_75t_L   136.51  12.29   none                                                                         write enable
spare23_inv_0   INVx1_ASAP7_75t_L    136.27  12.29   none
spare23_inv_1   INVx1_ASAP7_75t_L    136.65  12.55   none
spare23_ao22_0  AO22x1_ASAP7_75t_L   136.27  12.55   none                                                                         register bit 0
spare23_oa21_0  OA21x2_ASAP7_75t_L   135.94  12.02   none
spare23_xor_0   XOR2x1_ASAP7_75t_L   136.46  12.02   none
spare23_buf_0   BUFx2_ASAP7_75t_L    137.56  12.02   none
spare23_hold_0  HB1xp67_ASAP7_75t_R  137.27  12.29   none
spare23_tie_0   TIELOx1_ASAP7_75t_L  137.46  12.55   none

spare24_flop_0  SDFHx1_ASAP7_75t_L   137.40  34.70   none    clk    clknet_leaf_24_clk   273.9       166.2       3      216
spare24_flop_1  SDFHx1_ASAP7_75t_L   138.75  35.51   none    clk    clknet_leaf_24_clk   274.0       166.4       3      203
spare24_nand_0  NAND2x1_ASAP7_75t_L  138.67  35.23   none
spare24_nand_1  NAND2x1_ASAP7_75t_L  138.40  34.97   none
spare24_nor_0   NOR2x1_ASAP7_75t_L   137.00  35.23   none
spare24_nor_1   NOR2x1_ASAP7_75t_L   137.05  34.97   none
spare24_inv_0   INVx1_ASAP7_75t_L    137.29  34.97   none
spare24_inv_1   INVx1_ASAP7_75t_L    137.46  34.97   none
spare24_ao22_0  AO22x1_ASAP7_75t_L   138.48  34.70   none
spare24_oa21_0  OA21x2_ASAP7_75t_L   138.81  34.97   none
spare24_xor_0   XOR2x1_ASAP7_75t_L   138.89  34.42   none
spare24_buf_0   BUFx2_ASAP7_75t_L    138.43  34.42   none
spare24_hold_0  HB1xp67_ASAP7_75t_R  138.08  34.42   none
spare24_tie_0   TIELOx1_ASAP7_75t_L  137.78  34.97   none

spare25_flop_0  SDFHx1_ASAP7_75t_L   141.67  50.09   none    clk    clknet_leaf_28_clk   282.0       169.9       3      307
spare25_flop_1  SDFHx1_ASAP7_75t_L   142.64  50.62   none    clk    clknet_leaf_28_clk   282.0       169.9       3      326
spare25_nand_0  NAND2x1_ASAP7_75t_L  143.53  50.62   none
spare25_nand_1  NAND2x1_ASAP7_75t_L  144.02  50.62   none
spare25_nor_0   NOR2x1_ASAP7_75t_L   140.83  50.09   none
spare25_nor_1   NOR2x1_ASAP7_75t_L   144.02  50.35   none
spare25_inv_0   INVx1_ASAP7_75t_L    141.88  50.62   none
spare25_inv_1   INVx1_ASAP7_75t_L    141.18  50.62   none
spare25_ao22_0  AO22x1_ASAP7_75t_L   141.51  50.62   none
spare25_oa21_0  OA21x2_ASAP7_75t_L   141.40  50.90   none
spare25_xor_0   XOR2x1_ASAP7_75t_L   141.91  50.90   none
spare25_buf_0   BUFx2_ASAP7_75t_L    142.37  50.90   none
spare25_hold_0  HB1xp67_ASAP7_75t_R  143.91  50.90   none
spare25_tie_0   TIELOx1_ASAP7_75t_L  144.10  50.90   none

spare26_flop_0  SDFHx1_ASAP7_75t_L   140.59  59.53   none    clk    clknet_leaf_28_clk   281.6       169.5       3      534
spare26_flop_1  SDFHx1_ASAP7_75t_L   142.21  59.80   none    clk    clknet_leaf_28_clk   281.7       169.6       3      521
spare26_nand_0  NAND2x1_ASAP7_75t_L  143.10  60.88   none
spare26_nand_1  NAND2x1_ASAP7_75t_L  143.10  60.34   none
spare26_nor_0   NOR2x1_ASAP7_75t_L   139.91  59.80   none
spare26_nor_1   NOR2x1_ASAP7_75t_L   139.75  59.53   none
spare26_inv_0   INVx1_ASAP7_75t_L    139.67  59.80   none
spare26_inv_1   INVx1_ASAP7_75t_L    139.78  60.08   none
spare26_ao22_0  AO22x1_ASAP7_75t_L   139.67  60.34   none
spare26_oa21_0  OA21x2_ASAP7_75t_L   141.83  60.34   none
spare26_xor_0   XOR2x1_ASAP7_75t_L   142.40  60.62   none
spare26_buf_0   BUFx2_ASAP7_75t_L    142.37  60.88   none
spare26_hold_0  HB1xp67_ASAP7_75t_R  142.61  60.88   none
spare26_tie_0   TIELOx1_ASAP7_75t_L  143.13  60.62   none

spare27_flop_0  SDFHx1_ASAP7_75t_L   146.96  68.17   none    clk    clknet_leaf_28_clk   282.3       170.2       3      677
spare27_flop_1  SDFHx1_ASAP7_75t_L   148.42  68.17   none    clk    clknet_leaf_28_clk   282.3       170.3       3      688
spare27_nand_0  NAND2x1_ASAP7_75t_L  149.47  68.44   none
spare27_nand_1  NAND2x1_ASAP7_75t_L  149.58  68.17   none
spare27_nor_0   NOR2x1_ASAP7_75t_L   146.93  68.72   none
spare27_nor_1   NOR2x1_ASAP7_75t_L   146.93  68.44   none
spare27_inv_0   INVx1_ASAP7_75t_L    147.12  68.98   none
spare27_inv_1   INVx1_ASAP7_75t_L    147.28  68.98   none
spare27_ao22_0  AO22x1_ASAP7_75t_L   147.61  68.98   none
spare27_oa21_0  OA21x2_ASAP7_75t_L   148.09  68.72   none
spare27_xor_0   XOR2x1_ASAP7_75t_L   148.18  68.98   none
spare27_buf_0   BUFx2_ASAP7_75t_L    149.18  68.44   none
spare27_hold_0  HB1xp67_ASAP7_75t_R  149.15  68.72   none
spare27_tie_0   TIELOx1_ASAP7_75t_L  149.66  68.72   none

spare28_flop_0  SDFHx1_ASAP7_75t_L   170.07  28.75   none    clk    clknet_leaf_27_clk   268.5       162.0       4      243
spare28_flop_1  SDFHx1_ASAP7_75t_L   172.02  28.75   none    clk    clknet_leaf_27_clk   268.6       162.1       4      242
spare28_nand_0  NAND2x1_ASAP7_75t_L  172.91  28.75   none
spare28_nand_1  NAND2x1_ASAP7_75t_L  173.23  28.75   none
spare28_nor_0   NOR2x1_ASAP7_75t_L   170.48  29.02   none
spare28_nor_1   NOR2x1_ASAP7_75t_L   170.59  29.30   none
spare28_inv_0   INVx1_ASAP7_75t_L    170.83  29.30   none
spare28_inv_1   INVx1_ASAP7_75t_L    170.99  29.30   none
spare28_ao22_0  AO22x1_ASAP7_75t_L   171.10  29.57   none
spare28_oa21_0  OA21x2_ASAP7_75t_L   171.96  29.02   none
spare28_xor_0   XOR2x1_ASAP7_75t_L   171.77  29.30   none
spare28_buf_0   BUFx2_ASAP7_75t_L    171.64  29.57   none
spare28_hold_0  HB1xp67_ASAP7_75t_R  172.58  29.02   none
spare28_tie_0   TIELOx1_ASAP7_75t_L  172.77  29.02   none

spare29_flop_0  SDFHx1_ASAP7_75t_L   167.70  74.39   none    clk    clknet_leaf_43_clk   268.7       165.3       4      423
spare29_flop_1  SDFHx1_ASAP7_75t_L   169.48  74.11   none    clk    clknet_leaf_49_clk   273.6       165.5       4      426
spare29_nand_0  NAND2x1_ASAP7_75t_L  169.83  75.47   none
spare29_nand_1  NAND2x1_ASAP7_75t_L  169.40  75.47   none
spare29_nor_0   NOR2x1_ASAP7_75t_L   167.35  74.92   none
spare29_nor_1   NOR2x1_ASAP7_75t_L   167.78  74.66   none
spare29_inv_0   INVx1_ASAP7_75t_L    168.13  74.66   none
spare29_inv_1   INVx1_ASAP7_75t_L    169.21  74.66   none
spare29_ao22_0  AO22x1_ASAP7_75t_L   168.62  75.73   none
spare29_oa21_0  OA21x2_ASAP7_75t_L   168.72  75.19   none
spare29_xor_0   XOR2x1_ASAP7_75t_L   169.24  75.19   none
spare29_buf_0   BUFx2_ASAP7_75t_L    169.69  74.66   none
spare29_hold_0  HB1xp67_ASAP7_75t_R  169.40  74.66   none
spare29_tie_0   TIELOx1_ASAP7_75t_L  170.07  75.47   none

spare30_flop_0  SDFHx1_ASAP7_75t_L   181.95  63.31   none    clk    clknet_leaf_51_clk   273.9       164.6       5      286
spare30_flop_1  SDFHx1_ASAP7_75t_L   183.30  63.31   none    clk    clknet_leaf_51_clk   273.8       164.5       5      273
spare30_nand_0  NAND2x1_ASAP7_75t_L  184.14  63.31   none
spare30_nand_1  NAND2x1_ASAP7_75t_L  184.03  64.12   none
spare30_nor_0   NOR2x1_ASAP7_75t_L   181.60  63.85   none
spare30_nor_1   NOR2x1_ASAP7_75t_L   181.49  63.59   none
spare30_inv_0   INVx1_ASAP7_75t_L    181.74  63.59   none
spare30_inv_1   INVx1_ASAP7_75t_L    181.95  63.85   none
spare30_ao22_0  AO22x1_ASAP7_75t_L   182.28  63.85   none
spare30_oa21_0  OA21x2_ASAP7_75t_L   183.09  64.12   none
spare30_xor_0   XOR2x1_ASAP7_75t_L   183.60  63.59   none
spare30_buf_0   BUFx2_ASAP7_75t_L    184.38  63.59   none
spare30_hold_0  HB1xp67_ASAP7_75t_R  184.30  64.12   none
spare30_tie_0   TIELOx1_ASAP7_75t_L  184.22  63.85   none

spare31_flop_0  SDFHx1_ASAP7_75t_L   198.53  20.93   none    clk    clknet_leaf_52_clk   266.8       160.7       5      167
spare31_flop_1  SDFHx1_ASAP7_75t_L   199.88  19.57   none    clk    clknet_leaf_54_clk   264.5       160.7       5      165
spare31_nand_0  NAND2x1_ASAP7_75t_L  201.04  20.39   none
spare31_nand_1  NAND2x1_ASAP7_75t_L  200.93  20.93   none
spare31_nor_0   NOR2x1_ASAP7_75t_L   198.23  21.46   none
spare31_nor_1   NOR2x1_ASAP7_75t_L   198.23  20.39   none
spare31_inv_0   INVx1_ASAP7_75t_L    198.64  20.66   none
spare31_inv_1   INVx1_ASAP7_75t_L    198.85  20.66   none
spare31_ao22_0  AO22x1_ASAP7_75t_L   199.18  20.66   none
spare31_oa21_0  OA21x2_ASAP7_75t_L   200.31  21.20   none
spare31_xor_0   XOR2x1_ASAP7_75t_L   200.99  21.20   none
spare31_buf_0   BUFx2_ASAP7_75t_L    201.23  20.66   none
spare31_hold_0  HB1xp67_ASAP7_75t_R  200.77  20.39   none
spare31_tie_0   TIELOx1_ASAP7_75t_L  200.21  19.84   none

spare32_flop_0  SDFHx1_ASAP7_75t_L   203.07  70.06   none    clk    clknet_leaf_51_clk   275.0       165.6       5      376
spare32_flop_1  SDFHx1_ASAP7_75t_L   203.88  71.14   none    clk    clknet_leaf_51_clk   275.1       165.8       5      395
spare32_nand_0  NAND2x1_ASAP7_75t_L  205.36  70.33   none
spare32_nand_1  NAND2x1_ASAP7_75t_L  205.15  70.88   none
spare32_nor_0   NOR2x1_ASAP7_75t_L   202.72  70.88   none
spare32_nor_1   NOR2x1_ASAP7_75t_L   202.93  70.61   none
spare32_inv_0   INVx1_ASAP7_75t_L    203.50  70.61   none
spare32_inv_1   INVx1_ASAP7_75t_L    203.66  70.61   none
spare32_ao22_0  AO22x1_ASAP7_75t_L   203.82  70.88   none
spare32_oa21_0  OA21x2_ASAP7_75t_L   203.93  70.61   none
spare32_xor_0   XOR2x1_ASAP7_75t_L   204.66  70.88   none
spare32_buf_0   BUFx2_ASAP7_75t_L    204.42  70.61   none
spare32_hold_0  HB1xp67_ASAP7_75t_R  204.93  70.61   none
spare32_tie_0   TIELOx1_ASAP7_75t_L  205.50  70.06   none

spare33_flop_0  SDFHx1_ASAP7_75t_L   127.47  142.97  none    clk    clknet_leaf_42_clk   276.3       168.2       2      675
spare33_flop_1  SDFHx1_ASAP7_75t_L   127.74  141.07  none    clk    clknet_leaf_42_clk   276.4       168.2       2      673
spare33_nand_0  NAND2x1_ASAP7_75t_L  128.57  141.07  none
spare33_nand_1  NAND2x1_ASAP7_75t_L  128.63  141.88  none
spare33_nor_0   NOR2x1_ASAP7_75t_L   127.71  141.34  none
spare33_nor_1   NOR2x1_ASAP7_75t_L   127.66  141.62  none
spare33_inv_0   INVx1_ASAP7_75t_L    128.01  141.34  none
spare33_inv_1   INVx1_ASAP7_75t_L    127.90  142.16  none
spare33_ao22_0  AO22x1_ASAP7_75t_L   128.06  141.88  none
spare33_oa21_0  OA21x2_ASAP7_75t_L   128.66  141.62  none
spare33_xor_0   XOR2x1_ASAP7_75t_L   128.57  141.34  none
spare33_buf_0   BUFx2_ASAP7_75t_L    128.76  142.43  none
spare33_hold_0  HB1xp67_ASAP7_75t_R  127.82  142.43  none
spare33_tie_0   TIELOx1_ASAP7_75t_L  128.38  141.88  none

spare34_flop_0  SDFHx1_ASAP7_75t_L   6.99    22.82   none    clk    clknet_leaf_9_clk    269.6       166.2       0      8
spare34_flop_1  SDFHx1_ASAP7_75t_L   7.53    22.55   none    clk    clknet_leaf_9_clk    269.6       166.2       0      9
spare34_nand_0  NAND2x1_ASAP7_75t_L  5.94    22.82   none
spare34_nand_1  NAND2x1_ASAP7_75t_L  5.89    22.27   none
spare34_nor_0   NOR2x1_ASAP7_75t_L   5.24    22.55   none
spare34_nor_1   NOR2x1_ASAP7_75t_L   5.13    22.82   none
spare34_inv_0   INVx1_ASAP7_75t_L    5.32    22.27   none
spare34_inv_1   INVx1_ASAP7_75t_L    5.59    22.00   none
spare34_ao22_0  AO22x1_ASAP7_75t_L   5.26    22.00   none
spare34_oa21_0  OA21x2_ASAP7_75t_L   5.86    22.00   none
spare34_xor_0   XOR2x1_ASAP7_75t_L   6.37    22.00   none
spare34_buf_0   BUFx2_ASAP7_75t_L    5.64    22.82   none
spare34_hold_0  HB1xp67_ASAP7_75t_R  5.40    22.82   none
spare34_tie_0   TIELOx1_ASAP7_75t_L  5.80    22.55   none

spare35_flop_0  SDFHx1_ASAP7_75t_L   168.78  156.19  none    clk    clknet_leaf_45_clk   273.0       166.5       4      675
spare35_flop_1  SDFHx1_ASAP7_75t_L   168.88  155.93  none    clk    clknet_leaf_45_clk   273.0       166.4       4      679
spare35_nand_0  NAND2x1_ASAP7_75t_L  169.40  157.54  none
spare35_nand_1  NAND2x1_ASAP7_75t_L  169.07  157.54  none
spare35_nor_0   NOR2x1_ASAP7_75t_L   168.75  157.54  none
spare35_nor_1   NOR2x1_ASAP7_75t_L   169.18  156.74  none
spare35_inv_0   INVx1_ASAP7_75t_L    169.32  156.47  none
spare35_inv_1   INVx1_ASAP7_75t_L    169.48  156.47  none
spare35_ao22_0  AO22x1_ASAP7_75t_L   168.83  157.00  none
spare35_oa21_0  OA21x2_ASAP7_75t_L   168.83  156.74  none
spare35_xor_0   XOR2x1_ASAP7_75t_L   169.88  157.54  none
spare35_buf_0   BUFx2_ASAP7_75t_L    169.64  157.00  none
spare35_hold_0  HB1xp67_ASAP7_75t_R  169.40  157.00  none
spare35_tie_0   TIELOx1_ASAP7_75t_L  169.21  157.00  none

spare36_flop_0  SDFHx1_ASAP7_75t_L   86.21   135.68  none    clk    clknet_leaf_38_clk   271.1       165.9       0      664
spare36_flop_1  SDFHx1_ASAP7_75t_L   87.56   135.68  none    clk    clknet_leaf_38_clk   271.1       165.8       0      665
spare36_nand_0  NAND2x1_ASAP7_75t_L  88.51   135.68  none
spare36_nand_1  NAND2x1_ASAP7_75t_L  88.56   135.94  none
spare36_nor_0   NOR2x1_ASAP7_75t_L   86.29   136.22  none
spare36_nor_1   NOR2x1_ASAP7_75t_L   85.91   136.22  none
spare36_inv_0   INVx1_ASAP7_75t_L    86.75   135.94  none
spare36_inv_1   INVx1_ASAP7_75t_L    86.59   136.22  none
spare36_ao22_0  AO22x1_ASAP7_75t_L   86.43   135.94  none
spare36_oa21_0  OA21x2_ASAP7_75t_L   87.02   135.94  none
spare36_xor_0   XOR2x1_ASAP7_75t_L   87.53   135.94  none
spare36_buf_0   BUFx2_ASAP7_75t_L    88.64   136.22  none
spare36_hold_0  HB1xp67_ASAP7_75t_R  88.29   135.94  none
spare36_tie_0   TIELOx1_ASAP7_75t_L  87.83   136.22  none

spare37_flop_0  SDFHx1_ASAP7_75t_L   210.36  146.47  none    clk    clknet_leaf_47_clk   273.3       165.5       5      686
spare37_flop_1  SDFHx1_ASAP7_75t_L   211.76  146.47  none    clk    clknet_leaf_44_clk   269.3       165.1       5      685
spare37_nand_0  NAND2x1_ASAP7_75t_L  212.60  146.47  none
spare37_nand_1  NAND2x1_ASAP7_75t_L  212.81  147.01  none
spare37_nor_0   NOR2x1_ASAP7_75t_L   210.55  146.75  none
spare37_nor_1   NOR2x1_ASAP7_75t_L   210.06  146.75  none
spare37_inv_0   INVx1_ASAP7_75t_L    210.30  146.75  none
spare37_inv_1   INVx1_ASAP7_75t_L    210.79  146.75  none
spare37_ao22_0  AO22x1_ASAP7_75t_L   211.17  147.01  none
spare37_oa21_0  OA21x2_ASAP7_75t_L   211.06  146.75  none
spare37_xor_0   XOR2x1_ASAP7_75t_L   211.68  146.75  none
spare37_buf_0   BUFx2_ASAP7_75t_L    212.52  146.75  none
spare37_hold_0  HB1xp67_ASAP7_75t_R  212.27  146.75  none
spare37_tie_0   TIELOx1_ASAP7_75t_L  212.09  146.75  none

spare38_flop_0  SDFHx1_ASAP7_75t_L   169.86  108.41  none    clk    clknet_leaf_43_clk   268.2       164.7       4      673
spare38_flop_1  SDFHx1_ASAP7_75t_L   169.48  108.67  none    clk    clknet_leaf_43_clk   268.2       164.8       4      674
spare38_nand_0  NAND2x1_ASAP7_75t_L  171.18  108.67  none
spare38_nand_1  NAND2x1_ASAP7_75t_L  171.45  108.94  none
spare38_nor_0   NOR2x1_ASAP7_75t_L   170.75  108.41  none
spare38_nor_1   NOR2x1_ASAP7_75t_L   171.07  108.41  none
spare38_inv_0   INVx1_ASAP7_75t_L    170.83  108.67  none
spare38_inv_1   INVx1_ASAP7_75t_L    170.07  108.94  none
spare38_ao22_0  AO22x1_ASAP7_75t_L   170.40  108.94  none
spare38_oa21_0  OA21x2_ASAP7_75t_L   170.34  108.67  none
spare38_xor_0   XOR2x1_ASAP7_75t_L   170.96  108.94  none
spare38_buf_0   BUFx2_ASAP7_75t_L    171.69  108.67  none
spare38_hold_0  HB1xp67_ASAP7_75t_R  171.45  108.67  none
spare38_tie_0   TIELOx1_ASAP7_75t_L  171.31  108.41  none

spare39_flop_0  SDFHx1_ASAP7_75t_L   126.77  111.38  none    clk    clknet_leaf_34_clk   280.6       170.0       2      652
spare39_flop_1  SDFHx1_ASAP7_75t_L   126.98  111.11  none    clk    clknet_leaf_34_clk   280.6       170.0       2      653
spare39_nand_0  NAND2x1_ASAP7_75t_L  127.71  111.38  none
spare39_nand_1  NAND2x1_ASAP7_75t_L  127.98  111.64  none
spare39_nor_0   NOR2x1_ASAP7_75t_L   128.20  111.11  none
spare39_nor_1   NOR2x1_ASAP7_75t_L   127.01  111.64  none
spare39_inv_0   INVx1_ASAP7_75t_L    127.14  111.92  none
spare39_inv_1   INVx1_ASAP7_75t_L    126.98  111.92  none
spare39_ao22_0  AO22x1_ASAP7_75t_L   127.47  111.92  none
spare39_oa21_0  OA21x2_ASAP7_75t_L   127.84  111.11  none
spare39_xor_0   XOR2x1_ASAP7_75t_L   128.20  111.38  none
spare39_buf_0   BUFx2_ASAP7_75t_L    127.84  111.92  none
spare39_hold_0  HB1xp67_ASAP7_75t_R  128.09  111.92  none
spare39_tie_0   TIELOx1_ASAP7_75t_L  127.74  111.64  none

spare40_flop_0  SDFHx1_ASAP7_75t_L   309.29  38.48   none    clk    clknet_leaf_58_clk   264.9       159.7       5      6
spare40_flop_1  SDFHx1_ASAP7_75t_L   309.99  38.20   none    clk    clknet_leaf_57_clk   268.0       161.1       5      5
spare40_nand_0  NAND2x1_ASAP7_75t_L  310.18  38.74   none
spare40_nand_1  NAND2x1_ASAP7_75t_L  310.88  38.48   none
spare40_nor_0   NOR2x1_ASAP7_75t_L   309.74  38.74   none
spare40_nor_1   NOR2x1_ASAP7_75t_L   310.18  38.48   none
spare40_inv_0   INVx1_ASAP7_75t_L    310.26  39.02   none
spare40_inv_1   INVx1_ASAP7_75t_L    309.82  39.02   none
spare40_ao22_0  AO22x1_ASAP7_75t_L   310.80  39.02   none
spare40_oa21_0  OA21x2_ASAP7_75t_L   310.53  38.74   none
spare40_xor_0   XOR2x1_ASAP7_75t_L   311.36  38.48   none
spare40_buf_0   BUFx2_ASAP7_75t_L    311.39  39.02   none
spare40_hold_0  HB1xp67_ASAP7_75t_R  311.09  38.74   none
spare40_tie_0   TIELOx1_ASAP7_75t_L  311.28  38.74   none

spare41_flop_0  SDFHx1_ASAP7_75t_L   65.10   71.69   none    clk    clknet_leaf_35_clk   278.0       166.7       0      423
spare41_flop_1  SDFHx1_ASAP7_75t_L   66.02   70.88   none    clk    clknet_leaf_35_clk   278.0       166.7       0      426
spare41_nand_0  NAND2x1_ASAP7_75t_L  67.07   70.88   none
spare41_nand_1  NAND2x1_ASAP7_75t_L  67.39   70.88   none
spare41_nor_0   NOR2x1_ASAP7_75t_L   64.31   71.42   none
spare41_nor_1   NOR2x1_ASAP7_75t_L   63.83   71.69   none
spare41_inv_0   INVx1_ASAP7_75t_L    63.91   71.42   none
spare41_inv_1   INVx1_ASAP7_75t_L    64.07   71.42   none
spare41_ao22_0  AO22x1_ASAP7_75t_L   63.96   70.88   none
spare41_oa21_0  OA21x2_ASAP7_75t_L   66.28   71.14   none
spare41_xor_0   XOR2x1_ASAP7_75t_L   65.02   70.88   none
spare41_buf_0   BUFx2_ASAP7_75t_L    64.56   70.88   none
spare41_hold_0  HB1xp67_ASAP7_75t_R  66.80   70.88   none
spare41_tie_0   TIELOx1_ASAP7_75t_L  66.02   71.14   none

spare42_flop_0  SDFHx1_ASAP7_75t_L   127.31  155.38  none    clk    clknet_leaf_42_clk   276.1       168.0       2      685
spare42_flop_1  SDFHx1_ASAP7_75t_L   127.90  155.66  none    clk    clknet_leaf_42_clk   276.1       168.0       2      688
spare42_nand_0  NAND2x1_ASAP7_75t_L  127.49  156.19  none
spare42_nand_1  NAND2x1_ASAP7_75t_L  127.71  155.93  none
spare42_nor_0   NOR2x1_ASAP7_75t_L   127.06  155.66  none
spare42_nor_1   NOR2x1_ASAP7_75t_L   127.17  156.19  none
spare42_inv_0   INVx1_ASAP7_75t_L    127.74  156.19  none
spare42_inv_1   INVx1_ASAP7_75t_L    126.93  156.19  none
spare42_ao22_0  AO22x1_ASAP7_75t_L   128.22  155.38  none
spare42_oa21_0  OA21x2_ASAP7_75t_L   127.20  155.93  none
spare42_xor_0   XOR2x1_ASAP7_75t_L   127.06  156.47  none
spare42_buf_0   BUFx2_ASAP7_75t_L    127.95  156.47  none
spare42_hold_0  HB1xp67_ASAP7_75t_R  127.71  156.47  none
spare42_tie_0   TIELOx1_ASAP7_75t_L  126.93  155.93  none

spare43_flop_0  SDFHx1_ASAP7_75t_L   210.74  92.20   none    clk    clknet_leaf_51_clk   275.9       166.6       5      672
spare43_flop_1  SDFHx1_ASAP7_75t_L   211.22  92.75   none    clk    clknet_leaf_44_clk   269.1       164.9       5      678
spare43_nand_0  NAND2x1_ASAP7_75t_L  211.79  92.20   none
spare43_nand_1  NAND2x1_ASAP7_75t_L  211.95  92.47   none
spare43_nor_0   NOR2x1_ASAP7_75t_L   210.49  93.02   none
spare43_nor_1   NOR2x1_ASAP7_75t_L   210.17  93.02   none
spare43_inv_0   INVx1_ASAP7_75t_L    211.22  93.02   none
spare43_inv_1   INVx1_ASAP7_75t_L    210.25  92.75   none
spare43_ao22_0  AO22x1_ASAP7_75t_L   210.90  93.02   none
spare43_oa21_0  OA21x2_ASAP7_75t_L   210.79  92.47   none
spare43_xor_0   XOR2x1_ASAP7_75t_L   211.41  92.47   none
spare43_buf_0   BUFx2_ASAP7_75t_L    211.98  93.02   none
spare43_hold_0  HB1xp67_ASAP7_75t_R  212.00  92.75   none
spare43_tie_0   TIELOx1_ASAP7_75t_L  212.09  92.20   none

spare44_flop_0  SDFHx1_ASAP7_75t_L   270.84  57.91   none    clk    clknet_leaf_55_clk   269.4       161.4       5      12
spare44_flop_1  SDFHx1_ASAP7_75t_L   272.19  57.91   none    clk    clknet_leaf_55_clk   269.4       161.5       5      11
spare44_nand_0  NAND2x1_ASAP7_75t_L  272.86  58.19   none
spare44_nand_1  NAND2x1_ASAP7_75t_L  272.86  58.45   none
spare44_nor_0   NOR2x1_ASAP7_75t_L   271.08  58.45   none
spare44_nor_1   NOR2x1_ASAP7_75t_L   271.08  58.73   none
spare44_inv_0   INVx1_ASAP7_75t_L    271.11  58.19   none
spare44_inv_1   INVx1_ASAP7_75t_L    270.94  58.19   none
spare44_ao22_0  AO22x1_ASAP7_75t_L   271.43  58.19   none
spare44_oa21_0  OA21x2_ASAP7_75t_L   272.13  58.19   none
spare44_xor_0   XOR2x1_ASAP7_75t_L   271.67  58.45   none
spare44_buf_0   BUFx2_ASAP7_75t_L    272.13  58.45   none
spare44_hold_0  HB1xp67_ASAP7_75t_R  272.38  58.45   none
spare44_tie_0   TIELOx1_ASAP7_75t_L  272.62  58.45   none

spare45_flop_0  SDFHx1_ASAP7_75t_L   88.59   105.44  none    clk    clknet_leaf_36_clk   278.3       167.2       0      657
spare45_flop_1  SDFHx1_ASAP7_75t_L   88.86   105.70  none    clk    clknet_leaf_36_clk   278.3       167.2       0      656
spare45_nand_0  NAND2x1_ASAP7_75t_L  88.40   101.11  none
spare45_nand_1  NAND2x1_ASAP7_75t_L  88.24   100.84  none
spare45_nor_0   NOR2x1_ASAP7_75t_L   86.89   100.84  none
spare45_nor_1   NOR2x1_ASAP7_75t_L   86.89   101.11  none
spare45_inv_0   INVx1_ASAP7_75t_L    87.13   101.11  none
spare45_inv_1   INVx1_ASAP7_75t_L    87.34   101.11  none
spare45_ao22_0  AO22x1_ASAP7_75t_L   87.83   101.11  none
spare45_oa21_0  OA21x2_ASAP7_75t_L   87.89   100.84  none
spare45_xor_0   XOR2x1_ASAP7_75t_L   87.37   100.84  none
spare45_buf_0   BUFx2_ASAP7_75t_L    88.53   100.84  none
spare45_hold_0  HB1xp67_ASAP7_75t_R  88.67   101.11  none
spare45_tie_0   TIELOx1_ASAP7_75t_L  87.51   101.11  none

spare46_flop_0  SDFHx1_ASAP7_75t_L   147.34  8.51    none    clk    clknet_leaf_26_clk   271.1       163.9       3      30
spare46_flop_1  SDFHx1_ASAP7_75t_L   147.23  9.04    none    clk    clknet_leaf_26_clk   271.1       163.9       3      31
spare46_nand_0  NAND2x1_ASAP7_75t_L  149.63  9.04    none
spare46_nand_1  NAND2x1_ASAP7_75t_L  149.31  9.04    none
spare46_nor_0   NOR2x1_ASAP7_75t_L   148.28  8.78    none
spare46_nor_1   NOR2x1_ASAP7_75t_L   147.96  8.78    none
spare46_inv_0   INVx1_ASAP7_75t_L    148.37  9.04    none
spare46_inv_1   INVx1_ASAP7_75t_L    148.20  9.04    none
spare46_ao22_0  AO22x1_ASAP7_75t_L   148.47  9.31    none                                                                         read data bit 1
spare46_oa21_0  OA21x2_ASAP7_75t_L   149.55  8.78    none
spare46_xor_0   XOR2x1_ASAP7_75t_L   149.31  8.51    none
spare46_buf_0   BUFx2_ASAP7_75t_L    148.69  8.51    none
spare46_hold_0  HB1xp67_ASAP7_75t_R  149.58  9.31    none
spare46_tie_0   TIELOx1_ASAP7_75t_L  149.28  8.78    none

spare47_flop_0  SDFHx1_ASAP7_75t_L   86.81   121.91  none    clk    clknet_leaf_38_clk   271.4       166.2       0      663
spare47_flop_1  SDFHx1_ASAP7_75t_L   88.16   121.91  none    clk    clknet_leaf_36_clk   278.8       167.7       0      662
spare47_nand_0  NAND2x1_ASAP7_75t_L  87.64   122.44  none
spare47_nand_1  NAND2x1_ASAP7_75t_L  87.32   122.44  none
spare47_nor_0   NOR2x1_ASAP7_75t_L   86.78   122.44  none
spare47_nor_1   NOR2x1_ASAP7_75t_L   86.83   122.17  none
spare47_inv_0   INVx1_ASAP7_75t_L    86.59   122.17  none
spare47_inv_1   INVx1_ASAP7_75t_L    87.08   122.17  none
spare47_ao22_0  AO22x1_ASAP7_75t_L   88.05   122.44  none
spare47_oa21_0  OA21x2_ASAP7_75t_L   88.26   122.17  none
spare47_xor_0   XOR2x1_ASAP7_75t_L   87.48   122.17  none
spare47_buf_0   BUFx2_ASAP7_75t_L    87.94   122.17  none
spare47_hold_0  HB1xp67_ASAP7_75t_R  87.05   122.44  none
spare47_tie_0   TIELOx1_ASAP7_75t_L  88.37   122.44  none

spare48_flop_0  SDFHx1_ASAP7_75t_L   56.56   27.68   none    clk    clknet_leaf_10_clk   269.6       161.3       0      10
spare48_flop_1  SDFHx1_ASAP7_75t_L   57.91   27.68   none    clk    clknet_leaf_10_clk   269.6       161.3       0      11
spare48_nand_0  NAND2x1_ASAP7_75t_L  57.83   27.95   none
spare48_nand_1  NAND2x1_ASAP7_75t_L  57.83   28.21   none
spare48_nor_0   NOR2x1_ASAP7_75t_L   56.59   28.21   none
spare48_nor_1   NOR2x1_ASAP7_75t_L   56.21   28.21   none
spare48_inv_0   INVx1_ASAP7_75t_L    56.73   27.95   none
spare48_inv_1   INVx1_ASAP7_75t_L    56.56   27.95   none
spare48_ao22_0  AO22x1_ASAP7_75t_L   56.24   27.95   none
spare48_oa21_0  OA21x2_ASAP7_75t_L   56.94   28.21   none
spare48_xor_0   XOR2x1_ASAP7_75t_L   57.13   27.95   none
spare48_buf_0   BUFx2_ASAP7_75t_L    57.27   28.21   none
spare48_hold_0  HB1xp67_ASAP7_75t_R  57.56   27.95   none
spare48_tie_0   TIELOx1_ASAP7_75t_L  57.59   28.21   none

spare49_flop_0  SDFHx1_ASAP7_75t_L   86.37   147.01  none    clk    clknet_leaf_38_clk   271.0       165.7       0      673
spare49_flop_1  SDFHx1_ASAP7_75t_L   87.78   147.01  none    clk    clknet_leaf_38_clk   271.0       165.7       0      670
spare49_nand_0  NAND2x1_ASAP7_75t_L  86.56   146.75  none
spare49_nand_1  NAND2x1_ASAP7_75t_L  87.43   146.75  none
spare49_nor_0   NOR2x1_ASAP7_75t_L   87.48   147.28  none
spare49_nor_1   NOR2x1_ASAP7_75t_L   86.24   146.75  none
spare49_inv_0   INVx1_ASAP7_75t_L    87.56   146.47  none
spare49_inv_1   INVx1_ASAP7_75t_L    86.64   147.28  none
spare49_ao22_0  AO22x1_ASAP7_75t_L   87.08   147.28  none
spare49_oa21_0  OA21x2_ASAP7_75t_L   88.05   146.47  none
spare49_xor_0   XOR2x1_ASAP7_75t_L   88.02   146.75  none
spare49_buf_0   BUFx2_ASAP7_75t_L    87.13   146.75  none
spare49_hold_0  HB1xp67_ASAP7_75t_R  87.05   146.47  none
spare49_tie_0   TIELOx1_ASAP7_75t_L  87.24   146.47  none

spare50_flop_0  SDFHx1_ASAP7_75t_L   127.25  86.81   none    clk    clknet_leaf_34_clk   280.9       170.3       2      630
spare50_flop_1  SDFHx1_ASAP7_75t_L   128.01  87.08   none    clk    clknet_leaf_43_clk   269.9       166.3       2      631
spare50_nand_0  NAND2x1_ASAP7_75t_L  128.63  87.34   none
spare50_nand_1  NAND2x1_ASAP7_75t_L  128.36  87.61   none
spare50_nor_0   NOR2x1_ASAP7_75t_L   127.28  87.61   none
spare50_nor_1   NOR2x1_ASAP7_75t_L   126.79  87.61   none
spare50_inv_0   INVx1_ASAP7_75t_L    127.09  87.34   none
spare50_inv_1   INVx1_ASAP7_75t_L    127.25  87.34   none
spare50_ao22_0  AO22x1_ASAP7_75t_L   126.77  87.34   none
spare50_oa21_0  OA21x2_ASAP7_75t_L   127.52  87.34   none
spare50_xor_0   XOR2x1_ASAP7_75t_L   128.14  87.34   none
spare50_buf_0   BUFx2_ASAP7_75t_L    128.98  86.81   none
spare50_hold_0  HB1xp67_ASAP7_75t_R  128.95  87.08   none
spare50_tie_0   TIELOx1_ASAP7_75t_L  128.76  86.81   none

spare51_flop_0  SDFHx1_ASAP7_75t_L   250.86  154.57  none    clk    clknet_leaf_47_clk   274.7       166.9       5      693
spare51_flop_1  SDFHx1_ASAP7_75t_L   252.21  154.57  none    clk    clknet_leaf_48_clk   268.0       163.8       5      692
spare51_nand_0  NAND2x1_ASAP7_75t_L  253.04  154.57  none
spare51_nand_1  NAND2x1_ASAP7_75t_L  252.99  154.84  none
spare51_nor_0   NOR2x1_ASAP7_75t_L   251.21  155.12  none
spare51_nor_1   NOR2x1_ASAP7_75t_L   252.13  154.84  none
spare51_inv_0   INVx1_ASAP7_75t_L    251.29  154.84  none
spare51_inv_1   INVx1_ASAP7_75t_L    251.45  154.84  none
spare51_ao22_0  AO22x1_ASAP7_75t_L   251.61  155.12  none
spare51_oa21_0  OA21x2_ASAP7_75t_L   251.78  154.84  none
spare51_xor_0   XOR2x1_ASAP7_75t_L   252.34  155.12  none
spare51_buf_0   BUFx2_ASAP7_75t_L    253.29  155.12  none
spare51_hold_0  HB1xp67_ASAP7_75t_R  253.31  154.57  none
spare51_tie_0   TIELOx1_ASAP7_75t_L  253.07  155.12  none

spare52_flop_0  SDFHx1_ASAP7_75t_L   45.82   147.01  none    clk    clknet_leaf_40_clk   269.4       165.9       0      677
spare52_flop_1  SDFHx1_ASAP7_75t_L   45.06   146.75  none    clk    clknet_leaf_40_clk   269.4       165.9       0      676
spare52_nand_0  NAND2x1_ASAP7_75t_L  44.44   146.21  none
spare52_nand_1  NAND2x1_ASAP7_75t_L  44.82   146.21  none
spare52_nor_0   NOR2x1_ASAP7_75t_L   45.20   147.28  none
spare52_nor_1   NOR2x1_ASAP7_75t_L   44.77   147.28  none
spare52_inv_0   INVx1_ASAP7_75t_L    44.20   147.01  none
spare52_inv_1   INVx1_ASAP7_75t_L    44.04   147.01  none
spare52_ao22_0  AO22x1_ASAP7_75t_L   44.15   146.75  none
spare52_oa21_0  OA21x2_ASAP7_75t_L   45.33   146.21  none
spare52_xor_0   XOR2x1_ASAP7_75t_L   45.04   146.47  none
spare52_buf_0   BUFx2_ASAP7_75t_L    44.15   146.21  none
spare52_hold_0  HB1xp67_ASAP7_75t_R  44.60   146.47  none
spare52_tie_0   TIELOx1_ASAP7_75t_L  45.06   146.21  none

spare53_flop_0  SDFHx1_ASAP7_75t_L   240.27  62.51   none    clk    clknet_leaf_54_clk   263.9       160.2       5      14
spare53_flop_1  SDFHx1_ASAP7_75t_L   241.89  62.51   none    clk    clknet_leaf_55_clk   269.9       162.0       5      13
spare53_nand_0  NAND2x1_ASAP7_75t_L  242.30  63.05   none
spare53_nand_1  NAND2x1_ASAP7_75t_L  241.97  63.05   none
spare53_nor_0   NOR2x1_ASAP7_75t_L   241.11  63.05   none
spare53_nor_1   NOR2x1_ASAP7_75t_L   240.79  63.05   none
spare53_inv_0   INVx1_ASAP7_75t_L    240.92  62.77   none
spare53_inv_1   INVx1_ASAP7_75t_L    240.54  63.05   none
spare53_ao22_0  AO22x1_ASAP7_75t_L   240.81  63.31   none
spare53_oa21_0  OA21x2_ASAP7_75t_L   240.65  62.77   none
spare53_xor_0   XOR2x1_ASAP7_75t_L   242.78  63.31   none
spare53_buf_0   BUFx2_ASAP7_75t_L    242.11  62.77   none
spare53_hold_0  HB1xp67_ASAP7_75t_R  242.35  62.77   none
spare53_tie_0   TIELOx1_ASAP7_75t_L  241.73  63.05   none

spare54_flop_0  SDFHx1_ASAP7_75t_L   267.70  30.11   none    clk    clknet_leaf_56_clk   264.4       159.0       5      3
spare54_flop_1  SDFHx1_ASAP7_75t_L   267.98  30.38   none    clk    clknet_leaf_56_clk   264.4       159.1       5      4
spare54_nand_0  NAND2x1_ASAP7_75t_L  268.81  30.38   none
spare54_nand_1  NAND2x1_ASAP7_75t_L  268.70  30.11   none
spare54_nor_0   NOR2x1_ASAP7_75t_L   266.92  30.64   none
spare54_nor_1   NOR2x1_ASAP7_75t_L   267.25  30.64   none
spare54_inv_0   INVx1_ASAP7_75t_L    267.11  30.38   none
spare54_inv_1   INVx1_ASAP7_75t_L    266.95  30.38   none
spare54_ao22_0  AO22x1_ASAP7_75t_L   268.68  30.64   none
spare54_oa21_0  OA21x2_ASAP7_75t_L   267.60  30.64   none
spare54_xor_0   XOR2x1_ASAP7_75t_L   268.11  30.64   none
spare54_buf_0   BUFx2_ASAP7_75t_L    269.11  30.38   none
spare54_hold_0  HB1xp67_ASAP7_75t_R  269.03  30.64   none
spare54_tie_0   TIELOx1_ASAP7_75t_L  268.46  30.11   none

spare55_flop_0  SDFHx1_ASAP7_75t_L   7.80    73.31   none    clk    clknet_leaf_37_clk   279.0       166.6       0      417
spare55_flop_1  SDFHx1_ASAP7_75t_L   8.02    73.58   none    clk    clknet_leaf_37_clk   279.0       166.6       0      418
spare55_nand_0  NAND2x1_ASAP7_75t_L  6.80    73.84   none
spare55_nand_1  NAND2x1_ASAP7_75t_L  6.80    73.58   none
spare55_nor_0   NOR2x1_ASAP7_75t_L   5.89    74.11   none
spare55_nor_1   NOR2x1_ASAP7_75t_L   6.16    73.31   none
spare55_inv_0   INVx1_ASAP7_75t_L    6.62    73.31   none
spare55_inv_1   INVx1_ASAP7_75t_L    6.13    74.11   none
spare55_ao22_0  AO22x1_ASAP7_75t_L   5.80    73.84   none
spare55_oa21_0  OA21x2_ASAP7_75t_L   6.24    73.84   none
spare55_xor_0   XOR2x1_ASAP7_75t_L   6.21    73.58   none
spare55_buf_0   BUFx2_ASAP7_75t_L    5.86    73.31   none
spare55_hold_0  HB1xp67_ASAP7_75t_R  6.43    73.31   none
spare55_tie_0   TIELOx1_ASAP7_75t_L  6.88    73.31   none

spare56_flop_0  SDFHx1_ASAP7_75t_L   126.87  124.61  none    clk    clknet_leaf_34_clk   281.3       170.8       2      655
spare56_flop_1  SDFHx1_ASAP7_75t_L   127.68  124.88  none    clk    clknet_leaf_34_clk   281.3       170.8       2      654
spare56_nand_0  NAND2x1_ASAP7_75t_L  128.63  125.69  none
spare56_nand_1  NAND2x1_ASAP7_75t_L  127.93  125.14  none
spare56_nor_0   NOR2x1_ASAP7_75t_L   126.79  125.14  none
spare56_nor_1   NOR2x1_ASAP7_75t_L   127.12  125.14  none
spare56_inv_0   INVx1_ASAP7_75t_L    128.01  125.42  none
spare56_inv_1   INVx1_ASAP7_75t_L    127.84  125.42  none
spare56_ao22_0  AO22x1_ASAP7_75t_L   127.52  125.14  none
spare56_oa21_0  OA21x2_ASAP7_75t_L   127.95  125.69  none
spare56_xor_0   XOR2x1_ASAP7_75t_L   129.01  124.88  none
spare56_buf_0   BUFx2_ASAP7_75t_L    128.60  125.14  none
spare56_hold_0  HB1xp67_ASAP7_75t_R  128.84  125.14  none
spare56_tie_0   TIELOx1_ASAP7_75t_L  128.55  125.42  none

spare57_flop_0  SDFHx1_ASAP7_75t_L   290.71  3.10    none    clk    clknet_leaf_56_clk   264.5       159.2       5      1
spare57_flop_1  SDFHx1_ASAP7_75t_L   291.36  3.65    none    clk    clknet_leaf_58_clk   265.0       159.7       5      2
spare57_nand_0  NAND2x1_ASAP7_75t_L  292.52  3.38    none
spare57_nand_1  NAND2x1_ASAP7_75t_L  292.46  3.10    none
spare57_nor_0   NOR2x1_ASAP7_75t_L   291.49  3.38    none
spare57_nor_1   NOR2x1_ASAP7_75t_L   291.82  3.10    none
spare57_inv_0   INVx1_ASAP7_75t_L    292.55  3.65    none
spare57_inv_1   INVx1_ASAP7_75t_L    292.71  3.65    none
spare57_ao22_0  AO22x1_ASAP7_75t_L   292.98  3.92    none
spare57_oa21_0  OA21x2_ASAP7_75t_L   292.27  3.65    none
spare57_xor_0   XOR2x1_ASAP7_75t_L   292.41  3.92    none
spare57_buf_0   BUFx2_ASAP7_75t_L    292.81  3.38    none
spare57_hold_0  HB1xp67_ASAP7_75t_R  292.90  3.65    none
spare57_tie_0   TIELOx1_ASAP7_75t_L  293.08  3.65    none

spare58_flop_0  SDFHx1_ASAP7_75t_L   292.11  135.41  none    clk    clknet_leaf_48_clk   271.0       166.6       5      683
spare58_flop_1  SDFHx1_ASAP7_75t_L   292.17  135.68  none    clk    clknet_leaf_48_clk   271.0       166.6       5      684
spare58_nand_0  NAND2x1_ASAP7_75t_L  292.73  135.94  none
spare58_nand_1  NAND2x1_ASAP7_75t_L  292.41  135.94  none
spare58_nor_0   NOR2x1_ASAP7_75t_L   292.09  135.94  none
spare58_nor_1   NOR2x1_ASAP7_75t_L   292.36  136.22  none
spare58_inv_0   INVx1_ASAP7_75t_L    292.65  136.22  none
spare58_inv_1   INVx1_ASAP7_75t_L    291.84  135.94  none
spare58_ao22_0  AO22x1_ASAP7_75t_L   291.95  136.22  none
spare58_oa21_0  OA21x2_ASAP7_75t_L   293.19  136.22  none
spare58_xor_0   XOR2x1_ASAP7_75t_L   293.22  135.68  none
spare58_buf_0   BUFx2_ASAP7_75t_L    293.30  135.94  none
spare58_hold_0  HB1xp67_ASAP7_75t_R  293.06  135.94  none
spare58_tie_0   TIELOx1_ASAP7_75t_L  292.87  136.22  none

spare59_flop_0  SDFHx1_ASAP7_75t_L   137.03  22.00   none    clk    clknet_leaf_25_clk   273.0       165.3       7      270
spare59_flop_1  SDFHx1_ASAP7_75t_L   138.75  22.00   none    clk    clknet_leaf_25_clk   273.0       165.3       7      271
spare59_nand_0  NAND2x1_ASAP7_75t_L  139.59  22.55   none
spare59_nand_1  NAND2x1_ASAP7_75t_L  139.64  22.27   none
spare59_nor_0   NOR2x1_ASAP7_75t_L   137.92  22.00   none
spare59_nor_1   NOR2x1_ASAP7_75t_L   136.67  22.55   none
spare59_inv_0   INVx1_ASAP7_75t_L    138.16  22.27   none
spare59_inv_1   INVx1_ASAP7_75t_L    138.32  22.27   none
spare59_ao22_0  AO22x1_ASAP7_75t_L   139.94  22.00   none                                                                         read data bit 3
spare59_oa21_0  OA21x2_ASAP7_75t_L   138.86  22.27   none
spare59_xor_0   XOR2x1_ASAP7_75t_L   138.94  22.55   none
spare59_buf_0   BUFx2_ASAP7_75t_L    138.54  22.27   none
spare59_hold_0  HB1xp67_ASAP7_75t_R  139.86  22.55   none
spare59_tie_0   TIELOx1_ASAP7_75t_L  139.35  22.55   none

spare60_flop_0  SDFHx1_ASAP7_75t_L   250.86  92.75   none    clk    clknet_leaf_53_clk   270.9       164.6       5      679
spare60_flop_1  SDFHx1_ASAP7_75t_L   250.86  93.02   none    clk    clknet_leaf_53_clk   270.8       164.6       5      680
spare60_nand_0  NAND2x1_ASAP7_75t_L  252.07  92.20   none
spare60_nand_1  NAND2x1_ASAP7_75t_L  252.02  92.47   none
spare60_nor_0   NOR2x1_ASAP7_75t_L   250.88  92.47   none
spare60_nor_1   NOR2x1_ASAP7_75t_L   251.21  92.47   none
spare60_inv_0   INVx1_ASAP7_75t_L    250.64  92.47   none
spare60_inv_1   INVx1_ASAP7_75t_L    250.97  92.20   none
spare60_ao22_0  AO22x1_ASAP7_75t_L   251.67  92.20   none
spare60_oa21_0  OA21x2_ASAP7_75t_L   251.72  92.75   none
spare60_xor_0   XOR2x1_ASAP7_75t_L   252.23  92.75   none
spare60_buf_0   BUFx2_ASAP7_75t_L    251.94  93.02   none
spare60_hold_0  HB1xp67_ASAP7_75t_R  252.18  93.02   none
spare60_tie_0   TIELOx1_ASAP7_75t_L  251.67  92.47   none
==============  ===================  ======  ======  ======  =====  ===================  ==========  ==========  =====  ========  ===============================
