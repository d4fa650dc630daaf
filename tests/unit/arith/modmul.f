--timescale 1ns/1ps
rtl/pgu_pkg.sv
rtl/pgu_modmul.sv
tests/unit/arith/pgu_modmul_tb.sv
