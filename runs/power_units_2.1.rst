.. Written by scripts/power_units.py (make power-units) from the sign-off runs named below.
   Do not edit; run it again.

Power by unit and class
=======================

After ``prd_rx``: run test=workload, mode func, corner typ_1p20V_25C, 172,580 ns of workload, sign-off total 21.76 mW.

After ``prd_top``: run test=workload, mode func, corner typ_1p20V_25C, 172,580 ns of workload, sign-off total 91.58 mW.

Before ``prd_rx``: run test=workload, mode func, corner typ_1p20V_25C, 172,580 ns of workload, sign-off total 26.75 mW.

Before ``prd_top``: run test=workload, mode func, corner typ_1p20V_25C, 172,580 ns of workload, sign-off total 123.79 mW.

.. list-table:: ``prd_rx`` by unit and class
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Clock network (mW)
     - Macros (mW)
     - Other logic (mW)
     - Total (mW)
   * - ``u_rbuf``
     - 258
     - 0.84
     - 0.01
     - 6.16
     - 0.00
     - 7.01
   * - ``u_avg``
     - 300
     - 0.57
     - 0.01
     - 3.34
     - 0.00
     - 3.92
   * - ``u_corr``
     - 401
     - 2.64
     - 0.00
     - 0.00
     - 0.00
     - 2.64
   * - ``u_farrow``
     - 575
     - 2.21
     - 0.00
     - 0.00
     - 0.00
     - 2.21
   * - ``u_env``
     - 53
     - 0.36
     - 0.00
     - 0.00
     - 0.00
     - 0.36
   * - ``u_peak``
     - 340
     - 0.24
     - 0.00
     - 0.00
     - 0.00
     - 0.25
   * - ``u_return_gate``
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``u_tmpl_gate``
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``u_test_gate``
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - (own cells)
     - 308
     - 0.66
     - 2.01
     - 0.00
     - 2.70
     - 5.37
   * - Total
     - 2,235
     - 7.52
     - 2.04
     - 9.50
     - 2.70
     - 21.76

.. list-table:: ``prd_rx`` before and after
   :header-rows: 1

   * - Unit or class
     - Flops before
     - Flops after
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_rbuf``
     - 257
     - 258
     - 7.64
     - 7.01
     - -0.63
   * - ``u_avg``
     - 296
     - 300
     - 5.30
     - 3.92
     - -1.37
   * - ``u_corr``
     - 401
     - 401
     - 2.65
     - 2.64
     - -0.01
   * - ``u_farrow``
     - 575
     - 575
     - 3.51
     - 2.21
     - -1.30
   * - ``u_env``
     - 53
     - 53
     - 0.36
     - 0.36
     - +0.00
   * - ``u_peak``
     - 340
     - 340
     - 0.25
     - 0.25
     - -0.00
   * - ``u_return_gate``
     - 
     - 0
     - 0.00
     - 0.00
     - +0.00
   * - ``u_tmpl_gate``
     - 0
     - 0
     - 0.00
     - 0.00
     - +0.00
   * - ``u_test_gate``
     - 
     - 0
     - 0.00
     - 0.00
     - +0.00
   * - (own cells)
     - 308
     - 308
     - 7.04
     - 5.37
     - -1.67
   * - Flops
     - 
     - 
     - 11.10
     - 7.52
     - -3.58
   * - Clock network
     - 
     - 
     - 3.21
     - 2.04
     - -1.17
   * - Macros
     - 
     - 
     - 9.87
     - 9.50
     - -0.36
   * - Other logic
     - 
     - 
     - 2.57
     - 2.70
     - +0.12
   * - Total
     - 2,230
     - 2,235
     - 26.75
     - 21.76
     - -4.99

.. list-table:: ``prd_top`` by unit and class
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Clock network (mW)
     - Macros (mW)
     - Other logic (mW)
     - Total (mW)
   * - ``u_rx0``
     - 0
     - 0.00
     - 0.00
     - 21.76
     - 0.00
     - 21.76
   * - ``u_rx1``
     - 0
     - 0.00
     - 0.00
     - 21.76
     - 0.00
     - 21.76
   * - ``u_rx2``
     - 0
     - 0.00
     - 0.00
     - 21.76
     - 0.00
     - 21.76
   * - ``u_rx3``
     - 0
     - 0.00
     - 0.00
     - 21.76
     - 0.00
     - 21.76
   * - ``u_timer``
     - 186
     - 0.69
     - 0.00
     - 0.00
     - 0.00
     - 0.69
   * - ``u_axis``
     - 839
     - 0.56
     - 0.03
     - 0.00
     - 0.00
     - 0.59
   * - ``u_regs``
     - 262
     - 0.17
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - ``u_log``
     - 269
     - 0.15
     - 0.01
     - 0.00
     - 0.00
     - 0.16
   * - ``u_mbist``
     - 258
     - 0.11
     - 0.00
     - 0.00
     - 0.00
     - 0.11
   * - ``u_tmpl``
     - 514
     - 0.11
     - 0.01
     - 0.00
     - 0.00
     - 0.11
   * - ``u_port0``
     - 121
     - 0.08
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - ``u_port3``
     - 121
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - ``u_port2``
     - 121
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - ``u_port1``
     - 121
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - ``u_dcorr``
     - 142
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.03
   * - ``u_rst_sync``
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - (own cells)
     - 1
     - 0.01
     - 1.95
     - 0.00
     - 0.38
     - 2.33
   * - Total
     - 2,957
     - 2.14
     - 2.01
     - 87.05
     - 0.38
     - 91.58

