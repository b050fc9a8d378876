// Segment buffer of 64 lines, one macro per half line, with the engines' descriptor reads.
module sgw_lane_segbuf #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write,
  input  logic [5:0]              write_slot,
  input  logic [511:0]            write_data,
  input  logic [ENGINES-1:0]      read_request,
  input  logic [ENGINES-1:0][5:0] read_slot,
  input  logic [ENGINES-1:0][1:0] read_index,
  output logic [ENGINES-1:0]      read_grant,
  output logic [ENGINES-1:0]      desc_valid,
  output logic [103:0]            desc_data
);

  logic [ENGINES-1:0] last_grant;
  logic [ENGINES-1:0] outstanding;    // granted, descriptor not yet returned
  logic [ENGINES-1:0] grant_engine;
  logic [5:0]         grant_slot;
  logic [1:0]         grant_index;
  logic               granted;
  logic               held;           // a read waits in the request register
  logic [ENGINES-1:0] held_engine;
  logic [5:0]         held_slot;
  logic [1:0]         held_index;
  logic               launch;
  logic [ENGINES-1:0] pending_engine;
  logic [1:0]         pending_index;
  logic [5:0]         address;
  logic [1:0]         half_read;
  logic [255:0]       half_data [2];

  // READ ARBITER
  // A granted read waits in a register and goes to the macros in the first
  // cycle without a line write, because writes win the single port. An engine
  // has one read in flight and may ask for the next in the cycle its
  // descriptor returns.
  assign launch = held && !write;

  sgw_lane_arbiter #(
    .WIDTH (ENGINES)
  ) u_arbiter (
    .request ((held && !launch) ? '0 : (read_request & ~(outstanding & ~desc_valid))),
    .last    (last_grant),
    .grant   (grant_engine)
  );

  assign read_grant = grant_engine;
  assign granted = |grant_engine;

  always_comb begin
    grant_slot = '0;
    grant_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant_engine[e]) begin
        grant_slot = read_slot[e];
        grant_index = read_index[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      outstanding <= '0;
      held <= 1'b0;
      held_engine <= '0;
      pending_engine <= '0;
      desc_valid <= '0;
    end else begin
      if (granted) begin
        last_grant <= grant_engine;
        held_engine <= grant_engine;
      end
      held <= granted || (held && !launch);
      outstanding <= (outstanding | grant_engine) & ~desc_valid;
      pending_engine <= launch ? held_engine : '0;
      desc_valid <= pending_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      held_slot <= grant_slot;
      held_index <= grant_index;
    end
    if (launch) begin
      pending_index <= held_index;
    end
  end

  // MACROS
  // Address {set, way}; a slot is named {way, set}.
  assign address = write ? {write_slot[4:0], write_slot[5]} : {held_slot[4:0], held_slot[5]};
  assign half_read[0] = launch && !held_index[1];
  assign half_read[1] = launch && held_index[1];

  sgw_mem_64x256 u_half_0 (
    .clk        (clk),
    .read       (half_read[0]),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:0]),
    .read_data  (half_data[0])
  );

  sgw_mem_64x256 u_half_1 (
    .clk        (clk),
    .read       (half_read[1]),
    .write      (write),
    .address    (address),
    .write_data (write_data[511:256]),
    .read_data  (half_data[1])
  );

  // DESCRIPTOR CAPTURE
  // Bytes 12 to 14 of a descriptor are reserved and not kept.
  always_ff @(posedge clk) begin
    if (|pending_engine) begin
      desc_data <= {half_data[pending_index[1]][128*pending_index[0] + 120 +: 8],
                    half_data[pending_index[1]][128*pending_index[0] +: 96]};
    end
  end

endmodule
