// Static clock select between a functional and a scan clock, built from kit cells.
module sgw_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx1_ASAP7_75t_R u_select_inv (
    .Y (select_func),
    .A (select_scan)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan)
  );

endmodule