.. list-table:: ``prd_top`` before and after
   :header-rows: 1

   * - Unit or class
     - Flops before
     - Flops after
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``u_rx0``
     - 0
     - 0
     - 26.75
     - 21.76
     - -4.99
   * - ``u_rx1``
     - 0
     - 0
     - 26.75
     - 21.76
     - -4.99
   * - ``u_rx2``
     - 0
     - 0
     - 26.75
     - 21.76
     - -4.99
   * - ``u_rx3``
     - 0
     - 0
     - 26.75
     - 21.76
     - -4.99
   * - ``u_timer``
     - 186
     - 186
     - 0.96
     - 0.69
     - -0.27
   * - ``u_axis``
     - 839
     - 839
     - 3.94
     - 0.59
     - -3.35
   * - ``u_regs``
     - 262
     - 262
     - 0.59
     - 0.18
     - -0.41
   * - ``u_log``
     - 269
     - 269
     - 0.70
     - 0.16
     - -0.55
   * - ``u_mbist``
     - 257
     - 258
     - 1.37
     - 0.11
     - -1.26
   * - ``u_tmpl``
     - 514
     - 514
     - 1.32
     - 0.11
     - -1.21
   * - ``u_port0``
     - 121
     - 121
     - 0.62
     - 0.08
     - -0.54
   * - ``u_port3``
     - 121
     - 121
     - 0.60
     - 0.08
     - -0.52
   * - ``u_port2``
     - 121
     - 121
     - 0.60
     - 0.08
     - -0.52
   * - ``u_port1``
     - 121
     - 121
     - 0.61
     - 0.08
     - -0.53
   * - ``u_dcorr``
     - 142
     - 142
     - 0.65
     - 0.03
     - -0.62
   * - ``u_rst_sync``
     - 2
     - 2
     - 0.01
     - 0.01
     - +0.00
   * - (own cells)
     - 1
     - 1
     - 4.81
     - 2.33
     - -2.48
   * - Flops
     - 
     - 
     - 11.98
     - 2.14
     - -9.84
   * - Clock network
     - 
     - 
     - 4.34
     - 2.01
     - -2.33
   * - Macros
     - 
     - 
     - 107.00
     - 87.05
     - -19.95
   * - Other logic
     - 
     - 
     - 0.47
     - 0.38
     - -0.09
   * - Total
     - 2,956
     - 2,957
     - 123.79
     - 91.58
     - -32.21

.. list-table:: Block by class
   :header-rows: 1

   * - Level
     - Flops
     - Flops (mW)
     - Clock network (mW)
     - Macros (mW)
     - Other logic (mW)
     - Total (mW)
   * - ``prd_rx``, one copy
     - 2,235
     - 7.52
     - 2.04
     - 9.50
     - 2.70
     - 21.76
   * - ``prd_rx``, 4 copies
     - 8,940
     - 30.09
     - 8.16
     - 38.02
     - 10.78
     - 87.05
   * - ``prd_top``, own cells
     - 2,957
     - 2.14
     - 2.01
     - 0.00
     - 0.38
     - 4.53
   * - Block
     - 11,897
     - 32.23
     - 10.17
     - 38.02
     - 11.16
     - 91.58

.. list-table:: Block before and after
   :header-rows: 1

   * - Level
     - Flops before
     - Flops after
     - Before (mW)
     - After (mW)
     - Change (mW)
   * - ``prd_rx``, one copy
     - 2,230
     - 2,235
     - 26.75
     - 21.76
     - -4.99
   * - ``prd_rx``, 4 copies
     - 8,920
     - 8,940
     - 107.00
     - 87.05
     - -19.95
   * - ``prd_top``, own cells
     - 2,956
     - 2,957
     - 16.79
     - 4.53
     - -12.26
   * - Block
     - 11,876
     - 11,897
     - 123.79
     - 91.58
     - -32.21

