// Clock mux for a clock root, clock_out = select ? clock_test : clock_functional

module mirror_clock_mux (
  input  logic select,
  input  logic clock_functional,
  input  logic clock_test,
  output logic clock_out
);

  logic select_n;

  // Kit cells rather than inferred logic, so synthesis keeps one AND-OR gate on the
  // clock with fixed instance names for the constraints. The AND-OR form glitches
  // only when select changes, and select is the static test_mode.
  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock_test),
    .A2 (select),
    .B1 (clock_functional),
    .B2 (select_n),
    .Y  (clock_out)
  );

endmodule
