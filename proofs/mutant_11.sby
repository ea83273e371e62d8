# Mutant 11 leaves ranks 0 to 10 of the stepped median network unchanged, and row banding reads no rank above 8
[tasks]
prove
visible

[options]
mode prove
depth 14
timeout 900
prove: expect pass
visible: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top cce_sort16 -G STEPPED=1 cce_clock_gate.sv cce_sort16_m11.sv cells.sv
visible: read_slang --top cce_sort16 -G STEPPED=1 cce_clock_gate.sv cce_sort16_m11-level4.sv cells.sv
rename cce_sort16 cce_sort16_mutant
read_slang --top cce_sort16 -G STEPPED=1 cce_clock_gate.sv cce_sort16.sv cells.sv
read_verilog -formal -sv mutant_11.sv
hierarchy -check -top mutant_11
proc
flatten
opt_clean
formalff -declockgate
prep -top mutant_11

[files]
rtl/cce_clock_gate.sv
rtl/cce_sort16.sv
proofs/cells.sv
proofs/mutant_11.sv
prove: build/proofs/src/cce_sort16_m11.sv
visible: build/proofs/src/cce_sort16_m11-level4.sv