.. list-table:: Clock gates on the workload
   :header-rows: 1

   * - Gate
     - Level
     - Flops
     - Before (%)
     - After (%)
     - Specified (%)
   * - ``u_avg.u_pipe_gate.u_cell``
     - ``prd_rx``
     - 109
     - none
     - 45.33
     - 45.30
   * - ``u_avg.u_read_gate.u_cell``
     - ``prd_rx``
     - 64
     - none
     - 40.35
     - 40.40
   * - ``u_avg.u_test_gate.u_cell``
     - ``prd_rx``
     - 117
     - none
     - 0.00
     - 0.00
   * - ``u_farrow.u_stage_gate.u_cell``
     - ``prd_rx``
     - 567
     - none
     - 40.62
     - 40.60
   * - ``u_peak.u_div_gate.u_cell``
     - ``prd_rx``
     - 175
     - 0.47
     - 0.47
     - 0.50
   * - ``u_peak.u_peak_gate.u_cell``
     - ``prd_rx``
     - 139
     - 10.17
     - 10.17
     - 10.20
   * - ``u_rbuf.u_read_gate.u_cell``
     - ``prd_rx``
     - 71
     - none
     - 40.60
     - 40.60
   * - ``u_rbuf.u_test_gate.u_cell``
     - ``prd_rx``
     - 85
     - none
     - 0.00
     - 0.00
   * - ``u_return_gate.u_cell``
     - ``prd_rx``
     - 65
     - none
     - 4.93
     - 4.90
   * - ``u_test_gate.u_cell``
     - ``prd_rx``
     - 57
     - none
     - 0.00
     - 0.00
   * - ``u_tmpl_gate.u_cell``
     - ``prd_rx``
     - 92
     - 0.30
     - 0.30
     - 0.30
   * - ``u_axis.g_entry[0].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[1].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[2].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[3].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[4].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[5].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[6].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[7].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.90
     - 1.90
   * - ``u_axis.g_entry[8].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.89
     - 1.90
   * - ``u_axis.g_entry[9].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - none
     - 1.89
     - 1.90
   * - ``u_axis.u_skid_gate.u_cell``
     - ``prd_top``
     - 67
     - none
     - 18.99
     - 19.00
   * - ``u_axis.u_stream_gate.u_cell``
     - ``prd_top``
     - 128
     - none
     - 19.25
     - 19.30
   * - ``u_dcorr.u_estimate_gate.u_cell``
     - ``prd_top``
     - 136
     - none
     - 0.24
     - 0.20
   * - ``u_log.u_dout_icg.u_cell``
     - ``prd_top``
     - 64
     - 0.00
     - 0.00
     - 0.00
   * - ``u_log.u_entry_icg.u_cell``
     - ``prd_top``
     - 64
     - 0.16
     - 0.16
     - 0.20
   * - ``u_log.u_input_icg.u_cell``
     - ``prd_top``
     - 112
     - none
     - 0.08
     - 0.10
   * - ``u_mbist.u_return_gate.u_cell``
     - ``prd_top``
     - 65
     - none
     - 19.16
     - 19.20
   * - ``u_mbist.u_test_gate.u_cell``
     - ``prd_top``
     - 192
     - none
     - 0.16
     - 0.20
   * - ``u_port0.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - none
     - 5.19
     - 5.20
   * - ``u_port0.u_test_gate.u_cell``
     - ``prd_top``
     - 57
     - none
     - 0.16
     - 0.20
   * - ``u_port1.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - none
     - 5.19
     - 5.20
   * - ``u_port1.u_test_gate.u_cell``
     - ``prd_top``
     - 57
     - none
     - 0.16
     - 0.20
   * - ``u_port2.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - none
     - 5.19
     - 5.20
   * - ``u_port2.u_test_gate.u_cell``
     - ``prd_top``
     - 57
     - none
     - 0.16
     - 0.20
   * - ``u_port3.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - none
     - 5.19
     - 5.20
   * - ``u_port3.u_test_gate.u_cell``
     - ``prd_top``
     - 57
     - none
     - 0.16
     - 0.20
   * - ``u_regs.u_access_icg.u_cell``
     - ``prd_top``
     - 72
     - none
     - 0.48
     - 0.50
   * - ``u_regs.u_file_icg.u_cell``
     - ``prd_top``
     - 93
     - 0.25
     - 0.25
     - 0.30
   * - ``u_timer.u_settings_gate.u_cell``
     - ``prd_top``
     - 52
     - none
     - 0.17
     - 0.20
   * - ``u_tmpl.u_bank_icg.u_cell``
     - ``prd_top``
     - 204
     - 0.00
     - 0.00
     - 0.00
   * - ``u_tmpl.u_code_icg.u_cell``
     - ``prd_top``
     - 60
     - 0.28
     - 0.28
     - 0.30
   * - ``u_tmpl.u_work_icg.u_cell``
     - ``prd_top``
     - 231
     - none
     - 0.36
     - 0.40

