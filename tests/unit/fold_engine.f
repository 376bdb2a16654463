tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
rtl/common/cdd_clock_gate.sv
rtl/sram_models/fakeram_256x128.sv
rtl/common/sram_256x128.sv
rtl/top/stokes.sv
rtl/top/fold_saturate_add.sv
rtl/top/fold_engine.sv
rtl/top/readout.sv
tests/unit/fold_engine_tb.sv
