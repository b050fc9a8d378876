module xcheck_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcheck_pkg::*;

  // RUN SETTINGS
  real    period_ns = 0.78125;
  real    drive_ns;
  real    sample_ns;
  int     reset_q_cycles = 8;   // clk_q cycles in reset
  int     run_cycles = 1024;    // clk cycles checked after the reset
  int     window_cycle = 8;     // first checked clk cycle, two clk_q cycles into the reset
  xcheck_record record;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_q_cycles=%d", reset_q_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    drive_ns = period_ns / 8.0;
    sample_ns = period_ns * 3.0 / 8.0;
  end

  // CLOCKS
  // clk_q comes from a register on clk, as at the top's clock center, so it
  // rises after the clk registers of the same edge have updated.
  logic       clk = 0;
  logic       clk_q = 0;
  logic [1:0] phase = 0;
  longint     cycle = 0;

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    phase <= phase + 2'd1;
    clk_q <= phase[1];
  end

  // IDLE INPUTS
  logic         rst_n = 0;
  logic         rst_q_n = 0;
  logic [3:0]   scan_out;
  logic         wd_credit;
  logic         lr_valid;
  logic [45:0]  lr_addr;
  logic         lr_way;
  logic         rel_valid;
  logic [5:0]   rel_slot;
  logic         sq_ack;
  logic         st_busy;
  logic         st_walk_done;
  logic         st_squash;
  logic         frag_valid;
  logic [103:0] frag_data;

  // DESIGN
  sgw_lane dut (
    .clk              (clk),
    .clk_q            (clk_q),
    .rst_n            (rst_n),
    .rst_q_n          (rst_q_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .wd_valid         (1'b0),
    .wd_walk          (107'd0),
    .wd_credit        (wd_credit),
    .lr_valid         (lr_valid),
    .lr_addr          (lr_addr),
    .lr_way           (lr_way),
    .lr_credit        (1'b0),
    .rel_valid        (rel_valid),
    .rel_slot         (rel_slot),
    .rel_ack_valid    (1'b0),
    .rel_ack_slot     (6'd0),
    .rel_ack_squashed (1'b0),
    .rsp_valid        (1'b0),
    .rsp_slot         (6'd0),
    .rsp_data         (512'd0),
    .sq_valid         (1'b0),
    .sq_set           (5'd0),
    .sq_ways          (2'd0),
    .sq_ack           (sq_ack),
    .cfg_prefetch     (1'b1),
    .st_busy          (st_busy),
    .st_walk_done     (st_walk_done),
    .st_squash        (st_squash),
    .frag_valid       (frag_valid),
    .frag_ready       (1'b1),
    .frag_data        (frag_data)
  );

  // CHECKED OUTPUTS
  // lr_addr, lr_way, rel_slot and frag_data are payload, qualified by their
  // valid, and are left unchecked. An idle lane never raises those valids.
  string checked[$] = '{"wd_credit", "lr_valid", "rel_valid", "sq_ack", "st_busy", "st_walk_done",
                         "st_squash", "frag_valid", "scan_out"};

  initial begin
    record = new();
    foreach (checked[i])
      record.declare(checked[i]);
  end

  always @(posedge clk) begin
    bit window;
    cycle++;
    #(sample_ns);
    window = cycle >= window_cycle;
    record.observe("wd_credit", $isunknown(wd_credit), window, cycle);
    record.observe("lr_valid", $isunknown(lr_valid), window, cycle);
    record.observe("rel_valid", $isunknown(rel_valid), window, cycle);
    record.observe("sq_ack", $isunknown(sq_ack), window, cycle);
    record.observe("st_busy", $isunknown(st_busy), window, cycle);
    record.observe("st_walk_done", $isunknown(st_walk_done), window, cycle);
    record.observe("st_squash", $isunknown(st_squash), window, cycle);
    record.observe("frag_valid", $isunknown(frag_valid), window, cycle);
    record.observe("scan_out", $isunknown(scan_out), window, cycle);
  end

  // RESET AND RUN
  // Both resets end together just after a clk_q edge, as the top's reset
  // registers release them.
  initial begin
    longint release_cycle;
    repeat (reset_q_cycles) @(posedge clk_q);
    #(drive_ns);
    rst_n = 1;
    rst_q_n = 1;
    release_cycle = cycle;
    $display("XCHECK reset released at clk cycle %0d, checks from cycle %0d", release_cycle, window_cycle);
    wait (cycle >= release_cycle + run_cycles);
    #(period_ns / 2.0);
    if (record.report("clk", cycle)) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #1ps;
    #(period_ns * (4 * reset_q_cycles + run_cycles + 2000));
    void'(record.report("clk", cycle));
    $error("the run did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
