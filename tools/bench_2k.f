-nospecify
-timescale 1ns/1ps
-f tools/rtl.f
rtl/kloten_ecc_2k.sv
-v ${CHECK_MACROS}/fakeram7_256x256.v
-v ${CHECK_MACROS}/fakeram_256x64.v
-v rtl/models/fakeram7_64x256.sv
+incdir+tb
tb/kecc_ref_pkg.sv
tb/kecc_bench_pkg.sv
tb/kecc_grade_pkg.sv
tb/kecc_bench_2k_pkg.sv
tb/kecc_2k_tb.sv
--top kecc_2k_tb
--threads 1
--build-threads 1
