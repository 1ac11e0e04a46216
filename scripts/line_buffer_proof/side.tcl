# One line buffer, flat, with its memory wrappers and pending-poison vector turned into ports
# Arguments: output name, source files
set name [lindex $argv 0]
set files [lrange $argv 1 end]
yosys read_slang --empty-blackboxes --top kecc_line_buffer {*}$files
yosys hierarchy -top kecc_line_buffer
yosys proc
yosys flatten
yosys expose -evert -sep _ t:kecc_sram_64x256 t:kecc_poison_vector
yosys rename kecc_line_buffer $name
yosys opt_clean
yosys write_rtlil $name.il
yosys write_json $name.json
