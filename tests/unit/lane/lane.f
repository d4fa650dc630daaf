rtl/pgu_pkg.sv
rtl/pgu_modmul.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
rtl/pgu_clock_gate.sv
rtl/pgu_sram.sv
rtl/pgu_lane.sv
tests/unit/lane/pgu_lane_tb.sv
