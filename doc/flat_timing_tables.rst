.. Written by flow/interface_tables.py from make flat-timing on run F7; do not edit.

.. list-table:: gtpu_slice, flat timing of run F7 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 96.4, 124.4, 136.7, 109.5
     - 79.9
   * - key_credit
     - out
     - 430
     - 363.7, 207.7, 354.5, 228.0
     - 42.5
   * - res_valid, res_data
     - out
     - 430
     - 109.7, 107.9, 130.4, 137.1
     - 28.3
   * - res_credit
     - in
     - 460
     - 164.7, 175.2, 169.9, 131.6
     - 122.7
   * - cfg_req\_
     - in
     - 460
     - 83.0, 120.6, 93.9, 110.5
     - 122.3
   * - cfg_rsp\_, ready
     - out
     - 430
     - 86.6, 116.2, 32.2, 68.2
     - 51.7
   * - rst_n
     - in
     - 460
     - 201.9, 188.9, 212.4, 176.5
     - 125.0
   * - scan_in
     - in
     - 460
     - 98.2, 94.6, 73.8, 73.6
     - 35.6
   * - scan_out
     - out
     - 430
     - 94.6, 73.8, 73.6, 26.9
     - 158.7

.. list-table:: gtpu_encap, flat timing of run F7 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 19.1
     - 146.3
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 62.4, 107.9, 62.9, 137.1
     - 59.1
   * - res0_credit to res3_credit
     - out
     - 430
     - 167.9, 175.2, 153.9, 131.6
     - 122.7
   * - hout_valid, hout_data
     - out
     - 430
     - 123.9
     - 27.7
   * - hout_credit
     - in
     - 460
     - 325.9
     - 70.4
   * - tag_valid, tag_id
     - out
     - 430
     - 157.4
     - 119.2
   * - cfg_req\_
     - in
     - 460
     - 114.8
     - 100.8
   * - cfg_rsp\_, ready
     - out
     - 430
     - 130.6
     - 85.9
   * - rst_n
     - in
     - 460
     - 244.3
     - 123.9
   * - scan_in
     - in
     - 460
     - 26.9
     - 159.1
   * - scan_out
     - out
     - 430
     - 260.2
     - 65.7

In shift mode every path through these pins meets setup by at least 7554.6 ps and hold by at least 65.8 ps at SS and 27.7 ps at FF.
