-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ime_pkg.sv
rtl/ime_clock_gate.sv
rtl/ime_synchronizer.sv
rtl/ime_register_port.sv
rtl/ime_register_file.sv
rtl/ime_registers.sv
rtl/ime_bist.sv
tests/unit/ime_registers_tb.sv
