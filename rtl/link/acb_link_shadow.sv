// Receive-side shadow registers

module acb_link_shadow (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              half_rst_n,
  input  logic              enable_request,
  input  logic              rate,
  input  logic [15:0][12:0] container_start,
  input  logic [15:0][7:0]  container_length,
  input  logic [15:0]       container_enable,
  input  logic [3:0]        loss_threshold,
  output logic              enabled,
  output logic              low_rate,
  output logic [15:0][12:0] shadow_start,
  output logic [15:0][7:0]  shadow_length,
  output logic [15:0]       shadow_enable,
  output logic [3:0]        shadow_threshold
);

  logic request_synced;
  logic load;

  // Synchronize the enable request
  acb_sync_bit #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (enable_request),
    .q     (request_synced)
  );

  // Acknowledge once the copy is loaded, withdraw with the request
  // The acknowledge is cleared by a reset of either half, so that the copy
  // is loaded again from the registers that the core half holds after it.
  assign load = request_synced && !enabled;

  always_ff @(posedge clk) begin
    if (!half_rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= request_synced;
    end
  end

  // Copy the held rate, threshold and table
  always_ff @(posedge clk) begin
    if (!half_rst_n) begin
      low_rate <= 1'b0;
      shadow_threshold <= 4'd2;
      shadow_enable <= '0;
    end else if (load) begin
      low_rate <= rate;
      shadow_threshold <= loss_threshold;
      shadow_enable <= container_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shadow_start <= container_start;
      shadow_length <= container_length;
    end
  end

endmodule
