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
     - M3
     - 2.169
     - 2.169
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
     - M3, M5, M7
     - 2.457
     - 3.216
   * - Memory requests, port 0
     - ``mreq_addr[36:0]``
     - 37
     - M3, M5, M7
     - 3.324
     - 7.312
   * - Memory requests, port 0
     - ``mreq_wdata[63:0]``
     - 64
     - M3, M5, M7
     - 7.353
     - 14.265
   * - Memory requests, port 0
     - ``mreq_wcheck[7:0]``
     - 8
     - M3, M5, M7
     - 14.268
     - 15.129
   * - Memory requests, port 1
     - ``mreq_valid[1]``
     - 1
     - M3
     - 15.381
     - 15.381
   * - Memory requests, port 1
     - ``mreq_write[1]``
     - 1
     - M7
     - 15.440
     - 15.440
   * - Memory requests, port 1
     - ``mreq_credit[1]``
     - 1
     - M5
     - 15.612
     - 15.612
   * - Memory requests, port 1
     - ``mreq_tag[15:8]``
     - 8
     - M5, M7
     - 15.696
     - 16.464
   * - Memory requests, port 1
     - ``mreq_addr[73:37]``
     - 37
     - M3, M5, M7
     - 16.572
     - 20.560
   * - Memory requests, port 1
     - ``mreq_wdata[127:64]``
     - 64
     - M3, M5, M7
     - 20.565
     - 27.477
   * - Memory requests, port 1
     - ``mreq_wcheck[15:8]``
     - 8
     - M3, M5, M7
     - 27.516
     - 28.341
   * - Memory requests, port 2
     - ``mreq_valid[2]``
     - 1
     - M3
     - 28.593
     - 28.593
   * - Memory requests, port 2
     - ``mreq_write[2]``
     - 1
     - M7
     - 28.624
     - 28.624
   * - Memory requests, port 2
     - ``mreq_credit[2]``
     - 1
     - M5
     - 28.812
     - 28.812
   * - Memory requests, port 2
     - ``mreq_tag[23:16]``
     - 8
     - M3, M5, M7
     - 28.881
     - 29.648
   * - Memory requests, port 2
     - ``mreq_addr[110:74]``
     - 37
     - M3, M5, M7
     - 29.772
     - 33.744
   * - Memory requests, port 2
     - ``mreq_wdata[191:128]``
     - 64
     - M3, M5, M7
     - 33.777
     - 40.689
   * - Memory requests, port 2
     - ``mreq_wcheck[23:16]``
     - 8
     - M3, M5, M7
     - 40.716
     - 41.553
   * - Memory requests, port 3
     - ``mreq_write[3]``
     - 1
     - M3
     - 41.805
     - 41.805
   * - Memory requests, port 3
     - ``mreq_valid[3]``
     - 1
     - M7
     - 41.872
     - 41.872
   * - Memory requests, port 3
     - ``mreq_credit[3]``
     - 1
     - M5
     - 42.060
     - 42.060
   * - Memory requests, port 3
     - ``mreq_tag[31:24]``
     - 8
     - M3, M5, M7
     - 42.128
     - 42.896
   * - Memory requests, port 3
     - ``mreq_addr[147:111]``
     - 37
     - M3, M5, M7
     - 43.020
     - 46.989
   * - Memory requests, port 3
     - ``mreq_wdata[255:192]``
     - 64
     - M3, M5, M7
     - 47.133
     - 53.904
   * - Memory requests, port 3
     - ``mreq_wcheck[31:24]``
     - 8
     - M3, M5, M7
     - 53.964
     - 54.765
   * - Memory responses, channel 0
     - ``mrsp_valid[0]``
     - 1
     - M3
     - 83.025
     - 83.025
   * - Response credits
     - ``mrsp_credit[3:0]``
     - 4
     - M3, M5, M7
     - 83.088
     - 109.200
   * - Memory responses, channel 0
     - ``mrsp_tag[7:0]``
     - 8
     - M3, M5, M7
     - 83.244
     - 84.012
   * - Memory responses, channel 0
     - ``mrsp_check[7:0]``
     - 8
     - M3, M5
     - 84.033
     - 84.780
   * - Memory responses, channel 0
     - ``mrsp_data[63:0]``
     - 64
     - M3, M5, M7
     - 84.897
     - 91.536
   * - Memory responses, channel 1
     - ``mrsp_valid[1]``
     - 1
     - M5
     - 91.692
     - 91.692
   * - Memory responses, channel 1
     - ``mrsp_tag[15:8]``
     - 8
     - M3, M5, M7
     - 91.953
     - 92.652
   * - Memory responses, channel 1
     - ``mrsp_check[15:8]``
     - 8
     - M3, M5, M7
     - 92.816
     - 93.537
   * - Memory responses, channel 1
     - ``mrsp_data[127:64]``
     - 64
     - M3, M5, M7
     - 93.612
     - 100.305
   * - Memory responses, channel 2
     - ``mrsp_valid[2]``
     - 1
     - M3
     - 100.449
     - 100.449
   * - Memory responses, channel 2
     - ``mrsp_tag[23:16]``
     - 8
     - M3, M5, M7
     - 100.593
     - 101.313
   * - Memory responses, channel 2
     - ``mrsp_check[23:16]``
     - 8
     - M3, M5, M7
     - 101.484
     - 102.252
   * - Memory responses, channel 2
     - ``mrsp_data[191:128]``
     - 64
     - M3, M5, M7
     - 102.321
     - 108.972
   * - Memory responses, channel 3
     - ``mrsp_valid[3]``
     - 1
     - M5
     - 109.164
     - 109.164
   * - Memory responses, channel 3
     - ``mrsp_tag[31:24]``
     - 8
     - M3, M5, M7
     - 109.356
     - 110.097
   * - Memory responses, channel 3
     - ``mrsp_check[31:24]``
     - 8
     - M3, M5, M7
     - 110.224
     - 110.961
   * - Memory responses, channel 3
     - ``mrsp_data[255:192]``
     - 64
     - M3, M5, M7
     - 110.992
     - 117.729
   * - Memory requests, port 4
     - ``mreq_valid[4]``
     - 1
     - M5
     - 117.900
     - 117.900
   * - Memory requests, port 4
     - ``mreq_write[4]``
     - 1
     - M7
     - 117.968
     - 117.968
   * - Memory requests, port 4
     - ``mreq_credit[4]``
     - 1
     - M5
     - 118.092
     - 118.092
   * - Memory requests, port 4
     - ``mreq_tag[39:32]``
     - 8
     - M3, M5, M7
     - 118.197
     - 118.917
   * - Memory requests, port 4
     - ``mreq_addr[184:148]``
     - 37
     - M3, M5, M7
     - 119.052
     - 122.832
   * - Memory requests, port 4
     - ``mreq_wdata[319:256]``
     - 64
     - M3, M5, M7
     - 122.949
     - 129.573
   * - Memory requests, port 4
     - ``mreq_wcheck[39:32]``
     - 8
     - M3, M5, M7
     - 129.717
     - 130.437
   * - Memory requests, port 5
     - ``mreq_valid[5]``
     - 1
     - M3
     - 130.653
     - 130.653
   * - Memory requests, port 5
     - ``mreq_write[5]``
     - 1
     - M7
     - 130.704
     - 130.704
   * - Memory requests, port 5
     - ``mreq_credit[5]``
     - 1
     - M5
     - 130.860
     - 130.860
   * - Memory requests, port 5
     - ``mreq_tag[47:40]``
     - 8
     - M3, M5, M7
     - 130.941
     - 131.661
   * - Memory requests, port 5
     - ``mreq_addr[221:185]``
     - 37
     - M3, M5, M7
     - 131.805
     - 135.568
   * - Memory requests, port 5
     - ``mreq_wdata[383:320]``
     - 64
     - M3, M5, M7
     - 135.693
     - 142.317
   * - Memory requests, port 5
     - ``mreq_wcheck[47:40]``
     - 8
     - M3, M5
     - 142.461
     - 143.181
   * - Memory requests, port 6
     - ``mreq_valid[6]``
     - 1
     - M3
     - 143.397
     - 143.397
   * - Memory requests, port 6
     - ``mreq_write[6]``
     - 1
     - M7
     - 143.440
     - 143.440
   * - Memory requests, port 6
     - ``mreq_credit[6]``
     - 1
     - M5
     - 143.628
     - 143.628
   * - Memory requests, port 6
     - ``mreq_tag[55:48]``
     - 8
     - M3, M5, M7
     - 143.685
     - 144.405
   * - Memory requests, port 6
     - ``mreq_addr[258:222]``
     - 37
     - M3, M5, M7
     - 144.549
     - 148.304
   * - Memory requests, port 6
     - ``mreq_wdata[447:384]``
     - 64
     - M3, M5, M7
     - 148.437
     - 155.061
   * - Memory requests, port 6
     - ``mreq_wcheck[55:48]``
     - 8
     - M3, M5
     - 155.205
     - 155.925
   * - Memory requests, port 7
     - ``mreq_valid[7]``
     - 1
     - M3
     - 156.141
     - 156.141
   * - Memory requests, port 7
     - ``mreq_write[7]``
     - 1
     - M7
     - 156.176
     - 156.176
   * - Memory requests, port 7
     - ``mreq_credit[7]``
     - 1
     - M5
     - 156.348
     - 156.348
   * - Memory requests, port 7
     - ``mreq_tag[63:56]``
     - 8
     - M3, M5, M7
     - 156.429
     - 157.149
   * - Memory requests, port 7
     - ``mreq_addr[295:259]``
     - 37
     - M3, M5, M7
     - 157.293
     - 161.040
   * - Memory requests, port 7
     - ``mreq_wdata[511:448]``
     - 64
     - M3, M5, M7
     - 161.181
     - 167.805
   * - Memory requests, port 7
     - ``mreq_wcheck[63:56]``
     - 8
     - M3, M5
     - 167.949
     - 168.669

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
     - 3.132
     - 3.516
   * - Store data
     - ``st_data[127:0]``
     - 128
     - M5
     - 4.092
     - 59.388
   * - Dispatch
     - ``disp_valid``
     - 1
     - M5
     - 60.108
     - 60.108
   * - Dispatch
     - ``disp_ready``
     - 1
     - M5
     - 60.684
     - 60.684
   * - Dispatch
     - ``disp_store``
     - 1
     - M5
     - 61.068
     - 61.068
   * - Dispatch
     - ``disp_tag[7:0]``
     - 8
     - M5
     - 61.644
     - 65.292
   * - Dispatch
     - ``disp_vl[8:0]``
     - 9
     - M5
     - 65.868
     - 69.900
   * - Dispatch
     - ``disp_base[39:0]``
     - 40
     - M5
     - 70.476
     - 91.596
   * - Core clock and reset
     - ``clk``
     - 1
     - M5
     - 84.876
     - 84.876
   * - Core clock and reset
     - ``rst_n``
     - 1
     - M5
     - 85.452
     - 85.452
   * - Dispatch
     - ``disp_stride[36:0]``
     - 37
     - M5
     - 92.172
     - 110.796
   * - Register-file drain
     - ``vrf_valid``
     - 1
     - M5
     - 111.180
     - 111.180
   * - Register-file drain
     - ``vrf_ready``
     - 1
     - M5
     - 111.372
     - 111.372
   * - Register-file drain
     - ``vrf_last``
     - 1
     - M5
     - 111.564
     - 111.564
   * - Register-file drain
     - ``vrf_index[5:0]``
     - 6
     - M5
     - 111.756
     - 112.908
   * - Register-file drain
     - ``vrf_tag[7:0]``
     - 8
     - M5
     - 113.100
     - 114.444
   * - Register-file drain
     - ``vrf_mask[3:0]``
     - 4
     - M5
     - 114.636
     - 115.212
   * - Register-file drain
     - ``vrf_error[3:0]``
     - 4
     - M5
     - 115.404
     - 116.172
   * - Register-file drain
     - ``vrf_data[255:0]``
     - 256
     - M5
     - 116.364
     - 168.588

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
     - 4.284
     - 72.444
   * - Scan
     - ``scan_out[23:0]``
     - 24
     - M4
     - 5.820
     - 73.980
   * - Test access port
     - ``tck``
     - 1
     - M4
     - 75.324
     - 75.324
   * - Test access port
     - ``trst_n``
     - 1
     - M4
     - 76.860
     - 76.860
   * - Test access port
     - ``tms``
     - 1
     - M4
     - 78.396
     - 78.396
   * - Test access port
     - ``tdi``
     - 1
     - M4
     - 79.932
     - 79.932
   * - Test access port
     - ``tdo``
     - 1
     - M4
     - 81.276
     - 81.276
   * - Register ring
     - ``ring_clk``
     - 1
     - M4
     - 82.812
     - 82.812
   * - Register ring
     - ``ring_rst_n``
     - 1
     - M4
     - 84.348
     - 84.348
   * - Register ring
     - ``ring_in_valid``
     - 1
     - M4
     - 85.692
     - 85.692
   * - Register ring
     - ``ring_in_data[7:0]``
     - 8
     - M4
     - 87.228
     - 97.596
   * - Register ring
     - ``ring_out_valid``
     - 1
     - M4
     - 99.132
     - 99.132
   * - Register ring
     - ``ring_out_data[7:0]``
     - 8
     - M4
     - 100.668
     - 111.036
