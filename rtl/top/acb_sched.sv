// Read scheduler

module acb_sched (
  input  logic             clk_core,
  input  logic             core_rst_n,

  // Slice status, registered at the slices
  input  logic [71:0]      words_ready,
  input  logic [7:0]       nearly_full,
  input  logic [7:0]       overflow,
  input  logic [15:0]      link_state,
  input  logic [7:0]       start_event,

  // Read control, registered at the SRAM pins
  output logic [7:0]       read_enable,
  output logic [7:0]       read_advance,
  output logic [7:0]       read_start,

  // Alignment manager
  input  logic [7:0]       active_links,
  input  logic [7:0]       admit_links,
  input  logic             schedule_run,
  input  logic             start_due,
  input  logic [127:0]     wait_limit,
  output logic             start_beat,
  output logic [7:0]       link_locked,
  output logic [7:0]       link_loss,
  output logic [31:0]      loss_event,

  // Stripe table
  input  logic             active_copy,
  input  logic             start_copy,
  input  logic             commit_pending,
  input  logic [55:0]      start_entry_zero,
  input  logic [55:0]      start_entry_one,
  input  logic [55:0]      lookup_entry,
  input  logic [7:0]       stripe_length,
  input  logic [33:0]      hyperframe_beats,
  output logic             lookup_copy,
  output logic [3:0]       lookup_index,
  output logic             table_switch,

  // Credits
  input  logic             credit_available,
  output logic             beat_take,

  // Beat at edge 0
  output logic             beat_valid,
  output logic             beat_hyperframe,
  output logic [7:0]       beat_mask,
  output logic [39:0]      beat_select,
  output logic [7:0]       read_issued
);

  localparam logic [1:0] STATE_LOCKED = 2'b01;

  logic [7:0]       overflow_seen;
  logic [7:0]       nearly_full_seen;
  logic [7:0]       event_seen;
  logic [7:0]       event_settled;
  logic [7:0]       ready_one;
  logic [7:0]       ready_two;
  logic [7:0]       ready_three;
  logic [7:0]       recent_advance;
  logic [7:0]       recent_start;
  logic [7:0]       count_ok;
  logic [7:0]       count_more;
  logic [7:0]       words_available;
  logic [7:0]       advance_issued;
  logic [7:0]       advance_before;
  logic [7:0]       start_issued;
  logic [7:0]       start_before;

  logic [55:0]      current_entry;
  logic [7:0]       current_uses;
  logic             current_copy;
  logic [16:0]      current_remaining;
  logic             current_more;
  logic             current_single;
  logic [55:0]      next_entry;
  logic [3:0]       index_after;
  logic             run_copy;
  logic             under_way;
  logic             settled;
  logic [16:0]      beats_left;
  logic             beats_last;
  logic [7:0]       need_word;
  logic [7:0]       start_read;
  logic [7:0]       start_fresh;
  logic [7:0]       fresh_marked;

  logic [3:0]       start_length;
  logic [3:0]       lookup_length;
  logic [16:0]      start_beats;

  logic [7:0]       beat_links;
  logic [7:0]       reads;
  logic [7:0]       advances;
  logic [7:0]       word_ok;
  logic [7:0]       link_ok;
  logic             blocked;
  logic             go;
  logic             issue;
  logic             issue_start;
  logic             issue_end;
  logic [7:0]       waiting;
  logic [7:0]       other_full;
  logic [7:0]       lane_mask;
  logic [39:0]      lane_select;
  logic [7:0]       fresh_consumed;
  logic [7:0]       fresh_mark_now;

  logic [15:0]      wait_remaining [8];
  logic [7:0]       wait_expired;

  logic [7:0]       loss_state;
  logic [7:0]       loss_wait;
  logic [7:0]       loss_overflow;
  logic [7:0]       loss_blocking;

  // Links that a stripe entry takes samples from
  function automatic logic [7:0] entry_uses(input logic [55:0] entry);
    logic [7:0] uses;
    uses = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (entry[6 * lane + 5]) begin
        uses[entry[6 * lane + 2 +: 3]] = 1'b1;
      end
    end
    return uses;
  endfunction

  // Capture the slice status at the centre
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      link_locked <= '0;
      overflow_seen <= '0;
      nearly_full_seen <= '0;
      event_seen <= '0;
      event_settled <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        link_locked[link] <= (link_state[2 * link +: 2] == STATE_LOCKED);
      end
      overflow_seen <= overflow;
      nearly_full_seen <= nearly_full;
      event_seen <= start_event;
      event_settled <= event_seen;
    end
  end

  // Qualify the stale word counts
  // The read address moves on at every advance. The count registered here covers advances
  // decided three or more cycles before the decision that uses it. An advance two cycles
  // before asks for a second word, and so does one three cycles before, as a cycle of margin
  // against the slice. An advance decided now asks for one word more, and is taken in here
  // so that the decision itself compares nothing new. A start move now or in either earlier
  // cycle blocks the link until the count comes from the new address.
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      ready_one[link] = |words_ready[9 * link +: 9];
      ready_two[link] = |words_ready[9 * link + 1 +: 8];
      ready_three[link] = (|words_ready[9 * link + 2 +: 7]) | (&words_ready[9 * link +: 2]);
    end
  end

  assign recent_advance = advance_issued | advance_before;
  assign recent_start = start_issued | start_before;
  assign count_ok = (recent_advance & ready_two) | (~recent_advance & ready_one);
  assign count_more = (recent_advance & ready_three) | (~recent_advance & ready_two);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      words_available <= '0;
      read_issued <= '0;
      advance_issued <= '0;
      advance_before <= '0;
      start_issued <= '0;
      start_before <= '0;
    end else begin
      words_available <= ~read_start & ~recent_start & ((read_advance & count_more) | (~read_advance & count_ok));
      read_issued <= read_enable;
      advance_issued <= read_advance;
      advance_before <= advance_issued;
      start_issued <= read_start;
      start_before <= start_issued;
    end
  end

  // Decide the beat
  // An advance waits for the link's word as a read does, read or not, so that the read address
  // never passes the write address. A first advance also waits for the start address, since
  // the slice takes the address as it stands. The port rule holds for reads only.
  assign beat_links = active_links | (admit_links & {8{~under_way}});
  assign reads = current_uses & need_word & beat_links;
  assign advances = current_entry[55:48] & beat_links;
  assign word_ok = words_available & (start_fresh | ~start_read);
  assign link_ok = word_ok & ~read_issued & link_locked & ~overflow_seen;
  assign blocked = |((reads & ~link_ok) | (advances & ~word_ok));
  assign go = schedule_run & (under_way | (start_due & settled));
  assign issue = go & credit_available & ~blocked;
  assign issue_start = issue & ~under_way;
  assign issue_end = issue & (under_way ? beats_last : ~current_more);

  assign read_enable = reads & {8{issue}};
  assign read_advance = advances & {8{issue}};
  assign read_start = (reads | advances) & start_read & {8{issue}};
  assign beat_take = issue;
  assign start_beat = issue_start;
  assign table_switch = issue_start & commit_pending & (current_copy != active_copy);

  // Detect losses
  assign waiting = (reads | advances) & ~word_ok & {8{go}};

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      other_full[link] = |(nearly_full_seen & active_links & ~(8'd1 << link));
    end
  end

  assign loss_state = beat_links & ~link_locked;
  assign loss_wait = waiting & wait_expired;
  assign loss_overflow = (active_links | admit_links) & overflow_seen;
  assign loss_blocking = waiting & other_full;
  assign link_loss = loss_state | loss_wait | loss_overflow | loss_blocking;

  // Check that no beat reads a link that is lost in the same cycle
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(issue && |(reads & link_loss)));

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      loss_event[4 * link] = loss_state[link];
      loss_event[4 * link + 1] = loss_wait[link];
      loss_event[4 * link + 2] = loss_overflow[link];
      loss_event[4 * link + 3] = loss_blocking[link];
    end
  end

  // Count the wait of each link
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 8; link++) begin
        wait_remaining[link] <= '0;
      end
      wait_expired <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        if (waiting[link]) begin
          wait_remaining[link] <= wait_remaining[link] - 16'(wait_remaining[link] != 16'd0);
          wait_expired[link] <= (wait_remaining[link] <= 16'd1);
        end else begin
          wait_remaining[link] <= wait_limit[16 * link +: 16];
          wait_expired[link] <= (wait_limit[16 * link +: 16] == 16'd0);
        end
      end
    end
  end

  // Mask lanes of links that are not in the beat
  // A loss found in this cycle takes effect from the next decision, so a beat still carries
  // the lanes of a link lost now from the word read before. A beat that reads a lost link is
  // blocked instead.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[lane] = current_entry[6 * lane + 5] & beat_links[current_entry[6 * lane + 2 +: 3]];
      lane_select[5 * lane +: 5] = current_entry[6 * lane +: 5];
    end
  end

  // Register the beat at edge 0
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_hyperframe <= 1'b0;
      beat_mask <= '0;
      beat_select <= '0;
    end else begin
      beat_valid <= issue;
      beat_hyperframe <= issue_start;
      beat_mask <= lane_mask & {8{issue}};
      beat_select <= lane_select;
    end
  end

  // Select the table copy and lengths
  assign start_length = stripe_length[4 * start_copy +: 4];
  assign start_beats = hyperframe_beats[17 * start_copy +: 17];
  assign lookup_copy = under_way ? run_copy : current_copy;
  assign lookup_index = index_after;
  assign lookup_length = stripe_length[4 * lookup_copy +: 4];

  // Step through the stripe table
  // Between hyperframes the first two entries of the copy that the next start beat will
  // use are reloaded every cycle, so a commit or a table write is picked up before it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      current_entry <= '0;
      current_uses <= '0;
      current_copy <= 1'b0;
      current_remaining <= '0;
      current_more <= 1'b0;
      current_single <= 1'b0;
      next_entry <= '0;
      index_after <= '0;
      run_copy <= 1'b0;
    end else if (issue) begin
      current_entry <= next_entry;
      current_uses <= entry_uses(next_entry);
      next_entry <= lookup_entry;
      index_after <= (index_after == lookup_length) ? 4'd0 : index_after + 4'd1;
      if (!under_way) begin
        run_copy <= current_copy;
      end
    end else if (!under_way) begin
      current_entry <= start_entry_zero;
      current_uses <= entry_uses(start_entry_zero);
      current_copy <= start_copy;
      current_remaining <= (start_beats == 17'd0) ? 17'd0 : start_beats - 17'd1;
      current_more <= (start_beats > 17'd1);
      current_single <= (start_beats == 17'd2);
      next_entry <= (start_length == 4'd0) ? start_entry_zero : start_entry_one;
      index_after <= (start_length <= 4'd1) ? 4'd0 : 4'd2;
    end
  end

  // Count the beats of the hyperframe
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      under_way <= 1'b0;
      settled <= 1'b0;
      beats_left <= '0;
      beats_last <= 1'b0;
    end else begin
      settled <= ~under_way & ~issue;
      if (!schedule_run) begin
        under_way <= 1'b0;
      end else if (issue_start) begin
        under_way <= current_more;
        beats_left <= current_remaining;
        beats_last <= current_single;
      end else if (issue) begin
        under_way <= ~beats_last;
        beats_left <= beats_left - 17'd1;
        beats_last <= (beats_left == 17'd2);
      end
    end
  end

  // Track the word that each link needs
  // The first read or advance of a link in a hyperframe moves it from its start address.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      need_word <= '1;
      start_read <= '1;
    end else if (issue) begin
      need_word <= (need_word & ~reads) | current_entry[55:48];
      start_read <= start_read & ~(reads | advances);
    end else if (!under_way) begin
      need_word <= '1;
      start_read <= '1;
    end
  end

  // Track the start words not yet read
  // A start word that no start move took during its own hyperframe is dropped at the end of
  // it, so that a start move never returns to the word of an earlier hyperframe.
  assign fresh_consumed = start_fresh & ~read_start;
  assign fresh_mark_now = issue_start ? fresh_consumed : fresh_marked;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_fresh <= '0;
      fresh_marked <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        if (event_settled[link]) begin
          start_fresh[link] <= 1'b1;
          fresh_marked[link] <= 1'b0;
        end else if (issue_end) begin
          start_fresh[link] <= fresh_consumed[link] & ~fresh_mark_now[link];
          fresh_marked[link] <= 1'b0;
        end else begin
          start_fresh[link] <= fresh_consumed[link];
          fresh_marked[link] <= fresh_mark_now[link];
        end
      end
    end
  end

endmodule
