// Stripe table

module acb_stripe_table (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // Register port, inactive copy
  input  logic                stripe_write,
  input  logic [6:0]          stripe_address,
  input  logic [31:0]         stripe_wdata,
  output logic [31:0]         stripe_rdata,
  output logic                stripe_write_refused,
  output logic                commit_pending,

  // Commit
  input  logic                command_commit,
  input  logic                alignment_held,
  input  logic                table_switch,

  // Scheduler lookups
  output logic                active_copy,
  output logic                start_copy,
  output logic [55:0]         start_entry_zero,
  output logic [55:0]         start_entry_one,
  input  logic                lookup_copy,
  input  logic [3:0]          lookup_index,
  output logic [55:0]         lookup_entry,
  output logic [7:0]          stripe_length,
  output logic [33:0]         hyperframe_beats
);

  localparam logic [6:0] LENGTH_ADDRESS = 7'h40;
  localparam logic [6:0] BEATS_ADDRESS = 7'h41;

  logic                  inactive_copy;
  logic                  write_accepted;
  logic                  beat_word_address;
  logic [3:0]            address_beat;
  logic                  address_high;
  logic [31:0]           low_load;
  logic [31:0]           high_load;
  logic [31:0]           low_clk;
  logic [31:0]           high_clk;
  logic [1:0]            length_load;
  logic [1:0]            beats_load;
  logic [1:0]            length_clk;
  logic [1:0]            beats_clk;
  logic [31:0]           read_select;
  logic [31:0]           read_value;
  logic [31:0]           lookup_select;
  logic [767:0]          lanes_low;
  logic [1023:0]         lanes_high;

  // Decode the register port
  assign inactive_copy = ~active_copy;
  assign write_accepted = stripe_write & ~commit_pending;
  assign beat_word_address = (stripe_address[6:5] == 2'b00);
  assign address_beat = stripe_address[4:1];
  assign address_high = stripe_address[0];
  assign stripe_write_refused = commit_pending;

  // Store each word behind its own clock gate
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign low_load[16 * copy + beat] = ~core_rst_n | (write_accepted & (inactive_copy == 1'(copy)) & beat_word_address & (address_beat == 4'(beat)) & ~address_high);
      assign high_load[16 * copy + beat] = ~core_rst_n | (write_accepted & (inactive_copy == 1'(copy)) & beat_word_address & (address_beat == 4'(beat)) & address_high);

      acb_clock_gate u_low_gate (
        .clk     (clk_core),
        .enable  (low_load[16 * copy + beat]),
        .scan_en (scan_en),
        .gclk    (low_clk[16 * copy + beat])
      );

      acb_clock_gate u_high_gate (
        .clk     (clk_core),
        .enable  (high_load[16 * copy + beat]),
        .scan_en (scan_en),
        .gclk    (high_clk[16 * copy + beat])
      );

      logic [23:0] low_word;
      logic [31:0] high_word;

      always_ff @(posedge low_clk[16 * copy + beat]) begin
        if (!core_rst_n) begin
          low_word <= '0;
        end else begin
          low_word <= stripe_wdata[23:0];
        end
      end

      always_ff @(posedge high_clk[16 * copy + beat]) begin
        if (!core_rst_n) begin
          high_word <= '0;
        end else begin
          high_word <= stripe_wdata;
        end
      end

      assign lanes_low[24 * (16 * copy + beat) +: 24] = low_word;
      assign lanes_high[32 * (16 * copy + beat) +: 32] = high_word;
    end

    assign length_load[copy] = ~core_rst_n | (write_accepted & (inactive_copy == 1'(copy)) & (stripe_address == LENGTH_ADDRESS));
    assign beats_load[copy] = ~core_rst_n | (write_accepted & (inactive_copy == 1'(copy)) & (stripe_address == BEATS_ADDRESS));

    acb_clock_gate u_length_gate (
      .clk     (clk_core),
      .enable  (length_load[copy]),
      .scan_en (scan_en),
      .gclk    (length_clk[copy])
    );

    acb_clock_gate u_beats_gate (
      .clk     (clk_core),
      .enable  (beats_load[copy]),
      .scan_en (scan_en),
      .gclk    (beats_clk[copy])
    );

    logic [3:0]  length_word;
    logic [16:0] beats_word;

    always_ff @(posedge length_clk[copy]) begin
      if (!core_rst_n) begin
        length_word <= '0;
      end else begin
        length_word <= stripe_wdata[3:0];
      end
    end

    always_ff @(posedge beats_clk[copy]) begin
      if (!core_rst_n) begin
        beats_word <= '0;
      end else begin
        beats_word <= stripe_wdata[16:0];
      end
    end

    assign stripe_length[4 * copy +: 4] = length_word;
    assign hyperframe_beats[17 * copy +: 17] = beats_word;
  end

  // Read the inactive copy
  // Both read ports are AND-OR selections over one-hot word decodes, which map to fewer
  // cells than mux trees.
  always_comb begin
    read_value = '0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int beat = 0; beat < 16; beat++) begin
        read_select[16 * copy + beat] = (inactive_copy == 1'(copy)) & beat_word_address & (address_beat == 4'(beat));
        read_value = read_value | ({32{read_select[16 * copy + beat] & address_high}} & lanes_high[32 * (16 * copy + beat) +: 32]);
        read_value = read_value | ({32{read_select[16 * copy + beat] & ~address_high}} & {8'd0, lanes_low[24 * (16 * copy + beat) +: 24]});
      end
      read_value = read_value | ({32{(inactive_copy == 1'(copy)) & (stripe_address == LENGTH_ADDRESS)}} & {28'd0, stripe_length[4 * copy +: 4]});
      read_value = read_value | ({32{(inactive_copy == 1'(copy)) & (stripe_address == BEATS_ADDRESS)}} & {15'd0, hyperframe_beats[17 * copy +: 17]});
    end
  end

  // Register the read data
  // The register block sits at the west edge, too far for the address decode and the way
  // back in one cycle, so it samples stripe_rdata one cycle after the address.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stripe_rdata <= '0;
    end else begin
      stripe_rdata <= read_value;
    end
  end

  // Switch the copies
  // A commit that meets no alignment switches at once, and so does one left pending when
  // the alignment is dropped, because no hyperframe-start beat would ever take it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active_copy <= 1'b0;
      commit_pending <= 1'b0;
    end else if (table_switch) begin
      active_copy <= ~active_copy;
      commit_pending <= 1'b0;
    end else if ((command_commit || commit_pending) && !alignment_held) begin
      active_copy <= ~active_copy;
      commit_pending <= 1'b0;
    end else if (command_commit) begin
      commit_pending <= 1'b1;
    end
  end

  // Serve the scheduler
  assign start_copy = active_copy ^ commit_pending;
  assign start_entry_zero = start_copy ? {lanes_high[32 * 16 +: 32], lanes_low[24 * 16 +: 24]} : {lanes_high[0 +: 32], lanes_low[0 +: 24]};
  assign start_entry_one = start_copy ? {lanes_high[32 * 17 +: 32], lanes_low[24 * 17 +: 24]} : {lanes_high[32 +: 32], lanes_low[24 +: 24]};

  always_comb begin
    lookup_entry = '0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int beat = 0; beat < 16; beat++) begin
        lookup_select[16 * copy + beat] = (lookup_copy == 1'(copy)) & (lookup_index == 4'(beat));
        lookup_entry = lookup_entry | ({56{lookup_select[16 * copy + beat]}} & {lanes_high[32 * (16 * copy + beat) +: 32], lanes_low[24 * (16 * copy + beat) +: 24]});
      end
    end
  end

endmodule
