// The sensor port and the APB slave as black boxes, so that the core proofs see any FIFO entry and request in any cycle

(* blackbox *)
module cce_sensor_port (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_core_rst_n,
  input  logic [191:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         fifo_valid,
  output logic [2:0]   fifo_tag,
  output logic [191:0] fifo_data,
  output logic         fifo_overflow
);
endmodule

(* blackbox *)
module cce_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);
endmodule
