.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: North edge, positions in um along x
   :header-rows: 1
   :widths: 30 22 8 12 14 14

   * - Interface
     - Bits
     - Pins
     - Layers
     - First bit
     - Last bit
   * - Memory requests, port 0
     - ``mreq_valid[0]``
     - 1
     - M5
     - 2.172
     - 2.172
   * - Memory requests, port 0
     - ``mreq_write[0]``
     - 1
     - M7
     - 2.192
     - 2.192
   * - Memory requests, port 0
     - ``mreq_credit[0]``
     - 1
     - M5
     - 2.364
     - 2.364
   * - Memory requests, port 0
     - ``mreq_tag[7:0]``
     - 8
     - M5, M7
     - 2.556
     - 3.472
   * - Memory requests, port 0
     - ``mreq_addr[36:0]``
     - 37
     - M5, M7
     - 3.516
     - 8.124
   * - Memory requests, port 0
     - ``mreq_wdata[63:0]``
     - 64
     - M5, M7
     - 8.316
     - 16.380
   * - Memory requests, port 0
     - ``mreq_wcheck[7:0]``
     - 8
     - M5, M7
     - 16.528
     - 17.340
   * - Memory requests, port 1
     - ``mreq_valid[1]``
     - 1
     - M5
     - 17.628
     - 17.628
   * - Memory requests, port 1
     - ``mreq_write[1]``
     - 1
     - M7
     - 17.680
     - 17.680
   * - Memory requests, port 1
     - ``mreq_credit[1]``
     - 1
     - M5
     - 17.820
     - 17.820
   * - Memory requests, port 1
     - ``mreq_tag[15:8]``
     - 8
     - M5, M7
     - 18.012
     - 18.960
   * - Memory requests, port 1
     - ``mreq_addr[73:37]``
     - 37
     - M5, M7
     - 18.972
     - 23.580
   * - Memory requests, port 1
     - ``mreq_wdata[127:64]``
     - 64
     - M5, M7
     - 23.772
     - 31.836
   * - Memory requests, port 1
     - ``mreq_wcheck[15:8]``
     - 8
     - M5, M7
     - 32.016
     - 32.796
   * - Memory requests, port 2
     - ``mreq_valid[2]``
     - 1
     - M5
     - 33.084
     - 33.084
   * - Memory requests, port 2
     - ``mreq_write[2]``
     - 1
     - M7
     - 33.104
     - 33.104
   * - Memory requests, port 2
     - ``mreq_credit[2]``
     - 1
     - M5
     - 33.276
     - 33.276
   * - Memory requests, port 2
     - ``mreq_tag[23:16]``
     - 8
     - M5, M7
     - 33.468
     - 34.384
   * - Memory requests, port 2
     - ``mreq_addr[110:74]``
     - 37
     - M5, M7
     - 34.428
     - 39.036
   * - Memory requests, port 2
     - ``mreq_wdata[191:128]``
     - 64
     - M5, M7
     - 39.228
     - 47.292
   * - Memory requests, port 2
     - ``mreq_wcheck[23:16]``
     - 8
     - M5, M7
     - 47.440
     - 48.252
   * - Memory requests, port 3
     - ``mreq_write[3]``
     - 1
     - M7
     - 48.528
     - 48.528
   * - Memory requests, port 3
     - ``mreq_valid[3]``
     - 1
     - M5
     - 48.540
     - 48.540
   * - Memory requests, port 3
     - ``mreq_credit[3]``
     - 1
     - M5
     - 48.732
     - 48.732
   * - Memory requests, port 3
     - ``mreq_tag[31:24]``
     - 8
     - M5, M7
     - 48.924
     - 49.808
   * - Memory requests, port 3
     - ``mreq_addr[147:111]``
     - 37
     - M5, M7
     - 49.884
     - 54.492
   * - Memory requests, port 3
     - ``mreq_wdata[255:192]``
     - 64
     - M5, M7
     - 54.684
     - 62.748
   * - Memory requests, port 3
     - ``mreq_wcheck[31:24]``
     - 8
     - M5, M7
     - 62.864
     - 63.708
   * - Memory responses, channel 0
     - ``mrsp_valid[0]``
     - 1
     - M5
     - 91.980
     - 91.980
   * - Response credits
     - ``mrsp_credit[3:0]``
     - 4
     - M5, M7
     - 91.984
     - 123.660
   * - Memory responses, channel 0
     - ``mrsp_tag[7:0]``
     - 8
     - M5, M7
     - 92.172
     - 93.132
   * - Memory responses, channel 0
     - ``mrsp_check[7:0]``
     - 8
     - M5, M7
     - 93.264
     - 94.092
   * - Memory responses, channel 0
     - ``mrsp_data[63:0]``
     - 64
     - M5, M7
     - 94.284
     - 102.348
   * - Memory responses, channel 1
     - ``mrsp_valid[1]``
     - 1
     - M7
     - 102.480
     - 102.480
   * - Memory responses, channel 1
     - ``mrsp_tag[15:8]``
     - 8
     - M5, M7
     - 102.732
     - 103.504
   * - Memory responses, channel 1
     - ``mrsp_check[15:8]``
     - 8
     - M5, M7
     - 103.760
     - 104.652
   * - Memory responses, channel 1
     - ``mrsp_data[127:64]``
     - 64
     - M5, M7
     - 104.784
     - 112.720
   * - Memory responses, channel 2
     - ``mrsp_valid[2]``
     - 1
     - M7
     - 112.976
     - 112.976
   * - Memory responses, channel 2
     - ``mrsp_tag[23:16]``
     - 8
     - M5, M7
     - 113.232
     - 114.060
   * - Memory responses, channel 2
     - ``mrsp_check[23:16]``
     - 8
     - M5, M7
     - 114.252
     - 115.024
   * - Memory responses, channel 2
     - ``mrsp_data[191:128]``
     - 64
     - M5, M7
     - 115.280
     - 123.276
   * - Memory responses, channel 3
     - ``mrsp_valid[3]``
     - 1
     - M5
     - 123.468
     - 123.468
   * - Memory responses, channel 3
     - ``mrsp_tag[31:24]``
     - 8
     - M5, M7
     - 123.728
     - 124.620
   * - Memory responses, channel 3
     - ``mrsp_check[31:24]``
     - 8
     - M5, M7
     - 124.752
     - 125.580
   * - Memory responses, channel 3
     - ``mrsp_data[255:192]``
     - 64
     - M5, M7
     - 125.772
     - 133.836
   * - Memory requests, port 4
     - ``mreq_valid[4]``
     - 1
     - M5
     - 134.076
     - 134.076
   * - Memory requests, port 4
     - ``mreq_write[4]``
     - 1
     - M7
     - 134.096
     - 134.096
   * - Memory requests, port 4
     - ``mreq_credit[4]``
     - 1
     - M5
     - 134.268
     - 134.268
   * - Memory requests, port 4
     - ``mreq_tag[39:32]``
     - 8
     - M5, M7
     - 134.460
     - 135.376
   * - Memory requests, port 4
     - ``mreq_addr[184:148]``
     - 37
     - M5, M7
     - 135.420
     - 140.028
   * - Memory requests, port 4
     - ``mreq_wdata[319:256]``
     - 64
     - M5, M7
     - 140.220
     - 148.284
   * - Memory requests, port 4
     - ``mreq_wcheck[39:32]``
     - 8
     - M5, M7
     - 148.432
     - 149.244
   * - Memory requests, port 5
     - ``mreq_valid[5]``
     - 1
     - M5
     - 149.484
     - 149.484
   * - Memory requests, port 5
     - ``mreq_write[5]``
     - 1
     - M7
     - 149.520
     - 149.520
   * - Memory requests, port 5
     - ``mreq_credit[5]``
     - 1
     - M5
     - 149.676
     - 149.676
   * - Memory requests, port 5
     - ``mreq_tag[47:40]``
     - 8
     - M5, M7
     - 149.868
     - 150.800
   * - Memory requests, port 5
     - ``mreq_addr[221:185]``
     - 37
     - M5, M7
     - 150.828
     - 155.436
   * - Memory requests, port 5
     - ``mreq_wdata[383:320]``
     - 64
     - M5, M7
     - 155.628
     - 163.692
   * - Memory requests, port 5
     - ``mreq_wcheck[47:40]``
     - 8
     - M5, M7
     - 163.856
     - 164.652
   * - Memory requests, port 6
     - ``mreq_valid[6]``
     - 1
     - M5
     - 164.844
     - 164.844
   * - Memory requests, port 6
     - ``mreq_write[6]``
     - 1
     - M7
     - 164.880
     - 164.880
   * - Memory requests, port 6
     - ``mreq_credit[6]``
     - 1
     - M5
     - 165.036
     - 165.036
   * - Memory requests, port 6
     - ``mreq_tag[55:48]``
     - 8
     - M5, M7
     - 165.228
     - 166.160
   * - Memory requests, port 6
     - ``mreq_addr[258:222]``
     - 37
     - M5, M7
     - 166.188
     - 170.796
   * - Memory requests, port 6
     - ``mreq_wdata[447:384]``
     - 64
     - M5, M7
     - 170.988
     - 179.052
   * - Memory requests, port 6
     - ``mreq_wcheck[55:48]``
     - 8
     - M5, M7
     - 179.216
     - 180.012
   * - Memory requests, port 7
     - ``mreq_valid[7]``
     - 1
     - M5
     - 180.252
     - 180.252
   * - Memory requests, port 7
     - ``mreq_write[7]``
     - 1
     - M7
     - 180.304
     - 180.304
   * - Memory requests, port 7
     - ``mreq_credit[7]``
     - 1
     - M5
     - 180.444
     - 180.444
   * - Memory requests, port 7
     - ``mreq_tag[63:56]``
     - 8
     - M5, M7
     - 180.636
     - 181.584
   * - Memory requests, port 7
     - ``mreq_addr[295:259]``
     - 37
     - M5, M7
     - 181.596
     - 186.204
   * - Memory requests, port 7
     - ``mreq_wdata[511:448]``
     - 64
     - M5, M7
     - 186.396
     - 194.460
   * - Memory requests, port 7
     - ``mreq_wcheck[63:56]``
     - 8
     - M5, M7
     - 194.640
     - 195.420

