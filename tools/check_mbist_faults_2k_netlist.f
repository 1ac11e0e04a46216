-nospecify
-timescale 1ps/1ps
-v ${CHECK_MODELS}/cells.v
-v ${CHECK_MACROS}/fakeram7_256x256.v
-v ${CHECK_MACROS}/fakeram_256x64.v
-v rtl/models/fakeram7_64x256.sv
${CHECK_NETLIST}
tb/kecc_2k_mbist_fault_tb.sv
--top kecc_2k_mbist_fault_tb
--threads 1
--build-threads 1
