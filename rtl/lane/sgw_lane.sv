// Lane partition: walk admission, engines, line slots and the fragment stream of one lane.
module sgw_lane
  import sgw_lane_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         clk_q,
  input  logic         rst_n,
  input  logic         rst_q_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         wd_valid,
  input  logic [106:0] wd_walk,
  output logic         wd_credit,

  output logic         lr_valid,
  output logic [45:0]  lr_addr,
  output logic         lr_way,
  input  logic         lr_credit,

  output logic         rel_valid,
  output logic [5:0]   rel_slot,
  input  logic         rel_ack_valid,
  input  logic [5:0]   rel_ack_slot,
  input  logic         rel_ack_squashed,

  input  logic         rsp_valid,
  input  logic [5:0]   rsp_slot,
  input  logic [511:0] rsp_data,

  input  logic         sq_valid,
  input  logic [4:0]   sq_set,
  input  logic [1:0]   sq_ways,
  output logic         sq_ack,

  input  logic         cfg_prefetch,
  output logic         st_busy,
  output logic         st_walk_done,
  output logic         st_squash,

  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [103:0] frag_data
);

  // Chains are stitched after the floorplan.
  assign scan_out = 4'b0000;

  // LOCAL RESET
  // rst_n is registered once more here, so that its wide fan-out has a whole
  // cycle; the lane leaves reset a cycle after the top.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // SEGMENT BUFFER WRITE
  logic         line_write;
  logic [5:0]   line_write_slot;
  logic [511:0] line_write_data;

  // SEGMENT BUFFER READ
  logic [ENGINES-1:0]      read_request;
  logic [ENGINES-1:0][5:0] read_slot;
  logic [ENGINES-1:0][1:0] read_index;
  logic [ENGINES-1:0]      read_grant;
  logic [ENGINES-1:0]      desc_valid;
  logic [103:0]            desc_data;  // identifier, length and address of a descriptor

  // CONTEXT STORE
  logic        ctx_read;
  logic [6:0]  ctx_read_walk;
  walk_state_t ctx_read_state;
  logic        release_ctx_write;
  logic [6:0]  release_ctx_walk;
  walk_state_t release_ctx_state;
  logic        admit_ctx_write;
  logic [6:0]  admit_ctx_walk;
  walk_state_t admit_ctx_state;
  logic        admit_ctx_grant;

  // SQUASH
  logic        squash_apply;
  logic [4:0]  squash_set;
  logic [1:0]  squash_ways;
  logic [63:0] squash_mask;

  // ADMISSION
  logic         admit_frag_valid;
  logic [103:0] admit_frag_data;
  logic         admit_frag_grant;
  logic         admit_demand;
  logic [6:0]   admit_demand_walk;

  // SCHEDULER
  logic [63:0]             slot_ready;
  logic [63:0][6:0]        slot_owner;
  logic                    dispatch;
  logic [5:0]              dispatch_slot;
  logic [ENGINES-1:0]      engine_idle;
  logic [ENGINES-1:0]      engine_start;
  logic [5:0]              start_slot;
  logic [6:0]              start_walk;
  logic                    fifo_reserve;
  logic                    fifo_can_reserve;
  logic                    demand_request;
  logic [6:0]              demand_walk;
  logic [45:0]             demand_line;
  logic [4:0]              demand_set;

  // SLOT EVENTS
  logic [3:0]       slot_demand;
  logic [3:0][6:0]  slot_demand_walk;
  logic             unparsed_request;
  logic [5:0]       unparsed_slot;
  logic             deposit_event;
  logic [5:0]       deposit_event_slot;
  logic             answer_event;
  logic [5:0]       answer_event_slot;
  logic             walk_event;
  logic [6:0]       walk_event_walk;
  logic [1:0]       walk_event_kind;
  logic             walk_done;
  logic [6:0]       walk_done_walk;
  logic             release_mark;
  logic [5:0]       release_mark_slot;

  // ENGINE OUTPUTS
  logic [ENGINES-1:0]          eng_frag_valid;
  logic [ENGINES-1:0][103:0]   eng_frag_data;
  logic [ENGINES-1:0][5:0]     eng_frag_slot;
  logic [ENGINES-1:0]          eng_frag_grant;
  logic [ENGINES-1:0]          eng_deposit;
  logic [ENGINES-1:0][5:0]     eng_deposit_slot;
  logic [ENGINES-1:0][6:0]     eng_deposit_walk;
  walk_state_t [ENGINES-1:0]   eng_deposit_state;
  logic [ENGINES-1:0][1:0]     eng_deposit_kind;
  logic [ENGINES-1:0]          eng_deposit_grant;
  logic [ENGINES-1:0]          eng_hint;
  logic [ENGINES-1:0][6:0]     eng_hint_walk;
  logic [ENGINES-1:0][45:0]    eng_hint_line;
  logic [ENGINES-1:0][1:0]     eng_hint_count;
  logic [ENGINES-1:0]          eng_hint_taken;
  logic                        release_hint;
  logic [6:0]                  release_hint_walk;
  logic [45:0]                 release_hint_line;
  logic [1:0]                  release_hint_count;
  logic                        release_hint_taken;
  logic [ENGINES-1:0]          eng_unreserve;
  logic [ENGINES-1:0][2:0]     eng_unreserve_count;

  // FRAGMENT CROSSING
  logic         transfer_valid;
  logic [103:0] transfer_data;
  logic         phase_toggle;
  logic         credit_toggle;

  // RESPONSE CAPTURE
  sgw_lane_rsp_capture u_rsp_capture (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .rsp_valid       (rsp_valid),
    .rsp_slot        (rsp_slot),
    .rsp_data        (rsp_data),
    .line_write      (line_write),
    .line_write_slot (line_write_slot),
    .line_write_data (line_write_data)
  );

  // SEGMENT BUFFER
  sgw_lane_segbuf #(
    .ENGINES (ENGINES)
  ) u_segbuf (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .write        (line_write),
    .write_slot   (line_write_slot),
    .write_data   (line_write_data),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .read_grant   (read_grant),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data)
  );

  // CONTEXT STORE
  sgw_lane_context u_context (
    .clk                 (clk),
    .release_write       (release_ctx_write),
    .release_write_walk  (release_ctx_walk),
    .release_write_state (release_ctx_state),
    .admit_write         (admit_ctx_write),
    .admit_write_walk    (admit_ctx_walk),
    .admit_write_state   (admit_ctx_state),
    .admit_write_grant   (admit_ctx_grant),
    .read                (ctx_read),
    .read_walk           (ctx_read_walk),
    .read_state          (ctx_read_state)
  );

  // WALK ADMISSION
  sgw_lane_admit u_admit (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .wd_valid          (wd_valid),
    .wd_walk           (wd_walk),
    .wd_credit         (wd_credit),
    .ctx_write         (admit_ctx_write),
    .ctx_write_walk    (admit_ctx_walk),
    .ctx_write_state   (admit_ctx_state),
    .ctx_write_grant   (admit_ctx_grant),
    .frag_valid        (admit_frag_valid),
    .frag_data         (admit_frag_data),
    .frag_grant        (admit_frag_grant),
    .demand            (admit_demand),
    .demand_walk       (admit_demand_walk),
    .walk_done         (walk_done),
    .walk_done_walk    (walk_done_walk),
    .st_busy           (st_busy)
  );

  // WALK SCHEDULER
  sgw_lane_sched #(
    .ENGINES (ENGINES)
  ) u_sched (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .slot_ready       (slot_ready),
    .slot_owner       (slot_owner),
    .squash_mask      (squash_mask),
    .squash_apply     (squash_apply),
    .squash_set       (squash_set),
    .squash_ways      (squash_ways),
    .engine_idle      (engine_idle),
    .fifo_can_reserve (fifo_can_reserve),
    .fifo_reserve     (fifo_reserve),
    .dispatch         (dispatch),
    .dispatch_slot    (dispatch_slot),
    .engine_start     (engine_start),
    .start_slot       (start_slot),
    .start_walk       (start_walk),
    .ctx_read         (ctx_read),
    .ctx_read_walk    (ctx_read_walk),
    .ctx_read_line    (ctx_read_state.line),
    .admit_demand     (admit_demand),
    .admit_demand_walk(admit_demand_walk),
    .slot_demand      (slot_demand),
    .slot_demand_walk (slot_demand_walk),
    .demand_request   (demand_request),
    .demand_walk      (demand_walk),
    .demand_line      (demand_line),
    .demand_set       (demand_set)
  );

  // WALK ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sgw_lane_engine u_engine (
      .clk              (clk),
      .rst_n            (lane_rst_n),
      .start            (engine_start[e]),
      .start_slot       (start_slot),
      .start_walk       (start_walk),
      .ctx_state        (ctx_read_state),
      .idle             (engine_idle[e]),
      .read_request     (read_request[e]),
      .read_slot        (read_slot[e]),
      .read_index       (read_index[e]),
      .read_grant       (read_grant[e]),
      .desc_valid       (desc_valid[e]),
      .desc_data        (desc_data),
      .squash_apply     (squash_apply),
      .squash_set       (squash_set),
      .squash_ways      (squash_ways),
      .frag_valid       (eng_frag_valid[e]),
      .frag_data        (eng_frag_data[e]),
      .frag_slot        (eng_frag_slot[e]),
      .frag_grant       (eng_frag_grant[e]),
      .deposit          (eng_deposit[e]),
      .deposit_slot     (eng_deposit_slot[e]),
      .deposit_walk     (eng_deposit_walk[e]),
      .deposit_state    (eng_deposit_state[e]),
      .deposit_kind     (eng_deposit_kind[e]),
      .deposit_grant    (eng_deposit_grant[e]),
      .hint             (eng_hint[e]),
      .hint_walk        (eng_hint_walk[e]),
      .hint_line        (eng_hint_line[e]),
      .hint_count       (eng_hint_count[e]),
      .hint_taken       (eng_hint_taken[e]),
      .unreserve        (eng_unreserve[e]),
      .unreserve_count  (eng_unreserve_count[e])
    );
  end

  // PREFETCHER AND SLOTS
  sgw_lane_prefetch #(
    .ENGINES (ENGINES)
  ) u_prefetch (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .cfg_prefetch      (cfg_prefetch),
    .lr_valid          (lr_valid),
    .lr_addr           (lr_addr),
    .lr_way            (lr_way),
    .lr_credit         (lr_credit),
    .line_write        (line_write),
    .line_write_slot   (line_write_slot),
    .squash_apply      (squash_apply),
    .squash_set        (squash_set),
    .squash_ways       (squash_ways),
    .squash_mask       (squash_mask),
    .dispatch          (dispatch),
    .dispatch_slot     (dispatch_slot),
    .deposit_event     (deposit_event),
    .deposit_slot      (deposit_event_slot),
    .answer_event      (answer_event),
    .answer_slot       (answer_event_slot),
    .walk_event        (walk_event),
    .walk_event_walk   (walk_event_walk),
    .walk_event_kind   (walk_event_kind),
    .demand_request    (demand_request),
    .demand_walk       (demand_walk),
    .demand_line       (demand_line),
    .demand_set        (demand_set),
    .hint              ({release_hint, eng_hint}),
    .hint_walk         ({release_hint_walk, eng_hint_walk}),
    .hint_line         ({release_hint_line, eng_hint_line}),
    .hint_count        ({release_hint_count, eng_hint_count}),
    .hint_taken        ({release_hint_taken, eng_hint_taken}),
    .slot_ready        (slot_ready),
    .slot_owner        (slot_owner),
    .slot_demand       (slot_demand),
    .slot_demand_walk  (slot_demand_walk),
    .unparsed_request  (unparsed_request),
    .unparsed_slot     (unparsed_slot)
  );

  // RELEASE TABLE
  sgw_lane_release #(
    .ENGINES (ENGINES)
  ) u_release (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .deposit           (eng_deposit),
    .deposit_slot      (eng_deposit_slot),
    .deposit_walk      (eng_deposit_walk),
    .deposit_state     (eng_deposit_state),
    .deposit_kind      (eng_deposit_kind),
    .deposit_grant     (eng_deposit_grant),
    .unparsed_request  (unparsed_request),
    .unparsed_slot     (unparsed_slot),
    .deposit_event     (deposit_event),
    .deposit_event_slot(deposit_event_slot),
    .rel_valid         (rel_valid),
    .rel_slot          (rel_slot),
    .rel_ack_valid     (rel_ack_valid),
    .rel_ack_slot      (rel_ack_slot),
    .rel_ack_squashed  (rel_ack_squashed),
    .answer_event      (answer_event),
    .answer_event_slot (answer_event_slot),
    .release_mark      (release_mark),
    .release_mark_slot (release_mark_slot),
    .ctx_write         (release_ctx_write),
    .ctx_write_walk    (release_ctx_walk),
    .ctx_write_state   (release_ctx_state),
    .walk_event        (walk_event),
    .walk_event_walk   (walk_event_walk),
    .walk_event_kind   (walk_event_kind),
    .walk_done         (walk_done),
    .walk_done_walk    (walk_done_walk),
    .hint              (release_hint),
    .hint_walk         (release_hint_walk),
    .hint_line         (release_hint_line),
    .hint_count        (release_hint_count),
    .hint_taken        (release_hint_taken),
    .st_walk_done      (st_walk_done)
  );

  // SQUASH UNIT
  sgw_lane_squash u_squash (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .sq_valid     (sq_valid),
    .sq_set       (sq_set),
    .sq_ways      (sq_ways),
    .sq_ack       (sq_ack),
    .st_squash    (st_squash),
    .squash_apply (squash_apply),
    .squash_set   (squash_set),
    .squash_ways  (squash_ways),
    .squash_mask  (squash_mask)
  );

  // FRAGMENT FIFO
  sgw_lane_frag_fifo #(
    .ENGINES (ENGINES)
  ) u_frag_fifo (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .write_valid       ({admit_frag_valid, eng_frag_valid}),
    .write_data        ({admit_frag_data, eng_frag_data}),
    .write_slot        ({6'd0, eng_frag_slot}),
    .write_grant       ({admit_frag_grant, eng_frag_grant}),
    .reserve           (fifo_reserve),
    .can_reserve       (fifo_can_reserve),
    .unreserve         (eng_unreserve),
    .unreserve_count   (eng_unreserve_count),
    .squash_apply      (squash_apply),
    .squash_set        (squash_set),
    .squash_ways       (squash_ways),
    .release_mark      (release_mark),
    .release_mark_slot (release_mark_slot),
    .phase_toggle      (phase_toggle),
    .credit_toggle     (credit_toggle),
    .transfer_valid    (transfer_valid),
    .transfer_data     (transfer_data)
  );

  // CLK_Q OUTPUT STAGE
  sgw_lane_frag_out u_frag_out (
    .clk_q         (clk_q),
    .rst_q_n       (rst_q_n),
    .transfer_valid (transfer_valid),
    .transfer_data  (transfer_data),
    .phase_toggle  (phase_toggle),
    .credit_toggle (credit_toggle),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data)
  );

  logic unused_scan;
  assign unused_scan = ^{scan_mode, scan_en, scan_in};

endmodule
