rtl/trsv_pkg.sv
rtl/trsv_bank_arbiter.sv
tests/unit/bank_arbiter_tb.sv
