module csie_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage_n;

  // first stage holds the complement, so the second stage can take QN directly
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (stage_n),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (rst_n)
  );

endmodule
