-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/clock_gate.sv
rtl/filter_normalize.sv
model/tnr_model_pkg.sv
tests/normalize_tb.sv
