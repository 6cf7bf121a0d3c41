// Bonder top level

module acb_top (
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic [63:0]  rx_data0,
  input  logic [63:0]  rx_data1,
  input  logic [63:0]  rx_data2,
  input  logic [63:0]  rx_data3,
  input  logic [63:0]  rx_data4,
  input  logic [63:0]  rx_data5,
  input  logic [63:0]  rx_data6,
  input  logic [63:0]  rx_data7,
  input  logic [7:0]   rx_ctrl0,
  input  logic [7:0]   rx_ctrl1,
  input  logic [7:0]   rx_ctrl2,
  input  logic [7:0]   rx_ctrl3,
  input  logic [7:0]   rx_ctrl4,
  input  logic [7:0]   rx_ctrl5,
  input  logic [7:0]   rx_ctrl6,
  input  logic [7:0]   rx_ctrl7,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [255:0] pool_data,
  output logic         pool_valid,
  output logic [7:0]   pool_mask,
  output logic         pool_hyperframe,
  output logic         pool_ready,
  input  logic         pool_credit,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The top's own chains are stitched in the layout, which connects scan_in[36:32].
  input  logic [36:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]  scan_out
);

  logic               core_rst_n;
  logic               cfg_rst_n_sync;
  logic [23:0]        frame_count;

  logic [7:0][63:0]   link_data;
  logic [7:0]         link_valid;
  logic [7:0]         link_hyperframe;
  logic [7:0][1:0]    link_count;
  logic [7:0][23:0]   link_time;
  logic [7:0][1:0]    partition_state;
  logic [7:0][31:0]   csr_rdata;

  logic [7:0]         start_event;
  logic [7:0][23:0]   start_time;
  logic [7:0][8:0]    words_ready;
  logic [7:0]         nearly_full;
  logic [7:0]         overflow;
  logic [7:0][1:0]    link_state;
  logic [7:0][127:0]  read_data;
  logic [7:0]         active;
  logic [7:0]         read_enable;
  logic [7:0]         read_advance;
  logic [7:0]         read_start;

  logic               access_request;
  logic               access_write;
  logic [11:0]        access_address;
  logic [31:0]        access_wdata;
  logic               access_done;
  logic               access_error;
  logic [31:0]        access_rdata;

  logic [7:0]         bond_links;
  logic [15:0]        align_reserve;
  logic [15:0]        delay_limit;
  logic [7:0][15:0]   wait_limit;
  logic               command_realign;
  logic               command_commit;
  logic               align_failed_clear;
  logic [7:0][3:0]    loss_clear;
  logic               aligned;
  logic               align_failed;
  logic               realign_pending;
  logic               commit_pending;
  logic [7:0]         active_links;
  logic [7:0]         realign_needed;
  logic [15:0]        read_delay;
  logic [7:0][15:0]   link_delay;
  logic [7:0][3:0]    loss_cause;
  logic               stripe_write;
  logic [6:0]         stripe_address;
  logic [31:0]        stripe_wdata;
  logic [31:0]        stripe_rdata;
  logic               stripe_write_refused;

  logic [7:0]         csr_select;
  logic               csr_write;
  logic [7:0]         csr_addr;
  logic [31:0]        csr_wdata;

  // Reset synchronizers
  acb_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  acb_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (cfg_rst_n_sync)
  );

  // Frame counter
  acb_frame_counter u_frame_counter (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .frame_count (frame_count)
  );

  // Link partitions, link 0 west
  acb_link u_link0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_data         (rx_data0),
    .rx_ctrl         (rx_ctrl0),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[0]),
    .link_valid      (link_valid[0]),
    .link_hyperframe (link_hyperframe[0]),
    .link_count      (link_count[0]),
    .link_state      (partition_state[0]),
    .link_time       (link_time[0]),
    .csr_select      (csr_select[0]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  acb_link u_link1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_data         (rx_data1),
    .rx_ctrl         (rx_ctrl1),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[1]),
    .link_valid      (link_valid[1]),
    .link_hyperframe (link_hyperframe[1]),
    .link_count      (link_count[1]),
    .link_state      (partition_state[1]),
    .link_time       (link_time[1]),
    .csr_select      (csr_select[1]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  acb_link u_link2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_data         (rx_data2),
    .rx_ctrl         (rx_ctrl2),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[2]),
    .link_valid      (link_valid[2]),
    .link_hyperframe (link_hyperframe[2]),
    .link_count      (link_count[2]),
    .link_state      (partition_state[2]),
    .link_time       (link_time[2]),
    .csr_select      (csr_select[2]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  acb_link u_link3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_data         (rx_data3),
    .rx_ctrl         (rx_ctrl3),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[3]),
    .link_valid      (link_valid[3]),
    .link_hyperframe (link_hyperframe[3]),
    .link_count      (link_count[3]),
    .link_state      (partition_state[3]),
    .link_time       (link_time[3]),
    .csr_select      (csr_select[3]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  acb_link u_link4 (
    .rx_clk          (rx_clk4),
    .rx_rst_n        (rx_rst_n4),
    .rx_data         (rx_data4),
    .rx_ctrl         (rx_ctrl4),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[4]),
    .link_valid      (link_valid[4]),
    .link_hyperframe (link_hyperframe[4]),
    .link_count      (link_count[4]),
    .link_state      (partition_state[4]),
    .link_time       (link_time[4]),
    .csr_select      (csr_select[4]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  acb_link u_link5 (
    .rx_clk          (rx_clk5),
    .rx_rst_n        (rx_rst_n5),
    .rx_data         (rx_data5),
    .rx_ctrl         (rx_ctrl5),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[5]),
    .link_valid      (link_valid[5]),
    .link_hyperframe (link_hyperframe[5]),
    .link_count      (link_count[5]),
    .link_state      (partition_state[5]),
    .link_time       (link_time[5]),
    .csr_select      (csr_select[5]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  acb_link u_link6 (
    .rx_clk          (rx_clk6),
    .rx_rst_n        (rx_rst_n6),
    .rx_data         (rx_data6),
    .rx_ctrl         (rx_ctrl6),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[6]),
    .link_valid      (link_valid[6]),
    .link_hyperframe (link_hyperframe[6]),
    .link_count      (link_count[6]),
    .link_state      (partition_state[6]),
    .link_time       (link_time[6]),
    .csr_select      (csr_select[6]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  acb_link u_link7 (
    .rx_clk          (rx_clk7),
    .rx_rst_n        (rx_rst_n7),
    .rx_data         (rx_data7),
    .rx_ctrl         (rx_ctrl7),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .frame_count     (frame_count),
    .link_data       (link_data[7]),
    .link_valid      (link_valid[7]),
    .link_hyperframe (link_hyperframe[7]),
    .link_count      (link_count[7]),
    .link_state      (partition_state[7]),
    .link_time       (link_time[7]),
    .csr_select      (csr_select[7]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Deskew slices
  acb_deskew u_deskew0 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[0]),
    .link_valid      (link_valid[0]),
    .link_hyperframe (link_hyperframe[0]),
    .link_count      (link_count[0]),
    .link_time       (link_time[0]),
    .partition_state (partition_state[0]),
    .active          (active[0]),
    .read_enable     (read_enable[0]),
    .read_advance    (read_advance[0]),
    .read_start      (read_start[0]),
    .start_event     (start_event[0]),
    .start_time      (start_time[0]),
    .words_ready     (words_ready[0]),
    .nearly_full     (nearly_full[0]),
    .overflow        (overflow[0]),
    .link_state      (link_state[0]),
    .read_data       (read_data[0])
  );

  acb_deskew u_deskew1 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[1]),
    .link_valid      (link_valid[1]),
    .link_hyperframe (link_hyperframe[1]),
    .link_count      (link_count[1]),
    .link_time       (link_time[1]),
    .partition_state (partition_state[1]),
    .active          (active[1]),
    .read_enable     (read_enable[1]),
    .read_advance    (read_advance[1]),
    .read_start      (read_start[1]),
    .start_event     (start_event[1]),
    .start_time      (start_time[1]),
    .words_ready     (words_ready[1]),
    .nearly_full     (nearly_full[1]),
    .overflow        (overflow[1]),
    .link_state      (link_state[1]),
    .read_data       (read_data[1])
  );

  acb_deskew u_deskew2 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[2]),
    .link_valid      (link_valid[2]),
    .link_hyperframe (link_hyperframe[2]),
    .link_count      (link_count[2]),
    .link_time       (link_time[2]),
    .partition_state (partition_state[2]),
    .active          (active[2]),
    .read_enable     (read_enable[2]),
    .read_advance    (read_advance[2]),
    .read_start      (read_start[2]),
    .start_event     (start_event[2]),
    .start_time      (start_time[2]),
    .words_ready     (words_ready[2]),
    .nearly_full     (nearly_full[2]),
    .overflow        (overflow[2]),
    .link_state      (link_state[2]),
    .read_data       (read_data[2])
  );

  acb_deskew u_deskew3 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[3]),
    .link_valid      (link_valid[3]),
    .link_hyperframe (link_hyperframe[3]),
    .link_count      (link_count[3]),
    .link_time       (link_time[3]),
    .partition_state (partition_state[3]),
    .active          (active[3]),
    .read_enable     (read_enable[3]),
    .read_advance    (read_advance[3]),
    .read_start      (read_start[3]),
    .start_event     (start_event[3]),
    .start_time      (start_time[3]),
    .words_ready     (words_ready[3]),
    .nearly_full     (nearly_full[3]),
    .overflow        (overflow[3]),
    .link_state      (link_state[3]),
    .read_data       (read_data[3])
  );

  acb_deskew u_deskew4 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[4]),
    .link_valid      (link_valid[4]),
    .link_hyperframe (link_hyperframe[4]),
    .link_count      (link_count[4]),
    .link_time       (link_time[4]),
    .partition_state (partition_state[4]),
    .active          (active[4]),
    .read_enable     (read_enable[4]),
    .read_advance    (read_advance[4]),
    .read_start      (read_start[4]),
    .start_event     (start_event[4]),
    .start_time      (start_time[4]),
    .words_ready     (words_ready[4]),
    .nearly_full     (nearly_full[4]),
    .overflow        (overflow[4]),
    .link_state      (link_state[4]),
    .read_data       (read_data[4])
  );

  acb_deskew u_deskew5 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[5]),
    .link_valid      (link_valid[5]),
    .link_hyperframe (link_hyperframe[5]),
    .link_count      (link_count[5]),
    .link_time       (link_time[5]),
    .partition_state (partition_state[5]),
    .active          (active[5]),
    .read_enable     (read_enable[5]),
    .read_advance    (read_advance[5]),
    .read_start      (read_start[5]),
    .start_event     (start_event[5]),
    .start_time      (start_time[5]),
    .words_ready     (words_ready[5]),
    .nearly_full     (nearly_full[5]),
    .overflow        (overflow[5]),
    .link_state      (link_state[5]),
    .read_data       (read_data[5])
  );

  acb_deskew u_deskew6 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[6]),
    .link_valid      (link_valid[6]),
    .link_hyperframe (link_hyperframe[6]),
    .link_count      (link_count[6]),
    .link_time       (link_time[6]),
    .partition_state (partition_state[6]),
    .active          (active[6]),
    .read_enable     (read_enable[6]),
    .read_advance    (read_advance[6]),
    .read_start      (read_start[6]),
    .start_event     (start_event[6]),
    .start_time      (start_time[6]),
    .words_ready     (words_ready[6]),
    .nearly_full     (nearly_full[6]),
    .overflow        (overflow[6]),
    .link_state      (link_state[6]),
    .read_data       (read_data[6])
  );

  acb_deskew u_deskew7 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .link_data       (link_data[7]),
    .link_valid      (link_valid[7]),
    .link_hyperframe (link_hyperframe[7]),
    .link_count      (link_count[7]),
    .link_time       (link_time[7]),
    .partition_state (partition_state[7]),
    .active          (active[7]),
    .read_enable     (read_enable[7]),
    .read_advance    (read_advance[7]),
    .read_start      (read_start[7]),
    .start_event     (start_event[7]),
    .start_time      (start_time[7]),
    .words_ready     (words_ready[7]),
    .nearly_full     (nearly_full[7]),
    .overflow        (overflow[7]),
    .link_state      (link_state[7]),
    .read_data       (read_data[7])
  );

  // Register block
  acb_regs_cfg u_regs_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  acb_regs_core u_regs_core (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .bond_links           (bond_links),
    .align_reserve        (align_reserve),
    .delay_limit          (delay_limit),
    .wait_limit           (wait_limit),
    .command_realign      (command_realign),
    .command_commit       (command_commit),
    .align_failed_clear   (align_failed_clear),
    .loss_clear           (loss_clear),
    .aligned              (aligned),
    .align_failed         (align_failed),
    .realign_pending      (realign_pending),
    .commit_pending       (commit_pending),
    .active_links         (active_links),
    .realign_needed       (realign_needed),
    .read_delay           (read_delay),
    .link_delay           (link_delay),
    .loss_cause           (loss_cause),
    .stripe_write         (stripe_write),
    .stripe_address       (stripe_address),
    .stripe_wdata         (stripe_wdata),
    .stripe_rdata         (stripe_rdata),
    .stripe_write_refused (stripe_write_refused),
    .csr_select           (csr_select),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_rdata            (csr_rdata)
  );

  // Alignment, scheduling and the pool bus
  acb_read_path u_read_path (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .frame_count          (frame_count),
    .start_event          (start_event),
    .start_time           (start_time),
    .words_ready          (words_ready),
    .nearly_full          (nearly_full),
    .overflow             (overflow),
    .link_state           (link_state),
    .read_data            (read_data),
    .deskew_active        (active),
    .read_enable          (read_enable),
    .read_advance         (read_advance),
    .read_start           (read_start),
    .stripe_write         (stripe_write),
    .stripe_address       (stripe_address),
    .stripe_wdata         (stripe_wdata),
    .stripe_rdata         (stripe_rdata),
    .stripe_write_refused (stripe_write_refused),
    .commit_pending       (commit_pending),
    .command_realign      (command_realign),
    .command_commit       (command_commit),
    .bond_links           (bond_links),
    .align_reserve        (align_reserve),
    .delay_limit          (delay_limit),
    .wait_limit           (wait_limit),
    .loss_clear           (loss_clear),
    .align_failed_clear   (align_failed_clear),
    .aligned              (aligned),
    .align_failed         (align_failed),
    .realign_pending      (realign_pending),
    .active_links         (active_links),
    .realign_needed       (realign_needed),
    .read_delay           (read_delay),
    .link_delay           (link_delay),
    .loss_cause           (loss_cause),
    .pool_credit          (pool_credit),
    .pool_ready           (pool_ready),
    .pool_valid           (pool_valid),
    .pool_hyperframe      (pool_hyperframe),
    .pool_mask            (pool_mask),
    .pool_data            (pool_data)
  );

  // Tie the top's own chain outputs until they are stitched
  assign scan_out[36:32] = 5'd0;

endmodule
