# Timing exceptions

# Reset bounds
# Each reset pin is bounded to one period of the clock its flops run on, at
# the grade's periods. In shift that is tck, and the pins reach the core's
# resets through the bypass.
if {$::timing_mode eq "shift"} {
    set core_bound 20000
    set control_bound 20000
} else {
    set core_bound $::clk_period
    set control_bound $::clk_ctrl_period
}

# Core reset
# rst_n asserts its synchronizer at once and is released through it, so we
# bound the wire to one period and leave the removal check to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_bound
# The release is synchronized, so the pin itself has no hold or removal check
set_false_path -hold -from [get_ports rst_n]

# Control reset, as the core reset
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] $control_bound
# The release is synchronized, so the pin itself has no hold or removal check
set_false_path -hold -from [get_ports ctrl_rst_n]

# TAP reset
# trst_n clears the TAP flops directly, as IEEE 1149.1 asks, even with tck
# stopped. We bound it to one tck period and drop its removal check.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000
# Released only while tck is stopped or TMS is high, so removal is not timed
set_false_path -hold -from [get_ports trst_n]

# TAP and core synchronizers
# The MBIST run bit crosses from tck into the core and the MBIST status comes
# back, each through a two-flop synchronizer. We bound each crossing to one
# core period of the grade, so the first stage has the rest of its cycle to
# settle. In shift the clock muxes put both ends on tck, so the bound follows
# the mode as the reset bounds do: one tck period, since a core period there
# would hold a path of the 20 ns shift clock to 800 or 889 ps.
if {$::timing_mode eq "shift"} {
    set synchronizer_bound 20000
} else {
    set synchronizer_bound $::clk_period
}
set first_stages [get_pins {u_mbist.u_run_sync.meta*/D u_tap.u_status_sync.meta*/D}]
set_max_delay -ignore_clock_latency -to $first_stages $synchronizer_bound
# The first stages may sample any value, and in shift they are off the chains
set_false_path -hold -to $first_stages
