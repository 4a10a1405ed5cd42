.. Written by flow/interface_tables.py from make flat-timing on run F12; do not edit.

.. list-table:: gtpu_slice, flat timing of run F12 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 135.0, 141.8, 157.2, 140.1
     - 77.7
   * - key_credit
     - out
     - 430
     - 241.8, 160.2, 185.5, 188.7
     - 76.6
   * - res_valid, res_data
     - out
     - 430
     - 209.5, 112.0, 160.5, 115.3
     - 46.1
   * - res_credit
     - in
     - 460
     - 159.4, 196.9, 162.7, 169.6
     - 125.8
   * - cfg_req\_
     - in
     - 460
     - 133.7, 153.2, 137.3, 151.3
     - 106.7
   * - cfg_rsp\_, ready
     - out
     - 430
     - 76.4, 75.9, 43.0, 55.6
     - 77.8
   * - rst_n
     - in
     - 460
     - 204.7, 180.4, 173.7, 177.3
     - 154.0
   * - scan_in
     - in
     - 460
     - 100.1, 104.0, 93.0, 94.7
     - 36.0
   * - scan_out
     - out
     - 430
     - 104.0, 93.0, 94.7, 32.7
     - 144.4

.. list-table:: gtpu_encap, flat timing of run F12 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 68.0
     - 111.3
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 50.5, 112.0, 43.1, 115.3
     - 63.5
   * - res0_credit to res3_credit
     - out
     - 430
     - 162.1, 196.9, 119.1, 169.6
     - 146.5
   * - hout_valid, hout_data
     - out
     - 430
     - 94.0
     - 34.6
   * - hout_credit
     - in
     - 460
     - 320.9
     - 36.8
   * - tag_valid, tag_id
     - out
     - 430
     - 123.5
     - 141.9
   * - cfg_req\_
     - in
     - 460
     - 173.1
     - 63.5
   * - cfg_rsp\_, ready
     - out
     - 430
     - 91.1
     - 87.4
   * - rst_n
     - in
     - 460
     - 213.9
     - 106.3
   * - scan_in
     - in
     - 460
     - 32.7
     - 144.4
   * - scan_out
     - out
     - 430
     - 196.0
     - 20.1

In shift mode every path through these pins meets setup by at least 7555.8 ps and hold by at least 66.1 ps at SS and 34.6 ps at FF.
