module xcheck_stuck_sq_ack;
  // The register behind sq_ack is held at X for the whole run, so the
  // reset check must fail on the lane.
  initial force xcheck_lane_tb.dut.u_squash.sq_ack = 1'bx;
endmodule
