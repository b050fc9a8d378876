module sgw_tb_apb
  import sgw_ref_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE = 1.0ns;
  localparam realtime SAMPLE = 5.0ns;
  localparam int TIMEOUT_CYCLES = 400;

  int   reset_samples = 0;
  logic s_pready;
  logic s_pslverr;
  logic [31:0] s_prdata;
  bit   aborted;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // quiet in reset
  always @(posedge pclk) begin
    #(SAMPLE);
    reset_samples = !presetn ? reset_samples + 1 : 0;
    if (reset_samples >= 2 && apb_pready !== 1'b0)
      fail("apb_pready high in reset");
  end

  // One APB3 transfer. It starts right after the next pclk edge and returns
  // just after the edge that completes it, or early when presetn falls.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int cycles = 0;
    aborted = 0;
    @(posedge pclk);
    #(DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE);
    apb_penable = 1;
    forever begin
      #(SAMPLE - DRIVE);
      s_pready = apb_pready;
      s_pslverr = apb_pslverr;
      s_prdata = apb_prdata;
      @(posedge pclk);
      #(DRIVE);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (s_pready === 1'b1)
        break;
      if ($isunknown(s_pready))
        fail($sformatf("apb_pready unknown at address %03h", address));
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_psel = 0;
    apb_penable = 0;
    rdata = s_prdata;
    error = s_pslverr;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(0, address, '0, data, error);
  endtask

endmodule