.. list-table:: South edge, positions in um along x
   :header-rows: 1
   :widths: 30 22 8 12 14 14

   * - Interface
     - Bits
     - Pins
     - Layers
     - First bit
     - Last bit
   * - Store data
     - ``st_valid``
     - 1
     - M5
     - 2.364
     - 2.364
   * - Store data
     - ``st_ready``
     - 1
     - M5
     - 2.748
     - 2.748
   * - Store data
     - ``st_mask[1:0]``
     - 2
     - M5
     - 3.324
     - 3.900
   * - Store data
     - ``st_data[127:0]``
     - 128
     - M5
     - 4.284
     - 68.796
   * - Dispatch
     - ``disp_valid``
     - 1
     - M5
     - 69.468
     - 69.468
   * - Dispatch
     - ``disp_ready``
     - 1
     - M5
     - 70.044
     - 70.044
   * - Dispatch
     - ``disp_store``
     - 1
     - M5
     - 70.620
     - 70.620
   * - Dispatch
     - ``disp_tag[7:0]``
     - 8
     - M5
     - 71.196
     - 75.420
   * - Dispatch
     - ``disp_vl[8:0]``
     - 9
     - M5
     - 75.996
     - 80.796
   * - Dispatch
     - ``disp_base[39:0]``
     - 40
     - M5
     - 81.372
     - 105.948
   * - Core clock and reset
     - ``clk``
     - 1
     - M5
     - 98.076
     - 98.076
   * - Core clock and reset
     - ``rst_n``
     - 1
     - M5
     - 98.844
     - 98.844
   * - Dispatch
     - ``disp_stride[36:0]``
     - 37
     - M5
     - 106.524
     - 128.028
   * - Register-file drain
     - ``vrf_valid``
     - 1
     - M5
     - 128.556
     - 128.556
   * - Register-file drain
     - ``vrf_ready``
     - 1
     - M5
     - 128.748
     - 128.748
   * - Register-file drain
     - ``vrf_last``
     - 1
     - M5
     - 129.132
     - 129.132
   * - Register-file drain
     - ``vrf_index[5:0]``
     - 6
     - M5
     - 129.324
     - 130.476
   * - Register-file drain
     - ``vrf_tag[7:0]``
     - 8
     - M5
     - 130.668
     - 132.396
   * - Register-file drain
     - ``vrf_mask[3:0]``
     - 4
     - M5
     - 132.588
     - 133.356
   * - Register-file drain
     - ``vrf_error[3:0]``
     - 4
     - M5
     - 133.548
     - 134.316
   * - Register-file drain
     - ``vrf_data[255:0]``
     - 256
     - M5
     - 134.508
     - 195.372

