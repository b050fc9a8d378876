// APB3 registers in pclk, with the configuration and counters in clk behind a handshake crossing.
module sgw_apb_regs (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             core_reset_pclk_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_reset_clk_n,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // configuration
  output logic             cfg_enable,
  output logic             cfg_prefetch,
  output logic [3:0]       win_enable,
  output logic [3:0][15:0] win_base,
  output logic [3:0][15:0] win_limit,

  // status
  input  logic [7:0]       st_busy,
  input  logic [7:0]       st_walk_done,
  input  logic [7:0]       st_squash,
  input  logic             snoop_answered
);

  localparam logic [31:0] ID_VALUE = 32'h5347_0100;

  logic        setup;
  logic        is_id;
  logic        is_core;
  logic        waiting;
  logic        access_ready;
  logic        request;
  logic        ack_pclk;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_data;
  logic        request_clk;
  logic        ack;
  logic        armed;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [7:0]  busy_seen;
  logic [7:0]  done_seen;
  logic [7:0]  squash_seen;
  logic        answered_seen;
  logic [3:0]  done_sum;
  logic [3:0]  squash_sum;
  logic [3:0]  done_total;
  logic [3:0]  squash_total;
  logic [31:0] walks;
  logic [31:0] snoops;
  logic [31:0] squashes;

  // PCLK SIDE
  // An access starts on psel alone, so one whose setup phase fell in the last
  // cycles of the reset synchronizer is still served.
  assign setup = apb_psel && !waiting && !access_ready;
  assign is_id = apb_paddr == 12'h000;

  always_comb begin
    case (apb_paddr)
      12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: is_core = 1'b1;
      default: is_core = 1'b0;
    endcase
  end

  // apb_pready is gated with prst_n, so it falls on the pclk edge that
  // captures presetn, one cycle before the pclk side resets.
  assign apb_pready = access_ready && prst_n;

  // An access to a clk register while the clk side is in reset ends with an
  // error. A new request rises only after the acknowledgement of the last one
  // has fallen.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      access_ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (access_ready && apb_psel && apb_penable) begin
        access_ready <= 1'b0;
      end
      if (setup && (is_id || !is_core || !core_reset_pclk_n)) begin
        access_ready <= 1'b1;
        apb_pslverr <= !is_id;
        apb_prdata <= is_id ? ID_VALUE : '0;
      end else if (setup) begin
        waiting <= 1'b1;
      end else if (waiting && !core_reset_pclk_n) begin
        waiting <= 1'b0;
        request <= 1'b0;
        access_ready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (waiting && !request && !ack_pclk) begin
        request <= 1'b1;
      end else if (waiting && request && ack_pclk) begin
        waiting <= 1'b0;
        request <= 1'b0;
        access_ready <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= read_data;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (setup) begin
      access_addr <= apb_paddr;
      access_write <= apb_pwrite;
      access_data <= apb_pwdata;
    end
  end

  sgw_sync u_ack_sync (
    .clk (pclk),
    .in  (ack),
    .out (ack_pclk)
  );

  // CLK SIDE
  // After its own reset or one of the pclk side, the clk side waits to see
  // the request low, so a request from before the reset is never replayed.
  sgw_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_clk)
  );

  always_comb begin
    case (access_addr)
      12'h004: read_value = {24'd0, win_enable, 2'd0, cfg_prefetch, cfg_enable};
      12'h010: read_value = {win_limit[0], win_base[0]};
      12'h014: read_value = {win_limit[1], win_base[1]};
      12'h018: read_value = {win_limit[2], win_base[2]};
      12'h01C: read_value = {win_limit[3], win_base[3]};
      12'h020: read_value = walks;
      12'h024: read_value = snoops;
      12'h028: read_value = squashes;
      12'h02C: read_value = {24'd0, busy_seen};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_reset_clk_n) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else if (!request_clk) begin
      ack <= 1'b0;
      armed <= 1'b1;
    end else if (armed && !ack) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_clk && armed && !ack) begin
      read_data <= read_value;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_prefetch <= 1'b1;
      win_enable <= 4'b0001;
      win_base <= '0;
      win_limit <= {16'h0000, 16'h0000, 16'h0000, 16'hFFFF};
    end else if (apb_reset_clk_n && request_clk && armed && !ack && access_write) begin
      case (access_addr)
        12'h004: begin
          cfg_enable <= access_data[0];
          cfg_prefetch <= access_data[1];
          win_enable <= access_data[7:4];
        end
        12'h010: begin
          win_base[0] <= access_data[15:0];
          win_limit[0] <= access_data[31:16];
        end
        12'h014: begin
          win_base[1] <= access_data[15:0];
          win_limit[1] <= access_data[31:16];
        end
        12'h018: begin
          win_base[2] <= access_data[15:0];
          win_limit[2] <= access_data[31:16];
        end
        12'h01C: begin
          win_base[3] <= access_data[15:0];
          win_limit[3] <= access_data[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS AND STATUS
  // Lane pulses are counted in a register stage of their own before the add,
  // to keep the 32-bit adders alone in their cycle.
  always_comb begin
    done_total = 4'd0;
    squash_total = 4'd0;
    for (int l = 0; l < 8; l++) begin
      done_total = done_total + {3'd0, done_seen[l]};
      squash_total = squash_total + {3'd0, squash_seen[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '0;
      done_seen <= '0;
      squash_seen <= '0;
      answered_seen <= 1'b0;
      done_sum <= 4'd0;
      squash_sum <= 4'd0;
      walks <= '0;
      snoops <= '0;
      squashes <= '0;
    end else begin
      busy_seen <= st_busy;
      done_seen <= st_walk_done;
      squash_seen <= st_squash;
      answered_seen <= snoop_answered;
      done_sum <= done_total;
      squash_sum <= squash_total;
      walks <= walks + {28'd0, done_sum};
      snoops <= snoops + {31'd0, answered_seen};
      squashes <= squashes + {28'd0, squash_sum};
    end
  end

endmodule
