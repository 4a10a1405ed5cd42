.. Written by flow/interface_tables.py from make flat-timing on run F16; do not edit.

.. list-table:: gtpu_slice, flat timing of run F16 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func: u_slice0, 1, 2, 3
     - Worst hold at FF, func
   * - key_valid, key_data
     - in
     - 460
     - 118.1, 134.0, 105.8, 127.6
     - 61.5
   * - key_credit
     - out
     - 430
     - 223.8, 208.1, 123.0, 40.2
     - 90.0
   * - res_valid, res_data
     - out
     - 430
     - 55.6, 104.2, 112.4, 124.3
     - 18.9
   * - res_credit
     - in
     - 460
     - 212.1, 167.1, 201.3, 168.1
     - 106.4
   * - cfg_req\_
     - in
     - 460
     - 128.5, 126.1, 119.3, 121.0
     - 103.7
   * - cfg_rsp\_, ready
     - out
     - 430
     - 26.3, 18.1, 97.1, 30.6
     - 46.5
   * - rst_n
     - in
     - 460
     - 141.7, 151.5, 133.3, 146.1
     - 178.4
   * - scan_in
     - in
     - 460
     - 95.3, 78.4, 25.9, 69.4
     - 35.0
   * - scan_out
     - out
     - 430
     - 78.4, 25.9, 69.4, 32.5
     - 176.2

.. list-table:: gtpu_encap, flat timing of run F16 (ps)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget
     - Setup at SS, func
     - Worst hold at FF, func
   * - hin_valid, hin_tag, hin_data
     - in
     - 460
     - 88.1
     - 139.1
   * - res0\_ to res3\_ valid and data
     - in
     - 460
     - 37.6, 104.2, 59.1, 124.3
     - 51.6
   * - res0_credit to res3_credit
     - out
     - 430
     - 107.2, 167.1, 92.6, 168.1
     - 125.7
   * - hout_valid, hout_data
     - out
     - 430
     - 52.8
     - 29.8
   * - hout_credit
     - in
     - 460
     - 325.2
     - 45.5
   * - tag_valid, tag_id
     - out
     - 430
     - 97.7
     - 161.0
   * - cfg_req\_
     - in
     - 460
     - 167.0
     - 85.5
   * - cfg_rsp\_, ready
     - out
     - 430
     - 88.9
     - 64.0
   * - rst_n
     - in
     - 460
     - 233.7
     - 112.6
   * - scan_in
     - in
     - 460
     - 32.5
     - 179.0
   * - scan_out
     - out
     - 430
     - 231.9
     - 75.3

In shift mode every path through these pins meets setup by at least 7552.6 ps and hold by at least 70.9 ps at SS and 18.9 ps at FF.
