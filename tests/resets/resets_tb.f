-f rtl/files_top.f
rtl/sram_models/fakeram7_256x32.sv
rtl/sram_models/fakeram_256x128.sv
rtl/sram_models/fakeram_256x64.sv
rtl/sram_models/fakeregfile_64x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
tests/resets/resets_tb.sv
