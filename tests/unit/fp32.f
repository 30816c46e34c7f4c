rtl/fp32_add.sv
rtl/fp32_mul.sv
tests/unit/fp32_tb.sv
