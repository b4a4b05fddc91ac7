-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/ime_pkg.sv
rtl/ime_clock_gate.sv
rtl/ime_bist_collar.sv
rtl/ime_sram_2p.sv
rtl/ime_bist.sv
tests/unit/ime_bist_tb.sv
