rtl/prd_pkg.sv
tb/prd_tb.sv
tb/kit_cells_sky130.sv
rtl/sky130/prd_icg.sv
rtl/sky130/prd_ram_1p.sv
rtl/sky130/prd_ram_2p.sv
rtl/sky130/prd_ram_banked.sv
rtl/sky130/prd_sync.sv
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
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
