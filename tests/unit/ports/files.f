rtl/pgu_pkg.sv
rtl/pgu_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/pgu_fifo.sv
rtl/pgu_control.sv
rtl/pgu_ingress.sv
rtl/pgu_egress.sv
tests/unit/ports/ports_tb.sv
