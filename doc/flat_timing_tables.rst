.. Written by flow/interface_tables.py from make flat-timing on run F20; do not edit.

.. list-table:: gtpu_slice, flat timing of run F20 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 118.4, 154.1, 91.8, 155.5
     - 74.8
   * - key_credit
     - out
     - 430
     - 293.6, 272.0, 345.2, 217.0
     - 43.1
   * - res_valid, res_data
     - out
     - 430
     - 147.9, 123.3, 206.0, 116.3
     - 52.2
   * - res_credit
     - in
     - 460
     - 189.4, 182.2, 165.9, 115.9
     - 117.0
   * - cfg_req\_
     - in
     - 460
     - 138.8, 121.1, 136.9, 122.7
     - 111.8
   * - cfg_rsp\_, ready
     - out
     - 430
     - 23.8, 40.8, 81.5, 41.9
     - 58.9
   * - rst_n
     - in
     - 460
     - 188.2, 132.3, 189.6, 133.8
     - 144.9
   * - scan_in
     - in
     - 460
     - 122.0, 76.5, 61.7, 94.6
     - 21.3
   * - scan_out
     - out
     - 430
     - 76.5, 61.7, 94.6, 49.2
     - 168.7

.. list-table:: gtpu_encap, flat timing of run F20 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 53.5
     - 144.6
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 98.4, 123.3, 112.5, 116.3
     - 61.4
   * - res0_credit to res3_credit
     - out
     - 430
     - 68.7, 182.2, 57.4, 115.9
     - 133.2
   * - hout_valid, hout_data
     - out
     - 430
     - 69.3
     - 41.3
   * - hout_credit
     - in
     - 460
     - 346.9
     - 50.2
   * - tag_valid, tag_id
     - out
     - 430
     - 68.5
     - 166.3
   * - cfg_req\_
     - in
     - 460
     - 160.0
     - 100.0
   * - cfg_rsp\_, ready
     - out
     - 430
     - 85.0
     - 78.8
   * - rst_n
     - in
     - 460
     - 174.4
     - 154.9
   * - scan_in
     - in
     - 460
     - 49.2
     - 181.2
   * - scan_out
     - out
     - 430
     - 257.6
     - 82.3

In shift mode every path through these pins meets setup by at least 7577.9 ps and hold by at least 61.6 ps at SS and 21.3 ps at FF.
