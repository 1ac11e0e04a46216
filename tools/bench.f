-nospecify
-timescale 1ns/1ps
-f tools/rtl.f
-v ${CHECK_MACROS}/fakeram_256x128.v
-v ${CHECK_MACROS}/fakeram7_256x32.v
-v rtl/models/fakeram7_64x256.sv
tb/kecc_ref_pkg.sv
tb/kecc_bench_pkg.sv
tb/kloten_ecc_tb.sv
--top kloten_ecc_tb
--threads 1
--build-threads 1
