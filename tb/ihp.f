+define+FUNCTIONAL
rtl/prd_pkg.sv
tb/prd_tb.sv
tb/kit_cells_ihp.sv
rtl/ihp/prd_icg.sv
rtl/ihp/prd_ram_1p.sv
rtl/ihp/prd_ram_2p.sv
rtl/ihp/prd_ram_banked.sv
rtl/ihp/prd_sync.sv
rtl/prd_avg.sv
rtl/prd_axis.sv
rtl/prd_corr.sv
rtl/prd_dcorr.sv
rtl/prd_env.sv
rtl/prd_farrow.sv
rtl/prd_log.sv
rtl/prd_mbist.sv
rtl/prd_peak.sv
rtl/prd_rbuf.sv
rtl/prd_regs.sv
rtl/prd_rx.sv
rtl/prd_rx_port.sv
rtl/prd_timer.sv
rtl/prd_tmpl.sv
rtl/prd_top.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
