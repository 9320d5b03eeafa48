// ============================================================================
// files.f
// RTL source list in compile order
// ============================================================================
sync_cell.sv
reset_sync.sv
clock_mux.sv
clock_inv.sv
clock_gate.sv
clock_reset.sv
bclk_out.sv
pkt_capture.sv
pkt_fifo.sv
pkt_assembler.sv
depacketizer.sv
spi_slave.sv
reg_file.sv
bclk_gen.sv
tdm_serializer.sv
sram_bank.sv
mbist_controller.sv
coef_loader.sv
seq_divider.sv
rate_estimator.sv
coef_generator.sv
mac_lane.sv
frame_scheduler.sv
frame_buffer.sv
crowley_core.sv
crowley.sv
