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
     - M7
     - 2.448
     - 2.448
   * - Memory requests, port 0
     - ``mreq_tag[7:0]``
     - 8
     - M5, M7
     - 2.556
     - 3.516
   * - Memory requests, port 0
     - ``mreq_addr[36:0]``
     - 37
     - M5, M7
     - 3.708
     - 8.508
   * - Memory requests, port 0
     - ``mreq_wdata[63:0]``
     - 64
     - M5, M7
     - 8.700
     - 17.296
   * - Memory requests, port 0
     - ``mreq_wcheck[7:0]``
     - 8
     - M5, M7
     - 17.340
     - 18.320
   * - Memory requests, port 1
     - ``mreq_valid[1]``
     - 1
     - M5
     - 18.636
     - 18.636
   * - Memory requests, port 1
     - ``mreq_write[1]``
     - 1
     - M7
     - 18.640
     - 18.640
   * - Memory requests, port 1
     - ``mreq_credit[1]``
     - 1
     - M7
     - 18.896
     - 18.896
   * - Memory requests, port 1
     - ``mreq_tag[15:8]``
     - 8
     - M5, M7
     - 19.020
     - 19.980
   * - Memory requests, port 1
     - ``mreq_addr[73:37]``
     - 37
     - M5, M7
     - 20.172
     - 24.972
   * - Memory requests, port 1
     - ``mreq_wdata[127:64]``
     - 64
     - M5, M7
     - 25.164
     - 33.744
   * - Memory requests, port 1
     - ``mreq_wcheck[15:8]``
     - 8
     - M5, M7
     - 33.804
     - 34.768
   * - Memory requests, port 2
     - ``mreq_valid[2]``
     - 1
     - M5
     - 35.052
     - 35.052
   * - Memory requests, port 2
     - ``mreq_write[2]``
     - 1
     - M7
     - 35.088
     - 35.088
   * - Memory requests, port 2
     - ``mreq_credit[2]``
     - 1
     - M7
     - 35.344
     - 35.344
   * - Memory requests, port 2
     - ``mreq_tag[23:16]``
     - 8
     - M5, M7
     - 35.436
     - 36.396
   * - Memory requests, port 2
     - ``mreq_addr[110:74]``
     - 37
     - M5, M7
     - 36.588
     - 41.388
   * - Memory requests, port 2
     - ``mreq_wdata[191:128]``
     - 64
     - M5, M7
     - 41.580
     - 50.192
   * - Memory requests, port 2
     - ``mreq_wcheck[23:16]``
     - 8
     - M5, M7
     - 50.220
     - 51.216
   * - Memory requests, port 3
     - ``mreq_write[3]``
     - 1
     - M5
     - 51.516
     - 51.516
   * - Memory requests, port 3
     - ``mreq_valid[3]``
     - 1
     - M7
     - 51.536
     - 51.536
   * - Memory requests, port 3
     - ``mreq_credit[3]``
     - 1
     - M7
     - 51.792
     - 51.792
   * - Memory requests, port 3
     - ``mreq_tag[31:24]``
     - 8
     - M5, M7
     - 51.900
     - 52.860
   * - Memory requests, port 3
     - ``mreq_addr[147:111]``
     - 37
     - M5, M7
     - 53.052
     - 57.852
   * - Memory requests, port 3
     - ``mreq_wdata[255:192]``
     - 64
     - M5, M7
     - 58.192
     - 66.640
   * - Memory requests, port 3
     - ``mreq_wcheck[31:24]``
     - 8
     - M5, M7
     - 66.684
     - 67.664
   * - Memory responses, channel 0
     - ``mrsp_valid[0]``
     - 1
     - M5
     - 95.916
     - 95.916
   * - Response credits
     - ``mrsp_credit[3:0]``
     - 4
     - M5, M7
     - 95.952
     - 129.900
   * - Memory responses, channel 0
     - ``mrsp_tag[7:0]``
     - 8
     - M5, M7
     - 96.208
     - 97.068
   * - Memory responses, channel 0
     - ``mrsp_check[7:0]``
     - 8
     - M5, M7
     - 97.260
     - 98.220
   * - Memory responses, channel 0
     - ``mrsp_data[63:0]``
     - 64
     - M5, M7
     - 98.412
     - 107.052
   * - Memory responses, channel 1
     - ``mrsp_valid[1]``
     - 1
     - M7
     - 107.216
     - 107.216
   * - Memory responses, channel 1
     - ``mrsp_tag[15:8]``
     - 8
     - M5, M7
     - 107.436
     - 108.396
   * - Memory responses, channel 1
     - ``mrsp_check[15:8]``
     - 8
     - M5, M7
     - 108.496
     - 109.520
   * - Memory responses, channel 1
     - ``mrsp_data[127:64]``
     - 64
     - M5, M7
     - 109.548
     - 118.224
   * - Memory responses, channel 2
     - ``mrsp_valid[2]``
     - 1
     - M7
     - 118.480
     - 118.480
   * - Memory responses, channel 2
     - ``mrsp_tag[23:16]``
     - 8
     - M5, M7
     - 118.736
     - 119.724
   * - Memory responses, channel 2
     - ``mrsp_check[23:16]``
     - 8
     - M5, M7
     - 119.760
     - 120.784
   * - Memory responses, channel 2
     - ``mrsp_data[191:128]``
     - 64
     - M5, M7
     - 120.876
     - 129.516
   * - Memory responses, channel 3
     - ``mrsp_valid[3]``
     - 1
     - M5
     - 129.708
     - 129.708
   * - Memory responses, channel 3
     - ``mrsp_tag[31:24]``
     - 8
     - M5, M7
     - 130.000
     - 131.024
   * - Memory responses, channel 3
     - ``mrsp_check[31:24]``
     - 8
     - M5, M7
     - 131.052
     - 132.048
   * - Memory responses, channel 3
     - ``mrsp_data[255:192]``
     - 64
     - M5, M7
     - 132.204
     - 140.844
   * - Memory requests, port 4
     - ``mreq_valid[4]``
     - 1
     - M5
     - 141.228
     - 141.228
   * - Memory requests, port 4
     - ``mreq_write[4]``
     - 1
     - M7
     - 141.264
     - 141.264
   * - Memory requests, port 4
     - ``mreq_credit[4]``
     - 1
     - M7
     - 141.520
     - 141.520
   * - Memory requests, port 4
     - ``mreq_tag[39:32]``
     - 8
     - M5, M7
     - 141.612
     - 142.572
   * - Memory requests, port 4
     - ``mreq_addr[184:148]``
     - 37
     - M5, M7
     - 142.764
     - 147.664
   * - Memory requests, port 4
     - ``mreq_wdata[319:256]``
     - 64
     - M5, M7
     - 147.756
     - 156.396
   * - Memory requests, port 4
     - ``mreq_wcheck[39:32]``
     - 8
     - M5, M7
     - 156.588
     - 157.548
   * - Memory requests, port 5
     - ``mreq_valid[5]``
     - 1
     - M5
     - 157.836
     - 157.836
   * - Memory requests, port 5
     - ``mreq_write[5]``
     - 1
     - M7
     - 157.840
     - 157.840
   * - Memory requests, port 5
     - ``mreq_credit[5]``
     - 1
     - M7
     - 158.096
     - 158.096
   * - Memory requests, port 5
     - ``mreq_tag[47:40]``
     - 8
     - M5, M7
     - 158.220
     - 159.180
   * - Memory requests, port 5
     - ``mreq_addr[221:185]``
     - 37
     - M5, M7
     - 159.372
     - 164.240
   * - Memory requests, port 5
     - ``mreq_wdata[383:320]``
     - 64
     - M5, M7
     - 164.364
     - 173.004
   * - Memory requests, port 5
     - ``mreq_wcheck[47:40]``
     - 8
     - M5, M7
     - 173.196
     - 174.156
   * - Memory requests, port 6
     - ``mreq_valid[6]``
     - 1
     - M5
     - 174.396
     - 174.396
   * - Memory requests, port 6
     - ``mreq_write[6]``
     - 1
     - M7
     - 174.416
     - 174.416
   * - Memory requests, port 6
     - ``mreq_credit[6]``
     - 1
     - M7
     - 174.672
     - 174.672
   * - Memory requests, port 6
     - ``mreq_tag[55:48]``
     - 8
     - M5, M7
     - 174.780
     - 175.740
   * - Memory requests, port 6
     - ``mreq_addr[258:222]``
     - 37
     - M5, M7
     - 175.932
     - 180.816
   * - Memory requests, port 6
     - ``mreq_wdata[447:384]``
     - 64
     - M5, M7
     - 180.924
     - 189.564
   * - Memory requests, port 6
     - ``mreq_wcheck[55:48]``
     - 8
     - M5, M7
     - 189.756
     - 190.716
   * - Memory requests, port 7
     - ``mreq_valid[7]``
     - 1
     - M5
     - 190.956
     - 190.956
   * - Memory requests, port 7
     - ``mreq_write[7]``
     - 1
     - M7
     - 190.992
     - 190.992
   * - Memory requests, port 7
     - ``mreq_credit[7]``
     - 1
     - M7
     - 191.248
     - 191.248
   * - Memory requests, port 7
     - ``mreq_tag[63:56]``
     - 8
     - M5, M7
     - 191.340
     - 192.300
   * - Memory requests, port 7
     - ``mreq_addr[295:259]``
     - 37
     - M5, M7
     - 192.492
     - 197.392
   * - Memory requests, port 7
     - ``mreq_wdata[511:448]``
     - 64
     - M5, M7
     - 197.484
     - 206.124
   * - Memory requests, port 7
     - ``mreq_wcheck[63:56]``
     - 8
     - M5, M7
     - 206.316
     - 207.276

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
     - 2.940
     - 2.940
   * - Store data
     - ``st_mask[1:0]``
     - 2
     - M5
     - 3.516
     - 3.900
   * - Store data
     - ``st_data[127:0]``
     - 128
     - M5
     - 4.476
     - 73.020
   * - Dispatch
     - ``disp_valid``
     - 1
     - M5
     - 73.644
     - 73.644
   * - Dispatch
     - ``disp_ready``
     - 1
     - M5
     - 74.220
     - 74.220
   * - Dispatch
     - ``disp_store``
     - 1
     - M5
     - 74.988
     - 74.988
   * - Dispatch
     - ``disp_tag[7:0]``
     - 8
     - M5
     - 75.564
     - 79.980
   * - Dispatch
     - ``disp_vl[8:0]``
     - 9
     - M5
     - 80.556
     - 85.740
   * - Dispatch
     - ``disp_base[39:0]``
     - 40
     - M5
     - 86.316
     - 112.428
   * - Core clock and reset
     - ``clk``
     - 1
     - M5
     - 104.172
     - 104.172
   * - Core clock and reset
     - ``rst_n``
     - 1
     - M5
     - 104.748
     - 104.748
   * - Dispatch
     - ``disp_stride[36:0]``
     - 37
     - M5
     - 113.004
     - 135.852
   * - Register-file drain
     - ``vrf_valid``
     - 1
     - M5
     - 136.284
     - 136.284
   * - Register-file drain
     - ``vrf_ready``
     - 1
     - M5
     - 136.476
     - 136.476
   * - Register-file drain
     - ``vrf_last``
     - 1
     - M5
     - 136.860
     - 136.860
   * - Register-file drain
     - ``vrf_index[5:0]``
     - 6
     - M5
     - 137.052
     - 138.396
   * - Register-file drain
     - ``vrf_tag[7:0]``
     - 8
     - M5
     - 138.588
     - 140.316
   * - Register-file drain
     - ``vrf_mask[3:0]``
     - 4
     - M5
     - 140.700
     - 141.468
   * - Register-file drain
     - ``vrf_error[3:0]``
     - 4
     - M5
     - 141.660
     - 142.428
   * - Register-file drain
     - ``vrf_data[255:0]``
     - 256
     - M5
     - 142.620
     - 207.324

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
     - 4.092
     - 66.492
   * - Scan
     - ``scan_out[23:0]``
     - 24
     - M4
     - 5.436
     - 67.836
   * - Test access port
     - ``tck``
     - 1
     - M4
     - 69.180
     - 69.180
   * - Test access port
     - ``trst_n``
     - 1
     - M4
     - 70.524
     - 70.524
   * - Test access port
     - ``tms``
     - 1
     - M4
     - 71.868
     - 71.868
   * - Test access port
     - ``tdi``
     - 1
     - M4
     - 73.404
     - 73.404
   * - Test access port
     - ``tdo``
     - 1
     - M4
     - 74.748
     - 74.748
   * - Register ring
     - ``ring_clk``
     - 1
     - M4
     - 76.092
     - 76.092
   * - Register ring
     - ``ring_rst_n``
     - 1
     - M4
     - 77.436
     - 77.436
   * - Register ring
     - ``ring_in_valid``
     - 1
     - M4
     - 78.780
     - 78.780
   * - Register ring
     - ``ring_in_data[7:0]``
     - 8
     - M4
     - 80.124
     - 89.532
   * - Register ring
     - ``ring_out_valid``
     - 1
     - M4
     - 90.876
     - 90.876
   * - Register ring
     - ``ring_out_data[7:0]``
     - 8
     - M4
     - 92.220
     - 101.820
