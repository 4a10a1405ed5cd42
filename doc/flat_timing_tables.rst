.. Written by flow/interface_tables.py from make flat-timing on run F6; do not edit.

.. list-table:: gtpu_slice, flat timing of run F6 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 119.0, 140.1, 116.7, 140.6
     - 65.1
   * - key_credit
     - out
     - 430
     - 352.6, 324.4, 348.1, 225.3
     - 62.3
   * - res_valid, res_data
     - out
     - 430
     - 308.9, 123.6, 295.0, 122.4
     - 36.1
   * - res_credit
     - in
     - 460
     - 183.3, 134.3, 212.5, 154.7
     - 108.1
   * - cfg_req\_
     - in
     - 460
     - 116.1, 131.5, 118.0, 132.1
     - 118.2
   * - cfg_rsp\_, ready
     - out
     - 430
     - 159.1, 87.6, 146.3, 95.9
     - 57.3
   * - rst_n
     - in
     - 460
     - 243.2, 185.4, 245.2, 187.6
     - 119.7
   * - scan_in
     - in
     - 460
     - 105.5, 82.8, 98.1, 95.4
     - 44.5
   * - scan_out
     - out
     - 430
     - 82.8, 98.1, 95.4, 66.7
     - 152.4

.. list-table:: gtpu_encap, flat timing of run F6 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 38.2
     - 136.8
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 85.6, 123.6, 95.5, 122.4
     - 50.4
   * - res0_credit to res3_credit
     - out
     - 430
     - 119.3, 134.3, 148.3, 154.7
     - 134.0
   * - hout_valid, hout_data
     - out
     - 430
     - 127.0
     - 40.0
   * - hout_credit
     - in
     - 460
     - 348.8
     - 57.0
   * - tag_valid, tag_id
     - out
     - 430
     - 109.1
     - 145.6
   * - cfg_req\_
     - in
     - 460
     - 172.9
     - 84.4
   * - cfg_rsp\_, ready
     - out
     - 430
     - 83.8
     - 80.0
   * - rst_n
     - in
     - 460
     - 232.2
     - 130.5
   * - scan_in
     - in
     - 460
     - 66.7
     - 186.5
   * - scan_out
     - out
     - 430
     - 232.3
     - 80.8

In shift mode every path through these pins meets setup by at least 7561.7 ps and hold by at least 86.0 ps at SS and 36.1 ps at FF.
