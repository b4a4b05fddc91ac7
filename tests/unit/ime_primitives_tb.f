$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ime_reset_synchronizer.sv
rtl/ime_synchronizer.sv
rtl/ime_clock_gate.sv
tests/unit/ime_primitives_tb.sv
