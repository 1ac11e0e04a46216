// Kit cells that the RTL instantiates, and the RTL in reading order
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/kecc_pkg.sv
rtl/kecc_trial_pkg.sv
rtl/kecc_axi_slave.sv
rtl/kecc_clk_gate.sv
rtl/kecc_clk_mux.sv
rtl/kecc_decoder.sv
rtl/kecc_egress.sv
rtl/kecc_entry_lists.sv
rtl/kecc_fast_decoder.sv
rtl/kecc_ingress.sv
rtl/kecc_inline_fix.sv
rtl/kecc_line_buffer.sv
rtl/kecc_mbist.sv
rtl/kecc_poison_vector.sv
rtl/kecc_regs.sv
rtl/kecc_rst_sync.sv
rtl/kecc_sram_256.sv
rtl/kecc_sram_64x256.sv
rtl/kecc_sync.sv
rtl/kecc_syndrome.sv
rtl/kecc_tables.sv
rtl/kecc_tap.sv
rtl/kecc_trial_bank.sv
rtl/kecc_trial_lane.sv
rtl/kloten_ecc.sv
