module csie_lane #(
  parameter int LANES = 16,
  parameter int LANE = 0,
  localparam int SLOT_BITS = (LANES == 8) ? 7 : 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [639:0]         broadcast,
  input  logic [SLOT_BITS-1:0] ctrl_slot,
  input  logic                 ctrl_valid,
  input  logic                 ctrl_clear,
  input  logic                 rb_in_valid,
  input  logic [3:0]           rb_in_lane,
  input  logic [SLOT_BITS-1:0] rb_in_slot,
  input  logic [63:0]          rb_in_data,
  output logic                 rb_out_valid,
  output logic [3:0]           rb_out_lane,
  output logic [SLOT_BITS-1:0] rb_out_slot,
  output logic [63:0]          rb_out_data,
  output logic                 ram_ren,
  output logic [SLOT_BITS-1:0] ram_raddr,
  input  logic [63:0]          ram_rdata,
  output logic                 ram_wen,
  output logic [SLOT_BITS-1:0] ram_waddr,
  output logic [63:0]          ram_wdata
);

  localparam int SLOTS = 528 / LANES;
  localparam int CHOICES = (LANES == 16) ? 2 : (LANES == 8) ? 4 : 32;
  localparam int CHOICE_BITS = $clog2(CHOICES);
  localparam int SELECT_BITS = CHOICE_BITS + 5;

  // sign correction of the ten booth rows of both products
  localparam logic [20:0] BOOTH_CONSTANT = 21'h155800;

  // lane table
  function automatic int row_of(input int choice);
    if (LANES == 16)
      return (choice == 0) ? LANE : 31 - LANE;
    if (LANES == 8) begin
      case (choice)
        0: return LANE;
        1: return 31 - LANE;
        2: return 15 - LANE;
        default: return 16 + LANE;
      endcase
    end
    return choice;
  endfunction

  function automatic logic [SELECT_BITS-1:0] select_of(input int slot);
    int choice;
    int remaining;
    logic [4:0] column;
    logic [SELECT_BITS-1:0] select;
    choice = 0;
    if (LANES == 16 || LANES == 8) begin
      remaining = slot;
      while (remaining >= 32 - row_of(choice)) begin
        remaining = remaining - (32 - row_of(choice));
        choice = choice + 1;
      end
      column = 5'(row_of(choice) + remaining);
    end else begin
      remaining = slot * LANES + LANE;
      while (remaining >= 32 - choice) begin
        remaining = remaining - (32 - choice);
        choice = choice + 1;
      end
      column = 5'(choice + remaining);
    end
    select[4:0] = column;
    select[SELECT_BITS-1:5] = choice[CHOICE_BITS-1:0];
    return select;
  endfunction

  function automatic logic [(2**SLOT_BITS)*SELECT_BITS-1:0] build_table();
    logic [(2**SLOT_BITS)*SELECT_BITS-1:0] table_bits;
    table_bits = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      table_bits[slot*SELECT_BITS +: SELECT_BITS] = select_of(slot);
    return table_bits;
  endfunction

  localparam logic [(2**SLOT_BITS)*SELECT_BITS-1:0] SELECT_TABLE = build_table();

  // booth row: 11 bits with inverted sign, the negate bit goes in separately
  function automatic logic [10:0] booth_row(input logic [9:0] multiplicand, input logic [2:0] digit, input logic negative);
    logic one;
    logic two;
    logic [10:0] magnitude;
    logic [10:0] row;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    magnitude = ({11{one}} & {multiplicand[9], multiplicand}) | ({11{two}} & {multiplicand, 1'b0});
    row = magnitude ^ {11{negative}};
    return {~row[10], row[9:0]};
  endfunction

  function automatic logic [41:0] compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    logic [20:0] sum;
    logic [19:0] carry;
    sum = x ^ y ^ z;
    carry = (x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]);
    return {carry, 1'b0, sum};
  endfunction

  // x1 * y1 + x2 * y2, or x1 * y1 - x2 * y2, down to six carry-save rows
  function automatic logic [74:0] first_reduction(input logic [9:0] x1, input logic [9:0] y1,
                                                  input logic [9:0] x2, input logic [9:0] y2,
                                                  input logic subtract);
    logic [10:0] digits1;
    logic [10:0] digits2;
    logic [20:0] rows1 [5];
    logic [20:0] rows2 [5];
    logic [20:0] negates1;
    logic [20:0] negates2;
    logic [41:0] level1 [4];
    logic [41:0] level2 [2];
    digits1 = {y1, 1'b0};
    digits2 = {y2, 1'b0};
    negates1 = '0;
    negates2 = '0;
    for (int k = 0; k < 5; k++) begin
      rows1[k] = 21'(booth_row(x1, digits1[2*k +: 3], digits1[2*k+2])) << (2 * k);
      rows2[k] = 21'(booth_row(x2, digits2[2*k +: 3], digits2[2*k+2] ^ subtract)) << (2 * k);
      negates1[2*k] = digits1[2*k+2];
      negates2[2*k] = digits2[2*k+2] ^ subtract;
    end

    level1[0] = compress(rows1[0], rows2[0], negates1);
    level1[1] = compress(negates2, rows1[1], rows2[1]);
    level1[2] = compress(rows1[2], rows2[2], rows1[3]);
    level1[3] = compress(rows2[3], rows1[4], rows2[4]);

    level2[0] = compress(level1[0][20:0], level1[0][41:21], level1[1][20:0]);
    level2[1] = compress(level1[1][41:21], level1[2][20:0], level1[2][41:21]);

    // only the bits that can be nonzero are kept
    return {level1[3][40:30], level1[3][18:6], level2[1][37:26], level2[1][16:3],
            level2[0][33:22], level2[0][12:0]};
  endfunction

  // remaining levels and the sign correction, down to two rows
  function automatic logic [36:0] second_reduction(input logic [74:0] rows);
    logic [41:0] level3 [2];
    logic [41:0] level4;
    logic [41:0] level5;
    logic [41:0] level6;
    level3[0] = compress({8'b0, rows[12:0]}, {8'b0, rows[24:13], 1'b0}, {4'b0, rows[38:25], 3'b0});
    level3[1] = compress({4'b0, rows[50:39], 5'b0}, {2'b0, rows[63:51], 6'b0}, {1'b0, rows[74:64], 9'b0});
    level4 = compress(level3[0][20:0], level3[0][41:21], level3[1][20:0]);
    level5 = compress(level4[20:0], level4[41:21], level3[1][41:21]);
    level6 = compress(level5[20:0], level5[41:21], BOOTH_CONSTANT);
    return {level6[41:26], level6[20:0]};
  endfunction

  function automatic logic [20:0] final_sum(input logic [36:0] rows);
    return rows[20:0] + {rows[36:21], 5'b0};
  endfunction

  function automatic logic [31:0] accumulate(input logic [31:0] total, input logic [20:0] product, input logic clear);
    logic [21:0] low;
    logic [10:0] high;
    logic up;
    logic down;
    logic [10:0] upper;
    logic overflow;
    logic underflow;
    logic [31:0] result;
    low = {1'b0, total[20:0]} + {1'b0, product};
    high = total[31:21];
    up = low[21] & ~product[20];
    down = ~low[21] & product[20];
    overflow = up & (high == 11'h3ff);
    underflow = down & (high == 11'h400);
    if (up)
      upper = high + 11'd1;
    else if (down)
      upper = high - 11'd1;
    else
      upper = high;
    result = {upper, low[20:0]};
    if (overflow)
      result = 32'h7fffffff;
    if (underflow)
      result = 32'h80000000;
    // the zero pass shares the saturation force gates, so no first-vector select enters the loop
    if (clear)
      result = '0;
    return result;
  endfunction

  // control word
  logic [SLOT_BITS-1:0]   ctrl_slot_q;
  logic                   ctrl_valid_q;
  logic                   ctrl_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid_q <= 1'b0;
    end else begin
      ctrl_valid_q <= ctrl_valid;
    end
    ctrl_slot_q <= ctrl_slot;
    ctrl_clear_q <= ctrl_clear;
  end

  // operand selects, registered one-hot in two groups to keep decode out of stage 1
  logic [SELECT_BITS-1:0] select_d;
  logic [3:0]             second_low_q;
  logic [7:0]             second_high_q;
  logic [SLOT_BITS-1:0]   select_slot_q;
  logic                   select_valid_q;
  logic                   select_clear_q;

  assign select_d = SELECT_TABLE[ctrl_slot_q*SELECT_BITS +: SELECT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= ctrl_valid_q;
    end
    second_low_q <= 4'b0001 << select_d[1:0];
    second_high_q <= 8'b00000001 << select_d[4:2];
    select_slot_q <= ctrl_slot_q;
    select_clear_q <= ctrl_clear_q;
  end

  function automatic logic [19:0] select_port(input logic [639:0] ports, input logic [3:0] low, input logic [7:0] high);
    logic [19:0] quarter;
    logic [19:0] port;
    port = '0;
    for (int group = 0; group < 8; group++) begin
      quarter = '0;
      for (int index = 0; index < 4; index++)
        quarter = quarter | (ports[20*(4*group+index) +: 20] & {20{low[index]}});
      port = port | (quarter & {20{high[group]}});
    end
    return port;
  endfunction

  // stage 1: broadcast wire, operand selects
  logic [19:0] first_operand;
  logic [19:0] second_operand;

  assign second_operand = select_port(broadcast, second_low_q, second_high_q);

  if (CHOICES == 32) begin : g_first_any
    logic [3:0] first_low_q;
    logic [7:0] first_high_q;

    always_ff @(posedge clk) begin
      first_low_q <= 4'b0001 << select_d[6:5];
      first_high_q <= 8'b00000001 << select_d[9:7];
    end

    assign first_operand = select_port(broadcast, first_low_q, first_high_q);
  end else begin : g_first_rows
    logic [CHOICE_BITS-1:0] first_select_q;
    logic [19:0]            candidates [CHOICES];

    always_ff @(posedge clk)
      first_select_q <= select_d[SELECT_BITS-1:5];

    for (genvar choice = 0; choice < CHOICES; choice++) begin : g_candidate
      assign candidates[choice] = broadcast[20*row_of(choice) +: 20];
    end

    assign first_operand = candidates[first_select_q];
  end

  logic                 stage1_compute;
  logic                 stage1_clock;
  logic [19:0]          first_q;
  logic [19:0]          second_q;
  logic [SLOT_BITS-1:0] stage1_slot_q;
  logic                 stage1_valid_q;
  logic                 stage1_clear_q;

  assign stage1_compute = select_valid_q & ~select_clear_q;

  csie_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_compute),
    .test_enable (scan_en),
    .gclk        (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    first_q <= first_operand;
    second_q <= second_operand;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= select_valid_q;
    end
    stage1_slot_q <= select_slot_q;
    stage1_clear_q <= select_clear_q;
  end

  // stage 2: booth recoding, partial products, first carry-save levels
  logic        stage2_compute;
  logic        stage2_clock;
  logic [74:0] real_rows_q;
  logic [74:0] imaginary_rows_q;
  logic [SLOT_BITS-1:0] stage2_slot_q;
  logic        stage2_valid_q;
  logic        stage2_clear_q;

  assign stage2_compute = stage1_valid_q & ~stage1_clear_q;

  csie_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_compute),
    .test_enable (scan_en),
    .gclk        (stage2_clock)
  );

  // re = ai bi + aq bq, im = aq bi - ai bq
  always_ff @(posedge stage2_clock) begin
    real_rows_q <= first_reduction(first_q[9:0], second_q[9:0], first_q[19:10], second_q[19:10], 1'b0);
    imaginary_rows_q <= first_reduction(first_q[19:10], second_q[9:0], first_q[9:0], second_q[19:10], 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
    stage2_slot_q <= stage1_slot_q;
    stage2_clear_q <= stage1_clear_q;
  end

  // stage 3: carry-save reduction
  logic        stage3_compute;
  logic        stage3_clock;
  logic [36:0] real_sum_q;
  logic [36:0] imaginary_sum_q;
  logic        stage3_valid_q;
  logic        stage3_clear_q;

  assign stage3_compute = stage2_valid_q & ~stage2_clear_q;

  csie_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_compute),
    .test_enable (scan_en),
    .gclk        (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    real_sum_q <= second_reduction(real_rows_q);
    imaginary_sum_q <= second_reduction(imaginary_rows_q);
  end

  // readback request sits in the read address mux, the lane pipeline has priority
  logic pipe_read;
  logic rb_hit;

  assign pipe_read = stage3_compute;
  assign rb_hit = rb_in_valid & (rb_in_lane == 4'(LANE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      ram_ren <= pipe_read | rb_hit;
    end
    stage3_clear_q <= stage2_clear_q;
    ram_raddr <= stage2_valid_q ? stage2_slot_q : rb_in_slot;
  end

  // stage 4: carry-propagate add into the product register, sram read on the same edge
  logic        stage4_compute;
  logic        stage4_clock;
  logic [20:0] real_product_q;
  logic [20:0] imaginary_product_q;
  logic        stage4_clear_q;

  assign stage4_compute = stage3_valid_q & ~stage3_clear_q;

  csie_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_compute),
    .test_enable (scan_en),
    .gclk        (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    real_product_q <= final_sum(real_sum_q);
    imaginary_product_q <= final_sum(imaginary_sum_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wen <= 1'b0;
    end else begin
      ram_wen <= stage3_valid_q;
    end
    ram_waddr <= ram_raddr;
    stage4_clear_q <= stage3_clear_q;
  end

  // stage 5: saturating accumulate between the sram read and write pins
  assign ram_wdata[31:0] = accumulate(ram_rdata[31:0], real_product_q, stage4_clear_q);
  assign ram_wdata[63:32] = accumulate(ram_rdata[63:32], imaginary_product_q, stage4_clear_q);

  // readback chain
  logic rb_hit_q;
  logic rb_data_hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_out_valid <= 1'b0;
      rb_hit_q <= 1'b0;
      rb_data_hit_q <= 1'b0;
    end else begin
      rb_out_valid <= rb_in_valid;
      rb_hit_q <= rb_hit;
      rb_data_hit_q <= rb_hit_q;
    end
    rb_out_lane <= rb_in_lane;
    rb_out_slot <= rb_in_slot;
    rb_out_data <= rb_data_hit_q ? ram_rdata : rb_in_data;
  end

endmodule
