-nospecify
-timescale 1ps/1ps
-f tools/rtl.f
-v ${CHECK_MACROS}/fakeram_256x128.v
-v ${CHECK_MACROS}/fakeram7_256x32.v
-v rtl/models/fakeram7_64x256.sv
tb/kecc_mbist_fault_tb.sv
--top kecc_mbist_fault_tb
--threads 1
--build-threads 1
