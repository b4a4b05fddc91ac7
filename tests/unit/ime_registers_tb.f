rtl/ime_pkg.sv
rtl/ime_synchronizer.sv
rtl/ime_register_port.sv
rtl/ime_register_file.sv
rtl/ime_registers.sv
rtl/ime_bist.sv
tests/unit/ime_registers_tb.sv
