# Both line buffers and the miter as one AIGER file, every register starting at zero
yosys read_rtlil reference.il
yosys read_rtlil candidate.il
yosys read_slang --top line_buffer_miter line_buffer_miter.sv
yosys hierarchy -top line_buffer_miter
yosys proc
yosys flatten
yosys memory
yosys opt -fast
yosys setundef -zero -init
yosys setundef -zero -undriven
yosys async2sync
yosys techmap
yosys opt -fast
yosys dfflegalize -cell {$_DFF_P_} 01
yosys opt -fast -nodffe -nosdff
yosys abc -g AND
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map line_buffer_miter.aim line_buffer_miter.aig
