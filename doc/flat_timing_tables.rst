.. Written by flow/interface_tables.py from make flat-timing on run F18; do not edit.

.. list-table:: gtpu_slice, flat timing of run F18 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 129.8, 144.0, 125.7, 162.1
     - 68.0
   * - key_credit
     - out
     - 430
     - 199.7, 30.4, 212.3, 68.6
     - 106.7
   * - res_valid, res_data
     - out
     - 430
     - 16.1, 106.9, 133.0, 131.5
     - 16.4
   * - res_credit
     - in
     - 460
     - 176.7, 117.7, 176.3, 155.4
     - 117.8
   * - cfg_req\_
     - in
     - 460
     - 127.1, 95.4, 135.2, 114.1
     - 98.2
   * - cfg_rsp\_, ready
     - out
     - 430
     - 26.6, 168.3, 59.7, 138.3
     - 66.0
   * - rst_n
     - in
     - 460
     - 154.2, 136.6, 157.5, 155.5
     - 148.3
   * - scan_in
     - in
     - 460
     - 88.4, 104.9, 74.9, 32.2
     - 28.6
   * - scan_out
     - out
     - 430
     - 104.9, 74.9, 32.2, 30.5
     - 148.7

.. list-table:: gtpu_encap, flat timing of run F18 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 87.0
     - 131.8
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 79.0, 106.9, 92.1, 131.5
     - 49.9
   * - res0_credit to res3_credit
     - out
     - 430
     - 35.9, 117.7, 50.5, 155.4
     - 137.6
   * - hout_valid, hout_data
     - out
     - 430
     - 89.1
     - 39.6
   * - hout_credit
     - in
     - 460
     - 356.6
     - 51.2
   * - tag_valid, tag_id
     - out
     - 430
     - 80.3
     - 155.8
   * - cfg_req\_
     - in
     - 460
     - 185.0
     - 100.2
   * - cfg_rsp\_, ready
     - out
     - 430
     - 60.6
     - 73.8
   * - rst_n
     - in
     - 460
     - 229.3
     - 133.2
   * - scan_in
     - in
     - 460
     - 30.5
     - 183.8
   * - scan_out
     - out
     - 430
     - 217.6
     - 74.3

In shift mode every path through these pins meets setup by at least 7544.4 ps and hold by at least 66.5 ps at SS and 16.4 ps at FF.
