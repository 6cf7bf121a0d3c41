// Pool bus scoreboard

module acb_pool_monitor
  import acb_model_pkg::*;
(
  input logic                 clk_core,
  input logic                 pool_valid,
  input logic [255:0]         pool_data,
  input logic [7:0]           pool_mask,
  input logic                 pool_hyperframe,
  input logic [7:0][31:0]     source_hyperframe
);

  timeunit 1ps;
  timeprecision 1ps;

  // Settings
  bit monitoring = 1'b0;
  real core_period_ps = 1000.0;
  real hyperframe_period_ps = 0.0;
  // A hyperframe time and a measured delay each move by up to two cycles through the elastic buffer's synchronizers,
  // and the due time is the difference of two of each
  real cadence_tolerance = 8.0;
  int progress_beats = 0;

  // Stripe copies
  stripe_t active_stripe = '0;
  stripe_t next_stripe = '0;
  bit switch_pending = 1'b0;
  int frame_samples [LINKS] = '{default: 0};

  // Link state seen on the bus
  logic [7:0] active = '0;
  logic [7:0] allow_loss = '0;
  int losses [LINKS] = '{default: 0};
  int admissions [LINKS] = '{default: 0};

  // Hyperframe state
  longint cycle = 0;
  bit in_hyperframe = 1'b0;
  bit resync = 1'b1;
  int beat = 0;
  int expected_hyperframe = 0;
  int hyperframes = 0;
  longint start_cycle = 0;
  longint first_start_cycle = -1;
  logic [7:0] first_start_mask = '0;
  logic [7:0] last_start_mask = '0;
  longint last_start_time = 0;
  int spacing_checks = 0;

  // Totals
  int errors = 0;
  longint beats = 0;
  longint lanes_checked = 0;

  // Output rate window
  bit measure_armed = 1'b0;
  bit measure_running = 1'b0;
  bit measure_done = 1'b0;
  int measure_from = 0;
  int measure_to = 0;
  longint measure_start = 0;
  longint measure_samples = 0;
  real measured_msps = 0.0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps pool: %s", $time, message);
  endfunction

  // Switch at the next hyperframe-start beat, or at once
  task automatic set_stripe(stripe_t stripe, bit at_once);
    if (at_once) begin
      active_stripe = stripe;
      switch_pending = 1'b0;
    end else begin
      next_stripe = stripe;
      switch_pending = 1'b1;
    end
  endtask

  // Count the cycles of a clk_core stop, since the hyperframe cadence follows the links' own time
  task automatic skip_cycles(longint count);
    cycle += count;
  endtask

  // Forget the hyperframe under way, for a new alignment or a reset
  task automatic restart();
    in_hyperframe = 1'b0;
    resync = 1'b1;
    active = '0;
    measure_running = 1'b0;
  endtask

  function automatic int newest_hyperframe();
    int newest;
    newest = -1;
    for (int i = 0; i < LINKS; i++) begin
      if (int'(source_hyperframe[i]) > newest) begin
        newest = int'(source_hyperframe[i]);
      end
    end
    return newest;
  endfunction

  // Check the beat at the start of a hyperframe
  task automatic start_hyperframe();
    real spacing;
    if (in_hyperframe && !resync) begin
      if (beat != int'(active_stripe.hyperframe_beats)) begin
        fail($sformatf("hyperframe %0d had %0d beats, expected %0d", expected_hyperframe, beat,
                       active_stripe.hyperframe_beats));
      end
      spacing = real'(cycle - start_cycle);
      spacing_checks++;
      $display("PROGRESS %0t ps pool: hyperframe-start beats %0d cycles apart", $time, cycle - start_cycle);
      if (spacing * core_period_ps < hyperframe_period_ps - cadence_tolerance * core_period_ps
          || spacing * core_period_ps > hyperframe_period_ps + cadence_tolerance * core_period_ps) begin
        fail($sformatf("hyperframe-start beats %0d cycles apart, expected %0.2f", cycle - start_cycle,
                       hyperframe_period_ps / core_period_ps));
      end
    end
    if (switch_pending) begin
      active_stripe = next_stripe;
      switch_pending = 1'b0;
      $display("PROGRESS %0t ps pool: stripe table switched, %0d beats, %0d a hyperframe", $time,
               int'(active_stripe.last) + 1, active_stripe.hyperframe_beats);
    end
    in_hyperframe = 1'b1;
    resync = 1'b0;
    beat = 0;
    start_cycle = cycle;
    expected_hyperframe = newest_hyperframe();
    hyperframes++;
    last_start_mask = pool_mask;
    last_start_time = $time;
    if (first_start_cycle < 0) begin
      first_start_cycle = cycle;
      first_start_mask = pool_mask;
    end
    $display("PROGRESS %0t ps pool: hyperframe %0d starts, mask %b", $time, expected_hyperframe, pool_mask);
  endtask

  // Check every lane of a beat against the model
  task automatic check_beat();
    lane_expect_t lane;
    logic [7:0] seen;
    logic [7:0] state;
    logic [31:0] value;
    logic [31:0] expected;
    int link;
    seen = '0;
    state = '0;
    for (int s = 0; s < LANES; s++) begin
      lane = beat_lane(active_stripe, beat, s);
      value = pool_data[32*s +: 32];
      if (!lane.valid) begin
        if (pool_mask[s] || value != 0) begin
          fail($sformatf("beat %0d lane %0d is unused but carries mask %b data %h", beat, s, pool_mask[s], value));
        end
      end else begin
        link = int'(lane.link);
        if (!seen[link]) begin
          seen[link] = 1'b1;
          state[link] = pool_mask[s];
        end else if (state[link] != pool_mask[s]) begin
          fail($sformatf("beat %0d lanes of link %0d disagree in pool_mask %b", beat, link, pool_mask));
        end
        if (pool_mask[s]) begin
          expected = expected_lane(link, expected_hyperframe, frame_samples[link], int'(lane.word), int'(lane.lane));
          lanes_checked++;
          if (value != expected) begin
            fail($sformatf("hyperframe %0d beat %0d lane %0d: %h (link %0d hyperframe %0d frame %0d sample %0d), expected %h (link %0d word %0d lane %0d)",
                           expected_hyperframe, beat, s, value, value[31:29], value[28:24], value[23:16],
                           value[15:8], expected, link, lane.word, lane.lane));
          end
        end else if (value != 0) begin
          fail($sformatf("beat %0d lane %0d is masked off but carries %h", beat, s, value));
        end
      end
    end

    // Follow losses and admissions
    for (int i = 0; i < LINKS; i++) begin
      if (seen[i]) begin
        if (active[i] && !state[i]) begin
          losses[i]++;
          $display("PROGRESS %0t ps pool: link %0d dropped at beat %0d", $time, i, beat);
          if (!allow_loss[i]) begin
            fail($sformatf("healthy link %0d was dropped at beat %0d", i, beat));
          end
        end
        if (!active[i] && state[i]) begin
          admissions[i]++;
          if (!pool_hyperframe) begin
            fail($sformatf("link %0d joined at beat %0d, not at a hyperframe-start beat", i, beat));
          end
        end
        active[i] = state[i];
      end
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (monitoring && pool_valid) begin
      beats++;
      if (pool_hyperframe) begin
        start_hyperframe();
      end else if (!in_hyperframe) begin
        fail("beat outside a hyperframe");
      end else if (beat >= int'(active_stripe.hyperframe_beats)) begin
        fail($sformatf("beat %0d beyond the %0d beats of a hyperframe", beat, active_stripe.hyperframe_beats));
      end
      if (in_hyperframe) begin
        check_beat();

        // Count samples over whole basic frames
        if (measure_armed && pool_hyperframe) begin
          measure_armed = 1'b0;
          measure_running = 1'b1;
        end
        if (measure_running && beat == measure_from) begin
          measure_start = cycle;
          measure_samples = 0;
        end
        if (measure_running && beat >= measure_from && beat < measure_to) begin
          measure_samples += $countones(pool_mask);
        end
        if (measure_running && beat == measure_to) begin
          measured_msps = real'(measure_samples) * 1.0e6 / (real'(cycle - measure_start) * core_period_ps);
          measure_running = 1'b0;
          measure_done = 1'b1;
        end

        if (progress_beats > 0 && beat > 0 && beat % progress_beats == 0) begin
          $display("PROGRESS %0t ps pool: hyperframe %0d beat %0d, mask %b, %0d lanes checked", $time,
                   expected_hyperframe, beat, pool_mask, lanes_checked);
        end
        beat++;
      end
    end
  end

endmodule
