tests/wrappers/wrapper_tb.sv
rtl/sky130/prd_ram_banked.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
