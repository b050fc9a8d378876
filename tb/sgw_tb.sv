module sgw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sgw_pkg::*;
  import sgw_ref_pkg::*;

  // RUN SETTINGS
  real   period_ns = 0.78125;
  real   drive_ns;
  real   sample_ns;
  string test = "workload";
  int    seed = 1;
  int    watchdog_us = 40;
  int    first_segment_lead = 2;
  logic [15:0] walk_function = 16'h0001;
  sgw_random rng;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic pclk = 0;
  logic clk_h_bench = 0;
  logic clk_q_bench = 0;
  logic [1:0] phase = 0;
  logic div_sync = 0;
  logic por_n = 0;
  logic rst_n = 0;
  logic presetn = 0;
  wire  in_reset = !por_n || !rst_n;

  // Every ready and valid of the CXL.cache, queue manager and DMA ports is
  // low from the fifth clk edge after rst_n or por_n falls.
  int   reset_clks = 0;
  logic reset_settled = 0;

  always @(posedge clk) begin
    reset_clks = in_reset ? reset_clks + 1 : 0;
    reset_settled = clocks_settled && reset_clks >= 5;
  end

  // DUT PORTS
  logic         cxl_data_valid;
  logic         cxl_data_ready;
  logic [8:0]   cxl_data_tag;
  logic [511:0] cxl_data;
  logic         cxl_snp_valid;
  logic         cxl_snp_ready;
  logic [45:0]  cxl_snp_addr;
  logic         cxl_req_valid;
  logic         cxl_req_ready;
  logic [45:0]  cxl_req_addr;
  logic [8:0]   cxl_req_tag;
  logic         cxl_rsp_valid;
  logic         cxl_rsp_ready;
  logic         cxl_rsp_hit;
  logic         qm_valid;
  logic         qm_ready;
  logic [127:0] qm_req;
  logic [7:0]   dma_valid;
  logic [7:0]   dma_ready;
  logic [831:0] dma_frag;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (test == "workload")
      watchdog_us = 100;
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("first_segment_lead=%d", first_segment_lead));
    drive_ns = period_ns / 8.0;
    sample_ns = period_ns * 3.0 / 8.0;
  end

  // Edges are placed from the ideal times so that rounding to 1 ps does not
  // accumulate over the run.
  realtime next_edge;

  initial begin
    next_edge = 0.0;
    #0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // pclk runs at 10 ns, 12.8 clk periods, from an offset of 0.3 ns
  initial begin
    #0.3ns;
    forever begin
      #5.0ns;
      pclk = ~pclk;
    end
  end

  // Bench copies of clk_h and clk_q. A clk edge that samples div_sync high
  // restarts them, so both rise at the next clk edge, as in the block.
  always @(posedge clk) begin
    phase = div_sync ? 2'd3 : phase + 2'd1;
    clk_h_bench = (phase == 2'd0) || (phase == 2'd2);
    clk_q_bench = (phase == 2'd0) || (phase == 2'd1);
  end

  // DESIGN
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
    .qm_valid       (qm_valid),
    .qm_ready       (qm_ready),
    .qm_req         (qm_req),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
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

  // BENCH PARTS
  sgw_tb_host u_host (
    .clk_h          (clk_h_bench),
    .in_reset       (in_reset),
    .reset_settled  (reset_settled),
    .drive_ns       (drive_ns),
    .sample_ns      (sample_ns),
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
    .cxl_rsp_hit    (cxl_rsp_hit)
  );

  sgw_tb_qm u_qm (
    .clk_q         (clk_q_bench),
    .in_reset      (in_reset),
    .reset_settled (reset_settled),
    .drive_ns      (drive_ns),
    .sample_ns     (sample_ns),
    .qm_valid      (qm_valid),
    .qm_ready      (qm_ready),
    .qm_req        (qm_req)
  );

  sgw_tb_dma u_dma (
    .clk_q         (clk_q_bench),
    .in_reset      (in_reset),
    .reset_settled (reset_settled),
    .drive_ns      (drive_ns),
    .sample_ns     (sample_ns),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_frag      (dma_frag)
  );

  sgw_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // scan_out is checked for a known value only
  always @(posedge clk_q_bench)
    if (por_n && rst_n && $isunknown(scan_out))
      fail("scan_out is unknown out of reset");

  // COMMON STEPS
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic h_cycles(input int count);
    repeat (count) @(posedge clk_h_bench);
    #(drive_ns);
  endtask

  task automatic q_cycles(input int count);
    repeat (count) @(posedge clk_q_bench);
    #(drive_ns);
  endtask

  // The clk, clk_h and clk_q resets end on one clk_q edge and the readies
  // rise one cycle of their own clock later, so cxl_snp_ready rises exactly
  // one clk_h cycle before qm_ready. The bench varies the release phase with
  // the run.
  task automatic check_ready_rise();
    realtime snoop_rise;
    realtime walk_rise;
    fork
      begin
        wait (u_host.s_snp_ready === 1'b1);
        snoop_rise = u_host.edge_time;
      end
      begin
        wait (u_qm.s_ready === 1'b1);
        walk_rise = u_qm.edge_time;
      end
    join
    if (walk_rise - snoop_rise < 1.99 * period_ns || walk_rise - snoop_rise > 2.01 * period_ns)
      fail($sformatf("power-up: qm_ready rose %0.3f ns after cxl_snp_ready, expected one clk_h cycle",
                     walk_rise - snoop_rise));
  endtask

  task automatic power_up();
    clk_cycles(8);
    div_sync = 1;
    clk_cycles(1);
    div_sync = 0;
    clk_cycles(8);
    clocks_settled = 1;
    clk_cycles(8 + (test.len() + seed) % 4);
    fork
      check_ready_rise();
    join_none
    por_n = 1;
    rst_n = 1;
    powered = 1;
    @(posedge pclk);
    #1ns;
    presetn = 1;
    clk_cycles(48);
  endtask

  task automatic wait_until_done(input int limit_q_cycles, input string what);
    int cycles = 0;
    while (!(model.all_done() && u_host.quiet())) begin
      q_cycles(1);
      cycles++;
      if (cycles > limit_q_cycles) begin
        note(model.status());
        fail($sformatf("%s: walks or snoops still open after %0d clk_q cycles", what, limit_q_cycles));
        return;
      end
    end
  endtask

  task automatic wait_answered(input int limit_h_cycles);
    int cycles = 0;
    while (!u_host.quiet() && cycles < limit_h_cycles) begin
      h_cycles(1);
      cycles++;
    end
    if (!u_host.quiet())
      fail($sformatf("snoops still open after %0d clk_h cycles", limit_h_cycles));
  endtask

  task automatic wait_received(input logic [45:0] line, input int lane, input int limit_h_cycles,
                               input string what);
    int cycles = 0;
    while (!u_host.line_received(line, lane)) begin
      h_cycles(1);
      cycles++;
      if (cycles > limit_h_cycles) begin
        fail($sformatf("%s: line %012h never reached lane %0d (a prefetch the case needs)", what, line, lane));
        return;
      end
    end
  endtask

  // No read outstanding and no line received for quiet_cycles clk_h cycles.
  task automatic settle(input int quiet_cycles);
    int quiet = 0;
    int seen = model.lines_accepted;
    while (quiet < quiet_cycles) begin
      h_cycles(1);
      if (model.lines_accepted != seen || u_host.line_requested_any()) begin
        seen = model.lines_accepted;
        quiet = 0;
      end else
        quiet++;
      if (u_host.edge_count > 400000)
        break;
    end
  endtask

  task automatic wait_requested(input logic [45:0] line, input int limit_h_cycles, input string what);
    int cycles = 0;
    while (!u_host.line_requested(line)) begin
      h_cycles(1);
      cycles++;
      if (cycles > limit_h_cycles) begin
        fail($sformatf("%s: line %012h was never requested", what, line));
        return;
      end
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                            input bit check_data = 1);
    logic [31:0] data;
    logic        error;
    u_apb.read(address, data, error);
    if (error !== error_expected)
      fail($sformatf("APB read %03h: pslverr %b, expected %b", address, error, error_expected));
    else if (check_data && data !== value)
      fail($sformatf("APB read %03h: %08h, expected %08h", address, data, value));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic error;
    u_apb.write(address, value, error);
    if (error !== error_expected)
      fail($sformatf("APB write %03h: pslverr %b, expected %b", address, error, error_expected));
    if (!error_expected) begin
      if (address == 12'h004)
        model.ctrl = value;
      else if (address >= 12'h010 && address <= 12'h01C)
        model.window[address[3:2]] = value;
    end
  endtask

  // LIST BUILDERS
  function automatic logic [63:0] data_address(input bit aligned);
    logic [31:0] high;
    logic [31:0] low;
    if (aligned)
      return 64'(rng.range(1, 32'h07FF_FFFF)) << 12;
    high = rng.next();
    low = rng.next();
    return {24'd0, high, low[7:0]};
  endfunction

  // A head with one Last Segment descriptor that points at a line-aligned
  // segment of count Data Blocks (or Bit Buckets, at bucket_pct). An
  // unaligned list has its head inside a line and Data Blocks of any
  // address and length.
  function automatic sgw_walk data_walk(input int lane, input int count, input bit aligned, input int bucket_pct,
                                        input bit truncate, input string label);
    logic [63:0] base = model.region(512 + 16 * count);
    logic [63:0] head = aligned ? base : base + 64'(16 * rng.range(1, 3));
    logic [63:0] segment = base + 64'd256;
    logic [31:0] total = 0;
    logic [31:0] length = 0;
    model.write_descriptor(head, descriptor(DESC_LAST_SEGMENT, segment, 32'(16 * count)));
    for (int i = 0; i < count; i++) begin
      bit bucket = rng.chance(bucket_pct);
      length = aligned ? 32'd4096 : 32'(rng.range(1, 8192));
      model.write_descriptor(segment + 64'(16 * i),
                             descriptor(bucket ? DESC_BIT_BUCKET : DESC_DATA_BLOCK,
                                        bucket ? 64'd0 : data_address(aligned), length));
      total += length;
    end
    if (truncate)
      total -= 32'(rng.range(0, int'(length) - 1));
    return model.submit_walk(lane, walk_function, total, head, label);
  endfunction

  // Head line of three Data Blocks and a Last Segment descriptor to a
  // segment of eight, so that a new version of the head shows in fragments.
  function automatic sgw_walk mixed_walk(input int lane, input string label);
    logic [63:0] base = model.region(1024);
    for (int i = 0; i < 3; i++)
      model.write_descriptor(base + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd4096));
    model.write_descriptor(base + 48, descriptor(DESC_LAST_SEGMENT, base + 256, 32'd128));
    for (int i = 0; i < 8; i++)
      model.write_descriptor(base + 256 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd4096));
    return model.submit_walk(lane, walk_function, 32'd11 * 4096, base, label);
  endfunction

  // Chained segments with zero-length entries and Bit Buckets.
  function automatic sgw_walk chained_walk(input int lane, input int segments, input string label);
    logic [63:0] base = model.region(256 * (segments + 1));
    logic [63:0] targets[$];
    int          counts[$];
    logic [63:0] address;
    logic [31:0] total = 0;
    logic [31:0] length;
    for (int s = 0; s <= segments; s++) begin
      targets.push_back(base + 64'(256 * s) + 64'(16 * rng.range(0, 3)));
      counts.push_back(s == 0 ? rng.range(0, 3) : rng.range(1, 6));
    end
    for (int s = 0; s <= segments; s++) begin
      address = targets[s];
      for (int i = 0; i < counts[s]; i++) begin
        int pick = rng.range(0, 9);
        length = (pick == 0) ? 32'd0 : 32'(rng.range(1, 6000));
        model.write_descriptor(address, descriptor(pick == 1 ? DESC_BIT_BUCKET : DESC_DATA_BLOCK,
                                                   pick == 1 ? 64'd0 : data_address(0), length));
        total += length;
        address += 64'd16;
      end
      if (s < segments)
        model.write_descriptor(address, descriptor(s + 1 == segments ? DESC_LAST_SEGMENT : DESC_SEGMENT,
                                                   targets[s + 1],
                                                   32'(16 * (counts[s + 1] + (s + 1 == segments ? 0 : 1)))));
    end
    if (total == 0) begin
      model.write_descriptor(targets[segments], descriptor(DESC_DATA_BLOCK, data_address(0), 32'd100));
      total = 32'd100;
    end
    if (rng.chance(30))
      total -= 32'(rng.range(0, int'(total) / 2));
    return model.submit_walk(lane, 16'h0002, total, targets[0], label);
  endfunction

  // Head with a Last Segment descriptor to a segment of lines lines of
  // four Data Blocks each, the segment placed at segment.
  function automatic sgw_walk segment_walk(input int lane, input logic [63:0] head, input logic [63:0] segment,
                                           input int lines, input bit write_segment, input string label);
    logic [31:0] total = 32'(lines * 4 * 512);
    model.write_descriptor(head, descriptor(DESC_LAST_SEGMENT, segment, 32'(lines * 64)));
    if (write_segment)
      for (int i = 0; i < lines * 4; i++)
        model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
    return model.submit_walk(lane, 16'h0003, total, head, label);
  endfunction

  // A walk that ends SHORT, in a last segment (even variants) or in a
  // segment that runs out of descriptors (odd variants).
  function automatic sgw_walk short_walk(input int lane, input int variant, input string label);
    logic [63:0] base = model.region(2048);
    int          count = 7 + variant;
    logic [31:0] total = 32'd150;
    model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(0), 32'd100));
    model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, base + 256, 32'(16 * count)));
    for (int i = 0; i < count; i++) begin
      if (variant % 2 == 0 && i == count - 1)
        model.write_descriptor(base + 256 + 64'(16 * i), descriptor(DESC_LAST_SEGMENT, base + 1024, 32'd96));
      else
        model.write_descriptor(base + 256 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(0), 32'd100));
      total += 32'd100;
    end
    for (int i = 0; i < 6; i++)
      model.write_descriptor(base + 1024 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(0), 32'd100));
    if (variant % 2 == 0)
      total += 32'd500;
    return model.submit_walk(lane, 16'h0001, total, base, label);
  endfunction

  // A head Segment descriptor to a segment of count Data Blocks from index
  // of the next line, and a total length beyond them, so the walk ends SHORT
  // in that line.
  function automatic sgw_walk runout_walk(input int lane, input int index, input int count, input string label);
    logic [63:0] base = model.region(128);
    logic [63:0] segment = base + 64 + 64'(16 * index);
    logic [31:0] total = 32'd64;
    logic [31:0] length;
    model.write_descriptor(base, descriptor(DESC_SEGMENT, segment, 32'(16 * count)));
    for (int i = 0; i < count; i++) begin
      length = 32'(rng.range(1, 600));
      model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(0), length));
      total += length;
    end
    return model.submit_walk(lane, 16'h0001, total, base, label);
  endfunction

  function automatic logic [63:0] line_address(input logic [45:0] line);
    return {12'd0, line, 6'd0};
  endfunction

  // First line at or after start whose set is set_index.
  function automatic logic [45:0] line_in_set(input logic [45:0] start, input logic [4:0] set_index);
    logic [45:0] line = start;
    while (line_set(line) != set_index)
      line++;
    return line;
  endfunction

  function automatic logic [45:0] far_line();
    return 46'h3F00_0000_0000 | 46'(rng.next());
  endfunction

  // SNOOP RATE WINDOW
  // The window opens when every walk has sent a fragment, so all head lines
  // are behind it, and closes when the first walk ends, so every lane still
  // runs all eight of its walks throughout.
  real    fragment_rate;
  real    line_rate;

  task automatic measure_rates(input string label);
    int     start_fragments[8];
    int     start_lines;
    longint start_q;
    longint start_h;
    bit     ready;
    int     slowest;
    forever begin
      @(posedge clk_q_bench);
      #(sample_ns);
      ready = 1;
      foreach (model.walks[i])
        if (model.walks[i].next == 0)
          ready = 0;
      if (ready)
        break;
    end
    start_q = u_dma.edge_count;
    start_h = u_host.edge_count;
    start_lines = model.lines_accepted;
    for (int lane = 0; lane < 8; lane++)
      start_fragments[lane] = model.fragments[lane];
    while (model.walks_ended == 0) begin
      @(posedge clk_q_bench);
      #(sample_ns);
    end
    slowest = 0;
    for (int lane = 1; lane < 8; lane++)
      if (model.fragments[lane] - start_fragments[lane] < model.fragments[slowest] - start_fragments[slowest])
        slowest = lane;
    fragment_rate = 100.0 * real'(model.fragments[slowest] - start_fragments[slowest]) /
                    real'(u_dma.edge_count - start_q);
    line_rate = 100.0 * real'(model.lines_accepted - start_lines) / real'(u_host.edge_count - start_h);
    note($sformatf("%s window: %0d clk_q cycles, slowest lane %0d with %0d fragments, %0d lines in %0d clk_h cycles",
                   label, u_dma.edge_count - start_q, slowest, model.fragments[slowest] - start_fragments[slowest],
                   model.lines_accepted - start_lines, u_host.edge_count - start_h));
    if (u_dma.edge_count - start_q < 64)
      fail($sformatf("%s window is only %0d clk_q cycles long", label, u_dma.edge_count - start_q));
  endtask

  // WORKLOAD BATCHES
  // A window under WINDOW_MIN_CLKS fails the run, because below 1000 clk_q
  // cycles one fragment moves the rate by more than the figure's last digit.
  localparam real FRAGMENT_RATE_FLOOR = 87.5;   // percent, slowest lane
  localparam real LINE_RATE_FLOOR = 99.4;       // percent
  localparam int  WORKLOAD_BLOCKS = 480;
  localparam int  WINDOW_START_CLKS = 3000;
  localparam int  WINDOW_END_CLKS = 400;        // before the first walk ends
  localparam int  WINDOW_MIN_CLKS = 4000;

  // A head line whose one Last Segment descriptor, at a random slot, points
  // to a last segment of count Data Blocks, half of them page-aligned 4096
  // bytes and half of any address and length, in random order. The segment
  // starts at a random line, or at the first line of set_index (0 to 31).
  function automatic sgw_walk workload_walk(input int lane, input int count, input int set_index,
                                            input string label);
    logic [63:0] base = model.region(64 * 64 + 16 * count);
    logic [63:0] head = base + 64'(16 * rng.range(0, 3));
    logic [45:0] first = line_of(base) + 46'(rng.range(1, 32));
    logic [63:0] segment;
    logic [31:0] total = 0;
    logic [31:0] length;
    int          aligned_left = count / 2;
    bit          aligned;
    if (set_index >= 0)
      first = line_in_set(line_of(base) + 46'd1, 5'(set_index));
    segment = line_address(first);
    model.write_descriptor(head, descriptor(DESC_LAST_SEGMENT, segment, 32'(16 * count)));
    for (int i = 0; i < count; i++) begin
      aligned = rng.range(1, count - i) <= aligned_left;
      if (aligned)
        aligned_left--;
      length = aligned ? 32'd4096 : 32'(rng.range(1, 8192));
      model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(aligned), length));
      total += length;
    end
    return model.submit_walk(lane, walk_function, total, head, label);
  endfunction

  // Eight walks a lane, counted at every clk_q edge from the batch start
  // until the first walk ends. The window is then cut from the counts.
  task automatic workload_batch(input int batch, input bit one_set, output real fragment_out,
                                output real line_out);
    int     set_index[8];
    int     fragments_at[8][$];
    int     lines_at[$];
    longint q_at[$];
    longint h_at[$];
    int     ended = model.walks_ended;
    int     start = WINDOW_START_CLKS / 4;
    int     stop;
    int     slowest = 0;
    int     fragment_count[8];
    string  layout = one_set ? "of each lane in one set" : "anywhere";

    q_cycles(1);
    for (int lane = 0; lane < 8; lane++)
      set_index[lane] = one_set ? rng.range(0, 31) : -1;
    for (int i = 0; i < 64; i++)
      void'(workload_walk(i % 8, WORKLOAD_BLOCKS, set_index[i % 8], $sformatf("workload %0d.%0d", batch, i)));

    // counts
    forever begin
      for (int lane = 0; lane < 8; lane++)
        fragments_at[lane].push_back(model.fragments[lane]);
      lines_at.push_back(model.lines_accepted);
      q_at.push_back(u_dma.edge_count);
      h_at.push_back(u_host.edge_count);
      if (model.walks_ended != ended)
        break;
      @(posedge clk_q_bench);
      #(sample_ns);
    end
    stop = q_at.size() - 1 - WINDOW_END_CLKS / 4;

    // window
    fragment_out = 0.0;
    line_out = 0.0;
    if (4 * (stop - start) < WINDOW_MIN_CLKS) begin
      fail($sformatf("workload batch %0d: window of %0d clk cycles, under %0d", batch, 4 * (stop - start),
                     WINDOW_MIN_CLKS));
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      fragment_count[lane] = fragments_at[lane][stop] - fragments_at[lane][start];
      if (fragment_count[lane] < fragment_count[slowest])
        slowest = lane;
    end
    fragment_out = 100.0 * real'(fragment_count[slowest]) / real'(q_at[stop] - q_at[start]);
    line_out = 100.0 * real'(lines_at[stop] - lines_at[start]) / real'(h_at[stop] - h_at[start]);
    note($sformatf("workload batch %0d, segments %s: window %0d clk cycles, slowest lane %0d at %0.2f%% (%0d fragments in %0d clk_q cycles), line rate %0.2f%% (%0d lines in %0d clk_h cycles)",
                   batch, layout, 4 * (stop - start), slowest, fragment_out, fragment_count[slowest],
                   q_at[stop] - q_at[start], line_out, lines_at[stop] - lines_at[start], h_at[stop] - h_at[start]));
    wait_until_done(8000, $sformatf("workload batch %0d", batch));
  endtask

  // SNOOP TRAFFIC
  // One snoop every period clk_h cycles on the line that a running walk
  // works on now, or on a line that was never requested.
  bit snoop_traffic = 0;

  task automatic snoop_lines_in_use(input int period, input int never_pct);
    while (snoop_traffic) begin
      sgw_walk candidates[$];
      h_cycles(period);
      if (rng.chance(never_pct)) begin
        void'(u_host.snoop(far_line(), 0));
        continue;
      end
      foreach (model.walks[i])
        if (model.walks[i].accepted && !model.walks[i].done && !model.walks[i].abandoned &&
            model.walks[i].next < model.walks[i].expected.size() && model.walks[i].expected[model.walks[i].next].has_line)
          candidates.push_back(model.walks[i]);
      if (candidates.size() != 0) begin
        sgw_walk w = candidates[rng.range(0, candidates.size() - 1)];
        int position = w.next + rng.range(0, 4);
        if (position >= w.expected.size())
          position = w.expected.size() - 1;
        void'(u_host.snoop(w.expected[position].line, -1));
      end
    end
  endtask

  // TESTS
  // Two batches with the segments anywhere, then one with the eight
  // segments of each lane starting in one set, as buffers aligned alike
  // place them.
  task automatic run_workload();
    real fragment_batch;
    real line_batch;
    real fragment_worst = 100.0;
    real line_worst = 100.0;
    for (int batch = 1; batch <= 3; batch++) begin
      workload_batch(batch, batch == 3, fragment_batch, line_batch);
      if (fragment_batch < fragment_worst)
        fragment_worst = fragment_batch;
      if (line_batch < line_worst)
        line_worst = line_batch;
    end
    $display("FIGURE fragment_rate_pct %0.1f", fragment_worst);
    $display("FIGURE line_rate_pct %0.1f", line_worst);
    if (fragment_worst < FRAGMENT_RATE_FLOOR)
      fail($sformatf("workload: slowest lane at %0.2f%%, under the floor of %0.1f%%", fragment_worst,
                     FRAGMENT_RATE_FLOOR));
    if (line_worst < LINE_RATE_FLOOR)
      fail($sformatf("workload: line rate at %0.2f%%, under the floor of %0.1f%%", line_worst, LINE_RATE_FLOOR));
  endtask

  // 64 walks of 80 Data Blocks, a third of them cut short, with snoops.
  task automatic run_snoop_rate();
    for (int i = 0; i < 64; i++)
      void'(data_walk(i % 8, 80, (i / 8) % 2 == 0, 0, i % 3 == 0, $sformatf("snoop rate %0d", i)));
    snoop_traffic = 1;
    fork
      snoop_lines_in_use(32, 0);
    join_none
    measure_rates("snoop_rate");
    snoop_traffic = 0;
    wait_until_done(20000, "snoop rate");
    note($sformatf("snoop rate: 64 walks of 80 Data Blocks, one snoop per 32 clk_h cycles on lines in use, %0d snoops, %0d hits",
                   model.snoops_answered, model.hits));
    $display("FIGURE snoop_fragment_rate_pct %0.1f", fragment_rate);
  endtask

  task automatic run_snoops();
    sgw_walk  w;
    sgw_walk  pair[2];
    sgw_snoop s;
    logic [63:0] base;
    logic [45:0] head_line;
    logic [45:0] resident;

    u_host.latency_min = 20;
    u_host.latency_max = 20;

    // pending line
    w = mixed_walk(0, "pending");
    head_line = line_of(w.request[63:0]);
    u_host.hold_line(head_line);
    wait_requested(head_line, 200, "pending");
    void'(u_host.snoop(head_line, 0));
    wait_answered(40);
    u_host.release_line(head_line);
    wait_until_done(600, "pending");

    // in flight, the snoop accepted 0 to 3 cycles after the data
    for (int delay = 0; delay < 4; delay++) begin
      w = mixed_walk(1, $sformatf("in flight %0d", delay));
      void'(u_host.snoop_with_data(line_of(w.request[63:0]), delay, -1));
      wait_until_done(600, "in flight");
    end

    // Resident lines. With dma_ready low the fragment FIFO fills and
    // parsing stops, so once reads settle the highest line that reached
    // the lane is resident and not yet parsed.
    base = model.region(2048);
    pair[0] = segment_walk(2, base, base + 256, 12, 1, "resident");
    base = model.region(2048);
    pair[1] = segment_walk(3, base, base + 256, 12, 1, "resident held response");
    u_dma.ready_low[2] = 1;
    u_dma.ready_low[3] = 1;
    settle(300);
    s = u_host.snoop(pair[0].visits[pair[0].last_received()], 1);
    s.refetch.push_back(pair[0]);
    wait_answered(40);
    u_host.rsp_ready_hold_low = 1;
    s = u_host.snoop(pair[1].visits[pair[1].last_received()], 1);
    s.refetch.push_back(pair[1]);
    h_cycles(12);
    u_host.rsp_ready_hold_low = 0;
    wait_answered(40);
    u_dma.ready_low[2] = 0;
    u_dma.ready_low[3] = 0;
    wait_until_done(1500, "resident");

    // one line held by two walks, in two lanes and then in one lane
    for (int shared = 0; shared < 2; shared++) begin
      int first_index;
      int second_index;
      base = model.region(2048);
      pair[0] = segment_walk(4, base, base + 512, 12, 1, "shared a");
      pair[1] = segment_walk(shared == 0 ? 5 : 4, base + 256, base + 512, 12, 0, "shared b");
      u_dma.ready_low[pair[0].lane] = 1;
      u_dma.ready_low[pair[1].lane] = 1;
      settle(300);
      first_index = pair[0].last_received();
      second_index = pair[1].last_received();
      resident = pair[0].visits[first_index < second_index ? first_index : second_index];
      s = u_host.snoop(resident, 1);
      if (first_index <= second_index)
        s.refetch.push_back(pair[0]);
      if (second_index <= first_index)
        s.refetch.push_back(pair[1]);
      wait_answered(40);
      u_dma.ready_low[pair[0].lane] = 0;
      u_dma.ready_low[pair[1].lane] = 0;
      wait_until_done(2000, "shared");
    end

    // Fragment FIFO deadlock case of the message model. Two long walks and
    // two short ones share lane 6 while dma_ready is low, so the FIFO fills
    // with both engines in a line. A SnpInv then takes the highest line of
    // one long walk that reached the lane, and every walk must still end.
    base = model.region(2048);
    pair[0] = segment_walk(6, base, base + 256, 12, 1, "deadlock a");
    base = model.region(2048);
    pair[1] = segment_walk(6, base, base + 256, 12, 1, "deadlock b");
    void'(data_walk(6, 6, 0, 20, 0, "deadlock c"));
    void'(data_walk(6, 6, 1, 0, 0, "deadlock d"));
    u_dma.ready_low[6] = 1;
    settle(300);
    if (pair[1].last_received() < 0)
      pair[1] = pair[0];
    if (pair[1].last_received() < 0)
      fail("deadlock: no line of either long walk reached lane 6");
    else
      s = u_host.snoop(pair[1].visits[pair[1].last_received()], -1);
    wait_answered(40);
    q_cycles(8);
    u_dma.ready_low[6] = 0;
    wait_until_done(2500, "deadlock");

    // Release and allocation against a snoop on one slot. The blocker walk
    // holds one way of set_index with a head line that the host keeps back,
    // so the line that the walk takes after head_line gets the way that
    // head_line frees, while a snoop of head_line is in flight.
    begin
      logic [4:0]  set_index;
      logic [45:0] blocker_line;
      logic [45:0] later_line;
      sgw_walk     blocker;
      sgw_snoop    race;
      int          same_slot = 0;
      base = model.region(1024);
      blocker_line = line_of(base);
      set_index = line_set(blocker_line);
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      u_host.hold_line(blocker_line);
      blocker = model.submit_walk(7, 16'h0001, 32'd512, base, "blocker");
      wait_requested(blocker_line, 300, "blocker");
      for (int delay = 2; delay <= 24; delay += 2) begin
        base = model.region(8192);
        head_line = line_in_set(line_of(base), set_index);
        later_line = line_in_set(head_line + 8, set_index);
        for (int i = 0; i < 3; i++)
          model.write_descriptor(line_address(head_line) + 64'(16 * i),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(line_address(head_line) + 48,
                               descriptor(DESC_LAST_SEGMENT, line_address(later_line), 32'd192));
        for (int i = 0; i < 12; i++)
          model.write_descriptor(line_address(later_line) + 64'(16 * i),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        w = model.submit_walk(7, 16'h0001, 32'd15 * 512, line_address(head_line), $sformatf("race %0d", delay));
        race = u_host.snoop_with_data(head_line, delay, -1);
        wait_received(later_line, 7, 400, "race");
        if (model.lines[later_line].last_tag == model.lines[head_line].last_tag)
          same_slot++;
        wait_answered(60);
        void'(u_host.snoop(later_line, -1));
        wait_answered(40);
        while (!w.done) begin
          h_cycles(1);
          if (u_host.edge_count > 400000)
            break;
        end
      end
      u_host.release_line(blocker_line);
      wait_until_done(800, "race");
      note($sformatf("race: the later line took the slot of the head line in %0d of 12 trials", same_slot));
      if (same_slot == 0)
        fail("race: the allocation never met the snoop on one slot");
    end

    // Prefetched lines in both ways of a set that squashed lines need.
    // Lines 1FF, 200, 81FF and 8200 all fold to set 16. Walks a and b start
    // their bounded segments at 1FF and 81FF, so 200 and 8200 are their next
    // prefetches. The host keeps 1FF and 81FF back until a filler walk has
    // filled the FIFO behind dma_ready low, so both lines arrive resident and
    // stay unparsed while the prefetches wait for a way of set 16. Each is
    // then squashed, and its refetch must take a way back from whatever
    // prefetched line holds it.
    begin
      sgw_walk     walk_a;
      sgw_walk     walk_b;
      logic [63:0] head_a;
      logic [63:0] head_b;
      bit          clash;
      u_dma.ready_low[0] = 1;
      u_host.hold_line(46'h1FF);
      u_host.hold_line(46'h81FF);
      base = model.region(1024);
      head_a = base;
      while (line_set(line_of(head_a)) == 5'd16)
        head_a += 64'd64;
      head_b = head_a + 64'd64;
      while (line_set(line_of(head_b)) == 5'd16)
        head_b += 64'd64;
      walk_a = segment_walk(0, head_a, line_address(46'h1FF), 3, 1, "set 16 a");
      walk_b = segment_walk(0, head_b, line_address(46'h81FF), 3, 1, "set 16 b");
      wait_requested(46'h1FF, 300, "set 16 a");
      wait_requested(46'h81FF, 300, "set 16 b");

      // filler that keeps clear of set 16
      do begin
        base = model.region(2048);
        clash = 0;
        for (int i = 0; i <= 10; i++)
          if (line_set(line_of(base) + 46'(i)) == 5'd16)
            clash = 1;
      end while (clash);
      void'(segment_walk(0, base, base + 256, 6, 1, "set 16 filler"));
      settle(300);

      u_host.release_line(46'h1FF);
      u_host.release_line(46'h81FF);
      wait_received(46'h1FF, 0, 300, "set 16 a");
      wait_received(46'h81FF, 0, 300, "set 16 b");
      h_cycles(40);
      s = u_host.snoop(46'h1FF, 1);
      s.refetch.push_back(walk_a);
      wait_answered(40);
      s = u_host.snoop(46'h81FF, 1);
      s.refetch.push_back(walk_b);
      wait_answered(40);
      h_cycles(80);
      u_dma.ready_low[0] = 0;
      wait_until_done(2500, "set 16");

      // Later walks of the lane in set 16. The line of set 16 can be the 32nd
      // of the region, so a head at line 48 keeps clear of a segment there.
      for (int i = 0; i < 4; i++) begin
        logic [45:0] line;
        base = model.region(4096);
        line = line_in_set(line_of(base), 5'd16);
        if (i % 2 == 0) begin
          for (int d = 0; d < 4; d++)
            model.write_descriptor(line_address(line) + 64'(16 * d),
                                   descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          void'(model.submit_walk(0, 16'h0001, 32'd2048, line_address(line), $sformatf("set 16 later %0d", i)));
        end else
          void'(segment_walk(0, base + 64'd3072, line_address(line), 2, 1, $sformatf("set 16 later %0d", i)));
      end
      wait_until_done(1500, "set 16 later");
    end

    // Stale fragment behind a held head. A blocker keeps one way of set 21
    // pending, so every line of the chain below lands in the other way, slot
    // S. With dma_ready low the FIFO head is held. The snoop of the first
    // chain line is swept later past its data until it misses, so the last
    // trials that hit land after the line was parsed and before its release
    // was answered, and its fragments wait squashed behind the head. The
    // chain then stops on a resident line in S once the FIFO is full, and
    // that line is squashed and refetched into S eight more times before
    // dma_ready rises. Set 21 has bit 2 set, which a wrong squash set clears.
    begin
      logic [4:0]  set_index = 5'd21;
      logic [45:0] blocker_line;
      logic [45:0] chain[8];
      logic [63:0] head;
      logic [8:0]  slot_tag;
      sgw_walk     stale;
      sgw_snoop    first;
      int          last_hit = -1;
      int          hits_seen = 0;
      bit          missed = 0;
      base = model.region(4096);
      blocker_line = line_in_set(line_of(base), set_index);
      model.write_descriptor(line_address(blocker_line), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      u_host.hold_line(blocker_line);
      void'(model.submit_walk(0, 16'h0001, 32'd512, line_address(blocker_line), "stale blocker"));
      wait_requested(blocker_line, 300, "stale blocker");
      for (int delay = 2; delay <= 30 && !missed; delay += 2) begin
        int squashes = 0;
        u_dma.ready_low[0] = 1;
        void'(data_walk(0, 4, 1, 0, 0, "stale filler"));
        base = model.region(24576);
        head = base;
        if (line_set(line_of(head)) == set_index)
          head += 64'd64;
        chain[0] = line_in_set(line_of(head) + 46'd4, set_index);
        for (int k = 1; k < 8; k++)
          chain[k] = line_in_set(chain[k - 1] + 46'd1, set_index);
        for (int d = 0; d < 3; d++)
          model.write_descriptor(head + 64'(16 * d), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(head + 48, descriptor(DESC_SEGMENT, line_address(chain[0]), 32'd64));
        for (int k = 0; k < 8; k++) begin
          for (int d = 0; d < 3; d++)
            model.write_descriptor(line_address(chain[k]) + 64'(16 * d),
                                   descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          if (k < 7)
            model.write_descriptor(line_address(chain[k]) + 48,
                                   descriptor(k == 6 ? DESC_LAST_SEGMENT : DESC_SEGMENT, line_address(chain[k + 1]),
                                              32'd64));
          else
            model.write_descriptor(line_address(chain[k]) + 48, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        end
        stale = model.submit_walk(0, 16'h0001, 32'd28 * 512, head, $sformatf("stale %0d", delay));
        first = u_host.snoop_with_data(chain[0], delay, -1);
        wait_received(chain[0], 0, 400, "stale");
        slot_tag = model.lines[chain[0]].last_tag;
        wait_answered(80);
        if (first.hit) begin
          last_hit = delay;
          hits_seen++;
          squashes++;
        end else if (hits_seen != 0)
          missed = 1;
        settle(300);

        // squash and refetch the stopped line in S
        for (int i = 0; i < 8 && stale.last_received() >= 0; i++) begin
          logic [45:0] line = stale.visits[stale.last_received()];
          longint      delivered = model.lines[line].last_delivery_edge[0];
          int          cycles = 0;
          if (model.lines[line].last_tag != slot_tag)
            break;
          s = u_host.snoop(line, 1);
          s.refetch.push_back(stale);
          wait_answered(40);
          squashes++;
          while (model.lines[line].last_delivery_edge[0] == delivered && cycles < 400) begin
            h_cycles(1);
            cycles++;
          end
        end
        if (squashes < (first.hit ? 9 : 8))
          fail($sformatf("stale %0d: slot %03h squashed %0d times behind the held head, expected %0d", delay,
                         slot_tag, squashes, first.hit ? 9 : 8));
        u_dma.ready_low[0] = 0;
        for (int cycles = 0; !stale.done; cycles++) begin
          q_cycles(1);
          if (cycles > 3000) begin
            fail($sformatf("stale %0d: walk still open after 3000 clk_q cycles", delay));
            break;
          end
        end
        wait_answered(40);
      end
      u_host.release_line(blocker_line);
      wait_until_done(800, "stale blocker");
      note($sformatf("stale fragment: first snoop hit up to %0d clk_h cycles after the data, missed after", last_hit));
      if (!missed)
        fail("stale: the first snoop never missed, so no trial reached the release answer");
    end

    // lines never requested
    for (int i = 0; i < 3; i++)
      void'(u_host.snoop(far_line(), 0));
    wait_answered(40);

    // the response queue while responses are held back
    u_host.rsp_ready_hold_low = 1;
    u_host.max_unanswered = 0;
    for (int i = 0; i < 10; i++)
      void'(u_host.snoop(far_line(), 0));
    h_cycles(40);
    note($sformatf("response queue: %0d snoops accepted with no response taken", u_host.max_unanswered));
    if (u_host.max_unanswered != 8)
      fail($sformatf("response queue: %0d snoops accepted with responses held, expected 8", u_host.max_unanswered));
    u_host.rsp_ready_hold_low = 0;
    wait_answered(80);

    // Response queue overflow case of the pipeline model. A SnpInv meets the
    // data of a line on one edge and hits, so its entry waits for the
    // acknowledgement, and more snoops of that line follow on every clk_h
    // cycle while cxl_rsp_ready is low.
    w = data_walk(2, 4, 1, 0, 0, "queue overflow");
    u_host.rsp_ready_hold_low = 1;
    u_host.max_unanswered = 0;
    s = u_host.snoop_with_data(line_of(w.request[63:0]), 0, 1);
    for (int i = 0; i < 11; i++)
      void'(u_host.snoop(line_of(w.request[63:0]), -1));
    while (!s.accepted)
      h_cycles(1);
    h_cycles(40);
    if (u_host.max_unanswered != 8)
      fail($sformatf("queue overflow: %0d snoops accepted with responses held, expected 8", u_host.max_unanswered));
    u_host.rsp_ready_hold_low = 0;
    wait_answered(120);
    wait_until_done(800, "queue overflow");

    // dma_ready low while a snoop hits the line of a presented fragment, at both clk_q phases
    w = data_walk(3, 12, 1, 0, 0, "presented");
    u_dma.ready_low[3] = 1;
    while (!u_dma.s_valid[3])
      q_cycles(1);
    q_cycles(4);
    for (int phase_index = 0; phase_index < 2; phase_index++) begin
      @(posedge clk_q_bench);
      if (phase_index == 1)
        @(posedge clk_h_bench);
      void'(u_host.snoop(w.expected[w.next].line, -1));
      wait_answered(40);
    end
    u_dma.ready_low[3] = 0;
    wait_until_done(800, "presented");

    acks_behind_held();
    squashed_reads();
    squashed_random();
  endtask

  // SQUASHED READS BEHIND A HELD RDSHARED PORT
  // Ten single-line walks over the lanes, with prefetch off. The host holds
  // every line, a SnpInv of each is accepted while its read is pending, and
  // with cxl_req_ready low the ten data are sent back to back, so each one is
  // dropped and its tag must be sent again exactly once. cxl_req_ready rises
  // once the block has stopped taking data.
  task automatic squashed_reads();
    sgw_walk     walks[$];
    logic [45:0] heads[$];
    int          start;
    int          quiet = 0;

    apb_write(12'h004, 32'h0000_0011, 0);
    clk_cycles(16);
    u_host.latency_min = 20;
    u_host.latency_max = 20;
    for (int i = 0; i < 10; i++) begin
      logic [63:0] base = model.region(64);
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      model.write_descriptor(base + 16, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      heads.push_back(line_of(base));
      u_host.hold_line(line_of(base));
      walks.push_back(model.submit_walk(i % 8, 16'h0001, 32'd1024, base, $sformatf("squashed %0d", i)));
    end
    foreach (heads[i])
      wait_requested(heads[i], 300, "squashed reads");
    foreach (heads[i])
      void'(u_host.snoop(heads[i], 0));
    wait_answered(200);

    u_host.req_ready_hold_low = 1;
    h_cycles(4);
    start = model.lines_accepted;
    foreach (heads[i])
      u_host.release_line(heads[i]);
    while (model.lines_accepted - start < 10 && quiet < 24) begin
      int seen = model.lines_accepted;
      h_cycles(1);
      quiet = (model.lines_accepted == seen) ? quiet + 1 : 0;
    end
    note($sformatf("squashed reads: %0d of 10 data taken with cxl_req_ready low", model.lines_accepted - start));
    u_host.req_ready_hold_low = 0;
    wait_walks(walks, 600, "squashed reads");
    for (int tag = 0; tag < TAGS; tag++)
      if (model.reissue_due[tag])
        fail($sformatf("squashed reads: the data of tag %03h was dropped and its RdShared was never sent again", tag));
    apb_write(12'h004, 32'h0000_0013, 0);
    clk_cycles(16);
  endtask

  // Single-line walks whose reads, prefetches included, are snooped while
  // pending, with cxl_req_ready low at random half of the time.
  task automatic squashed_random();
    sgw_walk     walks[$];
    bit          snooped[logic [45:0]];
    bit          open = 1;
    u_host.latency_min = 8;
    u_host.latency_max = 40;
    u_host.req_ready_pct = 50;
    for (int i = 0; i < 64; i++) begin
      logic [63:0] base = model.region(256);
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      model.write_descriptor(base + 16, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      walks.push_back(model.submit_walk(i % 8, 16'h0001, 32'd1024, base, $sformatf("squashed random %0d", i)));
    end
    for (int cycles = 0; open && cycles < 4000; cycles++) begin
      h_cycles(1);
      for (int tag = 0; tag < TAGS; tag++)
        if (model.outstanding[tag] != null && !model.outstanding[tag].presented &&
            !snooped.exists(model.outstanding[tag].line)) begin
          snooped[model.outstanding[tag].line] = 1;
          void'(u_host.snoop(model.outstanding[tag].line, -1));
        end
      open = 0;
      foreach (walks[i])
        if (!walks[i].done)
          open = 1;
    end
    u_host.req_ready_pct = 100;
    note($sformatf("squashed random: %0d lines snooped while pending", snooped.size()));
    wait_walks(walks, 1000, "squashed random");
    wait_answered(200);
    for (int tag = 0; tag < TAGS; tag++)
      if (model.reissue_due[tag])
        fail($sformatf("squashed random: the data of tag %03h was dropped and its RdShared was never sent again", tag));
  endtask

  // ACKNOWLEDGEMENTS BEHIND HELD RESPONSES
  // Every lane stops a walk on resident lines behind dma_ready low. With
  // cxl_rsp_ready low, three snoops that miss go first, one of them into the
  // port register, then two of the highest two lines that reached one lane,
  // back to back in a first round and apart in a second, so that the lane's
  // acknowledgements meet responses that wait behind two others.
  // cxl_rsp_ready rises 6 to 9 clk_h cycles after the first of the two is
  // accepted. Responses must keep their order and hit bits, and the walk
  // must refetch what was squashed.
  task automatic acks_behind_held();
    sgw_walk walks[8];
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] base = model.region(4096);
      walks[lane] = segment_walk(lane, base, base + 256, 24, 1, $sformatf("acks %0d", lane));
      u_dma.ready_low[lane] = 1;
    end
    settle(300);
    for (int trial = 0; trial < 16; trial++) begin
      int       lane = trial % 8;
      sgw_walk  w = walks[lane];
      int       top = w.last_received();
      sgw_snoop hit_snoops[2];
      if (top < 1) begin
        fail($sformatf("acks %0d: the walk holds fewer than two lines", lane));
        continue;
      end
      u_host.rsp_ready_hold_low = 1;
      for (int k = 0; k < 3; k++)
        void'(u_host.snoop(far_line(), 0));
      hit_snoops[0] = u_host.snoop(w.visits[top], -1);
      if (trial < 8)
        hit_snoops[1] = u_host.snoop(w.visits[top - 1], -1);
      while (!hit_snoops[0].accepted)
        h_cycles(1);
      if (trial >= 8)
        hit_snoops[1] = u_host.snoop(w.visits[top - 1], -1);
      h_cycles(6 + trial % 4);
      u_host.rsp_ready_hold_low = 0;
      wait_answered(60);
      foreach (hit_snoops[k])
        hit_snoops[k].refetch.push_back(w);
      if (lane == 7)
        settle(60);
    end
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_low[lane] = 0;
    wait_until_done(3000, "acks");
  endtask

  task automatic run_backpressure();
    u_host.latency_min = 4;
    u_host.latency_max = 60;
    u_host.req_ready_pct = 70;
    u_host.rsp_ready_pct = 60;
    u_host.data_gap_pct = 30;
    u_host.snoop_gap_pct = 30;
    u_qm.gap_pct = 30;
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_pct[lane] = 30 + 8 * lane;
    for (int i = 0; i < 24; i++) begin
      int count = rng.range(4, 12);
      bit aligned = rng.chance(50);
      bit truncate = rng.chance(50);
      if (i % 2 == 0)
        void'(chained_walk(i % 8, count % 3 + 1, $sformatf("chained %0d", i)));
      else
        void'(data_walk(i % 8, count, aligned, 30, truncate, $sformatf("data %0d", i)));
    end
    snoop_traffic = 1;
    fork
      snoop_lines_in_use(24, 25);
    join_none
    wait_until_done(20000, "backpressure");
    snoop_traffic = 0;
    wait_answered(200);
  endtask

  task automatic run_descriptors();
    logic [63:0] base;
    logic [63:0] segment;
    sgw_walk     w;
    sgw_walk     busy;
    int          lane = 0;
    logic [15:0] functions[9] = '{16'h0005, 16'h0010, 16'h00FF, 16'h0100, 16'h0FFF, 16'h1000, 16'h1234,
                                  16'h1FFF, 16'h2000};

    // every descriptor type, chained segments and zero lengths
    base = model.region(2048);
    model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, 64'h0000_0012_3456_7000, 32'd4096));
    model.write_descriptor(base + 16, descriptor(DESC_BIT_BUCKET, 64'h0, 32'd100));
    model.write_descriptor(base + 32, descriptor(DESC_DATA_BLOCK, 64'h0000_0000_0000_1000, 32'd0));
    model.write_descriptor(base + 48, descriptor(DESC_SEGMENT, base + 256 + 32, 32'd80));
    model.write_descriptor(base + 288, descriptor(DESC_DATA_BLOCK, 64'h000F_FFFF_FFFF_FFF0, 32'd16));
    model.write_descriptor(base + 304, descriptor(DESC_BIT_BUCKET, 64'h0, 32'd0));
    model.write_descriptor(base + 320, descriptor(DESC_DATA_BLOCK, 64'h0000_0000_0000_0001, 32'd7));
    model.write_descriptor(base + 336, descriptor(DESC_BIT_BUCKET, 64'h0000_0000_0000_ABC0, 32'd9));
    model.write_descriptor(base + 352, descriptor(DESC_LAST_SEGMENT, base + 768, 32'd48));
    model.write_descriptor(base + 768, descriptor(DESC_DATA_BLOCK, 64'h0000_0000_0040_0000, 32'd1));
    model.write_descriptor(base + 784, descriptor(DESC_DATA_BLOCK, 64'h0000_0000_0040_1000, 32'd2));
    model.write_descriptor(base + 800, descriptor(DESC_DATA_BLOCK, 64'h0000_0000_0040_2000, 32'd3));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd4096 + 100 + 16 + 7 + 9 + 6, base, "all types"));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd4096 + 100 + 16 + 7 + 9 + 4, base, "truncated"));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd4096 + 100 + 16 + 7 + 9 + 7, base, "short last"));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd4096, base, "ends on first"));

    // a non-last segment that runs out
    base = model.region(1024);
    model.write_descriptor(base, descriptor(DESC_SEGMENT, base + 256, 32'd32));
    model.write_descriptor(base + 256, descriptor(DESC_DATA_BLOCK, 64'h1000, 32'd64));
    model.write_descriptor(base + 272, descriptor(DESC_DATA_BLOCK, 64'h2000, 32'd64));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd1000, base, "short segment"));

    // descriptor errors; kinds 1 and 11 to 13 set one subtype bit each
    for (int kind = 0; kind < 14; kind++) begin
      base = model.region(1024);
      segment = base + 256;
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, 64'h5000, 32'd64));
      case (kind)
        0: model.write_descriptor(base + 16, descriptor(4'd4, 64'h6000, 32'd64));
        1: model.write_descriptor(base + 16, {8'h01, 24'h0, 32'd64, 64'h6000});
        2: model.write_descriptor(base + 16, {8'hF0, 24'h0, 32'd64, 64'h6000});
        3: model.write_descriptor(base + 16, descriptor(DESC_DATA_BLOCK, 64'h0010_0000_0000_0000, 32'd64));
        4: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, 64'h0010_0000_0000_0000, 32'd64));
        5: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, segment + 8, 32'd64));
        6: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, segment, 32'd0));
        7: model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, segment, 32'd24));
        8: begin
          model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, segment, 32'd64));
          model.write_descriptor(segment, descriptor(DESC_DATA_BLOCK, 64'h7000, 32'd64));
          model.write_descriptor(segment + 16, descriptor(DESC_SEGMENT, segment + 256, 32'd64));
        end
        9: begin
          model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, segment, 32'd64));
          model.write_descriptor(segment, descriptor(DESC_LAST_SEGMENT, segment + 256, 32'd64));
        end
        10: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, 64'h0010_0000_0000_0008, 32'd64));
        11: model.write_descriptor(base + 16, {8'h02, 24'h0, 32'd64, 64'h6000});
        12: model.write_descriptor(base + 16, {8'h04, 24'h0, 32'd64, 64'h6000});
        13: model.write_descriptor(base + 16, {8'h08, 24'h0, 32'd64, 64'h6000});
      endcase
      void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd10000, base, $sformatf("error %0d", kind)));
    end
    wait_until_done(1500, "descriptors");

    // refused at admission
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd64, 64'h0010_0000_0000_0000, "head range"));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd64, model.region(256) + 8, "head align"));
    void'(model.submit_walk(lane++ % 8, 16'h0001, 32'd0, model.region(256), "zero"));
    void'(model.submit(walk_request({6'd1, 3'd2, 7'd100}, 16'h0001, 32'd64, model.region(256)), "context"));
    void'(model.submit(walk_request({6'd32, 3'd5, 7'd101}, 16'h0001, 32'd64, model.region(256)), "context"));
    wait_until_done(600, "refused");

    // function windows
    apb_write(12'h010, 32'h00FF_0010, 0);
    apb_write(12'h018, 32'h1FFF_1000, 0);
    apb_write(12'h004, 32'h0000_0053, 0);
    clk_cycles(16);
    foreach (functions[i]) begin
      walk_function = functions[i];
      void'(data_walk(lane++ % 8, 2, 1, 0, 0, $sformatf("function %04h", functions[i])));
    end
    walk_function = 16'h0001;
    wait_until_done(800, "functions");

    // disabled
    apb_write(12'h004, 32'h0000_0052, 0);
    clk_cycles(16);
    void'(data_walk(lane++ % 8, 2, 1, 0, 0, "disabled"));
    void'(data_walk(lane++ % 8, 2, 1, 0, 0, "disabled"));
    wait_until_done(600, "disabled");
    apb_write(12'h004, 32'h0000_0013, 0);
    apb_write(12'h010, 32'hFFFF_0000, 0);
    clk_cycles(16);

    // busy entry
    busy = data_walk(6, 4, 1, 0, 0, "busy owner");
    u_host.hold_line(line_of(busy.request[63:0]));
    wait_requested(line_of(busy.request[63:0]), 300, "busy");
    q_cycles(8);
    base = model.region(256);
    w = model.submit(walk_request(busy.request[127:112], 16'h0001, 32'd777, base), "busy refused");
    w.expect_busy = 1;
    while (!w.busy_seen) begin
      q_cycles(1);
      if (u_dma.edge_count > 200000)
        break;
    end
    u_host.release_line(line_of(busy.request[63:0]));
    wait_until_done(600, "busy");

    // first segments of every length and ending
    run_first_segment();
    bounded_ends();
  endtask

  task automatic run_apb();
    sgw_walk     w;
    logic [63:0] base;
    sgw_snoop    s;
    logic [11:0] unlisted[11] = '{12'h008, 12'h00C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006,
                                  12'h013, 12'h02E};
    logic [11:0] read_only[5] = '{12'h000, 12'h020, 12'h024, 12'h028, 12'h02C};

    // reset values
    apb_expect(12'h000, 32'h5347_0100, 0);
    apb_expect(12'h004, 32'h0000_0013, 0);
    apb_expect(12'h010, 32'hFFFF_0000, 0);
    apb_expect(12'h014, 32'h0, 0);
    apb_expect(12'h018, 32'h0, 0);
    apb_expect(12'h01C, 32'h0, 0);
    apb_expect(12'h020, 32'h0, 0);
    apb_expect(12'h024, 32'h0, 0);
    apb_expect(12'h028, 32'h0, 0);
    apb_expect(12'h02C, 32'h0, 0);

    // writes to read-only registers
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF, 0);
    apb_expect(12'h000, 32'h5347_0100, 0);
    apb_expect(12'h004, 32'h0000_0013, 0);
    for (int i = 1; i < 5; i++)
      apb_expect(read_only[i], 32'h0, 0);

    // read and write
    apb_write(12'h014, 32'hA5A5_5A5A, 0);
    apb_write(12'h018, 32'h1234_8765, 0);
    apb_write(12'h01C, 32'hFFFF_FFFF, 0);
    apb_write(12'h010, 32'h0001_0000, 0);
    apb_write(12'h004, 32'h0000_00F3, 0);
    apb_expect(12'h014, 32'hA5A5_5A5A, 0);
    apb_expect(12'h018, 32'h1234_8765, 0);
    apb_expect(12'h01C, 32'hFFFF_FFFF, 0);
    apb_expect(12'h010, 32'h0001_0000, 0);
    apb_expect(12'h004, 32'h0000_00F3, 0);
    apb_write(12'h004, 32'h0000_0011, 0);
    apb_expect(12'h004, 32'h0000_0011, 0);

    // unlisted addresses
    foreach (unlisted[i]) begin
      apb_expect(unlisted[i], 32'h0, 1);
      apb_write(unlisted[i], 32'hDEAD_BEEF, 1);
      apb_expect(unlisted[i], 32'h0, 1);
    end
    apb_expect(12'h004, 32'h0000_0011, 0);
    apb_write(12'h004, 32'h0000_0013, 0);
    apb_write(12'h010, 32'hFFFF_0000, 0);

    // counters and status
    for (int i = 0; i < 4; i++)
      void'(data_walk(i, 4, 1, 0, 0, $sformatf("counted %0d", i)));
    wait_until_done(600, "counted");
    for (int i = 0; i < 3; i++)
      void'(u_host.snoop(far_line(), 0));
    wait_answered(40);
    u_host.latency_min = 20;
    u_host.latency_max = 20;
    base = model.region(2048);
    w = segment_walk(5, base, base + 256, 12, 1, "status");
    u_dma.ready_low[5] = 1;
    settle(300);
    s = u_host.snoop(w.visits[w.last_received()], 1);
    s.refetch.push_back(w);
    wait_answered(40);
    clk_cycles(32);
    apb_expect(12'h02C, 32'h0000_0020, 0);
    apb_expect(12'h024, 32'd4, 0);
    apb_expect(12'h028, 32'd1, 0);
    u_dma.ready_low[5] = 0;
    wait_until_done(1500, "status");
    clk_cycles(32);
    apb_expect(12'h020, 32'd5, 0);
    apb_expect(12'h02C, 32'h0, 0);
    foreach (read_only[i])
      apb_write(read_only[i], 32'h0, 0);
    apb_expect(12'h020, 32'd5, 0);
    apb_expect(12'h024, 32'd4, 0);
    apb_expect(12'h028, 32'd1, 0);

    // clk-side registers while the clk side is in reset
    apb_write(12'h014, 32'h0000_7777, 0);
    clk_cycles(2);
    rst_n = 0;
    model.warm_reset_start();
    clk_cycles(80);
    apb_write(12'h004, 32'h0000_0000, 1);
    apb_expect(12'h004, 32'h0, 1, 0);
    apb_expect(12'h014, 32'h0, 1, 0);
    apb_expect(12'h000, 32'h5347_0100, 0);
    clk_cycles(2);
    rst_n = 1;
    model.warm_reset_end();
    clk_cycles(96);
    apb_expect(12'h004, 32'h0000_0013, 0);
    apb_expect(12'h014, 32'h0, 0);
    void'(data_walk(0, 4, 1, 0, 0, "after reset"));
    wait_until_done(600, "after reset");

    // A clk-side write and read that rst_n cuts in their first pclk cycle,
    // while they wait for the clk side, end with pslverr.
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] data;
      logic        error;
      fork
        if (trial == 0)
          u_apb.write(12'h018, 32'h0000_5555, error);
        else
          u_apb.read(12'h018, data, error);
        begin
          repeat (2) @(posedge pclk);
          #2ns;
          rst_n = 0;
          model.warm_reset_start();
        end
      join
      if (error !== 1'b1)
        fail($sformatf("APB %s of 018 cut by rst_n: pslverr %b, expected 1", trial == 0 ? "write" : "read", error));
      clk_cycles(80);
      rst_n = 1;
      model.warm_reset_end();
      clk_cycles(96);
      apb_expect(12'h018, 32'h0, 0);
    end
    void'(data_walk(1, 4, 1, 0, 0, "after cut access"));
    wait_until_done(600, "after cut access");

    // A 1.5 ns rst_n pulse just after a pclk edge, too short for pclk to
    // sample. The pclk side learns of the release through a two-register
    // synchronizer, so an access that sets up on either of the two pclk
    // edges after the pulse ends with pslverr, and one on the third is served.
    for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
      logic error;
      fork
        begin
          repeat (setup_edge - 1) @(posedge pclk);
          u_apb.write(12'h014, 32'h0000_4000 | 32'(setup_edge), error);
        end
        begin
          @(posedge pclk);
          #0.5ns;
          rst_n = 0;
          model.warm_reset_start();
          #1.5ns;
          rst_n = 1;
          model.warm_reset_end();
        end
      join
      if (error !== (setup_edge < 3))
        fail($sformatf("APB write set up on pclk edge %0d after a short rst_n pulse: pslverr %b, expected %b",
                       setup_edge, error, setup_edge < 3));
      clk_cycles(16);
      apb_expect(12'h014, setup_edge < 3 ? 32'h0 : 32'h0000_4003, 0);
      apb_write(12'h014, 32'h0, 0);
    end
    void'(data_walk(2, 4, 1, 0, 0, "after short pulse"));
    wait_until_done(600, "after short pulse");
  endtask

  // rst_n alone, with every port busy and every valid held through it
  task automatic run_warm_reset();
    longint release_q;
    longint release_h;
    bit     qm_seen = 0;
    bit     snoop_seen = 0;
    logic [2:0] held_valid;

    u_host.latency_min = 10;
    u_host.latency_max = 40;
    for (int i = 0; i < 16; i++)
      void'(data_walk(i % 8, 12, i % 2 == 0, 10, 0, $sformatf("before %0d", i)));
    snoop_traffic = 1;
    fork
      snoop_lines_in_use(6, 20);
    join_none
    while (model.fragments[0] + model.fragments[4] < 40)
      q_cycles(1);
    for (int i = 0; i < 8; i++)
      void'(data_walk(i, 6, 1, 0, 0, $sformatf("queued %0d", i)));

    // Assert just after the drive point of a clk_q edge, so that a walk
    // taken at that edge is already booked, and hold for 12 clk_q cycles.
    // Data waiting at the host, and two snoops, are kept back until the
    // CXL.cache ports are surely in reset and then held on them.
    while (u_host.waiting.size() < 2)
      h_cycles(1);
    @(posedge clk_q_bench);
    #(drive_ns * 1.5);
    rst_n = 0;
    u_host.freeze = 1;
    model.warm_reset_start();
    snoop_traffic = 0;
    q_cycles(2);
    u_host.freeze = 0;
    u_host.rush = 1;
    for (int i = 0; i < 2; i++)
      void'(u_host.snoop(far_line(), 0));
    q_cycles(1);
    held_valid = {cxl_data_valid, cxl_snp_valid, qm_valid};
    q_cycles(9);
    held_valid &= {cxl_data_valid, cxl_snp_valid, qm_valid};
    if (held_valid != 3'b111)
      fail($sformatf("warm reset: valid not held through the reset (data, snoop, walk: %b)", held_valid));
    rst_n = 1;
    release_q = u_dma.edge_count;
    release_h = u_host.edge_count;
    model.warm_reset_end();
    u_host.rush = 0;

    // the first transfers after the reset
    for (int cycle = 0; cycle < 12 && !(qm_seen && snoop_seen); cycle++) begin
      @(posedge clk_q_bench);
      #(sample_ns);
      if (!qm_seen && u_qm.s_ready && qm_valid) begin
        qm_seen = 1;
        note($sformatf("warm reset: first walk accepted %0d clk_q cycles after release", u_dma.edge_count - release_q));
      end
      if (!snoop_seen && u_host.s_snp_ready) begin
        snoop_seen = 1;
        note($sformatf("warm reset: snoop port ready %0d clk_h cycles after release", u_host.edge_count - release_h));
      end
    end
    if (!qm_seen || !snoop_seen)
      fail("warm reset: queue manager or snoop port not ready within 12 clk_q cycles of the release");

    wait_until_done(20000, "warm reset");
    wait_answered(200);
    for (int tag = 0; tag < TAGS; tag++)
      if (model.outstanding[tag] != null)
        fail($sformatf("warm reset: tag %03h still has a read outstanding at the end", tag));
    void'(data_walk(3, 4, 0, 0, 0, "after"));
    wait_until_done(800, "after warm reset");

    for (int fall_cycle = 0; fall_cycle < 2; fall_cycle++)
      cold_reset(fall_cycle);
    reset_points();
    short_pulses();
    owed_slots();
  endtask

  // OWED SLOTS
  // Each lane runs two walks whose head lines lie in one set, so they take
  // both ways of it, and the host holds both head lines, so that their reads
  // are pending and not squashed when rst_n falls. They stay outstanding as
  // owed. After the reset, walks on the same head lines need those slots
  // again: no RdShared may take an owed tag before its data has come (the
  // model fails a tag reused while its read is outstanding), and the walks
  // must end once the host sends the held data.
  task automatic owed_slots();
    sgw_walk     held_walks[$];
    sgw_walk     walks[$];
    logic [45:0] heads[$];

    u_host.latency_min = 10;
    u_host.latency_max = 40;
    for (int lane = 0; lane < 8; lane++) begin
      logic [45:0] first = line_of(model.region(4096));
      logic [4:0]  set_index = 5'(rng.range(0, 31));
      for (int way = 0; way < 2; way++) begin
        logic [45:0] head = line_in_set(way == 0 ? first : heads[heads.size() - 1] + 46'd1, set_index);
        logic [63:0] segment = model.region(64);
        model.write_descriptor(line_address(head), descriptor(DESC_LAST_SEGMENT, segment, 32'd64));
        for (int i = 0; i < 4; i++)
          model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        u_host.hold_line(head);
        heads.push_back(head);
        held_walks.push_back(model.submit_walk(lane, walk_function, 32'd2048, line_address(head),
                                               $sformatf("owed held %0d.%0d", lane, way)));
      end
    end
    foreach (heads[i])
      wait_requested(heads[i], 400, "owed slots");
    h_cycles(16);

    @(posedge clk_q_bench);
    #(drive_ns * 1.5);
    rst_n = 0;
    model.warm_reset_start();
    q_cycles(12);
    rst_n = 1;
    model.warm_reset_end();
    q_cycles(8);

    foreach (held_walks[i])
      walks.push_back(model.submit_walk(held_walks[i].lane, walk_function, held_walks[i].request[95:64],
                                        held_walks[i].request[63:0], $sformatf("owed again %0d", i)));
    h_cycles(300);
    foreach (walks[i])
      if (walks[i].done)
        fail($sformatf("owed slots: walk %s ended while the read of its head line was owed", walks[i].label));
    foreach (heads[i])
      u_host.release_line(heads[i]);
    wait_walks(walks, 2000, "owed slots");
    wait_answered(200);
    for (int tag = 0; tag < TAGS; tag++)
      if (model.outstanding[tag] != null)
        fail($sformatf("owed slots: tag %03h still has a read outstanding at the end", tag));
  endtask

  // RESETS AT ANY POINT OF A CLK CYCLE
  // rst_n and por_n in turn fall at a random point of a clk cycle while
  // every port is busy and stay low for 12 to 20 clk cycles. The port
  // monitors check every ready and valid from the fifth clk edge on, and
  // that no ready rises before the reset ends.
  task automatic reset_points();
    u_host.latency_min = 10;
    u_host.latency_max = 40;
    for (int trial = 0; trial < 16; trial++) begin
      bit cold = trial % 2 == 1;
      for (int lane = 0; lane < 8; lane++)
        void'(data_walk(lane, 6, lane % 2 == 0, 10, 0, $sformatf("reset point %0d", trial)));
      snoop_traffic = 1;
      fork
        snoop_lines_in_use(6, 20);
      join_none
      clk_cycles(rng.range(40, 120));
      for (int lane = 0; lane < 8; lane++)
        void'(data_walk(lane, 2, 1, 0, 0, $sformatf("reset point %0d queued", trial)));
      #(period_ns * real'(rng.range(1, 99)) / 100.0);
      if (cold)
        por_n = 0;
      else begin
        rst_n = 0;
        model.warm_reset_start();
      end
      snoop_traffic = 0;
      if (cold) begin
        q_cycles(2);
        model.cold_reset_start();
        u_host.cold_reset();
      end
      clk_cycles(rng.range(12, 20));
      por_n = 1;
      rst_n = 1;
      model.warm_reset_end();
      q_cycles(8);
    end
    wait_until_done(3000, "reset points");
    wait_answered(200);
  endtask

  // SHORT RST_N PULSES
  // With the walker idle, rst_n is low for 1 to 6 clk cycles from a random
  // point of a clk cycle, and the queue manager offers a walk from the first
  // clk_q edge after the release. Every pulse must bring cxl_data_ready,
  // cxl_snp_ready and qm_ready low before the walk is taken, and the walk
  // must be served.
  task automatic short_pulses();
    u_host.latency_min = 8;
    u_host.latency_max = 8;
    for (int trial = 0; trial < 18; trial++) begin
      int          length = 1 + trial % 6;
      logic [63:0] base = model.region(64);
      sgw_walk     walks[$];
      bit          qm_low = 0;
      bit          data_low = 0;
      bit          snoop_low = 0;
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      @(posedge clk);
      #(period_ns * real'(rng.range(1, 99)) / 100.0);
      rst_n = 0;
      model.warm_reset_start();
      fork
        for (int cycle = 0; cycle < 24 && !(walks.size() != 0 && walks[0].accepted); cycle++) begin
          @(posedge clk_q_bench);
          #(sample_ns);
          if (qm_ready === 1'b0)
            qm_low = 1;
        end
        for (int cycle = 0; cycle < 48 && !(walks.size() != 0 && walks[0].accepted); cycle++) begin
          @(posedge clk_h_bench);
          #(sample_ns);
          if (cxl_data_ready === 1'b0)
            data_low = 1;
          if (cxl_snp_ready === 1'b0)
            snoop_low = 1;
        end
        begin
          #(period_ns * real'(length));
          rst_n = 1;
          model.warm_reset_end();
          walks.push_back(model.submit_walk(trial % 8, 16'h0001, 32'd512, base, $sformatf("pulse %0d", length)));
        end
      join
      if (!qm_low || !data_low || !snoop_low)
        fail($sformatf("rst_n low for %0d clk cycles: a ready stayed high (low seen: qm_ready %0d, cxl_data_ready %0d, cxl_snp_ready %0d)",
                       length, qm_low, data_low, snoop_low));
      wait_walks(walks, 300, $sformatf("rst_n low for %0d clk cycles, walk offered after the release", length));
    end
  endtask

  // COLD RESET
  // por_n falls during traffic, with a head line of every lane held at the
  // host, three snoop responses held back and CTRL changed. The CXL.cache
  // transaction state goes with it, so no response of those snoops and no
  // data of those reads follows. Walks on the same head lines need the
  // same slots again and must end. The pclk side stays up throughout. The
  // reset falls in the first or second clk cycle after a clk_q edge.
  task automatic cold_reset(input int fall_cycle);
    sgw_walk held_walks[$];

    u_host.latency_min = 10;
    u_host.latency_max = 40;
    apb_write(12'h004, 32'h0000_0011, 0);
    apb_write(12'h014, 32'h0040_0020, 0);
    clk_cycles(16);
    for (int lane = 0; lane < 8; lane++) begin
      sgw_walk w = data_walk(lane, 6, 1, 0, 0, $sformatf("cold held %0d", lane));
      u_host.hold_line(line_of(w.request[63:0]));
      held_walks.push_back(w);
      void'(data_walk(lane, 12, lane % 2 == 0, 10, 0, $sformatf("cold running %0d", lane)));
    end
    foreach (held_walks[i])
      wait_requested(line_of(held_walks[i].request[63:0]), 400, "cold reset");
    u_host.rsp_ready_hold_low = 1;
    for (int i = 0; i < 3; i++)
      void'(u_host.snoop(far_line(), -1));
    while (model.unanswered.size() < 3)
      h_cycles(1);
    h_cycles(16);

    @(posedge clk_q_bench);
    repeat (fall_cycle) @(posedge clk);
    #(drive_ns * 1.5);
    por_n = 0;
    q_cycles(2);
    model.cold_reset_start();
    u_host.cold_reset();
    apb_expect(12'h000, 32'h5347_0100, 0);
    apb_expect(12'h004, 32'h0, 1, 0);
    fork
      check_ready_rise();
    join_none
    q_cycles(4);
    por_n = 1;
    model.warm_reset_end();
    q_cycles(4);
    u_host.rsp_ready_hold_low = 0;

    repeat (4) @(posedge pclk);
    apb_expect(12'h004, 32'h0000_0013, 0);
    apb_expect(12'h014, 32'h0, 0);
    apb_expect(12'h020, 32'h0, 0);
    apb_expect(12'h024, 32'h0, 0);
    apb_expect(12'h028, 32'h0, 0);
    apb_expect(12'h02C, 32'h0, 0);
    foreach (held_walks[i])
      void'(model.submit_walk(held_walks[i].lane, walk_function, held_walks[i].request[95:64],
                              held_walks[i].request[63:0], $sformatf("cold again %0d", i)));
    wait_until_done(3000, "cold reset");
    wait_answered(200);
  endtask

  // presetn alone: after an odd number of writes, during a write, and with a
  // write in the first pclk cycle after it ends
  task automatic run_apb_reset();
    logic [31:0] data;
    logic        error;

    apb_write(12'h010, 32'h000F_0000, 0);
    apb_write(12'h014, 32'h01FF_0100, 0);
    apb_write(12'h004, 32'h0000_0033, 0);
    clk_cycles(16);

    walk_function = 16'h0150;
    for (int i = 0; i < 16; i++)
      void'(data_walk(i % 8, 10, i % 2 == 0, 0, 0, $sformatf("held config %0d", i)));
    while (model.fragments[1] < 8)
      q_cycles(1);

    // presetn falls 0 to 5 pclk cycles into a write, early or late in the
    // cycle, and the next write starts in the first pclk cycle after
    // presetn rises
    for (int trial = 0; trial < 12; trial++) begin
      int          offset = trial / 2;
      logic [31:0] cut_value = 32'h0000_BE00 | 32'(trial);
      logic [31:0] next_value = 32'h2FFF_2000 | 32'(trial);
      fork
        u_apb.write(12'h01C, cut_value, error);
        begin
          repeat (offset + 1) @(posedge pclk);
          #(trial % 2 == 0 ? 2ns : 7ns);
          presetn = 0;
        end
      join
      if (!u_apb.aborted)
        note($sformatf("APB reset: the write ended before presetn fell %0d cycles in", offset));
      repeat (4) @(posedge pclk);
      #1ns;
      presetn = 1;
      apb_write(12'h018, next_value, 0);

      apb_expect(12'h004, 32'h0000_0033, 0);
      apb_expect(12'h010, 32'h000F_0000, 0);
      apb_expect(12'h014, 32'h01FF_0100, 0);
      apb_expect(12'h018, next_value, 0);
      u_apb.read(12'h01C, data, error);
      if (error || (data !== model.window[3] && data !== cut_value))
        fail($sformatf("APB reset: FUNC_WIN[3] reads %08h after a write cut by presetn", data));
      model.window[3] = data;
    end

    for (int i = 0; i < 8; i++) begin
      walk_function = (i % 2 == 0) ? 16'h0150 : 16'h0020;
      void'(data_walk(i, 4, 1, 0, 0, $sformatf("after %0d", i)));
    end
    wait_until_done(3000, "APB reset");
  endtask

  // With dma_ready low in every lane the FIFOs fill and resident lines pile
  // up, so when it rises both engines of a lane start lines back to back.
  task automatic release_burst(input int quiet_cycles);
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_low[lane] = 1;
    settle(quiet_cycles);
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_low[lane] = 0;
  endtask

  // The host keeps back the given lines until every lane has asked for
  // them and then returns them on consecutive clk_h cycles, so each lane
  // gets lines faster than one engine parses them.
  task automatic line_burst(input logic [45:0] lines[$]);
    foreach (lines[i])
      u_host.hold_line(lines[i]);
    foreach (lines[i])
      for (int cycle = 0; cycle < 2000; cycle++) begin
        int asked = 0;
        for (int tag = 0; tag < TAGS; tag++)
          if (model.outstanding[tag] != null && model.outstanding[tag].line == lines[i])
            asked++;
        if (asked >= 8)
          break;
        h_cycles(1);
      end
    foreach (lines[i])
      u_host.release_line(lines[i]);
  endtask

  // Cases that the other runs leave out, in every lane
  task automatic run_hazards();
    sgw_walk     w;
    sgw_walk     owners[$];
    sgw_walk     refused[$];
    logic [63:0] base;
    logic [45:0] line;
    int          ahead_before[8];
    logic [45:0] error_lines[$];
    logic [4:0]  set_pair[2] = '{5'd21, 5'd17};

    u_host.latency_min = 24;
    u_host.latency_max = 24;

    // Stray data for both ways of the head line's set, offered on every
    // clk_h cycle from before the walk until its RdShared leaves, so one
    // offer meets the allocation of that tag.
    for (int trial = 0; trial < 16; trial++) begin
      int lane = trial % 8;
      base = model.region(256);
      line = line_of(base);
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd256));
      for (int way = 0; way < 2; way++)
        u_host.add_stray({3'(lane), 1'(way), line_set(line)}, line);
      clk_cycles(trial / 8 + 5);
      w = model.submit_walk(lane, 16'h0001, 32'd256, base, $sformatf("stray %0d", trial));
      wait_until_done(600, "stray");
      u_host.clear_strays();
      settle(40);
    end
    note($sformatf("stray data: %0d transfers taken", model.strays_taken));

    // Segments of 2^k + 2 descriptors that end on their eighth one, so every
    // bit of the descriptor count is carried through a decrement.
    for (int k = 3; k < 28; k++) begin
      base = model.region(512);
      model.write_descriptor(base, descriptor(DESC_LAST_SEGMENT, base + 256, 32'(((1 << k) + 2) * 16)));
      for (int i = 0; i < 8; i++)
        model.write_descriptor(base + 256 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(0), 32'd1));
      for (int lane = 0; lane < 8; lane++)
        void'(model.submit_walk(lane, 16'h0001, 32'd8, base, $sformatf("long segment %0d", k)));
      if (k == 8) begin
        logic [45:0] held_lines[$];
        for (int copy = 0; copy < 4; copy++) begin
          base = model.region(512);
          model.write_descriptor(base, descriptor(DESC_LAST_SEGMENT, base + 256, 32'(((1 << k) + 2) * 16)));
          for (int i = 0; i < 8; i++)
            model.write_descriptor(base + 256 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(0), 32'd1));
          held_lines.push_back(line_of(base + 256));
          for (int lane = 0; lane < 8; lane++)
            void'(model.submit_walk(lane, 16'h0001, 32'd8, base, "long segment 8 again"));
        end
        line_burst(held_lines);
      end
    end

    // lengths of every power of two, so every bit of remaining falls
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] total = 0;
      base = model.region(1024);
      model.write_descriptor(base, descriptor(DESC_LAST_SEGMENT, base + 256, 32'd512));
      for (int i = 0; i < 32; i++) begin
        logic [31:0] length = 32'd1 << (31 - i);
        model.write_descriptor(base + 256 + 64'(16 * i),
                               descriptor(i % 3 == 1 ? DESC_BIT_BUCKET : DESC_DATA_BLOCK,
                                          i % 3 == 1 ? 64'd0 : data_address(0), length));
        total += length;
      end
      if (variant == 1)
        total -= 32'd5;
      void'(model.submit_walk(variant + 3, 16'h0001, total, base, $sformatf("wide lengths %0d", variant)));
    end
    wait_until_done(3000, "long segments");

    // Every descriptor error in every lane, several walks at a time. A
    // filler fills each FIFO behind dma_ready low first, so the error lines
    // wait resident and both engines start them as the FIFO drains.
    for (int lane = 0; lane < 8; lane++) begin
      u_dma.ready_low[lane] = 1;
      void'(data_walk(lane, 24, 1, 0, 0, "error filler"));
    end
    settle(100);
    for (int kind = 0; kind < 8; kind++) begin
      base = model.region(1024);
      model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, 64'h5000, 32'd64));
      case (kind)
        0: model.write_descriptor(base + 16, descriptor(4'd5, 64'h6000, 32'd64));
        1: model.write_descriptor(base + 16, {8'h02, 24'h0, 32'd64, 64'h6000});
        2: model.write_descriptor(base + 16, descriptor(DESC_DATA_BLOCK, 64'hFFFF_0000_0000_0000, 32'd64));
        3: model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, 64'h0020_0000_0000_0000, 32'd64));
        4: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, base + 256 + 4, 32'd64));
        5: model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, base + 256, 32'd0));
        6: model.write_descriptor(base + 16, descriptor(DESC_SEGMENT, base + 256, 32'd40));
        7: model.write_descriptor(base + 16, descriptor(DESC_LAST_SEGMENT, base + 256 + 12, 32'd64));
      endcase
      for (int lane = 0; lane < 8; lane++)
        void'(model.submit_walk(lane, 16'h0001, 32'd10000, base, $sformatf("error %0d", kind)));
      error_lines.push_back(line_of(base));
    end
    line_burst(error_lines);
    settle(60);
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_low[lane] = 0;
    wait_until_done(2000, "errors");

    // four walks at a time in every lane that run out of descriptors, with
    // DMA backpressure so the output stage fills
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_pct[lane] = 40;
    for (int round = 0; round < 2; round++) begin
      for (int variant = 0; variant < 4; variant++)
        for (int lane = 0; lane < 8; lane++)
          void'(short_walk(lane, variant, $sformatf("short %0d", variant)));
      if (round == 0)
        release_burst(200);
      wait_until_done(3000, "short");
    end
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_pct[lane] = 100;

    // A prefetched line that the walk left by a Segment descriptor, and
    // whose read the host keeps back, is the walk's line again after a
    // detour. The walk must not take the abandoned slot.
    begin
      logic [45:0] returns[8];
      logic [45:0] detours[8];
      for (int lane = 0; lane < 8; lane++) begin
        logic [63:0] segment;
        logic [63:0] detour;
        base = model.region(4096);
        segment = base + 256;
        detour = base + 2048;
        model.write_descriptor(base, descriptor(DESC_SEGMENT, segment, 32'd768));
        for (int i = 0; i < 3; i++)
          model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(segment + 48, descriptor(DESC_SEGMENT, detour, 32'd128));
        for (int i = 0; i < 7; i++)
          model.write_descriptor(detour + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(detour + 112, descriptor(DESC_LAST_SEGMENT, segment + 64, 32'd64));
        for (int i = 0; i < 4; i++)
          model.write_descriptor(segment + 64 + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        returns[lane] = line_of(segment + 64);
        detours[lane] = line_of(detour) + 46'd1;
        u_host.hold_line(returns[lane]);
        u_host.hold_line(returns[lane] + 46'd1);
        void'(model.submit_walk(lane, 16'h0001, 32'd14 * 512, base, $sformatf("detour %0d", lane)));
      end
      for (int lane = 0; lane < 8; lane++)
        wait_received(detours[lane], lane, 1500, "detour");
      h_cycles(80);
      for (int lane = 0; lane < 8; lane++) begin
        u_host.release_line(returns[lane]);
        u_host.release_line(returns[lane] + 46'd1);
      end
      wait_until_done(2000, "detour");
    end

    // With dma_ready low in every lane the highest line that reached each
    // lane is resident and unparsed, and a SnpInv to it must hit.
    u_host.latency_min = 20;
    u_host.latency_max = 20;
    for (int round = 0; round < 2; round++) begin
      sgw_walk  long_walks[8];
      sgw_snoop s;
      for (int lane = 0; lane < 8; lane++) begin
        base = model.region(2048);
        long_walks[lane] = segment_walk(lane, base, base + 256, 12, 1, $sformatf("resident %0d", lane));
        u_dma.ready_low[lane] = 1;
      end
      settle(300);
      for (int lane = 0; lane < 8; lane++)
        if (long_walks[lane].last_received() >= 0) begin
          s = u_host.snoop(long_walks[lane].visits[long_walks[lane].last_received()], 1);
          s.refetch.push_back(long_walks[lane]);
        end
      wait_answered(100);
      for (int lane = 0; lane < 8; lane++)
        u_dma.ready_low[lane] = 0;
      wait_until_done(2000, "resident");
    end

    // Squashed reads whose data comes while cxl_req_ready is held low. Their
    // reissues wait, so cxl_data_ready must fall before the queue overflows.
    begin
      sgw_read squashed[$];
      u_host.latency_min = 40;
      u_host.latency_max = 40;
      for (int lane = 0; lane < 8; lane++)
        void'(data_walk(lane, 8, 1, 0, 0, $sformatf("reissue %0d", lane)));
      for (int cycle = 0; cycle < 400 && squashed.size() < 6; cycle++) begin
        h_cycles(1);
        squashed.delete();
        for (int tag = 0; tag < TAGS; tag++)
          if (model.outstanding[tag] != null && !model.outstanding[tag].presented &&
              u_host.edge_count < model.outstanding[tag].due_edge - 24)
            squashed.push_back(model.outstanding[tag]);
      end
      u_host.req_ready_pct = 0;
      foreach (squashed[i])
        void'(u_host.snoop(squashed[i].line, -1));
      wait_answered(80);
      h_cycles(160);
      u_host.req_ready_pct = 100;
      wait_until_done(2000, "reissue");
    end

    // every walk entry busy, then a second walk for each
    for (int entry = 0; entry < ENTRIES; entry++)
      for (int lane = 0; lane < 8; lane++) begin
        base = model.region(64);
        model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd64));
        u_host.hold_line(line_of(base));
        owners.push_back(model.submit_walk(lane, 16'h0001, 32'd64, base, $sformatf("owner %0d", entry)));
      end
    foreach (owners[i]) begin
      w = model.submit(walk_request(owners[i].request[127:112], 16'h0001, 32'(1000 + i), model.region(256)),
                       $sformatf("busy %0d", i));
      w.expect_busy = 1;
      refused.push_back(w);
    end
    foreach (refused[i])
      while (!refused[i].busy_seen) begin
        q_cycles(1);
        if (u_dma.edge_count > 200000)
          break;
      end
    foreach (owners[i])
      u_host.release_line(line_of(owners[i].request[63:0]));
    wait_until_done(4000, "busy entries");

    // with prefetch every lane fetches ahead of its walks
    u_host.latency_min = 40;
    u_host.latency_max = 40;
    foreach (ahead_before[lane])
      ahead_before[lane] = model.lines_ahead[lane];
    model.single_read = 1;
    for (int lane = 0; lane < 8; lane++) begin
      base = model.region(2048);
      void'(segment_walk(lane, base, base + 256, 8, 1, $sformatf("prefetch %0d", lane)));
    end
    wait_until_done(3000, "prefetch");
    model.single_read = 0;
    foreach (ahead_before[lane])
      if (model.lines_ahead[lane] == ahead_before[lane])
        fail($sformatf("prefetch: lane %0d never fetched a line ahead with CTRL.PREFETCH 1", lane));

    // without it a lane fetches only the line that a walk parses next
    apb_write(12'h004, 32'h0000_0011, 0);
    clk_cycles(16);
    model.demand_only = 1;
    for (int lane = 0; lane < 8; lane++) begin
      base = model.region(2048);
      void'(segment_walk(lane, base, base + 256, 6, 1, $sformatf("demand %0d", lane)));
      void'(chained_walk(lane, 3, $sformatf("demand chained %0d", lane)));
    end
    wait_until_done(4000, "demand");
    model.demand_only = 0;
    apb_write(12'h004, 32'h0000_0013, 0);
    clk_cycles(16);

    // Bounded segments of one to five descriptors from every index of a
    // line, as a middle and as a last segment. The line after the one that
    // holds a segment's last entry belongs to no walk, so no lane fetches it.
    begin
      logic [45:0] beyond[$];
      for (int round = 0; round < 2; round++) begin
        for (int last = 0; last < 2; last++)
          for (int index = 0; index < 4; index++)
            for (int count = 1; count <= 5; count++) begin
              logic [63:0] target;
              int          entries = count + (last ? 0 : 1);
              int          lane = (round + 5 * index + count + 3 * last) % 8;
              base = model.region(4096);
              target = base + 1024 + 64'(16 * index);
              model.write_descriptor(base, descriptor(last ? DESC_LAST_SEGMENT : DESC_SEGMENT, target,
                                                      32'(16 * entries)));
              for (int i = 0; i < count; i++)
                model.write_descriptor(target + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
              if (!last) begin
                model.write_descriptor(target + 64'(16 * count), descriptor(DESC_LAST_SEGMENT, base + 2048, 32'd32));
                for (int i = 0; i < 2; i++)
                  model.write_descriptor(base + 2048 + 64'(16 * i),
                                         descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
              end
              beyond.push_back(line_of(target + 64'(16 * (entries - 1))) + 46'd1);
              void'(model.submit_walk(lane, 16'h0001, 32'((count + (last ? 0 : 2)) * 512), base,
                                      $sformatf("segment end %0d %0d %0d", last, index, count)));
            end
        wait_until_done(3000, "segment end");
      end
      foreach (beyond[i])
        if (model.lines.exists(beyond[i]) && model.lines[beyond[i]].requested)
          fail($sformatf("segment end: line %012h past the end of a bounded segment was fetched", beyond[i]));
    end

    // A squash of a resident line in set 21 leaves a resident line of set
    // 17 in the same lane and way alone, so that line is never read again.
    // The lines wait unparsed behind a filler and dma_ready low, first in
    // way 0 and then in way 1 behind two held blockers.
    for (int way = 0; way < 2; way++) begin
      int          lane = 1 + way;
      logic [45:0] blockers[$];
      logic [45:0] line_21;
      logic [45:0] line_17;
      longint      delivered;
      sgw_walk     walk_21;
      sgw_snoop    s;
      bit          clash;
      if (way == 1)
        foreach (set_pair[k]) begin
          base = model.region(4096);
          line = line_in_set(line_of(base), set_pair[k]);
          model.write_descriptor(line_address(line), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          u_host.hold_line(line);
          blockers.push_back(line);
          void'(model.submit_walk(lane, 16'h0001, 32'd512, line_address(line), "set 21 blocker"));
          wait_requested(line, 300, "set 21 blocker");
        end
      u_dma.ready_low[lane] = 1;
      do begin
        base = model.region(2048);
        clash = 0;
        for (int i = 0; i <= 10; i++)
          if (line_set(line_of(base) + 46'(i)) inside {5'd17, 5'd21})
            clash = 1;
      end while (clash);
      void'(segment_walk(lane, base, base + 256, 6, 1, "set 21 filler"));
      settle(200);
      base = model.region(4096);
      line_21 = line_in_set(line_of(base), 5'd21);
      line_17 = line_in_set(line_of(base), 5'd17);
      for (int d = 0; d < 4; d++) begin
        model.write_descriptor(line_address(line_21) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(line_address(line_17) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      end
      walk_21 = model.submit_walk(lane, 16'h0001, 32'd2048, line_address(line_21), "set 21");
      void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(line_17), "set 17"));
      wait_received(line_21, lane, 400, "set 21");
      wait_received(line_17, lane, 400, "set 17");
      h_cycles(20);
      delivered = model.lines[line_17].last_delivery_edge[lane];
      s = u_host.snoop(line_21, 1);
      s.refetch.push_back(walk_21);
      wait_answered(40);
      h_cycles(40);
      u_dma.ready_low[lane] = 0;
      foreach (blockers[k])
        u_host.release_line(blockers[k]);
      wait_until_done(2000, "set 21");
      if (model.lines[line_17].last_delivery_edge[lane] != delivered)
        fail($sformatf("set 21: lane %0d read line %012h of set 17 again after a snoop of set 21", lane, line_17));
    end

    // A demand line of set 7 that waits unparsed is never given up to the
    // demand of a third line of set 7. It holds way 0 and then way 1, and
    // the other way holds a line whose read the host keeps back.
    for (int way = 0; way < 2; way++) begin
      int          lane = 3 + way;
      logic [45:0] set_lines[3];
      longint      delivered;
      bit          clash;
      base = model.region(8192);
      set_lines[0] = line_in_set(line_of(base), 5'd7);
      for (int k = 1; k < 3; k++)
        set_lines[k] = line_in_set(set_lines[k - 1] + 46'd1, 5'd7);
      foreach (set_lines[k])
        for (int d = 0; d < 4; d++)
          model.write_descriptor(line_address(set_lines[k]) + 64'(16 * d),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      u_dma.ready_low[lane] = 1;
      do begin
        base = model.region(2048);
        clash = 0;
        for (int i = 0; i <= 10; i++)
          if (line_set(line_of(base) + 46'(i)) == 5'd7)
            clash = 1;
      end while (clash);
      void'(segment_walk(lane, base, base + 256, 6, 1, "set 7 filler"));
      settle(200);

      // way order
      u_host.hold_line(set_lines[1]);
      if (way == 1) begin
        void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(set_lines[1]), "set 7 held"));
        wait_requested(set_lines[1], 300, "set 7 held");
      end
      void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(set_lines[0]), "set 7 waiting"));
      wait_received(set_lines[0], lane, 400, "set 7 waiting");
      if (way == 0) begin
        void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(set_lines[1]), "set 7 held"));
        wait_requested(set_lines[1], 300, "set 7 held");
      end
      h_cycles(20);
      delivered = model.lines[set_lines[0]].last_delivery_edge[lane];

      void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(set_lines[2]), "set 7 third"));
      h_cycles(100);
      u_host.release_line(set_lines[1]);
      u_dma.ready_low[lane] = 0;
      wait_until_done(2000, "set 7");
      if (model.lines[set_lines[0]].last_delivery_edge[lane] != delivered)
        fail($sformatf("set 7: lane %0d read its waiting line %012h again with no snoop", lane, set_lines[0]));
    end

    // A demand of set 7 takes way 1 from a resident prefetched line while
    // way 0 holds a current line that waits unparsed behind dma_ready low.
    // The walk that prefetched the line stalls on dma_ready with the line
    // still ahead of it.
    begin
      int          lane = 5;
      logic [45:0] current;
      logic [45:0] ahead;
      logic [45:0] third;
      logic [45:0] segment;
      logic [63:0] head;
      bit          clash;
      base = model.region(8192);
      current = line_in_set(line_of(base), 5'd7);
      third = line_in_set(current + 46'd1, 5'd7);
      for (int d = 0; d < 4; d++) begin
        model.write_descriptor(line_address(current) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(line_address(third) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      end
      do begin
        head = model.region(8192);
        ahead = line_in_set(line_of(head) + 46'd12, 5'd7);
        segment = ahead - 46'd7;
        clash = line_set(line_of(head)) == 5'd7;
        for (int i = 0; i < 7; i++)
          if (line_set(segment + 46'(i)) == 5'd7)
            clash = 1;
      end while (clash);

      u_dma.ready_low[lane] = 1;
      u_host.hold_line(current);
      void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(current), "set 7 evict current"));
      wait_requested(current, 300, "set 7 evict current");
      void'(segment_walk(lane, head, line_address(segment), 8, 1, "set 7 evict ahead"));
      wait_received(ahead, lane, 400, "set 7 evict ahead");
      settle(200);
      u_host.release_line(current);
      wait_received(current, lane, 400, "set 7 evict current");
      h_cycles(20);

      void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(third), "set 7 evict third"));
      wait_requested(third, 300, "set 7 evict third");
      u_dma.ready_low[lane] = 0;
      wait_until_done(2000, "set 7 evict");
    end

    // Walks that the dispatcher refuses share the FIFO write port with both
    // engines. A lane gets walks whose bounded segment runs out inside a
    // line, from every index, and ZERO walks on the other clk_q cycles until
    // they end, so admission errors meet the engines' data fragments and
    // SHORT errors at the port.
    for (int lane = 0; lane < 2; lane++) begin
      sgw_walk runouts[$];
      int      shapes[$];
      bit      open = 1;
      u_host.latency_min = 4;
      u_host.latency_max = 12;
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < 4; index++)
          for (int count = 1; count <= 4 - index; count++)
            shapes.push_back(8 * index + count);
      for (int cycles = 0; open && cycles < 4000; cycles++) begin
        if (model.queue.size() < 2) begin
          if (shapes.size() != 0 && cycles % 4 == 0) begin
            int shape = shapes.pop_front();
            runouts.push_back(runout_walk(lane, shape / 8, shape % 8,
                                          $sformatf("runout %0d %0d", shape / 8, shape % 8)));
          end else
            void'(model.submit_walk(lane, 16'h0001, 32'd0, model.region(64), "runout zero"));
        end
        q_cycles(1);
        open = shapes.size() != 0;
        foreach (runouts[i])
          if (!runouts[i].done)
            open = 1;
      end
      wait_until_done(1000, "runout");
    end
  endtask

  task automatic wait_walks(input sgw_walk walks[$], input int limit_q_cycles, input string what);
    bit open = 1;
    for (int cycles = 0; open; cycles++) begin
      open = 0;
      foreach (walks[i])
        if (!walks[i].done)
          open = 1;
      if (open && cycles > limit_q_cycles) begin
        note(model.status());
        fail($sformatf("%s: walks still open after %0d clk_q cycles", what, limit_q_cycles));
        return;
      end
      if (open)
        q_cycles(1);
    end
  endtask

  // EVICTION AGAINST ADVANCE
  // Set 13 of lane 2 holds a current line that the host keeps back (way 0)
  // and the resident line Y that walk A prefetched (way 1). Walk B's head
  // line is also in set 13, so its demand evicts Y. B is swept past the
  // release answer that makes Y the current line of A, and the data of a
  // third walk's line is swept across A's parse to move that answer by
  // single cycles. A Y evicted in the very cycle of the answer would be
  // released unparsed while A parses it next.
  task automatic evict_race();
    int          lane = 2;
    logic [4:0]  set_index = 5'd13;
    int          trials = 0;
    for (int gap = 0; gap < 6; gap++)
      for (int delay = 0; delay < 6; delay++) begin
        logic [63:0] base = model.region(16384);
        logic [45:0] held;
        logic [45:0] head_a;
        logic [45:0] x;
        logic [45:0] y;
        logic [45:0] z;
        logic [45:0] other;
        sgw_walk     walks[$];
        held = line_in_set(line_of(base), set_index);
        z = line_in_set(held + 46'd1, set_index);
        y = line_in_set(z + 46'd2, set_index);
        x = y - 46'd1;
        head_a = line_of(base + 64'd12288);
        while (line_set(head_a) == set_index)
          head_a++;
        other = head_a + 46'd1;
        while (line_set(other) == set_index)
          other++;
        for (int d = 0; d < 4; d++) begin
          model.write_descriptor(line_address(held) + 64'(16 * d),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          model.write_descriptor(line_address(z) + 64'(16 * d), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          model.write_descriptor(line_address(other) + 64'(16 * d),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        end
        model.write_descriptor(line_address(head_a), descriptor(DESC_LAST_SEGMENT, line_address(x), 32'd128));
        for (int d = 0; d < 8; d++)
          model.write_descriptor(line_address(x) + 64'(16 * d), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));

        u_host.hold_line(held);
        void'(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(held), "evict held"));
        wait_requested(held, 300, "evict held");
        u_host.hold_line(x);
        u_host.hold_line(other);
        walks.push_back(model.submit_walk(lane, 16'h0001, 32'd4096, line_address(head_a), "evict a"));
        walks.push_back(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(other), "evict other"));
        wait_requested(x, 300, "evict a");
        wait_received(y, lane, 300, "evict a");
        wait_requested(other, 300, "evict other");
        u_host.release_line(x);
        wait_received(x, lane, 300, "evict a");
        h_cycles(gap);
        u_host.release_line(other);
        q_cycles(delay);
        walks.push_back(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(z), "evict b"));
        wait_walks(walks, 400, "evict race");
        u_host.release_line(held);
        wait_until_done(400, "evict race");
        trials++;
      end
    note($sformatf("eviction race: %0d trials", trials));
  endtask

  // PREFETCH AGAINST A DEMAND
  // Walk A in lane 4 jumps from its head line to a two-line segment whose
  // first line the host keeps back, and the release answer of the jump
  // hints the second line. Walk B's head line is admitted at a swept time,
  // and A's head line is returned on either clk_h phase of clk_q, so that
  // B's demand meets that prefetch in some trial. A prefetch that meets a
  // demand waits a cycle and is then taken, so the second line must be
  // requested while the first is still held.
  task automatic stage_race();
    int lane = 4;
    int trials = 0;
    for (int shift = 0; shift < 2; shift++)
      for (int delay = 0; delay < 8; delay++) begin
        logic [63:0] base = model.region(8192);
        logic [45:0] head = line_of(base);
        logic [45:0] first = head + 46'd4;
        logic [45:0] head_b = head + 46'd64;
        sgw_walk     walks[$];
        for (int d = 0; d < 4; d++)
          model.write_descriptor(line_address(head_b) + 64'(16 * d),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(line_address(head), descriptor(DESC_LAST_SEGMENT, line_address(first), 32'd128));
        for (int d = 0; d < 8; d++)
          model.write_descriptor(line_address(first) + 64'(16 * d),
                                 descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        u_host.hold_line(head);
        u_host.hold_line(first);
        walks.push_back(model.submit_walk(lane, 16'h0001, 32'd4096, line_address(head), "stage a"));
        wait_requested(head, 300, "stage a");
        q_cycles(1);
        h_cycles(shift);
        u_host.release_line(head);
        q_cycles(delay);
        walks.push_back(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(head_b), "stage b"));
        wait_requested(first, 300, "stage a");
        h_cycles(40);
        if (!model.lines.exists(first + 46'd1) || !model.lines[first + 46'd1].requested)
          fail($sformatf("stage %0d %0d: line %012h after the jump target was not fetched while the target was held",
                         shift, delay, first + 46'd1));
        u_host.release_line(first);
        wait_walks(walks, 400, "stage race");
        trials++;
      end
    note($sformatf("prefetch against a demand: %0d trials", trials));
  endtask

  // SHORT LINES ON BOTH ENGINES
  // Four walks at a time in every lane run out of their bounded segment
  // inside a line, from every index, so that both engines of a lane parse a
  // line that ends in a SHORT error.
  task automatic short_pairs();
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 8; lane++)
        for (int k = 0; k < 4; k++) begin
          int index = (k + round + lane) % 4;
          int count = 1 + (k + 2 * round) % (4 - index);
          void'(runout_walk(lane, index, count, $sformatf("short pair %0d %0d", index, count)));
        end
      wait_until_done(1500, "short pairs");
    end
  endtask

  // ABANDONED LINE AGAINST A REFUSED PREFETCH
  // Walk W of lane 3 prefetches R, the second line of its first segment, in
  // way 0 of set 28, and the host keeps R back. W leaves by a Segment
  // descriptor for a two-line detour, so R is abandoned while pending. Two
  // walks hold both ways of the set of the detour's second line with reads
  // that the host keeps back, so that line cannot be prefetched and W must
  // ask for it when it advances. The detour ends on R again.
  task automatic abandoned_detour();
    int          lane = 3;
    logic [45:0] blockers[$];
    logic [63:0] base = model.region(65536);
    logic [45:0] head = line_of(base);
    logic [45:0] r = line_in_set(head + 46'd8, 5'd28);
    logic [45:0] p = r - 46'd1;
    logic [45:0] detour = line_of(base + 64'd32768);
    sgw_walk     w[$];
    while (line_set(detour + 46'd1) == 5'd28 || line_set(detour + 46'd1) == line_set(head) ||
           line_set(detour + 46'd1) == line_set(p) || line_set(detour + 46'd1) == line_set(detour))
      detour++;
    for (int k = 0; k < 2; k++) begin
      logic [45:0] line = line_in_set(line_of(base + 64'd16384) + 46'(k * 64), line_set(detour + 46'd1));
      model.write_descriptor(line_address(line), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      u_host.hold_line(line);
      blockers.push_back(line);
      void'(model.submit_walk(lane, 16'h0001, 32'd512, line_address(line), "detour blocker"));
      wait_requested(line, 300, "detour blocker");
    end
    model.write_descriptor(line_address(head), descriptor(DESC_SEGMENT, line_address(p), 32'd768));
    for (int i = 0; i < 3; i++)
      model.write_descriptor(line_address(p) + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
    model.write_descriptor(line_address(p) + 48, descriptor(DESC_SEGMENT, line_address(detour), 32'd128));
    for (int i = 0; i < 7; i++)
      model.write_descriptor(line_address(detour) + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
    model.write_descriptor(line_address(detour) + 112, descriptor(DESC_LAST_SEGMENT, line_address(r), 32'd64));
    for (int i = 0; i < 4; i++)
      model.write_descriptor(line_address(r) + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
    u_host.hold_line(r);
    u_host.hold_line(r + 46'd1);
    w.push_back(model.submit_walk(lane, 16'h0001, 32'd14 * 512, line_address(head), "abandoned detour"));
    wait_received(detour, lane, 600, "abandoned detour");
    h_cycles(60);
    foreach (blockers[k])
      u_host.release_line(blockers[k]);
    wait_received(detour + 46'd1, lane, 600, "abandoned detour");
    u_host.release_line(r);
    u_host.release_line(r + 46'd1);
    wait_walks(w, 600, "abandoned detour");
    wait_until_done(600, "abandoned detour");
  endtask

  // RELEASE HINT BEHIND AN ENGINE HINT
  // Walk A of lane 7 jumps from its head line to a last segment of four
  // descriptors, so the release answer of the jump hints no line. Walk E
  // starts a long bounded segment in the same lane, and its line is
  // returned at a swept offset so that its engine hint takes the stage
  // ahead of A's release hint. No line after A's segment belongs to A.
  task automatic hint_race();
    int lane = 7;
    for (int offset = 0; offset < 16; offset++) begin
      logic [63:0] base = model.region(16384);
      logic [45:0] head_a = line_of(base);
      logic [45:0] target = head_a + 46'd8;
      logic [45:0] head_e = head_a + 46'd32;
      logic [45:0] segment_e = head_a + 46'd40;
      sgw_walk     walks[$];
      model.write_descriptor(line_address(head_a), descriptor(DESC_LAST_SEGMENT, line_address(target), 32'd64));
      model.write_descriptor(line_address(head_e), descriptor(DESC_LAST_SEGMENT, line_address(segment_e), 32'd768));
      for (int d = 0; d < 4; d++) begin
        model.write_descriptor(line_address(target) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(line_address(segment_e) + 64'(16 * d),
                               descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      end
      u_host.hold_line(head_a);
      u_host.hold_line(segment_e);
      walks.push_back(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(head_a), "hint a"));
      walks.push_back(model.submit_walk(lane, 16'h0001, 32'd2048, line_address(head_e), "hint e"));
      wait_requested(head_a, 300, "hint a");
      wait_requested(segment_e, 300, "hint e");
      u_host.release_line(head_a);
      h_cycles(offset);
      u_host.release_line(segment_e);
      wait_walks(walks, 400, "hint race");
      for (int i = 1; i <= 2; i++)
        if (model.lines.exists(target + 46'(i)) && model.lines[target + 46'(i)].requested)
          fail($sformatf("hint %0d: line %012h past the end of a last segment was fetched", offset, target + 46'(i)));
      settle(20);
    end
  endtask

  // TWO LINES AHEAD OF A STALLED WALK
  // Each lane runs one walk of a long bounded segment with dma_ready low, so
  // its fragments fill the FIFO and it stops on a resident line that it
  // cannot start. Snoops from the segment's first line up find that line:
  // the lines parsed before it are released and miss, and it hits. The
  // prefetcher must by then have asked for the two lines after it, and for
  // no line beyond them.
  task automatic stalled_ahead();
    sgw_walk     walks[8];
    logic [45:0] first[8];
    logic [45:0] last[8];
    bit          asked[8][16];
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] base = model.region(4096);
      logic [63:0] segment = base + 64'd256 + 64'(16 * (lane % 4));
      model.write_descriptor(base, descriptor(DESC_LAST_SEGMENT, segment, 32'd44 * 16));
      for (int i = 0; i < 44; i++)
        model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      first[lane] = line_of(segment);
      last[lane] = line_of(segment + 64'd43 * 16);
      u_dma.ready_low[lane] = 1;
      walks[lane] = model.submit_walk(lane, 16'h0001, 32'd44 * 512, base, $sformatf("stalled %0d", lane));
    end
    settle(300);
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 16; k++)
        asked[lane][k] = model.lines.exists(first[lane] + 46'(k)) && model.lines[first[lane] + 46'(k)].requested;

    for (int lane = 0; lane < 8; lane++) begin
      int current = -1;
      for (int k = 0; first[lane] + 46'(k) <= last[lane] && current < 0; k++) begin
        sgw_snoop s = u_host.snoop(first[lane] + 46'(k), -1);
        wait_answered(40);
        if (s.hit)
          current = k;
      end
      if (current < 0) begin
        fail($sformatf("stalled %0d: no line of the segment was held when the walk stopped", lane));
        continue;
      end
      note($sformatf("stalled %0d: the walk stopped on line %012h, %0d of its segment", lane,
                     first[lane] + 46'(current), current));
      for (int k = current + 1; k <= current + 3; k++)
        if (first[lane] + 46'(k) <= last[lane] && asked[lane][k] != (k <= current + 2)) begin
          string verdict = "was requested";
          if (!asked[lane][k])
            verdict = "was not requested";
          fail($sformatf("stalled %0d: the walk stopped on line %012h and line %012h, %0d ahead of it, %s",
                         lane, first[lane] + 46'(current), first[lane] + 46'(k), k - current, verdict));
        end
    end
    for (int lane = 0; lane < 8; lane++)
      u_dma.ready_low[lane] = 0;
    wait_until_done(3000, "stalled");
  endtask

  // DEMANDS BEHIND A FULL SET
  // Two blockers in every lane hold both ways of set 9 with reads that the
  // host keeps back, so the demands of the walks whose head lines fall in
  // set 9 fail and are raised again for as long as the hold lasts. A walk
  // waits only for a way of its own set, so a walk whose head line lies in
  // a free set must have it requested meanwhile. In every group of 16 walk
  // entries, entries 0 to 2 and 4 to 9 are blocked and entries 3 and 10 are
  // free, so that a free walk follows blocked ones directly and after a gap.
  // Prefetch is off, so only demands ask.
  task automatic demand_turns();
    int          blocked_members[9] = '{0, 1, 2, 4, 5, 6, 7, 8, 9};
    int          free_members[2] = '{3, 10};
    logic [63:0] base = model.region(2 * 1024 * 1024);
    logic [45:0] line = line_of(base);
    logic [45:0] held[$];
    logic [45:0] free_lines[$];
    int          free_entries[$];
    int          free_lanes[$];
    sgw_walk     walks[$];
    int          waited = 0;
    bit          open = 1;

    apb_write(12'h004, 32'h0000_0011, 0);
    clk_cycles(16);
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 2; k++) begin
        line = line_in_set(line + 46'd1, 5'd9);
        for (int d = 0; d < 4; d++)
          model.write_descriptor(line_address(line) + 64'(16 * d), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        u_host.hold_line(line);
        held.push_back(line);
        walks.push_back(model.submit(walk_request({6'd0, 3'(lane), 7'(16 * k + 12)}, 16'h0001, 32'd2048,
                                                  line_address(line)), "turns blocker"));
      end
    foreach (held[i])
      wait_requested(held[i], 300, "turns blocker");

    // blocked walks first, then the free ones
    for (int k = 0; k < 11; k++)
      for (int group = 0; group < 8; group++)
        for (int lane = 0; lane < 8; lane++) begin
          bit blocked = k < 9;
          int entry = 16 * group + (blocked ? blocked_members[k] : free_members[k - 9]);
          line = line_in_set(line + 46'd1, blocked ? 5'd9 : 5'(10 + 2 * group + k - 9));
          for (int d = 0; d < 4; d++)
            model.write_descriptor(line_address(line) + 64'(16 * d),
                                   descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
          walks.push_back(model.submit(walk_request({6'd0, 3'(lane), 7'(entry)}, 16'h0001, 32'd2048,
                                                    line_address(line)), blocked ? "turns blocked" : "turns free"));
          if (!blocked) begin
            free_lines.push_back(line);
            free_entries.push_back(entry);
            free_lanes.push_back(lane);
          end
        end

    // every free walk asks within 400 clk_h cycles once all are accepted
    while (!walks[$].accepted)
      h_cycles(1);
    while (open && waited < 400) begin
      h_cycles(1);
      waited++;
      open = 0;
      foreach (free_lines[i])
        if (!model.lines.exists(free_lines[i]) || !model.lines[free_lines[i]].requested)
          open = 1;
    end
    note($sformatf("turns: the last free walk asked %0d clk_h cycles after the last admission", waited));
    foreach (free_lines[i])
      if (!model.lines.exists(free_lines[i]) || !model.lines[free_lines[i]].requested)
        fail($sformatf("turns: lane %0d walk entry %0d, whose set is free, waited %0d clk_h cycles for its line behind walks on a full set",
                       free_lanes[i], free_entries[i], waited));
    foreach (held[i])
      u_host.release_line(held[i]);
    wait_walks(walks, 6000, "turns");
    apb_write(12'h004, 32'h0000_0013, 0);
    clk_cycles(16);
  endtask

  task automatic run_collisions();
    u_host.latency_min = 12;
    u_host.latency_max = 12;
    stalled_ahead();
    evict_race();
    stage_race();
    short_pairs();
    abandoned_detour();
    hint_race();
    demand_turns();
  endtask

  // FIRST SEGMENT ON DEMAND
  // A first segment of lines lines from index of the head line, whose last
  // line holds a Segment or Last Segment descriptor at index last_index
  // (ending 0 and 1), or ends the walk there by its total length (ending 2).
  // The next segment lies 64 lines on, so the two lines after the first
  // segment belong to no walk.
  function automatic sgw_walk first_segment_walk(input int lane, input int index, input int lines,
                                                 input int last_index, input int ending, input string label);
    logic [63:0] base = model.region(8192);
    logic [63:0] address = base + 64'(16 * index);
    logic [63:0] target = base + 64'd4096;
    logic [63:0] last_target = base + 64'd6144;
    int          blocks = 4 * (lines - 1) + last_index - index;
    logic [31:0] total = 0;
    for (int i = 0; i < blocks; i++) begin
      model.write_descriptor(address, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
      address += 64'd16;
      total += 32'd512;
    end
    case (ending)
      0: begin
        model.write_descriptor(address, descriptor(DESC_LAST_SEGMENT, target, 32'd128));
        for (int i = 0; i < 8; i++)
          model.write_descriptor(target + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        total += 32'd8 * 512;
      end
      1: begin
        model.write_descriptor(address, descriptor(DESC_SEGMENT, target, 32'd80));
        for (int i = 0; i < 4; i++)
          model.write_descriptor(target + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        model.write_descriptor(target + 64, descriptor(DESC_LAST_SEGMENT, last_target, 32'd64));
        for (int i = 0; i < 4; i++)
          model.write_descriptor(last_target + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        total += 32'd8 * 512;
      end
      default: begin
        model.write_descriptor(address, descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        total += 32'd512;
      end
    endcase
    return model.submit_walk(lane, 16'h0001, total, base + 64'(16 * index), label);
  endfunction

  // Once a walk has ended and the reads have settled, every line that its
  // lane read in or just past its first segment has been released, the
  // lines past the end unparsed, so a SnpInv of each one misses.
  task automatic first_segment_released(input sgw_walk walks[$]);
    foreach (walks[i]) begin
      sgw_walk w = walks[i];
      int      lines_in_first = (w.first_lines < 0) ? w.visits.size() : w.first_lines;
      for (int k = 0; k < lines_in_first + first_segment_lead; k++) begin
        logic [45:0] line = w.visits[0] + 46'(k);
        if (model.lines.exists(line) && model.lines[line].read_lanes[w.lane]) begin
          void'(u_host.snoop(line, 0));
          wait_answered(40);
        end
      end
    end
  endtask

  // Every RdShared of a line in or just past a first segment is checked as
  // it is accepted. Each lane runs two such walks at a time, of two to four
  // lines from every head index, next to a walk of a long bounded segment.
  task automatic run_first_segment();
    logic [63:0] base;
    u_host.latency_min = 24;
    u_host.latency_max = 40;
    model.first_segment_lead = first_segment_lead;
    model.first_segment_check = 1;
    for (int round = 0; round < 3; round++) begin
      sgw_walk walks[$];
      for (int lane = 0; lane < 8; lane++) begin
        for (int k = 0; k < 2; k++) begin
          int index = (lane + k + round) % 4;
          int lines = 2 + (lane + 2 * k + round) % 3;
          int last_index = (lane + 3 * k + 2 * round) % 4;
          int ending = (lane + k + round) % 3;
          walks.push_back(first_segment_walk(lane, index, lines, last_index, ending,
                                             $sformatf("first segment %0d %0d %0d %0d", index, lines, last_index,
                                                       ending)));
        end
        base = model.region(2048);
        walks.push_back(segment_walk(lane, base, base + 256, 6, 1, "first segment neighbour"));
      end
      wait_until_done(3000, "first segment");
      settle(40);
      first_segment_released(walks);
    end
    model.first_segment_check = 0;
  endtask

  // LAST SEGMENTS INSIDE A LINE
  // Four walks at a time on lane 5, each a head line whose Last Segment
  // descriptor points at descriptor slot 1, 2 or 3 of a line, with 9 to 12
  // descriptors, under host latencies of 0 to 80 clk_h cycles. The model
  // fails any RdShared past the last line of a segment.
  task automatic bounded_ends();
    u_host.latency_min = 0;
    u_host.latency_max = 80;
    for (int round = 0; round < 9; round++) begin
      sgw_walk walks[$];
      for (int k = 0; k < 4; k++) begin
        int          slot = 1 + (round + k) % 3;
        int          count = 9 + (round + 2 * k) % 4;
        logic [63:0] base = model.region(1024);
        logic [63:0] segment = base + 64'd256 + 64'(16 * slot);
        model.write_descriptor(base, descriptor(DESC_LAST_SEGMENT, segment, 32'(16 * count)));
        for (int i = 0; i < count; i++)
          model.write_descriptor(segment + 64'(16 * i), descriptor(DESC_DATA_BLOCK, data_address(1), 32'd512));
        walks.push_back(model.submit_walk(5, 16'h0001, 32'(512 * count), base,
                                          $sformatf("bounded end slot %0d count %0d", slot, count)));
      end
      wait_walks(walks, 2000, "bounded ends");
    end
  endtask

  // One walk refused by the dispatcher and one short walk.
  task automatic run_smoke();
    logic [63:0] base = model.region(256);
    void'(model.submit_walk(0, 16'h0001, 32'd0, base, "zero"));
    wait_until_done(400, "smoke zero");
    model.write_descriptor(base, descriptor(DESC_DATA_BLOCK, 64'h1000, 32'd64));
    void'(model.submit_walk(1, 16'h0001, 32'd64, base, "one"));
    wait_until_done(400, "smoke one");
  endtask

  // MAIN
  initial begin
    #0;
    rng = new(seed);
    u_host.rng = new(seed * 7 + 1);
    u_dma.rng = new(seed * 11 + 2);
    u_qm.rng = new(seed * 13 + 3);
    model = new();
    $timeformat(-9, 3, " ns", 0);
    note($sformatf("test %s, seed %0d, clk period %0.5f ns", test, seed, period_ns));

    fork
      begin
        #(watchdog_us * 1us);
        note(model.status());
        fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
        $finish(0);
      end
    join_none

    power_up();
    case (test)
      "workload":     run_workload();
      "snoop_rate":   run_snoop_rate();
      "snoops":       run_snoops();
      "warm_reset":   run_warm_reset();
      "apb_reset":    run_apb_reset();
      "backpressure": run_backpressure();
      "descriptors":  run_descriptors();
      "apb":          run_apb();
      "smoke":        run_smoke();
      "hazards":      run_hazards();
      "collisions":   run_collisions();
      "first_segment": run_first_segment();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    clk_cycles(64);
    model.final_checks();
    note($sformatf("%0d walks, %0d snoops answered (%0d hits, at most %0d clk_h cycles unobstructed), %0d lines read",
                   model.walk_count, model.snoops_answered, model.hits, model.worst_latency, model.lines_accepted));
    $display("FIGURE cycles %0d", u_host.edge_count * 2);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  end

endmodule
