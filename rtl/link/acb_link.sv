// Link partition

module acb_link #(
  parameter int EB_DEPTH = 24
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [23:0] frame_count,
  output logic [63:0] link_data,
  output logic        link_valid,
  output logic        link_hyperframe,
  output logic [1:0]  link_count,
  output logic [1:0]  link_state,
  output logic [23:0] link_time,
  input  logic        csr_select,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched in the layout, which connects scan_in.
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // verilator lint_off SYNCASYNCNET
  // Each domain reset is a synchronous reset in its own domain and is copied
  // into the other domain by an asynchronous-assert reset synchronizer.
  logic              rx_rst_n_sync;
  logic              core_rst_n_sync;
  // verilator lint_on SYNCASYNCNET
  logic              rx_core_rst_n_sync;
  logic              rx_half_rst_n;
  logic              rx_cascade_rst_n_sync;
  logic              rx_buffer_rst_n;
  logic              core_rx_rst_n_sync;
  logic              core_half_rst_n;
  logic              core_cascade_rst_n_sync;
  logic              core_buffer_rst_n;

  logic [63:0]       word_data;
  logic [7:0]        word_ctrl;
  logic              rx_enabled;
  logic              low_rate;
  logic [15:0][12:0] shadow_start;
  logic [15:0][7:0]  shadow_length;
  logic [15:0]       shadow_enable;
  logic [3:0]        shadow_threshold;
  logic [1:0]        framer_state;
  logic              iq_valid;
  logic [6:0]        iq_index;
  logic              first_frame;
  logic              extract_valid;
  logic [63:0]       extract_data;
  logic              extract_count_two;
  logic              extract_hyperframe;

  logic              read_valid;
  logic              read_advance;
  logic [65:0]       read_word;
  logic              overflow;
  logic              hyperframe_popped;
  logic              sync_lost;
  logic              enable_request;
  logic              rate;
  logic [3:0]        loss_threshold;
  logic [15:0][12:0] container_start;
  logic [15:0][7:0]  container_length;
  logic [15:0]       container_enable;

  // Release each domain reset in its own clock
  acb_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (rx_rst_n_sync)
  );

  acb_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n_sync)
  );

  // Give each half a copy of the other domain's reset
  acb_reset_sync u_rx_core_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (core_rst_n_sync),
    .test_mode   (test_mode),
    .rst_n_out   (rx_core_rst_n_sync)
  );

  acb_reset_sync u_core_rx_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rx_rst_n_sync),
    .test_mode   (test_mode),
    .rst_n_out   (core_rx_rst_n_sync)
  );

  assign rx_half_rst_n = rx_rst_n_sync && rx_core_rst_n_sync;
  assign core_half_rst_n = core_rst_n_sync && core_rx_rst_n_sync;

  // Hold each half until the other half has been clocked in reset
  // The pointers reset at a clock edge, so each half waits for the release
  // of the other half's reset. That reset is taken before this stage,
  // because copies of the applied resets would hold each other for good.
  acb_reset_sync u_rx_cascade_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (core_half_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (rx_cascade_rst_n_sync)
  );

  acb_reset_sync u_core_cascade_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rx_half_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_cascade_rst_n_sync)
  );

  assign rx_buffer_rst_n = rx_half_rst_n && rx_cascade_rst_n_sync;
  assign core_buffer_rst_n = core_half_rst_n && core_cascade_rst_n_sync;

  // Receive half
  acb_link_input_register u_input_register (
    .clk        (rx_clk),
    .rst_n_sync (rx_rst_n_sync),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .word_data  (word_data),
    .word_ctrl  (word_ctrl)
  );

  acb_link_shadow u_shadow (
    .clk              (rx_clk),
    .rst_n_sync       (rx_rst_n_sync),
    .half_rst_n       (rx_buffer_rst_n),
    .enable_request   (enable_request),
    .rate             (rate),
    .container_start  (container_start),
    .container_length (container_length),
    .container_enable (container_enable),
    .loss_threshold   (loss_threshold),
    .enabled          (rx_enabled),
    .low_rate         (low_rate),
    .shadow_start     (shadow_start),
    .shadow_length    (shadow_length),
    .shadow_enable    (shadow_enable),
    .shadow_threshold (shadow_threshold)
  );

  acb_link_framer u_framer (
    .clk            (rx_clk),
    .rst_n_sync     (rx_buffer_rst_n),
    .enable         (rx_enabled),
    .low_rate       (low_rate),
    .loss_threshold (shadow_threshold),
    .word_byte      (word_data[7:0]),
    .word_ctrl      (word_ctrl),
    .state          (framer_state),
    .iq_valid       (iq_valid),
    .iq_index       (iq_index),
    .first_frame    (first_frame)
  );

  acb_link_extractor u_extractor (
    .clk              (rx_clk),
    .rst_n_sync       (rx_rst_n_sync),
    .container_start  (shadow_start),
    .container_length (shadow_length),
    .container_enable (shadow_enable),
    .word_data        (word_data),
    .iq_valid         (iq_valid),
    .iq_index         (iq_index),
    .first_frame      (first_frame),
    .out_valid        (extract_valid),
    .out_data         (extract_data),
    .out_count_two    (extract_count_two),
    .out_hyperframe   (extract_hyperframe)
  );

  // Clock crossing
  acb_link_elastic_buffer #(
    .DEPTH (EB_DEPTH),
    .WIDTH (66)
  ) u_elastic_buffer (
    .rx_clk          (rx_clk),
    .rx_rst_n_sync   (rx_rst_n_sync),
    .write_rst_n     (rx_buffer_rst_n),
    .write_valid     (extract_valid && rx_enabled),
    .write_word      ({extract_count_two, extract_hyperframe, extract_data}),
    .clk_core        (clk_core),
    .core_rst_n_sync (core_rst_n_sync),
    .read_rst_n      (core_buffer_rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_advance    (read_advance),
    .read_word       (read_word),
    .overflow        (overflow)
  );

  // Core half
  acb_link_core_half u_core_half (
    .clk               (clk_core),
    .rst_n_sync        (core_rst_n_sync),
    .rx_rst_n_sync     (core_rx_rst_n_sync),
    .buffer_rst_n      (core_buffer_rst_n),
    .frame_count       (frame_count),
    .read_valid        (read_valid),
    .read_advance      (read_advance),
    .read_word         (read_word),
    .framer_state      (framer_state),
    .link_data         (link_data),
    .link_valid        (link_valid),
    .link_hyperframe   (link_hyperframe),
    .link_count        (link_count),
    .link_state        (link_state),
    .link_time         (link_time),
    .hyperframe_popped (hyperframe_popped),
    .sync_lost         (sync_lost)
  );

  acb_link_register_slice u_register_slice (
    .clk               (clk_core),
    .rst_n_sync        (core_rst_n_sync),
    .csr_select        (csr_select),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .link_state        (link_state),
    .enable_ack        (rx_enabled),
    .rx_released       (core_buffer_rst_n),
    .overflow          (overflow),
    .hyperframe_popped (hyperframe_popped),
    .sync_lost         (sync_lost),
    .enable_request    (enable_request),
    .rate              (rate),
    .loss_threshold    (loss_threshold),
    .container_start   (container_start),
    .container_length  (container_length),
    .container_enable  (container_enable)
  );

  // Scan is stitched in the layout
  assign scan_out = 4'b0000;

endmodule
