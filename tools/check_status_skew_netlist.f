-nospecify
-timescale 1ps/1ps
-v ${CHECK_MODELS}/cells.v
-v ${CHECK_MACROS}/fakeram_256x128.v
-v ${CHECK_MACROS}/fakeram7_256x32.v
-v rtl/models/fakeram7_64x256.sv
${CHECK_NETLIST}
tb/kecc_status_skew_netlist_tb.sv
--top kecc_status_skew_netlist_tb
--threads 1
--build-threads 1
