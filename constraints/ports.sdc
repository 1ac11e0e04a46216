# Port budgets, in ps and fF

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

if {$::timing_mode eq "shift"} {

    # Every port on the test clock, 30% of its period outside
    set test [at_mean_arrival tck]
    set inputs [get_ports {clk clk_ctrl rd_* rdo_* s_axi_* tms tdi scan_in[*]} -filter "direction == input"]
    set_input_delay {*}$test -max 6000 $inputs
    set_input_delay {*}$test -min 30 $inputs
    set_output_delay {*}$test -max 6000 [all_outputs]
    set_output_delay {*}$test -min 0 [all_outputs]

} else {

    set core [at_mean_arrival clk]
    set control [at_mean_arrival clk_ctrl]
    set test [at_mean_arrival tck]

    # Read return
    set read_return [get_ports {rd_valid rd_half rd_tag[*] rd_data[*]}]
    set_input_delay {*}$core -max 360 $read_return
    set_input_delay {*}$core -min 30 $read_return

    # Read data out
    set read_out [get_ports {rdo_valid rdo_last rdo_tag[*] rdo_status[*] rdo_data[*] rdo_ready}]
    set_output_delay {*}$core -max 445 $read_out
    set_output_delay {*}$core -min 0 $read_out

    # Credit return
    set_input_delay {*}$core -max 445 [get_ports rdo_credit]
    set_input_delay {*}$core -min 30 [get_ports rdo_credit]

    # AXI4-Lite and interrupt
    set axi_in [get_ports s_axi_* -filter "direction == input"]
    set axi_out [get_ports {s_axi_* irq} -filter "direction == output"]
    set_input_delay {*}$control -max 800 $axi_in
    set_input_delay {*}$control -min 30 $axi_in
    set_output_delay {*}$control -max 800 $axi_out
    set_output_delay {*}$control -min 0 $axi_out

    # TAP
    set_input_delay {*}$test -max 6000 [get_ports {tms tdi}]
    set_input_delay {*}$test -min 30 [get_ports {tms tdi}]
    set_output_delay {*}$test -max 6000 [get_ports tdo]
    set_output_delay {*}$test -min 0 [get_ports tdo]

    # Scan data outside shift
    # The chains end on core registers, so outside shift scan_out is timed
    # against clk with 30% of its period, like the test ports in shift.
    set scan_budget [expr {round(0.3 * $::clk_period)}]
    set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

    # Scan enable in the layout flow
    if {$::timing_mode eq "layout"} {
        set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
        set_input_delay {*}$core -min 0 [get_ports scan_en]
    }

    # Hold margin for shift at the ports, layout flow only
    # The flow times the functional clocks alone. In shift, tck reaches every
    # register through about 70 ps more of tree, and the 5% early and late
    # derates on that shared part take about 7 ps from each port's hold,
    # which the flow would not see. The flow therefore holds the ports' data
    # to 10 ps more than the budgets ask.
    if {$::timing_mode eq "layout"} {
        set_input_delay {*}$core -min 20 $read_return
        set_input_delay {*}$core -min 20 [get_ports rdo_credit]
        set_input_delay {*}$control -min 20 $axi_in
        set_input_delay {*}$test -min 20 [get_ports {tms tdi}]
        set_output_delay {*}$core -min -10 $read_out
        set_output_delay {*}$control -min -10 $axi_out
        set_output_delay {*}$test -min -10 [get_ports tdo]
    }
}
