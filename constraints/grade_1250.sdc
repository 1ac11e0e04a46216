# Speed grade: 1.25 GHz for DDR5-9600 subchannels, in ps
# Every mode's SDC list starts with one grade file. The clock, port and
# exception files read these periods. Synthesis and the layout flow close the
# block at this grade, and the 1.125 GHz grade is signed off on the same layout.
set ::clk_period 800
set ::clk_ctrl_period 1600
