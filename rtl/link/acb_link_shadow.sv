// Receive-side shadow registers

module acb_link_shadow (
  input  logic              clk,
  input  logic              rst_n_sync,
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

  logic       request_synced;
  logic       load;
  logic [3:0] threshold_synced;
  logic [3:0] threshold_previous;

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
  assign load = request_synced && !enabled;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      enabled <= 1'b0;
    end else begin
      enabled <= request_synced;
    end
  end

  // Copy the held rate and table
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      low_rate <= 1'b0;
      shadow_enable <= '0;
    end else if (load) begin
      low_rate <= rate;
      shadow_enable <= container_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shadow_start <= container_start;
      shadow_length <= container_length;
    end
  end

  // Take the loss threshold once two samples agree, because it may be
  // written while the link runs and its bits can arrive in different cycles
  acb_sync_bit #(
    .WIDTH (4)
  ) u_threshold_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (loss_threshold),
    .q     (threshold_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      threshold_previous <= '0;
      shadow_threshold <= '0;
    end else begin
      threshold_previous <= threshold_synced;
      if (threshold_synced == threshold_previous) begin
        shadow_threshold <= threshold_synced;
      end
    end
  end

endmodule