.. list-table:: West edge, positions in um along y
   :header-rows: 1
   :widths: 30 22 8 12 14 14

   * - Interface
     - Bits
     - Pins
     - Layers
     - First bit
     - Last bit
   * - Scan
     - ``scan_en``
     - 1
     - M4
     - 2.748
     - 2.748
   * - Scan
     - ``scan_in[23:0]``
     - 24
     - M4
     - 3.900
     - 62.844
   * - Scan
     - ``scan_out[23:0]``
     - 24
     - M4
     - 5.244
     - 64.188
   * - Test access port
     - ``tck``
     - 1
     - M4
     - 65.340
     - 65.340
   * - Test access port
     - ``trst_n``
     - 1
     - M4
     - 66.684
     - 66.684
   * - Test access port
     - ``tms``
     - 1
     - M4
     - 68.028
     - 68.028
   * - Test access port
     - ``tdi``
     - 1
     - M4
     - 69.180
     - 69.180
   * - Test access port
     - ``tdo``
     - 1
     - M4
     - 70.524
     - 70.524
   * - Register ring
     - ``ring_clk``
     - 1
     - M4
     - 71.868
     - 71.868
   * - Register ring
     - ``ring_rst_n``
     - 1
     - M4
     - 73.020
     - 73.020
   * - Register ring
     - ``ring_in_valid``
     - 1
     - M4
     - 74.364
     - 74.364
   * - Register ring
     - ``ring_in_data[7:0]``
     - 8
     - M4
     - 75.708
     - 84.540
   * - Register ring
     - ``ring_out_valid``
     - 1
     - M4
     - 85.884
     - 85.884
   * - Register ring
     - ``ring_out_data[7:0]``
     - 8
     - M4
     - 87.228
     - 96.060
