tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/clb_clock_gate.v
rtl/clb_skid_buffer.v
rtl/clb_sram_256x64.v
rtl/clb_sram_256x128.v
rtl/data_array.v
rtl/seg_rotator.v
rtl/fpc_decoder.v
rtl/byte_merge.v
rtl/fpc_encoder.v
rtl/bank_ctrl.v
rtl/clb_bank.v
rtl/l2_port.v
rtl/evict_table.v
rtl/sch_port.v
rtl/axil_regs.v
rtl/pass_station.v
rtl/tag_array.v
rtl/tag_pipe.v
rtl/size_classifier.v
rtl/alloc.v
rtl/miss_table.v
rtl/fill_merge.v
rtl/ret_arb.v
rtl/clb_top.v
tests/top_smoke/tb_top_smoke.sv
