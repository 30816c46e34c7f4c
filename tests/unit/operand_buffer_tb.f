rtl/trsv_pkg.sv
rtl/trsv_operand_buffer.sv
tests/unit/operand_buffer_tb.sv
