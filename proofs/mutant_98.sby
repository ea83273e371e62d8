# Mutant 98 has no effect at the ports of cce_sort8 while out_valid qualifies out_keys
[tasks]
prove
visible

[options]
mode prove
timeout 300
prove: expect pass
visible: expect fail

[engines]
abc pdr

[script]
prove: read_slang --top cce_sort8 cce_clock_gate.sv cce_sort8_m98.sv cells.sv
visible: read_slang --top cce_sort8 cce_clock_gate.sv cce_sort8_m98-stopped.sv cells.sv
rename cce_sort8 cce_sort8_mutant
read_slang --top cce_sort8 cce_clock_gate.sv cce_sort8.sv cells.sv
read_verilog -formal -sv mutant_98.sv
hierarchy -check -top mutant_98
proc
flatten
opt_clean
formalff -declockgate
prep -top mutant_98

[files]
rtl/cce_clock_gate.sv
rtl/cce_sort8.sv
proofs/cells.sv
proofs/mutant_98.sv
prove: build/proofs/src/cce_sort8_m98.sv
visible: build/proofs/src/cce_sort8_m98-stopped.sv
