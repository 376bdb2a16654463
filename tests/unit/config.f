--timescale 1ns/1ps
rtl/common/cdd_pkg.sv
rtl/common/cdd_clock_gate.sv
rtl/common/cdd_sync.sv
rtl/common/reset_sync.sv
rtl/common/cdd_reset_mux.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
rtl/top/ahb_slave.sv
rtl/top/config_regs.sv
rtl/top/config_cdc.sv
rtl/top/config_core.sv
rtl/top/ingest_slice.sv
tests/unit/config_tb.sv
