# Speed grade: 1.125 GHz, the specification's clocks, in ps
# Every mode's SDC list starts with one grade file. The clock, port and
# exception files read these periods.
set ::clk_period 889
set ::clk_ctrl_period 1778
