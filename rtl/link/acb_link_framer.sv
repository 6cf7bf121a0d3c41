// Hyperframe framer

module acb_link_framer (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        enable,
  input  logic        low_rate,
  input  logic [3:0]  loss_threshold,
  input  logic [7:0]  word_byte,
  input  logic [7:0]  word_ctrl,
  output logic [1:0]  state,
  output logic        iq_valid,
  output logic [6:0]  iq_index,
  output logic        first_frame
);

  localparam logic [1:0] HUNTING = 2'b00;
  localparam logic [1:0] LOCKED = 2'b01;
  localparam logic [1:0] LOST = 2'b11;

  logic [6:0] word_in_frame;
  logic [7:0] frame_index;
  logic       at_hyperframe_start;
  logic       in_iq_block;
  logic       armed;
  logic [3:0] miss_count;

  logic       start_code;
  logic       last_word;
  logic       locked;
  logic       miss_event;
  logic [3:0] miss_limit;
  logic       limit_reached;
  logic       lose_now;
  logic       restart;
  logic [6:0] control_words;
  logic [6:0] word_next;
  logic [7:0] frame_next;

  // Detect the K28.5 start code in byte 0
  assign start_code = (word_ctrl == 8'h01) && (word_byte == 8'hBC);

  // Select the frame geometry
  assign last_word = word_in_frame == (low_rate ? 7'd31 : 7'd95);
  assign control_words = low_rate ? 7'd2 : 7'd6;

  // Judge the current word against the count
  assign locked = state == LOCKED;
  assign miss_event = at_hyperframe_start != start_code;
  assign miss_limit = (loss_threshold == 4'd0) ? 4'd1 : loss_threshold;
  assign limit_reached = (miss_count + 4'd1) >= miss_limit;
  assign lose_now = locked && miss_event && limit_reached;

  // Restart the count from a code seen while hunting
  assign restart = start_code && (!locked || lose_now);

  // Advance the word position
  always_comb begin
    if (restart) begin
      word_next = 7'd1;
      frame_next = 8'd0;
    end else if (last_word) begin
      word_next = 7'd0;
      frame_next = frame_index + 8'd1;
    end else begin
      word_next = word_in_frame + 7'd1;
      frame_next = frame_index;
    end
  end

  // Register the position of the next word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      word_in_frame <= '0;
      frame_index <= '0;
      at_hyperframe_start <= 1'b0;
      in_iq_block <= 1'b0;
      iq_index <= '0;
      first_frame <= 1'b0;
    end else begin
      word_in_frame <= word_next;
      frame_index <= frame_next;
      at_hyperframe_start <= (word_next == 7'd0) && (frame_next == 8'd0);
      in_iq_block <= word_next >= control_words;
      iq_index <= word_next - control_words;
      first_frame <= frame_next == 8'd0;
    end
  end

  // Hunt, lock and count misses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= HUNTING;
      armed <= 1'b0;
      miss_count <= '0;
    end else if (!enable) begin
      state <= HUNTING;
      armed <= 1'b0;
      miss_count <= '0;
    end else if (!locked) begin
      if (start_code && armed && at_hyperframe_start) begin
        state <= LOCKED;
      end
      if (start_code) begin
        armed <= 1'b1;
      end else if (at_hyperframe_start) begin
        armed <= 1'b0;
      end
    end else if (lose_now) begin
      state <= LOST;
      armed <= start_code;
      miss_count <= '0;
    end else if (miss_event) begin
      miss_count <= miss_count + 4'd1;
    end else if (start_code) begin
      miss_count <= '0;
    end
  end

  // Pass IQ words of locked hyperframes
  assign iq_valid = enable && locked && in_iq_block;

endmodule
