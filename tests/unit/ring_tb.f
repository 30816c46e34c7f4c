sim/AO22x1_ASAP7_75t_R.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/cdc_handshake.sv
rtl/trsv_csr.sv
rtl/trsv_ring.sv
tests/unit/ring_tb.sv
