# With mutant 109, IDLE reads 1 only while the block holds no frame, row or write-back
[tasks]
prove
visible

[options]
mode prove
timeout 600
prove: depth 10
prove: expect pass
visible: depth 20
visible: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top lacebark_cce cce_sync.sv cce_clock_gate.sv cce_sram_64x256.sv cce_sram_256x256.sv cce_frame_ctrl_m109.sv cce_column_correction.sv cce_sort8.sv cce_sort16.sv cce_divider.sv cce_segment_stat.sv cce_output.sv cce_row_banding.sv cce_regfile.sv lacebark_cce.sv blocks.sv cells.sv
visible: read_slang --top lacebark_cce cce_sync.sv cce_clock_gate.sv cce_sram_64x256.sv cce_sram_256x256.sv cce_frame_ctrl_m109-pipe.sv cce_column_correction.sv cce_sort8.sv cce_sort16.sv cce_divider.sv cce_segment_stat.sv cce_output.sv cce_row_banding.sv cce_regfile.sv lacebark_cce.sv blocks.sv cells.sv
proc
# The sensor port, the APB slave and the SRAMs give free values in every cycle
cutpoint -blackbox
expose w:idle w:frame_active w:w_valid w:w_abort w:frame_end_mark w:corr_busy w:stat_busy w:band_busy w:u_corr.table_waiting
opt_clean
read_verilog -formal -sv mutant_109.sv
hierarchy -check -top mutant_109
proc
flatten
opt_clean
formalff -declockgate
prep -top mutant_109

[files]
rtl/cce_sync.sv
rtl/cce_clock_gate.sv
rtl/cce_sram_64x256.sv
rtl/cce_sram_256x256.sv
rtl/cce_column_correction.sv
rtl/cce_sort8.sv
rtl/cce_sort16.sv
rtl/cce_divider.sv
rtl/cce_segment_stat.sv
rtl/cce_output.sv
rtl/cce_row_banding.sv
rtl/cce_regfile.sv
rtl/lacebark_cce.sv
proofs/blocks.sv
proofs/cells.sv
proofs/mutant_109.sv
prove: build/proofs/src/cce_frame_ctrl_m109.sv
visible: build/proofs/src/cce_frame_ctrl_m109-pipe.sv
