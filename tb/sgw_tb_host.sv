module sgw_tb_host
  import sgw_pkg::*;
  import sgw_ref_pkg::*;
(
  input  logic         clk_h,
  input  logic         in_reset,
  input  logic         reset_settled,
  input  var real      drive_ns,
  input  var real      sample_ns,

  output logic         cxl_data_valid,
  input  logic         cxl_data_ready,
  output logic [8:0]   cxl_data_tag,
  output logic [511:0] cxl_data,

  output logic         cxl_snp_valid,
  input  logic         cxl_snp_ready,
  output logic [45:0]  cxl_snp_addr,

  input  logic         cxl_req_valid,
  output logic         cxl_req_ready,
  input  logic [45:0]  cxl_req_addr,
  input  logic [8:0]   cxl_req_tag,

  input  logic         cxl_rsp_valid,
  output logic         cxl_rsp_ready,
  input  logic         cxl_rsp_hit
);

  timeunit 1ns;
  timeprecision 1ps;

  // POLICY
  int  latency_min = 96;
  int  latency_max = 96;
  int  release_latency = 4;
  int  req_ready_pct = 100;
  int  rsp_ready_pct = 100;
  int  data_gap_pct = 0;
  int  snoop_gap_pct = 0;
  bit  rsp_ready_hold_low = 0;
  bit  req_ready_hold_low = 0;
  bit  rush = 0;                   // present waiting data at once
  bit  freeze = 0;                 // present no new data
  bit  held[logic [45:0]];
  sgw_random rng;

  // STATE
  longint   edge_count = 0;
  realtime  edge_time;
  sgw_read  waiting[$];
  sgw_read  current;
  sgw_snoop snoop_queue[$];
  sgw_read  strays[$];
  int       stray_turn = 0;
  sgw_snoop snoop_current;
  longint   rsp_low_edge = 0;
  int       max_unanswered = 0;

  logic         s_req_valid;
  logic [45:0]  s_req_addr;
  logic [8:0]   s_req_tag;
  logic         s_rsp_valid;
  logic         s_rsp_hit;
  logic         s_data_ready;
  logic         s_snp_ready;
  logic         hold_req;
  logic [54:0]  hold_req_payload;
  logic         hold_rsp;
  logic         hold_rsp_hit;
  sgw_read      accepted_read;
  int           req_held_edges = 0;
  logic [2:0]   reissues_waiting = '0;
  bit           data_hold_missed = 0;
  logic         last_data_ready = 0;
  logic         last_snp_ready = 0;
  bit           last_in_reset = 0;

  // TEST INTERFACE
  function automatic void hold_line(input logic [45:0] line);
    held[line] = 1;
  endfunction

  function automatic void release_line(input logic [45:0] line);
    held.delete(line);
    foreach (waiting[i])
      if (waiting[i].line == line && waiting[i].held) begin
        waiting[i].held = 0;
        waiting[i].due_edge = edge_count + release_latency;
      end
  endfunction

  function automatic sgw_snoop snoop(input logic [45:0] line, input int expect_hit);
    sgw_snoop s = new();
    s.line = line;
    s.expect_hit = expect_hit;
    s.after_data = 0;
    s.delay = 0;
    snoop_queue.push_back(s);
    return s;
  endfunction

  // A snoop that waits until the host presents data of the line, then
  // delay more cycles, so it can meet that data in the pipeline.
  function automatic sgw_snoop snoop_with_data(input logic [45:0] line, input int delay, input int expect_hit);
    sgw_snoop s = snoop(line, expect_hit);
    s.after_data = 1;
    s.delay = delay;
    return s;
  endfunction

  // Data for a tag with no read outstanding, sent in turn with the other
  // strays whenever no read is due, until a RdShared takes the tag.
  function automatic void add_stray(input logic [8:0] tag, input logic [45:0] line);
    strays.push_back(model.stray(tag, line));
  endfunction

  function automatic void clear_strays();
    strays.delete();
  endfunction

  // A cold reset of the block ends every read and snoop of the link.
  function automatic void cold_reset();
    waiting.delete();
    current = null;
    snoop_current = null;
    snoop_queue.delete();
    held.delete();
  endfunction

  function automatic bit quiet();
    return snoop_queue.size() == 0 && snoop_current == null && model.unanswered.size() == 0;
  endfunction

  function automatic bit line_received(input logic [45:0] line, input int lane);
    if (!model.lines.exists(line))
      return 0;
    return model.lines[line].last_delivery_edge[lane] != 0;
  endfunction

  function automatic bit line_requested(input logic [45:0] line);
    for (int tag = 0; tag < TAGS; tag++)
      if (model.outstanding[tag] != null && model.outstanding[tag].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit line_requested_any();
    for (int tag = 0; tag < TAGS; tag++)
      if (model.outstanding[tag] != null && !model.outstanding[tag].held)
        return 1;
    return 0;
  endfunction

  // DATA CHOICE
  function automatic sgw_read next_read();
    int best = -1;
    if (freeze)
      return null;
    foreach (waiting[i])
      if (!waiting[i].held && (rush || waiting[i].due_edge <= edge_count) &&
          (best < 0 || waiting[i].due_edge < waiting[best].due_edge))
        best = i;
    if (best < 0)
      return null;
    next_read = waiting[best];
    waiting.delete(best);
  endfunction

  // PORT LOOP
  initial begin
    cxl_data_valid = 0;
    cxl_data_tag = '0;
    cxl_data = '0;
    cxl_snp_valid = 0;
    cxl_snp_addr = '0;
    cxl_req_ready = 0;
    cxl_rsp_ready = 0;
    s_req_valid = 0;
    s_rsp_valid = 0;
    s_data_ready = 0;
    s_snp_ready = 0;
    hold_req = 0;
    hold_rsp = 0;
    current = null;
    snoop_current = null;
    if (rng == null)
      rng = new(1);
    forever begin
      @(posedge clk_h);
      edge_count++;
      edge_time = $realtime;
      #(drive_ns);

      // RdShared
      if (s_req_valid && cxl_req_ready) begin
        accepted_read = model.read_accepted(s_req_tag, s_req_addr, edge_count);
        accepted_read.due_edge = edge_count + rng.range(latency_min, latency_max) - 1;
        accepted_read.held = held.exists(s_req_addr);
        waiting.push_back(accepted_read);
        for (int i = strays.size() - 1; i >= 0; i--)
          if (strays[i].tag == s_req_tag)
            strays.delete(i);
      end

      // data
      if (cxl_data_valid && s_data_ready) begin
        if (current.stray)
          model.stray_accepted(current, edge_count);
        else
          model.data_accepted(current.tag, edge_count);
        current = null;
      end

      // Two or more dropped data whose RdShared waits behind cxl_req_ready
      // held low, seen at each of the last three edges.
      req_held_edges = cxl_req_ready ? 0 : req_held_edges + 1;
      reissues_waiting = {reissues_waiting[1:0], model.reissues_due >= 2 && !model.in_warm_reset};

      // snoop response
      if (!cxl_rsp_ready)
        rsp_low_edge = edge_count;
      if (s_rsp_valid && cxl_rsp_ready)
        void'(model.response(s_rsp_hit, edge_count, edge_time, rsp_low_edge));

      // snoop
      if (cxl_snp_valid && s_snp_ready) begin
        model.snoop_accepted(snoop_current, edge_count, edge_time);
        snoop_current = null;
      end
      if (model.unanswered.size() > max_unanswered)
        max_unanswered = model.unanswered.size();

      // drive data
      if (current == null && !rng.chance(data_gap_pct)) begin
        current = next_read();
        if (current != null) begin
          model.present(current);
          foreach (snoop_queue[i])
            if (snoop_queue[i].after_data && !snoop_queue[i].triggered && snoop_queue[i].line == current.line) begin
              snoop_queue[i].triggered = 1;
              snoop_queue[i].trigger_edge = edge_count + snoop_queue[i].delay;
            end
        end
      end
      if (current == null && strays.size() != 0 && !freeze) begin
        stray_turn = (stray_turn + 1) % strays.size();
        current = strays[stray_turn];
      end
      // Null objects are tested in an if, not a ?:, because a coverage
      // build evaluates both arms of a ?:.
      cxl_data_valid = (current != null);
      cxl_data_tag = '0;
      cxl_data = '0;
      if (current != null) begin
        cxl_data_tag = current.tag;
        cxl_data = current.data;
      end

      // drive snoop
      if (snoop_current == null && snoop_queue.size() != 0 && !rng.chance(snoop_gap_pct)) begin
        if (!snoop_queue[0].after_data || (snoop_queue[0].triggered && edge_count >= snoop_queue[0].trigger_edge)) begin
          snoop_current = snoop_queue[0];
          void'(snoop_queue.pop_front());
        end
      end
      cxl_snp_valid = (snoop_current != null);
      cxl_snp_addr = '0;
      if (snoop_current != null)
        cxl_snp_addr = snoop_current.line;

      // readies
      cxl_req_ready = powered && !req_ready_hold_low && rng.chance(req_ready_pct);
      cxl_rsp_ready = powered && !rsp_ready_hold_low && rng.chance(rsp_ready_pct);

      #(sample_ns - drive_ns);
      s_req_valid = cxl_req_valid;
      s_req_addr = cxl_req_addr;
      s_req_tag = cxl_req_tag;
      s_rsp_valid = cxl_rsp_valid;
      s_rsp_hit = cxl_rsp_hit;
      s_data_ready = cxl_data_ready;
      s_snp_ready = cxl_snp_ready;

      // handshake rules
      if (hold_req && !in_reset && (!s_req_valid || {s_req_addr, s_req_tag} != hold_req_payload))
        fail($sformatf("cxl_req changed while valid and not ready (tag %03h)", hold_req_payload[8:0]));
      hold_req = s_req_valid && !cxl_req_ready;
      hold_req_payload = {s_req_addr, s_req_tag};
      if (hold_rsp && !in_reset && (!s_rsp_valid || s_rsp_hit != hold_rsp_hit))
        fail("cxl_rsp changed while valid and not ready");
      hold_rsp = s_rsp_valid && !cxl_rsp_ready;
      hold_rsp_hit = s_rsp_hit;
      if ($isunknown({s_req_valid, s_rsp_valid, s_data_ready, s_snp_ready}) && !in_reset && clocks_settled)
        fail("CXL.cache valid or ready is unknown out of reset");

      // Data held while squashed reads wait. The ready is registered and the
      // drop of a data is known only after its tag check, so two more data
      // may be taken after the one that makes two waiting reads, and the
      // ready must be low from the second clk_h edge after it.
      if (s_data_ready === 1'b1 && reissues_waiting == 3'b111 && req_held_edges >= 3 && !in_reset) begin
        if (!data_hold_missed)
          fail($sformatf("cxl_data_ready high on clk_h edge %0d while %0d squashed reads have waited for their RdShared behind cxl_req_ready low for 3 edges",
                         edge_count, model.reissues_due));
        data_hold_missed = 1;
      end else if (reissues_waiting == 3'b000)
        data_hold_missed = 0;

      // A ready that the reset brought down rises only after the reset.
      // A rise on the first clk_h edge after the pin falls is allowed.
      if (clocks_settled && in_reset && last_in_reset && ((s_data_ready === 1'b1 && last_data_ready === 1'b0) ||
                                                          (s_snp_ready === 1'b1 && last_snp_ready === 1'b0)))
        fail($sformatf("CXL.cache ready rose in reset: data_ready %b to %b, snp_ready %b to %b", last_data_ready,
                       s_data_ready, last_snp_ready, s_snp_ready));
      last_data_ready = s_data_ready;
      last_snp_ready = s_snp_ready;
      last_in_reset = in_reset;

      // quiet in reset
      if (reset_settled && (s_req_valid !== 1'b0 || s_rsp_valid !== 1'b0 || s_data_ready !== 1'b0 ||
                                 s_snp_ready !== 1'b0))
        fail($sformatf("CXL.cache port active in reset: req_valid %b rsp_valid %b data_ready %b snp_ready %b",
                       s_req_valid, s_rsp_valid, s_data_ready, s_snp_ready));
    end
  end

endmodule
