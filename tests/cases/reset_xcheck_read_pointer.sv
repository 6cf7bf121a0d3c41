// Elastic buffer without a read pointer reset

module acb_link_elastic_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 66
) (
  input  logic             rx_clk,
  input  logic             rx_rst_n_sync,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_word,
  input  logic             clk_core,
  input  logic             core_rst_n_sync,
  input  logic             read_rst_n,
  input  logic             scan_en,
  output logic             read_valid,
  output logic             read_advance,
  output logic [WIDTH-1:0] read_word,
  output logic             overflow
);

  // The pointers run through 2 * DEPTH codes of the reflected Gray code
  // centred on its midpoint, so the last code differs from the first in
  // the top bit alone. Every code is XORed with the first one to make the
  // start code zero, which is also the reset value of the synchronizers.
  localparam int POINTER_WIDTH = (2 * DEPTH > 32) ? 6 : 5;
  localparam logic [POINTER_WIDTH-1:0] FIRST = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) - DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) + DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] HALFWAY = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)));
  localparam logic [POINTER_WIDTH-1:0] START_GRAY = FIRST ^ (FIRST >> 1);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] position);
    if (position == LAST) begin
      return FIRST;
    end
    return position + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_code(input logic [POINTER_WIDTH-1:0] position);
    return position ^ (position >> 1) ^ START_GRAY;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] position_of(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH-1:0] reflected;
    logic [POINTER_WIDTH-1:0] position;
    reflected = code ^ START_GRAY;
    position[POINTER_WIDTH-1] = reflected[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      position[i] = position[i+1] ^ reflected[i];
    end
    return position;
  endfunction

  function automatic logic [POINTER_WIDTH:0] fill_level(input logic [POINTER_WIDTH-1:0] write_code, input logic [POINTER_WIDTH-1:0] read_code);
    logic [POINTER_WIDTH:0] write_at;
    logic [POINTER_WIDTH:0] read_at;
    write_at = {1'b0, position_of(write_code)};
    read_at = {1'b0, position_of(read_code)};
    if (write_at < read_at) begin
      write_at = write_at + (POINTER_WIDTH + 1)'(2 * DEPTH);
    end
    return write_at - read_at;
  endfunction

  logic [POINTER_WIDTH-1:0] write_position;
  logic [POINTER_WIDTH-1:0] full_position;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] full_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [DEPTH-1:0]         write_slot;
  logic                     full;
  logic                     write_enable;
  logic                     overflow_flag;
  logic                     overflow_ack_synced;

  logic [POINTER_WIDTH-1:0] read_position;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [DEPTH-1:0]         read_slot;
  logic                     overflow_synced;
  logic                     overflow_seen;

  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entry_selected [DEPTH];

  // Compare against the read pointer one lap behind
  assign full = full_gray == read_gray_synced;
  assign write_enable = write_valid && !full;

  // Advance the write pointer
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_position <= FIRST;
      full_position <= HALFWAY;
      write_gray <= '0;
      full_gray <= pointer_code(HALFWAY);
      write_slot <= DEPTH'(1);
    end else if (write_enable) begin
      write_position <= advance(write_position);
      full_position <= advance(full_position);
      write_gray <= pointer_code(advance(write_position));
      full_gray <= pointer_code(advance(full_position));
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Hold a dropped write until the core half has seen it, so that a
  // stopped clk_core, the usual cause of a full buffer, still reports it
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      overflow_flag <= 1'b0;
    end else if (write_valid && full) begin
      overflow_flag <= 1'b1;
    end else if (overflow_ack_synced) begin
      overflow_flag <= 1'b0;
    end
  end

  acb_sync_bit #(
    .WIDTH (1)
  ) u_overflow_ack_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n_sync),
    .d     (overflow_seen),
    .q     (overflow_ack_synced)
  );

  // Gate each entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    acb_clock_gate u_entry_gate (
      .clk     (rx_clk),
      .enable  (write_enable && write_slot[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= write_word;
    end

    assign entry_selected[i] = entry & {WIDTH{read_slot[i]}};
  end

  // Cross the pointers
  // The synchronizers take only their own domain's reset. Each half keeps
  // their outputs out of use until its applied reset is released, by which
  // time the other half's pointer has held its start code for a clock.
  acb_sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n_sync),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  acb_sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n_sync),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Pop whenever a word is present
  // Only the delivered word is gated with the reset. The pointer's own
  // reset wins anyway, and the gate then stays off the wide pop fanout.
  assign read_advance = read_gray != write_gray_synced;
  assign read_valid = read_rst_n && read_advance;

  // The read pointer has lost its reset in this copy
  always_ff @(posedge clk_core) begin
    if (read_advance) begin
      read_position <= advance(read_position);
      read_gray <= pointer_code(advance(read_position));
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  // Select the oldest entry
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | entry_selected[i];
    end
  end

  // Report the overflow once and acknowledge it
  acb_sync_bit #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n_sync),
    .d     (overflow_flag),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  assign overflow = read_rst_n && overflow_synced && !overflow_seen;

  // Pointers move one bit a step
  assert property (@(posedge rx_clk) disable iff (!write_rst_n) ($countones(write_gray ^ $past(write_gray)) <= 1));
  assert property (@(posedge clk_core) disable iff (!read_rst_n) ($countones(read_gray ^ $past(read_gray)) <= 1));

  // Neither half sees more than DEPTH words, which a stale pointer would show
  assert property (@(posedge rx_clk) disable iff (!write_rst_n) (fill_level(write_gray, read_gray_synced) <= (POINTER_WIDTH + 1)'(DEPTH)));
  assert property (@(posedge clk_core) disable iff (!read_rst_n) (fill_level(write_gray_synced, read_gray) <= (POINTER_WIDTH + 1)'(DEPTH)));

endmodule
