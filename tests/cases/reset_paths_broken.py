#!/usr/bin/env python3
"""Broken input for the reset-path check: a copy of a synthesised netlist in
which the core reset synchronizer's output also drives the chip enable of one
table memory and the data input of one AXI slave flop on clk_ctrl, as the
release 4.0 RTL's table write and idle slave did. The check must fail on both.

Usage: reset_paths_broken.py NETLIST OUT
"""

import re
import sys

text = open(sys.argv[1]).read()

# The core synchronizer's last stage and the net that its QN drives
stage = re.search(r"DFFASRHQNx1_ASAP7_75t_\w+ \\u_rst_sync_core\.stage\[1\]\S*\s*\(\s*\.QN\(([^)]+)\)", text)
if not stage:
    sys.exit("no core reset synchronizer stage in the netlist")
reset_net = stage.group(1).strip()

# A table memory's chip enable
memory = re.search(r"(fakeram\w* \\u_tables\.u_syn0\S*\s*\((?:(?!\);).)*?\.ce_in\()([^)]+)(\))", text, re.S)
if not memory:
    sys.exit("no table memory u_tables.u_syn0 in the netlist")
text = text[:memory.start(2)] + reset_net + text[memory.end(2):]

# An AXI slave flop's data input
flop = re.search(r"(DFFHQNx\w+ \\u_axi_slave\.prefer_write\S*\s*\((?:(?!\);).)*?\.D\()([^)]+)(\))", text, re.S)
if not flop:
    sys.exit("no flop u_axi_slave.prefer_write in the netlist")
text = text[:flop.start(2)] + reset_net + text[flop.end(2):]

open(sys.argv[2], "w").write(text)
print(f"reset net {reset_net} joined to u_tables.u_syn0 ce_in and u_axi_slave.prefer_write D")
