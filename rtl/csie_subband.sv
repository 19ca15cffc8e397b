module csie_subband (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grp_fire,
  input  logic [1:0]   grp_index,
  input  logic [639:0] grp_data,
  input  logic [4:0]   grp_sb,
  input  logic         grp_sb_first,
  output logic         ready,
  output logic [3:0]   sb_ce,
  output logic [3:0]   sb_we,
  output logic [31:0]  sb_addr,
  output logic [511:0] sb_wdata,
  input  logic [511:0] sb_rdata,
  output logic         busy
);

  logic [9:0]   operand [4][4][2];
  logic [9:0]   pending [4][4][2];
  logic [1:0]   held_index;
  logic [4:0]   held_sb;
  logic         held_first;
  logic         held_clk;
  logic         operand_clk;
  logic         next_half;
  logic         active;
  logic         half;
  logic         writing;
  logic         last_access;

  // read then write each of the group's two words, or write only for the
  // first PRB of a subband
  assign last_access = active && writing && half;
  assign ready       = !active || last_access;
  assign busy        = active;
  assign next_half   = active && writing && !half;

  csie_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (grp_fire),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  // the operand register holds the estimates of the word being written, so
  // no half select sits between the memory read data and the write data
  csie_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (grp_fire || next_half),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_hold
    for (genvar k = 0; k < 4; k++) begin : g_slot
      for (genvar c = 0; c < 2; c++) begin : g_part
        always_ff @(posedge held_clk) begin
          pending[a][k][c] <= grp_data[20 * (8 * a + 4 + k) + 10 * c +: 10];
        end

        always_ff @(posedge operand_clk) begin
          if (grp_fire) begin
            operand[a][k][c] <= grp_data[20 * (8 * a + k) + 10 * c +: 10];
          end else begin
            operand[a][k][c] <= pending[a][k][c];
          end
        end
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held_index <= grp_index;
    held_sb    <= grp_sb;
    held_first <= grp_sb_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      half    <= 1'b0;
      writing <= 1'b0;
    end else if (grp_fire) begin
      active  <= 1'b1;
      half    <= 1'b0;
      writing <= grp_sb_first;
    end else if (active) begin
      if (!writing) begin
        writing <= 1'b1;
      end else if (!half) begin
        half    <= 1'b1;
        writing <= held_first;
      end else begin
        active <= 1'b0;
      end
    end
  end

  // memory ports
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    assign sb_ce[a]            = active;
    assign sb_we[a]            = active && writing;
    assign sb_addr[8 * a +: 8] = {held_sb, held_index, half};

    for (genvar k = 0; k < 4; k++) begin : g_slot
      for (genvar c = 0; c < 2; c++) begin : g_part
        logic [9:0]  estimate;
        logic [15:0] previous;

        assign estimate = operand[a][k][c];
        assign previous = held_first ? 16'd0 : sb_rdata[128 * a + 32 * k + 16 * c +: 16];

        assign sb_wdata[128 * a + 32 * k + 16 * c +: 16] = previous + {{6{estimate[9]}}, estimate};
      end
    end
  end

endmodule
