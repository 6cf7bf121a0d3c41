// Register block, core half

module acb_regs_core (
  input  logic         clk_core,
  input  logic         core_rst_n,

  // Crossing from the cfg half
  input  logic         access_request,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  // Alignment settings and commands
  output logic [7:0]   bond_links,
  output logic [15:0]  align_reserve,
  output logic [15:0]  delay_limit,
  output logic [127:0] wait_limit,
  output logic         command_realign,
  output logic         command_commit,
  output logic         align_failed_clear,
  output logic [31:0]  loss_clear,

  // Alignment status
  input  logic         aligned,
  input  logic         align_failed,
  input  logic         realign_pending,
  input  logic         commit_pending,
  input  logic [7:0]   active_links,
  input  logic [7:0]   realign_needed,
  input  logic [15:0]  read_delay,
  input  logic [127:0] link_delay,
  input  logic [31:0]  loss_cause,

  // Stripe table
  output logic         stripe_write,
  output logic [6:0]   stripe_address,
  output logic [31:0]  stripe_wdata,
  input  logic [31:0]  stripe_rdata,
  input  logic         stripe_write_refused,

  // Partition csr bus, one select a partition
  output logic [7:0]   csr_select,
  output logic         csr_write,
  output logic [7:0]   csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic [255:0] csr_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4143_4201;
  localparam logic [15:0] DELAY_LIMIT_RESET = 16'd1320;
  localparam logic [15:0] WAIT_LIMIT_RESET = 16'd1000;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    CSR_ACT,
    CSR_READ,
    STRIPE_READ
  } core_state_t;

  core_state_t state;
  logic        request_seen;
  logic        armed;
  logic        accept;
  logic        complete;

  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_wdata;

  logic        top_region;
  logic        partition_region;
  logic        stripe_target;
  logic        stripe_read;
  logic [6:0]  stripe_index;
  logic [7:0]  partition_index;
  logic [3:0]  partition_number;
  logic [7:0]  top_offset;
  logic [2:0]  link_index;
  logic        link_status_target;
  logic        wait_limit_target;
  logic [31:0] top_value;

  logic [7:0]  csr_target;
  logic [31:0] csr_value;

  // Synchronize the request
  acb_sync_bit #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // Accept a request only after it has been seen low since reset
  assign accept = armed & request_seen & (state == IDLE);
  assign complete = (state == EXECUTE && !partition_region && !stripe_read) || (state == CSR_READ) || (state == STRIPE_READ);

  // A request that falls during its access rearms the port and gets no done, so a
  // later request is never answered with the earlier access.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end
      if (!request_seen) begin
        access_done <= 1'b0;
      end else if (complete && !armed) begin
        access_done <= 1'b1;
      end
    end
  end

  // Capture the command, which the cfg half holds while the request is high
  always_ff @(posedge clk_core) begin
    if (accept) begin
      command_write <= access_write;
      command_address <= access_address;
      command_wdata <= access_wdata;
    end
  end

  // Decode the address
  assign partition_number = command_address[11:8];
  assign top_region = (partition_number == 4'd0);
  assign partition_region = (partition_number >= 4'd1) && (partition_number <= 4'd8);
  assign top_offset = command_address[7:0];
  assign link_index = top_offset[2:0];
  assign link_status_target = top_region && (top_offset[7:3] == 5'b00010);
  assign wait_limit_target = top_region && (top_offset[7:3] == 5'b00011);

  always_comb begin
    partition_index = '0;
    for (int p = 0; p < 8; p++) begin
      if (partition_number == 4'(p + 1)) begin
        partition_index[p] = 1'b1;
      end
    end
  end

  always_comb begin
    stripe_target = 1'b0;
    stripe_index = {2'b00, top_offset[4:0]};
    if (top_region && (top_offset[7:5] == 3'b010)) begin
      stripe_target = 1'b1;
    end
    if (top_region && (top_offset == 8'h07)) begin
      stripe_target = 1'b1;
      stripe_index = 7'h40;
    end
    if (top_region && (top_offset == 8'h08)) begin
      stripe_target = 1'b1;
      stripe_index = 7'h41;
    end
  end

  assign stripe_read = stripe_target & ~command_write;

  // Read the top registers
  always_comb begin
    top_value = '0;
    if (top_region) begin
      case (top_offset)
        8'h00: top_value = IDENTIFICATION;
        8'h01: top_value = {24'd0, bond_links};
        8'h02: top_value = {30'd0, commit_pending, realign_pending};
        8'h03: top_value = {16'd0, align_reserve};
        8'h04: top_value = {16'd0, delay_limit};
        8'h05: top_value = {8'd0, realign_needed, active_links, 6'd0, align_failed, aligned};
        8'h06: top_value = {16'd0, read_delay};
        default: top_value = '0;
      endcase
    end
    if (link_status_target) begin
      top_value = {8'd0, loss_cause[4 * link_index +: 4], 2'd0, realign_needed[link_index], active_links[link_index], link_delay[16 * link_index +: 16]};
    end
    if (wait_limit_target) begin
      top_value = {16'd0, wait_limit[16 * link_index +: 16]};
    end
  end

  // Sequence the access
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (partition_region) begin
            state <= CSR_ACT;
          end else if (stripe_read) begin
            state <= STRIPE_READ;
          end else begin
            state <= IDLE;
          end
        end
        CSR_ACT: begin
          state <= CSR_READ;
        end
        CSR_READ: begin
          state <= IDLE;
        end
        STRIPE_READ: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Write the top registers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bond_links <= '0;
      align_reserve <= '0;
      delay_limit <= DELAY_LIMIT_RESET;
      wait_limit <= {8{WAIT_LIMIT_RESET}};
    end else if (state == DECODE && command_write && top_region) begin
      if (top_offset == 8'h01) begin
        bond_links <= command_wdata[7:0];
      end
      if (top_offset == 8'h03) begin
        align_reserve <= command_wdata[15:0];
      end
      if (top_offset == 8'h04) begin
        delay_limit <= command_wdata[15:0];
      end
      // Write through a decoded link index, because Yosys turns a part-select write
      // with a variable base into a negative-offset select that Verilator reads as zero.
      if (wait_limit_target) begin
        for (int link = 0; link < 8; link++) begin
          if (link_index == 3'(link)) begin
            wait_limit[16 * link +: 16] <= command_wdata[15:0];
          end
        end
      end
    end
  end

  // Command and clear pulses
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      command_realign <= 1'b0;
      command_commit <= 1'b0;
      align_failed_clear <= 1'b0;
      loss_clear <= '0;
    end else begin
      command_realign <= 1'b0;
      command_commit <= 1'b0;
      align_failed_clear <= 1'b0;
      loss_clear <= '0;
      if (state == DECODE && command_write && top_region) begin
        if (top_offset == 8'h02) begin
          command_realign <= command_wdata[0];
          command_commit <= command_wdata[1];
        end
        if (top_offset == 8'h05) begin
          align_failed_clear <= command_wdata[1];
        end
        if (link_status_target) begin
          for (int link = 0; link < 8; link++) begin
            if (link_index == 3'(link)) begin
              loss_clear[4 * link +: 4] <= command_wdata[23:20];
            end
          end
        end
      end
    end
  end

  // Drive the stripe table port
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stripe_write <= 1'b0;
      stripe_address <= '0;
      stripe_wdata <= '0;
    end else begin
      stripe_write <= (state == DECODE) & command_write & stripe_target;
      if (state == DECODE && stripe_target) begin
        stripe_address <= stripe_index;
        stripe_wdata <= command_wdata;
      end
    end
  end

  // Drive the partition csr bus
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      csr_select <= '0;
      csr_target <= '0;
      csr_write <= 1'b0;
      csr_addr <= '0;
      csr_wdata <= '0;
    end else begin
      csr_select <= '0;
      if (state == DECODE && partition_region) begin
        csr_select <= partition_index;
        csr_target <= partition_index;
        csr_write <= command_write;
        csr_addr <= command_address[7:0];
        csr_wdata <= command_wdata;
      end
    end
  end

  // Select the partition read data
  always_comb begin
    csr_value = '0;
    for (int p = 0; p < 8; p++) begin
      csr_value = csr_value | ({32{csr_target[p]}} & csr_rdata[32 * p +: 32]);
    end
  end

  // Answer the access
  // The stripe table registers its read data, so a stripe read is answered one cycle
  // after the address reaches the table.
  always_ff @(posedge clk_core) begin
    if (state == EXECUTE && !partition_region && !stripe_read) begin
      access_error <= ~top_region | (stripe_target & command_write & stripe_write_refused);
      if (command_write) begin
        access_rdata <= '0;
      end else begin
        access_rdata <= top_value;
      end
    end else if (state == STRIPE_READ) begin
      access_error <= 1'b0;
      access_rdata <= stripe_rdata;
    end else if (state == CSR_READ) begin
      access_error <= 1'b0;
      access_rdata <= command_write ? 32'd0 : csr_value;
    end
  end

  // One select cycle an access
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !((|csr_select) && (state != EXECUTE)));

  // The partition select holds through CSR_ACT into CSR_READ, so its paths into access_rdata have two cycles
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !((state == CSR_READ) && (csr_target != $past(csr_target))));

endmodule
