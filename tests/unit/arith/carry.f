--timescale 1ns/1ps
rtl/pgu_pkg.sv
rtl/pgu_modmul.sv
rtl/pgu_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/pgu_carry.sv
tests/unit/arith/pgu_carry_tb.sv
