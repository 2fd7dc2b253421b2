tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
rtl/clb_clock_gate.v
rtl/clb_skid_buffer.v
rtl/l2_port.v
rtl/evict_table.v
rtl/sch_port.v
rtl/axil_regs.v
rtl/pass_station.v
rtl/clb_sram_256x128.v
tests/ports/ports_tb.sv
