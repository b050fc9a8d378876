package sgw_ref_pkg;

  import sgw_pkg::*;

  // LIMITS
  localparam int ENTRIES = 128;
  localparam int TAGS = 512;
  localparam int MAX_VERSION = 255;
  localparam int RUNAWAY_DESCRIPTORS = 4096;
  localparam int SNOOP_BOUND_CYCLES = 8;
  localparam int FRESH_DATA_CYCLES = 2;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0013;
  localparam logic [31:0] WIN0_RESET = 32'hFFFF_0000;

  // FAILURE REPORTING
  int failures = 0;
  int max_failures = 10;
  bit trace = 0;

  // The divided clocks of the block are unknown until div_sync has set
  // their phase, so port checks wait for it.
  bit clocks_settled = 0;

  // From a random start the block's outputs mean nothing until the power-up
  // reset has acted, so the bench holds its readies low until por_n rises.
  bit powered = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0t)", message, $time);
    $error("%s", message);
    if (failures >= max_failures)
      $finish(0);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // DESCRIPTORS AND REQUESTS
  function automatic logic [127:0] descriptor(input logic [3:0] kind, input logic [63:0] address,
                                              input logic [31:0] length);
    descriptor = {kind, 4'h0, 24'h0, length, address};
  endfunction

  function automatic logic [127:0] walk_request(input logic [15:0] context_id, input logic [15:0] function_id,
                                                input logic [31:0] total_length, input logic [63:0] head);
    walk_request = {context_id, function_id, total_length, head};
  endfunction

  function automatic logic [45:0] line_of(input logic [63:0] address);
    line_of = address[51:6];
  endfunction

  // Only Data Block addresses change between versions of a line, so the walk
  // takes the same path through every version and the version shows in the
  // fragment address bits 51 to 44.
  function automatic logic [511:0] versioned(input logic [511:0] base, input int version);
    logic [127:0] desc;
    versioned = base;
    for (int i = 0; i < 4; i++) begin
      desc = base[128*i +: 128];
      if (desc[127:120] == 8'h00)
        versioned[128*i +: 64] = desc[63:0] ^ (64'(version) << 44);
    end
  endfunction

  function automatic logic [511:0] poisoned(input logic [511:0] base);
    poisoned = base;
    for (int i = 0; i < 4; i++)
      poisoned[128*i + 120 +: 8] = 8'hF0;
  endfunction

  // RANDOM NUMBERS
  class sgw_random;
    bit [31:0] state;

    function new(input int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // EXPECTED FRAGMENT
  typedef struct {
    logic [103:0] frag;
    logic [51:0]  alt_address;
    bit           has_alt;
    bit           is_data;
    bit           has_line;
    logic [45:0]  line;
  } frag_template_t;

  // Fragments of a visit that leave after time_limit must carry version or a
  // later one, unless a fragment of that visit left before time_limit.
  typedef struct {
    logic [45:0] line;
    int          version;
    realtime     time_limit;
  } version_rule_t;

  // WALK
  class sgw_walk;
    int           id;
    int           lane;
    int           entry;
    logic [127:0] request;
    bit           expect_busy;
    string        label;

    frag_template_t expected[$];
    logic [45:0]    visits[$];
    logic [45:0]    reach[$];
    int             first_lines;   // visits in the unbounded first segment
    logic [45:0]    segment_first[$];
    logic [45:0]    segment_last[$];

    int      next;
    bit      accepted;
    bit      done;
    bit      abandoned;
    bit      busy_seen;
    realtime accept_time;

    int            locked[logic [45:0]];
    int            min_version[logic [45:0]];
    bit            delivered[logic [45:0]];
    realtime       first_emit[logic [45:0]];
    version_rule_t rules[$];

    function new(input int id_value, input logic [127:0] request_value, input string label_value);
      id = id_value;
      request = request_value;
      label = label_value;
      lane = int'(request_value[121:119]);
      entry = int'(request_value[118:112]);
    endfunction

    function logic [103:0] busy_fragment();
      return make_frag(1'b1, request[118:112], request[95:64], KIND_ERROR, ERR_BUSY, request[51:0]);
    endfunction

    function int visit_index(input logic [45:0] line);
      foreach (visits[i])
        if (visits[i] == line)
          return i;
      return -1;
    endfunction

    function bit uses(input logic [45:0] line);
      return visit_index(line) >= 0;
    endfunction

    // No line before this one in list order has reached the lane, so the
    // walk cannot have parsed it yet.
    function bit surely_before(input logic [45:0] line);
      int position = visit_index(line);
      for (int i = 0; i < position; i++)
        if (!delivered.exists(visits[i]))
          return 1;
      return 0;
    endfunction

    // Highest line in list order that has reached the lane.
    function int last_received();
      for (int i = visits.size() - 1; i >= 0; i--)
        if (delivered.exists(visits[i]))
          return i;
      return -1;
    endfunction

    function void raise_min_version(input logic [45:0] line, input int version);
      if (!min_version.exists(line) || min_version[line] < version)
        min_version[line] = version;
    endfunction
  endclass

  // READ OF A LINE
  class sgw_read;
    logic [8:0]  tag;
    logic [45:0] line;
    int          lane;
    longint      accept_edge;
    bit          held;
    bit          presented;
    bit          poison;
    bit          owed;
    bit          stray;
    int          version;
    longint      due_edge;
    logic [511:0] data;
  endclass

  // SNOOP
  class sgw_snoop;
    logic [45:0] line;
    int          expect_hit;
    bit          after_data;
    int          delay;
    bit          triggered;
    longint      trigger_edge;

    bit          accepted;
    longint      accept_edge;
    realtime     accept_time;
    int          new_version;
    bit          bound_applies;
    bit          answered;
    bit          hit;
    sgw_read     pending[$];
    sgw_walk     refetch[$];
  endclass

  // LINE RECORD
  class sgw_line;
    logic [7:0]   lane_mask;
    bit           requested;
    bit           seen_data;
    longint       delivered_mask[8][4];
    longint       last_delivery_edge[8];
    logic [8:0]   last_tag;
    logic [7:0]   read_lanes = 8'h00;
    logic [7:0]   segment_lanes = 8'h00;   // inside a segment of a walk of the lane
    logic [7:0]   past_lanes = 8'h00;      // just past a segment of a walk of the lane
    sgw_walk      users[$];
  endclass

  // REFERENCE MODEL
  class sgw_ref_model;
    logic [511:0] memory[logic [45:0]];
    int           version[logic [45:0]];
    sgw_line      lines[logic [45:0]];

    logic [31:0] ctrl;
    logic [31:0] window[4];

    sgw_walk  walks[$];
    sgw_walk  active[8][ENTRIES];
    sgw_walk  queue[$];
    sgw_walk  busy[$];
    int       next_entry[8];
    int       walk_count;
    int       walks_ended;

    sgw_read  outstanding[TAGS];
    logic [45:0] reissue_line[TAGS];
    bit       reissue_due[TAGS];
    int       reissues_due;   // dropped data whose RdShared is not yet sent again

    sgw_snoop snoops[$];
    sgw_snoop unanswered[$];
    int       snoops_answered;
    int       hits;
    longint   worst_latency;

    int       fragments[8];
    int       lines_accepted;
    bit       in_warm_reset;

    int       lines_ahead[8];
    int       strays_taken;
    bit       demand_only;
    bit       single_read;
    bit       first_segment_check;
    int       first_segment_lead = 2;

    logic [63:0] next_region;

    function new();
      ctrl = CTRL_RESET;
      window[0] = WIN0_RESET;
      window[1] = 0;
      window[2] = 0;
      window[3] = 0;
      next_region = 64'h0000_0100_0000;
      for (int lane = 0; lane < 8; lane++) begin
        next_entry[lane] = 0;
        fragments[lane] = 0;
        lines_ahead[lane] = 0;
        for (int entry = 0; entry < ENTRIES; entry++)
          active[lane][entry] = null;
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        outstanding[tag] = null;
        reissue_due[tag] = 0;
      end
    endfunction

    // HOST MEMORY
    function void write_descriptor(input logic [63:0] address, input logic [127:0] desc);
      logic [45:0] line = line_of(address);
      if (!memory.exists(line))
        memory[line] = '0;
      memory[line][128*address[5:4] +: 128] = desc;
    endfunction

    function logic [127:0] read_descriptor(input logic [63:0] address);
      logic [45:0] line = line_of(address);
      if (!memory.exists(line))
        return '0;
      return memory[line][128*address[5:4] +: 128];
    endfunction

    function int line_version(input logic [45:0] line);
      if (!version.exists(line))
        return 0;
      return version[line];
    endfunction

    // Test for the line in an if, apart from the read. Within one expression
    // the wide entry is read ahead of the test in Verilator, which adds the
    // entry with a random start value.
    function logic [511:0] line_data(input logic [45:0] line, input bit poison);
      logic [511:0] base = '0;
      if (memory.exists(line))
        base = memory[line];
      if (poison)
        return poisoned(base);
      return versioned(base, line_version(line));
    endfunction

    // Regions are page aligned and kept four lines apart, so no two lists
    // share a line and no prefetch runs into another list.
    function logic [63:0] region(input int bytes);
      logic [63:0] start = next_region;
      next_region = (next_region + 64'(bytes) + 64'd256 + 64'hFFF) & ~64'hFFF;
      return start;
    endfunction

    function sgw_line line_record(input logic [45:0] line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    // CONFIGURATION
    function bit function_allowed(input logic [15:0] function_id);
      for (int w = 0; w < 4; w++)
        if (ctrl[4+w] && function_id >= window[w][15:0] && function_id <= window[w][31:16])
          return 1;
      return 0;
    endfunction

    function void config_reset();
      ctrl = CTRL_RESET;
      window[0] = WIN0_RESET;
      window[1] = 0;
      window[2] = 0;
      window[3] = 0;
    endfunction

    // WALK MODEL
    function void add_error(sgw_walk w, input logic [9:0] code, input logic [63:0] address,
                            input logic [31:0] remaining, input bit has_line);
      frag_template_t t;
      t.frag = make_frag(1'b1, w.request[118:112], remaining, KIND_ERROR, code, address[51:0]);
      t.alt_address = '0;
      t.has_alt = 0;
      t.is_data = 0;
      t.has_line = has_line;
      t.line = line_of(address);
      w.expected.push_back(t);
    endfunction

    function void add_visit(sgw_walk w, input logic [45:0] line);
      if (w.visits.size() == 0 || w.visits[$] != line) begin
        w.visits.push_back(line);
        w.reach.push_back(line);
        w.reach.push_back(line + 46'd1);
        w.reach.push_back(line + 46'd2);
      end
    endfunction

    function void compute(sgw_walk w);
      logic [15:0]  context_id = w.request[127:112];
      logic [15:0]  function_id = w.request[111:96];
      logic [31:0]  remaining = w.request[95:64];
      logic [63:0]  head = w.request[63:0];
      logic [63:0]  address;
      logic [127:0] desc;
      logic [3:0]   kind;
      logic [63:0]  target;
      logic [31:0]  length;
      logic [31:0]  taken;
      bit           bounded;
      bit           last_segment;
      int           left;
      frag_template_t t;

      w.expected.delete();
      w.visits.delete();
      w.reach.delete();
      w.segment_first.delete();
      w.segment_last.delete();
      w.first_lines = -1;

      // dispatcher
      if (!ctrl[0]) begin
        add_error(w, ERR_DISABLED, head, remaining, 0);
        return;
      end
      if (context_id[15:10] != 0) begin
        add_error(w, ERR_CONTEXT, head, remaining, 0);
        return;
      end
      if (!function_allowed(function_id)) begin
        add_error(w, ERR_FUNCTION, head, remaining, 0);
        return;
      end
      if (remaining == 0) begin
        add_error(w, ERR_ZERO, head, remaining, 0);
        return;
      end

      // admission
      if (head[63:52] != 0) begin
        add_error(w, ERR_RANGE, head, remaining, 0);
        return;
      end
      if (head[3:0] != 0) begin
        add_error(w, ERR_ALIGN, head, remaining, 0);
        return;
      end

      // parse
      address = head;
      bounded = 0;
      last_segment = 0;
      left = 0;
      for (int count = 0; count < RUNAWAY_DESCRIPTORS; count++) begin
        if (bounded && left == 0) begin
          add_error(w, ERR_SHORT, address, remaining, 0);
          w.expected[$].alt_address = address[51:0] - 52'd16;
          w.expected[$].has_alt = 1;
          return;
        end
        add_visit(w, line_of(address));
        desc = read_descriptor(address);
        kind = desc[127:124];
        target = desc[63:0];
        length = desc[95:64];
        if (desc[127:124] > 4'd3 || desc[123:120] != 0) begin
          add_error(w, ERR_TYPE, address, remaining, 1);
          return;
        end
        if (kind == DESC_DATA_BLOCK && target[63:52] != 0) begin
          add_error(w, ERR_RANGE, address, remaining, 1);
          return;
        end
        if (kind == DESC_SEGMENT || kind == DESC_LAST_SEGMENT) begin
          if (!bounded)
            w.first_lines = w.visits.size();
          if (last_segment || length == 0 || length[3:0] != 0) begin
            add_error(w, ERR_SEGMENT, address, remaining, 1);
            return;
          end
          if (target[63:52] != 0) begin
            add_error(w, ERR_RANGE, address, remaining, 1);
            return;
          end
          w.reach.push_back(line_of(target));
          w.reach.push_back(line_of(target) + 46'd1);
          w.reach.push_back(line_of(target) + 46'd2);
          if (target[3:0] != 0) begin
            add_error(w, ERR_ALIGN, address, remaining, 1);
            return;
          end
          w.segment_first.push_back(line_of(target));
          w.segment_last.push_back(line_of(target + 64'(length) - 64'd16));
          address = target;
          bounded = 1;
          last_segment = (kind == DESC_LAST_SEGMENT);
          left = int'(length >> 4);
          continue;
        end
        if (length != 0) begin
          taken = (length < remaining) ? length : remaining;
          remaining -= taken;
          t.frag = make_frag(remaining == 0, w.request[118:112], taken,
                             kind == DESC_DATA_BLOCK ? KIND_DATA : KIND_BIT_BUCKET, 10'd0,
                             kind == DESC_DATA_BLOCK ? target[51:0] : 52'd0);
          t.alt_address = '0;
          t.has_alt = 0;
          t.is_data = (kind == DESC_DATA_BLOCK);
          t.has_line = 1;
          t.line = line_of(address);
          w.expected.push_back(t);
          if (remaining == 0)
            return;
        end
        address += 64'd16;
        if (bounded)
          left--;
      end
      fail($sformatf("walk %0d (%s): reference walk ran past %0d descriptors", w.id, w.label,
                     RUNAWAY_DESCRIPTORS));
    endfunction

    // WALK SUBMISSION
    function int take_entry(input int lane);
      for (int i = 0; i < ENTRIES; i++) begin
        int entry = next_entry[lane];
        bit used = 0;
        next_entry[lane] = (entry + 1) % ENTRIES;
        if (active[lane][entry] != null)
          used = 1;
        foreach (queue[q])
          if (queue[q].lane == lane && queue[q].entry == entry)
            used = 1;
        if (!used)
          return entry;
      end
      fail($sformatf("lane %0d has no free walk entry", lane));
      return 0;
    endfunction

    function sgw_walk submit(input logic [127:0] request, input string label);
      sgw_walk w = new(walk_count, request, label);
      walk_count++;
      walks.push_back(w);
      queue.push_back(w);
      return w;
    endfunction

    function sgw_walk submit_walk(input int lane, input logic [15:0] function_id, input logic [31:0] total,
                                 input logic [63:0] head, input string label);
      int entry = take_entry(lane);
      return submit(walk_request({6'd0, 3'(lane), 7'(entry)}, function_id, total, head), label);
    endfunction

    // A prefetched line may hold a Segment descriptor that the walk never
    // parses, and its target may be fetched too.
    function void extend_reach(sgw_walk w);
      int size = w.reach.size();
      for (int i = 0; i < size; i++)
        for (int d = 0; d < 4; d++) begin
          logic [127:0] desc = read_descriptor({12'd0, w.reach[i], 6'd0} + 64'(16 * d));
          if ((desc[127:124] == DESC_SEGMENT || desc[127:124] == DESC_LAST_SEGMENT) && desc[63:52] == 0) begin
            w.reach.push_back(line_of(desc[63:0]));
            w.reach.push_back(line_of(desc[63:0]) + 46'd1);
            w.reach.push_back(line_of(desc[63:0]) + 46'd2);
          end
        end
    endfunction

    // SEGMENT ENDS
    // A lane may read the lines of its walks' segments, and two lines past
    // the last line of a first segment, whose end it learns late. The two
    // lines past that allowance are marked, so a read of one of them that no
    // walk of the lane allows lies past a segment's end.
    function void mark_segments(sgw_walk w, input int computed_reach);
      logic [45:0] first_last;
      int          lead;
      sgw_line     record;
      if (w.visits.size() == 0)
        return;
      first_last = (w.first_lines < 0) ? w.visits[$] : w.visits[w.first_lines - 1];
      for (logic [45:0] line = w.visits[0]; line <= first_last + 46'd2; line++) begin
        record = line_record(line);
        record.segment_lanes[w.lane] = 1'b1;
      end
      for (int i = computed_reach; i < w.reach.size(); i++) begin
        record = line_record(w.reach[i]);
        record.segment_lanes[w.lane] = 1'b1;
      end
      foreach (w.visits[i]) begin
        record = line_record(w.visits[i]);
        record.segment_lanes[w.lane] = 1'b1;
      end
      foreach (w.segment_first[s])
        for (logic [45:0] line = w.segment_first[s]; line <= w.segment_last[s] && line < w.segment_first[s] + 46'd4096;
             line++) begin
          record = line_record(line);
          record.segment_lanes[w.lane] = 1'b1;
        end
      for (int s = -1; s < w.segment_first.size(); s++) begin
        logic [45:0] last = (s < 0) ? first_last : w.segment_last[s];
        lead = (s < 0) ? 2 : 0;
        for (int k = 1; k <= 2; k++) begin
          record = line_record(last + 46'(lead + k));
          record.past_lanes[w.lane] = 1'b1;
        end
      end
    endfunction

    function void walk_accepted(sgw_walk w, input realtime now);
      int computed_reach;
      if (trace)
        note($sformatf("walk %0d (%s) accepted: lane %0d entry %0d request %032h", w.id, w.label, w.lane, w.entry,
                       w.request));
      w.accepted = 1;
      w.accept_time = now;
      if (w.expect_busy) begin
        if (active[w.lane][w.entry] == null)
          fail($sformatf("walk %0d (%s): BUSY expected but lane %0d entry %0d is idle", w.id, w.label,
                         w.lane, w.entry));
        busy.push_back(w);
        return;
      end
      if (active[w.lane][w.entry] != null)
        fail($sformatf("bench: walk %0d reuses busy lane %0d entry %0d", w.id, w.lane, w.entry));
      compute(w);
      computed_reach = w.reach.size();
      extend_reach(w);
      mark_segments(w, computed_reach);
      active[w.lane][w.entry] = w;
      foreach (w.reach[i]) begin
        sgw_line record = line_record(w.reach[i]);
        record.lane_mask[w.lane] = 1'b1;
      end
      foreach (w.visits[i]) begin
        sgw_line record = line_record(w.visits[i]);
        record.users.push_back(w);
      end
    endfunction

    function bit single_user(input logic [45:0] line, input int lane_only);
      int count = 0;
      sgw_line record;
      if (!lines.exists(line))
        return 1;
      record = lines[line];
      foreach (record.users[i]) begin
        sgw_walk u = record.users[i];
        if (!u.done && !u.abandoned && (lane_only < 0 || u.lane == lane_only))
          count++;
      end
      return count <= 1;
    endfunction

    function bit all_done();
      if (queue.size() != 0 || busy.size() != 0)
        return 0;
      foreach (walks[i])
        if (!walks[i].done && !walks[i].abandoned)
          return 0;
      return 1;
    endfunction

    // READS
    function sgw_read read_accepted(input logic [8:0] tag, input logic [45:0] line, input longint clock_edge);
      sgw_read r;
      sgw_line record;
      if (trace)
        note($sformatf("RdShared tag %03h line %012h", tag, line));
      if (tag[4:0] != line_set(line))
        fail($sformatf("RdShared tag %03h for line %012h: set field is not %02h", tag, line, line_set(line)));
      record = line_record(line);
      if (!record.lane_mask[tag[8:6]])
        fail($sformatf("RdShared tag %03h for line %012h: no walk of lane %0d reaches that line", tag, line,
                       tag[8:6]));
      if (outstanding[tag] != null)
        fail($sformatf("RdShared tag %03h reused while its read of line %012h is outstanding", tag,
                       outstanding[tag].line));
      if (reissue_due[tag]) begin
        if (reissue_line[tag] != line)
          fail($sformatf("RdShared tag %03h after dropped data: line %012h, the reissue of %012h was due", tag,
                         line, reissue_line[tag]));
        reissue_due[tag] = 0;
        reissues_due--;
      end
      fetch_order(tag, line);
      if (record.past_lanes[tag[8:6]] && !record.segment_lanes[tag[8:6]])
        fail($sformatf("RdShared tag %03h on clk_h edge %0d: line %012h lies past the end of a segment of a walk of lane %0d and in no segment of its walks",
                       tag, clock_edge, line, tag[8:6]));
      if (first_segment_check)
        first_segment_order(tag, line, clock_edge);
      if (single_read && record.read_lanes[tag[8:6]])
        fail($sformatf("RdShared tag %03h: lane %0d read line %012h again with no snoop", tag, tag[8:6], line));
      record.read_lanes[tag[8:6]] = 1'b1;
      record.requested = 1;
      record.last_tag = tag;
      r = new();
      r.tag = tag;
      r.line = line;
      r.lane = int'(tag[8:6]);
      r.accept_edge = clock_edge;
      outstanding[tag] = r;
      return r;
    endfunction

    // A read is ahead when no running walk of the lane has the line as its
    // next line to parse, that is, with the line before it received.
    function void fetch_order(input logic [8:0] tag, input logic [45:0] line);
      int  lane = int'(tag[8:6]);
      bit  current = 0;
      sgw_line record = line_record(line);
      foreach (record.users[i]) begin
        sgw_walk u = record.users[i];
        int position = u.visit_index(line);
        if (u.lane != lane || u.done || u.abandoned)
          continue;
        if (position == 0 || u.delivered.exists(u.visits[position - 1]))
          current = 1;
      end
      if (current)
        return;
      lines_ahead[lane]++;
      if (demand_only)
        fail($sformatf("RdShared tag %03h: lane %0d fetched line %012h ahead of its walks with CTRL.PREFETCH 0", tag,
                       lane, line));
    endfunction

    // Inside and just past its unbounded first segment a walk reads a line
    // only within first_segment_lead lines of its current line. The current
    // line can be pending, so the bound counts from the first line of the
    // segment that has not reached the lane, which the walk cannot have
    // passed. Past the segment's last line at most first_segment_lead lines
    // are read, unless the list goes on there.
    function void first_segment_order(input logic [8:0] tag, input logic [45:0] line, input longint clock_edge);
      int lane = int'(tag[8:6]);
      foreach (walks[i]) begin
        sgw_walk     u = walks[i];
        int          lines_in_first;
        int          missing;
        int          offset;
        logic [45:0] head;
        if (!u.accepted || u.lane != lane || u.done || u.abandoned || u.visits.size() == 0)
          continue;
        lines_in_first = (u.first_lines < 0) ? u.visits.size() : u.first_lines;
        head = u.visits[0];
        if (line <= head || line > head + 46'(lines_in_first + first_segment_lead + 1))
          continue;
        offset = int'(line - head);
        if (offset >= lines_in_first && u.uses(line))
          continue;
        missing = lines_in_first;
        for (int k = lines_in_first - 1; k >= 0; k--)
          if (!u.delivered.exists(u.visits[k]))
            missing = k;
        if (offset >= lines_in_first + first_segment_lead)
          fail($sformatf("first segment: RdShared tag %03h of line %012h on clk_h edge %0d, lane %0d walk %0d (%s), %0d lines past the first segment (%012h to %012h, lead %0d), which the walk leaves elsewhere",
                         tag, line, clock_edge, lane, u.id, u.label, offset - lines_in_first + 1, head,
                         head + 46'(lines_in_first - 1), first_segment_lead));
        else if (offset > missing + first_segment_lead)
          fail($sformatf("first segment: RdShared tag %03h of line %012h on clk_h edge %0d, lane %0d walk %0d (%s), %0d lines ahead of line %012h, which has not reached the lane (first segment %012h to %012h, lead %0d)",
                         tag, line, clock_edge, lane, u.id, u.label, offset - missing, u.visits[missing], head,
                         head + 46'(lines_in_first - 1), first_segment_lead));
      end
    endfunction

    // Data that the host sends for a tag with no read outstanding carries the
    // line's present content, so a copy that the block takes between its
    // allocation and the RdShared is as good as the read's own data.
    function sgw_read stray(input logic [8:0] tag, input logic [45:0] line);
      sgw_read r = new();
      r.tag = tag;
      r.line = line;
      r.lane = int'(tag[8:6]);
      r.stray = 1;
      r.presented = 1;
      r.version = line_version(line);
      r.data = line_data(line, 0);
      return r;
    endfunction

    function void stray_accepted(sgw_read r, input longint clock_edge);
      sgw_line record = line_record(r.line);
      if (trace)
        note($sformatf("stray data tag %03h line %012h", r.tag, r.line));
      strays_taken++;
      record.delivered_mask[r.lane][r.version / 64] |= 64'd1 << (r.version % 64);
      foreach (record.users[i])
        if (record.users[i].lane == r.lane && !record.users[i].done)
          record.users[i].delivered[r.line] = 1;
    endfunction

    // Decides what the host returns the first time it presents the data.
    function void present(sgw_read r);
      if (r.presented)
        return;
      r.presented = 1;
      r.version = line_version(r.line);
      r.data = line_data(r.line, r.poison);
    endfunction

    function void data_accepted(input logic [8:0] tag, input longint clock_edge);
      sgw_read r = outstanding[tag];
      sgw_line record;
      if (r == null) begin
        fail($sformatf("bench: data for tag %03h with no read outstanding", tag));
        return;
      end
      if (trace)
        note($sformatf("data tag %03h line %012h version %0d%s%s", tag, r.line, r.version, r.poison ? " poison" : "",
                       r.owed ? " owed" : ""));
      outstanding[tag] = null;
      lines_accepted++;
      if (r.poison && !r.owed) begin
        reissue_due[tag] = 1;
        reissues_due++;
        reissue_line[tag] = r.line;
      end
      if (r.poison || r.owed)
        return;
      record = line_record(r.line);
      record.seen_data = 1;
      record.delivered_mask[r.lane][r.version / 64] |= 64'd1 << (r.version % 64);
      record.last_delivery_edge[r.lane] = clock_edge;
      foreach (record.users[i]) begin
        sgw_walk u = record.users[i];
        if (u.lane == r.lane && !u.done)
          u.delivered[r.line] = 1;
      end
      // a snoop taken at the same edge finds the line fresh
      foreach (unanswered[i])
        if (unanswered[i].line == r.line && unanswered[i].accept_edge == clock_edge)
          fresh_rule(unanswered[i], r.lane);
    endfunction

    // SNOOPS
    function void fresh_rule(sgw_snoop s, input int lane);
      sgw_line record = line_record(s.line);
      foreach (record.users[i]) begin
        sgw_walk u = record.users[i];
        if (u.lane == lane && !u.done && !u.abandoned && !u.first_emit.exists(s.line))
          u.raise_min_version(s.line, s.new_version);
      end
    endfunction

    function void snoop_accepted(sgw_snoop s, input longint clock_edge, input realtime now);
      sgw_line record;
      if (trace)
        note($sformatf("snoop line %012h", s.line));
      s.accepted = 1;
      s.accept_edge = clock_edge;
      s.accept_time = now;
      s.bound_applies = (unanswered.size() == 0) && !in_warm_reset;
      s.new_version = line_version(s.line) + 1;
      if (s.new_version > MAX_VERSION)
        s.new_version = MAX_VERSION;
      version[s.line] = s.new_version;
      for (int tag = 0; tag < TAGS; tag++)
        if (outstanding[tag] != null && outstanding[tag].line == s.line)
          s.pending.push_back(outstanding[tag]);
      unanswered.push_back(s);
      snoops.push_back(s);
      if (!lines.exists(s.line))
        return;
      record = lines[s.line];
      foreach (record.users[i]) begin
        sgw_walk u = record.users[i];
        bit force_new = 0;
        if (u.done || u.abandoned || u.first_emit.exists(s.line))
          continue;
        // the walk has not reached the line yet
        if (u.surely_before(s.line))
          force_new = 1;
        // data of the line reached the lane just before the snoop
        if (record.last_delivery_edge[u.lane] != 0 && clock_edge - record.last_delivery_edge[u.lane] <= FRESH_DATA_CYCLES)
          force_new = 1;
        // a read of the line for this lane was still pending
        if (single_user(s.line, u.lane))
          foreach (s.pending[p])
            if (s.pending[p].lane == u.lane && !s.pending[p].owed)
              force_new = 1;
        if (force_new)
          u.raise_min_version(s.line, s.new_version);
      end
    endfunction

    function sgw_snoop response(input bit hit, input longint clock_edge, input realtime now, input longint ready_low_edge);
      sgw_snoop s;
      sgw_line record;
      if (unanswered.size() == 0) begin
        fail($sformatf("snoop response (hit %0d) with no snoop outstanding", hit));
        return null;
      end
      s = unanswered.pop_front();
      if (trace)
        note($sformatf("response hit %0d for line %012h", hit, s.line));
      s.answered = 1;
      s.hit = hit;
      snoops_answered++;
      if (hit)
        hits++;
      if (s.bound_applies && ready_low_edge <= s.accept_edge && !in_warm_reset && clock_edge - s.accept_edge > worst_latency)
        worst_latency = clock_edge - s.accept_edge;
      if (s.bound_applies && ready_low_edge <= s.accept_edge && !in_warm_reset && clock_edge - s.accept_edge > SNOOP_BOUND_CYCLES)
        fail($sformatf("snoop of line %012h answered %0d clk_h cycles after acceptance (bound %0d)", s.line,
                       clock_edge - s.accept_edge, SNOOP_BOUND_CYCLES));
      if (s.expect_hit >= 0 && hit != s.expect_hit[0])
        fail($sformatf("snoop of line %012h answered hit %0d, expected %0d", s.line, hit, s.expect_hit));
      record = lines.exists(s.line) ? lines[s.line] : null;
      if (hit && (record == null || !record.seen_data))
        fail($sformatf("snoop of line %012h answered hit 1 but the block never received that line", s.line));
      // the pending reads were squashed, so whatever the host sends now is dropped
      foreach (s.pending[p])
        if (!s.pending[p].presented && !s.pending[p].owed && outstanding[s.pending[p].tag] == s.pending[p])
          s.pending[p].poison = 1;
      // walks that surely held the line unparsed must read it again
      foreach (s.refetch[i]) begin
        version_rule_t rule;
        rule.line = s.line;
        rule.version = s.new_version;
        rule.time_limit = now;
        if (!s.refetch[i].done && !s.refetch[i].abandoned)
          s.refetch[i].rules.push_back(rule);
      end
      if (hit && record != null && single_user(s.line, -1))
        foreach (record.users[i]) begin
          sgw_walk u = record.users[i];
          version_rule_t rule;
          if (u.done || u.abandoned)
            continue;
          if (u.first_emit.exists(s.line) && u.first_emit[s.line] <= now)
            continue;
          rule.line = s.line;
          rule.version = s.new_version;
          rule.time_limit = now;
          u.rules.push_back(rule);
        end
      return s;
    endfunction

    // FRAGMENT CHECK
    function void fragment(input int lane, input logic [103:0] frag, input realtime now);
      logic [6:0]  entry = frag[102:96];
      sgw_walk     w;
      frag_template_t t;
      logic [51:0] difference;
      int          got_version;
      sgw_line     record;

      fragments[lane]++;
      if (trace)
        note($sformatf("lane %0d fragment last %0d entry %0d length %0d kind %0d code %0d address %013h", lane,
                       frag[103], frag[102:96], frag[95:64], frag[63:62], frag[61:52], frag[51:0]));
      foreach (busy[i])
        if (busy[i].lane == lane && busy[i].busy_fragment() == frag) begin
          busy[i].busy_seen = 1;
          busy[i].done = 1;
          busy.delete(i);
          return;
        end

      w = active[lane][entry];
      if (w == null) begin
        fail($sformatf("lane %0d: fragment %026h for entry %0d, which runs no walk", lane, frag, entry));
        return;
      end
      if (w.next >= w.expected.size()) begin
        fail($sformatf("lane %0d walk %0d (%s): fragment %026h after the walk ended", lane, w.id, w.label, frag));
        return;
      end
      t = w.expected[w.next];

      if (frag[103:52] != t.frag[103:52]) begin
        fail($sformatf("lane %0d walk %0d (%s) fragment %0d: got last %0d entry %0d length %0d kind %0d code %0d, expected last %0d entry %0d length %0d kind %0d code %0d",
                       lane, w.id, w.label, w.next, frag[103], frag[102:96], frag[95:64], frag[63:62], frag[61:52],
                       t.frag[103], t.frag[102:96], t.frag[95:64], t.frag[63:62], t.frag[61:52]));
        w.next++;
        return;
      end

      if (t.is_data) begin
        difference = frag[51:0] ^ t.frag[51:0];
        got_version = int'(difference[51:44]);
        record = line_record(t.line);
        if (difference[43:0] != 0)
          fail($sformatf("lane %0d walk %0d (%s) fragment %0d: address %013h, expected %013h", lane, w.id,
                         w.label, w.next, frag[51:0], t.frag[51:0]));
        else if (!record.delivered_mask[lane][got_version / 64][got_version % 64])
          fail($sformatf("lane %0d walk %0d (%s) fragment %0d: from version %0d of line %012h, which lane %0d never received",
                         lane, w.id, w.label, w.next, got_version, t.line, lane));
        else begin
          if (w.locked.exists(t.line) && w.locked[t.line] != got_version)
            fail($sformatf("lane %0d walk %0d (%s) fragment %0d: version %0d of line %012h after version %0d",
                           lane, w.id, w.label, w.next, got_version, t.line, w.locked[t.line]));
          w.locked[t.line] = got_version;
          if (w.min_version.exists(t.line) && got_version < w.min_version[t.line])
            fail($sformatf("lane %0d walk %0d (%s) fragment %0d: version %0d of line %012h, which a snoop gave up; version %0d or later was due",
                           lane, w.id, w.label, w.next, got_version, t.line, w.min_version[t.line]));
          foreach (w.rules[r])
            if (w.rules[r].line == t.line && now > w.rules[r].time_limit &&
                !(w.first_emit.exists(t.line) && w.first_emit[t.line] <= w.rules[r].time_limit) &&
                got_version < w.rules[r].version)
              fail($sformatf("lane %0d walk %0d (%s) fragment %0d: version %0d of line %012h left after the hit response that gave it up",
                             lane, w.id, w.label, w.next, got_version, t.line));
        end
      end else if (frag[51:0] != t.frag[51:0] && !(t.has_alt && frag[51:0] == t.alt_address))
        fail($sformatf("lane %0d walk %0d (%s) fragment %0d: address %013h, expected %013h", lane, w.id, w.label,
                       w.next, frag[51:0], t.frag[51:0]));

      if (t.has_line) begin
        record = line_record(t.line);
        if (!w.delivered.exists(t.line))
          fail($sformatf("lane %0d walk %0d (%s) fragment %0d: line %012h was never received by the lane", lane,
                         w.id, w.label, w.next, t.line));
        if (!w.first_emit.exists(t.line))
          w.first_emit[t.line] = now;
      end

      w.next++;
      if (frag[103]) begin
        w.done = 1;
        walks_ended++;
        active[lane][entry] = null;
      end
    endfunction

    // WARM RESET
    function void warm_reset_start();
      in_warm_reset = 1;
      foreach (unanswered[i])
        unanswered[i].bound_applies = 0;
      config_reset();
      for (int tag = 0; tag < TAGS; tag++) begin
        if (outstanding[tag] != null)
          outstanding[tag].owed = 1;
        reissue_due[tag] = 0;
      end
      reissues_due = 0;
      foreach (walks[i])
        if (walks[i].accepted && !walks[i].done)
          walks[i].abandoned = 1;
    endfunction

    function void warm_reset_end();
      in_warm_reset = 0;
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < ENTRIES; entry++)
          if (active[lane][entry] != null && active[lane][entry].abandoned)
            active[lane][entry] = null;
      foreach (busy[i])
        busy[i].abandoned = 1;
      busy.delete();
    endfunction

    // COLD RESET
    // por_n also clears the CXL.cache transaction state, so no read stays
    // owed and no snoop response is owed.
    function void cold_reset_start();
      warm_reset_start();
      for (int tag = 0; tag < TAGS; tag++) begin
        outstanding[tag] = null;
        reissue_due[tag] = 0;
      end
      reissues_due = 0;
      unanswered.delete();
    endfunction

    function string status();
      string open_walks = "";
      int listed = 0;
      int accepted = 0;
      int ended = 0;
      int reads = 0;
      foreach (walks[i]) begin
        accepted += walks[i].accepted;
        ended += walks[i].done;
      end
      for (int tag = 0; tag < TAGS; tag++)
        reads += (outstanding[tag] != null);
      foreach (walks[i])
        if (walks[i].accepted && !walks[i].done && !walks[i].abandoned && listed < 4) begin
          open_walks = {open_walks, $sformatf(" [walk %0d (%s) lane %0d entry %0d at fragment %0d of %0d]", walks[i].id,
                                              walks[i].label, walks[i].lane, walks[i].entry, walks[i].next,
                                              walks[i].expected.size())};
          listed++;
        end
      for (int tag = 0; tag < TAGS; tag++)
        if (outstanding[tag] != null && listed < 8) begin
          open_walks = {open_walks, $sformatf(" [tag %03h line %012h%s]", tag, outstanding[tag].line,
                                              outstanding[tag].held ? " held" : "")};
          listed++;
        end
      return $sformatf("%0d walks submitted, %0d accepted, %0d ended, %0d queued, %0d reads outstanding, %0d lines received, fragments %0d %0d %0d %0d %0d %0d %0d %0d, %0d snoops answered, %0d open;%s",
                       walk_count, accepted, ended, queue.size(), reads, lines_accepted, fragments[0], fragments[1],
                       fragments[2], fragments[3], fragments[4], fragments[5], fragments[6], fragments[7],
                       snoops_answered, unanswered.size(), open_walks);
    endfunction

    // END OF RUN
    function void final_checks();
      foreach (walks[i]) begin
        sgw_walk w = walks[i];
        if (!w.done && !w.abandoned)
          fail($sformatf("walk %0d (%s) lane %0d entry %0d did not end: %0d of %0d fragments", w.id, w.label,
                         w.lane, w.entry, w.next, w.expected.size()));
      end
      if (unanswered.size() != 0)
        fail($sformatf("%0d snoops were never answered", unanswered.size()));
      for (int tag = 0; tag < TAGS; tag++)
        if (reissue_due[tag])
          fail($sformatf("tag %03h: data was dropped after a snoop but the RdShared was not sent again", tag));
    endfunction
  endclass

  sgw_ref_model model;

endpackage
