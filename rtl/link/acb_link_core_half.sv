// Core-side link output

module acb_link_core_half (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        rx_rst_n_sync,
  input  logic        buffer_rst_n,
  input  logic [23:0] frame_count,
  input  logic        read_valid,
  input  logic        read_advance,
  input  logic [65:0] read_word,
  input  logic [1:0]  framer_state,
  output logic [63:0] link_data,
  output logic        link_valid,
  output logic        link_hyperframe,
  output logic [1:0]  link_count,
  output logic [1:0]  link_state,
  output logic [23:0] link_time,
  output logic        hyperframe_popped,
  output logic        sync_lost
);

  localparam logic [1:0] HUNTING = 2'b00;
  localparam logic [1:0] LOCKED = 2'b01;
  localparam logic [1:0] LOST = 2'b11;

  logic [23:0] frame_count_q;
  logic [1:0]  state_synced;
  logic [1:0]  state_previous;
  logic [1:0]  state_stable;
  logic [1:0]  state_next;

  // Capture the frame count at the south pins
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count;
    end
  end

  // Register the popped word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_valid <= 1'b0;
      link_hyperframe <= 1'b0;
      link_count <= 2'd0;
    end else begin
      link_valid <= read_valid;
      link_hyperframe <= read_valid && read_word[64];
      link_count <= read_valid ? (read_word[65] ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  // Load the data on every pop, because link_valid alone marks a delivered
  // word, and this keeps the reset gate off the data enables
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_data <= '0;
    end else if (read_advance) begin
      link_data <= read_word[63:0];
    end
  end

  // Stamp each hyperframe word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_time <= '0;
    end else if (read_valid && read_word[64]) begin
      link_time <= frame_count_q;
    end
  end

  // Synchronize the framer state
  acb_sync_bit #(
    .WIDTH (2)
  ) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (framer_state),
    .q     (state_synced)
  );

  // Take a state once two samples agree, because lost to hunting changes
  // both bits and one sample may show locked in between. Start again from
  // hunting while the buffer's core half is in reset, so that no sample
  // taken before the rx half was reset gets through.
  always_ff @(posedge clk) begin
    if (!buffer_rst_n) begin
      state_previous <= HUNTING;
      state_stable <= HUNTING;
    end else begin
      state_previous <= state_synced;
      if (state_synced == state_previous) begin
        state_stable <= state_synced;
      end
    end
  end

  // Show lost at once while the rx half is in reset
  assign state_next = rx_rst_n_sync ? state_stable : LOST;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_state <= HUNTING;
    end else begin
      link_state <= state_next;
    end
  end

  // Report counter events
  // Only a locked link counts as lost, because the rx half of a link that
  // leaves reset after the core half also shows lost for a while. The lost
  // shown for an rx reset is left out, whatever the width of the pulse.
  assign hyperframe_popped = link_valid && link_hyperframe;
  assign sync_lost = rx_rst_n_sync && (state_stable == LOST) && (link_state == LOCKED);

  // Every valid word carries one or two samples
  assert property (@(posedge clk) disable iff (!rst_n_sync) (link_valid -> (link_count != 2'd0)));

endmodule
