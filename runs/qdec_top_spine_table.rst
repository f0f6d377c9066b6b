.. Written by scripts/qdec_spine_table; do not edit.

.. list-table::
   :header-rows: 1

   * - net
     - top
     - layers (um)
     - length um
     - width / spacing um
     - R ohm
     - C fF
     - coupling fF
     - driver slew SS/FF ps
   * - clock_input
     - 1.1
     - M6 92.7, M7 1.2
     - 94.2
     - M6 0.032 / default, M7 0.032 / default
     - 1333
     - 10.49
     - 1.44
     - 22.2 / 9.0
   * - 
     - 1.2
     - M6 93.2, M7 1.7
     - 95.0
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 1407
     - 11.01
     - 2.35
     - 22.9 / 9.0
   * - clock_root
     - 1.1
     - M4 0.9, M5 38.4
     - 39.4
     - M6 0.032 / default, M7 0.032 / default
     - 877
     - 3.63
     - 0.09
     - 13.5 / 7.3
   * - 
     - 1.2
     - M6 1.5, M7 38.5
     - 40.1
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 673
     - 5.21
     - 0.05
     - 15.6 / 8.8
   * - clock_strip
     - 1.1
     - M5 1.5, M6 161.9, M7 163.4
     - 327.1
     - M6 0.032 / default, M7 0.032 / default
     - 4391
     - 39.33
     - 0.36
     - 52.7 / 25.0
   * - 
     - 1.2
     - M6 161.8, M7 165.0
     - 327.5
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 4423
     - 36.80
     - 0.24
     - 50.3 / 24.2
   * - clock_spine
     - 1.1
     - M4 1.6, M5 154.3
     - 156.0
     - M6 0.032 / default, M7 0.032 / default
     - 3156
     - 16.50
     - 2.97
     - 29.9 / 14.7
   * - 
     - 1.2
     - M6 2.7, M7 154.4
     - 157.3
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 2234
     - 20.02
     - 1.36
     - 33.7 / 17.3
   * - clock_spine_lower
     - 1.1
     - M5 1.4, M6 147.6, M7 76.4
     - 225.8
     - M6 0.032 / default, M7 0.032 / default
     - 3157
     - 26.99
     - 0.99
     - 48.4 / 26.2
   * - 
     - 1.2
     - M5 0.5, M6 147.9, M7 79.3
     - 227.9
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 3228
     - 26.85
     - 0.09
     - 48.2 / 26.0
   * - clock_spine_upper
     - 1.1
     - M5 6.0, M6 147.6, M7 80.3
     - 234.3
     - M6 0.032 / default, M7 0.032 / default
     - 3312
     - 33.93
     - 8.91
     - 56.6 / 29.8
   * - 
     - 1.2
     - M6 148.4, M7 90.0
     - 238.9
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 3487
     - 30.86
     - 4.76
     - 52.9 / 28.1
   * - clock_branch_3
     - 1.1
     - M5 5.8
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 205
     - 0.65
     - 0.00
     - 22.1 / 11.6
   * - 
     - 1.2
     - M6 0.9, M7 5.6
     - 6.7
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 192
     - 0.88
     - 0.00
     - 22.4 / 11.8
   * - clock_branch_2
     - 1.1
     - M5 5.8
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.65
     - 0.00
     - 22.2 / 11.7
   * - 
     - 1.2
     - M6 2.0, M7 5.6
     - 7.7
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 204
     - 1.00
     - 0.02
     - 22.5 / 11.9
   * - clock_branch_1
     - 1.1
     - M5 5.8
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 205
     - 0.63
     - 0.00
     - 22.1 / 11.6
   * - 
     - 1.2
     - M6 0.9, M7 5.4
     - 6.7
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 193
     - 0.89
     - 0.00
     - 22.4 / 11.8
   * - clock_branch_0
     - 1.1
     - M5 5.8
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.62
     - 0.00
     - 22.1 / 11.7
   * - 
     - 1.2
     - M6 2.0, M7 5.4
     - 7.7
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 206
     - 1.05
     - 0.02
     - 22.6 / 11.9
   * - clock_branch_7
     - 1.1
     - M5 5.7
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.86
     - 0.11
     - 23.0 / 12.2
   * - 
     - 1.2
     - M6 0.9, M7 5.9
     - 7.1
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 199
     - 1.05
     - 0.03
     - 22.9 / 12.2
   * - clock_branch_6
     - 1.1
     - M5 5.7
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.83
     - 0.09
     - 23.0 / 12.2
   * - 
     - 1.2
     - M6 2.0, M7 5.6
     - 7.8
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 207
     - 1.19
     - 0.14
     - 23.1 / 12.3
   * - clock_branch_5
     - 1.1
     - M5 5.7
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.61
     - 0.00
     - 22.4 / 11.7
   * - 
     - 1.2
     - M6 0.9, M7 5.7
     - 6.8
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 193
     - 0.90
     - 0.00
     - 22.6 / 11.9
   * - clock_branch_4
     - 1.1
     - M5 5.7
     - 6.2
     - M6 0.032 / default, M7 0.032 / default
     - 204
     - 0.61
     - 0.02
     - 22.4 / 11.7
   * - 
     - 1.2
     - M6 2.0, M7 5.7
     - 7.8
     - M6 0.032 / 0.064, M7 0.032 / 0.064
     - 205
     - 1.01
     - 0.05
     - 22.7 / 11.9
   * - all spine nets
     - 1.1
     - 
     - 1126.4
     - 
     - 17859
     - 136.33
     - 14.99
     - 
   * - 
     - 1.2
     - 
     - 1145.1
     - 
     - 17049
     - 138.72
     - 9.11
     - 

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - root to g_tile[0].u_tile clock pin, SS
     - 182.3 ps
     - 186.1 ps
   * - root to g_tile[1].u_tile clock pin, SS
     - 182.1 ps
     - 185.7 ps
   * - root to g_tile[2].u_tile clock pin, SS
     - 182.3 ps
     - 185.4 ps
   * - root to g_tile[3].u_tile clock pin, SS
     - 181.8 ps
     - 185.1 ps
   * - root to g_tile[4].u_tile clock pin, SS
     - 186.2 ps
     - 186.8 ps
   * - root to g_tile[5].u_tile clock pin, SS
     - 185.9 ps
     - 186.4 ps
   * - root to g_tile[6].u_tile clock pin, SS
     - 193.5 ps
     - 191.7 ps
   * - root to g_tile[7].u_tile clock pin, SS
     - 192.9 ps
     - 191.1 ps
   * - root to any flop, SS
     - 371.2 ps
     - 369.5 ps
   * - skew across the hierarchy, SS
     - 44.9 ps
     - 44.6 ps
   * - root to g_tile[0].u_tile clock pin, FF
     - 115.6 ps
     - 116.8 ps
   * - root to g_tile[1].u_tile clock pin, FF
     - 115.4 ps
     - 116.4 ps
   * - root to g_tile[2].u_tile clock pin, FF
     - 115.6 ps
     - 116.1 ps
   * - root to g_tile[3].u_tile clock pin, FF
     - 115.2 ps
     - 115.8 ps
   * - root to g_tile[4].u_tile clock pin, FF
     - 117.7 ps
     - 116.5 ps
   * - root to g_tile[5].u_tile clock pin, FF
     - 117.4 ps
     - 116.0 ps
   * - root to g_tile[6].u_tile clock pin, FF
     - 124.2 ps
     - 120.8 ps
   * - root to g_tile[7].u_tile clock pin, FF
     - 123.7 ps
     - 120.4 ps
   * - root to any flop, FF
     - 229.0 ps
     - 225.7 ps
   * - skew across the hierarchy, FF
     - 33.9 ps
     - 31.4 ps
   * - flat setup, func, SS
     - +49.8 ps
     - +47.6 ps
   * - flat hold, func, FF
     - +8.5 ps
     - +8.5 ps
