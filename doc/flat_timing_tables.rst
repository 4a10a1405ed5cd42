.. Written by flow/interface_tables.py from make flat-timing on run F24; do not edit.

.. list-table:: gtpu_slice, flat timing of run F24 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 119.5, 144.5, 96.2, 148.8
     - 93.2
   * - key_credit
     - out
     - 430
     - 137.8, 279.8, 244.7, 292.3
     - 57.8
   * - res_valid, res_data
     - out
     - 430
     - 102.8, 105.9, 108.5, 132.0
     - 50.4
   * - res_credit
     - in
     - 460
     - 127.5, 144.7, 148.6, 138.9
     - 143.9
   * - cfg_req\_
     - in
     - 460
     - 99.1, 108.2, 96.6, 113.2
     - 131.0
   * - cfg_rsp\_, ready
     - out
     - 430
     - 25.6, 130.2, 34.9, 104.5
     - 50.7
   * - rst_n
     - in
     - 460
     - 194.6, 113.9, 190.3, 184.3
     - 167.5
   * - scan_in
     - in
     - 460
     - 41.0, 33.6, 33.4, 54.5
     - 38.8
   * - scan_out
     - out
     - 430
     - 33.6, 33.4, 54.5, 12.7
     - 169.7

.. list-table:: gtpu_encap, flat timing of run F24 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 74.4
     - 139.6
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 35.1, 105.9, 30.8, 132.0
     - 68.9
   * - res0_credit to res3_credit
     - out
     - 430
     - 69.3, 144.7, 135.5, 138.9
     - 149.7
   * - hout_valid, hout_data
     - out
     - 430
     - 105.3
     - 43.5
   * - hout_credit
     - in
     - 460
     - 364.3
     - 38.4
   * - tag_valid, tag_id
     - out
     - 430
     - 88.4
     - 128.6
   * - cfg_req\_
     - in
     - 460
     - 157.7
     - 86.9
   * - cfg_rsp\_, ready
     - out
     - 430
     - 95.8
     - 71.7
   * - rst_n
     - in
     - 460
     - 248.8
     - 120.4
   * - scan_in
     - in
     - 460
     - 12.7
     - 188.9
   * - scan_out
     - out
     - 430
     - 197.8
     - 71.0

In shift mode every path through these pins meets setup by at least 7497.2 ps and hold by at least 81.5 ps at SS and 37.9 ps at FF.
