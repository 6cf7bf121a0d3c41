// CPRI link source

module acb_cpri_source
  import acb_model_pkg::*;
(
  input  int               link,
  input  int               command,
  input  int               request,
  input  rate_t            request_rate,
  input  container_table_t request_table,
  input  longint           request_time,
  input  int               request_number,
  input  int               request_lead,
  input  longint           grid_origin,
  input  longint           grid_step,
  input  int               offset_ppb,
  output logic             rx_clk,
  output logic [63:0]      rx_data,
  output logic [7:0]       rx_ctrl,
  output int               hyperframe,
  output longint           code_time
);

  timeunit 1ps;
  timeprecision 1ps;

  // Recovered clock
  rate_t clock_rate = RATE_HIGH;
  real clock_scale = 1.0;
  longint clock_origin = 0;
  longint clock_cycle = 0;
  bit clock_running = 1'b0;
  int clock_generation = 0;
  event clock_restart;

  // Stream position
  rate_t rate = RATE_HIGH;
  sample_map_t map;
  bit streaming = 1'b0;
  int position = 0;
  int frame = 0;
  bit spurious_code = 1'b0;
  bit skip_code = 1'b0;
  logic [MAX_IQ_BITS-1:0] block = '0;

  // Word period with the clock's own frequency offset
  function automatic real period_ps(rate_t edge_rate);
    return word_period_ps(edge_rate) * clock_scale;
  endfunction

  function automatic longint rise_time(longint origin, rate_t edge_rate, longint cycle);
    return origin + longint'($floor(real'(cycle) * period_ps(edge_rate)));
  endfunction

  // Put the falling edge on the half-period grid of clk_core
  function automatic longint fall_time(longint rise, rate_t edge_rate);
    longint earliest;
    longint offset;
    earliest = rise + longint'($floor(period_ps(edge_rate) / 3.0));
    offset = (earliest - grid_origin) % grid_step;
    if (offset < 0) begin
      offset += grid_step;
    end
    return (offset == 0) ? earliest : earliest + grid_step - offset;
  endfunction

  function automatic longint rising_edges_between(longint from_time, longint to_time, rate_t edge_rate);
    return longint'($floor(real'(to_time - from_time) / period_ps(edge_rate) + 0.5));
  endfunction

  // Start the clock with its first rising edge at origin, taking the frequency offset
  task automatic start_clock(rate_t new_rate, longint origin);
    clock_scale = 1.0 / (1.0 + real'(offset_ppb) * 1.0e-9);
    clock_rate = new_rate;
    clock_origin = origin;
    clock_cycle = 0;
    clock_running = 1'b1;
    clock_generation++;
    ->clock_restart;
  endtask

  // Hold the clock low from its next edge on
  task automatic stop_clock();
    clock_running = 1'b0;
    clock_generation++;
  endtask

  function automatic longint next_rising_edge();
    return rise_time(clock_origin, clock_rate, clock_cycle);
  endfunction

  // Rising edges keep the exact period. Falling edges are moved onto the half-period grid of clk_core,
  // so that they share its time steps and the runs simulate faster.
  initial begin
    int generation;
    longint rise;
    longint fall;
    rx_clk = 1'b0;
    forever begin
      if (!clock_running) begin
        rx_clk = 1'b0;
        @(clock_restart);
      end
      generation = clock_generation;
      rise = next_rising_edge();
      if (rise > $time) begin
        #(rise - $time);
      end
      if (generation == clock_generation && clock_running) begin
        rx_clk = 1'b1;
        clock_cycle++;
        fall = fall_time(rise, clock_rate);
        #(fall - $time);
        rx_clk = 1'b0;
      end
    end
  end

  // Begin the frame stream so that its next hyperframe start code lands near code_at
  task automatic begin_stream(rate_t new_rate, container_table_t table_in, longint code_at, int number);
    longint edges;
    rate = new_rate;
    map = sample_map(new_rate, table_in);
    edges = rising_edges_between(next_rising_edge(), code_at, clock_rate);
    position = hyperframe_words(new_rate) - int'(edges % hyperframe_words(new_rate));
    if (position == hyperframe_words(new_rate)) begin
      position = 0;
    end
    frame = position / frame_words(new_rate);
    hyperframe = number - 1;
    streaming = 1'b1;
  endtask

  // Restart the clock at a new rate with the start code of hyperframe number exactly at code_at
  task automatic restart_stream(rate_t new_rate, container_table_t table_in, longint code_at, int number,
                                int lead_words);
    longint origin;
    clock_scale = 1.0 / (1.0 + real'(offset_ppb) * 1.0e-9);
    origin = code_at - longint'($floor(real'(lead_words) * period_ps(new_rate)));
    rate = new_rate;
    map = sample_map(new_rate, table_in);
    position = hyperframe_words(new_rate) - lead_words;
    frame = position / frame_words(new_rate);
    hyperframe = number - 1;
    streaming = 1'b1;
    start_clock(new_rate, origin);
  endtask

  task automatic end_stream();
    streaming = 1'b0;
  endtask

  initial begin
    map = sample_map(RATE_HIGH, '0);
    hyperframe = -1;
    code_time = 0;
  end

  // Carry out each request when its command count changes
  always @(command) begin
    case (request)
      SOURCE_CLOCK: start_clock(request_rate, request_time);
      SOURCE_STOP: stop_clock();
      SOURCE_BEGIN: begin_stream(request_rate, request_table, request_time, request_number);
      SOURCE_RESTART: restart_stream(request_rate, request_table, request_time, request_number, request_lead);
      SOURCE_SPURIOUS: spurious_code = 1'b1;
      SOURCE_SKIP: skip_code = 1'b1;
      default: end_stream();
    endcase
  end

  // Drive one line word a cycle
  always @(posedge rx_clk) begin
    logic [71:0] word;
    int offset;
    if (!streaming) begin
      rx_data <= '0;
      rx_ctrl <= '0;
    end else begin
      if (position == 0) begin
        hyperframe = hyperframe + 1;
        code_time = $time;
      end
      offset = position % frame_words(rate);
      if (offset == 0) begin
        block = iq_block(rate, map, link, hyperframe, frame);
      end
      if (offset < control_words(rate)) begin
        word = control_word(link, hyperframe, frame, offset);
      end else begin
        word = {8'h00, block[64*(offset-control_words(rate)) +: 64]};
      end
      if (skip_code && position == 0) begin
        word[71:64] = 8'h00;
        word[7:0] = 8'h00;
        skip_code = 1'b0;
      end
      if (spurious_code && offset == 1) begin
        word[71:64] = START_CTRL;
        word[7:0] = START_CODE;
        spurious_code = 1'b0;
      end
      rx_data <= word[63:0];
      rx_ctrl <= word[71:64];
      position++;
      if (position % frame_words(rate) == 0) begin
        frame++;
      end
      if (position == hyperframe_words(rate)) begin
        position = 0;
        frame = 0;
      end
    end
  end

endmodule
