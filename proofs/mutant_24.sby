# Whenever mutant 24 drops a term of row banding's busy, IDLE is held off by another, so IDLE never changes
[tasks]
writing
buffers
visible

[options]
mode prove
timeout 900
writing: expect pass
buffers: depth 8
buffers: expect pass
visible: depth 40
visible: expect fail

[engines]
writing: abc pdr
buffers: smtbmc yices
visible: smtbmc yices

[script]
read_slang --top lacebark_cce cce_sync.sv cce_clock_gate.sv cce_sram_64x256.sv cce_sram_256x256.sv cce_frame_ctrl.sv cce_column_correction.sv cce_sort8.sv cce_sort16.sv cce_divider.sv cce_segment_stat.sv cce_output.sv cce_row_banding.sv cce_regfile.sv lacebark_cce.sv blocks.sv cells.sv
proc
# The sensor port, the APB slave and the SRAMs give free values in every cycle
cutpoint -blackbox
# A row being written has its frame open or its words in column correction
writing: cutpoint w:u_frame.at_timeout w:u_band.full
# Any other row is in the output stage or within three cycles of its last word
buffers: cutpoint w:c_valid w:c_data w:c_hit w:c_index w:c_first w:c_last w:c_send w:c_abort
visible: cutpoint w:c_valid w:c_data w:c_hit w:c_index w:c_first w:c_last w:c_send w:c_abort
expose w:core_rst_sync_n w:corr_busy w:stat_busy w:u_frame.open_next w:u_frame.emit w:u_frame.abort w:u_frame.mark w:u_frame.sending w:u_frame.recent
expose w:u_band.writing w:u_band.full w:u_band.read_valid w:u_band.landing_valid w:u_band.output_busy w:u_band.write_buffer w:u_band.read_buffer w:u_band.read_word w:u_band.median_ready w:u_band.read_stage_last w:u_band.landing_last
expose w:u_band.u_out.out_buffer w:u_band.u_out.release_buffer w:u_band.u_out.credit_count w:u_band.u_out.beat_taken w:u_band.u_out.read_pointer w:u_band.u_out.write_pointer w:u_band.u_out.fifo_count w:u_band.u_out.head w:u_band.u_out.head_valid w:u_band.u_out.g_entry*.entry
opt_clean
writing: read_verilog -formal -sv -DWRITING mutant_24.sv
buffers: read_verilog -formal -sv mutant_24.sv
visible: read_verilog -formal -sv -DVISIBLE mutant_24.sv
hierarchy -check -top mutant_24
proc
flatten
opt_clean
formalff -declockgate
prep -top mutant_24

[files]
rtl/cce_sync.sv
rtl/cce_clock_gate.sv
rtl/cce_sram_64x256.sv
rtl/cce_sram_256x256.sv
rtl/cce_frame_ctrl.sv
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
proofs/mutant_24.sv
