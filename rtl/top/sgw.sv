// Top level of the walker: clock center, CXL.cache port, tag pipeline, response path and eight lanes.
module sgw (
  input  logic         clk,
  input  logic         div_sync,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,  // bits 35 to 32 wait for the top's chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out,

  // CXL.cache
  input  logic         cxl_data_valid,
  output logic         cxl_data_ready,
  input  logic [8:0]   cxl_data_tag,
  input  logic [511:0] cxl_data,
  input  logic         cxl_snp_valid,
  output logic         cxl_snp_ready,
  input  logic [45:0]  cxl_snp_addr,
  output logic         cxl_req_valid,
  input  logic         cxl_req_ready,
  output logic [45:0]  cxl_req_addr,
  output logic [8:0]   cxl_req_tag,
  output logic         cxl_rsp_valid,
  input  logic         cxl_rsp_ready,
  output logic         cxl_rsp_hit,

  // queue manager and DMA
  input  logic         qm_valid,
  output logic         qm_ready,
  input  logic [127:0] qm_req,
  output logic [7:0]   dma_valid,
  input  logic [7:0]   dma_ready,
  output logic [831:0] dma_frag,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // CLOCKS AND RESETS
  logic              clk_main;
  logic              clk_h;
  logic              clk_q;
  logic              pclk_main;
  logic [1:0]        phase;
  logic [5:0]        band_rst_n;
  logic              dispatch_release;
  logic              rst_h_n;
  logic              rst_q_n;
  logic              por_clk_n;
  logic              por_h_n;
  logic [7:0]        lane_rst_n;
  logic [7:0]        lane_rst_q_n;
  logic              prst_n;
  logic              apb_reset_clk_n;
  logic              core_reset_pclk_n;

  // CXL.CACHE PORT REGISTERS
  logic              data_valid;
  logic [8:0]        data_tag;
  logic [511:0]      data_line;
  logic              reissue_note;
  logic              snoop_valid;
  logic [45:0]       snoop_addr;
  logic              req_valid;
  logic [45:0]       req_addr;
  logic [8:0]        req_tag;
  logic              req_reissue;
  logic              req_taken;
  logic              rsp_valid;
  logic              rsp_hit;
  logic              rsp_taken;

  // TAG ARRAY
  logic              tag_read_valid;
  logic [4:0]        tag_read_set;
  logic [45:0]       tag_compare_addr;
  logic [15:0][1:0]  tag_match;
  logic [4:0]        row_set_next;
  logic [15:0]       valid_row;
  logic [15:0]       release_row;
  logic [15:0]       clear_ways;

  // ORT
  logic [7:0][7:0]   check_high;
  logic [7:0][7:0]   check_low;
  logic [7:0]        check_pending;
  logic [7:0]        check_squashed;
  logic [7:0]        check_owed;
  logic              update_valid;
  logic [8:0]        update_tag;
  logic              update_reissue;
  logic [15:0]       pending_row;
  logic [15:0]       squash_ways;
  logic [7:0]        lookup_write;
  logic [7:0]        lookup_entry;
  logic [7:0][5:0]   lookup_slot;
  logic [7:0][1:0]   entry_busy;
  logic              ort_read_valid;
  logic [8:0]        ort_read_tag;
  logic [45:0]       ort_read_addr;

  // SNOOP PIPELINE
  logic              release_valid;
  logic [8:0]        release_tag;
  logic [3:0][31:0]  release_select;
  logic              release_take;
  logic [7:0]        lane_squash;
  logic [4:0]        lane_squash_set;
  logic [15:0]       lane_squash_ways;
  logic [7:0]        answer_lanes;
  logic [5:0]        answer_slot;
  logic              answer_squashed;
  logic              s2_valid;
  logic [4:0]        s2_set;
  logic              s3_snoop;
  logic [4:0]        s3_set;
  logic              flight_valid;
  logic [4:0]        flight_set;
  logic [15:0]       flight_pending;
  logic [15:0]       flight_resident;
  logic [7:0]        squash_open;
  logic              snoop_answered;

  // ALLOCATION AND REISSUE
  logic              alloc_valid;
  logic [8:0]        alloc_tag;
  logic [45:0]       alloc_addr;
  logic [45:0]       alloc_tag_addr;
  logic              reissue_valid;
  logic [8:0]        reissue_tag;

  // CONFIGURATION
  logic              cfg_enable;
  logic              cfg_prefetch;
  logic [3:0]        win_enable;
  logic [3:0][15:0]  win_base;
  logic [3:0][15:0]  win_limit;

  // WALK DISPATCH AND STATUS
  logic [7:0]        walk_lanes;
  logic [106:0]      walk;
  logic [7:0]        lane_busy;
  logic [7:0]        lane_walk_done;
  logic [7:0]        lane_squash_done;

  // LANE PORTS
  logic [7:0]        wd_valid;
  logic [7:0][106:0] wd_walk;
  logic [7:0]        lane_prefetch;
  logic [7:0]        wd_credit;
  logic [7:0]        lr_valid;
  logic [7:0][45:0]  lr_addr;
  logic [7:0]        lr_way;
  logic [7:0]        lr_credit;
  logic [7:0]        rel_valid;
  logic [7:0][5:0]   rel_slot;
  logic [7:0]        rel_ack_valid;
  logic [7:0][5:0]   rel_ack_slot;
  logic [7:0]        rel_ack_squashed;
  logic [7:0]        lane_rsp_valid;
  logic [7:0][5:0]   lane_rsp_slot;
  logic [7:0][511:0] lane_rsp_data;
  logic [7:0]        sq_valid;
  logic [7:0][4:0]   sq_set;
  logic [7:0][1:0]   sq_ways;
  logic [7:0]        sq_ack;
  logic [7:0]        st_busy;
  logic [7:0]        st_walk_done;
  logic [7:0]        st_squash;
  logic [7:0]        frag_valid;

  // CLOCK CENTER
  sgw_clocks u_clocks (
    .clk_in            (clk),
    .pclk_in           (pclk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .div_sync          (div_sync),
    .por_n             (por_n),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .clk               (clk_main),
    .clk_h             (clk_h),
    .clk_q             (clk_q),
    .pclk              (pclk_main),
    .phase             (phase),
    .band_rst_n        (band_rst_n),
    .dispatch_release  (dispatch_release),
    .rst_h_n           (rst_h_n),
    .rst_q_n           (rst_q_n),
    .por_clk_n         (por_clk_n),
    .por_h_n           (por_h_n),
    .lane_rst_n        (lane_rst_n),
    .lane_rst_q_n      (lane_rst_q_n),
    .prst_n            (prst_n),
    .apb_reset_clk_n   (apb_reset_clk_n),
    .core_reset_pclk_n (core_reset_pclk_n)
  );

  // CXL.CACHE PORT
  sgw_cxl_port u_cxl_port (
    .clk_h          (clk_h),
    .rst_h_n        (rst_h_n),
    .por_h_n        (por_h_n),
    .cxl_data_valid (cxl_data_valid),
    .cxl_data_ready (cxl_data_ready),
    .cxl_data_tag   (cxl_data_tag),
    .cxl_data       (cxl_data),
    .cxl_snp_valid  (cxl_snp_valid),
    .cxl_snp_ready  (cxl_snp_ready),
    .cxl_snp_addr   (cxl_snp_addr),
    .cxl_req_valid  (cxl_req_valid),
    .cxl_req_ready  (cxl_req_ready),
    .cxl_req_addr   (cxl_req_addr),
    .cxl_req_tag    (cxl_req_tag),
    .cxl_rsp_valid  (cxl_rsp_valid),
    .cxl_rsp_ready  (cxl_rsp_ready),
    .cxl_rsp_hit    (cxl_rsp_hit),
    .data_valid     (data_valid),
    .data_tag       (data_tag),
    .data_line      (data_line),
    .reissue_note   (reissue_note),
    .snoop_valid    (snoop_valid),
    .snoop_addr     (snoop_addr),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_reissue    (req_reissue),
    .req_taken      (req_taken),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_taken      (rsp_taken)
  );

  // TAG ARRAY
  sgw_tag_array u_tag_array (
    .clk          (clk_main),
    .rst_n        (band_rst_n[0]),
    .read_valid   (tag_read_valid),
    .read_set     (tag_read_set),
    .compare_addr (tag_compare_addr),
    .match        (tag_match),
    .row_set_next (row_set_next),
    .release_select (release_select),
    .valid_row    (valid_row),
    .release_row  (release_row),
    .clear_ways   (clear_ways),
    .write_valid  (alloc_valid),
    .write_tag    (alloc_tag),
    .write_addr   (alloc_tag_addr)
  );

  // SNOOP AND RELEASE PIPELINE
  sgw_snoop u_snoop (
    .clk              (clk_main),
    .por_n            (por_clk_n),
    .rst_n            (band_rst_n[1]),
    .phase_center     (phase[0]),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .read_valid       (tag_read_valid),
    .read_set         (tag_read_set),
    .compare_addr     (tag_compare_addr),
    .match            (tag_match),
    .row_set_next     (row_set_next),
    .valid_row        (valid_row),
    .release_row      (release_row),
    .clear_ways       (clear_ways),
    .pending_row      (pending_row),
    .squash_ways      (squash_ways),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .release_take     (release_take),
    .lane_squash      (lane_squash),
    .lane_squash_set  (lane_squash_set),
    .lane_squash_ways (lane_squash_ways),
    .answer_lanes     (answer_lanes),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .sq_ack           (sq_ack),
    .s2_valid         (s2_valid),
    .s2_set           (s2_set),
    .s3_snoop         (s3_snoop),
    .s3_set           (s3_set),
    .flight_valid     (flight_valid),
    .flight_set       (flight_set),
    .flight_pending   (flight_pending),
    .flight_resident  (flight_resident),
    .squash_open      (squash_open),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_taken        (rsp_taken),
    .snoop_answered   (snoop_answered)
  );

  // OUTSTANDING-READ TABLE
  sgw_ort u_ort (
    .clk            (clk_main),
    .por_n          (por_clk_n),
    .rst_n          (band_rst_n[2]),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_addr     (alloc_addr),
    .check_high     (check_high),
    .check_low      (check_low),
    .check_pending  (check_pending),
    .check_squashed (check_squashed),
    .check_owed     (check_owed),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .update_reissue (update_reissue),
    .snoop_read     (tag_read_valid),
    .snoop_read_set (tag_read_set),
    .pending_row    (pending_row),
    .squash_ways    (squash_ways),
    .lookup_write   (lookup_write),
    .lookup_entry   (lookup_entry),
    .lookup_slot    (lookup_slot),
    .entry_busy     (entry_busy),
    .read_valid     (ort_read_valid),
    .read_tag       (ort_read_tag),
    .read_addr      (ort_read_addr)
  );

  // RESPONSE PATH
  sgw_rsp_path u_rsp_path (
    .clk              (clk_main),
    .clk_h            (clk_h),
    .por_n            (por_clk_n),
    .rst_n            (band_rst_n[3]),
    .phase_center     (phase[0]),
    .data_valid       (data_valid),
    .data_tag         (data_tag),
    .data_line        (data_line),
    .check_high       (check_high),
    .check_low        (check_low),
    .check_pending    (check_pending),
    .check_squashed   (check_squashed),
    .check_owed       (check_owed),
    .update_valid     (update_valid),
    .update_tag       (update_tag),
    .update_reissue   (update_reissue),
    .reissue_valid    (reissue_valid),
    .reissue_tag      (reissue_tag),
    .flight_valid     (flight_valid),
    .flight_set       (flight_set),
    .flight_pending   (flight_pending),
    .lane_squash      (lane_squash),
    .lane_squash_set  (lane_squash_set),
    .lane_squash_ways (lane_squash_ways),
    .answer_lanes     (answer_lanes),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .walk_lanes       (walk_lanes),
    .walk             (walk),
    .prefetch         (cfg_prefetch),
    .busy             (lane_busy),
    .walk_done        (lane_walk_done),
    .squash_done      (lane_squash_done),
    .rsp_valid        (lane_rsp_valid),
    .rsp_slot         (lane_rsp_slot),
    .rsp_data         (lane_rsp_data),
    .sq_valid         (sq_valid),
    .sq_set           (sq_set),
    .sq_ways          (sq_ways),
    .rel_ack_valid    (rel_ack_valid),
    .rel_ack_slot     (rel_ack_slot),
    .rel_ack_squashed (rel_ack_squashed),
    .wd_valid         (wd_valid),
    .wd_walk          (wd_walk),
    .cfg_prefetch     (lane_prefetch),
    .st_busy          (st_busy),
    .st_walk_done     (st_walk_done),
    .st_squash        (st_squash)
  );

  // REQUEST ARBITER
  sgw_req_arb u_req_arb (
    .clk             (clk_main),
    .rst_n           (band_rst_n[4]),
    .por_n           (por_clk_n),
    .phase_center    (phase[0]),
    .lr_valid        (lr_valid),
    .lr_addr         (lr_addr),
    .lr_way          (lr_way),
    .lr_credit       (lr_credit),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .lookup_write    (lookup_write),
    .lookup_entry    (lookup_entry),
    .lookup_slot     (lookup_slot),
    .entry_busy      (entry_busy),
    .s2_valid        (s2_valid),
    .s2_set          (s2_set),
    .s3_snoop        (s3_snoop),
    .s3_set          (s3_set),
    .flight_valid    (flight_valid),
    .flight_set      (flight_set),
    .flight_resident (flight_resident),
    .squash_open     (squash_open),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_addr      (alloc_addr),
    .alloc_tag_addr  (alloc_tag_addr),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .release_select  (release_select),
    .release_take    (release_take),
    .reissue_valid   (reissue_valid),
    .reissue_tag     (reissue_tag),
    .read_valid      (ort_read_valid),
    .read_tag        (ort_read_tag),
    .read_addr       (ort_read_addr),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_reissue     (req_reissue),
    .req_taken       (req_taken),
    .reissue_note    (reissue_note)
  );

  // WALK DISPATCH
  sgw_dispatch u_dispatch (
    .clk        (clk_main),
    .clk_q      (clk_q),
    .release_n  (dispatch_release),
    .rst_q_n    (rst_q_n),
    .phase      (phase),
    .qm_valid   (qm_valid),
    .qm_ready   (qm_ready),
    .qm_req     (qm_req),
    .cfg_enable (cfg_enable),
    .win_enable (win_enable),
    .win_base   (win_base),
    .win_limit  (win_limit),
    .wd_valid   (walk_lanes),
    .wd_walk    (walk),
    .wd_credit  (wd_credit)
  );

  // APB REGISTERS
  sgw_apb_regs u_apb_regs (
    .pclk              (pclk_main),
    .prst_n            (prst_n),
    .core_reset_pclk_n (core_reset_pclk_n),
    .clk               (clk_main),
    .rst_n             (band_rst_n[5]),
    .apb_reset_clk_n   (apb_reset_clk_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_enable        (cfg_enable),
    .cfg_prefetch      (cfg_prefetch),
    .win_enable        (win_enable),
    .win_base          (win_base),
    .win_limit         (win_limit),
    .st_busy           (lane_busy),
    .st_walk_done      (lane_walk_done),
    .st_squash         (lane_squash_done),
    .snoop_answered    (snoop_answered)
  );

  // LANES
  // Lanes 0 to 3 form the south row and lanes 4 to 7 the north row.
  sgw_lane u_lane_0 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[0]),
    .rst_q_n          (lane_rst_q_n[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .wd_valid         (wd_valid[0]),
    .wd_walk          (wd_walk[0]),
    .wd_credit        (wd_credit[0]),
    .lr_valid         (lr_valid[0]),
    .lr_addr          (lr_addr[0]),
    .lr_way           (lr_way[0]),
    .lr_credit        (lr_credit[0]),
    .rel_valid        (rel_valid[0]),
    .rel_slot         (rel_slot[0]),
    .rel_ack_valid    (rel_ack_valid[0]),
    .rel_ack_slot     (rel_ack_slot[0]),
    .rel_ack_squashed (rel_ack_squashed[0]),
    .rsp_valid        (lane_rsp_valid[0]),
    .rsp_slot         (lane_rsp_slot[0]),
    .rsp_data         (lane_rsp_data[0]),
    .sq_valid         (sq_valid[0]),
    .sq_set           (sq_set[0]),
    .sq_ways          (sq_ways[0]),
    .sq_ack           (sq_ack[0]),
    .cfg_prefetch     (lane_prefetch[0]),
    .st_busy          (st_busy[0]),
    .st_walk_done     (st_walk_done[0]),
    .st_squash        (st_squash[0]),
    .frag_valid       (frag_valid[0]),
    .frag_ready       (dma_ready[0]),
    .frag_data        (dma_frag[103:0])
  );

  sgw_lane u_lane_1 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[1]),
    .rst_q_n          (lane_rst_q_n[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .wd_valid         (wd_valid[1]),
    .wd_walk          (wd_walk[1]),
    .wd_credit        (wd_credit[1]),
    .lr_valid         (lr_valid[1]),
    .lr_addr          (lr_addr[1]),
    .lr_way           (lr_way[1]),
    .lr_credit        (lr_credit[1]),
    .rel_valid        (rel_valid[1]),
    .rel_slot         (rel_slot[1]),
    .rel_ack_valid    (rel_ack_valid[1]),
    .rel_ack_slot     (rel_ack_slot[1]),
    .rel_ack_squashed (rel_ack_squashed[1]),
    .rsp_valid        (lane_rsp_valid[1]),
    .rsp_slot         (lane_rsp_slot[1]),
    .rsp_data         (lane_rsp_data[1]),
    .sq_valid         (sq_valid[1]),
    .sq_set           (sq_set[1]),
    .sq_ways          (sq_ways[1]),
    .sq_ack           (sq_ack[1]),
    .cfg_prefetch     (lane_prefetch[1]),
    .st_busy          (st_busy[1]),
    .st_walk_done     (st_walk_done[1]),
    .st_squash        (st_squash[1]),
    .frag_valid       (frag_valid[1]),
    .frag_ready       (dma_ready[1]),
    .frag_data        (dma_frag[207:104])
  );

  sgw_lane u_lane_2 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[2]),
    .rst_q_n          (lane_rst_q_n[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .wd_valid         (wd_valid[2]),
    .wd_walk          (wd_walk[2]),
    .wd_credit        (wd_credit[2]),
    .lr_valid         (lr_valid[2]),
    .lr_addr          (lr_addr[2]),
    .lr_way           (lr_way[2]),
    .lr_credit        (lr_credit[2]),
    .rel_valid        (rel_valid[2]),
    .rel_slot         (rel_slot[2]),
    .rel_ack_valid    (rel_ack_valid[2]),
    .rel_ack_slot     (rel_ack_slot[2]),
    .rel_ack_squashed (rel_ack_squashed[2]),
    .rsp_valid        (lane_rsp_valid[2]),
    .rsp_slot         (lane_rsp_slot[2]),
    .rsp_data         (lane_rsp_data[2]),
    .sq_valid         (sq_valid[2]),
    .sq_set           (sq_set[2]),
    .sq_ways          (sq_ways[2]),
    .sq_ack           (sq_ack[2]),
    .cfg_prefetch     (lane_prefetch[2]),
    .st_busy          (st_busy[2]),
    .st_walk_done     (st_walk_done[2]),
    .st_squash        (st_squash[2]),
    .frag_valid       (frag_valid[2]),
    .frag_ready       (dma_ready[2]),
    .frag_data        (dma_frag[311:208])
  );

  sgw_lane u_lane_3 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[3]),
    .rst_q_n          (lane_rst_q_n[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .wd_valid         (wd_valid[3]),
    .wd_walk          (wd_walk[3]),
    .wd_credit        (wd_credit[3]),
    .lr_valid         (lr_valid[3]),
    .lr_addr          (lr_addr[3]),
    .lr_way           (lr_way[3]),
    .lr_credit        (lr_credit[3]),
    .rel_valid        (rel_valid[3]),
    .rel_slot         (rel_slot[3]),
    .rel_ack_valid    (rel_ack_valid[3]),
    .rel_ack_slot     (rel_ack_slot[3]),
    .rel_ack_squashed (rel_ack_squashed[3]),
    .rsp_valid        (lane_rsp_valid[3]),
    .rsp_slot         (lane_rsp_slot[3]),
    .rsp_data         (lane_rsp_data[3]),
    .sq_valid         (sq_valid[3]),
    .sq_set           (sq_set[3]),
    .sq_ways          (sq_ways[3]),
    .sq_ack           (sq_ack[3]),
    .cfg_prefetch     (lane_prefetch[3]),
    .st_busy          (st_busy[3]),
    .st_walk_done     (st_walk_done[3]),
    .st_squash        (st_squash[3]),
    .frag_valid       (frag_valid[3]),
    .frag_ready       (dma_ready[3]),
    .frag_data        (dma_frag[415:312])
  );

  sgw_lane u_lane_4 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[4]),
    .rst_q_n          (lane_rst_q_n[4]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .wd_valid         (wd_valid[4]),
    .wd_walk          (wd_walk[4]),
    .wd_credit        (wd_credit[4]),
    .lr_valid         (lr_valid[4]),
    .lr_addr          (lr_addr[4]),
    .lr_way           (lr_way[4]),
    .lr_credit        (lr_credit[4]),
    .rel_valid        (rel_valid[4]),
    .rel_slot         (rel_slot[4]),
    .rel_ack_valid    (rel_ack_valid[4]),
    .rel_ack_slot     (rel_ack_slot[4]),
    .rel_ack_squashed (rel_ack_squashed[4]),
    .rsp_valid        (lane_rsp_valid[4]),
    .rsp_slot         (lane_rsp_slot[4]),
    .rsp_data         (lane_rsp_data[4]),
    .sq_valid         (sq_valid[4]),
    .sq_set           (sq_set[4]),
    .sq_ways          (sq_ways[4]),
    .sq_ack           (sq_ack[4]),
    .cfg_prefetch     (lane_prefetch[4]),
    .st_busy          (st_busy[4]),
    .st_walk_done     (st_walk_done[4]),
    .st_squash        (st_squash[4]),
    .frag_valid       (frag_valid[4]),
    .frag_ready       (dma_ready[4]),
    .frag_data        (dma_frag[519:416])
  );

  sgw_lane u_lane_5 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[5]),
    .rst_q_n          (lane_rst_q_n[5]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .wd_valid         (wd_valid[5]),
    .wd_walk          (wd_walk[5]),
    .wd_credit        (wd_credit[5]),
    .lr_valid         (lr_valid[5]),
    .lr_addr          (lr_addr[5]),
    .lr_way           (lr_way[5]),
    .lr_credit        (lr_credit[5]),
    .rel_valid        (rel_valid[5]),
    .rel_slot         (rel_slot[5]),
    .rel_ack_valid    (rel_ack_valid[5]),
    .rel_ack_slot     (rel_ack_slot[5]),
    .rel_ack_squashed (rel_ack_squashed[5]),
    .rsp_valid        (lane_rsp_valid[5]),
    .rsp_slot         (lane_rsp_slot[5]),
    .rsp_data         (lane_rsp_data[5]),
    .sq_valid         (sq_valid[5]),
    .sq_set           (sq_set[5]),
    .sq_ways          (sq_ways[5]),
    .sq_ack           (sq_ack[5]),
    .cfg_prefetch     (lane_prefetch[5]),
    .st_busy          (st_busy[5]),
    .st_walk_done     (st_walk_done[5]),
    .st_squash        (st_squash[5]),
    .frag_valid       (frag_valid[5]),
    .frag_ready       (dma_ready[5]),
    .frag_data        (dma_frag[623:520])
  );

  sgw_lane u_lane_6 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[6]),
    .rst_q_n          (lane_rst_q_n[6]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .wd_valid         (wd_valid[6]),
    .wd_walk          (wd_walk[6]),
    .wd_credit        (wd_credit[6]),
    .lr_valid         (lr_valid[6]),
    .lr_addr          (lr_addr[6]),
    .lr_way           (lr_way[6]),
    .lr_credit        (lr_credit[6]),
    .rel_valid        (rel_valid[6]),
    .rel_slot         (rel_slot[6]),
    .rel_ack_valid    (rel_ack_valid[6]),
    .rel_ack_slot     (rel_ack_slot[6]),
    .rel_ack_squashed (rel_ack_squashed[6]),
    .rsp_valid        (lane_rsp_valid[6]),
    .rsp_slot         (lane_rsp_slot[6]),
    .rsp_data         (lane_rsp_data[6]),
    .sq_valid         (sq_valid[6]),
    .sq_set           (sq_set[6]),
    .sq_ways          (sq_ways[6]),
    .sq_ack           (sq_ack[6]),
    .cfg_prefetch     (lane_prefetch[6]),
    .st_busy          (st_busy[6]),
    .st_walk_done     (st_walk_done[6]),
    .st_squash        (st_squash[6]),
    .frag_valid       (frag_valid[6]),
    .frag_ready       (dma_ready[6]),
    .frag_data        (dma_frag[727:624])
  );

  sgw_lane u_lane_7 (
    .clk              (clk_main),
    .clk_q            (clk_q),
    .rst_n            (lane_rst_n[7]),
    .rst_q_n          (lane_rst_q_n[7]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .wd_valid         (wd_valid[7]),
    .wd_walk          (wd_walk[7]),
    .wd_credit        (wd_credit[7]),
    .lr_valid         (lr_valid[7]),
    .lr_addr          (lr_addr[7]),
    .lr_way           (lr_way[7]),
    .lr_credit        (lr_credit[7]),
    .rel_valid        (rel_valid[7]),
    .rel_slot         (rel_slot[7]),
    .rel_ack_valid    (rel_ack_valid[7]),
    .rel_ack_slot     (rel_ack_slot[7]),
    .rel_ack_squashed (rel_ack_squashed[7]),
    .rsp_valid        (lane_rsp_valid[7]),
    .rsp_slot         (lane_rsp_slot[7]),
    .rsp_data         (lane_rsp_data[7]),
    .sq_valid         (sq_valid[7]),
    .sq_set           (sq_set[7]),
    .sq_ways          (sq_ways[7]),
    .sq_ack           (sq_ack[7]),
    .cfg_prefetch     (lane_prefetch[7]),
    .st_busy          (st_busy[7]),
    .st_walk_done     (st_walk_done[7]),
    .st_squash        (st_squash[7]),
    .frag_valid       (frag_valid[7]),
    .frag_ready       (dma_ready[7]),
    .frag_data        (dma_frag[831:728])
  );

  // DMA VALID
  // Each lane's fragment valid is gated with that lane's clk_q reset, so
  // dma_valid falls on the clk_q edge on which the lane enters reset.
  assign dma_valid = frag_valid & lane_rst_q_n;

  // SCAN
  // The top's own chains are not stitched yet.
  assign scan_out[35:32] = 4'b0000;

endmodule
