Spares taken
============

Written by ``scripts/spares_taken.py`` (``make spare-tables SPARES_TAKEN=...``) from ``build/eco3/flow/reports/spares_taken.tsv``, the table that the metal-only change's stage wrote; do not edit.

The change took 54 spare cells, 12 flops and 42 gates, from 12 clusters.
It connected 158 of their pins and cut 104 of them from their cluster's tie net.
The place is the table's x_um and y_um, and the distance the Manhattan distance in um to what it drives.
Nets made are the nets on each pin that the change connected, and nets cut the tie net that each cut pin left.
Inputs in neither list stay on the tie net.

.. list-table::
   :header-rows: 1

   * - part
     - spare
     - master
     - place
     - distance
     - nets made
     - nets cut
   * - decode
     - ``spare11_nand_0``
     - NAND2x1_ASAP7_75t_L
     - 129.170, 13.370
     - 10.75
     - A ``net5402``; B ``_10135_``; Y ``miss_trap_index_high_n``
     - A ``spare11_low``; B ``spare11_low``
   * - write enable
     - ``spare11_nand_1``
     - NAND2x1_ASAP7_75t_L
     - 128.950, 13.900
     - 0.32
     - A ``_10143_``; B ``_14038_``; Y ``miss_trap_write_low_n``
     - A ``spare11_low``; B ``spare11_low``
   * - write enable
     - ``spare11_nor_1``
     - NOR2x1_ASAP7_75t_L
     - 128.630, 13.900
     - 0.62
     - A ``miss_trap_index_high_n``; B ``miss_trap_write_low_n``; Y ``miss_trap_write_enable``
     - A ``spare11_low``; B ``spare11_low``
   * - write enable
     - ``spare11_inv_1``
     - INVx1_ASAP7_75t_L
     - 129.250, 13.900
     - 8.88
     - A ``miss_trap_write_enable``; Y ``miss_trap_write_enable_n``
     - A ``spare11_low``
   * - write enable
     - ``spare11_nor_0``
     - NOR2x1_ASAP7_75t_L
     - 128.410, 14.180
     - 14.01
     - A ``miss_trap_write_enable``; B ``_14488_``; Y ``miss_trap_hold``
     - A ``spare11_low``; B ``spare11_low``
   * - write enable
     - ``spare23_nor_1``
     - NOR2x1_ASAP7_75t_L
     - 136.510, 12.290
     - 16.17
     - A ``miss_trap_write_enable_n``; B ``_14488_``; Y ``miss_trap_load``
     - A ``spare23_low``; B ``spare23_low``
   * - register bit 0
     - ``spare08_inv_1``
     - INVx1_ASAP7_75t_L
     - 136.920, 10.390
     - 85.97
     - A ``spare08_flop_0_scan``; Y ``miss_trap_value_0``
     - A ``spare08_low``
   * - register bit 0
     - ``spare23_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 136.270, 12.550
     - 3.62
     - A1 ``miss_trap_load``; A2 ``net5409``; B1 ``miss_trap_value_0``; B2 ``miss_trap_hold``; Y ``miss_trap_next_0``
     - A1 ``spare23_low``; A2 ``spare23_low``; B1 ``spare23_low``; B2 ``spare23_low``
   * - register bit 0
     - ``spare08_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 137.190, 9.860
     - 0.81
     - D ``miss_trap_next_0``; QN ``spare08_flop_0_scan``
     - D ``spare08_low``
   * - register bit 1
     - ``spare08_inv_0``
     - INVx1_ASAP7_75t_L
     - 137.890, 10.120
     - 88.45
     - A ``spare08_flop_1_scan``; Y ``miss_trap_value_1``
     - A ``spare08_low``
   * - register bit 1
     - ``spare08_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 138.100, 9.860
     - 0.70
     - A1 ``miss_trap_load``; A2 ``net5420``; B1 ``miss_trap_value_1``; B2 ``miss_trap_hold``; Y ``miss_trap_next_1``
     - A1 ``spare08_low``; A2 ``spare08_low``; B1 ``spare08_low``; B2 ``spare08_low``
   * - register bit 1
     - ``spare08_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 137.670, 9.590
     - 0.76
     - D ``miss_trap_next_1``; QN ``spare08_flop_1_scan``
     - D ``spare08_low``
   * - register bit 2
     - ``spare07_inv_0``
     - INVx1_ASAP7_75t_L
     - 121.360, 10.940
     - 105.68
     - A ``spare07_flop_1_scan``; Y ``miss_trap_value_2``
     - A ``spare07_low``
   * - register bit 2
     - ``spare07_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 121.690, 10.940
     - 1.51
     - A1 ``miss_trap_load``; A2 ``net5431``; B1 ``miss_trap_value_2``; B2 ``miss_trap_hold``; Y ``miss_trap_next_2``
     - A1 ``spare07_low``; A2 ``spare07_low``; B1 ``spare07_low``; B2 ``spare07_low``
   * - register bit 2
     - ``spare07_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 122.660, 10.390
     - 1.84
     - D ``miss_trap_next_2``; QN ``spare07_flop_1_scan``
     - D ``spare07_low``
   * - register bit 3
     - ``spare07_inv_1``
     - INVx1_ASAP7_75t_L
     - 121.200, 10.940
     - 107.41
     - A ``spare07_flop_0_scan``; Y ``miss_trap_value_3``
     - A ``spare07_low``
   * - register bit 3
     - ``spare11_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 130.280, 13.900
     - 12.58
     - A1 ``miss_trap_load``; A2 ``net5434``; B1 ``miss_trap_value_3``; B2 ``miss_trap_hold``; Y ``miss_trap_next_3``
     - A1 ``spare11_low``; A2 ``spare11_low``; B1 ``spare11_low``; B2 ``spare11_low``
   * - register bit 3
     - ``spare07_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 121.470, 10.120
     - 1.08
     - D ``miss_trap_next_3``; QN ``spare07_flop_0_scan``
     - D ``spare07_low``
   * - decode
     - ``spare08_nor_1``
     - NOR2x1_ASAP7_75t_L
     - 136.670, 10.120
     - 2.48
     - A ``miss_trap_index_high_n``; B ``_14187_``; Y ``miss_trap_index_high_ok``
     - A ``spare08_low``; B ``spare08_low``
   * - decode
     - ``spare23_nand_0``
     - NAND2x1_ASAP7_75t_L
     - 137.270, 12.020
     - 9.32
     - A ``miss_trap_index_high_ok``; B ``_14038_``; Y ``miss_trap_address_n``
     - A ``spare23_low``; B ``spare23_low``
   * - error decode
     - ``spare07_nand_1``
     - NAND2x1_ASAP7_75t_L
     - 122.960, 10.120
     - 5.05
     - A ``net5441``; B ``_14198_``; Y ``miss_trap_write_blocked_n``
     - A ``spare07_low``; B ``spare07_low``
   * - error decode
     - ``spare15_inv_0``
     - INVx1_ASAP7_75t_L
     - 119.260, 11.470
     - 13.01
     - A ``miss_trap_write_blocked_n``; Y ``miss_trap_write_blocked``
     - A ``spare15_low``
   * - error decode
     - ``spare11_oa21_0``
     - OA21x2_ASAP7_75t_L
     - 129.840, 13.900
     - 6.59
     - A1 ``miss_trap_address_n``; A2 ``miss_trap_write_blocked``; B ``_15492_``; Y ``miss_trap_error_next``
     - A1 ``spare11_low``; A2 ``spare11_low``; B ``spare11_low``
   * - read data
     - ``spare11_inv_0``
     - INVx1_ASAP7_75t_L
     - 129.410, 13.900
     - 10.56
     - A ``net5441``; Y ``miss_trap_read_n``
     - A ``spare11_low``
   * - read data
     - ``spare07_nand_0``
     - NAND2x1_ASAP7_75t_L
     - 122.630, 10.120
     - 15.12
     - A ``_14360_``; B ``miss_trap_read_n``; Y ``miss_trap_read_setup_n``
     - A ``spare07_low``; B ``spare07_low``
   * - read data
     - ``spare08_nor_0``
     - NOR2x1_ASAP7_75t_L
     - 137.480, 10.390
     - 18.98
     - A ``miss_trap_address_n``; B ``miss_trap_read_setup_n``; Y ``miss_trap_read``
     - A ``spare08_low``; B ``spare08_low``
   * - read data bit 0
     - ``spare12_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 134.650, 19.040
     - 11.93
     - A1 ``miss_trap_read``; A2 ``miss_trap_value_0``; B1 ``_14247_``; B2 ``_14247_``; Y ``miss_trap_read_next_0``
     - A1 ``spare12_low``; A2 ``spare12_low``; B1 ``spare12_low``; B2 ``spare12_low``
   * - read data bit 1
     - ``spare46_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 148.470, 9.310
     - 17.33
     - A1 ``miss_trap_read``; A2 ``miss_trap_value_1``; B1 ``_14262_``; B2 ``_14262_``; Y ``miss_trap_read_next_1``
     - A1 ``spare46_low``; A2 ``spare46_low``; B1 ``spare46_low``; B2 ``spare46_low``
   * - read data bit 2
     - ``spare15_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 119.580, 11.470
     - 17.17
     - A1 ``miss_trap_read``; A2 ``miss_trap_value_2``; B1 ``_14283_``; B2 ``_14283_``; Y ``miss_trap_read_next_2``
     - A1 ``spare15_low``; A2 ``spare15_low``; B1 ``spare15_low``; B2 ``spare15_low``
   * - read data bit 3
     - ``spare59_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 139.940, 22.000
     - 17.17
     - A1 ``miss_trap_read``; A2 ``miss_trap_value_3``; B1 ``_14292_``; B2 ``_14292_``; Y ``miss_trap_read_next_3``
     - A1 ``spare59_low``; A2 ``spare59_low``; B1 ``spare59_low``; B2 ``spare59_low``
   * - synchroniser bit 0 first stage
     - ``spare00_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 172.120, 61.160
     - 1.30
     - D ``miss_trap_value_0``; QN ``spare00_flop_0_scan``
     - D ``spare00_low``
   * - synchroniser bit 0 second stage
     - ``spare00_inv_1``
     - INVx1_ASAP7_75t_L
     - 173.150, 61.420
     - 1.03
     - A ``spare00_flop_0_scan``; Y ``miss_trap_meta_0``
     - A ``spare00_low``
   * - synchroniser bit 0 second stage
     - ``spare00_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 173.640, 61.970
     - 3.37
     - D ``miss_trap_meta_0``; QN ``spare00_flop_1_scan``
     - D ``spare00_low``
   * - synchroniser bit 1 first stage
     - ``spare02_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 172.610, 63.850
     - 4.24
     - D ``miss_trap_value_1``; QN ``spare02_flop_0_scan``
     - D ``spare02_low``
   * - synchroniser bit 1 second stage
     - ``spare02_inv_0``
     - INVx1_ASAP7_75t_L
     - 172.660, 64.670
     - 3.19
     - A ``spare02_flop_0_scan``; Y ``miss_trap_meta_1``
     - A ``spare02_low``
   * - synchroniser bit 1 second stage
     - ``spare02_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 173.960, 62.770
     - 5.75
     - D ``miss_trap_meta_1``; QN ``spare02_flop_1_scan``
     - D ``spare02_low``
   * - synchroniser bit 2 first stage
     - ``spare01_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 175.470, 62.510
     - 0.54
     - D ``miss_trap_value_2``; QN ``spare01_flop_0_scan``
     - D ``spare01_low``
   * - synchroniser bit 2 second stage
     - ``spare01_inv_1``
     - INVx1_ASAP7_75t_L
     - 175.470, 61.970
     - 2.11
     - A ``spare01_flop_0_scan``; Y ``miss_trap_meta_2``
     - A ``spare01_low``
   * - synchroniser bit 2 second stage
     - ``spare01_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 177.040, 62.510
     - 1.73
     - D ``miss_trap_meta_2``; QN ``spare01_flop_1_scan``
     - D ``spare01_low``
   * - synchroniser bit 3 first stage
     - ``spare03_flop_0``
     - SDFHx1_ASAP7_75t_L
     - 176.230, 63.310
     - 2.05
     - D ``miss_trap_value_3``; QN ``spare03_flop_0_scan``
     - D ``spare03_low``
   * - synchroniser bit 3 second stage
     - ``spare03_inv_1``
     - INVx1_ASAP7_75t_L
     - 175.800, 64.940
     - 1.03
     - A ``spare03_flop_0_scan``; Y ``miss_trap_meta_3``
     - A ``spare03_low``
   * - synchroniser bit 3 second stage
     - ``spare03_flop_1``
     - SDFHx1_ASAP7_75t_L
     - 176.280, 64.390
     - 3.70
     - D ``miss_trap_meta_3``; QN ``spare03_flop_1_scan``
     - D ``spare03_low``
   * - select
     - ``spare00_inv_0``
     - INVx1_ASAP7_75t_L
     - 173.150, 61.700
     - 2.97
     - A ``_05185_``; Y ``miss_trap_type_0_copy``
     - A ``spare00_low``
   * - select
     - ``spare01_inv_0``
     - INVx1_ASAP7_75t_L
     - 175.420, 61.700
     - 2.86
     - A ``miss_trap_type_0_copy``; Y ``miss_trap_type_0_copy_n``
     - A ``spare01_low``
   * - select
     - ``spare02_inv_1``
     - INVx1_ASAP7_75t_L
     - 172.830, 64.670
     - 2.92
     - A ``_05186_``; Y ``miss_trap_type_1_copy``
     - A ``spare02_low``
   * - select
     - ``spare03_inv_0``
     - INVx1_ASAP7_75t_L
     - 175.470, 64.940
     - 2.59
     - A ``miss_trap_type_1_copy``; Y ``miss_trap_type_1_copy_n``
     - A ``spare03_low``
   * - select
     - ``spare00_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 173.100, 61.160
     - 3.56
     - A1 ``miss_trap_type_0_copy``; A2 ``spare02_flop_1_scan``; B1 ``miss_trap_type_0_copy_n``; B2 ``spare00_flop_1_scan``; Y ``miss_trap_select_low_n``
     - A1 ``spare00_low``; A2 ``spare00_low``; B1 ``spare00_low``; B2 ``spare00_low``
   * - select
     - ``spare01_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 176.120, 61.700
     - 5.94
     - A1 ``miss_trap_type_0_copy``; A2 ``spare03_flop_1_scan``; B1 ``miss_trap_type_0_copy_n``; B2 ``spare01_flop_1_scan``; Y ``miss_trap_select_high_n``
     - A1 ``spare01_low``; A2 ``spare01_low``; B1 ``spare01_low``; B2 ``spare01_low``
   * - select
     - ``spare02_ao22_0``
     - AO22x1_ASAP7_75t_L
     - 173.150, 64.670
     - 3.32
     - A1 ``miss_trap_type_1_copy``; A2 ``miss_trap_select_high_n``; B1 ``miss_trap_type_1_copy_n``; B2 ``miss_trap_select_low_n``; Y ``miss_trap_select_n``
     - A1 ``spare02_low``; A2 ``spare02_low``; B1 ``spare02_low``; B2 ``spare02_low``
   * - select
     - ``spare00_nor_1``
     - NOR2x1_ASAP7_75t_L
     - 172.800, 61.700
     - 1.62
     - A ``miss_trap_select_n``; B ``net2712``; Y ``miss_trap_trap_enable``
     - A ``spare00_low``; B ``spare00_low``
   * - trap term
     - ``spare00_nor_0``
     - NOR2x1_ASAP7_75t_L
     - 172.480, 61.700
     - 1.94
     - A ``_10335_``; B ``_10336_``; Y ``miss_trap_miss``
     - A ``spare00_low``; B ``spare00_low``
   * - trap term
     - ``spare00_nand_0``
     - NAND2x1_ASAP7_75t_L
     - 173.880, 61.160
     - 2.27
     - A ``miss_trap_trap_enable``; B ``miss_trap_miss``; Y ``miss_trap_trap_n``
     - A ``spare00_low``; B ``spare00_low``
   * - trap term
     - ``spare00_nand_1``
     - NAND2x1_ASAP7_75t_L
     - 172.150, 61.700
     - 0.57
     - A ``_10356_``; B ``miss_trap_trap_n``; Y ``miss_trap_action_next``
     - A ``spare00_low``; B ``spare00_low``
   * - full flag
     - ``spare08_nand_0``
     - NAND2x1_ASAP7_75t_L
     - 138.510, 9.860
     - 7.78
     - A ``_10153_``; B ``_10156_``; Y ``queue_full_masked_n``
     - A ``spare08_low``; B ``spare08_low``
