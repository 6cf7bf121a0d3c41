// Link register slice

module acb_link_register_slice (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              csr_select,
  input  logic              csr_write,
  input  logic [7:0]        csr_addr,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 30:24 and 15:13 belong to no field.
  input  logic [31:0]       csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       csr_rdata,
  input  logic [1:0]        link_state,
  input  logic              enable_ack,
  input  logic              rx_released,
  input  logic              overflow,
  input  logic              hyperframe_popped,
  input  logic              sync_lost,
  output logic              enable_request,
  output logic              rate,
  output logic [3:0]        loss_threshold,
  output logic [15:0][12:0] container_start,
  output logic [15:0][7:0]  container_length,
  output logic [15:0]       container_enable
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_RATE = 8'h01;
  localparam logic [7:0] ADDR_LOSS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_HYPERFRAMES = 8'h04;
  localparam logic [7:0] ADDR_SYNC_LOSSES = 8'h05;
  localparam logic [3:0] PAGE_CONTAINER = 4'h1;

  logic        select_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic        wdata_enable_q;
  logic [7:0]  wdata_length_q;
  logic [12:0] wdata_low_q;

  logic        control_enable;
  logic        ack_synced;
  logic        acknowledged;
  logic        pending;
  logic        guard_open;
  logic        write_strobe;
  logic        read_strobe;
  logic        container_access;
  logic        guarded_access;
  logic        refuse;

  logic        refused;
  logic        eb_overflow;
  logic [15:0] hyperframes;
  logic [15:0] sync_losses;
  logic [31:0] container_value;
  logic [31:0] read_value;

  // Capture the bus access
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      select_q <= 1'b0;
    end else begin
      select_q <= csr_select;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= csr_write;
    addr_q <= csr_addr;
    wdata_enable_q <= csr_wdata[31];
    wdata_length_q <= csr_wdata[23:16];
    wdata_low_q <= csr_wdata[12:0];
  end

  // Synchronize the acknowledge from the rx half
  acb_sync_bit #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (enable_ack),
    .q     (ack_synced)
  );

  // Count the acknowledge only once the rx half is seen out of reset
  // Until then the synchronizer may still hold an acknowledge that the rx
  // half gave before its reset.
  assign acknowledged = ack_synced && rx_released;

  // Decode the access
  assign write_strobe = select_q && write_q;
  assign read_strobe = select_q && !write_q;
  assign container_access = addr_q[7:4] == PAGE_CONTAINER;
  assign guarded_access = container_access || (addr_q == ADDR_RATE) || (addr_q == ADDR_LOSS_THRESHOLD);
  assign pending = (control_enable != acknowledged) || (enable_request != acknowledged);
  assign guard_open = !control_enable && !enable_request && !acknowledged;
  assign refuse = write_strobe && guarded_access && !guard_open;

  // Write the enable
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      control_enable <= 1'b0;
    end else if (write_strobe && (addr_q == ADDR_CONTROL)) begin
      control_enable <= wdata_low_q[0];
    end
  end

  // Move the request to the enable only once the acknowledge matches it
  // A request withdrawn before its acknowledge can still be acknowledged by
  // the rx half, so it is held until then and withdrawn afterwards. Clear it
  // while the rx half is in reset, which also resets the rx synchronizer and
  // shadow copy. A request that followed the enable there could fall just as
  // the reset copy is released, while the rx half already samples it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync || !rx_released) begin
      enable_request <= 1'b0;
    end else if (enable_request == acknowledged) begin
      enable_request <= control_enable;
    end
  end

  // Write the guarded registers only while the rx half is released
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rate <= 1'b0;
      loss_threshold <= 4'd2;
      container_start <= '0;
      container_length <= '0;
      container_enable <= '0;
    end else if (write_strobe && guard_open) begin
      if (addr_q == ADDR_RATE) begin
        rate <= wdata_low_q[0];
      end
      if (addr_q == ADDR_LOSS_THRESHOLD) begin
        loss_threshold <= wdata_low_q[3:0];
      end
      if (container_access) begin
        container_start[addr_q[3:0]] <= wdata_low_q;
        container_length[addr_q[3:0]] <= wdata_length_q;
        container_enable[addr_q[3:0]] <= wdata_enable_q;
      end
    end
  end

  // Keep the sticky bits set when a clear meets a new event
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      refused <= 1'b0;
      eb_overflow <= 1'b0;
    end else begin
      if (refuse) begin
        refused <= 1'b1;
      end else if (write_strobe && (addr_q == ADDR_STATUS) && wdata_low_q[4]) begin
        refused <= 1'b0;
      end
      if (overflow) begin
        eb_overflow <= 1'b1;
      end else if (write_strobe && (addr_q == ADDR_STATUS) && wdata_low_q[5]) begin
        eb_overflow <= 1'b0;
      end
    end
  end

  // Count hyperframe words and sync losses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hyperframes <= '0;
      sync_losses <= '0;
    end else begin
      if (hyperframe_popped) begin
        hyperframes <= hyperframes + 16'd1;
      end
      if (sync_lost) begin
        sync_losses <= sync_losses + 16'd1;
      end
    end
  end

  // Select the read data
  assign container_value = {container_enable[addr_q[3:0]], 7'd0, container_length[addr_q[3:0]], 3'd0, container_start[addr_q[3:0]]};

  always_comb begin
    read_value = '0;
    if (container_access) begin
      read_value = container_value;
    end else begin
      case (addr_q)
        ADDR_CONTROL: read_value[0] = control_enable;
        ADDR_RATE: read_value[0] = rate;
        ADDR_LOSS_THRESHOLD: read_value[3:0] = loss_threshold;
        ADDR_STATUS: read_value[5:0] = {eb_overflow, refused, pending, acknowledged, link_state};
        ADDR_HYPERFRAMES: read_value[15:0] = hyperframes;
        ADDR_SYNC_LOSSES: read_value[15:0] = sync_losses;
        default: read_value = '0;
      endcase
    end
  end

  // Hold the read data until the next read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      csr_rdata <= '0;
    end else if (read_strobe) begin
      csr_rdata <= read_value;
    end
  end

endmodule
