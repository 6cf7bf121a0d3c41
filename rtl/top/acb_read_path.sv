// Alignment and read path

module acb_read_path (
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [23:0]   frame_count,

  // Deskew slices
  input  logic [7:0]    start_event,
  input  logic [191:0]  start_time,
  input  logic [71:0]   words_ready,
  input  logic [7:0]    nearly_full,
  input  logic [7:0]    overflow,
  input  logic [15:0]   link_state,
  input  logic [1023:0] read_data,
  output logic [7:0]    deskew_active,
  output logic [7:0]    read_enable,
  output logic [7:0]    read_advance,
  output logic [7:0]    read_start,

  // Register block
  input  logic          stripe_write,
  input  logic [6:0]    stripe_address,
  input  logic [31:0]   stripe_wdata,
  output logic [31:0]   stripe_rdata,
  output logic          stripe_write_refused,
  output logic          commit_pending,
  input  logic          command_realign,
  input  logic          command_commit,
  input  logic [7:0]    bond_links,
  input  logic [15:0]   align_reserve,
  input  logic [15:0]   delay_limit,
  input  logic [127:0]  wait_limit,
  input  logic [31:0]   loss_clear,
  input  logic          align_failed_clear,
  output logic          aligned,
  output logic          align_failed,
  output logic          realign_pending,
  output logic [7:0]    active_links,
  output logic [7:0]    realign_needed,
  output logic [15:0]   read_delay,
  output logic [127:0]  link_delay,
  output logic [31:0]   loss_cause,

  // Pool bus
  input  logic          pool_credit,
  output logic          pool_ready,
  output logic          pool_valid,
  output logic          pool_hyperframe,
  output logic [7:0]    pool_mask,
  output logic [255:0]  pool_data
);

  logic [7:0]       admit_links;
  logic             schedule_run;
  logic             start_due;
  logic             alignment_held;
  logic             start_beat;
  logic [7:0]       link_locked;
  logic [7:0]       link_loss;
  logic [31:0]      loss_event;
  logic [7:0]       start_written;

  logic             active_copy;
  logic             start_copy;
  logic [55:0]      start_entry_zero;
  logic [55:0]      start_entry_one;
  logic             lookup_copy;
  logic [3:0]       lookup_index;
  logic [55:0]      lookup_entry;
  logic [7:0]       stripe_length;
  logic [33:0]      hyperframe_beats;
  logic             table_switch;

  logic             credit_available;
  logic             beat_take;
  logic             beat_valid;
  logic             beat_hyperframe;
  logic [7:0]       beat_mask;
  logic [39:0]      beat_select;
  logic [7:0]       read_issued;

  logic             crossbar_valid;
  logic             crossbar_hyperframe;
  logic [7:0]       crossbar_mask;
  logic [255:0]     crossbar_data;

  // A link's start word is in the SRAM once its slice counts a word from it
  for (genvar link = 0; link < 8; link++) begin : g_written
    assign start_written[link] = |words_ready[9 * link +: 9];
  end

  acb_align u_align (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .frame_count        (frame_count),
    .start_event        (start_event),
    .start_time         (start_time),
    .link_locked        (link_locked),
    .link_loss          (link_loss),
    .loss_event         (loss_event),
    .start_written      (start_written),
    .start_beat         (start_beat),
    .active_links       (active_links),
    .admit_links        (admit_links),
    .deskew_active      (deskew_active),
    .schedule_run       (schedule_run),
    .start_due          (start_due),
    .alignment_held     (alignment_held),
    .bond_links         (bond_links),
    .command_realign    (command_realign),
    .align_reserve      (align_reserve),
    .delay_limit        (delay_limit),
    .loss_clear         (loss_clear),
    .align_failed_clear (align_failed_clear),
    .aligned            (aligned),
    .align_failed       (align_failed),
    .realign_pending    (realign_pending),
    .realign_needed     (realign_needed),
    .read_delay         (read_delay),
    .link_delay         (link_delay),
    .loss_cause         (loss_cause)
  );

  acb_stripe_table u_stripe_table (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .stripe_write         (stripe_write),
    .stripe_address       (stripe_address),
    .stripe_wdata         (stripe_wdata),
    .stripe_rdata         (stripe_rdata),
    .stripe_write_refused (stripe_write_refused),
    .commit_pending       (commit_pending),
    .command_commit       (command_commit),
    .alignment_held       (alignment_held),
    .table_switch         (table_switch),
    .active_copy          (active_copy),
    .start_copy           (start_copy),
    .start_entry_zero     (start_entry_zero),
    .start_entry_one      (start_entry_one),
    .lookup_copy          (lookup_copy),
    .lookup_index         (lookup_index),
    .lookup_entry         (lookup_entry),
    .stripe_length        (stripe_length),
    .hyperframe_beats     (hyperframe_beats)
  );

  acb_sched u_sched (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .words_ready      (words_ready),
    .nearly_full      (nearly_full),
    .overflow         (overflow),
    .link_state       (link_state),
    .start_event      (start_event),
    .read_enable      (read_enable),
    .read_advance     (read_advance),
    .read_start       (read_start),
    .active_links     (active_links),
    .admit_links      (admit_links),
    .schedule_run     (schedule_run),
    .start_due        (start_due),
    .wait_limit       (wait_limit),
    .start_beat       (start_beat),
    .link_locked      (link_locked),
    .link_loss        (link_loss),
    .loss_event       (loss_event),
    .active_copy      (active_copy),
    .start_copy       (start_copy),
    .commit_pending   (commit_pending),
    .start_entry_zero (start_entry_zero),
    .start_entry_one  (start_entry_one),
    .lookup_entry     (lookup_entry),
    .stripe_length    (stripe_length),
    .hyperframe_beats (hyperframe_beats),
    .lookup_copy      (lookup_copy),
    .lookup_index     (lookup_index),
    .table_switch     (table_switch),
    .credit_available (credit_available),
    .beat_take        (beat_take),
    .beat_valid       (beat_valid),
    .beat_hyperframe  (beat_hyperframe),
    .beat_mask        (beat_mask),
    .beat_select      (beat_select),
    .read_issued      (read_issued)
  );

  acb_lanes u_lanes (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .read_data           (read_data),
    .read_issued         (read_issued),
    .beat_valid          (beat_valid),
    .beat_hyperframe     (beat_hyperframe),
    .beat_mask           (beat_mask),
    .beat_select         (beat_select),
    .crossbar_valid      (crossbar_valid),
    .crossbar_hyperframe (crossbar_hyperframe),
    .crossbar_mask       (crossbar_mask),
    .crossbar_data       (crossbar_data)
  );

  acb_pool_out u_pool_out (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .pool_credit         (pool_credit),
    .pool_ready          (pool_ready),
    .pool_valid          (pool_valid),
    .pool_hyperframe     (pool_hyperframe),
    .pool_mask           (pool_mask),
    .pool_data           (pool_data),
    .beat_take           (beat_take),
    .credit_available    (credit_available),
    .crossbar_valid      (crossbar_valid),
    .crossbar_hyperframe (crossbar_hyperframe),
    .crossbar_mask       (crossbar_mask),
    .crossbar_data       (crossbar_data)
  );

endmodule
