// Pool output and credits

module acb_pool_out (
  input  logic         clk_core,
  input  logic         core_rst_n,

  // Pool bus
  input  logic         pool_credit,
  output logic         pool_ready,
  output logic         pool_valid,
  output logic         pool_hyperframe,
  output logic [7:0]   pool_mask,
  output logic [255:0] pool_data,

  // Scheduler
  input  logic         beat_take,
  output logic         credit_available,

  // Crossbar output at edge 3
  input  logic         crossbar_valid,
  input  logic         crossbar_hyperframe,
  input  logic [7:0]   crossbar_mask,
  input  logic [255:0] crossbar_data
);

  localparam logic [7:0] CREDIT_MAX = 8'd255;

  logic       credit_seen;
  logic [7:0] credit_count;
  logic       credit_held;

  // Count credits only while pool_ready is high
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pool_ready <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      pool_ready <= 1'b1;
      credit_seen <= pool_credit & pool_ready;
    end
  end

  // Keep the credit count
  // The credit register is offered to the scheduler beside the count, so a beat that
  // waits only for a credit is decided in the cycle after the pulse.
  assign credit_available = credit_seen | credit_held;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_count <= '0;
      credit_held <= 1'b0;
    end else if (credit_seen && !beat_take) begin
      credit_count <= (credit_count == CREDIT_MAX) ? CREDIT_MAX : credit_count + 8'd1;
      credit_held <= 1'b1;
    end else if (beat_take && !credit_seen) begin
      credit_count <= credit_count - 8'd1;
      credit_held <= (credit_count >= 8'd2);
    end
  end

  // Register the pool bus at edge 4
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pool_valid <= 1'b0;
      pool_hyperframe <= 1'b0;
      pool_mask <= '0;
    end else begin
      pool_valid <= crossbar_valid;
      pool_hyperframe <= crossbar_hyperframe;
      pool_mask <= crossbar_mask;
    end
  end

  always_ff @(posedge clk_core) begin
    pool_data <= crossbar_data;
  end

  // Check the read latency
  // The decision is registered at edge 0 in the cycle after beat_take, so a beat reaches
  // pool_valid four cycles after edge 0 and five after the decision. A core reset drops the
  // beats in flight, so the check starts again five cycles after it.
  assert property (@(posedge clk_core) !(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4) && $past(core_rst_n, 5)) || (pool_valid == $past(beat_take, 5)));

endmodule
