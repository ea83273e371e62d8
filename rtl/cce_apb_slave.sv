// APB3 slave that hands each transfer to the core clock by a four-phase request and acknowledge. Address,
// direction and write data are captured when psel is first seen and held while req is high, and the answer
// is taken when the synchronised acknowledge rises. A new req is raised only once that acknowledge has been
// seen low, and while the core is in reset a transfer ends with PSLVERR without raising req at all.
module cce_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  // A transfer starts on psel alone, so the slave can take one whose setup phase it spent in reset
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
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

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_HOLD,
    APB_REQUEST
  } apb_state_t;

  apb_state_t state;
  logic [1:0] reset_wait;
  logic       ack_sync;
  logic       start;
  logic       can_request;
  logic       reset_error;

  cce_sync u_sync_ack (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // The pready cycle still shows the finishing transfer on psel
  assign start = (state == APB_IDLE) & apb_psel & !apb_pready;
  assign can_request = core_rst_n & !ack_sync;

  // The synchronised core_rst_n lags the pin by two or three cycles, so a transfer that finds the core in
  // reset waits three cycles before it is failed. One that starts just as the reset ends then goes through.
  assign reset_error = !core_rst_n & (reset_wait == 2'd2);

  // Held request
  always_ff @(posedge clk) begin
    if (start) begin
      req_addr <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      reset_wait <= 2'd0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0000_0000;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0000_0000;

      case (state)
        APB_IDLE: begin
          reset_wait <= 2'd0;
          if (start & can_request) begin
            req <= 1'b1;
            state <= APB_REQUEST;
          end else if (start) begin
            state <= APB_HOLD;
          end
        end

        APB_HOLD: begin
          if (can_request) begin
            req <= 1'b1;
            state <= APB_REQUEST;
          end else if (reset_error) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= APB_IDLE;
          end else if (!core_rst_n) begin
            reset_wait <= reset_wait + 2'd1;
          end
        end

        APB_REQUEST: begin
          if (!core_rst_n) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= APB_IDLE;
          end else if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= core_err;
            apb_prdata <= core_err ? 32'h0000_0000 : core_rdata;
            state <= APB_IDLE;
          end
        end

        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

endmodule
