module csie_vector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grp_fire,
  input  logic [1:0]   grp_index,
  input  logic [639:0] grp_data,
  output logic         ready,
  output logic         prb_ready,
  input  logic         load,
  input  logic [1:0]   antenna,
  output logic [639:0] broadcast
);

  // prb store, one group a slice
  logic [639:0] store [4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic         group_clock;
    logic [639:0] group_ports;

    csie_clock_gate u_gate (
      .clk         (clk),
      .enable      (grp_fire && grp_index == 2'(group)),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock)
      group_ports <= grp_data;

    assign store[group] = group_ports;
  end

  // the store holds one whole prb until its last antenna is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_ready <= 1'b0;
    end else if (grp_fire && grp_index == 2'd3) begin
      prb_ready <= 1'b1;
    end else if (load && antenna == 2'd3) begin
      prb_ready <= 1'b0;
    end
  end

  assign ready = ~prb_ready;

  // broadcast register
  logic [639:0] antenna_ports;
  logic         broadcast_clock;

  for (genvar port = 0; port < 32; port++) begin : g_port
    assign antenna_ports[20*port +: 20] = store[port / 8][20*(8*antenna + port % 8) +: 20];
  end

  csie_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock)
    broadcast <= antenna_ports;

endmodule
