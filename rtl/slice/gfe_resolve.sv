// Resolves every index of a batch to its vertex slot, eight lanes a clock, through the reuse tags.
module gfe_resolve
  import gfe_pkg::*;
  import gfe_resolve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // JOBS
  input  logic job_valid,                               // offered once the slot is loaded (at once for a replay)
  output logic job_ready,
  input  logic [2:0] job_slot,
  input  logic [1:0] job_topology,
  input  logic job_wide,
  input  logic job_restart_en,
  input  logic [31:0] job_restart,
  input  logic [7:0] job_count,
  input  logic [4:0] job_offset,
  input  logic job_continued,
  input  logic job_keep,
  input  logic [7:0] job_instances,
  input  logic pack_instances,                          // tied 0 in the base revision

  // BATCH BUFFER READ
  output logic buf_rd_req,
  output logic [2:0] buf_rd_slot,
  output logic [3:0] buf_rd_word,
  input  logic buf_rd_grant,                            // request taken in this cycle
  input  logic [WORD_BITS-1:0] buf_rd_data,             // word of a request granted one cycle earlier

  // SLOT RELEASE AND READINESS
  output logic slot_free_valid,
  output logic [2:0] slot_free_slot,
  output logic scrub_done,

  // RESULTS
  output logic res_valid,
  input  logic res_ready,
  output logic [LANES-1:0] res_lane_valid,
  output logic [LANES-1:0][31:0] res_lane_index,
  output logic [LANES-1:0][7:0] res_lane_code,          // slot, or 255 for a restart
  output logic [LANES-1:0] res_lane_new,                // the index took a new slot
  output logic [LANES-1:0] res_lane_instance_start,     // first index of an instance
  output logic res_batch_last,
  output logic [7:0] res_vertices                       // slots used, with res_batch_last
);

  // GROUP FORMER
  logic group_valid;
  logic group_ready;
  group_t group;

  gfe_group_former u_former (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (scrub_done),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_topology    (job_topology),
    .job_wide        (job_wide),
    .job_restart_en  (job_restart_en),
    .job_restart     (job_restart),
    .job_count       (job_count),
    .job_offset      (job_offset),
    .job_continued   (job_continued),
    .job_keep        (job_keep),
    .job_instances   (job_instances),
    .pack_instances  (pack_instances),
    .buf_rd_req      (buf_rd_req),
    .buf_rd_slot     (buf_rd_slot),
    .buf_rd_word     (buf_rd_word),
    .buf_rd_grant    (buf_rd_grant),
    .buf_rd_data     (buf_rd_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group           (group)
  );

  // LANE COMPARE
  logic stage_valid;
  logic stage_load;
  logic stage_done;
  stage_t stage;

  gfe_lane_compare u_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .group_valid (group_valid),
    .group_ready (group_ready),
    .group       (group),
    .stage_valid (stage_valid),
    .stage_load  (stage_load),
    .stage_done  (stage_done),
    .stage       (stage)
  );

  // CROSSBAR TO THE BANKS
  logic wrap_hold;
  logic track_full;
  logic track_empty;
  logic [TAG_BITS-1:0] stage_tag;
  logic [BANKS-1:0][2:0] room;
  logic [BANKS-1:0][1:0] push_valid;
  lookup_t [BANKS-1:0][1:0] push;

  gfe_lookup_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .stage_valid (stage_valid),
    .stage_load  (stage_load),
    .stage       (stage),
    .hold        (wrap_hold || track_full),
    .tag         (stage_tag),
    .stage_done  (stage_done),
    .room        (room),
    .push_valid  (push_valid),
    .push        (push)
  );

  // TAG BANKS
  logic [BANKS-1:0][1:0] result_valid;
  result_t [BANKS-1:0][1:0] result;
  logic [BANKS-1:0][1:0] result_take;
  logic resolve_valid;
  logic [TAG_BITS-1:0] resolve_tag;
  logic [LANES-1:0][7:0] resolve_slot;
  logic scrub_valid;
  logic [5:0] scrub_set;
  logic [BANKS-1:0] bank_idle;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gfe_tag_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .push_valid    (push_valid[b]),
      .push          (push[b]),
      .room          (room[b]),
      .result_valid  (result_valid[b]),
      .result        (result[b]),
      .result_take   (result_take[b]),
      .resolve_valid (resolve_valid),
      .resolve_tag   (resolve_tag),
      .resolve_slot  (resolve_slot),
      .scrub_valid   (scrub_valid),
      .scrub_set     (scrub_set),
      .idle          (bank_idle[b])
    );
  end

  // SLOT ASSIGNMENT
  gfe_slot_assign u_slots (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .stage_valid             (stage_valid),
    .stage_done              (stage_done),
    .stage                   (stage),
    .stage_tag               (stage_tag),
    .track_full              (track_full),
    .track_empty             (track_empty),
    .result_valid            (result_valid),
    .result                  (result),
    .result_take             (result_take),
    .resolve_valid           (resolve_valid),
    .resolve_tag             (resolve_tag),
    .resolve_slot            (resolve_slot),
    .res_valid               (res_valid),
    .res_ready               (res_ready),
    .res_lane_valid          (res_lane_valid),
    .res_lane_index          (res_lane_index),
    .res_lane_code           (res_lane_code),
    .res_lane_new            (res_lane_new),
    .res_lane_instance_start (res_lane_instance_start),
    .res_batch_last          (res_batch_last),
    .res_vertices            (res_vertices)
  );

  // SCRUB
  gfe_scrub_control u_scrub (
    .clk          (clk),
    .rst_n        (rst_n),
    .wrap_waiting (stage_valid && stage.wrap),
    .stage_load   (stage_load),
    .drained      (track_empty && bank_idle == '1),
    .scrub_valid  (scrub_valid),
    .scrub_set    (scrub_set),
    .scrub_done   (scrub_done),
    .wrap_hold    (wrap_hold)
  );

endmodule
