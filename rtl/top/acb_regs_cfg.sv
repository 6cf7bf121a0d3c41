// Register port, cfg_clk half

module acb_regs_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // Crossing to the core half
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DONE,
    ACKED
  } cfg_state_t;

  cfg_state_t  state;
  logic        port_req;
  logic        core_reset_copy_n;
  logic        core_running;
  logic        done_seen;

  // Keep a copy of the core reset. The reset synchronizer stretches a short core reset
  // to at least two cfg_clk cycles, and the bit synchronizer behind it makes its
  // assertion synchronous, so every core reset is seen here.
  acb_reset_sync u_core_reset_copy (
    .clk         (cfg_clk),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_reset_copy_n)
  );

  acb_sync_bit #(.WIDTH(2)) u_status_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n_sync),
    .d     ({access_done, core_reset_copy_n}),
    .q     ({done_seen, core_running})
  );

  // Capture the port
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  // Address and data have no reset and freeze while an access runs, so a cfg reset
  // never changes a value that the core half may be sampling.
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Run the handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      state <= IDLE;
      access_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (port_req && core_running && !done_seen) begin
            access_request <= 1'b1;
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (!core_running) begin
            access_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            reg_rdata <= '0;
            state <= ACKED;
          end else if (done_seen) begin
            access_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= access_error;
            reg_rdata <= access_rdata;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!port_req) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
