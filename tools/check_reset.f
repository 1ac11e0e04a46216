-nospecify
-timescale 1ps/1ps
-f tools/rtl.f
-v ${FLOW_HOME}/platforms/asap7/verilog/fakeram_256x128.v
-v ${FLOW_HOME}/platforms/asap7/verilog/fakeram7_256x32.v
-v rtl/models/fakeram7_64x256.sv
scripts/check_reset.sv
--top check_reset
--threads 1
--build-threads 1
