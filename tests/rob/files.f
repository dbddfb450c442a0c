tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/fakeram7_128x64.v
build/rob/icg_model.v
rtl/clock_gate.v
rtl/tag_ram.v
rtl/rob_data_ram.v
rtl/rob_mask_ram.v
rtl/xbar.v
rtl/rob_quarters.v
rtl/rd_return.v
rtl/rob_wbuf.v
rtl/rob_bank.v
rtl/rob.v
tests/rob/rob_tb.sv
tests/rob/rob_close_tb.sv
