.. Written by flow/interface_tables.py from make flat-timing on run F13; do not edit.

.. list-table:: gtpu_slice, flat timing of run F13 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 136.0, 88.4, 133.6, 88.7
     - 81.2
   * - key_credit
     - out
     - 430
     - 84.1, 243.3, 333.4, 268.2
     - 47.4
   * - res_valid, res_data
     - out
     - 430
     - 92.9, 139.4, 112.0, 120.5
     - 37.8
   * - res_credit
     - in
     - 460
     - 180.4, 145.3, 177.3, 138.9
     - 124.3
   * - cfg_req\_
     - in
     - 460
     - 106.8, 60.3, 104.9, 60.7
     - 127.7
   * - cfg_rsp\_, ready
     - out
     - 430
     - 152.9, 150.1, 139.4, 158.6
     - 40.4
   * - rst_n
     - in
     - 460
     - 201.6, 182.1, 194.0, 183.2
     - 159.3
   * - scan_in
     - in
     - 460
     - 92.5, 44.3, 87.8, 87.0
     - 32.5
   * - scan_out
     - out
     - 430
     - 44.3, 87.8, 87.0, 60.1
     - 165.1

.. list-table:: gtpu_encap, flat timing of run F13 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 36.6
     - 153.0
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 47.7, 139.4, 57.8, 120.5
     - 76.6
   * - res0_credit to res3_credit
     - out
     - 430
     - 160.7, 145.3, 157.1, 138.9
     - 136.7
   * - hout_valid, hout_data
     - out
     - 430
     - 93.3
     - 29.6
   * - hout_credit
     - in
     - 460
     - 329.4
     - 73.3
   * - tag_valid, tag_id
     - out
     - 430
     - 118.7
     - 130.4
   * - cfg_req\_
     - in
     - 460
     - 172.3
     - 100.7
   * - cfg_rsp\_, ready
     - out
     - 430
     - 101.3
     - 79.8
   * - rst_n
     - in
     - 460
     - 228.0
     - 145.3
   * - scan_in
     - in
     - 460
     - 60.1
     - 183.6
   * - scan_out
     - out
     - 430
     - 215.5
     - 63.6

In shift mode every path through these pins meets setup by at least 7548.6 ps and hold by at least 77.2 ps at SS and 29.6 ps at FF.
