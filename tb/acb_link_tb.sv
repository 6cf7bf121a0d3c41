// Link partition testbench

module acb_link_tb;

  import acb_model_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint US = 64'd1_000_000;
  localparam longint NS = 64'd1_000;
  localparam int LINK = 0;

  // Partition register map
  localparam int CONTROL = 8'h00;
  localparam int RATE = 8'h01;
  localparam int STATUS = 8'h03;
  localparam int HYPERFRAMES = 8'h04;
  localparam int SYNC_LOSSES = 8'h05;
  localparam int CONTAINER = 8'h10;

  // Run settings
  string test_name = "words";
  real period_ns = 1.0;
  longint core_period = 1000;
  longint core_phase = 0;
  bit clocks_set = 1'b0;
  longint watchdog = 300 * US;
  int errors = 0;
  bit finishing = 1'b0;

  // Link settings and checker state
  rate_t link_rate = RATE_HIGH;
  container_table_t link_table = '0;
  sample_map_t map;
  bit checking = 1'b0;
  bit started = 1'b0;
  int hyperframe = 0;
  int next_sample = 0;
  longint words = 0;
  longint samples_checked = 0;
  int hyperframe_words = 0;
  logic [23:0] count_history [3];
  logic [23:0] time_before = '0;

  // Clocks, resets and the frame count
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic rx_clk;
  logic [63:0] rx_data;
  logic [7:0] rx_ctrl;
  logic [23:0] frame_count = '0;
  int offset_ppb = 0;

  // Link words and state
  logic [63:0] link_data;
  logic link_valid;
  logic link_hyperframe;
  logic [1:0] link_count;
  logic [1:0] link_state;
  logic [23:0] link_time;

  // csr bus
  logic csr_select = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic [3:0] scan_out;

  // Source requests
  int source_command = 0;
  int source_request = SOURCE_END;
  rate_t source_rate = RATE_HIGH;
  container_table_t source_table = '0;
  longint source_time = 0;
  int source_number = 0;
  int source_hyperframe;
  longint source_code;

  acb_cpri_source u_source (
    .link           (LINK),
    .command        (source_command),
    .request        (source_request),
    .request_rate   (source_rate),
    .request_table  (source_table),
    .request_time   (source_time),
    .request_number (source_number),
    .request_lead   (0),
    .grid_origin    (core_phase),
    .grid_step      (core_period / 2),
    .offset_ppb     (offset_ppb),
    .rx_clk         (rx_clk),
    .rx_data        (rx_data),
    .rx_ctrl        (rx_ctrl),
    .hyperframe     (source_hyperframe),
    .code_time      (source_code)
  );

  acb_link dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .rx_ctrl         (rx_ctrl),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data),
    .link_valid      (link_valid),
    .link_hyperframe (link_hyperframe),
    .link_count      (link_count),
    .link_state      (link_state),
    .link_time       (link_time),
    .csr_select      (csr_select),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Core clock with a random phase
  initial begin
    wait (clocks_set);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  // Free-running frame count, started at a random value
  always @(posedge clk_core) begin
    frame_count <= frame_count + 24'd1;
  end

  // Verdict
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps %s: %s", $time, test_name, message);
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("SUMMARY %s: %0d link words, %0d samples checked, %0d hyperframe words, %0d errors", test_name, words,
             samples_checked, hyperframe_words, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
      $error("%0d checks failed in %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(1 * US);
      if (errors >= 10) begin
        $display("ERROR %0t ps %s: stopping after %0d errors", $time, test_name, errors);
        finish_run();
      end
    end
  end

  initial begin
    #(1 * NS);
    #(watchdog);
    fail($sformatf("watchdog: no verdict after %0d us", watchdog / US));
    finish_run();
  end

  // Source controls
  task automatic source_control(int request, rate_t rate, container_table_t table_in, longint at, int number);
    source_request = request;
    source_rate = rate;
    source_table = table_in;
    source_time = at;
    source_number = number;
    source_command++;
    #1;
  endtask

  // One csr access, its read data taken after the second edge that follows the select cycle
  task automatic csr_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_core);
    csr_select <= 1'b1;
    csr_write <= write;
    csr_addr <= 8'(address);
    csr_wdata <= data;
    @(posedge clk_core);
    csr_select <= 1'b0;
    repeat (2) @(posedge clk_core);
    read_data = csr_rdata;
    @(posedge clk_core);
  endtask

  // Access at the bus's closest spacing, four cycles from select to select
  task automatic csr_quick(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_core);
    csr_select <= 1'b1;
    csr_write <= write;
    csr_addr <= 8'(address);
    csr_wdata <= data;
    @(posedge clk_core);
    csr_select <= 1'b0;
    repeat (2) @(posedge clk_core);
    read_data = csr_rdata;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(int address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    csr_access(1'b0, address, 32'd0, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s at %02h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // Line word, from the start of the basic frame, in which sample index j ends
  function automatic int end_word(int j);
    return (map.position[j] + 31) / 64;
  endfunction

  task automatic check_word();
    int frame;
    int index;
    int expected_count;
    logic [31:0] expected;
    frame = next_sample / map.count;
    index = next_sample % map.count;
    expected_count = (index + 1 < map.count && end_word(index + 1) == end_word(index)) ? 2 : 1;
    if (link_count != 2'(expected_count)) begin
      fail($sformatf("hyperframe %0d frame %0d sample %0d: link_count %0d, expected %0d", hyperframe, frame, index,
                     link_count, expected_count));
    end
    if (link_hyperframe != (next_sample == 0)) begin
      fail($sformatf("hyperframe %0d frame %0d sample %0d: link_hyperframe %b", hyperframe, frame, index,
                     link_hyperframe));
    end
    for (int n = 0; n < expected_count; n++) begin
      expected = sample_value(LINK, hyperframe, frame, index + n);
      samples_checked++;
      if (link_data[32*n +: 32] != expected) begin
        fail($sformatf("hyperframe %0d frame %0d sample %0d: %h, expected %h", hyperframe, frame, index + n,
                       link_data[32*n +: 32], expected));
      end
    end
    if (expected_count == 1 && link_data[63:32] != 32'd0) begin
      fail($sformatf("single sample %0d of frame %0d leaves %h in bits 63:32", index, frame, link_data[63:32]));
    end
    next_sample += expected_count;
    if (next_sample == BASIC_FRAMES * map.count) begin
      next_sample = 0;
      hyperframe++;
    end
  endtask

  // Check the partition's outputs in every cycle
  always @(posedge clk_core) begin
    if (checking) begin
      if (link_state != STATE_HUNTING && link_state != STATE_LOCKED && link_state != STATE_LOST) begin
        fail($sformatf("link_state %b is no state code", link_state));
      end

      // link_time changes only with a hyperframe word and then shows a frame_count of the pop
      if (link_valid && link_hyperframe) begin
        hyperframe_words++;
        if (link_time != count_history[0] && link_time != count_history[1] && link_time != count_history[2]) begin
          fail($sformatf("link_time %0d with the hyperframe word, frame_count %0d to %0d before it", link_time,
                         count_history[2], count_history[0]));
        end
      end else if (link_time != time_before) begin
        fail($sformatf("link_time moved from %0d to %0d without a hyperframe word", time_before, link_time));
      end

      // Words from the first hyperframe word on
      if (link_valid) begin
        words++;
        if (!started && link_hyperframe) begin
          started = 1'b1;
          hyperframe = int'(link_data[28:24]);
          next_sample = 0;
          $display("PROGRESS %0t ps %s: first hyperframe word, hyperframe %0d", $time, test_name, hyperframe);
        end
        if (!started) begin
          fail("a link word before the first hyperframe word");
        end else begin
          check_word();
        end
      end
    end
    time_before = link_time;
    count_history[2] = count_history[1];
    count_history[1] = count_history[0];
    count_history[0] = frame_count;
  end

  // Samples ending alone and in pairs, at every offset into the IQ word
  function automatic container_table_t mixed_table();
    container_table_t table_out;
    table_out = '0;
    table_out[0] = container(16, 7);
    table_out[1] = container(300, 1);
    table_out[2] = container(400, 40);
    table_out[3] = container(1683, 3);
    table_out[4] = container(2000, 100);
    return table_out;
  endfunction

  // Words of two hyperframes at the high rate
  task automatic run_words();
    logic [31:0] data;
    longint code_at;

    // Configure and enable with the streams running
    link_table = mixed_table();
    map = sample_map(link_rate, link_table);
    write_register(RATE, 32'd0);
    for (int k = 0; k < CONTAINERS; k++) begin
      if (link_table[k].enable) begin
        write_register(CONTAINER + k, container_register(link_table[k]));
      end
    end
    write_register(CONTROL, 32'd1);
    code_at = $time + 2 * US;
    source_control(SOURCE_BEGIN, link_rate, link_table, code_at, 0);
    csr_access(1'b0, STATUS, 32'd0, data);
    for (int tries = 0; tries < 20 && !data[2]; tries++) begin
      csr_access(1'b0, STATUS, 32'd0, data);
    end
    if (!data[2]) begin
      fail($sformatf("the enable was never acknowledged, STATUS %h", data));
    end
    expect_register(STATUS, 32'h3, {30'd0, STATE_HUNTING}, "state before the first start code");
    checking = 1'b1;

    // Lock at the second start code and follow two hyperframe words
    while (hyperframe_words < 2 && $time < code_at + 2 * longint'(hyperframe_ps(link_rate)) + 5 * US) begin
      #(1 * US);
    end
    if (hyperframe_words < 2) begin
      fail($sformatf("%0d hyperframe words after two hyperframes", hyperframe_words));
    end
    #(2 * US);
    expect_register(STATUS, 32'h7, {29'd0, 1'b1, STATE_LOCKED}, "state after the lock");
    expect_register(HYPERFRAMES, 32'hFFFF, 32'(hyperframe_words), "hyperframe words popped");
    if (samples_checked == 0) begin
      fail("no sample was checked");
    end
  endtask

  // Enable the link and wait for the acknowledge with nothing pending
  task automatic enable_link();
    logic [31:0] data;
    write_register(CONTROL, 32'd1);
    csr_access(1'b0, STATUS, 32'd0, data);
    for (int tries = 0; tries < 40 && data[3:2] != 2'b01; tries++) begin
      csr_access(1'b0, STATUS, 32'd0, data);
    end
    if (data[3:2] != 2'b01) begin
      fail($sformatf("the enable was never acknowledged, STATUS %h", data));
    end
  endtask

  // Poll STATUS until the link shows locked
  task automatic wait_locked(longint limit, string what);
    logic [31:0] data;
    longint deadline;
    deadline = $time + limit;
    csr_access(1'b0, STATUS, 32'd0, data);
    while (data[1:0] != STATE_LOCKED && $time < deadline) begin
      #(1 * US);
      csr_access(1'b0, STATUS, 32'd0, data);
    end
    if (data[1:0] != STATE_LOCKED) begin
      fail($sformatf("no lock %s, STATUS %h", what, data));
    end
  endtask

  // Pulse rx_rst_n from locked at several widths, then end sync by stray start codes
  task automatic run_sync_losses();
    longint widths [3];
    string kind;
    longint code_at;

    // Configure, enable and lock
    link_table = mixed_table();
    map = sample_map(link_rate, link_table);
    write_register(RATE, 32'd0);
    for (int k = 0; k < CONTAINERS; k++) begin
      if (link_table[k].enable) begin
        write_register(CONTAINER + k, container_register(link_table[k]));
      end
    end
    enable_link();
    code_at = $time + 2 * US;
    source_control(SOURCE_BEGIN, link_rate, link_table, code_at, 0);
    checking = 1'b1;
    wait_locked(code_at - $time + 2 * longint'(hyperframe_ps(link_rate)) + 5 * US, "before the first rx reset");

    // Pulse rx_rst_n from locked: shorter than a cycle, 3 to 33 ns, and over a microsecond
    widths[0] = longint'($urandom_range(50, 900));
    widths[1] = longint'($urandom_range(3000, 33000));
    widths[2] = longint'($urandom_range(1000, 3000)) * NS;
    foreach (widths[n]) begin
      #(longint'($urandom_range(0, 999999)));
      checking = 1'b0;
      rx_rst_n = 1'b0;
      #(widths[n]);
      rx_rst_n = 1'b1;
      $display("PROGRESS %0t ps %s: rx_rst_n pulsed for %0d ps from locked", $time, test_name, widths[n]);
      #(1 * US);
      expect_register(STATUS, 32'h3, {30'd0, STATE_HUNTING}, "state after the rx reset");
      expect_register(SYNC_LOSSES, 32'hFFFF, 32'd0, $sformatf("sync losses after an rx reset of %0d ps", widths[n]));
      started = 1'b0;
      checking = 1'b1;
      wait_locked(2 * longint'(hyperframe_ps(link_rate)) + 5 * US, "after the rx reset");
    end

    // Two stray start codes reach the default threshold and count one loss
    source_control(SOURCE_SPURIOUS, link_rate, link_table, 0, 0);
    #(1 * US);
    source_control(SOURCE_SPURIOUS, link_rate, link_table, 0, 0);
    #(1 * US);
    expect_register(STATUS, 32'h3, {30'd0, STATE_LOST}, "state after two stray start codes");
    expect_register(SYNC_LOSSES, 32'hFFFF, 32'd1, "sync losses after two stray start codes");
    if (samples_checked == 0) begin
      fail("no sample was checked");
    end
  endtask

  // Disable on the csr bus at its closest spacing, then write a guarded register, which must take effect
  task automatic disable_and_write(int attempt, string when, inout int refusals, inout int most_polls);
    logic [31:0] data;
    logic [31:0] target;
    int polls;
    csr_quick(1'b1, CONTROL, 32'd0, data);
    csr_quick(1'b0, STATUS, 32'd0, data);
    for (polls = 0; polls < 40 && data[3:2] != 2'b00; polls++) begin
      csr_quick(1'b0, STATUS, 32'd0, data);
    end
    if (data[3:2] != 2'b00) begin
      fail($sformatf("try %0d %s: the handshake never settled, STATUS %h", attempt, when, data));
    end
    most_polls = (polls > most_polls) ? polls : most_polls;
    target = 32'(attempt % 2);
    csr_quick(1'b1, RATE, target, data);
    csr_quick(1'b0, RATE, 32'd0, data);
    if (data[0] != target[0]) begin
      refusals++;
      fail($sformatf("try %0d %s: RATE write refused after STATUS settled in %0d polls, RATE %h", attempt, when,
                     polls, data));
    end
    csr_quick(1'b0, STATUS, 32'd0, data);
    if (data[4]) begin
      csr_quick(1'b1, STATUS, 32'h10, data);
    end
  endtask

  // Stop rx_clk, enable and disable, write a guarded register under the rx reset, then restart both
  task automatic reconfigure_stopped(int attempt, inout int refusals, inout int most_polls);
    logic [31:0] data;
    logic [31:0] target;
    int polls;
    longint restart_gap;

    // Leave the request unanswered with rx_clk stopped
    source_control(SOURCE_STOP, link_rate, '0, 0, 0);
    #(100 * NS);
    csr_quick(1'b1, CONTROL, 32'd1, data);
    #(longint'($urandom_range(0, 200000)));
    csr_quick(1'b1, CONTROL, 32'd0, data);
    csr_quick(1'b0, STATUS, 32'd0, data);
    if (data[3:2] != 2'b10) begin
      fail($sformatf("try %0d: STATUS %h with the enable cleared and rx_clk stopped, expected pending", attempt, data));
    end

    // Wait for the handshake to settle under the rx reset, then write RATE
    rx_rst_n = 1'b0;
    #(longint'($urandom_range(0, 20000)));
    csr_quick(1'b0, STATUS, 32'd0, data);
    for (polls = 0; polls < 40 && data[3:2] != 2'b00; polls++) begin
      csr_quick(1'b0, STATUS, 32'd0, data);
    end
    if (data[3:2] != 2'b00) begin
      fail($sformatf("try %0d: the handshake never settled under the rx reset with rx_clk stopped, STATUS %h",
                     attempt, data));
    end
    most_polls = (polls > most_polls) ? polls : most_polls;
    csr_quick(1'b0, RATE, 32'd0, data);
    target = {31'd0, !data[0]};
    csr_quick(1'b1, RATE, target, data);
    csr_quick(1'b0, RATE, 32'd0, data);
    if (data[0] != target[0]) begin
      refusals++;
      fail($sformatf("try %0d: RATE write under the rx reset refused, RATE %h", attempt, data));
    end
    csr_quick(1'b0, STATUS, 32'd0, data);
    if (data[4]) begin
      csr_quick(1'b1, STATUS, 32'h10, data);
    end

    // Restart rx_clk and end the rx reset in either order
    restart_gap = longint'($urandom_range(0, 50000));
    if (attempt % 2 == 0) begin
      source_control(SOURCE_CLOCK, link_rate, '0, $time + longint'($urandom_range(0, 8137)), 0);
      #(restart_gap);
      rx_rst_n = 1'b1;
    end else begin
      rx_rst_n = 1'b1;
      #(restart_gap);
      source_control(SOURCE_CLOCK, link_rate, '0, $time + longint'($urandom_range(0, 8137)), 0);
    end
    $display("PROGRESS %0t ps %s: try %0d, rx_clk and rx_rst_n back %0d ps apart, STATUS settled in %0d polls",
             $time, test_name, attempt, restart_gap, polls);

    // Watch STATUS for 2 us, in which the withdrawn request must not be acknowledged
    for (int watch = 0; watch < 500; watch++) begin
      csr_quick(1'b0, STATUS, 32'd0, data);
      if (data[2]) begin
        fail($sformatf("try %0d: STATUS %h, the rx half acknowledged the withdrawn request", attempt, data));
        break;
      end
    end
    if (data[3:2] != 2'b00) begin
      fail($sformatf("try %0d: STATUS %h at the end of the watch, expected nothing pending", attempt, data));
    end
    csr_quick(1'b0, RATE, 32'd0, data);
    if (data[0] != target[0]) begin
      fail($sformatf("try %0d: RATE %h after the rx reset, expected %0d", attempt, data, target[0]));
    end
  endtask

  // Disable while the handshake repeats after an rx reset, and before an acknowledge
  task automatic run_withdraw();
    logic [31:0] data;
    int polls;
    int refusals;
    int most_polls;
    longint width;
    longint delay;

    // Disable about 5 ns after an rx reset ends, its release swept over both clocks' phases
    refusals = 0;
    most_polls = 0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      enable_link();
      #(longint'($urandom_range(0, 9999)));
      width = longint'($urandom_range(3000, 33000));
      delay = longint'(attempt) * 100 + longint'($urandom_range(0, 99));
      rx_rst_n = 1'b0;
      #(width);
      rx_rst_n = 1'b1;
      #(delay);
      disable_and_write(attempt, $sformatf("(rx reset of %0d ps, disable %0d ps after it)", width, delay), refusals,
                        most_polls);
    end
    $display("PROGRESS %0t ps %s: %0d of 100 writes after an rx reset refused, STATUS pending for up to %0d polls",
             $time, test_name, refusals, most_polls);

    // Disable four to six cycles after the enable, before the acknowledge can return
    refusals = 0;
    most_polls = 0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      #(longint'($urandom_range(0, 9999)));
      csr_quick(1'b1, CONTROL, 32'd1, data);
      repeat (attempt % 3) @(posedge clk_core);
      disable_and_write(attempt, "(disable before the acknowledge)", refusals, most_polls);
    end
    $display("PROGRESS %0t ps %s: %0d of 50 writes after an early disable refused, STATUS pending for up to %0d polls",
             $time, test_name, refusals, most_polls);

    // Enable and disable with rx_clk stopped, then reconfigure under the rx reset
    refusals = 0;
    most_polls = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      reconfigure_stopped(attempt, refusals, most_polls);
    end
    $display("PROGRESS %0t ps %s: %0d of 8 writes under the rx reset with rx_clk stopped refused, STATUS pending for %0d polls",
             $time, test_name, refusals, most_polls);

    // Enable under the rx reset with rx_clk stopped, acknowledged once both are back
    source_control(SOURCE_STOP, link_rate, '0, 0, 0);
    #(100 * NS);
    rx_rst_n = 1'b0;
    #(longint'($urandom_range(0, 20000)));
    csr_quick(1'b1, CONTROL, 32'd1, data);
    csr_quick(1'b0, STATUS, 32'd0, data);
    if (data[3:2] != 2'b10) begin
      fail($sformatf("STATUS %h with an enable under the rx reset, expected pending", data));
    end
    source_control(SOURCE_CLOCK, link_rate, '0, $time + longint'($urandom_range(0, 8137)), 0);
    #(longint'($urandom_range(0, 20000)));
    rx_rst_n = 1'b1;
    csr_quick(1'b0, STATUS, 32'd0, data);
    for (polls = 0; polls < 100 && data[3:2] != 2'b01; polls++) begin
      csr_quick(1'b0, STATUS, 32'd0, data);
    end
    if (data[3:2] != 2'b01) begin
      fail($sformatf("an enable written under the rx reset was never acknowledged, STATUS %h", data));
    end
    $display("PROGRESS %0t ps %s: an enable written under the rx reset acknowledged %0d polls after it ended",
             $time, test_name, polls);
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "sync_losses") begin
      watchdog = 900 * US;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = longint'(period_ns * 1000.0);
    end
    core_phase = longint'($urandom_range(1, 1000)) * core_period / 1000;
    frame_count = 24'($urandom());
    offset_ppb = int'($urandom_range(0, 40000)) - 20000;
    clocks_set = 1'b1;
    $display("PROGRESS 0 ps %s: run starts, rx clock offset %0d ppb", test_name, offset_ppb);
    source_control(SOURCE_CLOCK, link_rate, '0, longint'($urandom_range(0, 8137)), 0);

    // Release the resets at their own random moments
    #(200 * NS);
    fork
      begin
        #(longint'($urandom_range(0, 9999)));
        rst_core_n = 1'b1;
      end
      begin
        #(longint'($urandom_range(0, 9999)));
        rx_rst_n = 1'b1;
      end
    join
    #(100 * NS);
    case (test_name)
      "words": run_words();
      "sync_losses": run_sync_losses();
      "withdraw": run_withdraw();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
