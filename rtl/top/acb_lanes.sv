// Lane registers and crossbar

module acb_lanes (
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // SRAM read data, valid the cycle after edge 1
  input  logic [1023:0] read_data,

  // Beat at edge 0
  input  logic [7:0]    read_issued,
  input  logic          beat_valid,
  input  logic          beat_hyperframe,
  input  logic [7:0]    beat_mask,
  input  logic [39:0]   beat_select,

  // Crossbar output at edge 3
  output logic          crossbar_valid,
  output logic          crossbar_hyperframe,
  output logic [7:0]    crossbar_mask,
  output logic [255:0]  crossbar_data
);

  logic [7:0]            read_landing;
  logic [7:0]            lane_clk;
  logic [1023:0]         lane_word;

  logic                  valid_edge1;
  logic                  valid_edge2;
  logic                  hyperframe_edge1;
  logic                  hyperframe_edge2;
  logic [7:0]            mask_edge1;
  logic [7:0]            mask_edge2;
  logic [39:0]           select_edge1;
  logic [255:0]          source_edge2;
  logic [255:0]          crossbar_next;

  // Follow the reads through the SRAM at edge 1
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_landing <= '0;
    end else begin
      read_landing <= read_issued;
    end
  end

  // Load the lane registers at edge 2
  for (genvar link = 0; link < 8; link++) begin : g_link
    acb_clock_gate u_lane_gate (
      .clk     (clk_core),
      .enable  (read_landing[link]),
      .scan_en (scan_en),
      .gclk    (lane_clk[link])
    );

    logic [127:0] landed_word;

    always_ff @(posedge lane_clk[link]) begin
      landed_word <= read_data[128 * link +: 128];
    end

    assign lane_word[128 * link +: 128] = landed_word;
  end

  // Carry the beat to the crossbar
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_edge1 <= 1'b0;
      valid_edge2 <= 1'b0;
      hyperframe_edge1 <= 1'b0;
      hyperframe_edge2 <= 1'b0;
      mask_edge1 <= '0;
      mask_edge2 <= '0;
      select_edge1 <= '0;
      source_edge2 <= '0;
    end else begin
      valid_edge1 <= beat_valid;
      valid_edge2 <= valid_edge1;
      hyperframe_edge1 <= beat_hyperframe;
      hyperframe_edge2 <= hyperframe_edge1;
      mask_edge1 <= beat_mask;
      mask_edge2 <= mask_edge1;
      select_edge1 <= beat_select;
      for (int lane = 0; lane < 8; lane++) begin
        source_edge2[32 * lane +: 32] <= {32{mask_edge1[lane]}} & (32'd1 << select_edge1[5 * lane +: 5]);
      end
    end
  end

  // Select eight of the 32 lane registers
  // The source of each output lane is decoded one cycle early into a one-hot register, so
  // the crossbar is an AND-OR of 32 terms a bit and a masked lane selects nothing.
  always_comb begin
    crossbar_next = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int source = 0; source < 32; source++) begin
        crossbar_next[32 * lane +: 32] = crossbar_next[32 * lane +: 32] | (lane_word[32 * source +: 32] & {32{source_edge2[32 * lane + source]}});
      end
    end
  end

  // Register the crossbar output at edge 3
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      crossbar_valid <= 1'b0;
      crossbar_hyperframe <= 1'b0;
      crossbar_mask <= '0;
    end else begin
      crossbar_valid <= valid_edge2;
      crossbar_hyperframe <= hyperframe_edge2;
      crossbar_mask <= mask_edge2;
    end
  end

  // Masked lanes are zero, so the data needs no reset
  always_ff @(posedge clk_core) begin
    crossbar_data <= crossbar_next;
  end

endmodule
