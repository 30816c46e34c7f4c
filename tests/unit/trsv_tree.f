rtl/fp32_add.sv
rtl/fp32_mul.sv
rtl/trsv_lane.sv
rtl/trsv_tree.sv
tests/unit/trsv_tree_tb.sv
