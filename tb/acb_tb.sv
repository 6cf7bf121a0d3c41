// Bonder top-level testbench

module acb_tb;

  import acb_model_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 400;
  localparam longint US = 64'd1_000_000;
  localparam longint NS = 64'd1_000;

  // Top register map
  localparam int ID = 12'h000;
  localparam int BOND_LINKS = 12'h001;
  localparam int COMMAND = 12'h002;
  localparam int ALIGN_RESERVE = 12'h003;
  localparam int DELAY_LIMIT = 12'h004;
  localparam int ALIGN_STATUS = 12'h005;
  localparam int READ_DELAY = 12'h006;
  localparam int STRIPE_LENGTH = 12'h007;
  localparam int HYPERFRAME_BEATS = 12'h008;
  localparam int LINK_STATUS = 12'h010;
  localparam int WAIT_LIMIT = 12'h018;
  localparam int STRIPE_A = 12'h040;
  localparam int STRIPE_B = 12'h041;

  // Partition register map
  localparam int CONTROL = 8'h00;
  localparam int RATE = 8'h01;
  localparam int LOSS_THRESHOLD = 8'h02;
  localparam int STATUS = 8'h03;
  localparam int HYPERFRAMES = 8'h04;
  localparam int SYNC_LOSSES = 8'h05;
  localparam int CONTAINER = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h41434201;

  // Frequency offsets of the recovered clocks, parts per billion
  localparam int COMMON_PPB = 20000;
  localparam int OWN_PPB = 1000;

  // Run settings
  string test_name = "workload";
  real period_ns = 1.0;
  longint core_period = 1000;
  longint core_phase = 0;
  longint cfg_period = 10 * NS;
  longint cfg_phase = 0;
  bit clocks_set = 1'b0;
  bit clocks_held = 1'b0;
  bit core_held = 1'b0;
  longint watchdog = 400 * US;
  int error_limit = 10;
  int errors = 0;
  int accesses = 0;
  bit finishing = 1'b0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [7:0] rx_rst_n = '1;
  logic [7:0] rx_clk;
  logic [63:0] rx_data [LINKS];
  logic [7:0] rx_ctrl [LINKS];
  logic [7:0][31:0] source_hyperframe;

  // Pool bus
  logic [255:0] pool_data;
  logic pool_valid;
  logic [7:0] pool_mask;
  logic pool_hyperframe;
  logic pool_ready;
  logic pool_credit;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic [36:0] scan_out;

  // Link settings of the run
  rate_t link_rate [LINKS] = '{default: RATE_HIGH};
  container_table_t link_table [LINKS] = '{default: '0};
  longint link_skew [LINKS] = '{default: 0};
  longint link_code [LINKS] = '{default: 0};
  int link_ppb [LINKS] = '{default: 0};
  int common_ppb = 0;
  int link_delay [LINKS] = '{default: 0};
  bit failed_allowed = 1'b0;
  int align_reserve = 0;
  int ready_falls = 0;

  // Source requests
  int source_command [LINKS] = '{default: 0};
  int source_request [LINKS] = '{default: SOURCE_END};
  rate_t source_rate [LINKS] = '{default: RATE_HIGH};
  container_table_t source_table [LINKS] = '{default: '0};
  longint source_time [LINKS] = '{default: 0};
  int source_number [LINKS] = '{default: 0};
  int source_lead [LINKS] = '{default: 0};
  longint source_code [LINKS];

  // Link sources
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    acb_cpri_source u_source (
      .link           (i),
      .command        (source_command[i]),
      .request        (source_request[i]),
      .request_rate   (source_rate[i]),
      .request_table  (source_table[i]),
      .request_time   (source_time[i]),
      .request_number (source_number[i]),
      .request_lead   (source_lead[i]),
      .grid_origin    (core_phase),
      .grid_step      (core_period / 2),
      .offset_ppb     (link_ppb[i]),
      .rx_clk         (rx_clk[i]),
      .rx_data        (rx_data[i]),
      .rx_ctrl        (rx_ctrl[i]),
      .hyperframe     (source_hyperframe[i]),
      .code_time      (source_code[i])
    );
  end

  acb_top dut (
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_clk4         (rx_clk[4]),
    .rx_clk5         (rx_clk[5]),
    .rx_clk6         (rx_clk[6]),
    .rx_clk7         (rx_clk[7]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_rst_n4       (rx_rst_n[4]),
    .rx_rst_n5       (rx_rst_n[5]),
    .rx_rst_n6       (rx_rst_n[6]),
    .rx_rst_n7       (rx_rst_n[7]),
    .rx_data0        (rx_data[0]),
    .rx_data1        (rx_data[1]),
    .rx_data2        (rx_data[2]),
    .rx_data3        (rx_data[3]),
    .rx_data4        (rx_data[4]),
    .rx_data5        (rx_data[5]),
    .rx_data6        (rx_data[6]),
    .rx_data7        (rx_data[7]),
    .rx_ctrl0        (rx_ctrl[0]),
    .rx_ctrl1        (rx_ctrl[1]),
    .rx_ctrl2        (rx_ctrl[2]),
    .rx_ctrl3        (rx_ctrl[3]),
    .rx_ctrl4        (rx_ctrl[4]),
    .rx_ctrl5        (rx_ctrl[5]),
    .rx_ctrl6        (rx_ctrl[6]),
    .rx_ctrl7        (rx_ctrl[7]),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pool_data       (pool_data),
    .pool_valid      (pool_valid),
    .pool_mask       (pool_mask),
    .pool_hyperframe (pool_hyperframe),
    .pool_ready      (pool_ready),
    .pool_credit     (pool_credit),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (37'd0),
    .scan_out        (scan_out)
  );

  acb_pool_fabric u_fabric (
    .clk_core    (clk_core),
    .pool_ready  (pool_ready),
    .pool_valid  (pool_valid),
    .pool_credit (pool_credit)
  );

  acb_pool_monitor u_monitor (
    .clk_core          (clk_core),
    .pool_valid        (pool_valid),
    .pool_data         (pool_data),
    .pool_mask         (pool_mask),
    .pool_hyperframe   (pool_hyperframe),
    .source_hyperframe (source_hyperframe)
  );

  // Time to the next edge of a clock, counted from its phase
  function automatic longint to_next_edge(longint phase, longint period);
    longint offset;
    offset = ($time - phase) % period;
    return (offset == 0) ? 0 : period - offset;
  endfunction

  // Core and register clocks with random phases on the half-period grid of clk_core
  initial begin
    wait (clocks_set);
    #(core_phase);
    forever begin
      if (clocks_held || core_held) begin
        wait (!clocks_held && !core_held);
        #(to_next_edge(core_phase, core_period));
      end
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    wait (clocks_set);
    #(cfg_phase);
    forever begin
      if (clocks_held) begin
        wait (!clocks_held);
        #(to_next_edge(cfg_phase, cfg_period));
      end
      cfg_clk = 1'b1;
      #(cfg_period / 2);
      cfg_clk = 1'b0;
      #(cfg_period - cfg_period / 2);
    end
  end

  // Hold clk_core and cfg_clk while the links only hunt for their next start code. Nothing changes in
  // those domains then, and the runs stay inside the time budget of the bench.
  task automatic hold_clocks_until(longint release_time);
    if (release_time <= $time + 1 * US) begin
      return;
    end
    $display("PROGRESS %0t ps %s: clk_core and cfg_clk held until %0d ps", $time, test_name, release_time);
    clocks_held = 1'b1;
    #(release_time - $time);
    clocks_held = 1'b0;
    #(1 * US);
  endtask

  // Stop clk_core alone for a whole number of its cycles, the rx clocks and cfg_clk running on
  task automatic hold_core_clock(longint cycles);
    $display("PROGRESS %0t ps %s: clk_core stopped for %0d cycles", $time, test_name, cycles);
    @(posedge clk_core);
    #(core_period / 2);
    core_held = 1'b1;
    #(cycles * core_period);
    core_held = 1'b0;
    u_monitor.skip_cycles(cycles);
    @(posedge clk_core);
    $display("PROGRESS %0t ps %s: clk_core runs again", $time, test_name);
  endtask

  // Hold them until shortly before the first link locks
  task automatic hold_until_lock(logic [7:0] links, int hyperframes);
    longint earliest;
    earliest = 0;
    for (int i = 0; i < LINKS; i++) begin
      if (links[i] && (earliest == 0 || link_code[i] < earliest)) begin
        earliest = link_code[i];
      end
    end
    hold_clocks_until(earliest + longint'(hyperframes) * longint'(hyperframe_ps(RATE_HIGH)) - 3 * US);
  endtask

  // Verdict
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps %s: %s", $time, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + u_monitor.errors + u_fabric.errors;
  endfunction

  task automatic finish_run();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    total = total_errors();
    $display("SUMMARY %s: %0d beats, %0d lanes checked, %0d hyperframe starts, %0d spacings checked, %0d credits, %0d register accesses, %0d errors",
             test_name, u_monitor.beats, u_monitor.lanes_checked, u_monitor.hyperframes, u_monitor.spacing_checks,
             u_fabric.credits_given, accesses, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, total);
      $error("%0d checks failed in %s", total, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("errors=%d", error_limit));
    forever begin
      #(1 * US);
      if (total_errors() >= error_limit) begin
        $display("ERROR %0t ps %s: stopping after %0d errors", $time, test_name, total_errors());
        finish_run();
      end
    end
  end

  // Wait out the watchdog, which a run may extend before it expires
  initial begin
    while ($time < watchdog) begin
      #(watchdog - $time);
    end
    fail($sformatf("watchdog: no verdict after %0d us", watchdog / US));
    finish_run();
  end

  // Source controls
  task automatic source_control(int link, int request, longint at, int number, int lead);
    source_request[link] = request;
    source_rate[link] = link_rate[link];
    source_table[link] = link_table[link];
    source_time[link] = at;
    source_number[link] = number;
    source_lead[link] = lead;
    source_command[link]++;
    #1;
  endtask

  task automatic source_clock(int link, rate_t rate, longint origin);
    link_rate[link] = rate;
    source_control(link, SOURCE_CLOCK, origin, 0, 0);
  endtask

  task automatic source_stop(int link);
    source_control(link, SOURCE_STOP, 0, 0, 0);
  endtask

  task automatic source_begin(int link, longint code_at, int number);
    source_control(link, SOURCE_BEGIN, code_at, number, 0);
  endtask

  task automatic source_skip_code(int link);
    source_control(link, SOURCE_SKIP, 0, 0, 0);
  endtask

  task automatic source_spurious_code(int link);
    source_control(link, SOURCE_SPURIOUS, 0, 0, 0);
  endtask

  task automatic source_restart(int link, longint code_at, int number, int lead_words);
    source_control(link, SOURCE_RESTART, code_at, number, lead_words);
  endtask

  // Register port host, one process for every access
  bit host_write = 1'b0;
  int host_address = 0;
  logic [31:0] host_data = '0;
  logic [31:0] host_read = '0;
  bit host_error = 1'b0;
  bit host_at_edge = 1'b0;
  int host_requests = 0;
  int host_done = 0;

  initial begin
    int cycles;
    forever begin
      wait (host_requests != host_done);
      if (!host_at_edge) begin
        @(posedge cfg_clk);
      end
      host_at_edge = 1'b0;
      reg_write <= host_write;
      reg_addr <= 12'(host_address);
      reg_wdata <= host_data;
      reg_req <= 1'b1;
      cycles = 0;
      do begin
        @(posedge cfg_clk);
        cycles++;
      end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
      host_read = reg_rdata;
      host_error = reg_error;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for the %s of %03h", host_write ? "write" : "read", host_address));
        host_error = 1'b1;
      end
      reg_req <= 1'b0;
      cycles = 0;
      do begin
        @(posedge cfg_clk);
        cycles++;
      end while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack stays high after the access to %03h", host_address));
      end
      accesses++;
      host_done++;
    end
  end

  // Access that raises its request at the next cfg_clk edge, or at the present one when at_edge is set
  task automatic reg_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error, input bit at_edge);
    host_write = write;
    host_address = address;
    host_data = data;
    host_at_edge = at_edge;
    host_requests++;
    wait (host_done == host_requests);
    read_data = host_read;
    error = host_error;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    reg_access(1'b1, address, data, unused, error, 1'b0);
    if (error) begin
      fail($sformatf("write of %h to %03h ended with reg_error", data, address));
    end
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, 32'd0, data, error, 1'b0);
    if (error) begin
      fail($sformatf("read of %03h ended with reg_error", address));
    end
  endtask

  task automatic expect_register(int address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s at %03h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_refused_access(bit write, int address, string what);
    logic [31:0] data;
    bit error;
    reg_access(write, address, 32'hFFFF_FFFF, data, error, 1'b0);
    if (!error) begin
      fail($sformatf("%s at %03h ended without reg_error", what, address));
    end
  endtask

  function automatic int link_register(int link, int offset);
    return 12'h100 * (link + 1) + offset;
  endfunction

  // Wait for a condition on the pool bus, polling
  task automatic wait_hyperframes(int count, longint timeout, string what);
    longint deadline;
    deadline = $time + timeout;
    while (u_monitor.hyperframes < count && $time < deadline) begin
      #(100 * NS);
    end
    if (u_monitor.hyperframes < count) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
  endtask

  task automatic wait_admission(int link, int count, longint timeout, string what);
    longint deadline;
    deadline = $time + timeout;
    while (u_monitor.admissions[link] < count && $time < deadline) begin
      #(100 * NS);
    end
    if (u_monitor.admissions[link] < count) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
  endtask

  task automatic wait_loss(int link, int count, longint timeout, string what);
    longint deadline;
    deadline = $time + timeout;
    while (u_monitor.losses[link] < count && $time < deadline) begin
      #(10 * NS);
    end
    if (u_monitor.losses[link] < count) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
  endtask

  // Hyperframe period of a link, with its frequency offset
  function automatic real link_hyperframe_ps(int link);
    return hyperframe_ps(RATE_HIGH) / (1.0 + real'(link_ppb[link]) * 1.0e-9);
  endfunction

  // Start every clock and apply every reset. Each recovered clock gets its own phase and its own frequency
  // offset, a part shared by every link (the far end's reference against clk_core) and a smaller part of its own.
  task automatic power_up(logic [7:0] low_links);
    common_ppb = int'($urandom_range(0, 2 * COMMON_PPB)) - COMMON_PPB;
    for (int i = 0; i < LINKS; i++) begin
      link_ppb[i] = common_ppb + int'($urandom_range(0, 2 * OWN_PPB)) - OWN_PPB;
      link_rate[i] = low_links[i] ? RATE_LOW : RATE_HIGH;
      source_clock(i, link_rate[i], longint'($urandom_range(0, 8137)));
    end
    $display("PROGRESS %0t ps %s: rx clock offsets %0d %0d %0d %0d %0d %0d %0d %0d ppb", $time, test_name,
             link_ppb[0], link_ppb[1], link_ppb[2], link_ppb[3], link_ppb[4], link_ppb[5], link_ppb[6], link_ppb[7]);
    u_monitor.core_period_ps = real'(core_period);
    u_monitor.hyperframe_period_ps = hyperframe_ps(RATE_HIGH) / (1.0 + real'(common_ppb) * 1.0e-9);
    #(200 * NS);

    // Release every reset at its own random moment
    fork
      begin
        #(longint'($urandom_range(0, 9999)));
        rst_core_n = 1'b1;
      end
      begin
        #(longint'($urandom_range(0, 9999)));
        cfg_rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < LINKS; i++) begin
          #(longint'($urandom_range(0, 2000)));
          rx_rst_n[i] = 1'b1;
        end
      end
    join
    #(100 * NS);
    u_fabric.monitoring = 1'b1;
    u_monitor.monitoring = 1'b1;
    $display("PROGRESS %0t ps %s: resets released", $time, test_name);
  endtask

  // Write a link's rate and container table, only what differs from the old table
  task automatic configure_link(int link, rate_t rate, container_table_t table_in, bit out_of_rule = 1'b0);
    container_table_t old_table;
    if (!out_of_rule && !table_legal(rate, table_in)) begin
      fail($sformatf("the container table of link %0d breaks the rules for software", link));
    end
    old_table = link_table[link];
    write_register(link_register(link, RATE), {31'd0, rate == RATE_LOW});
    for (int k = 0; k < CONTAINERS; k++) begin
      if (table_in[k] != old_table[k]) begin
        write_register(link_register(link, CONTAINER + k), container_register(table_in[k]));
      end
    end
    link_rate[link] = rate;
    link_table[link] = table_in;
    u_monitor.frame_samples[link] = frame_sample_count(table_in);
  endtask

  task automatic write_stripe(stripe_t stripe);
    for (int b = 0; b <= int'(stripe.last); b++) begin
      write_register(STRIPE_A + 2 * b, stripe_a(stripe.beats[b]));
      write_register(STRIPE_B + 2 * b, stripe_b(stripe.beats[b]));
    end
    write_register(STRIPE_LENGTH, {28'd0, stripe.last});
    write_register(HYPERFRAME_BEATS, {15'd0, stripe.hyperframe_beats});
  endtask

  // Commit with no alignment, which switches the copies at once
  task automatic commit_at_once(stripe_t stripe);
    write_register(COMMAND, 32'd2);
    u_monitor.set_stripe(stripe, 1'b1);
    expect_register(COMMAND, 32'h2, 32'h0, "commit with no alignment");
  endtask

  task automatic check_enables(logic [7:0] links);
    logic [31:0] data;
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        read_register(link_register(i, STATUS), data);
        for (int tries = 0; tries < 20 && !data[2]; tries++) begin
          read_register(link_register(i, STATUS), data);
        end
        if (!data[2]) begin
          fail($sformatf("link %0d never acknowledged its enable, STATUS %h", i, data));
        end
      end
    end
  endtask

  task automatic enable_links(logic [7:0] links);
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        write_register(link_register(i, CONTROL), 32'd1);
      end
    end
    check_enables(links);
  endtask

  // Begin the streams with their start codes after lead, each at its skew
  task automatic start_streams(logic [7:0] links, longint lead);
    longint base;
    base = $time + lead;
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        link_code[i] = base + link_skew[i];
        source_begin(i, link_code[i], 0);
      end
    end
    $display("PROGRESS %0t ps %s: streams begin, first start codes from %0d ps", $time, test_name, base);
  endtask

  task automatic set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      link_skew[i] = longint'($urandom_range(0, 12000));
    end
  endtask

  // Enable the links and start their streams first, since locking takes a hyperframe
  task automatic bring_up(logic [7:0] links, stripe_t stripe, int reserve);
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        write_register(link_register(i, CONTROL), 32'd1);
      end
    end
    start_streams(links, 1500 * NS);
    check_enables(links);
    write_stripe(stripe);
    commit_at_once(stripe);
    align_reserve = reserve;
    if (reserve != 0) begin
      write_register(ALIGN_RESERVE, reserve);
    end
    write_register(BOND_LINKS, {24'd0, links});
  endtask

  task automatic wait_first_alignment(logic [7:0] links);
    logic [31:0] data;
    int latest;
    int earliest;
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    if (u_monitor.first_start_mask != 8'(links)) begin
      fail($sformatf("first hyperframe-start beat has mask %b, expected every bonded link %b",
                     u_monitor.first_start_mask, links));
    end
    $display("PROGRESS %0t ps %s: aligned at hyperframe %0d", $time, test_name, u_monitor.expected_hyperframe);

    // Read delay from the measured delays
    latest = 0;
    earliest = 1 << 16;
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        read_register(LINK_STATUS + i, data);
        link_delay[i] = int'(data[15:0]);
        latest = (link_delay[i] > latest) ? link_delay[i] : latest;
        earliest = (link_delay[i] < earliest) ? link_delay[i] : earliest;
      end
    end
    if (earliest != 0) begin
      fail($sformatf("the earliest bonded link has delay %0d, not 0", earliest));
    end
    expect_register(READ_DELAY, 32'hFFFF, latest + ALIGN_MARGIN + align_reserve,
                    "read delay, latest delay plus 36 plus the reserve");
  endtask

  // Compare the alignment registers with the links expected active and lost
  task automatic check_status(logic [7:0] active_links, logic [7:0] lost_links);
    logic [31:0] data;
    read_register(ALIGN_STATUS, data);
    if (data[1] && !failed_allowed) begin
      fail("ALIGN_STATUS.failed is set although every collection should have succeeded");
    end
    if (data[15:8] != active_links) begin
      fail($sformatf("ALIGN_STATUS shows active links %b, expected %b", data[15:8], active_links));
    end
    if (data[0] != (active_links != 0)) begin
      fail($sformatf("ALIGN_STATUS.aligned is %b", data[0]));
    end
    if (u_fabric.ready_falls != ready_falls) begin
      fail($sformatf("pool_ready fell %0d times, expected %0d", u_fabric.ready_falls, ready_falls));
    end
    for (int i = 0; i < LINKS; i++) begin
      read_register(LINK_STATUS + i, data);
      if (data[16] != active_links[i]) begin
        fail($sformatf("LINK_STATUS of link %0d shows active %b", i, data[16]));
      end
      if (!lost_links[i] && data[23:20] != 0) begin
        fail($sformatf("LINK_STATUS of healthy link %0d has loss causes %b", i, data[23:20]));
      end
    end
  endtask

  task automatic check_no_losses(logic [7:0] links);
    for (int i = 0; i < LINKS; i++) begin
      if (links[i] && u_monitor.losses[i] != 0) begin
        fail($sformatf("link %0d was dropped %0d times", i, u_monitor.losses[i]));
      end
    end
  endtask

  task automatic run_traffic(longint duration);
    longint lanes;
    lanes = u_monitor.lanes_checked;
    #(duration);
    if (u_monitor.lanes_checked == lanes) begin
      fail("no lane was checked while traffic should run");
    end
  endtask

  // Workload with every link at the high rate and every container in use
  task automatic run_workload();
    stripe_t stripe;
    stripe = uniform_stripe(MAX_SAMPLES);
    power_up(8'h00);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end
    u_monitor.progress_beats = 8 * MAX_SAMPLES;
    u_monitor.measure_from = 4 * MAX_SAMPLES;
    u_monitor.measure_to = 28 * MAX_SAMPLES;
    u_monitor.measure_armed = 1'b1;
    bring_up(8'hFF, stripe, 0);
    wait_first_alignment(8'hFF);

    // Measure 24 basic frames, a whole number of core cycles
    for (int waited = 0; waited < 200 && !u_monitor.measure_done; waited++) begin
      #(100 * NS);
    end
    if (!u_monitor.measure_done) begin
      fail("the output rate window never closed");
    end else begin
      $display("FIGURE output_msps %0.1f", u_monitor.measured_msps);
      if (u_monitor.measured_msps < 5529.0) begin
        fail($sformatf("output rate %0.1f Msps is below 5529", u_monitor.measured_msps));
      end
    end
    check_no_losses(8'hFF);
    check_status(8'hFF, 8'h00);
    for (int i = 0; i < LINKS; i++) begin
      expect_register(link_register(i, HYPERFRAMES), 32'hFFFF, 32'd1, "hyperframe words popped");
      expect_register(link_register(i, SYNC_LOSSES), 32'hFFFF, 32'd0, "sync losses");
    end
  endtask

  // Mixed rates with large skews
  task automatic run_mixed();
    stripe_t stripe;
    longint skews [LINKS];
    logic [31:0] data;
    int latest;
    int earliest;
    skews = '{0, 150, 420, 1000, 640, 80, 870, 300};
    stripe = mixed_stripe(8'hAA);
    failed_allowed = 1'b1;
    power_up(8'hAA);
    for (int i = 0; i < LINKS; i++) begin
      link_skew[i] = skews[i] * NS + longint'($urandom_range(0, 999));
      configure_link(i, link_rate[i], full_table(link_rate[i], (link_rate[i] == RATE_HIGH) ? 3 : 2));
    end
    u_monitor.progress_beats = 12 * 180;
    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);

    // Compare the measured delays with the skews
    latest = 0;
    earliest = 0;
    for (int i = 0; i < LINKS; i++) begin
      if (link_delay[i] > link_delay[latest]) begin
        latest = i;
      end
      if (link_skew[i] < link_skew[earliest]) begin
        earliest = i;
      end
    end
    for (int i = 0; i < LINKS; i++) begin
      int skew_cycles;
      skew_cycles = int'((link_skew[i] - link_skew[earliest]) / core_period);
      $display("PROGRESS %0t ps %s: link %0d skew %0d cycles, delay %0d", $time, test_name, i, skew_cycles,
               link_delay[i]);
      if (link_delay[i] < skew_cycles - 40 || link_delay[i] > skew_cycles + 40) begin
        fail($sformatf("link %0d delay %0d is far from its skew of %0d cycles", i, link_delay[i], skew_cycles));
      end
    end

    // The latest link locks after the earlier links' first hyperframe words, so the first collection times out
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: ALIGN_STATUS %h", $time, test_name, data);
    if (u_monitor.expected_hyperframe < 2) begin
      fail("alignment at the first locked hyperframe, although the links locked a microsecond apart");
    end
    if (!data[1]) begin
      fail("ALIGN_STATUS.failed is clear after a collection that timed out");
    end
    write_register(ALIGN_STATUS, 32'h2);
    expect_register(ALIGN_STATUS, 32'h2, 32'h0, "ALIGN_STATUS.failed after write 1 to clear");
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);

    // Stop the latest link's clock while the early links hold a large backlog
    u_monitor.allow_loss[latest] = 1'b1;
    source_stop(latest);
    $display("PROGRESS %0t ps %s: rx_clk%0d stopped", $time, test_name, latest);
    wait_loss(latest, 1, 5 * US, "the stopped link to be dropped");
    run_traffic(2 * US);
    read_register(LINK_STATUS + latest, data);
    $display("PROGRESS %0t ps %s: stopped link loss causes %b", $time, test_name, data[23:20]);
    if (data[23:20] == 0) begin
      fail("the stopped link shows no loss cause");
    end
    check_status(~(8'd1 << latest), 8'd1 << latest);
  endtask

  // Link enables 9 us apart across a hyperframe boundary
  task automatic run_staggered();
    stripe_t stripe;
    longint boundary;
    stripe = uniform_stripe(60);
    power_up(8'hFF);
    set_small_skews();
    link_skew[0] = 900 * NS;
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    u_monitor.progress_beats = 4 * 60 * 8;
    write_stripe(stripe);
    commit_at_once(stripe);
    write_register(BOND_LINKS, 32'hFF);

    // Enable link 0 before the boundary and the rest after it
    enable_links(8'h01);
    start_streams(8'hFF, 4500 * NS);
    boundary = $time + 4500 * NS;
    for (int i = 1; i < LINKS; i++) begin
      hold_clocks_until(boundary + longint'(9 * i - 5) * US);
      while ($time < boundary + longint'(9 * i - 5) * US + 500 * NS) begin
        #(100 * NS);
      end
      enable_links(8'(1 << i));
      $display("PROGRESS %0t ps %s: link %0d enabled", $time, test_name, i);
    end

    // Link 0 locks a hyperframe ahead of the others
    hold_until_lock(8'h01, 1);
    while ($time < link_code[0] + 66700 * NS + 2 * US) begin
      #(1 * US);
    end
    expect_register(link_register(0, STATUS), 32'h3, {30'd0, STATE_LOCKED}, "state of the early link");
    expect_register(link_register(7, STATUS), 32'h3, {30'd0, STATE_HUNTING}, "state of the last link");
    if (u_monitor.hyperframes != 0) begin
      fail("alignment before every bonded link was locked");
    end
    wait_first_alignment(8'hFF);
    if (u_monitor.last_start_time < link_code[7] + 2 * 66600 * NS) begin
      fail("the first alignment did not wait for the last link");
    end
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);
  endtask

  // Loss and readmission of the latest link
  task automatic run_loss();
    stripe_t stripe;
    logic [31:0] data;
    int hyperframes;
    int delay;
    stripe = uniform_stripe(60);
    power_up(8'hFF);

    // Keep every link locked before the first hyperframe word, with link 7 clearly the latest
    for (int i = 0; i < LINKS; i++) begin
      link_skew[i] = longint'($urandom_range(0, 3000));
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    link_skew[7] = 15 * NS;
    u_monitor.progress_beats = 4 * 60 * 16;

    // Drain the fabric at a third of the core clock, so that credits pace the catch-up after each start beat
    u_fabric.drain_interval = 3;

    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    read_register(LINK_STATUS + 7, data);
    delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: latest link delay %0d cycles", $time, test_name, delay);
    #(3 * US);

    // Drop the latest link through its wait limit
    u_monitor.allow_loss[7] = 1'b1;
    write_register(WAIT_LIMIT + 7, 32'd0);
    wait_loss(7, 1, 5 * US, "the latest link to be dropped");
    write_register(WAIT_LIMIT + 7, 32'd1000);
    expect_register(LINK_STATUS + 7, 32'h0021_0000, 32'h0020_0000, "loss of the latest link by its wait limit");
    write_register(LINK_STATUS + 7, 32'h0020_0000);
    expect_register(LINK_STATUS + 7, 32'h0020_0000, 32'h0, "wait-limit cause after write 1 to clear");
    u_monitor.allow_loss[7] = 1'b0;

    // Readmit it at the next hyperframe with the cadence unchanged
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 70 * US, "the next hyperframe-start beat");
    if (u_monitor.admissions[7] != 2) begin
      fail("the latest link was not readmitted at the next hyperframe-start beat");
    end
    read_register(LINK_STATUS + 7, data);
    if (data[17:16] != 2'b01) begin
      fail($sformatf("LINK_STATUS of the readmitted latest link is %h", data));
    end
    $display("PROGRESS %0t ps %s: latest link readmitted, delay %0d cycles", $time, test_name, data[15:0]);
    if (int'(data[15:0]) < delay - 2 || int'(data[15:0]) > delay + 2) begin
      fail($sformatf("the latest link came back with delay %0d, not its old %0d", data[15:0], delay));
    end
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);
  endtask

  // Reset of one link's rx domain in mid-traffic
  task automatic run_rx_reset();
    stripe_t stripe;
    stripe_t reversed;
    logic [31:0] data;
    bit error;
    int hyperframes;
    int expected;
    longint code_at;
    longint earliest;
    stripe = uniform_stripe(60);
    power_up(8'hFF);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    write_register(link_register(1, LOSS_THRESHOLD), 32'd0);
    u_monitor.progress_beats = 4 * 60 * 16;

    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    #(3 * US);

    // Reset link 3 alone, after which its PHY comes back 24 ns later, more than the readmission window allows
    u_monitor.allow_loss[3] = 1'b1;
    rx_rst_n[3] = 1'b0;
    source_stop(3);
    $display("PROGRESS %0t ps %s: rx_rst_n3 asserted", $time, test_name);
    #(300 * NS);
    code_at = source_code[3] + longint'(link_hyperframe_ps(3)) + 24 * NS;
    source_restart(3, code_at, int'(source_hyperframe[3]) + 1,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_LOW)) / period_numerator(RATE_LOW)));
    @(posedge rx_clk[3]);
    rx_rst_n[3] <= 1'b1;

    // Access in the first cfg_clk cycle after the reset ends
    @(posedge cfg_clk);
    reg_access(1'b0, link_register(3, STATUS), 32'd0, data, error, 1'b1);
    if (error) begin
      fail("the access just after the rx reset ended with reg_error");
    end
    if (data[1:0] == STATE_LOCKED) begin
      fail($sformatf("link 3 shows locked just after its rx reset, STATUS %h", data));
    end
    wait_loss(3, 1, 2 * US, "link 3 to be dropped");
    expect_register(LINK_STATUS + 3, 32'h0011_0000, 32'h0010_0000, "loss of link 3 by its state");
    expect_register(link_register(3, STATUS), 32'h4, 32'h4, "enable acknowledged again after the rx reset");
    u_monitor.allow_loss[3] = 1'b0;

    // A misplaced start code ends sync at a threshold of 0, which acts as 1, but not at the default of 2
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    source_spurious_code(2);

    // A single missing start code is one miss, which the default threshold bears
    source_skip_code(4);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    #(1 * US);
    expect_register(LINK_STATUS + 1, 32'h0011_0000, 32'h0010_0000, "loss of link 1 by its state");
    expect_register(link_register(1, SYNC_LOSSES), 32'hFFFF, 32'd1, "sync losses of link 1");
    expect_register(link_register(2, SYNC_LOSSES), 32'hFFFF, 32'd0, "sync losses of link 2");
    expect_register(link_register(1, STATUS), 32'h3, {30'd0, STATE_LOST}, "state of link 1 after its sync loss");
    u_monitor.allow_loss[1] = 1'b0;

    // Take link 0 out of the bond and add it back, which readmits it at the next hyperframe
    u_monitor.allow_loss[0] = 1'b1;
    write_register(BOND_LINKS, 32'hFE);
    wait_loss(0, 1, 2 * US, "link 0 to leave the bond");
    expect_register(LINK_STATUS + 0, 32'h0001_0000, 32'h0, "link 0 out of the bond");
    u_monitor.allow_loss[0] = 1'b0;
    write_register(BOND_LINKS, 32'hFF);
    wait_admission(0, 2, 70 * US, "readmission of link 0 to the bond");
    $display("PROGRESS %0t ps %s: link 0 back in the bond", $time, test_name);

    // Link 1 relocks and is readmitted, link 3 is now too late and needs a full realignment
    wait_admission(1, 2, 70 * US, "readmission of link 1");
    $display("PROGRESS %0t ps %s: link 1 readmitted", $time, test_name);
    #(2 * US);
    if (u_monitor.admissions[3] != 1) begin
      fail("link 3 was readmitted although it came back 24 ns later");
    end
    expect_register(LINK_STATUS + 3, 32'h0003_0000, 32'h0002_0000, "link 3 that needs a realignment");
    expect_register(ALIGN_STATUS, 32'h00FF_FF01, 32'h0008_F701, "alignment with link 3 waiting for a realignment");
    expect_register(link_register(4, SYNC_LOSSES), 32'hFFFF, 32'd0, "sync losses of link 4 after a missing code");

    // Realign and commit a new stripe table in one write, which switches at the new alignment
    reversed = uniform_stripe(60);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < LANES; s++) begin
        reversed.beats[b].lanes[s] = lane_field(LANES - 1 - s, b);
      end
    end
    write_stripe(reversed);
    u_monitor.allow_loss = 8'hFF;
    u_monitor.resync = 1'b1;
    hyperframes = u_monitor.hyperframes;
    write_register(COMMAND, 32'd3);
    u_monitor.set_stripe(reversed, 1'b0);
    expect_register(COMMAND, 32'h3, 32'h3, "realignment and commit pending");
    wait_hyperframes(hyperframes + 1, 70 * US, "the realignment");
    u_monitor.allow_loss = 8'h00;
    if (u_monitor.last_start_mask != 8'hFF) begin
      fail($sformatf("the realignment's first hyperframe-start beat has mask %b", u_monitor.last_start_mask));
    end
    expect_register(COMMAND, 32'h3, 32'h0, "COMMAND after the realignment");
    read_register(LINK_STATUS + 3, data);
    $display("PROGRESS %0t ps %s: realigned, link 3 delay %0d cycles", $time, test_name, data[15:0]);
    earliest = source_code[3];
    for (int i = 0; i < LINKS; i++) begin
      if (source_code[i] < earliest) begin
        earliest = source_code[i];
      end
    end
    expected = int'((source_code[3] - earliest) / core_period);
    if (data[17:16] != 2'b01 || int'(data[15:0]) < expected - 4 || int'(data[15:0]) > expected + 4) begin
      fail($sformatf("LINK_STATUS of link 3 after the realignment is %h, expected a delay of %0d", data, expected));
    end
    run_traffic(2 * US);
    check_status(8'hFF, 8'h0A);
  endtask

  // Reset of the core domain in mid-traffic
  task automatic run_core_reset();
    stripe_t stripe;
    logic [31:0] data;
    bit error;
    int hyperframes;
    int number;
    longint code_at;
    stripe = uniform_stripe(60);
    power_up(8'hFF);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    u_monitor.progress_beats = 4 * 60 * 16;
    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    #(3 * US);

    // A partition read that meets the reset, with rx_clk0 stopped just before it
    ready_falls = 1;
    u_monitor.allow_loss[0] = 1'b1;
    fork
      reg_access(1'b0, link_register(0, HYPERFRAMES), 32'd0, data, error, 1'b0);
      begin
        @(posedge reg_req);
        #(3 * NS);
        source_stop(0);
        #(10 * NS);
        u_monitor.monitoring = 1'b0;
        u_fabric.stray_credits = 1'b1;
        rst_core_n = 1'b0;
        $display("PROGRESS %0t ps %s: rst_core_n asserted", $time, test_name);
      end
    join
    if (!error) begin
      fail("the read that met the core reset ended without reg_error");
    end
    repeat (20) @(posedge clk_core);
    if (pool_ready !== 1'b0) begin
      fail("pool_ready is not low during the core reset");
    end
    #(200 * NS);

    // Access in the first cfg_clk cycle after the reset ends
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge cfg_clk);
    reg_access(1'b0, ID, 32'd0, data, error, 1'b1);
    if (error || data != ID_VALUE) begin
      fail($sformatf("the access just after the core reset returned %h, reg_error %b", data, error));
    end

    // Wait for pool_ready and start counting again
    for (int waited = 0; waited < 2000 && pool_ready !== 1'b1; waited++) begin
      @(posedge clk_core);
    end
    if (pool_ready !== 1'b1) begin
      fail("pool_ready did not rise after the core reset");
    end
    u_fabric.stray_credits = 1'b0;
    u_monitor.restart();
    u_monitor.monitoring = 1'b1;
    u_monitor.allow_loss[0] = 1'b0;

    // Link 0 cannot take the reset without rx_clk0, so its core half stays in reset and shows no acknowledge
    read_register(link_register(0, STATUS), data);
    if (data[3:2] != 2'b00 || data[1:0] == STATE_LOCKED) begin
      fail($sformatf("link 0 with rx_clk0 stopped shows STATUS %h after the core reset", data));
    end

    // Restart link 0's PHY on its old hyperframe schedule
    code_at = source_code[0];
    number = int'(source_hyperframe[0]);
    while (code_at < $time + 2 * US) begin
      code_at += longint'(link_hyperframe_ps(0));
      number++;
    end
    source_restart(0, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_LOW)) / period_numerator(RATE_LOW)));
    $display("PROGRESS %0t ps %s: rx_clk0 runs again", $time, test_name);
    expect_register(BOND_LINKS, 32'hFF, 32'h0, "BOND_LINKS after the core reset");
    expect_register(link_register(0, CONTROL), 32'h1, 32'h0, "CONTROL after the core reset");
    expect_register(ALIGN_STATUS, 32'hFFFFFF, 32'h0, "ALIGN_STATUS after the core reset");

    // Configure again while the streams keep their timing
    for (int i = 0; i < LINKS; i++) begin
      link_table[i] = '0;
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    write_stripe(stripe);
    commit_at_once(stripe);
    write_register(BOND_LINKS, 32'hFF);
    enable_links(8'hFF);
    hold_until_lock(8'hFF, 3);
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 3 * 66700 * NS, "alignment after the core reset");
    if (u_monitor.last_start_mask != 8'hFF) begin
      fail($sformatf("after the core reset the first hyperframe-start beat has mask %b", u_monitor.last_start_mask));
    end

    // Spend every credit, so that a pulse counted while pool_ready was low would show as a beat too many
    u_fabric.draining = 1'b0;
    #(1 * US);
    u_fabric.draining = 1'b1;
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);

    // Reset link 1 alone while clk_core is stopped, a microsecond before its next start code. Its core half cannot
    // leave reset without clk_core, so its rx half must not hunt, lock or write until clk_core runs again.
    // The other links' clocks and cfg_clk are stopped as well, which keeps the long stop cheap to simulate.
    u_monitor.monitoring = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      if (i != 1) begin
        source_stop(i);
      end
    end
    code_at = source_code[1] + longint'(link_hyperframe_ps(1));
    if (code_at < $time + 2 * US) begin
      code_at += longint'(link_hyperframe_ps(1));
    end
    fork
      hold_clocks_until(code_at + longint'(hyperframe_ps(RATE_LOW)) + 2 * US);
      begin
        #(code_at - 1 * US - $time);
        rx_rst_n[1] = 1'b0;
        #(100 * NS);
        rx_rst_n[1] = 1'b1;
        $display("PROGRESS %0t ps %s: rx_rst_n1 pulsed with clk_core stopped", $time, test_name);

        // Access in the first cfg_clk cycle after the reset ends, which comes when the clocks run again
        @(posedge cfg_clk);
        reg_access(1'b0, link_register(1, STATUS), 32'd0, data, error, 1'b1);
        if (error || data[1:0] == STATE_LOCKED || data[5]) begin
          fail($sformatf("the access just after the rx reset of link 1 returned STATUS %h, reg_error %b", data,
                         error));
        end
      end
    join
    read_register(link_register(1, STATUS), data);
    if (data[1:0] == STATE_LOCKED || data[5]) begin
      fail($sformatf("link 1, reset while clk_core was stopped, shows STATUS %h", data));
    end
  endtask

  // Reset of the register port in mid-traffic
  task automatic run_cfg_reset();
    stripe_t stripe;
    logic [31:0] data;
    bit error;
    stripe = uniform_stripe(60);
    power_up(8'hFF);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    u_monitor.progress_beats = 4 * 60 * 16;
    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    #(2 * US);

    // A write that the reset interrupts after it has reached the core
    @(posedge cfg_clk);
    reg_write <= 1'b1;
    reg_addr <= 12'(WAIT_LIMIT + 2);
    reg_wdata <= 32'd1234;
    reg_req <= 1'b1;
    repeat (3) @(posedge cfg_clk);
    #(2 * NS);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    $display("PROGRESS %0t ps %s: cfg_rst_n asserted", $time, test_name);
    repeat (2) @(posedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack is not low during the cfg reset");
    end
    #(100 * NS);

    // Access in the first cycle after the reset ends
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    reg_access(1'b0, WAIT_LIMIT + 2, 32'd0, data, error, 1'b1);
    if (error || data[15:0] != 16'd1234) begin
      fail($sformatf("the access just after the cfg reset returned %h, reg_error %b", data, error));
    end
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID after the cfg reset");
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);
  endtask

  // Credit stall until every link overflows, then automatic new alignment
  task automatic run_stall();
    stripe_t stripe;
    logic [31:0] data;
    int hyperframes;
    int read_delay;
    stripe = uniform_stripe(60);
    power_up(8'hFF);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    u_monitor.progress_beats = 4 * 60 * 16;
    bring_up(8'hFF, stripe, 0);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    #(2 * US);

    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);

    // Hold every fabric entry
    u_monitor.allow_loss = 8'hFF;
    u_fabric.draining = 1'b0;
    $display("PROGRESS %0t ps %s: credits stop", $time, test_name);
    #(4 * US);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 40 && data[15:8] != 0; waited++) begin
      #(250 * NS);
      read_register(ALIGN_STATUS, data);
    end
    if (data[15:8] != 0) begin
      fail($sformatf("links %b are still active after the stall", data[15:8]));
    end
    $display("PROGRESS %0t ps %s: every link dropped", $time, test_name);
    for (int i = 0; i < LINKS; i++) begin
      expect_register(LINK_STATUS + i, 32'h0041_0000, 32'h0040_0000, "overflow loss after the stall");
    end

    // Return the credits, after which the links must come back by themselves
    u_monitor.resync = 1'b1;
    u_fabric.draining = 1'b1;
    $display("PROGRESS %0t ps %s: credits return", $time, test_name);
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 140 * US, "the new alignment after the stall");
    u_monitor.allow_loss = 8'h00;
    if (u_monitor.last_start_mask != 8'hFF) begin
      fail($sformatf("after the stall the first hyperframe-start beat has mask %b", u_monitor.last_start_mask));
    end
    read_register(READ_DELAY, data);
    $display("PROGRESS %0t ps %s: read delay %0d cycles before the stall, %0d after", $time, test_name, read_delay,
             data[15:0]);
    if (int'(data[15:0]) < read_delay) begin
      fail("the automatic alignment shortened the read delay");
    end
    run_traffic(2 * US);
    check_status(8'hFF, 8'hFF);
    for (int i = 0; i < LINKS; i++) begin
      write_register(LINK_STATUS + i, 32'h00F0_0000);
    end
    for (int i = 0; i < LINKS; i++) begin
      expect_register(LINK_STATUS + i, 32'h00F0_0000, 32'h0, "loss causes after write 1 to clear");
    end

    // Stop clk_core alone while the links keep writing, so that every elastic buffer fills and drops words
    u_monitor.monitoring = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      expect_register(link_register(i, STATUS), 32'h20, 32'h0, "STATUS.eb_overflow before clk_core stops");
    end
    hold_core_clock(1000);
    for (int i = 0; i < LINKS; i++) begin
      expect_register(link_register(i, STATUS), 32'h20, 32'h20, "STATUS.eb_overflow after clk_core stopped");
      write_register(link_register(i, STATUS), 32'h20);
      expect_register(link_register(i, STATUS), 32'h20, 32'h0, "STATUS.eb_overflow after write 1 to clear");
    end
  endtask

  // Rate and stripe change of one link while the others run
  task automatic run_rate_change();
    stripe_t stripe;
    stripe_t mixed;
    container_table_t old_table;
    logic [31:0] data;
    int hyperframes;
    longint code_at;
    mixed = mixed_stripe(8'hDF);
    stripe = uniform_stripe(60);
    power_up(8'hDF);

    // Link 5 starts at the high rate, 10 ns behind the others, so that it locks before their first
    // hyperframe words and its own comes after their locks
    for (int i = 0; i < LINKS; i++) begin
      link_skew[i] = longint'($urandom_range(0, 3000));
      configure_link(i, link_rate[i], full_table(link_rate[i], (i == 5) ? 3 : 2));
    end
    link_skew[5] = 10 * NS;
    u_monitor.progress_beats = 12 * 180 * 4;

    // A reserve of 40 cycles leaves room for the longer pipeline of the low rate
    bring_up(8'hFF, mixed, 40);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    #(2 * US);

    // Guarded writes are refused while link 5 is enabled
    old_table = link_table[5];
    write_register(link_register(5, RATE), 32'd1);
    write_register(link_register(5, CONTAINER), 32'd0);
    expect_register(link_register(5, RATE), 32'h1, 32'h0, "RATE after a refused write");
    expect_register(link_register(5, CONTAINER), 32'hFFFFFFFF, container_register(old_table[0]),
                    "container after a refused write");
    expect_register(link_register(5, STATUS), 32'h10, 32'h10, "STATUS.refused");
    write_register(link_register(5, STATUS), 32'h10);
    expect_register(link_register(5, STATUS), 32'h10, 32'h0, "STATUS.refused after write 1 to clear");

    // Disable link 5 and wait for the handshake
    u_monitor.allow_loss[5] = 1'b1;
    write_register(link_register(5, CONTROL), 32'd0);
    read_register(link_register(5, STATUS), data);
    for (int tries = 0; tries < 20 && data[2]; tries++) begin
      read_register(link_register(5, STATUS), data);
    end
    if (data[2]) begin
      fail("link 5 never withdrew its acknowledge");
    end
    wait_loss(5, 1, 2 * US, "link 5 to be dropped");
    source_stop(5);

    // Load the low rate and its table, then enable with the clock stopped
    configure_link(5, RATE_LOW, full_table(RATE_LOW, 2));
    expect_register(link_register(5, RATE), 32'h1, 32'h1, "RATE written while disabled");
    write_register(link_register(5, CONTROL), 32'd1);
    expect_register(link_register(5, STATUS), 32'hC, 32'h8, "pending enable with rx_clk5 stopped");

    // Restart the PHY at the low rate on the old hyperframe schedule
    code_at = source_code[5] + longint'(link_hyperframe_ps(5));
    source_restart(5, code_at, int'(source_hyperframe[5]) + 1, 128);
    while ($time < code_at - 500 * NS) begin
      #(100 * NS);
    end
    expect_register(link_register(5, STATUS), 32'hC, 32'h4, "enable acknowledged at the low rate");

    // New stripe table, committed for the boundary at which link 5 will be back
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 5 * US, "the hyperframe-start beat after the restart");
    write_stripe(stripe);
    write_register(COMMAND, 32'd2);
    u_monitor.set_stripe(stripe, 1'b0);
    expect_register(COMMAND, 32'h2, 32'h2, "commit pending");
    expect_refused_access(1'b1, STRIPE_A, "stripe write while a commit is pending");
    expect_refused_access(1'b1, STRIPE_B + 2, "stripe write while a commit is pending");
    expect_refused_access(1'b1, STRIPE_LENGTH, "stripe length write while a commit is pending");
    expect_register(STRIPE_A, 32'hFFFFFFFF, stripe_a(stripe.beats[0]), "stripe after a refused write");
    expect_register(STRIPE_LENGTH, 32'hF, 32'd3, "stripe length after a refused write");
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 70 * US, "the hyperframe-start beat of the switch");
    expect_register(COMMAND, 32'h2, 32'h0, "commit after the switch");

    // Link 5 relocks at the low rate and is readmitted
    wait_admission(5, 2, 1 * US, "readmission of link 5 at the low rate");
    $display("PROGRESS %0t ps %s: link 5 readmitted at the low rate", $time, test_name);
    run_traffic(2 * US);
    check_status(8'hFF, 8'h20);
  endtask

  // Distinct start, length and enable for each container entry
  function automatic logic [31:0] container_pattern(int k);
    container_t entry;
    entry.enable = k[0];
    entry.length = 8'h5A ^ 8'(37 * k);
    entry.start = 13'(397 * k + 5);
    return container_register(entry);
  endfunction

  // Distinct lane fields for each stripe beat and copy
  function automatic logic [31:0] stripe_pattern(int pass, int address);
    return 32'(32'h9E37_79B9 * (2 * address + pass + 1)) ^ 32'h5A5A_C3C3;
  endfunction

  function automatic logic [31:0] stripe_field(int pass, int address);
    return stripe_pattern(pass, address) & (address[0] ? 32'hFFFFFFFF : 32'h00FFFFFF);
  endfunction

  // Register port
  task automatic run_registers();
    logic [31:0] data;
    stripe_t stripe;
    int unassigned [6];
    power_up(8'hFF);

    // Reset values of the top
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(BOND_LINKS, 32'hFFFFFFFF, 32'h0, "BOND_LINKS reset");
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND reset");
    expect_register(ALIGN_RESERVE, 32'hFFFFFFFF, 32'h0, "ALIGN_RESERVE reset");
    expect_register(DELAY_LIMIT, 32'hFFFFFFFF, 32'd1320, "DELAY_LIMIT reset");
    expect_register(ALIGN_STATUS, 32'hFFFFFFFF, 32'h0, "ALIGN_STATUS reset");
    expect_register(READ_DELAY, 32'hFFFFFFFF, 32'h0, "READ_DELAY reset");
    expect_register(STRIPE_LENGTH, 32'hFFFFFFFF, 32'h0, "STRIPE_LENGTH reset");
    expect_register(HYPERFRAME_BEATS, 32'hFFFFFFFF, 32'h0, "HYPERFRAME_BEATS reset");
    for (int i = 0; i < LINKS; i++) begin
      expect_register(LINK_STATUS + i, 32'hFFFFFFFF, 32'h0, "LINK_STATUS reset");
      expect_register(WAIT_LIMIT + i, 32'hFFFFFFFF, 32'd1000, "WAIT_LIMIT reset");
    end
    for (int b = 0; b < STRIPE_BEATS; b++) begin
      expect_register(STRIPE_A + 2 * b, 32'hFFFFFFFF, 32'h0, "STRIPE_A reset");
      expect_register(STRIPE_B + 2 * b, 32'hFFFFFFFF, 32'h0, "STRIPE_B reset");
    end
    $display("PROGRESS %0t ps %s: top reset values read", $time, test_name);

    // Read-write fields
    write_register(BOND_LINKS, 32'hFFFFFFFF);
    expect_register(BOND_LINKS, 32'hFFFFFFFF, 32'hFF, "BOND_LINKS field");
    write_register(BOND_LINKS, 32'h0);
    write_register(ALIGN_RESERVE, 32'hFFFF5A5A);
    expect_register(ALIGN_RESERVE, 32'hFFFFFFFF, 32'h5A5A, "ALIGN_RESERVE field");
    write_register(ALIGN_RESERVE, 32'h0);
    write_register(DELAY_LIMIT, 32'h1234A5C3);
    expect_register(DELAY_LIMIT, 32'hFFFFFFFF, 32'hA5C3, "DELAY_LIMIT field");
    write_register(DELAY_LIMIT, 32'd1320);
    for (int i = 0; i < LINKS; i++) begin
      write_register(WAIT_LIMIT + i, 32'hFFFF0000 | (32'h1111 * (i + 1)));
    end
    for (int i = 0; i < LINKS; i++) begin
      expect_register(WAIT_LIMIT + i, 32'hFFFFFFFF, 32'h1111 * (i + 1), "WAIT_LIMIT field");
      write_register(WAIT_LIMIT + i, 32'd1000);
    end

    // Read-only registers ignore writes
    write_register(ID, 32'h0);
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    write_register(READ_DELAY, 32'hFFFFFFFF);
    expect_register(READ_DELAY, 32'hFFFFFFFF, 32'h0, "READ_DELAY after a write");
    write_register(ALIGN_STATUS, 32'hFFFFFFFF);
    expect_register(ALIGN_STATUS, 32'hFFFFFFFF, 32'h0, "ALIGN_STATUS after a write");
    write_register(LINK_STATUS + 3, 32'hFFFFFFFF);
    expect_register(LINK_STATUS + 3, 32'hFFFFFFFF, 32'h0, "LINK_STATUS after a write");

    // Two stripe copies switch at once with no alignment
    stripe = uniform_stripe(60);
    write_register(STRIPE_A + 6, 32'hFFFFFFFF);
    write_register(STRIPE_B + 6, 32'hFFFFFFFF);
    expect_register(STRIPE_A + 6, 32'hFFFFFFFF, 32'h00FFFFFF, "STRIPE_A fields");
    expect_register(STRIPE_B + 6, 32'hFFFFFFFF, 32'hFFFFFFFF, "STRIPE_B fields");
    write_register(STRIPE_LENGTH, 32'hFFFFFFFF);
    write_register(HYPERFRAME_BEATS, 32'hFFFFFFFF);
    expect_register(STRIPE_LENGTH, 32'hFFFFFFFF, 32'hF, "STRIPE_LENGTH field");
    expect_register(HYPERFRAME_BEATS, 32'hFFFFFFFF, 32'h1FFFF, "HYPERFRAME_BEATS field");
    write_register(COMMAND, 32'd2);
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "commit with no alignment");
    expect_register(STRIPE_A + 6, 32'hFFFFFFFF, 32'h0, "inactive STRIPE_A after a commit");
    expect_register(STRIPE_LENGTH, 32'hFFFFFFFF, 32'h0, "inactive STRIPE_LENGTH after a commit");
    write_stripe(stripe);
    write_register(COMMAND, 32'd2);
    expect_register(STRIPE_A + 6, 32'hFFFFFFFF, 32'h00FFFFFF, "inactive STRIPE_A after a second commit");
    expect_register(STRIPE_B + 6, 32'hFFFFFFFF, 32'hFFFFFFFF, "inactive STRIPE_B after a second commit");
    expect_register(STRIPE_LENGTH, 32'hFFFFFFFF, 32'hF, "inactive STRIPE_LENGTH after a second commit");
    expect_register(HYPERFRAME_BEATS, 32'hFFFFFFFF, 32'h1FFFF, "inactive HYPERFRAME_BEATS after a second commit");

    // Every beat of both copies, each read twice, and the first copy unchanged by writes to the second
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 2 * STRIPE_BEATS; address++) begin
        write_register(STRIPE_A + address, stripe_pattern(pass, address));
      end
      for (int address = 0; address < 2 * STRIPE_BEATS; address++) begin
        for (int n = 0; n < 2; n++) begin
          expect_register(STRIPE_A + address, 32'hFFFFFFFF, stripe_field(pass, address), "stripe beat");
        end
      end
      write_register(COMMAND, 32'd2);
    end
    for (int address = 0; address < 2 * STRIPE_BEATS; address++) begin
      expect_register(STRIPE_A + address, 32'hFFFFFFFF, stripe_field(0, address), "stripe beat after two commits");
    end

    // Unassigned and unmapped addresses
    unassigned = '{12'h009, 12'h00F, 12'h020, 12'h03F, 12'h060, 12'h0FF};
    for (int n = 0; n < 6; n++) begin
      write_register(unassigned[n], 32'hFFFFFFFF);
      expect_register(unassigned[n], 32'hFFFFFFFF, 32'h0, "unassigned top address");
    end
    expect_refused_access(1'b0, 12'h900, "read of an unmapped address");
    expect_refused_access(1'b1, 12'hA5A, "write of an unmapped address");
    expect_refused_access(1'b0, 12'hFFF, "read of an unmapped address");
    $display("PROGRESS %0t ps %s: top registers done", $time, test_name);

    // Reset values of every partition
    for (int i = 0; i < LINKS; i++) begin
      expect_register(link_register(i, CONTROL), 32'hFFFFFFFF, 32'h0, "CONTROL reset");
      expect_register(link_register(i, RATE), 32'hFFFFFFFF, 32'h0, "RATE reset");
      expect_register(link_register(i, LOSS_THRESHOLD), 32'hFFFFFFFF, 32'd2, "LOSS_THRESHOLD reset");
      expect_register(link_register(i, STATUS), 32'hFFFFFFFF, 32'h0, "STATUS reset");
      expect_register(link_register(i, HYPERFRAMES), 32'hFFFFFFFF, 32'h0, "HYPERFRAMES reset");
      expect_register(link_register(i, SYNC_LOSSES), 32'hFFFFFFFF, 32'h0, "SYNC_LOSSES reset");
      for (int k = 0; k < CONTAINERS; k++) begin
        expect_register(link_register(i, CONTAINER + k), 32'hFFFFFFFF, 32'h0, "CONTAINER reset");
      end
    end
    $display("PROGRESS %0t ps %s: partition reset values read", $time, test_name);

    // Every container entry of every partition with every field bit set
    for (int i = 0; i < LINKS; i++) begin
      for (int k = 0; k < CONTAINERS; k++) begin
        write_register(link_register(i, CONTAINER + k), 32'hFFFFFFFF);
      end
    end
    for (int i = 0; i < LINKS; i++) begin
      for (int k = 0; k < CONTAINERS; k++) begin
        expect_register(link_register(i, CONTAINER + k), 32'hFFFFFFFF, 32'h80FF1FFF, "CONTAINER fields");
      end
    end

    // Distinct values in every entry of partition 0, each read four times as cfg_clk drifts against clk_core
    for (int k = 0; k < CONTAINERS; k++) begin
      write_register(link_register(0, CONTAINER + k), 32'h7F00_E000 | container_pattern(k));
    end
    for (int k = 0; k < CONTAINERS; k++) begin
      for (int n = 0; n < 4; n++) begin
        expect_register(link_register(0, CONTAINER + k), 32'hFFFFFFFF, container_pattern(k), "CONTAINER entry");
      end
    end

    // Distinct values in every partition
    for (int i = 0; i < LINKS; i++) begin
      write_register(link_register(i, RATE), 32'hFFFFFFFF);
      write_register(link_register(i, LOSS_THRESHOLD), 32'hFFFFFFF0 | i);
      write_register(link_register(i, CONTAINER), 32'hFFFFFFFF);
      write_register(link_register(i, CONTAINER + 15), 32'h80000000 | (i << 16) | (i * 100));
      write_register(link_register(i, 8'h06), 32'hFFFFFFFF);
      write_register(link_register(i, 8'hFF), 32'hFFFFFFFF);
    end
    for (int i = 0; i < LINKS; i++) begin
      expect_register(link_register(i, RATE), 32'hFFFFFFFF, 32'h1, "RATE field");
      expect_register(link_register(i, LOSS_THRESHOLD), 32'hFFFFFFFF, i, "LOSS_THRESHOLD field");
      expect_register(link_register(i, CONTAINER), 32'hFFFFFFFF, 32'h80FF1FFF, "CONTAINER fields");
      expect_register(link_register(i, CONTAINER + 15), 32'hFFFFFFFF, 32'h80000000 | (i << 16) | (i * 100),
                      "CONTAINER value");
      expect_register(link_register(i, 8'h06), 32'hFFFFFFFF, 32'h0, "unassigned partition address");
      expect_register(link_register(i, 8'hFF), 32'hFFFFFFFF, 32'h0, "unassigned partition address");
    end

    // Partition writes at offset 2 must not reach the top's COMMAND register
    expect_register(COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND after partition writes");

    // Guarded writes while enabled
    enable_links(8'h10);
    expect_register(link_register(4, CONTROL), 32'h1, 32'h1, "CONTROL.enable");
    expect_register(link_register(4, STATUS), 32'h1C, 32'h04, "STATUS of an enabled link");
    write_register(link_register(4, RATE), 32'h0);
    write_register(link_register(4, LOSS_THRESHOLD), 32'h9);
    write_register(link_register(4, CONTAINER + 15), 32'h0);
    expect_register(link_register(4, RATE), 32'h1, 32'h1, "RATE after a refused write");
    expect_register(link_register(4, LOSS_THRESHOLD), 32'hF, 32'h4, "LOSS_THRESHOLD after a refused write");
    expect_register(link_register(4, CONTAINER + 15), 32'hFFFFFFFF, 32'h80040190, "CONTAINER after a refused write");
    expect_register(link_register(4, STATUS), 32'h10, 32'h10, "STATUS.refused");
    write_register(link_register(4, STATUS), 32'h10);
    expect_register(link_register(4, STATUS), 32'h10, 32'h0, "STATUS.refused after write 1 to clear");
    write_register(link_register(4, CONTROL), 32'h0);
    read_register(link_register(4, STATUS), data);
    for (int tries = 0; tries < 20 && data[2]; tries++) begin
      read_register(link_register(4, STATUS), data);
    end
    write_register(link_register(4, RATE), 32'h0);
    expect_register(link_register(4, RATE), 32'h1, 32'h0, "RATE written after the disable");

    // An enable with rx_clk stopped stays pending
    source_stop(7);
    #(100 * NS);
    write_register(link_register(7, CONTROL), 32'h1);
    #(1 * US);
    expect_register(link_register(7, STATUS), 32'h0C, 32'h08, "pending enable with rx_clk7 stopped");
    write_register(link_register(7, RATE), 32'h0);
    expect_register(link_register(7, RATE), 32'h1, 32'h1, "RATE written while the enable is pending");

    // A withdrawn enable stays pending until the rx half has acknowledged and withdrawn it
    write_register(link_register(7, CONTROL), 32'h0);
    #(1 * US);
    expect_register(link_register(7, STATUS), 32'h0C, 32'h08, "withdrawn enable with rx_clk7 stopped");
    write_register(link_register(7, RATE), 32'h0);
    expect_register(link_register(7, RATE), 32'h1, 32'h1, "RATE refused while the withdrawn enable is pending");
    source_clock(7, RATE_LOW, $time);
    #(1 * US);
    expect_register(link_register(7, STATUS), 32'h0C, 32'h00, "withdrawn enable after the clock returns");
    write_register(link_register(7, RATE), 32'h0);
    expect_register(link_register(7, RATE), 32'h1, 32'h0, "RATE written after the clock returns");

    // A realignment with no bonded link stays pending and holds a commit
    write_register(COMMAND, 32'd1);
    expect_register(COMMAND, 32'h3, 32'h1, "realignment pending");
    write_register(STRIPE_A, 32'h0000_0A5A);
    write_register(COMMAND, 32'd2);
    expect_register(COMMAND, 32'h3, 32'h3, "commit held by the pending realignment");
    expect_refused_access(1'b1, STRIPE_A, "stripe write while a commit is pending");
    expect_refused_access(1'b1, HYPERFRAME_BEATS, "stripe count write while a commit is pending");
    expect_register(STRIPE_A, 32'hFFFFFFFF, 32'h0000_0A5A, "stripe after a refused write");
    write_register(COMMAND, 32'd3);
    expect_register(COMMAND, 32'h3, 32'h3, "realign and commit in one write");
  endtask

  // Sixteen containers of 178 samples in all, with the 64 spare IQ bits placed differently on each link. The gap
  // before one entry puts every later start off the 32-bit grid, and a gap of 37 bits leaves a whole IQ word without
  // a sample. Entry 15 (68 samples) ends close to the end of the IQ block.
  function automatic container_table_t scattered_table(int link);
    container_table_t table_out;
    int lengths [CONTAINERS];
    int gap_entry;
    int gap_bits;
    int start;
    lengths = '{9, 7, 5, 11, 3, 13, 1, 5, 6, 9, 4, 8, 10, 1, 18, 68};
    case (link)
      0: begin
        gap_entry = 8;
        gap_bits = 37;
      end
      1: begin
        gap_entry = 0;
        gap_bits = 5;
      end
      2: begin
        gap_entry = 2;
        gap_bits = 37;
        lengths[9] = 12;
        lengths[11] = 5;
      end
      default: begin
        gap_entry = 4;
        gap_bits = 6;
      end
    endcase
    table_out = '0;
    start = 0;
    for (int k = 0; k < CONTAINERS; k++) begin
      if (k == gap_entry) begin
        start += gap_bits;
      end
      table_out[k] = container(start, lengths[k]);
      start += 32 * lengths[k];
    end
    return table_out;
  endfunction

  // Scattered tables, gapped one-sample containers, odd-length container groups and a container longer than the
  // IQ block, with short clk_core stops in mid-traffic
  task automatic run_containers();
    container_table_t odd;
    container_table_t gapped;
    container_table_t oversized;
    stripe_t stripe;
    stripe_t wide;
    int hyperframes;
    int limit;
    int reserve;
    int largest_reserve;
    odd = '0;
    odd[0] = container(0, 89);
    odd[1] = container(2880, 89);
    gapped = '0;
    for (int k = 0; k < 5; k++) begin
      gapped[k] = container(40 * k, 1);
    end
    gapped[5] = container(192, 173);

    // Link 5 has one container of 255 samples from bit 0, which breaks the rule that a container ends inside the
    // IQ block. It covers the whole block, so the link must deliver the block's 180 samples and take none from the
    // control words that follow.
    oversized = '0;
    oversized[0] = container(0, 255);
    stripe = uniform_stripe(178);
    power_up(8'h00);

    // Link 6 runs one word behind link 7, with the same table, as the latest link. After a clk_core stop its words
    // then complete in the cycles between those of link 7, and its words set the pace of the reads.
    set_small_skews();
    link_skew[7] = 12 * NS;
    link_skew[6] = 12 * NS + longint'(word_period_ps(RATE_HIGH));
    largest_reserve = 0;
    for (int i = 0; i < LINKS; i++) begin
      configure_link(i, RATE_HIGH, (i < 4) ? scattered_table(i) : (i == 4) ? gapped : (i == 5) ? oversized : odd,
                     i == 5);
      limit = wait_limit(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period));
      write_register(WAIT_LIMIT + i, limit);
      reserve = first_word_reserve(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period));
      if (reserve > largest_reserve) begin
        largest_reserve = reserve;
      end
      $display("PROGRESS %0t ps %s: link %0d wait limit %0d cycles, reserve %0d cycles", $time, test_name, i, limit,
               reserve);
    end
    u_monitor.progress_beats = 8 * 178;
    bring_up(8'hFF, stripe, largest_reserve);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);
    run_traffic(5 * US);

    // Stop clk_core for 20 to 29 cycles, at most 11 words of each elastic buffer. Each buffer then passes a word a
    // cycle, and the two-word write buffer of every slice must keep each word while reads take the SRAM port.
    for (int n = 0; n < 4; n++) begin
      hold_core_clock(20 + 3 * n);
      run_traffic(1 * US);
    end
    check_no_losses(8'hFF);
    check_status(8'hFF, 8'h00);

    // Bond links 4 to 7 alone, two lanes each, so that the beats read each of them every second cycle while they
    // catch up after a stop. A word of link 7 then waits for the port behind a read while the next one arrives,
    // and the next read holds that one back again. Links 0 to 3 leave the bond at once, and the new table takes
    // over at the next hyperframe-start beat.
    wide = '0;
    wide.last = 4'd1;
    wide.hyperframe_beats = 17'(2 * hyperframe_sram_words(178));
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < LANES; s++) begin
        wide.beats[b].lanes[s] = lane_field(4 + s / 2, 2 * b + s % 2);
      end
    end
    wide.beats[1].advance = 8'hF0;
    u_monitor.allow_loss = 8'h0F;
    write_register(BOND_LINKS, 32'hF0);
    for (int i = 0; i < 4; i++) begin
      source_stop(i);
    end
    write_stripe(wide);
    write_register(COMMAND, 32'd2);
    u_monitor.set_stripe(wide, 1'b0);
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 70 * US, "the switch to two lanes a link");
    expect_register(COMMAND, 32'h2, 32'h0, "commit after the switch to two lanes a link");
    for (int n = 0; n < 8; n++) begin
      hold_core_clock(20 + 3 * n);
      run_traffic(500 * NS);
    end
    check_no_losses(8'hF0);
    check_status(8'hF0, 8'h0F);
  endtask

  // Stripes that skip words: link 0 bonded alone, a beat that reads it and a beat with no lane, each advancing it,
  // so every second word is dropped. Four beats follow, in which link 0 is first advanced without a read and link 1,
  // which joins the bond at the switch, is advanced twice between its reads. Link 1 is then dropped by its wait limit.
  task automatic run_skips();
    stripe_t halves;
    stripe_t quarters;
    logic [31:0] data;
    int hyperframes;
    power_up(8'h00);
    // Give link 1 link 0's skew, since a link added later must land within four cycles of the alignment's latest
    link_skew[0] = longint'($urandom_range(0, 2000));
    link_skew[1] = link_skew[0];
    for (int i = 0; i < 2; i++) begin
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end

    // Read one word in two
    halves = '0;
    halves.last = 4'd1;
    halves.hyperframe_beats = 17'(hyperframe_sram_words(MAX_SAMPLES));
    for (int s = 0; s < 4; s++) begin
      halves.beats[0].lanes[s] = lane_field(0, s);
    end
    halves.beats[0].advance = 8'h01;
    halves.beats[1].advance = 8'h01;

    // Advance each link in three beats of four, link 0 first without a read
    quarters = '0;
    quarters.last = 4'd3;
    quarters.hyperframe_beats = 17'(4 * hyperframe_sram_words(MAX_SAMPLES) / 3);
    for (int s = 0; s < 4; s++) begin
      quarters.beats[0].lanes[4 + s] = lane_field(1, s);
      quarters.beats[2].lanes[4 + s] = lane_field(1, s);
      quarters.beats[3].lanes[s] = lane_field(0, s);
    end
    quarters.beats[1].lanes[0] = lane_field(0, 0);
    quarters.beats[1].lanes[1] = lane_field(0, 1);
    quarters.beats[2].lanes[2] = lane_field(0, 2);
    quarters.beats[2].lanes[3] = lane_field(0, 3);
    quarters.beats[3].lanes[6] = lane_field(1, 3);
    quarters.beats[3].lanes[7] = lane_field(1, 2);
    quarters.beats[0].advance = 8'h03;
    quarters.beats[1].advance = 8'h02;
    quarters.beats[2].advance = 8'h01;
    quarters.beats[3].advance = 8'h03;

    // Bond link 0 alone, with link 1 locked beside it
    u_monitor.progress_beats = 2 * MAX_SAMPLES * 16;
    for (int i = 0; i < 2; i++) begin
      write_register(link_register(i, CONTROL), 32'd1);
    end
    start_streams(8'h03, 1500 * NS);
    check_enables(8'h03);
    write_stripe(halves);
    commit_at_once(halves);
    align_reserve = 16;
    write_register(ALIGN_RESERVE, align_reserve);
    write_register(BOND_LINKS, 32'h01);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    if (u_monitor.first_start_mask != 8'h0F) begin
      fail($sformatf("first hyperframe-start beat has mask %b, expected 00001111", u_monitor.first_start_mask));
    end
    expect_register(READ_DELAY, 32'hFFFF, ALIGN_MARGIN + align_reserve, "read delay of link 0 alone");
    $display("PROGRESS %0t ps %s: link 0 aligned alone, one word in two read", $time, test_name);
    run_traffic(5 * US);
    check_no_losses(8'h01);
    check_status(8'h01, 8'h00);

    // Switch to four beats and add link 1, both at the next hyperframe-start beat
    write_stripe(quarters);
    write_register(COMMAND, 32'd2);
    u_monitor.set_stripe(quarters, 1'b0);
    write_register(BOND_LINKS, 32'h03);
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 70 * US, "the switch to four beats");
    expect_register(COMMAND, 32'h2, 32'h0, "commit after the switch to four beats");
    if (u_monitor.last_start_mask != 8'hF0 || u_monitor.admissions[1] != 1) begin
      fail($sformatf("link 1 not admitted at the switch, start mask %b", u_monitor.last_start_mask));
    end
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: four beats, link 1 admitted with delay %0d cycles", $time, test_name, data[15:0]);
    run_traffic(5 * US);
    check_no_losses(8'h03);
    check_status(8'h03, 8'h00);

    // Drop link 1 by its wait limit, link 0 skipping on
    u_monitor.allow_loss[1] = 1'b1;
    write_register(WAIT_LIMIT + 1, 32'd0);
    wait_loss(1, 1, 5 * US, "link 1 to be dropped");
    expect_register(LINK_STATUS + 1, 32'h0021_0000, 32'h0020_0000, "loss of link 1 by its wait limit");
    run_traffic(3 * US);
    check_status(8'h01, 8'h02);
  endtask

  // Latency from a credit to its beat, with narrow containers
  task automatic run_latency();
    container_table_t narrow;
    stripe_t stripe;
    int limit;
    int count;
    int reserve;
    int largest_reserve;
    largest_reserve = 0;
    stripe = uniform_stripe(2);
    power_up(8'hFF);
    set_small_skews();
    for (int i = 0; i < LINKS; i++) begin
      narrow = '0;
      narrow[0] = container(64 * i + 7, 1);
      narrow[1] = container(1000 + 96 * i, 1);
      configure_link(i, RATE_LOW, narrow);
      limit = wait_limit(RATE_LOW, sample_map(RATE_LOW, narrow), real'(core_period));
      write_register(WAIT_LIMIT + i, limit);
      reserve = first_word_reserve(RATE_LOW, sample_map(RATE_LOW, narrow), real'(core_period));
      if (reserve > largest_reserve) begin
        largest_reserve = reserve;
      end
    end
    $display("PROGRESS %0t ps %s: wait limit %0d cycles from completed words, reserve %0d cycles", $time, test_name,
             limit, largest_reserve);
    u_monitor.progress_beats = 64;
    bring_up(8'hFF, stripe, largest_reserve);
    hold_until_lock(8'hFF, 1);
    wait_first_alignment(8'hFF);

    // Let the bonder spend its credits, then let words gather
    u_fabric.manual = 1'b1;
    for (int waited = 0; waited < 400 && u_fabric.outstanding != 0; waited++) begin
      #(50 * NS);
    end
    if (u_fabric.outstanding != 0) begin
      fail("the bonder kept its credits");
    end
    #(1200 * NS);

    // Give single credits
    for (int n = 0; n < 6; n++) begin
      count = u_fabric.latency_count;
      u_fabric.give_credit();
      for (int waited = 0; waited < 100 && u_fabric.latency_count == count; waited++) begin
        @(posedge clk_core);
      end
      if (u_fabric.latency_count == count) begin
        fail("no beat after a single credit");
      end
      repeat (16) @(posedge clk_core);
    end
    $display("FIGURE latency_cycles %0d", u_fabric.latency_max);
    if (u_fabric.latency_min != 6 || u_fabric.latency_max != 6) begin
      fail($sformatf("credit to beat took %0d to %0d cycles, expected 6", u_fabric.latency_min, u_fabric.latency_max));
    end
    u_fabric.resume_credits();
    run_traffic(2 * US);
    check_status(8'hFF, 8'h00);
  endtask

  // Uniform stripe that reads only the given links, lane s from link s
  function automatic stripe_t bonded_stripe(int frame_samples, logic [7:0] links);
    stripe_t stripe;
    stripe = uniform_stripe(frame_samples);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < LANES; s++) begin
        if (!links[s]) begin
          stripe.beats[b].lanes[s] = '0;
        end
      end
    end
    stripe.beats[3].advance = links;
    return stripe;
  endfunction

  // Start code of a link that comes at least lead after now, on its own schedule
  function automatic longint next_code(int link, longint lead);
    longint code_at;
    code_at = source_code[link];
    while (code_at < $time + lead) begin
      code_at += longint'(link_hyperframe_ps(link));
    end
    return code_at;
  endfunction

  // Stop the recovered clocks of the links that a run leaves idle, which saves simulation time
  task automatic stop_idle_links(logic [7:0] links);
    for (int i = 0; i < LINKS; i++) begin
      if (!links[i]) begin
        source_stop(i);
      end
    end
  endtask

  // Both links lost together, the later one back first, so that a new alignment by itself collects it alone
  task automatic run_auto_align();
    stripe_t stripe;
    logic [31:0] data;
    logic [31:0] status;
    int read_delay;
    longint code_at;
    watchdog = 500 * US;
    stripe = bonded_stripe(MAX_SAMPLES, 8'h03);
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 200 * NS;
    for (int i = 0; i < 2; i++) begin
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    bring_up(8'h03, stripe, 0);
    hold_until_lock(8'h03, 1);
    wait_first_alignment(8'h03);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], read_delay);
    if (link_delay[1] < 198 || link_delay[1] > 202) begin
      fail($sformatf("link 1 has delay %0d, expected 200", link_delay[1]));
    end

    // The first collection times out, since link 0's first hyperframe word comes before link 1 locks
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(1 * US);

    // Reset both rx domains together and release link 1 100 ns later
    code_at = next_code(1, 0);
    u_monitor.allow_loss = 8'h03;
    u_monitor.resync = 1'b1;
    rx_rst_n[0] = 1'b0;
    rx_rst_n[1] = 1'b0;
    $display("PROGRESS %0t ps %s: rx_rst_n0 and rx_rst_n1 asserted", $time, test_name);
    #(100 * NS);
    rx_rst_n[1] = 1'b1;
    #(500 * NS);
    hold_clocks_until(code_at + longint'(link_hyperframe_ps(1)) - 3 * US);

    // Link 1 relocks and a new alignment by itself takes it alone
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !data[9]; waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    if (!data[9]) begin
      fail($sformatf("link 1 never became active after its rx reset, ALIGN_STATUS %h", data));
      finish_run();
    end
    rx_rst_n[0] = 1'b1;
    $display("PROGRESS %0t ps %s: link 1 active alone, ALIGN_STATUS %h, rx_rst_n0 released", $time, test_name, data);
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay kept by the new alignment");
    expect_register(LINK_STATUS + 1, 32'h0003_FFFF, 32'h0001_0000 | link_delay[1], "link 1 after the new alignment");

    // Link 0 relocks on its old line timing and must come back with its old delay
    read_register(LINK_STATUS + 0, status);
    for (int waited = 0; waited < 150 && u_monitor.admissions[0] < 2 && !status[17]; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 0, status);
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 0 reads %h", $time, test_name, status);
    if (u_monitor.admissions[0] < 2) begin
      fail($sformatf("link 0 was not readmitted, LINK_STATUS %h", status));
    end
    #(2 * US);
    u_monitor.allow_loss = 8'h00;
    read_register(LINK_STATUS + 0, data);
    if (data[17:16] != 2'b01 || data[15:0] > 16'd4) begin
      fail($sformatf("LINK_STATUS of the readmitted link 0 is %h, expected active with its old delay of 0", data));
    end
    expect_register(LINK_STATUS + 1, 32'h0003_FFFF, 32'h0001_0000 | link_delay[1], "link 1 after the readmission");
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    if (u_monitor.losses[1] != 1) begin
      fail($sformatf("link 1 was dropped %0d times, expected once by its rx reset", u_monitor.losses[1]));
    end
    run_traffic(2 * US);
    check_status(8'h03, 8'h03);
  endtask

  // A slow-filling link that comes back near the late end of its readmission window
  task automatic run_readmit_late();
    container_table_t sparse;
    stripe_t stripe;
    logic [31:0] data;
    int reserve;
    int read_delay;
    int shift;
    int number;
    longint code_at;
    longint judged;

    // Link 0 has one sample at IQ bit 0 and eleven near the end of the block, so its first word fills slowly
    sparse = '0;
    sparse[0] = container(0, 1);
    for (int k = 0; k < 11; k++) begin
      sparse[k + 1] = container(5000 + 64 * k, 1);
    end

    // Sixteen beats in which link 1 advances fifteen times and link 0 once. Link 0 is read in the first beat, so
    // that both links show in the hyperframe-start beat, and the last beat is empty.
    stripe = '0;
    stripe.last = 4'd15;
    stripe.hyperframe_beats = 17'(16 * hyperframe_sram_words(12));
    for (int b = 0; b < 15; b++) begin
      for (int s = 0; s < 4; s++) begin
        stripe.beats[b].lanes[s] = lane_field(1, s);
      end
      stripe.beats[b].advance = 8'h02;
    end
    for (int s = 0; s < 4; s++) begin
      stripe.beats[0].lanes[s + 4] = lane_field(0, s);
    end
    stripe.beats[0].advance = 8'h03;

    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[1] = longint'($urandom_range(0, 999));
    link_skew[0] = link_skew[1] + 1040 * NS;
    write_register(link_register(0, LOSS_THRESHOLD), 32'd0);
    configure_link(1, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    configure_link(0, RATE_HIGH, sparse);
    for (int i = 0; i < 2; i++) begin
      write_register(WAIT_LIMIT + i, wait_limit(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period)));
    end
    reserve = 209;
    u_monitor.progress_beats = 16 * 768;
    bring_up(8'h03, stripe, reserve);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    for (int i = 0; i < 2; i++) begin
      read_register(LINK_STATUS + i, data);
      link_delay[i] = int'(data[15:0]);
    end
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], read_delay);
    if (link_delay[1] != 0 || read_delay != link_delay[0] + ALIGN_MARGIN + reserve) begin
      fail($sformatf("alignment with delays %0d and %0d and read delay %0d", link_delay[0], link_delay[1],
                     read_delay));
    end
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(3 * US);

    // A stray start code ends link 0's sync
    u_monitor.allow_loss[0] = 1'b1;
    source_spurious_code(0);
    wait_loss(0, 1, 2 * US, "link 0 to lose sync");
    expect_register(LINK_STATUS + 0, 32'h0011_0000, 32'h0010_0000, "loss of link 0 by its state");

    // Its line comes back later by D - d - 34 cycles, so that T - t is 34 at its next hyperframe word
    shift = read_delay - link_delay[0] - 34;
    code_at = next_code(0, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[0]) + int'((code_at - source_code[0]) / longint'(link_hyperframe_ps(0)));
    source_restart(0, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: link 0's line moved %0d cycles later, start code at %0d ps", $time, test_name,
             shift, code_at);

    // Wait for its start word to be judged, at the hyperframe at which it locks or the next one
    judged = code_at + 2 * longint'(link_hyperframe_ps(0)) + 5 * US;
    read_register(LINK_STATUS + 0, data);
    while ($time < judged && !data[17] && !data[23] && u_monitor.admissions[0] < 2) begin
      #(1 * US);
      read_register(LINK_STATUS + 0, data);
    end
    #(2 * US);
    read_register(LINK_STATUS + 0, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 0 reads %h", $time, test_name, data);
    if (data[17:16] != 2'b10 || data[23]) begin
      fail($sformatf("LINK_STATUS of link 0 is %h, expected a realignment flag and no blocking loss", data));
    end
    if (u_monitor.admissions[0] != 1) begin
      fail($sformatf("link 0 was readmitted %0d times with a start word that is not complete by its beat",
                     u_monitor.admissions[0] - 1));
    end
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay");
    check_no_losses(8'h02);
    run_traffic(2 * US);
    check_status(8'h02, 8'h01);
  endtask

  // Two low-rate links whose hyperframe words lie 4,455 to 4,466 cycles apart on the line
  task automatic run_collect_span();
    stripe_t stripe;
    logic [31:0] data;
    stripe = bonded_stripe(60, 8'h0C);
    power_up(8'hFF);
    stop_idle_links(8'h0C);
    link_skew[2] = longint'($urandom_range(0, 999));
    link_skew[3] = link_skew[2] + 4455 * NS + longint'($urandom_range(0, 11000));
    for (int i = 2; i < 4; i++) begin
      configure_link(i, RATE_LOW, full_table(RATE_LOW, 2));
    end
    $display("PROGRESS %0t ps %s: link 3 %0d ps behind link 2", $time, test_name, link_skew[3] - link_skew[2]);
    failed_allowed = 1'b1;
    write_register(DELAY_LIMIT, 32'hFFFF);
    bring_up(8'h0C, stripe, 0);
    hold_until_lock(8'h0C, 1);

    // Let two collections see both links' hyperframe words
    while ($time < link_code[3] + 3 * longint'(link_hyperframe_ps(3)) + 5 * US) begin
      #(1 * US);
    end
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: ALIGN_STATUS %h after two collections", $time, test_name, data);
    if (data[0] || u_monitor.hyperframes != 0) begin
      read_register(LINK_STATUS + 3, data);
      fail($sformatf("the links aligned although their hyperframe words lie over 4,444 cycles apart, LINK_STATUS of link 3 %h",
                     data));
    end else if (!data[1]) begin
      fail("ALIGN_STATUS.failed is clear after collections over 4,444 cycles");
    end
    expect_register(READ_DELAY, 32'hFFFF, 32'h0, "read delay with no alignment");
  endtask

  // A stripe that advances link 1 more often than it writes and never reads it
  task automatic run_advance_wait();
    container_table_t sparse;
    stripe_t stripe;
    logic [31:0] data;
    int hyperframes;
    stripe = bonded_stripe(MAX_SAMPLES, 8'h01);
    stripe.beats[3].advance = 8'h03;
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 100 * NS;
    configure_link(0, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));

    // Give link 1 two samples a basic frame, a word in 521 cycles, while the stripe advances it every 6 cycles or so
    sparse = '0;
    sparse[0] = container(0, 1);
    sparse[1] = container(64, 1);
    configure_link(1, RATE_HIGH, sparse, 1'b1);
    write_register(WAIT_LIMIT + 1, 32'hFFFF);
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    bring_up(8'h03, stripe, 0);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: aligned, ALIGN_STATUS reads %h", $time, test_name, data);
    write_register(ALIGN_STATUS, 32'h2);
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h", $time, test_name, data);

    // Expect the beats to wait for link 1's words until link 0 fills and blocking drops link 1
    for (int waited = 0; waited < 20 && data[23:20] == 4'd0; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 1, data);
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h", $time, test_name, data);
    if (data[23:16] != 8'h80) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected a loss by blocking alone", data));
    end
    check_no_losses(8'h01);

    // Expect the wait limit to drop link 1 first once it runs again. Its start word is complete
    // only at its fourth sample, about 521 cycles after its hyperframe word, so a realignment
    // with a reserve of 600 cycles brings it back and every readmission finds the word written.
    write_register(WAIT_LIMIT + 1, 32'd300);
    write_register(ALIGN_RESERVE, 32'd600);
    u_monitor.allow_loss = 8'h03;
    u_monitor.resync = 1'b1;
    hyperframes = u_monitor.hyperframes;
    write_register(COMMAND, 32'd1);
    wait_hyperframes(hyperframes + 1, 70 * US, "the realignment");
    u_monitor.allow_loss = 8'h00;
    write_register(LINK_STATUS + 1, 32'h00F0_0000);
    read_register(LINK_STATUS + 1, data);
    for (int waited = 0; waited < 90 && data[23:20] == 4'd0; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 1, data);
    end
    $display("PROGRESS %0t ps %s: wait limit 300, LINK_STATUS of link 1 reads %h", $time, test_name, data);
    if (data[23:16] != 8'h20) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected a loss by its wait limit alone", data));
    end
    run_traffic(2 * US);
    check_no_losses(8'h01);
    check_status(8'h01, 8'h02);
  endtask

  // Two high-rate links 200 cycles apart, aligned with no reserve
  task automatic align_pair(stripe_t stripe, int skew_ns, logic [7:0] bond);
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + longint'(skew_ns) * NS;
    for (int i = 0; i < 2; i++) begin
      write_register(link_register(i, LOSS_THRESHOLD), 32'd0);
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    enable_links(8'h03);
    start_streams(8'h03, 1500 * NS);
    write_stripe(stripe);
    commit_at_once(stripe);
    write_register(BOND_LINKS, {24'd0, bond});
    hold_until_lock(8'h03, 1);
    wait_first_alignment(bond);
    $display("PROGRESS %0t ps %s: delays %0d and %0d", $time, test_name, link_delay[0], link_delay[1]);
  endtask

  // Poll a link's status until it is readmitted or flagged
  task automatic wait_rejoin(int link, int admissions, int limit_us, output logic [31:0] status);
    read_register(LINK_STATUS + link, status);
    for (int waited = 0; waited < limit_us && !status[17] && u_monitor.admissions[link] < admissions; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + link, status);
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link %0d reads %h", $time, test_name, link, status);
  endtask

  // A link that fills its start word at once comes back later inside the reserve of its alignment
  task automatic run_readmit_near();
    stripe_t stripe;
    logic [31:0] data;
    int reserve;
    int read_delay;
    int shift;
    int number;
    int expected;
    longint code_at;
    watchdog = 500 * US;
    stripe = bonded_stripe(MAX_SAMPLES, 8'h03);
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 200 * NS;
    for (int i = 0; i < 2; i++) begin
      write_register(link_register(i, LOSS_THRESHOLD), 32'd0);
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end
    reserve = 40;
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    bring_up(8'h03, stripe, reserve);
    hold_until_lock(8'h03, 1);
    wait_first_alignment(8'h03);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], read_delay);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(2 * US);

    // A stray start code ends link 1's sync, and its line comes back so that T - t is 34 at its next
    // hyperframe word: below 32 + R, above the floor of 32, and its start word is complete within a few cycles
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    shift = read_delay - link_delay[1] - 34;
    code_at = next_code(1, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) + int'((code_at - source_code[1]) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: link 1's line moved %0d cycles later, start code at %0d ps", $time, test_name,
             shift, code_at);
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    if (u_monitor.admissions[1] < 2 || data[17]) begin
      fail($sformatf("link 1, %0d cycles later and with its start word written, was not readmitted, LINK_STATUS %h",
                     shift, data));
      finish_run();
    end
    #(2 * US);
    u_monitor.allow_loss[1] = 1'b0;
    read_register(LINK_STATUS + 1, data);
    expected = read_delay - 34;
    if (data[17:16] != 2'b01 || int'(data[15:0]) < expected - 3 || int'(data[15:0]) > expected + 3) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected active with a delay of about %0d", data, expected));
    end
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    run_traffic(2 * US);
    check_no_losses(8'h01);
    check_status(8'h03, 8'h02);
  endtask

  // A link leaves the bond while the new alignment by itself collects it
  task automatic run_bond_midway();
    logic [31:0] data;
    logic [31:0] status;
    int read_delay;
    watchdog = 500 * US;
    power_up(8'h00);
    stop_idle_links(8'h07);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 100 * NS;
    link_skew[2] = link_skew[0] + 200 * NS;
    for (int i = 0; i < 3; i++) begin
      configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    end
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    bring_up(8'h07, bonded_stripe(MAX_SAMPLES, 8'h07), 0);
    hold_until_lock(8'h07, 1);
    wait_first_alignment(8'h07);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d, %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], link_delay[2], read_delay);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(1 * US);

    // Hold link 0 in rx reset, and drop links 1 and 2 by a credit stall, after which they are still locked
    u_monitor.allow_loss = 8'h07;
    rx_rst_n[0] = 1'b0;
    u_fabric.draining = 1'b0;
    $display("PROGRESS %0t ps %s: rx_rst_n0 asserted, credits stop", $time, test_name);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 40 && data[15:8] != 0; waited++) begin
      #(250 * NS);
      read_register(ALIGN_STATUS, data);
    end
    if (data[15:8] != 0) begin
      fail($sformatf("links %b are still active after the stall", data[15:8]));
      finish_run();
    end

    // The new alignment by itself now waits for the next start words of links 1 and 2. Take link 1 out of the bond
    // meanwhile, so that its word, which comes first, is collected from outside the bond.
    u_monitor.resync = 1'b1;
    u_fabric.draining = 1'b1;
    write_register(BOND_LINKS, 32'h05);
    $display("PROGRESS %0t ps %s: credits return, BOND_LINKS 05 while links 1 and 2 are collected", $time, test_name);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !data[10]; waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    if (!data[10]) begin
      fail($sformatf("link 2 never became active after the stall, ALIGN_STATUS %h", data));
      finish_run();
    end
    rx_rst_n[0] = 1'b1;
    $display("PROGRESS %0t ps %s: link 2 active, ALIGN_STATUS %h, rx_rst_n0 released", $time, test_name, data);
    read_register(LINK_STATUS + 2, data);
    if (data[17:16] != 2'b01 || int'(data[15:0]) < link_delay[2] - 2 || int'(data[15:0]) > link_delay[2] + 2) begin
      fail($sformatf("LINK_STATUS of link 2 is %h, expected active with a delay of %0d from the old base", data,
                     link_delay[2]));
    end

    // Link 0 relocks on its old line timing and must come back with its old delay
    read_register(LINK_STATUS + 0, status);
    for (int waited = 0; waited < 150 && u_monitor.admissions[0] < 2 && !status[17]; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 0, status);
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 0 reads %h", $time, test_name, status);
    #(2 * US);
    u_monitor.allow_loss = 8'h00;
    read_register(LINK_STATUS + 0, data);
    if (data[17:16] != 2'b01 || data[15:0] > 16'd4) begin
      fail($sformatf("LINK_STATUS of link 0 is %h, expected active with its old delay of 0", data));
    end
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    run_traffic(2 * US);
  endtask

  // A link whose start word fills at once but whose next words come late is readmitted near the floor
  task automatic run_readmit_uneven();
    container_table_t uneven;
    stripe_t stripe;
    logic [31:0] data;
    int reserve;
    int read_delay;
    int shift;
    int number;
    int admissions;
    longint code_at;

    // Link 1 has four samples at IQ bit 0, then eight from bit 5504, so its second word completes about 200 cycles
    // after its first
    uneven = '0;
    uneven[0] = container(0, 4);
    uneven[1] = container(5504, 8);

    // Sixteen beats in which link 0 advances fifteen times and link 1 once
    stripe = '0;
    stripe.last = 4'd15;
    stripe.hyperframe_beats = 17'(16 * hyperframe_sram_words(12));
    for (int b = 0; b < 15; b++) begin
      for (int s = 0; s < 4; s++) begin
        stripe.beats[b].lanes[s] = lane_field(0, s);
      end
      stripe.beats[b].advance = 8'h01;
    end
    for (int s = 0; s < 4; s++) begin
      stripe.beats[0].lanes[s + 4] = lane_field(1, s);
    end
    stripe.beats[0].advance = 8'h03;

    watchdog = 700 * US;
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 1040 * NS;
    write_register(link_register(1, LOSS_THRESHOLD), 32'd0);
    configure_link(0, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    configure_link(1, RATE_HIGH, uneven);
    for (int i = 0; i < 2; i++) begin
      write_register(WAIT_LIMIT + i, wait_limit(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period)));
    end
    reserve = 209;
    u_monitor.progress_beats = 16 * 768;
    bring_up(8'h03, stripe, reserve);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    for (int i = 0; i < 2; i++) begin
      read_register(LINK_STATUS + i, data);
      link_delay[i] = int'(data[15:0]);
    end
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], read_delay);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(3 * US);

    // A stray start code ends link 1's sync, and its line comes back so that T - t is 34
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    shift = read_delay - link_delay[1] - 34;
    code_at = next_code(1, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) + int'((code_at - source_code[1]) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: link 1's line moved %0d cycles later, start code at %0d ps", $time, test_name,
             shift, code_at);

    // Expect one readmission, ended at its first hold-up with the realignment flag
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    for (int waited = 0; waited < 10 && !data[17]; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 1, data);
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h after %0d admissions", $time, test_name, data,
             u_monitor.admissions[1]);
    admissions = u_monitor.admissions[1];
    for (int h = 0; h < 3; h++) begin
      #(longint'(link_hyperframe_ps(1)));
      read_register(LINK_STATUS + 1, data);
      if (!data[17] || data[16]) begin
        fail($sformatf("LINK_STATUS of link 1 is %h one to three hyperframes later, expected the flag and inactive",
                       data));
      end
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h, %0d admissions", $time, test_name, data,
             u_monitor.admissions[1]);
    if (admissions > 2 || u_monitor.admissions[1] != admissions) begin
      fail($sformatf("link 1 was readmitted %0d times, expected once and then left out", u_monitor.admissions[1] - 1));
    end
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay");
    check_no_losses(8'h01);
    run_traffic(2 * US);
    check_status(8'h01, 8'h02);
  endtask

  // A new alignment by itself leaves out a locked link that needs a realignment
  task automatic run_flag_collect();
    logic [31:0] data;
    int read_delay;
    int shift;
    int number;
    longint code_at;
    watchdog = 800 * US;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h03), 200, 8'h03);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(2 * US);

    // Link 1 comes back 12 cycles later than its place, below the floor, and is flagged
    u_monitor.allow_loss = 8'h03;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    shift = 12;
    code_at = next_code(1, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) + int'((code_at - source_code[1]) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    if (!data[17]) begin
      fail($sformatf("link 1, %0d cycles late, was not flagged, LINK_STATUS %h", shift, data));
      finish_run();
    end

    // Link 0 is reset, and the new alignment by itself must wait for it rather than take link 1
    u_monitor.resync = 1'b1;
    rx_rst_n[0] = 1'b0;
    $display("PROGRESS %0t ps %s: link 1 flagged, rx_rst_n0 asserted", $time, test_name);
    #(int'(link_hyperframe_ps(1) / NS) * NS + 5 * US);
    expect_register(ALIGN_STATUS, 32'h0000_FF01, 32'h0, "no link taken while link 0 is down and link 1 flagged");

    // Taken out and added again, link 1 has neither flag nor delay, and must still not set a new base
    write_register(BOND_LINKS, 32'h01);
    write_register(BOND_LINKS, 32'h03);
    #(int'(link_hyperframe_ps(1) / NS) * NS + 5 * US);
    expect_register(ALIGN_STATUS, 32'h0000_FF01, 32'h0, "no link taken while link 0 is down and link 1 keeps no delay");
    rx_rst_n[0] = 1'b1;
    $display("PROGRESS %0t ps %s: rx_rst_n0 released", $time, test_name);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 250 && !data[8]; waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (data[15:8] != 8'h01) begin
      fail($sformatf("ALIGN_STATUS %h, expected link 0 active alone after the new alignment", data));
      finish_run();
    end
    #(2 * US);
    u_monitor.allow_loss = 8'h00;
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay kept by the new alignment");
    expect_register(LINK_STATUS + 0, 32'h0003_FFFF, 32'h0001_0000, "link 0 after the new alignment");
    expect_register(LINK_STATUS + 1, 32'h0003_0000, 32'h0002_0000, "link 1, still flagged");
    run_traffic(2 * US);

    // With link 0 out of the bond only a flagged link is left, so the next alignment is a full one over link 1
    u_monitor.allow_loss = 8'h03;
    u_monitor.resync = 1'b1;
    write_register(BOND_LINKS, 32'h02);
    $display("PROGRESS %0t ps %s: BOND_LINKS 02 with link 1 flagged", $time, test_name);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && data[15:8] != 8'h02; waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (data[23:16] != 8'h00 || data[15:8] != 8'h02 || !data[0]) begin
      fail($sformatf("ALIGN_STATUS %h, expected link 1 aligned alone and no flag", data));
    end
    #(2 * US);
    u_monitor.allow_loss = 8'h00;
    run_traffic(2 * US);
  endtask

  // ALIGN_RESERVE raised after the alignment, then the latest link relocks at its old place
  task automatic run_reserve_kept();
    logic [31:0] data;
    int read_delay;
    watchdog = 400 * US;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h03), 200, 8'h03);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);

    // The first collection times out, since link 0's first hyperframe word comes before link 1 locks
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(2 * US);

    // The new reserve waits for the next realignment, so T - t of 36 still admits link 1
    write_register(ALIGN_RESERVE, 32'd40);
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    wait_rejoin(1, 2, 200, data);
    if (u_monitor.admissions[1] < 2 || data[17]) begin
      fail($sformatf("link 1 at its old place was not readmitted after ALIGN_RESERVE was raised, LINK_STATUS %h", data));
      finish_run();
    end
    #(2 * US);
    u_monitor.allow_loss[1] = 1'b0;
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    expect_register(LINK_STATUS + 1, 32'h0003_0000, 32'h0001_0000, "readmitted link 1");
    run_traffic(2 * US);
    check_status(8'h03, 8'h02);
  endtask

  // A bond moved to another link through BOND_LINKS of 0 aligns afresh, and a bond whose only kept delay is link 2's
  // aligns again by itself while its other link stays down
  task automatic run_bond_rewrite();
    logic [31:0] data;
    longint code_at;
    longint lock_at;
    watchdog = 600 * US;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h03), 1000, 8'h03);
    run_traffic(2 * US);

    // Start link 2 so that it locks 12 us after link 1's next start code at the earliest
    source_clock(2, RATE_HIGH, $time + longint'($urandom_range(0, 8137)));
    configure_link(2, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    enable_links(8'h04);
    code_at = next_code(1, 3 * US) - longint'(link_hyperframe_ps(2)) + 12 * US;
    if (code_at < $time + 1500 * NS) begin
      code_at = $time + 1500 * NS;
    end
    link_code[2] = code_at;
    source_begin(2, code_at, 0);
    lock_at = code_at + longint'(link_hyperframe_ps(2));

    // Link 1's delay of about 1,000 belongs to the old bond and must not set the new base
    u_monitor.allow_loss = 8'h03;
    u_monitor.monitoring = 1'b0;
    write_register(BOND_LINKS, 32'h00);
    write_register(BOND_LINKS, 32'h02);
    $display("PROGRESS %0t ps %s: BOND_LINKS written 0 and then 2", $time, test_name);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !(data[0] && data[9]); waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (!(data[0] && data[9])) begin
      fail($sformatf("link 1 alone never aligned, ALIGN_STATUS %h", data));
    end
    expect_register(LINK_STATUS + 1, 32'h0003_FFFF, 32'h0001_0000, "link 1 aligned alone, delay 0");
    expect_register(READ_DELAY, 32'hFFFF, ALIGN_MARGIN, "read delay of link 1 alone");

    // Move the bond to link 2 before it locks, and take links 0 and 1 down
    write_register(BOND_LINKS, 32'h04);
    write_stripe(bonded_stripe(MAX_SAMPLES, 8'h04));
    commit_at_once(bonded_stripe(MAX_SAMPLES, 8'h04));
    if ($time > lock_at - 2 * US) begin
      fail("link 2 locked before the bond moved to it");
    end
    u_monitor.allow_loss = 8'h07;
    rx_rst_n[0] = 1'b0;
    rx_rst_n[1] = 1'b0;
    source_stop(0);
    source_stop(1);
    $display("PROGRESS %0t ps %s: BOND_LINKS written 4, links 0 and 1 held in rx reset", $time, test_name);
    hold_clocks_until(lock_at - 3 * US);

    // Expect a full alignment of link 2 alone
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !(data[0] && data[10]); waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (!(data[0] && data[10])) begin
      fail($sformatf("link 2 alone never aligned, ALIGN_STATUS %h", data));
      finish_run();
    end
    expect_register(LINK_STATUS + 2, 32'h0003_FFFF, 32'h0001_0000, "link 2 aligned alone, delay 0");

    // Bond link 3 too, which is never enabled, so that link 2 holds the only kept delay
    write_register(BOND_LINKS, 32'h0C);
    #(2 * US);
    expect_register(ALIGN_STATUS, 32'h00FF_FF01, 32'h0000_0401, "link 2 active with link 3 bonded and down");
    expect_register(LINK_STATUS + 2, 32'h00F3_0000, 32'h0001_0000, "link 2 before its rx reset");

    // Pulse link 2's rx reset and expect a new alignment by itself that does not wait for link 3
    rx_rst_n[2] = 1'b0;
    #(100 * NS);
    rx_rst_n[2] = 1'b1;
    $display("PROGRESS %0t ps %s: rx_rst_n2 pulsed", $time, test_name);
    #(500 * NS);
    code_at = next_code(2, 0);
    hold_clocks_until(code_at + longint'(link_hyperframe_ps(2)) - 3 * US);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !(data[0] && data[10]); waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (!(data[0] && data[10])) begin
      fail($sformatf("link 2 never aligned again while link 3 stayed down, ALIGN_STATUS %h", data));
      finish_run();
    end
    expect_register(LINK_STATUS + 2, 32'h0003_FFFF, 32'h0001_0000, "link 2 after the new alignment, delay 0");
    expect_register(LINK_STATUS + 3, 32'h0003_0000, 32'h0, "link 3, down and not flagged");
    expect_register(READ_DELAY, 32'hFFFF, ALIGN_MARGIN, "read delay kept by the new alignment");
  endtask

  // A flagged link that is down keeps its flag through a new alignment by itself
  task automatic run_flag_kept();
    logic [31:0] data;
    longint code_at;
    watchdog = 400 * US;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h01), 200, 8'h01);

    // Link 1 joins the bond 200 cycles after the aligned link and is flagged
    write_register(BOND_LINKS, 32'h03);
    wait_rejoin(1, 1, 80, data);
    if (!data[17] || u_monitor.admissions[1] != 0) begin
      fail($sformatf("link 1 added 200 cycles late was not flagged, LINK_STATUS %h", data));
      finish_run();
    end

    // Drop link 0, which relocks and is aligned alone while link 1 stays locked and flagged
    code_at = next_code(0, 0);
    u_monitor.allow_loss = 8'h03;
    u_monitor.resync = 1'b1;
    rx_rst_n[0] = 1'b0;
    #(100 * NS);
    rx_rst_n[0] = 1'b1;
    $display("PROGRESS %0t ps %s: rx_rst_n0 pulsed", $time, test_name);
    #(500 * NS);
    hold_clocks_until(code_at + longint'(link_hyperframe_ps(0)) - 3 * US);
    read_register(ALIGN_STATUS, data);
    for (int waited = 0; waited < 150 && !data[8]; waited++) begin
      #(1 * US);
      read_register(ALIGN_STATUS, data);
    end
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (!data[8]) begin
      fail($sformatf("link 0 never became active again, ALIGN_STATUS %h", data));
      finish_run();
    end
    expect_register(LINK_STATUS + 1, 32'h0003_0000, 32'h0002_0000, "link 1, not measured by the new alignment");
  endtask

  // Failed collections leave the kept delays as they were
  task automatic run_collect_fail();
    logic [31:0] data;
    longint deadline;
    watchdog = 500 * US;
    failed_allowed = 1'b1;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h01), 200, 8'h01);

    // Link 1, added 200 cycles after link 0's place, is flagged at its next hyperframe word
    write_register(BOND_LINKS, 32'h03);
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    if (!data[17]) begin
      fail($sformatf("link 1, added 200 cycles late, was not flagged, LINK_STATUS %h", data));
    end

    // A full realignment of both links fails on DELAY_LIMIT, at every hyperframe
    write_register(DELAY_LIMIT, 32'd100);
    u_monitor.monitoring = 1'b0;
    write_register(COMMAND, 32'h1);
    $display("PROGRESS %0t ps %s: realignment requested with DELAY_LIMIT 100", $time, test_name);
    deadline = $time + 2 * longint'(link_hyperframe_ps(1)) + 5 * US;
    while ($time < deadline) begin
      #(1 * US);
    end
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (data[0] || !data[1]) begin
      fail($sformatf("ALIGN_STATUS %h, expected failed collections", data));
    end
    expect_register(LINK_STATUS + 0, 32'h0000_FFFF, 32'h0, "kept delay of link 0 after failed collections");
    expect_register(LINK_STATUS + 1, 32'h0000_FFFF, 32'h0, "kept delay of link 1, never measured, after failed collections");
    expect_register(LINK_STATUS + 1, 32'h0002_0000, 32'h0002_0000, "flag of link 1 while the realignment fails");
  endtask

  // A bonded link's rx_clk stops until blocking drops it, and runs again with its line in phase. Its framer, which
  // counted no words meanwhile, gives one late hyperframe word that flags the link, then loses sync and locks again
  // on the line's own starts, and the link must come back at its old place.
  task automatic run_clock_return();
    stripe_t stripe;
    logic [31:0] data;
    int delay;
    int number;
    bit flagged;
    longint stopped_at;
    longint code_at;
    watchdog = 800 * US;
    stripe = bonded_stripe(MAX_SAMPLES, 8'h2D);
    power_up(8'h00);
    stop_idle_links(8'h2D);
    for (int i = 0; i < LINKS; i++) begin
      link_skew[i] = longint'($urandom_range(0, 60000));
    end
    for (int i = 0; i < LINKS; i++) begin
      if (i == 0 || i == 2 || i == 3 || i == 5) begin
        configure_link(i, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
        write_register(WAIT_LIMIT + i, 32'hFFFF);
      end
    end

    // Three misses end link 3's sync, so that its framer still gives its late hyperframe word
    write_register(link_register(3, LOSS_THRESHOLD), 32'd3);
    u_monitor.progress_beats = 16 * MAX_SAMPLES;
    bring_up(8'h2D, stripe, 0);
    hold_until_lock(8'h2D, 1);
    wait_first_alignment(8'h2D);
    delay = link_delay[3];
    $display("PROGRESS %0t ps %s: delays %0d %0d %0d %0d of links 0, 2, 3 and 5", $time, test_name, link_delay[0],
             link_delay[2], link_delay[3], link_delay[5]);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(2 * US);

    // Stop rx_clk3; the beats wait for link 3 until an early link's backlog drops it by blocking
    u_monitor.allow_loss[3] = 1'b1;
    stopped_at = $time;
    source_stop(3);
    $display("PROGRESS %0t ps %s: rx_clk3 stopped", $time, test_name);
    wait_loss(3, 1, 5 * US, "link 3 to be dropped");
    read_register(LINK_STATUS + 3, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 3 reads %h after the drop", $time, test_name, data);
    if (data[17:16] != 2'b00 || !data[23]) begin
      fail($sformatf("link 3 with rx_clk3 stopped shows LINK_STATUS %h, expected dropped by blocking", data));
    end

    // About 7 us after the stop, rx_clk3 runs again with the line on its old schedule
    #(stopped_at + 7 * US - $time);
    code_at = next_code(3, 2 * US);
    number = int'(source_hyperframe[3]) + int'((code_at - source_code[3] + 1000) / longint'(link_hyperframe_ps(3)));
    source_restart(3, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: rx_clk3 runs again, its next start code at %0d ps", $time, test_name, code_at);

    // Link 3 is flagged by its late hyperframe word, then back at its old place within a few hyperframes
    flagged = 1'b0;
    for (int waited = 0; waited < 6 * int'(link_hyperframe_ps(3) / US) && u_monitor.admissions[3] < 2; waited++) begin
      #(1 * US);
      if (waited % 10 == 0) begin
        read_register(LINK_STATUS + 3, data);
        if (data[17] && !flagged) begin
          $display("PROGRESS %0t ps %s: link 3 flagged, LINK_STATUS %h", $time, test_name, data);
        end
        flagged |= data[17];
      end
    end
    if (!flagged) begin
      fail("link 3 was never seen flagged, so its framer gave no late hyperframe word");
    end
    if (u_monitor.admissions[3] < 2) begin
      read_register(LINK_STATUS + 3, data);
      fail($sformatf("link 3, back in phase after its clock stopped, was never readmitted, LINK_STATUS %h", data));
      finish_run();
    end
    #(2 * US);
    u_monitor.allow_loss[3] = 1'b0;
    read_register(LINK_STATUS + 3, data);
    $display("PROGRESS %0t ps %s: link 3 readmitted, LINK_STATUS %h", $time, test_name, data);
    if (data[17:16] != 2'b01 || int'(data[15:0]) < delay - 3 || int'(data[15:0]) > delay + 3) begin
      fail($sformatf("LINK_STATUS of link 3 is %h, expected active at its old delay of %0d", data, delay));
    end
    run_traffic(2 * US);
    check_no_losses(8'h25);
    check_status(8'h2D, 8'h08);
  endtask

  // A flagged link whose rx reset ends with its line back at its old place is readmitted there
  task automatic run_flag_reset();
    stripe_t stripe;
    logic [31:0] data;
    int read_delay;
    int shift;
    int number;
    longint code_at;
    watchdog = 800 * US;
    stripe = bonded_stripe(MAX_SAMPLES, 8'h03);
    align_pair(stripe, 200, 8'h03);
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    run_traffic(2 * US);

    // A stray start code ends link 1's sync, and its line comes back 100 cycles later, outside its bounds
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    shift = 100;
    code_at = next_code(1, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) + int'((code_at - source_code[1]) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: link 1's line moved %0d cycles later", $time, test_name, shift);
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    if (!data[17] || u_monitor.admissions[1] != 1) begin
      fail($sformatf("link 1, %0d cycles late, was not flagged, LINK_STATUS %h", shift, data));
      finish_run();
    end

    // An rx reset of link 1, which comes back at its old place
    rx_rst_n[1] = 1'b0;
    source_stop(1);
    $display("PROGRESS %0t ps %s: rx_rst_n1 asserted", $time, test_name);
    #(300 * NS);
    code_at = next_code(1, 2 * US + longint'(shift) * core_period) - longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) +
             int'((code_at + longint'(shift) * core_period - source_code[1] + 1000) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    @(posedge rx_clk[1]);
    rx_rst_n[1] <= 1'b1;
    $display("PROGRESS %0t ps %s: rx_rst_n1 released, link 1's line back at its old place", $time, test_name);
    wait_admission(1, 2, 4 * longint'(link_hyperframe_ps(1)), "link 1 to be readmitted after its rx reset");
    #(2 * US);
    u_monitor.allow_loss[1] = 1'b0;
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: link 1 readmitted, LINK_STATUS %h", $time, test_name, data);
    if (data[17:16] != 2'b01 || int'(data[15:0]) < link_delay[1] - 3 || int'(data[15:0]) > link_delay[1] + 3) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected active at its old delay of %0d", data, link_delay[1]));
    end
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    run_traffic(2 * US);
    check_no_losses(8'h01);
  endtask

  // A link readmitted near the floor with a late second word, flagged at its first hold-up, then losing sync
  // twice at the same line place. Each loss clears its flag, so it is readmitted and holds up the beats again.
  task automatic run_flag_release_stall();
    container_table_t uneven;
    stripe_t stripe;
    logic [31:0] data;
    int reserve;
    int read_delay;
    int shift;
    int number;
    int admissions;
    int losses;
    bit released;
    longint code_at;

    // Set up as readmit_uneven: link 1 fills its start word at once and its second about 200 cycles later
    uneven = '0;
    uneven[0] = container(0, 4);
    uneven[1] = container(5504, 8);
    stripe = '0;
    stripe.last = 4'd15;
    stripe.hyperframe_beats = 17'(16 * hyperframe_sram_words(12));
    for (int b = 0; b < 15; b++) begin
      for (int s = 0; s < 4; s++) begin
        stripe.beats[b].lanes[s] = lane_field(0, s);
      end
      stripe.beats[b].advance = 8'h01;
    end
    for (int s = 0; s < 4; s++) begin
      stripe.beats[0].lanes[s + 4] = lane_field(1, s);
    end
    stripe.beats[0].advance = 8'h03;

    watchdog = 1200 * US;
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 1040 * NS;
    write_register(link_register(1, LOSS_THRESHOLD), 32'd0);
    configure_link(0, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));
    configure_link(1, RATE_HIGH, uneven);
    for (int i = 0; i < 2; i++) begin
      write_register(WAIT_LIMIT + i, wait_limit(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period)));
    end
    reserve = 209;
    u_monitor.progress_beats = 16 * 768;
    bring_up(8'h03, stripe, reserve);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    for (int i = 0; i < 2; i++) begin
      read_register(LINK_STATUS + i, data);
      link_delay[i] = int'(data[15:0]);
    end
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    $display("PROGRESS %0t ps %s: delays %0d and %0d, read delay %0d", $time, test_name, link_delay[0],
             link_delay[1], read_delay);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(3 * US);

    // Move link 1's line so that T - t is 34, and expect one readmission ended by the flag
    u_monitor.allow_loss[1] = 1'b1;
    source_spurious_code(1);
    wait_loss(1, 1, 2 * US, "link 1 to lose sync");
    shift = read_delay - link_delay[1] - 34;
    code_at = next_code(1, 2 * US - longint'(shift) * core_period) + longint'(shift) * core_period;
    number = int'(source_hyperframe[1]) + int'((code_at - source_code[1]) / longint'(link_hyperframe_ps(1)));
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: link 1's line moved %0d cycles later", $time, test_name, shift);
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    for (int waited = 0; waited < 10 && !data[17]; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 1, data);
    end
    if (!data[17]) begin
      fail($sformatf("link 1 was not flagged after its first hold-up, LINK_STATUS %h", data));
      finish_run();
    end
    admissions = u_monitor.admissions[1];
    losses = u_monitor.losses[1];
    $display("PROGRESS %0t ps %s: flagged, LINK_STATUS %h, %0d admissions, %0d losses", $time, test_name, data,
             admissions, losses);

    // Two sync losses at the same line place
    for (int round = 1; round <= 2; round++) begin
      write_register(LINK_STATUS + 1, 32'h00F0_0000);
      source_spurious_code(1);
      released = 1'b0;
      for (int waited = 0; waited < 20 && !released; waited++) begin
        #(1 * US);
        read_register(LINK_STATUS + 1, data);
        released = !data[17];
      end
      $display("PROGRESS %0t ps %s: sync loss %0d, LINK_STATUS of link 1 reads %h", $time, test_name, round, data);
      read_register(LINK_STATUS + 1, data);
      for (int waited = 0; waited < 3 * int'(link_hyperframe_ps(1) / US) && !data[17]; waited++) begin
        #(1 * US);
        read_register(LINK_STATUS + 1, data);
      end
      $display("PROGRESS %0t ps %s: after sync loss %0d, LINK_STATUS %h, %0d admissions, %0d losses", $time, test_name,
               round, data, u_monitor.admissions[1], u_monitor.losses[1]);
    end

    // A flagged link must not hold up the others' beats a second time
    if (u_monitor.admissions[1] != admissions || u_monitor.losses[1] != losses) begin
      fail($sformatf("link 1 was readmitted %0d more times and dropped %0d more times after its flag",
                     u_monitor.admissions[1] - admissions, u_monitor.losses[1] - losses));
    end
    check_no_losses(8'h01);
  endtask

  // A realignment that fails on DELAY_LIMIT while the flagged link that causes it is reset
  task automatic run_flag_release_fail();
    logic [31:0] data;
    longint deadline;
    watchdog = 700 * US;
    failed_allowed = 1'b1;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h01), 200, 8'h01);

    // Link 1, added 200 cycles after link 0's place, is flagged
    write_register(BOND_LINKS, 32'h03);
    wait_rejoin(1, 2, 2 * int'(link_hyperframe_ps(1) / US) + 10, data);
    if (!data[17]) begin
      fail($sformatf("link 1, added 200 cycles late, was not flagged, LINK_STATUS %h", data));
      finish_run();
    end

    // Request a realignment that fails on DELAY_LIMIT, then pulse link 1's rx reset
    write_register(DELAY_LIMIT, 32'd100);
    u_monitor.monitoring = 1'b0;
    write_register(COMMAND, 32'h1);
    #(20 * US);
    expect_register(LINK_STATUS + 1, 32'h0002_0000, 32'h0002_0000, "flag of link 1 before its rx reset");
    rx_rst_n[1] = 1'b0;
    #(100 * NS);
    rx_rst_n[1] = 1'b1;
    $display("PROGRESS %0t ps %s: rx_rst_n1 pulsed during the failing realignment", $time, test_name);
    deadline = $time + 3 * longint'(link_hyperframe_ps(1)) + 5 * US;
    while ($time < deadline) begin
      #(1 * US);
    end
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: ALIGN_STATUS reads %h", $time, test_name, data);
    if (data[0] || !data[1]) begin
      fail($sformatf("ALIGN_STATUS %h, expected the realignment to go on failing", data));
    end
    read_register(link_register(1, STATUS), data);
    $display("PROGRESS %0t ps %s: STATUS of link 1 reads %h", $time, test_name, data);
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h", $time, test_name, data);
    if (!data[17]) begin
      fail($sformatf("LINK_STATUS of link 1 is %h while the realignment fails on it, expected its flag", data));
    end
  endtask

  // A running link whose rx_clk stops just after its start code and runs again in phase with its old line
  task automatic run_flag_release_stop();
    logic [31:0] data;
    int read_delay;
    int number;
    longint code_at;
    longint restart_at;
    watchdog = 700 * US;
    align_pair(bonded_stripe(MAX_SAMPLES, 8'h03), 200, 8'h03);
    for (int i = 0; i < 2; i++) begin
      write_register(WAIT_LIMIT + i, wait_limit(RATE_HIGH, sample_map(RATE_HIGH, link_table[i]), real'(core_period)));
    end
    read_register(READ_DELAY, data);
    read_delay = int'(data[15:0]);
    write_register(ALIGN_STATUS, 32'h2);
    run_traffic(2 * US);

    // Stop rx_clk1 while its hyperframe word is in the partition. The start beat may wait for that word up to
    // the wait limit and the next one falls due on time again, so the cadence is not checked meanwhile.
    u_monitor.cadence_tolerance = 100.0;
    code_at = next_code(1, 2 * US);
    #(code_at + 20 * NS - $time);
    u_monitor.allow_loss[1] = 1'b1;
    source_stop(1);
    $display("PROGRESS %0t ps %s: rx_clk1 stopped 20 ns after its start code", $time, test_name);
    wait_loss(1, 1, 5 * US, "link 1 to be dropped");

    // Run it again 3 us later with its line where it would have been
    restart_at = $time + 3 * US;
    code_at = code_at + longint'(link_hyperframe_ps(1));
    number = int'(source_hyperframe[1]) + 1;
    #(restart_at - $time);
    source_restart(1, code_at, number,
                   int'(((code_at - $time - 10 * NS) * period_denominator(RATE_HIGH)) / period_numerator(RATE_HIGH)));
    $display("PROGRESS %0t ps %s: rx_clk1 runs again, start code %0d at %0d ps", $time, test_name, number, code_at);
    for (int waited = 0; waited < 10; waited++) begin
      #(1 * US);
      read_register(LINK_STATUS + 1, data);
      if (data[17]) begin
        break;
      end
    end
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h", $time, test_name, data);

    // Expect it back at its old place
    for (int waited = 0; waited < 4 * int'(link_hyperframe_ps(1) / US) && u_monitor.admissions[1] < 2; waited++) begin
      #(1 * US);
    end
    #(2 * US);
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h, %0d admissions", $time, test_name, data,
             u_monitor.admissions[1]);
    if (data[17:16] != 2'b01 || int'(data[15:0]) < link_delay[1] - 3 || int'(data[15:0]) > link_delay[1] + 3) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected active with its old delay of %0d", data, link_delay[1]));
    end
    u_monitor.allow_loss[1] = 1'b0;
    u_monitor.cadence_tolerance = 8.0;
    expect_register(READ_DELAY, 32'hFFFF, read_delay, "read delay after the readmission");
    run_traffic(2 * US);
    check_no_losses(8'h01);
  endtask

  // A bonded link that the stripe leaves unread for a hyperframe, whose clock then stops before its next start code
  task automatic run_stale_start();
    container_table_t sparse;
    stripe_t alone;
    stripe_t both;
    logic [31:0] data;
    int hyperframes;
    watchdog = 400 * US;
    alone = bonded_stripe(MAX_SAMPLES, 8'h01);
    both = alone;
    both.beats[0].lanes[1] = lane_field(1, 0);
    power_up(8'h00);
    stop_idle_links(8'h03);
    link_skew[0] = longint'($urandom_range(0, 999));
    link_skew[1] = link_skew[0] + 100 * NS;
    configure_link(0, RATE_HIGH, full_table(RATE_HIGH, CONTAINERS));

    // Give link 1 one sample a basic frame, 64 words a hyperframe, so that it goes a hyperframe unread without an
    // overflow
    sparse = '0;
    sparse[0] = container(0, 1);
    configure_link(1, RATE_HIGH, sparse);
    write_register(WAIT_LIMIT + 1, 32'd0);
    u_monitor.progress_beats = 16 * MAX_SAMPLES;

    // Bond both links with a stripe that reads link 0 alone
    bring_up(8'h03, alone, 0);
    hold_until_lock(8'h03, 1);
    wait_hyperframes(1, 3 * 66700 * NS, "the first alignment");
    if (u_monitor.first_start_mask != 8'h01) begin
      fail($sformatf("first hyperframe-start beat has mask %b, expected 00000001", u_monitor.first_start_mask));
    end
    expect_register(LINK_STATUS + 1, 32'h0003_0000, 32'h0001_0000, "link 1 active and unread");
    read_register(ALIGN_STATUS, data);
    $display("PROGRESS %0t ps %s: aligned with link 1 active and unread, ALIGN_STATUS reads %h", $time, test_name,
             data);
    write_register(ALIGN_STATUS, 32'h2);

    // Stop rx_clk1 in the first hyperframe, so that link 1 stays locked but records no start word for the next
    #(3 * US);
    source_stop(1);
    $display("PROGRESS %0t ps %s: rx_clk1 stopped", $time, test_name);

    // Switch at the next hyperframe-start beat to a stripe that reads link 1 in beat 0
    write_stripe(both);
    write_register(COMMAND, 32'd2);
    u_monitor.set_stripe(both, 1'b0);
    hyperframes = u_monitor.hyperframes;
    wait_hyperframes(hyperframes + 1, 70 * US, "the switch to the stripe that reads link 1");

    // Expect the start beat to wait for link 1's new start word, so that the wait limit drops link 1
    if (u_monitor.last_start_mask != 8'h01) begin
      fail($sformatf("the start beat after the switch has mask %b, so it read link 1 without a new start word",
                     u_monitor.last_start_mask));
    end
    read_register(LINK_STATUS + 1, data);
    $display("PROGRESS %0t ps %s: LINK_STATUS of link 1 reads %h after the switch", $time, test_name, data);
    if (data[17:16] != 2'b00 || data[23:20] != 4'h2) begin
      fail($sformatf("LINK_STATUS of link 1 is %h, expected inactive and dropped by its wait limit", data));
    end
    run_traffic(2 * US);
    check_no_losses(8'h01);
    check_status(8'h01, 8'h02);
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = longint'(period_ns * 1000.0);
    end
    // The register run lets cfg_clk run 0.5% slow, so that its accesses meet clk_core at every phase
    if (test_name == "registers") begin
      cfg_period = 10050;
    end
    // Assert every reset before the first clock edge, so that the reset synchronizers see a falling edge at power-up
    rst_core_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    core_phase = longint'($urandom_range(1, 1000)) * core_period / 1000;
    cfg_phase = core_phase + longint'($urandom_range(0, 19)) * (core_period / 2);
    clocks_set = 1'b1;
    $display("PROGRESS 0 ps %s: run starts", test_name);
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "staggered": run_staggered();
      "loss": run_loss();
      "rx_reset": run_rx_reset();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "stall": run_stall();
      "rate_change": run_rate_change();
      "registers": run_registers();
      "containers": run_containers();
      "skips": run_skips();
      "latency": run_latency();
      "auto_align": run_auto_align();
      "readmit_late": run_readmit_late();
      "collect_span": run_collect_span();
      "advance_wait": run_advance_wait();
      "readmit_near": run_readmit_near();
      "readmit_uneven": run_readmit_uneven();
      "flag_collect": run_flag_collect();
      "bond_midway": run_bond_midway();
      "reserve_kept": run_reserve_kept();
      "bond_rewrite": run_bond_rewrite();
      "flag_kept": run_flag_kept();
      "collect_fail": run_collect_fail();
      "clock_return": run_clock_return();
      "flag_reset": run_flag_reset();
      "flag_release_stall": run_flag_release_stall();
      "flag_release_fail": run_flag_release_fail();
      "flag_release_stop": run_flag_release_stop();
      "stale_start": run_stale_start();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
