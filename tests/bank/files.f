tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/clb_clock_gate.v
rtl/clb_sram_256x64.v
rtl/data_array.v
rtl/seg_rotator.v
rtl/fpc_decoder.v
rtl/byte_merge.v
rtl/fpc_encoder.v
rtl/bank_ctrl.v
rtl/clb_bank.v
tests/bank/tb_clb_bank.sv
