// Link deskew slice

module acb_deskew (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Link words from the partition
  input  logic [63:0]  link_data,
  input  logic         link_valid,
  input  logic         link_hyperframe,
  input  logic [1:0]   link_count,
  input  logic [23:0]  link_time,
  input  logic [1:0]   partition_state,

  // Read control from the scheduler
  input  logic         active,
  input  logic         read_enable,
  input  logic         read_advance,
  input  logic         read_start,

  // Status to the alignment manager and scheduler
  output logic         start_event,
  output logic [23:0]  start_time,
  output logic [8:0]   words_ready,
  output logic         nearly_full,
  output logic         overflow,
  output logic [1:0]   link_state,

  // Read data to the lane registers
  output logic [127:0] read_data
);

  logic [31:0]       sample_low;
  logic [31:0]       sample_high;
  logic              two_samples;
  logic              restart;
  logic              flush;
  logic              append;
  logic              complete;
  logic              push;
  logic              leftover;
  logic [1:0]        fill;
  logic [1:0]        position;
  logic [1:0]        position_high;
  logic [3:0]        fill_mask;
  logic [3:0]        push_mask;
  logic [3:0]        lane_low;
  logic [3:0]        lane_load;
  logic [3:0]        lane_clk;
  logic [3:0][31:0]  lane_data;
  logic [3:0][31:0]  accumulator;
  logic [127:0]      push_word;

  logic [1:0]        occupied;
  logic              push_select;
  logic              issue_select;
  logic              entry_free;
  logic              sram_full;
  logic              push_accept;
  logic              write_issue;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic [1:0][127:0] entry;
  logic [1:0][3:0]   entry_mask;
  logic [3:0]        lane_keep_low;
  logic [3:0]        lane_keep_high;

  logic [8:0]        packed_pointer;
  logic [8:0]        packed_pointer_next;
  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [8:0]        read_step;
  logic [8:0]        start_pointer;
  logic [8:0]        start_step;
  logic [7:0]        read_address;
  logic              start_reached;
  logic              overrun;

  logic [8:0]        ready_base;
  logic [8:0]        ready_words;
  logic [8:0]        held_words;
  logic              ready_over;
  logic              ready_under;

  logic              sram_ce;
  logic              sram_we;
  logic              sram_entry;
  logic [7:0]        sram_addr;
  logic [127:0]      sram_wdata;

  // Decode the link word
  assign sample_low = link_data[31:0];
  assign sample_high = link_data[63:32];
  assign two_samples = (link_count == 2'd2);
  assign restart = link_valid & link_hyperframe;
  assign flush = restart & (fill != 2'd0);
  assign append = link_valid & ~link_hyperframe;
  assign complete = append & ((fill == 2'd3) | ((fill == 2'd2) & two_samples));
  assign leftover = complete & (fill == 2'd3) & two_samples;
  assign push = flush | complete;
  assign position = restart ? 2'd0 : fill;
  assign position_high = position + 2'd1;

  // Lanes of a word that are not filled are masked, not cleared, so the accumulator
  // lanes load only samples and need no reset.
  assign fill_mask = {1'b0, fill == 2'd3, fill >= 2'd2, fill != 2'd0};
  assign push_mask = complete ? 4'b1111 : fill_mask;

  // Steer the samples to their lanes
  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_low[n] = (position == 2'(n));
    assign lane_load[n] = link_valid & (lane_low[n] | (two_samples & (position_high == 2'(n))));
    assign lane_data[n] = lane_low[n] ? sample_low : sample_high;

    acb_clock_gate u_lane_gate (
      .clk     (clk_core),
      .enable  (lane_load[n]),
      .scan_en (scan_en),
      .gclk    (lane_clk[n])
    );

    logic [31:0] sample;

    always_ff @(posedge lane_clk[n]) begin
      sample <= lane_data[n];
    end

    assign accumulator[n] = sample;

    // A completing word takes its last samples straight from the link
    assign push_word[32 * n +: 32] = (complete && !fill_mask[n]) ? lane_data[n] : accumulator[n];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fill <= 2'd0;
    end else if (restart) begin
      fill <= two_samples ? 2'd2 : 2'd1;
    end else if (leftover) begin
      fill <= 2'd1;
    end else if (complete) begin
      fill <= 2'd0;
    end else if (append) begin
      fill <= two_samples ? fill + 2'd2 : fill + 2'd1;
    end
  end

  // Admit full words to the write buffer
  assign entry_free = ~occupied[push_select] | (sram_we & (sram_entry == push_select));
  assign held_words = packed_pointer - read_pointer;
  assign sram_full = (held_words >= 9'd256) & (held_words <= 9'd259);
  assign push_accept = push & entry_free & ~(active & sram_full);
  assign packed_pointer_next = push_accept ? packed_pointer + 9'd1 : packed_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      packed_pointer <= '0;
      push_select <= 1'b0;
    end else begin
      packed_pointer <= packed_pointer_next;
      push_select <= push_select ^ push_accept;
    end
  end

  // Write buffer entries, each loaded through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & entry_free & (push_select == 1'(e));

    acb_clock_gate u_entry_gate (
      .clk     (clk_core),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [127:0] word;
    logic [3:0]   mask;

    always_ff @(posedge entry_clk[e]) begin
      word <= push_word;
      mask <= push_mask;
    end

    assign entry[e] = word;
    assign entry_mask[e] = mask;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        occupied[e] <= 1'b0;
      end else if (push_accept && (push_select == 1'(e))) begin
        occupied[e] <= 1'b1;
      end else if (sram_we && (sram_entry == 1'(e))) begin
        occupied[e] <= 1'b0;
      end
    end
  end

  // Write in cycles without a read
  assign write_issue = occupied[issue_select] & ~read_enable;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      issue_select <= 1'b0;
    end else if (write_issue) begin
      write_pointer <= write_pointer + 9'd1;
      issue_select <= ~issue_select;
    end
  end

  // Read address steps
  assign read_step = read_pointer + 9'd1;
  assign start_step = start_pointer + 9'd1;
  assign read_address = read_start ? start_pointer[7:0] : read_pointer[7:0];

  // Read address counter, parked on the latest hyperframe start while inactive
  // Every advance moves it on by a word, read or not, so that skipped words leave the buffer.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
    end else if (read_start) begin
      read_pointer <= read_advance ? start_step : start_pointer;
    end else if (read_advance) begin
      read_pointer <= read_step;
    end else if (!active) begin
      read_pointer <= start_pointer;
    end
  end

  // SRAM control registers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_entry <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_ce <= read_enable | occupied[issue_select];
      sram_we <= write_issue;
      sram_entry <= issue_select;
      sram_addr <= read_enable ? read_address : write_pointer[7:0];
    end
  end

  // Select the entry being written, with its empty lanes at zero
  for (genvar n = 0; n < 4; n++) begin : g_write_lane
    assign lane_keep_low[n] = ~sram_entry & entry_mask[0][n];
    assign lane_keep_high[n] = sram_entry & entry_mask[1][n];
    assign sram_wdata[32 * n +: 32] = ({32{lane_keep_low[n]}} & entry[0][32 * n +: 32]) | ({32{lane_keep_high[n]}} & entry[1][32 * n +: 32]);
  end

  acb_sram_256x128 u_sram (
    .clk   (clk_core),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (read_data)
  );

  // Record the hyperframe start
  assign start_reached = (write_pointer[7:0] == start_pointer[7:0]) & (write_pointer[8] != start_pointer[8]);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_event <= 1'b0;
      start_pointer <= '0;
      start_time <= '0;
      overrun <= 1'b0;
    end else begin
      start_event <= restart;
      if (restart) begin
        start_pointer <= packed_pointer_next;
        start_time <= link_time;
        overrun <= 1'b0;
      end else if (write_issue && start_reached) begin
        overrun <= 1'b1;
      end
    end
  end

  // An inactive link counts its words from the latest hyperframe start, so that
  // words_ready tells the alignment manager when the start word is in the SRAM.
  assign ready_base = active ? read_pointer : start_pointer;
  assign ready_words = write_pointer - ready_base;
  assign ready_over = (ready_words >= 9'd256) & (ready_words <= 9'd259);
  assign ready_under = (ready_words > 9'd259);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      words_ready <= '0;
      nearly_full <= 1'b0;
      overflow <= 1'b0;
      link_state <= 2'b00;
    end else begin
      if (restart && !active) begin
        words_ready <= 9'd0;
      end else if ((overrun && !active) || ready_over) begin
        words_ready <= 9'd256;
      end else if (ready_under) begin
        words_ready <= 9'd0;
      end else begin
        words_ready <= ready_words;
      end
      nearly_full <= active & (held_words >= 9'd240) & (held_words <= 9'd259);
      overflow <= active & ((push & ~push_accept) | (write_issue & (ready_words == 9'd256)) | (read_start & overrun));
      link_state <= partition_state;
    end
  end

  // Scheduler contract
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !read_start || read_enable || read_advance);
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(read_enable && sram_ce && !sram_we));

endmodule
