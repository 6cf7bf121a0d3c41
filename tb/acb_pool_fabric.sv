// Pool fabric model

module acb_pool_fabric (
  input  logic clk_core,
  input  logic pool_ready,
  input  logic pool_valid,
  output logic pool_credit
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ENTRIES = 16;

  // Settings
  bit monitoring = 1'b0;
  bit draining = 1'b1;
  int drain_interval = 1;
  bit manual = 1'b0;
  bit stray_credits = 1'b0;

  // Buffer and credit state
  int errors = 0;
  longint cycle = 0;
  bit ready_before = 1'b0;
  int occupancy = 0;
  int owed = 0;
  int outstanding = 0;
  int drain_count = 0;
  int manual_requests = 0;
  longint credits_given = 0;
  int ready_falls = 0;

  // Latency of single credits
  longint credit_cycle = -1;
  bit credit_waiting = 1'b0;
  int latency_count = 0;
  int latency_last = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;

  initial begin
    pool_credit = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps fabric: %s", $time, message);
  endfunction

  // Give one credit at the next edge
  task automatic give_credit();
    manual_requests++;
  endtask

  // Go back from single credits to one credit for each free entry
  task automatic resume_credits();
    manual = 1'b0;
    owed = ENTRIES - occupancy - outstanding;
    if (owed < 0) begin
      owed = 0;
    end
  endtask

  always @(posedge clk_core) begin
    bit credit_now;
    cycle++;
    credit_now = 1'b0;
    if (!monitoring) begin
      ready_before = 1'b0;
    end else begin
      // Count what the ending cycle carried
      if (pool_credit && pool_ready) begin
        outstanding++;
        credits_given++;
      end
      if (!pool_ready && ready_before) begin
        outstanding = 0;
        owed = 0;
        ready_falls++;
      end
      if (pool_valid) begin
        if (!pool_ready) begin
          fail("beat while pool_ready is low");
        end else if (outstanding == 0) begin
          fail("beat without a credit");
        end else begin
          outstanding--;
        end
        occupancy++;
        if (occupancy > ENTRIES) begin
          fail($sformatf("buffer overflow, %0d entries", occupancy));
        end
        if (credit_waiting) begin
          latency_last = int'(cycle - credit_cycle);
          latency_count++;
          if (latency_last < latency_min) begin
            latency_min = latency_last;
          end
          if (latency_last > latency_max) begin
            latency_max = latency_last;
          end
          credit_waiting = 1'b0;
        end
      end

      // Give a credit for every free entry once pool_ready has risen
      if (pool_ready && !ready_before) begin
        owed = manual ? 0 : ENTRIES - occupancy - outstanding;
      end

      // Drain the buffer
      if (draining && occupancy > 0) begin
        drain_count++;
        if (drain_count >= drain_interval) begin
          drain_count = 0;
          occupancy--;
          if (pool_ready && !manual) begin
            owed++;
          end
        end
      end

      // Drive the next cycle, with ignored pulses while pool_ready is low when asked for
      if (!pool_ready) begin
        credit_now = stray_credits;
      end else begin
        if (manual && manual_requests > 0) begin
          manual_requests--;
          credit_now = 1'b1;
          credit_cycle = cycle + 1;
          credit_waiting = 1'b1;
        end else if (!manual && owed > 0) begin
          owed--;
          credit_now = 1'b1;
        end
      end
      ready_before = pool_ready;
    end
    pool_credit <= credit_now;
  end

endmodule
