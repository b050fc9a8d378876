module xcheck_sgw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcheck_pkg::*;

  // RUN SETTINGS
  real    period_ns = 0.78125;
  real    drive_ns;
  real    sample_ns;
  int     release_phase = 0;   // extra clk cycles before the reset ends, 0 to 3
  int     run_cycles = 1024;   // clk cycles checked after the reset, at least
  int     settle_cycles = 8;   // clk cycles from div_sync to the first check
  xcheck_record record;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("release_phase=%d", release_phase));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    drive_ns = period_ns / 8.0;
    sample_ns = period_ns * 3.0 / 8.0;
  end

  // CLOCKS
  logic   clk = 0;
  logic   pclk = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  longint sync_cycle = -1;

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  // pclk is asynchronous to clk, so it starts from an offset
  initial begin
    #0.3ns;
    forever begin
      #5.0ns;
      pclk = ~pclk;
    end
  end

  // PORTS
  logic         div_sync = 0;
  logic         por_n = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic [35:0]  scan_out;
  logic         cxl_data_ready;
  logic         cxl_snp_ready;
  logic         cxl_req_valid;
  logic [45:0]  cxl_req_addr;
  logic [8:0]   cxl_req_tag;
  logic         cxl_rsp_valid;
  logic         cxl_rsp_hit;
  logic         qm_ready;
  logic [7:0]   dma_valid;
  logic [831:0] dma_frag;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // DESIGN
  // Every input but the clocks, resets, div_sync and APB is held at its idle
  // value: no valids, every ready high.
  sgw dut (
    .clk            (clk),
    .div_sync       (div_sync),
    .pclk           (pclk),
    .scan_clk       (1'b0),
    .por_n          (por_n),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .cxl_data_valid (1'b0),
    .cxl_data_ready (cxl_data_ready),
    .cxl_data_tag   (9'd0),
    .cxl_data       (512'd0),
    .cxl_snp_valid  (1'b0),
    .cxl_snp_ready  (cxl_snp_ready),
    .cxl_snp_addr   (46'd0),
    .cxl_req_valid  (cxl_req_valid),
    .cxl_req_ready  (1'b1),
    .cxl_req_addr   (cxl_req_addr),
    .cxl_req_tag    (cxl_req_tag),
    .cxl_rsp_valid  (cxl_rsp_valid),
    .cxl_rsp_ready  (1'b1),
    .cxl_rsp_hit    (cxl_rsp_hit),
    .qm_valid       (1'b0),
    .qm_ready       (qm_ready),
    .qm_req         (128'd0),
    .dma_valid      (dma_valid),
    .dma_ready      (8'hff),
    .dma_frag       (dma_frag),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // CHECKED OUTPUTS
  // cxl_req_addr, cxl_req_tag, cxl_rsp_hit and dma_frag are payload,
  // qualified by their valid, and are left unchecked. apb_prdata is checked
  // at the end of every read.
  string checked[$] = '{"cxl_data_ready", "cxl_snp_ready", "cxl_req_valid", "cxl_rsp_valid", "qm_ready",
                         "dma_valid[0]", "dma_valid[1]", "dma_valid[2]", "dma_valid[3]", "dma_valid[4]",
                         "dma_valid[5]", "dma_valid[6]", "dma_valid[7]", "scan_out", "apb_pready",
                         "apb_pslverr", "apb_prdata"};

  initial begin
    record = new();
    foreach (checked[i])
      record.declare(checked[i]);
  end

  // The divided clocks have no phase before div_sync. Each port is checked
  // from the first edge of its own clock that comes settle_cycles or more
  // after the clk edge that samples div_sync, while the resets are still
  // low, and then every clk cycle. The APB side is checked from the second
  // pclk edge of presetn.
  bit open_clk = 0;
  bit open_h = 0;
  bit open_q = 0;

  always @(posedge clk) begin
    cycle++;
    if (div_sync && sync_cycle < 0)
      sync_cycle = cycle;
    if (sync_cycle >= 0 && cycle >= sync_cycle + settle_cycles) begin
      open_clk = 1;
      open_h |= (cycle - sync_cycle - 1) % 2 == 0;
      open_q |= (cycle - sync_cycle - 1) % 4 == 0;
    end
    #(sample_ns);
    record.observe("cxl_data_ready", $isunknown(cxl_data_ready), open_h, cycle);
    record.observe("cxl_snp_ready", $isunknown(cxl_snp_ready), open_h, cycle);
    record.observe("cxl_req_valid", $isunknown(cxl_req_valid), open_h, cycle);
    record.observe("cxl_rsp_valid", $isunknown(cxl_rsp_valid), open_h, cycle);
    record.observe("qm_ready", $isunknown(qm_ready), open_q, cycle);
    for (int lane = 0; lane < 8; lane++)
      record.observe($sformatf("dma_valid[%0d]", lane), $isunknown(dma_valid[lane]), open_q, cycle);
    record.observe("scan_out", $isunknown(scan_out), open_clk, cycle);
    record.observe("apb_pready", $isunknown(apb_pready), pclk_cycle >= 2, cycle);
    record.observe("apb_pslverr", $isunknown(apb_pslverr), pclk_cycle >= 2, cycle);
  end

  always @(posedge pclk)
    pclk_cycle++;

  // APB READS
  // One APB3 transfer. It starts after a pclk edge and returns after the
  // edge that completes it. The ports are sampled at mid-cycle, because the
  // cell models update their outputs in the active region of the edge.
  int transfers = 0;
  int stuck = 0;
  logic [11:0] addresses[$] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024,
                                12'h028, 12'h02c, 12'h100, 12'h006};

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int          waits = 0;
    logic        ready;
    logic        error;
    logic [31:0] read_data;
    if (stuck != 0)
      return;
    @(posedge pclk);
    #1ns;
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1ns;
    apb_penable = 1;
    #4ns;
    forever begin
      ready = apb_pready;
      error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        $display("XCHECK MISS APB access to %03h never completed", address);
        stuck++;
        break;
      end
      #5ns;
    end
    if (!write)
      record.observe("apb_prdata", $isunknown(read_data), 1'b1, cycle);
    $display("XCHECK APB %s %03h: data %08h, pslverr %b, %0d wait cycles",
             write ? "write" : "read", address, write ? data : read_data, error, waits);
    transfers++;
    #1ns;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // RESET AND RUN
  initial begin
    longint release_cycle;
    repeat (8) @(posedge clk);
    #(drive_ns);
    div_sync = 1;
    @(posedge clk);
    #(drive_ns);
    div_sync = 0;
    repeat (16 + release_phase) @(posedge clk);
    #(drive_ns);
    por_n = 1;
    rst_n = 1;
    release_cycle = cycle;
    @(posedge pclk);
    #1ns;
    presetn = 1;
    $display("XCHECK div_sync at clk cycle %0d, reset released at cycle %0d", sync_cycle, release_cycle);
    repeat (48) @(posedge clk);

    // ID, CTRL, FUNC_WIN, the counters and STATUS, an unlisted and a
    // misaligned address, then CTRL again after a write of its reset value
    foreach (addresses[i])
      transfer(0, addresses[i], '0);
    transfer(1, 12'h004, 32'h0000_0013);
    transfer(0, 12'h004, '0);

    wait (cycle >= release_cycle + run_cycles);
    #(period_ns / 2.0);
    if (record.report("clk", cycle) && stuck == 0 && transfers == addresses.size() + 2) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #1ps;
    #(period_ns * (run_cycles + 40000));
    void'(record.report("clk", cycle));
    $error("the run did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
