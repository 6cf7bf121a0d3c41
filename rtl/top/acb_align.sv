// Alignment manager

module acb_align (
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic [23:0]   frame_count,

  // Hyperframe starts from the slices
  input  logic [7:0]    start_event,
  input  logic [191:0]  start_time,

  // Scheduler
  input  logic [7:0]    link_locked,
  input  logic [7:0]    link_loss,
  input  logic [31:0]   loss_event,
  input  logic [7:0]    start_written,
  input  logic          start_beat,
  output logic [7:0]    active_links,
  output logic [7:0]    admit_links,
  output logic [7:0]    deskew_active,
  output logic          schedule_run,
  output logic          start_due,
  output logic          alignment_held,

  // Registers
  input  logic [7:0]    bond_links,
  input  logic          command_realign,
  input  logic [15:0]   align_reserve,
  input  logic [15:0]   delay_limit,
  input  logic [31:0]   loss_clear,
  input  logic          align_failed_clear,
  output logic          aligned,
  output logic          align_failed,
  output logic          realign_pending,
  output logic [7:0]    realign_needed,
  output logic [15:0]   read_delay,
  output logic [127:0]  link_delay,
  output logic [31:0]   loss_cause
);

  localparam logic [15:0] ALIGN_MARGIN = 16'd36;

  // Readmission accepts a start from 32 cycles before its due time, four cycles beyond the
  // 36-cycle margin, because a link's timestamp moves by one or two cycles between
  // hyperframes through the elastic buffer's synchronizers. A readmitted link that is not
  // ready for its beats is flagged instead, at the due time or at its first wait.
  localparam logic [16:0] READMIT_MARGIN = 17'd32;
  localparam logic [16:0] READMIT_LATE = 17'd4;

  // The collection window stays open 32 cycles past the span, so that a start which
  // arrived inside it can still leave the processing queue.
  localparam logic [12:0] WINDOW_CYCLES = 13'd4476;
  localparam logic [15:0] SPAN_LIMIT = 16'd4444;

  typedef enum logic [1:0] {
    LOCK_WAIT,
    COLLECT,
    FINISH,
    RUN
  } mode_t;

  typedef enum logic [2:0] {
    FINISH_SPREAD,
    FINISH_SPAN,
    FINISH_SUM,
    FINISH_KEEP,
    FINISH_CHECK,
    FINISH_DELAYS,
    FINISH_ORIGIN,
    FINISH_DUE
  } finish_t;

  typedef enum logic [2:0] {
    PROCESS_IDLE,
    PROCESS_ARITH,
    PROCESS_SUM,
    PROCESS_CHECK,
    PROCESS_DECIDE
  } process_t;

  typedef enum logic [1:0] {
    KIND_COLLECT,
    KIND_DUE,
    KIND_CANDIDATE
  } kind_t;

  mode_t              mode;
  finish_t            finish_step;
  process_t           process_state;
  kind_t              process_kind;
  logic               automatic_mode;

  logic [23:0]        link_time [8];
  logic [15:0]        delay [8];
  logic [7:0]         pending;
  logic [7:0]         candidate_wait;
  logic [7:0]         target;
  logic [7:0]         collected;
  logic [12:0]        window_count;
  logic               window_open;

  logic [23:0]        reference_time;
  logic signed [15:0] spread_min;
  logic signed [15:0] spread_max;
  logic [15:0]        spread;
  logic               span_exceeded;
  logic [16:0]        delay_sum;
  logic [2:0]         finish_link;
  logic [23:0]        origin_time;

  logic [23:0]        due_time;
  logic               start_taken;
  // verilator lint_off UNUSEDSIGNAL
  // Only the sign of the distance to the due time is used.
  logic [23:0]        due_distance;
  // verilator lint_on UNUSEDSIGNAL

  logic [2:0]         process_link;
  logic [23:0]        operand_time;
  logic [15:0]        operand_delay;
  logic [23:0]        result_a;
  logic [8:0]         result_b;
  logic [23:0]        adder_left;
  logic [23:0]        adder_right;
  logic               adder_add;
  logic [23:0]        adder_sum;
  // verilator lint_off UNUSEDSIGNAL
  // Only the bits above 32,768 of the step between due times are used.
  logic [23:0]        check_difference;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]        finish_delay;
  logic [15:0]        offset [8];
  logic [15:0]        reserve_kept;
  logic [7:0]         delay_valid;
  logic [7:0]         flag_released;
  logic               keep_base;
  logic [7:0]         base_links;
  logic               automatic_collect;

  logic [7:0]         eligible_collect;
  logic [7:0]         eligible_due;
  logic [7:0]         eligible_candidate;
  logic [7:0]         choice;
  logic [2:0]         choice_link;
  logic               choice_found;
  logic               pick;
  logic [7:0]         picked;
  logic [7:0]         delay_kept;

  logic               locks_complete;
  logic               collect_start;
  logic               collect_timeout;
  logic               collect_done;
  logic               finish_fail;
  logic               finish_done;
  logic               bond_empty;
  logic               restart_automatic;
  logic               restart;

  logic               decide;
  logic               decide_collect;
  logic               decide_due;
  logic               decide_candidate;
  logic               collect_first;
  logic signed [15:0] collect_offset;
  logic               due_accept;
  logic               candidate_early;
  logic               candidate_recent;
  logic               candidate_within;
  logic               candidate_belongs;
  logic               beat_gone;
  logic [7:0]         admit_set;
  logic [7:0]         realign_set;
  logic [7:0]         wait_set;
  logic [15:0]        readmit_delay;
  logic [7:0]         readmitted;
  logic [7:0]         rejoined;
  logic [7:0]         held_up;
  logic               due_passed;
  logic [7:0]         leave_out;

  // Keep the latest hyperframe time of each link
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 8; link++) begin
        link_time[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 8; link++) begin
        if (start_event[link]) begin
          link_time[link] <= start_time[24 * link +: 24];
        end
      end
    end
  end

  // Decide the mode changes
  // A new alignment by itself collects only bonded links that keep a delay of the current
  // bond and are not flagged, so that its base stays. Without one the next alignment is full.
  assign keep_base = |base_links;
  assign automatic_collect = automatic_mode && keep_base;
  assign base_links = bond_links & delay_valid & ~realign_needed;
  assign locks_complete = automatic_collect ? |(base_links & link_locked) : ((bond_links != 8'd0) && ((bond_links & ~link_locked) == 8'd0));
  assign collect_start = (mode == LOCK_WAIT) && locks_complete;
  assign collect_timeout = (mode == COLLECT) && window_open && (window_count == WINDOW_CYCLES);
  assign collect_done = (mode == COLLECT) && (target != 8'd0) && (collected == target);
  assign finish_fail = (mode == FINISH) && (finish_step == FINISH_CHECK) && ((delay_sum > {1'b0, delay_limit}) || span_exceeded);
  assign finish_done = (mode == FINISH) && (finish_step == FINISH_DUE);
  assign bond_empty = ((active_links | admit_links) & bond_links) == 8'd0;
  assign restart_automatic = (mode == RUN) && bond_empty;
  assign restart = command_realign || restart_automatic || collect_timeout || finish_fail;

  assign aligned = (mode == RUN);
  assign schedule_run = (mode == RUN);
  assign alignment_held = (mode == RUN) || realign_pending || command_realign;

  // Sequence the alignment
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mode <= LOCK_WAIT;
      automatic_mode <= 1'b0;
      target <= '0;
    end else if (restart) begin
      mode <= LOCK_WAIT;
      if (command_realign) begin
        automatic_mode <= 1'b0;
      end else if (restart_automatic) begin
        automatic_mode <= keep_base;
      end
    end else if (collect_start) begin
      mode <= COLLECT;
      automatic_mode <= automatic_collect;
      target <= automatic_collect ? (base_links & link_locked) : bond_links;
    end else if (collect_done) begin
      mode <= FINISH;
    end else if (finish_done) begin
      mode <= RUN;
    end
  end

  // Time the collection window
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
    end else if (mode != COLLECT) begin
      window_open <= 1'b0;
      window_count <= '0;
    end else if (decide_collect && collect_first) begin
      window_open <= 1'b1;
      window_count <= '0;
    end else if (window_open) begin
      window_count <= window_count + 13'd1;
    end
  end

  // Choose the next hyperframe start to process
  // Starts of active links go first, so that the due time is known before the
  // readmission checks that compare against it.
  assign eligible_collect = (mode == COLLECT) ? (target & ~collected) : 8'd0;
  assign eligible_due = ((mode == RUN) && start_taken) ? active_links : 8'd0;
  assign eligible_candidate = (mode == RUN) ? (bond_links & ~active_links & ~admit_links & ~realign_needed) : 8'd0;
  assign choice = |(pending & eligible_due) ? (pending & eligible_due) : (pending & (eligible_collect | eligible_candidate));
  assign choice_found = |choice;
  assign pick = (process_state == PROCESS_IDLE) && choice_found;

  always_comb begin
    choice_link = '0;
    for (int link = 7; link >= 0; link--) begin
      if (choice[link]) begin
        choice_link = 3'(link);
      end
    end
  end

  assign picked = pick ? (8'd1 << choice_link) : 8'd0;

  // Take the kept delay of the first collected link in a new alignment by itself
  // Its time less that delay is the old base, so the links that it does not collect keep
  // their delays and are readmitted in their old places. Every target link kept a delay when
  // the collection started, and keeps it until the collection ends, even if it leaves the
  // bond meanwhile. A full alignment measures from the first link's own time.
  assign delay_kept = (mode == COLLECT) ? ({8{automatic_mode}} & target) : 8'hFF;

  // Queue the starts
  // A start that is not eligible when it is looked at is dropped. It belongs to a link
  // outside the collection, or to an active link whose hyperframe already has a due time.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= start_event | (pending & (eligible_collect | eligible_due | eligible_candidate) & ~picked) | (due_accept ? candidate_wait : 8'd0);
    end
  end

  // Select the operands of the two shared subtractors
  always_comb begin
    adder_left = operand_time;
    adder_right = reference_time;
    adder_add = 1'b0;
    if (process_state == PROCESS_SUM) begin
      adder_right = result_a;
      adder_add = 1'b1;
    end else if (process_kind == KIND_DUE) begin
      adder_left = {8'd0, read_delay};
      adder_right = {8'd0, operand_delay};
    end else if (process_kind == KIND_CANDIDATE) begin
      adder_left = due_time;
      adder_right = operand_time;
    end else if (collect_first) begin
      adder_right = {8'd0, operand_delay};
    end
    adder_sum = adder_add ? (adder_left + adder_right) : (adder_left - adder_right);
  end

  assign check_difference = result_a - due_time;

  // Run the time arithmetic, one start at a time
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      process_state <= PROCESS_IDLE;
      process_kind <= KIND_COLLECT;
      process_link <= '0;
      operand_time <= '0;
      operand_delay <= '0;
      result_a <= '0;
      result_b <= '0;
    end else begin
      case (process_state)
        PROCESS_IDLE: begin
          if (pick) begin
            process_state <= PROCESS_ARITH;
            process_link <= choice_link;
            operand_time <= link_time[choice_link];
            operand_delay <= delay_kept[choice_link] ? delay[choice_link] : 16'd0;
            if (mode == COLLECT) begin
              process_kind <= KIND_COLLECT;
            end else if (eligible_due[choice_link]) begin
              process_kind <= KIND_DUE;
            end else begin
              process_kind <= KIND_CANDIDATE;
            end
          end
        end
        PROCESS_ARITH: begin
          result_a <= adder_sum;
          if (process_kind == KIND_DUE) begin
            process_state <= PROCESS_SUM;
          end else begin
            process_state <= PROCESS_DECIDE;
          end
        end
        PROCESS_SUM: begin
          result_a <= adder_sum;
          process_state <= PROCESS_CHECK;
        end
        PROCESS_CHECK: begin
          result_b <= check_difference[23:15];
          process_state <= PROCESS_DECIDE;
        end
        default: begin
          process_state <= PROCESS_IDLE;
        end
      endcase
    end
  end

  // Judge the processed start
  assign decide = (process_state == PROCESS_DECIDE);
  assign decide_collect = decide && (process_kind == KIND_COLLECT) && (mode == COLLECT) && !collect_timeout;
  assign decide_due = decide && (process_kind == KIND_DUE) && (mode == RUN) && !restart;
  // A candidate is checked for lock when it is judged, not when it is queued, because the
  // first start of a relocked link can reach the centre ahead of its locked state.
  assign decide_candidate = decide && (process_kind == KIND_CANDIDATE) && (mode == RUN) && !restart && eligible_candidate[process_link] && link_locked[process_link];

  assign collect_first = (collected == 8'd0);
  assign collect_offset = collect_first ? operand_delay : result_a[15:0];

  // A new due time must lie more than 32,768 cycles after the last one, so that a start
  // of an active link that comes after its own start beat is not taken for the next one.
  assign due_accept = decide_due && start_taken && !result_b[8] && (result_b[7:0] != 8'd0);

  // A start belongs to the current due time unless it lies 32,768 cycles or more after it.
  // Otherwise it waits for the next due time, and the window then rejects a start that
  // came more than the read delay ahead of it.
  // Both bounds allow four cycles, because a link's timestamp moves by a cycle or two
  // between hyperframes through the elastic buffer's synchronizers. A start up to four
  // cycles ahead of the earliest link's place is taken with a delay of zero.
  assign candidate_early = !result_a[23] && ((result_a[22:16] != 7'd0) || ({1'b0, result_a[15:0]} >= READMIT_MARGIN));
  assign candidate_recent = (result_a[23:16] == 8'd0) && ({1'b0, result_a[15:0]} <= ({1'b0, read_delay} + READMIT_LATE));
  assign candidate_within = candidate_early && candidate_recent;
  assign candidate_belongs = !result_a[23] || (result_a[22:15] == 8'hFF);
  assign beat_gone = start_taken || start_beat;
  assign readmit_delay = (result_a[15:0] > read_delay) ? 16'd0 : (read_delay - result_a[15:0]);

  // A start inside the window whose beat went out before it was judged is dropped, and
  // the link's next hyperframe word is judged instead.
  always_comb begin
    admit_set = '0;
    realign_set = '0;
    wait_set = '0;
    if (decide_candidate) begin
      if (!candidate_belongs) begin
        wait_set[process_link] = 1'b1;
      end else if (!candidate_within) begin
        realign_set[process_link] = 1'b1;
      end else if (!beat_gone) begin
        admit_set[process_link] = 1'b1;
      end
    end
  end

  // Gather the collected times
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      collected <= '0;
      reference_time <= '0;
      spread_min <= '0;
      spread_max <= '0;
    end else if (mode != COLLECT || collect_timeout) begin
      collected <= '0;

      // Keep the first link's base as the origin unless a collected link came earlier
      if ((mode == FINISH) && (finish_step == FINISH_SPREAD) && !spread_min[15]) begin
        spread_min <= '0;
      end
    end else if (decide_collect) begin
      collected[process_link] <= 1'b1;
      if (collect_first) begin
        reference_time <= result_a;
        spread_min <= collect_offset;
        spread_max <= collect_offset;
      end else if (collect_offset < spread_min) begin
        spread_min <= collect_offset;
      end else if (collect_offset > spread_max) begin
        spread_max <= collect_offset;
      end
    end
  end

  // Derive the read delay and the first due time
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      finish_step <= FINISH_SPREAD;
      finish_link <= '0;
      spread <= '0;
      span_exceeded <= 1'b0;
      delay_sum <= '0;
      origin_time <= '0;
      read_delay <= '0;
    end else if (mode != FINISH || restart) begin
      finish_step <= FINISH_SPREAD;
      finish_link <= '0;
    end else begin
      case (finish_step)
        FINISH_SPREAD: begin
          spread <= spread_max - spread_min;
          finish_step <= FINISH_SPAN;
        end
        // Fail a collection whose times span more than 4,444 cycles, then measure the
        // spread from the origin
        FINISH_SPAN: begin
          span_exceeded <= (spread > SPAN_LIMIT);
          spread <= spread_max - spread_min;
          finish_step <= FINISH_SUM;
        end
        FINISH_SUM: begin
          delay_sum <= {1'b0, spread} + {1'b0, ALIGN_MARGIN} + {1'b0, reserve_kept};
          finish_step <= FINISH_KEEP;
        end
        // Keep the larger read delay after an automatic alignment, so that a link that
        // comes back later with its old delay still fits. DELAY_LIMIT applies to the kept value.
        FINISH_KEEP: begin
          if (automatic_mode && ({1'b0, read_delay} > delay_sum)) begin
            delay_sum <= {1'b0, read_delay};
          end
          finish_step <= FINISH_CHECK;
        end
        FINISH_CHECK: begin
          read_delay <= delay_sum[15:0];
          finish_step <= FINISH_DELAYS;
        end
        FINISH_DELAYS: begin
          finish_link <= finish_link + 3'd1;
          if (finish_link == 3'd7) begin
            finish_step <= FINISH_ORIGIN;
          end
        end
        FINISH_ORIGIN: begin
          origin_time <= reference_time + {{8{spread_min[15]}}, spread_min};
          finish_step <= FINISH_DUE;
        end
        default: begin
          finish_step <= FINISH_SPREAD;
        end
      endcase
    end
  end

  // Hold the collected offsets until the alignment is accepted
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 8; link++) begin
        offset[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 8; link++) begin
        if (decide_collect && (process_link == 3'(link))) begin
          offset[link] <= collect_offset;
        end
      end
    end
  end

  // Keep the delay of each link
  assign finish_delay = offset[finish_link] - spread_min;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 8; link++) begin
        delay[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 8; link++) begin
        if ((mode == FINISH) && (finish_step == FINISH_DELAYS) && (finish_link == 3'(link)) && target[link]) begin
          delay[link] <= finish_delay;
        end else if (admit_set[link]) begin
          delay[link] <= readmit_delay;
        end
      end
    end
  end

  // Mark the delays measured in the current bond
  // A flagged link that leaves locked gives up its delay with its flag, so that it never sets
  // the base of a new alignment by itself and is judged as an added link when it locks again.
  assign flag_released = (realign_needed | leave_out | held_up) & ~link_locked;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      delay_valid <= '0;
    end else if (finish_done) begin
      delay_valid <= ((delay_valid & ~flag_released) | target) & bond_links;
    end else begin
      delay_valid <= ((delay_valid & ~flag_released) | admit_set) & bond_links;
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_delay
    assign link_delay[16 * link +: 16] = delay[link];
  end

  // Take ALIGN_RESERVE while a full alignment waits for its links
  // A new alignment by itself keeps the reserve of the full alignment that set the base.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reserve_kept <= '0;
    end else if ((mode == LOCK_WAIT) && !automatic_collect) begin
      reserve_kept <= align_reserve;
    end
  end

  // Track the hyperframe-start beat
  assign due_distance = frame_count - due_time;
  assign due_passed = (mode == RUN) && !start_taken && !start_beat && !due_distance[23];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      due_time <= '0;
      start_taken <= 1'b1;
      start_due <= 1'b0;
    end else begin
      start_due <= (mode == RUN) && !start_taken && !start_beat && !due_distance[23];
      if (finish_done) begin
        due_time <= origin_time + {8'd0, read_delay};
        start_taken <= 1'b0;
      end else if (due_accept) begin
        due_time <= result_a;
        start_taken <= 1'b0;
      end else if (start_beat) begin
        start_taken <= 1'b1;
      end
    end
  end

  // Leave out a readmitted link whose start word is not written when its beat falls due
  // The slice's count has the same age here as the scheduler's at its first start-beat
  // decision. Links admitted by an alignment are not checked, since their reserve is in the
  // read delay.
  assign leave_out = (readmitted | admit_set) & ~start_written & {8{due_passed}};

  // Flag a rejoined link that holds up the beats before the next start beat
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      held_up[link] = rejoined[link] & (loss_event[4 * link + 1] | loss_event[4 * link + 3]);
    end
  end

  // Admit and drop links
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active_links <= '0;
      admit_links <= '0;
      readmitted <= '0;
      rejoined <= '0;
    end else if (restart) begin
      active_links <= '0;
      admit_links <= '0;
      readmitted <= '0;
      rejoined <= '0;
    end else if (finish_done) begin
      active_links <= '0;
      admit_links <= target & ~link_loss;
      readmitted <= '0;
      rejoined <= '0;
    end else if (start_beat) begin
      active_links <= (active_links | admit_links) & ~link_loss & bond_links;
      admit_links <= '0;
      readmitted <= '0;
      rejoined <= readmitted & ~link_loss & bond_links;
    end else begin
      active_links <= active_links & ~link_loss & bond_links;
      admit_links <= (admit_links | admit_set) & ~link_loss & bond_links & ~leave_out;
      readmitted <= (readmitted | admit_set) & ~link_loss & bond_links & ~leave_out;
    end
  end

  // Mark admitted links active at their slices too
  // An admitted slice holds its read address on the start word and counts overflow, so a
  // start word that is overwritten before its start beat drops the link instead of being read.
  assign deskew_active = active_links | admit_links;

  // Hold the starts that wait for the next due time
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      candidate_wait <= '0;
    end else if (restart || (mode != RUN) || due_accept) begin
      candidate_wait <= '0;
    end else begin
      candidate_wait <= (candidate_wait | wait_set) & bond_links & link_locked & ~active_links;
    end
  end

  // Keep the status bits
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      realign_needed <= '0;
      realign_pending <= 1'b0;
      align_failed <= 1'b0;
      loss_cause <= '0;
    end else begin
      // A flag holds while its link stays locked, and clears when the link leaves locked (sync
      // loss or rx reset), since the link then comes back as any lost link does.
      if (finish_done) begin
        realign_needed <= realign_needed & ~target & bond_links & link_locked;
      end else begin
        realign_needed <= (realign_needed | realign_set | leave_out | held_up) & bond_links & link_locked;
      end
      if (command_realign) begin
        realign_pending <= 1'b1;
      end else if (finish_done) begin
        realign_pending <= 1'b0;
      end
      align_failed <= (align_failed & ~align_failed_clear) | finish_fail | collect_timeout;
      loss_cause <= (loss_cause & ~loss_clear) | loss_event;
    end
  end

endmodule
