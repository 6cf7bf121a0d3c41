// Container extractor

module acb_link_extractor (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic [15:0][12:0] container_start,
  input  logic [15:0][7:0]  container_length,
  input  logic [15:0]       container_enable,
  input  logic [63:0]       word_data,
  input  logic              iq_valid,
  input  logic [6:0]        iq_index,
  input  logic              first_frame,
  output logic              out_valid,
  output logic [63:0]       out_data,
  output logic              out_count_two,
  output logic              out_hyperframe
);

  // A sample is placed in slot t when it ends in IQ word t/2, in the low
  // half for even t. Container k fills slots ceil(start/32) to
  // ceil(start/32) + length - 1, and every one of its samples starts at
  // the same bit offset modulo 32, so the window offset follows from
  // start[4:0] and the slot parity alone.

  logic [15:0][8:0] end_slot;
  logic [15:0][4:0] phase;
  logic [15:0]      hit_low;
  logic [15:0]      hit_high;
  logic [15:0]      earlier_low;
  logic [15:0]      earlier_high;
  logic [15:0]      first_low;
  logic [15:0]      first_high;
  logic [4:0]       select_low;
  logic [4:0]       select_high;
  logic             emit;
  logic             hyperframe_due;
  logic             hyperframe_pending;

  logic [94:0]      window;
  logic             valid_low;
  logic             valid_high;
  logic [4:0]       index_low;
  logic [4:0]       index_high;
  logic             hyperframe_word;

  logic [62:0]      field_low;
  logic [62:0]      field_high;
  logic [31:0]      sample_low;
  logic [31:0]      sample_high;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    // Derive the end slot of each container
    always_ff @(posedge clk) begin
      end_slot[k] <= {1'b0, container_start[k][12:5]} + {8'd0, |container_start[k][4:0]} + {1'b0, container_length[k]};
    end

    // Find the containers that own the two slots of this word
    assign phase[k] = container_start[k][4:0] - 5'd1;
    assign hit_low[k] = container_enable[k] && ({iq_index, 6'b000000} >= container_start[k]) && ({1'b0, iq_index, 1'b0} < end_slot[k]);
    assign hit_high[k] = container_enable[k] && ({iq_index, 6'b100000} >= container_start[k]) && ({1'b0, iq_index, 1'b1} < end_slot[k]);
  end

  // Keep the lowest entry when a bad table overlaps
  assign earlier_low[0] = 1'b0;
  assign earlier_high[0] = 1'b0;
  for (genvar k = 1; k < 16; k++) begin : g_priority
    assign earlier_low[k] = |hit_low[k-1:0];
    assign earlier_high[k] = |hit_high[k-1:0];
  end
  assign first_low = hit_low & ~earlier_low;
  assign first_high = hit_high & ~earlier_high;

  // Select the window offsets
  always_comb begin
    select_low = '0;
    select_high = '0;
    for (int k = 0; k < 16; k++) begin
      select_low = select_low | (phase[k] & {5{first_low[k]}});
      select_high = select_high | (phase[k] & {5{first_high[k]}});
    end
  end

  // Flag the first word emitted in basic frame 0
  assign emit = (|hit_low) || (|hit_high);
  assign hyperframe_due = first_frame && ((iq_index == 7'd0) || hyperframe_pending);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hyperframe_pending <= 1'b0;
    end else if (iq_valid) begin
      hyperframe_pending <= hyperframe_due && !emit;
    end
  end

  // Keep bits 127:33 of the window, since no sample that ends in the
  // newer word starts below bit 33
  always_ff @(posedge clk) begin
    if (iq_valid) begin
      window <= {word_data, window[94:64]};
    end
  end

  // Register the slot decisions
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_low <= 1'b0;
      valid_high <= 1'b0;
      hyperframe_word <= 1'b0;
    end else begin
      valid_low <= iq_valid && (|hit_low);
      valid_high <= iq_valid && (|hit_high);
      hyperframe_word <= iq_valid && hyperframe_due && emit;
    end
  end

  always_ff @(posedge clk) begin
    index_low <= select_low;
    index_high <= select_high;
  end

  // Align the two samples
  assign field_low = window[62:0];
  assign field_high = window[94:32];
  assign sample_low = field_low[{1'b0, index_low} +: 32];
  assign sample_high = field_high[{1'b0, index_high} +: 32];

  // Pack the link word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      out_valid <= 1'b0;
      out_count_two <= 1'b0;
      out_hyperframe <= 1'b0;
    end else begin
      out_valid <= valid_low || valid_high;
      out_count_two <= valid_low && valid_high;
      out_hyperframe <= hyperframe_word;
    end
  end

  always_ff @(posedge clk) begin
    out_data[31:0] <= valid_low ? sample_low : sample_high;
    out_data[63:32] <= (valid_low && valid_high) ? sample_high : 32'd0;
  end

endmodule
