# Not read by the flow: the ECO stage has timed scan shift at each corner since
# 4100dbd. The compact and 2K derivatives' ECO stage read this file at 57cb657
# (run 87), where `make OUTLINE=compact eco` and `make OUTLINE=2k eco` run it.
#
# ECO of the compact and 2K derivatives: more hold at the AXI inputs, for scan shift

# In shift, tck reaches the clk_ctrl registers through the control clock mux
# about 55 ps after the register that the port budgets count from, since the
# test clock's tree meets that mux 100 ps later than the core's. The flow times
# the functional clocks alone, where the 10 ps margin of ports.sdc covers the
# AXI inputs, and sign-off's shift mode read up to 3.3 ps short at the fast
# corner on the 2K derivative, and 3.0 ps short at the slow corner on the
# compact derivative's mended RTL (s_axi_wdata to the slave's request data,
# which takes no reset now). The ECO therefore holds these inputs 10 ps
# longer again.
set control [at_mean_arrival clk_ctrl]
set_input_delay {*}$control -min 10 [get_ports s_axi_* -filter "direction == input"]
