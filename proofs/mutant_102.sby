# Mutant 102 changes no output of cce_output, and so none of cce_row_banding
[tasks]
control
data
visible

[options]
mode prove
timeout 600
control: depth 4
control: expect pass
data: expect pass
visible: depth 4
visible: expect fail

# yices does not finish the 256-bit subtract by induction, so out_data goes to PDR
# with the proved control, entries and head word as assumptions
[engines]
control: smtbmc yices
visible: smtbmc yices
data: abc pdr

[script]
read_slang --top cce_output cce_clock_gate.sv cce_output.sv cells.sv
proc
expose w:credit_count w:beat_taken w:write_pointer w:read_pointer w:fifo_count w:head w:head_valid w:out_buffer w:g_entry*.entry
opt_clean
control: read_verilog -formal -sv mutant_102.sv
data: read_verilog -formal -sv -DDATA mutant_102.sv
visible: read_verilog -formal -sv -DVISIBLE mutant_102.sv
hierarchy -check -top mutant_102
proc
flatten
opt_clean
formalff -declockgate
prep -top mutant_102

[files]
rtl/cce_clock_gate.sv
rtl/cce_output.sv
proofs/cells.sv
proofs/mutant_102.sv
