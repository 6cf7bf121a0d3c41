// Reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int TOP_ITEMS = 7;
  localparam int ITEMS = TOP_ITEMS + 8 * 4;
  localparam time RESET_HELD = 400ns;
  localparam time CHECK_FROM = 200ns;
  localparam time RELEASE_STEP = 37ns;
  localparam time RUN_AFTER = 3000ns;

  logic         clk_core = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic         rst_core_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [7:0]   rx_rst_n = '0;

  logic [255:0] pool_data;
  logic         pool_valid;
  logic [7:0]   pool_mask;
  logic         pool_hyperframe;
  logic         pool_ready;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [36:0]  scan_out;

  // Clocks at their functional periods
  // Each rx_clk has its own phase, so no two domains share every edge.
  always #0.5 clk_core = ~clk_core;
  always #5 cfg_clk = ~cfg_clk;

  for (genvar link = 0; link < 8; link++) begin : g_rx_clock
    initial begin
      #(0.137 + 0.311 * link);
      forever #1.356 rx_clk[link] = ~rx_clk[link];
    end
  end

  // Design with unknown data on every data input
  // pool_credit and reg_req stay low, because an unknown credit or request is not a reset fault.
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
    .rx_data0        ('x),
    .rx_data1        ('x),
    .rx_data2        ('x),
    .rx_data3        ('x),
    .rx_data4        ('x),
    .rx_data5        ('x),
    .rx_data6        ('x),
    .rx_data7        ('x),
    .rx_ctrl0        ('x),
    .rx_ctrl1        ('x),
    .rx_ctrl2        ('x),
    .rx_ctrl3        ('x),
    .rx_ctrl4        ('x),
    .rx_ctrl5        ('x),
    .rx_ctrl6        ('x),
    .rx_ctrl7        ('x),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pool_data       (pool_data),
    .pool_valid      (pool_valid),
    .pool_mask       (pool_mask),
    .pool_hyperframe (pool_hyperframe),
    .pool_ready      (pool_ready),
    .pool_credit     (1'b0),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (1'b0),
    .reg_write       (1'bx),
    .reg_addr        ('x),
    .reg_wdata       ('x),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // Name each watched output
  function automatic string item_name(input int item);
    string fields [4];
    fields = '{"link_valid", "link_state", "link_hyperframe", "link_count"};
    case (item)
      0: return "pool_valid";
      1: return "pool_ready";
      2: return "pool_hyperframe";
      3: return "pool_mask";
      4: return "reg_ack";
      5: return "reg_error";
      6: return "scan_out";
      default: return $sformatf("u_link%0d.%s", (item - TOP_ITEMS) / 4, fields[(item - TOP_ITEMS) % 4]);
    endcase
  endfunction

  // Read each watched output, widened to 64 bits
  function automatic logic [63:0] item_value(input int item);
    int link;
    link = (item - TOP_ITEMS) / 4;
    case (item)
      0: return {63'd0, pool_valid};
      1: return {63'd0, pool_ready};
      2: return {63'd0, pool_hyperframe};
      3: return {56'd0, pool_mask};
      4: return {63'd0, reg_ack};
      5: return {63'd0, reg_error};
      6: return {27'd0, scan_out};
      default: begin
        case ((item - TOP_ITEMS) % 4)
          0: return {63'd0, dut.link_valid[link]};
          1: return {62'd0, dut.partition_state[link]};
          2: return {63'd0, dut.link_hyperframe[link]};
          default: return {62'd0, dut.link_count[link]};
        endcase
      end
    endcase
  endfunction

  // Sample every output between clk_core edges
  // Window 0 runs from CHECK_FROM with every reset asserted, window 1 from the first release to the end.
  int  window = -1;
  int  samples [2];
  time first_unknown [ITEMS][2];
  logic [63:0] unknown_value [ITEMS][2];

  initial begin
    for (int item = 0; item < ITEMS; item++) begin
      first_unknown[item][0] = 0;
      first_unknown[item][1] = 0;
    end
    samples[0] = 0;
    samples[1] = 0;
  end

  always @(negedge clk_core) begin
    if (window >= 0) begin
      samples[window]++;
      for (int item = 0; item < ITEMS; item++) begin
        logic [63:0] value;
        value = item_value(item);
        if ((^value) === 1'bx && first_unknown[item][window] == 0) begin
          first_unknown[item][window] = $time;
          unknown_value[item][window] = value;
        end
      end
    end
  end

  // Assert the resets with the clocks running, then release them one domain at a time
  initial begin
    $display("reset_xcheck: every reset asserted, data inputs unknown");
    #(CHECK_FROM);
    window = 0;
    $display("reset_xcheck: checking the outputs in reset from %0t ps", $time);
    #(RESET_HELD - CHECK_FROM);
    window = 1;
    rst_core_n = 1'b1;
    $display("reset_xcheck: rst_core_n released at %0t ps", $time);
    #(RELEASE_STEP);
    cfg_rst_n = 1'b1;
    $display("reset_xcheck: cfg_rst_n released at %0t ps", $time);
    for (int link = 0; link < 8; link++) begin
      #(RELEASE_STEP);
      rx_rst_n[link] = 1'b1;
    end
    $display("reset_xcheck: rx_rst_n0 to rx_rst_n7 released by %0t ps", $time);
    #(RUN_AFTER);
    $display("reset_xcheck: %0d samples in reset, %0d after the first release, up to %0t ps",
             samples[0], samples[1], $time);

    // Report each output
    for (int item = 0; item < ITEMS; item++) begin
      if (first_unknown[item][0] == 0 && first_unknown[item][1] == 0) begin
        $display("reset_xcheck: ok   %s: known in every sample", item_name(item));
      end else if (first_unknown[item][1] != 0) begin
        $display("reset_xcheck: MISS %s: unknown after release, first at %0t ps as %0h", item_name(item),
                 first_unknown[item][1], unknown_value[item][1]);
      end else begin
        $display("reset_xcheck: MISS %s: unknown in reset, first at %0t ps as %0h", item_name(item),
                 first_unknown[item][0], unknown_value[item][0]);
      end
    end
    $display("reset_xcheck: simulation done, %0d outputs", ITEMS);
    $finish;
  end

endmodule
