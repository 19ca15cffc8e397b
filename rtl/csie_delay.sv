module csie_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   panel,
  input  logic [4:0]   n_sb,
  input  logic [2:0]   num_delays,
  input  logic [8:0]   prb_start,
  input  logic [8:0]   n_prb,
  input  logic [1:0]   sb_size,
  input  logic [31:0]  beams,
  output logic [3:0]   sb_ce,
  output logic [3:0]   sb_we,
  output logic [31:0]  sb_addr,
  output logic [511:0] sb_wdata,
  input  logic [511:0] sb_rdata,
  output logic         done,
  output logic [19:0]  delays
);

  // coefficient words hold projections at 190 + 19 u + n and transforms at 152 + 19 u + tau,
  // four beams a word with beam i in slot i
  localparam logic [7:0] TRANSFORM_BASE  = 8'd152;
  localparam logic [7:0] PROJECTION_BASE = 8'd190;
  localparam int         DRAIN_CYCLES    = 20;

  // cosine table, 127 cos(2 pi k / 64) rounded to nearest
  function automatic logic signed [7:0] cosine_of(input logic [5:0] index);
    logic signed [7:0] cosine;
    case (index)
      6'd0: cosine = 8'sd127;
      6'd1: cosine = 8'sd126;
      6'd2: cosine = 8'sd125;
      6'd3: cosine = 8'sd122;
      6'd4: cosine = 8'sd117;
      6'd5: cosine = 8'sd112;
      6'd6: cosine = 8'sd106;
      6'd7: cosine = 8'sd98;
      6'd8: cosine = 8'sd90;
      6'd9: cosine = 8'sd81;
      6'd10: cosine = 8'sd71;
      6'd11: cosine = 8'sd60;
      6'd12: cosine = 8'sd49;
      6'd13: cosine = 8'sd37;
      6'd14: cosine = 8'sd25;
      6'd15: cosine = 8'sd12;
      6'd16: cosine = 8'sd0;
      6'd17: cosine = -8'sd12;
      6'd18: cosine = -8'sd25;
      6'd19: cosine = -8'sd37;
      6'd20: cosine = -8'sd49;
      6'd21: cosine = -8'sd60;
      6'd22: cosine = -8'sd71;
      6'd23: cosine = -8'sd81;
      6'd24: cosine = -8'sd90;
      6'd25: cosine = -8'sd98;
      6'd26: cosine = -8'sd106;
      6'd27: cosine = -8'sd112;
      6'd28: cosine = -8'sd117;
      6'd29: cosine = -8'sd122;
      6'd30: cosine = -8'sd125;
      6'd31: cosine = -8'sd126;
      6'd32: cosine = -8'sd127;
      6'd33: cosine = -8'sd126;
      6'd34: cosine = -8'sd125;
      6'd35: cosine = -8'sd122;
      6'd36: cosine = -8'sd117;
      6'd37: cosine = -8'sd112;
      6'd38: cosine = -8'sd106;
      6'd39: cosine = -8'sd98;
      6'd40: cosine = -8'sd90;
      6'd41: cosine = -8'sd81;
      6'd42: cosine = -8'sd71;
      6'd43: cosine = -8'sd60;
      6'd44: cosine = -8'sd49;
      6'd45: cosine = -8'sd37;
      6'd46: cosine = -8'sd25;
      6'd47: cosine = -8'sd12;
      6'd48: cosine = 8'sd0;
      6'd49: cosine = 8'sd12;
      6'd50: cosine = 8'sd25;
      6'd51: cosine = 8'sd37;
      6'd52: cosine = 8'sd49;
      6'd53: cosine = 8'sd60;
      6'd54: cosine = 8'sd71;
      6'd55: cosine = 8'sd81;
      6'd56: cosine = 8'sd90;
      6'd57: cosine = 8'sd98;
      6'd58: cosine = 8'sd106;
      6'd59: cosine = 8'sd112;
      6'd60: cosine = 8'sd117;
      6'd61: cosine = 8'sd122;
      6'd62: cosine = 8'sd125;
      6'd63: cosine = 8'sd126;
      default: cosine = 8'sd0;
    endcase
    return cosine;
  endfunction

  // RECIP(c) = floor(32768 / c + 1/2)
  function automatic logic [15:0] reciprocal_of(input logic [5:0] count);
    logic [15:0] reciprocal;
    case (count)
      6'd1: reciprocal = 16'd32768;
      6'd2: reciprocal = 16'd16384;
      6'd3: reciprocal = 16'd10923;
      6'd4: reciprocal = 16'd8192;
      6'd5: reciprocal = 16'd6554;
      6'd6: reciprocal = 16'd5461;
      6'd7: reciprocal = 16'd4681;
      6'd8: reciprocal = 16'd4096;
      6'd9: reciprocal = 16'd3641;
      6'd10: reciprocal = 16'd3277;
      6'd11: reciprocal = 16'd2979;
      6'd12: reciprocal = 16'd2731;
      6'd13: reciprocal = 16'd2521;
      6'd14: reciprocal = 16'd2341;
      6'd15: reciprocal = 16'd2185;
      6'd16: reciprocal = 16'd2048;
      6'd17: reciprocal = 16'd1928;
      6'd18: reciprocal = 16'd1820;
      6'd19: reciprocal = 16'd1725;
      6'd20: reciprocal = 16'd1638;
      6'd21: reciprocal = 16'd1560;
      6'd22: reciprocal = 16'd1489;
      6'd23: reciprocal = 16'd1425;
      6'd24: reciprocal = 16'd1365;
      6'd25: reciprocal = 16'd1311;
      6'd26: reciprocal = 16'd1260;
      6'd27: reciprocal = 16'd1214;
      6'd28: reciprocal = 16'd1170;
      6'd29: reciprocal = 16'd1130;
      6'd30: reciprocal = 16'd1092;
      6'd31: reciprocal = 16'd1057;
      6'd32: reciprocal = 16'd1024;
      default: reciprocal = 16'd0;
    endcase
    return reciprocal;
  endfunction

  // twiddles 127 cos(2 pi r / N) and 127 sin(2 pi r / N) for r <= N / 2, halves away from zero
  logic signed [7:0] twiddle_cos;
  logic        [6:0] twiddle_sin;
  logic        [3:0] twiddle_index;

  always_comb begin
    case ({n_sb, twiddle_index})
      {5'd1, 4'd0}: twiddle_cos = 8'sd127;
      {5'd2, 4'd0}: twiddle_cos = 8'sd127;
      {5'd2, 4'd1}: twiddle_cos = -8'sd127;
      {5'd3, 4'd0}: twiddle_cos = 8'sd127;
      {5'd3, 4'd1}: twiddle_cos = -8'sd64;
      {5'd4, 4'd0}: twiddle_cos = 8'sd127;
      {5'd4, 4'd1}: twiddle_cos = 8'sd0;
      {5'd4, 4'd2}: twiddle_cos = -8'sd127;
      {5'd5, 4'd0}: twiddle_cos = 8'sd127;
      {5'd5, 4'd1}: twiddle_cos = 8'sd39;
      {5'd5, 4'd2}: twiddle_cos = -8'sd103;
      {5'd6, 4'd0}: twiddle_cos = 8'sd127;
      {5'd6, 4'd1}: twiddle_cos = 8'sd64;
      {5'd6, 4'd2}: twiddle_cos = -8'sd64;
      {5'd6, 4'd3}: twiddle_cos = -8'sd127;
      {5'd7, 4'd0}: twiddle_cos = 8'sd127;
      {5'd7, 4'd1}: twiddle_cos = 8'sd79;
      {5'd7, 4'd2}: twiddle_cos = -8'sd28;
      {5'd7, 4'd3}: twiddle_cos = -8'sd114;
      {5'd8, 4'd0}: twiddle_cos = 8'sd127;
      {5'd8, 4'd1}: twiddle_cos = 8'sd90;
      {5'd8, 4'd2}: twiddle_cos = 8'sd0;
      {5'd8, 4'd3}: twiddle_cos = -8'sd90;
      {5'd8, 4'd4}: twiddle_cos = -8'sd127;
      {5'd9, 4'd0}: twiddle_cos = 8'sd127;
      {5'd9, 4'd1}: twiddle_cos = 8'sd97;
      {5'd9, 4'd2}: twiddle_cos = 8'sd22;
      {5'd9, 4'd3}: twiddle_cos = -8'sd64;
      {5'd9, 4'd4}: twiddle_cos = -8'sd119;
      {5'd10, 4'd0}: twiddle_cos = 8'sd127;
      {5'd10, 4'd1}: twiddle_cos = 8'sd103;
      {5'd10, 4'd2}: twiddle_cos = 8'sd39;
      {5'd10, 4'd3}: twiddle_cos = -8'sd39;
      {5'd10, 4'd4}: twiddle_cos = -8'sd103;
      {5'd10, 4'd5}: twiddle_cos = -8'sd127;
      {5'd11, 4'd0}: twiddle_cos = 8'sd127;
      {5'd11, 4'd1}: twiddle_cos = 8'sd107;
      {5'd11, 4'd2}: twiddle_cos = 8'sd53;
      {5'd11, 4'd3}: twiddle_cos = -8'sd18;
      {5'd11, 4'd4}: twiddle_cos = -8'sd83;
      {5'd11, 4'd5}: twiddle_cos = -8'sd122;
      {5'd12, 4'd0}: twiddle_cos = 8'sd127;
      {5'd12, 4'd1}: twiddle_cos = 8'sd110;
      {5'd12, 4'd2}: twiddle_cos = 8'sd64;
      {5'd12, 4'd3}: twiddle_cos = 8'sd0;
      {5'd12, 4'd4}: twiddle_cos = -8'sd64;
      {5'd12, 4'd5}: twiddle_cos = -8'sd110;
      {5'd12, 4'd6}: twiddle_cos = -8'sd127;
      {5'd13, 4'd0}: twiddle_cos = 8'sd127;
      {5'd13, 4'd1}: twiddle_cos = 8'sd112;
      {5'd13, 4'd2}: twiddle_cos = 8'sd72;
      {5'd13, 4'd3}: twiddle_cos = 8'sd15;
      {5'd13, 4'd4}: twiddle_cos = -8'sd45;
      {5'd13, 4'd5}: twiddle_cos = -8'sd95;
      {5'd13, 4'd6}: twiddle_cos = -8'sd123;
      {5'd14, 4'd0}: twiddle_cos = 8'sd127;
      {5'd14, 4'd1}: twiddle_cos = 8'sd114;
      {5'd14, 4'd2}: twiddle_cos = 8'sd79;
      {5'd14, 4'd3}: twiddle_cos = 8'sd28;
      {5'd14, 4'd4}: twiddle_cos = -8'sd28;
      {5'd14, 4'd5}: twiddle_cos = -8'sd79;
      {5'd14, 4'd6}: twiddle_cos = -8'sd114;
      {5'd14, 4'd7}: twiddle_cos = -8'sd127;
      {5'd15, 4'd0}: twiddle_cos = 8'sd127;
      {5'd15, 4'd1}: twiddle_cos = 8'sd116;
      {5'd15, 4'd2}: twiddle_cos = 8'sd85;
      {5'd15, 4'd3}: twiddle_cos = 8'sd39;
      {5'd15, 4'd4}: twiddle_cos = -8'sd13;
      {5'd15, 4'd5}: twiddle_cos = -8'sd64;
      {5'd15, 4'd6}: twiddle_cos = -8'sd103;
      {5'd15, 4'd7}: twiddle_cos = -8'sd124;
      {5'd16, 4'd0}: twiddle_cos = 8'sd127;
      {5'd16, 4'd1}: twiddle_cos = 8'sd117;
      {5'd16, 4'd2}: twiddle_cos = 8'sd90;
      {5'd16, 4'd3}: twiddle_cos = 8'sd49;
      {5'd16, 4'd4}: twiddle_cos = 8'sd0;
      {5'd16, 4'd5}: twiddle_cos = -8'sd49;
      {5'd16, 4'd6}: twiddle_cos = -8'sd90;
      {5'd16, 4'd7}: twiddle_cos = -8'sd117;
      {5'd16, 4'd8}: twiddle_cos = -8'sd127;
      {5'd17, 4'd0}: twiddle_cos = 8'sd127;
      {5'd17, 4'd1}: twiddle_cos = 8'sd118;
      {5'd17, 4'd2}: twiddle_cos = 8'sd94;
      {5'd17, 4'd3}: twiddle_cos = 8'sd57;
      {5'd17, 4'd4}: twiddle_cos = 8'sd12;
      {5'd17, 4'd5}: twiddle_cos = -8'sd35;
      {5'd17, 4'd6}: twiddle_cos = -8'sd77;
      {5'd17, 4'd7}: twiddle_cos = -8'sd108;
      {5'd17, 4'd8}: twiddle_cos = -8'sd125;
      {5'd18, 4'd0}: twiddle_cos = 8'sd127;
      {5'd18, 4'd1}: twiddle_cos = 8'sd119;
      {5'd18, 4'd2}: twiddle_cos = 8'sd97;
      {5'd18, 4'd3}: twiddle_cos = 8'sd64;
      {5'd18, 4'd4}: twiddle_cos = 8'sd22;
      {5'd18, 4'd5}: twiddle_cos = -8'sd22;
      {5'd18, 4'd6}: twiddle_cos = -8'sd64;
      {5'd18, 4'd7}: twiddle_cos = -8'sd97;
      {5'd18, 4'd8}: twiddle_cos = -8'sd119;
      {5'd18, 4'd9}: twiddle_cos = -8'sd127;
      {5'd19, 4'd0}: twiddle_cos = 8'sd127;
      {5'd19, 4'd1}: twiddle_cos = 8'sd120;
      {5'd19, 4'd2}: twiddle_cos = 8'sd100;
      {5'd19, 4'd3}: twiddle_cos = 8'sd69;
      {5'd19, 4'd4}: twiddle_cos = 8'sd31;
      {5'd19, 4'd5}: twiddle_cos = -8'sd10;
      {5'd19, 4'd6}: twiddle_cos = -8'sd51;
      {5'd19, 4'd7}: twiddle_cos = -8'sd86;
      {5'd19, 4'd8}: twiddle_cos = -8'sd112;
      {5'd19, 4'd9}: twiddle_cos = -8'sd125;
      default: twiddle_cos = 8'sd0;
    endcase
  end

  always_comb begin
    case ({n_sb, twiddle_index})
      {5'd1, 4'd0}: twiddle_sin = 7'd0;
      {5'd2, 4'd0}: twiddle_sin = 7'd0;
      {5'd2, 4'd1}: twiddle_sin = 7'd0;
      {5'd3, 4'd0}: twiddle_sin = 7'd0;
      {5'd3, 4'd1}: twiddle_sin = 7'd110;
      {5'd4, 4'd0}: twiddle_sin = 7'd0;
      {5'd4, 4'd1}: twiddle_sin = 7'd127;
      {5'd4, 4'd2}: twiddle_sin = 7'd0;
      {5'd5, 4'd0}: twiddle_sin = 7'd0;
      {5'd5, 4'd1}: twiddle_sin = 7'd121;
      {5'd5, 4'd2}: twiddle_sin = 7'd75;
      {5'd6, 4'd0}: twiddle_sin = 7'd0;
      {5'd6, 4'd1}: twiddle_sin = 7'd110;
      {5'd6, 4'd2}: twiddle_sin = 7'd110;
      {5'd6, 4'd3}: twiddle_sin = 7'd0;
      {5'd7, 4'd0}: twiddle_sin = 7'd0;
      {5'd7, 4'd1}: twiddle_sin = 7'd99;
      {5'd7, 4'd2}: twiddle_sin = 7'd124;
      {5'd7, 4'd3}: twiddle_sin = 7'd55;
      {5'd8, 4'd0}: twiddle_sin = 7'd0;
      {5'd8, 4'd1}: twiddle_sin = 7'd90;
      {5'd8, 4'd2}: twiddle_sin = 7'd127;
      {5'd8, 4'd3}: twiddle_sin = 7'd90;
      {5'd8, 4'd4}: twiddle_sin = 7'd0;
      {5'd9, 4'd0}: twiddle_sin = 7'd0;
      {5'd9, 4'd1}: twiddle_sin = 7'd82;
      {5'd9, 4'd2}: twiddle_sin = 7'd125;
      {5'd9, 4'd3}: twiddle_sin = 7'd110;
      {5'd9, 4'd4}: twiddle_sin = 7'd43;
      {5'd10, 4'd0}: twiddle_sin = 7'd0;
      {5'd10, 4'd1}: twiddle_sin = 7'd75;
      {5'd10, 4'd2}: twiddle_sin = 7'd121;
      {5'd10, 4'd3}: twiddle_sin = 7'd121;
      {5'd10, 4'd4}: twiddle_sin = 7'd75;
      {5'd10, 4'd5}: twiddle_sin = 7'd0;
      {5'd11, 4'd0}: twiddle_sin = 7'd0;
      {5'd11, 4'd1}: twiddle_sin = 7'd69;
      {5'd11, 4'd2}: twiddle_sin = 7'd116;
      {5'd11, 4'd3}: twiddle_sin = 7'd126;
      {5'd11, 4'd4}: twiddle_sin = 7'd96;
      {5'd11, 4'd5}: twiddle_sin = 7'd36;
      {5'd12, 4'd0}: twiddle_sin = 7'd0;
      {5'd12, 4'd1}: twiddle_sin = 7'd64;
      {5'd12, 4'd2}: twiddle_sin = 7'd110;
      {5'd12, 4'd3}: twiddle_sin = 7'd127;
      {5'd12, 4'd4}: twiddle_sin = 7'd110;
      {5'd12, 4'd5}: twiddle_sin = 7'd64;
      {5'd12, 4'd6}: twiddle_sin = 7'd0;
      {5'd13, 4'd0}: twiddle_sin = 7'd0;
      {5'd13, 4'd1}: twiddle_sin = 7'd59;
      {5'd13, 4'd2}: twiddle_sin = 7'd105;
      {5'd13, 4'd3}: twiddle_sin = 7'd126;
      {5'd13, 4'd4}: twiddle_sin = 7'd119;
      {5'd13, 4'd5}: twiddle_sin = 7'd84;
      {5'd13, 4'd6}: twiddle_sin = 7'd30;
      {5'd14, 4'd0}: twiddle_sin = 7'd0;
      {5'd14, 4'd1}: twiddle_sin = 7'd55;
      {5'd14, 4'd2}: twiddle_sin = 7'd99;
      {5'd14, 4'd3}: twiddle_sin = 7'd124;
      {5'd14, 4'd4}: twiddle_sin = 7'd124;
      {5'd14, 4'd5}: twiddle_sin = 7'd99;
      {5'd14, 4'd6}: twiddle_sin = 7'd55;
      {5'd14, 4'd7}: twiddle_sin = 7'd0;
      {5'd15, 4'd0}: twiddle_sin = 7'd0;
      {5'd15, 4'd1}: twiddle_sin = 7'd52;
      {5'd15, 4'd2}: twiddle_sin = 7'd94;
      {5'd15, 4'd3}: twiddle_sin = 7'd121;
      {5'd15, 4'd4}: twiddle_sin = 7'd126;
      {5'd15, 4'd5}: twiddle_sin = 7'd110;
      {5'd15, 4'd6}: twiddle_sin = 7'd75;
      {5'd15, 4'd7}: twiddle_sin = 7'd26;
      {5'd16, 4'd0}: twiddle_sin = 7'd0;
      {5'd16, 4'd1}: twiddle_sin = 7'd49;
      {5'd16, 4'd2}: twiddle_sin = 7'd90;
      {5'd16, 4'd3}: twiddle_sin = 7'd117;
      {5'd16, 4'd4}: twiddle_sin = 7'd127;
      {5'd16, 4'd5}: twiddle_sin = 7'd117;
      {5'd16, 4'd6}: twiddle_sin = 7'd90;
      {5'd16, 4'd7}: twiddle_sin = 7'd49;
      {5'd16, 4'd8}: twiddle_sin = 7'd0;
      {5'd17, 4'd0}: twiddle_sin = 7'd0;
      {5'd17, 4'd1}: twiddle_sin = 7'd46;
      {5'd17, 4'd2}: twiddle_sin = 7'd86;
      {5'd17, 4'd3}: twiddle_sin = 7'd114;
      {5'd17, 4'd4}: twiddle_sin = 7'd126;
      {5'd17, 4'd5}: twiddle_sin = 7'd122;
      {5'd17, 4'd6}: twiddle_sin = 7'd101;
      {5'd17, 4'd7}: twiddle_sin = 7'd67;
      {5'd17, 4'd8}: twiddle_sin = 7'd23;
      {5'd18, 4'd0}: twiddle_sin = 7'd0;
      {5'd18, 4'd1}: twiddle_sin = 7'd43;
      {5'd18, 4'd2}: twiddle_sin = 7'd82;
      {5'd18, 4'd3}: twiddle_sin = 7'd110;
      {5'd18, 4'd4}: twiddle_sin = 7'd125;
      {5'd18, 4'd5}: twiddle_sin = 7'd125;
      {5'd18, 4'd6}: twiddle_sin = 7'd110;
      {5'd18, 4'd7}: twiddle_sin = 7'd82;
      {5'd18, 4'd8}: twiddle_sin = 7'd43;
      {5'd18, 4'd9}: twiddle_sin = 7'd0;
      {5'd19, 4'd0}: twiddle_sin = 7'd0;
      {5'd19, 4'd1}: twiddle_sin = 7'd41;
      {5'd19, 4'd2}: twiddle_sin = 7'd78;
      {5'd19, 4'd3}: twiddle_sin = 7'd106;
      {5'd19, 4'd4}: twiddle_sin = 7'd123;
      {5'd19, 4'd5}: twiddle_sin = 7'd127;
      {5'd19, 4'd6}: twiddle_sin = 7'd116;
      {5'd19, 4'd7}: twiddle_sin = 7'd93;
      {5'd19, 4'd8}: twiddle_sin = 7'd60;
      {5'd19, 4'd9}: twiddle_sin = 7'd21;
      default: twiddle_sin = 7'd0;
    endcase
  end

  typedef enum logic [2:0] {
    IDLE,
    AVERAGE,
    PROJECT_WAIT,
    PROJECT,
    TRANSFORM_WAIT,
    TRANSFORM,
    FINISH
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       wait_end;
  logic       gclk;

  // a step starts on an even cycle, so each wait ends on an odd one
  assign wait_end = (wait_count >= 5'(DRAIN_CYCLES - 1)) && half;

  // the start cycle is clocked as well, so that the datapath counters clear before the first step
  csie_clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // averages sat_10(rnd(sum RECIP(cnt), 15)) replace the sums of each word in place
  logic [7:0] average_word;
  logic [1:0] average_antenna;
  logic [2:0] average_value;
  logic       average_dummy;
  logic       average_read;
  logic       average_write;
  logic       average_end;
  logic [7:0] word_count;

  assign word_count    = {n_sb, 3'b000};
  assign average_dummy = (average_word == word_count);
  assign average_read  = (state == AVERAGE) && (average_value == 3'd0) && !average_dummy;
  assign average_write = (state == AVERAGE) && (average_value == 3'd4) && (average_word != 8'd0 || average_antenna != 2'd0);
  assign average_end   = (state == AVERAGE) && (average_value == 3'd4) && average_dummy;

  always_ff @(posedge gclk) begin
    if (state != AVERAGE) begin
      average_word    <= '0;
      average_antenna <= '0;
      average_value   <= '0;
    end else begin
      average_value <= average_value + 3'd1;
      if (average_value == 3'd7) begin
        average_antenna <= average_antenna + 2'd1;
        if (average_antenna == 2'd3) begin
          average_word <= average_word + 8'd1;
        end
      end
    end
  end

  // prbs of subband n
  logic [4:0] count_subband;
  logic [5:0] prb_count;
  logic [9:0] band_low;
  logic [9:0] band_high;
  logic [9:0] subband_first;
  logic [9:0] subband_low;
  logic [9:0] subband_high;
  logic [9:0] count_low;
  logic [9:0] count_high;
  logic [15:0] reciprocal;
  logic [1:0]  select_antenna [3];
  logic [2:0]  select_value [3];
  logic signed [15:0] average_sum;

  assign band_low     = 10'(prb_start);
  assign subband_first = ((band_low >> (3'(sb_size) + 3'd2)) + 10'(count_subband)) << (3'(sb_size) + 3'd2);
  assign count_low    = (subband_low > band_low) ? subband_low : band_low;
  assign count_high   = (subband_high < band_high) ? subband_high : band_high;

  // the count takes three stages, so the value is taken from the held read data a cycle late to match
  always_ff @(posedge gclk) begin
    count_subband     <= average_word[7:3];
    subband_low       <= subband_first;
    subband_high      <= subband_first + (10'd4 << sb_size);
    band_high         <= 10'(prb_start) + 10'(n_prb);
    prb_count         <= 6'(count_high - count_low);
    reciprocal        <= reciprocal_of(prb_count);
    select_antenna[0] <= average_antenna;
    select_antenna[1] <= select_antenna[0];
    select_antenna[2] <= select_antenna[1];
    select_value[0]   <= average_value;
    select_value[1]   <= select_value[0];
    select_value[2]   <= select_value[1];
    average_sum       <= sb_rdata[128 * select_antenna[2] + 16 * select_value[2] +: 16];
  end

  // one multiplier, for the averages first and the squares of the coefficients later
  logic signed [16:0] multiply_left;
  logic signed [16:0] multiply_right;
  logic signed [33:0] multiply_product;
  logic signed [31:0] coefficient;
  logic               square_q;
  logic               averaging;

  always_comb begin
    if (averaging) begin
      multiply_left  = 17'(average_sum);
      multiply_right = $signed({1'b0, reciprocal});
    end else begin
      multiply_left  = square_q ? 17'($signed(coefficient[31:16])) : 17'($signed(coefficient[15:0]));
      multiply_right = multiply_left;
    end
  end

  always_ff @(posedge gclk) begin
    multiply_product <= multiply_left * multiply_right;
  end

  logic signed [18:0] average_full;
  logic        [15:0] average_value16;

  assign average_full    = 19'((multiply_product + (multiply_product[33] ? 34'sd16383 : 34'sd16384)) >>> 15);
  assign average_value16 = (average_full > 19'sd511) ? 16'sd511 : (average_full < -19'sd512) ? -16'sd512 : 16'(average_full);

  // step counters of projection and transform, one step per two cycles
  logic       running;
  logic       half;
  logic       step_end;
  logic [1:0] antenna;
  logic       polarization;
  logic [1:0] beam;
  logic [4:0] subband;
  logic [3:0] port;
  logic [4:0] delay;
  logic [4:0] rotation;
  logic       transforming;
  logic       group_last;
  logic       phase_last;
  logic [4:0] sb_last;
  logic [5:0] rotation_next;
  logic       result_transform;
  logic       result_active;

  assign rotation_next = 6'(rotation) + 6'(delay);

  always_ff @(posedge gclk) begin
    sb_last <= n_sb - 5'd1;
  end

  // the pipeline drains into the wait state that follows each phase
  assign result_transform = (state == TRANSFORM) || (state == FINISH);
  assign result_active    = (state == PROJECT) || (state == TRANSFORM_WAIT) || result_transform;
  assign transforming = (state == TRANSFORM);
  assign running      = (state == PROJECT) || transforming;
  assign step_end     = running && half;
  assign group_last   = transforming ? (subband == sb_last) : (port == 4'd15);
  assign phase_last   = group_last && (beam == 2'd3) && polarization && (antenna == 2'd3)
                     && (transforming ? (delay == sb_last) : (subband == sb_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else begin
      half <= (state != IDLE) && !half;
    end
  end

  always_ff @(posedge gclk) begin
    if (!running) begin
      antenna      <= '0;
      polarization <= 1'b0;
      beam         <= '0;
      subband      <= '0;
      port         <= '0;
      delay        <= '0;
      rotation     <= '0;
    end else if (step_end) begin
      if (transforming) begin
        subband  <= group_last ? 5'd0 : subband + 5'd1;
        if (group_last) begin
          rotation <= 5'd0;
        end else if (rotation_next >= 6'(n_sb)) begin
          rotation <= 5'(rotation_next - 6'(n_sb));
        end else begin
          rotation <= 5'(rotation_next);
        end
        if (group_last) begin
          beam <= beam + 2'd1;
          if (beam == 2'd3) begin
            polarization <= !polarization;
            if (polarization) begin
              antenna <= antenna + 2'd1;
              if (antenna == 2'd3) begin
                delay <= delay + 5'd1;
              end
            end
          end
        end
      end else begin
        port <= port + 4'd1;
        if (group_last) begin
          beam <= beam + 2'd1;
          if (beam == 2'd3) begin
            subband <= (subband == sb_last) ? 5'd0 : subband + 5'd1;
            if (subband == sb_last) begin
              polarization <= !polarization;
              if (polarization) begin
                antenna <= antenna + 2'd1;
              end
            end
          end
        end
      end
    end
  end

  // beam phases of port p at (p1, p2)
  logic [7:0] beam_code;
  logic [5:0] beam_m1;
  logic [3:0] beam_m2;
  logic [3:0] port_p1;
  logic [1:0] port_p2;
  logic [5:0] phase;

  assign beam_code = beams[8 * beam +: 8];

  always_comb begin
    case (panel)
      2'd1: begin
        beam_m1 = {1'b0, beam_code[7:3]};
        beam_m2 = {1'b0, beam_code[2:0]};
        port_p1 = {1'b0, port[3:1]};
        port_p2 = {1'b0, port[0]};
        phase   = 6'(6'(beam_m1 * 6'(port_p1)) << 1) + 6'(6'(beam_m2 * 4'(port_p2)) << 3);
      end
      2'd2: begin
        beam_m1 = beam_code[5:0];
        beam_m2 = 4'd0;
        port_p1 = port;
        port_p2 = 2'd0;
        phase   = 6'(beam_m1 * 6'(port_p1));
      end
      default: begin
        beam_m1 = {2'b00, beam_code[7:4]};
        beam_m2 = beam_code[3:0];
        port_p1 = {2'b00, port[3:2]};
        port_p2 = port[1:0];
        phase   = 6'(6'(beam_m1 * 6'(port_p1)) << 2) + 6'(6'(beam_m2 * 4'(port_p2)) << 2);
      end
    endcase
  end

  // sram requests, reads on even cycles and writes on odd cycles
  logic       step_read;
  logic [7:0] read_address;
  logic       write_request;
  logic [1:0] write_antenna;
  logic [7:0] write_address;
  logic [7:0] address;
  logic [3:0] enable;
  logic       write;

  assign step_read    = running && !half;
  assign read_address = transforming ? PROJECTION_BASE + (polarization ? 8'd19 : 8'd0) + 8'(subband)
                                     : {subband, polarization, port[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write  <= 1'b0;
    end else begin
      if (average_read || step_read) begin
        enable <= 4'b0001 << (transforming || state == PROJECT ? antenna : average_antenna);
        write  <= 1'b0;
      end else if (average_write || write_request) begin
        enable <= 4'b0001 << (average_write ? average_antenna - 2'd1 : write_antenna);
        write  <= 1'b1;
      end else begin
        enable <= '0;
        write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (average_read || step_read) begin
      address <= average_read ? average_word : read_address;
    end else if (average_write) begin
      address <= (average_antenna == 2'd0) ? average_word - 8'd1 : average_word;
    end else begin
      address <= write_address;
    end
  end

  logic [127:0] word_buffer;

  assign sb_ce    = enable;
  assign sb_we    = {4{write}};
  assign sb_addr  = {4{address}};
  assign sb_wdata = {4{word_buffer}};

  // step pipeline of operands, products and sums
  logic               stage1_valid;
  logic               stage1_first;
  logic               stage1_last;
  logic [1:0]         stage1_antenna;
  logic [1:0]         stage1_slot;
  logic [5:0]         stage1_phase;
  logic [3:0]         stage1_twiddle;
  logic               stage1_negate;
  logic               stage2_valid;
  logic               stage2_first;
  logic               stage2_last;
  logic               stage2_negate;
  logic               product_negate;
  logic signed [22:0] sine_term;
  logic signed [14:0] operand_i;
  logic signed [14:0] operand_q;
  logic signed [7:0]  weight_cos;
  logic signed [7:0]  weight_sin;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_q;
  logic signed [22:0] product_cos;
  logic signed [22:0] product_sin;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic               capture;
  logic [4:0]         fold;

  assign fold          = n_sb - rotation;

  // the twiddle table gives |TS|, and the sign of the sine term is applied in the accumulator
  assign sine_term = product_negate ? -product_sin : product_sin;
  assign twiddle_index = stage1_twiddle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      product_valid <= 1'b0;
      capture       <= 1'b0;
    end else begin
      if (half) begin
        stage1_valid <= running;
      end
      if (!half) begin
        stage2_valid <= stage1_valid;
      end
      product_valid <= stage2_valid;
      capture       <= product_valid && product_q && product_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (half) begin
      stage1_first   <= transforming ? (subband == 5'd0) : (port == 4'd0);
      stage1_last    <= group_last;
      stage1_antenna <= antenna;
      stage1_slot    <= transforming ? beam : port[1:0];
      stage1_phase   <= phase;
      stage1_negate  <= ({rotation, 1'b0} > 6'(n_sb));
      stage1_twiddle <= 4'(({rotation, 1'b0} > 6'(n_sb)) ? fold : rotation);
    end

    if (!half) begin
      stage2_first  <= stage1_first;
      stage2_last   <= stage1_last;
      stage2_negate <= result_transform && stage1_negate;
      operand_i     <= sb_rdata[128 * stage1_antenna + 32 * stage1_slot +: 15];
      operand_q     <= sb_rdata[128 * stage1_antenna + 32 * stage1_slot + 16 +: 15];
      if (result_transform) begin
        weight_cos <= twiddle_cos;
        weight_sin <= $signed({1'b0, twiddle_sin});
      end else begin
        weight_cos <= cosine_of(stage1_phase);
        weight_sin <= cosine_of(stage1_phase - 6'd16);
      end
    end

    // the real part is formed in the odd cycle of a step and the imaginary part in the even one
    product_q      <= !half;
    product_first  <= stage2_first;
    product_last   <= stage2_last;
    product_negate <= stage2_negate;
    product_cos    <= 23'(weight_cos) * 23'(half ? operand_i : operand_q);
    product_sin    <= 23'(weight_sin) * 23'(half ? operand_q : operand_i);

    if (product_valid) begin
      if (product_q) begin
        sum_q <= (product_first ? 28'sd0 : sum_q) + 28'(product_cos) - 28'(sine_term);
      end else begin
        sum_i <= (product_first ? 28'sd0 : sum_i) + 28'(product_cos) + 28'(sine_term);
      end
    end
  end

  // results xT = x >> 7 and YT = sat_16(Y >> 10)
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic        [15:0] result_i;
  logic        [15:0] result_q;
  logic        [4:0]  capture_count;
  logic        [4:0]  write_subband;
  logic               write_polarization;

  assign shifted_i = 18'(sum_i >>> 10);
  assign shifted_q = 18'(sum_q >>> 10);

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(value);
    end
  endfunction

  always_comb begin
    if (result_transform) begin
      result_i = saturate16(shifted_i);
      result_q = saturate16(shifted_q);
    end else begin
      result_i = 16'(sum_i >>> 7);
      result_q = 16'(sum_q >>> 7);
    end
  end

  assign write_address = (result_transform ? TRANSFORM_BASE : PROJECTION_BASE)
                       + (write_polarization ? 8'd19 : 8'd0) + 8'(write_subband);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= result_active && capture && (capture_count[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (state == AVERAGE) begin
      word_buffer <= {average_value16, word_buffer[127:16]};
    end else if (capture) begin
      word_buffer <= {result_q, result_i, word_buffer[127:32]};
    end

    if (!result_active || (state == TRANSFORM_WAIT && wait_end)) begin
      capture_count      <= '0;
      write_antenna      <= '0;
      write_polarization <= 1'b0;
      write_subband      <= '0;
    end else begin
      if (capture) begin
        capture_count <= capture_count + 5'd1;
      end
      if (write_request) begin
        if (result_transform) begin
          write_polarization <= !write_polarization;
          if (write_polarization) begin
            write_antenna <= write_antenna + 2'd1;
            if (write_antenna == 2'd3) begin
              write_subband <= write_subband + 5'd1;
            end
          end
        end else begin
          write_subband <= (write_subband == sb_last) ? 5'd0 : write_subband + 5'd1;
          if (write_subband == sb_last) begin
            write_polarization <= !write_polarization;
            if (write_polarization) begin
              write_antenna <= write_antenna + 2'd1;
            end
          end
        end
      end
    end
  end

  // delay powers over the 32 combinations, in order of the capture count
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        power_add;
  logic        power_first;
  logic        power_last;
  logic        power_done;
  logic [36:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_q     <= 1'b0;
      power_add    <= 1'b0;
      power_last   <= 1'b0;
      power_done   <= 1'b0;
    end else begin
      square_valid <= result_transform && capture;
      square_q     <= square_valid;
      power_add    <= square_valid || square_q;
      power_last   <= square_q && square_last;
      power_done   <= power_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture) begin
      coefficient  <= {result_q, result_i};
      square_first <= (capture_count == 5'd0);
      square_last  <= (capture_count == 5'd31);
    end
    power_first <= square_valid && square_first;
    if (power_add) begin
      power <= (power_first ? 37'd0 : power) + 37'(multiply_product);
    end
  end

  // best four delays, kept in descending order by a compare-and-rotate insertion
  logic [42:0] rank [4];
  logic [42:0] candidate;
  logic [2:0]  insert_steps;
  logic [4:0]  insert_delay;
  logic        candidate_wins;
  logic        displaced;

  // once the new power has taken a place, the entries it pushed down rank ahead of every later one
  assign candidate_wins = displaced || (candidate[42] && (!rank[0][42] || candidate[41:5] > rank[0][41:5]));

  always_ff @(posedge clk) begin
    if (!rst_n || state == TRANSFORM_WAIT) begin
      insert_steps <= '0;
    end else if (power_done) begin
      insert_steps <= 3'd4;
    end else if (insert_steps != 3'd0) begin
      insert_steps <= insert_steps - 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == TRANSFORM_WAIT) begin
      insert_delay <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        rank[slot][42] <= 1'b0;
      end
    end else if (power_done) begin
      candidate    <= {1'b1, power, insert_delay};
      insert_delay <= insert_delay + 5'd1;
      displaced    <= 1'b0;
    end else if (insert_steps != 3'd0) begin
      for (int slot = 0; slot < 3; slot++) begin
        rank[slot] <= rank[slot + 1];
      end
      rank[3] <= candidate_wins ? candidate : rank[0];
      if (candidate_wins) begin
        candidate <= rank[0];
        displaced <= 1'b1;
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      averaging  <= 1'b0;
      wait_count <= '0;
      done       <= 1'b0;
    end else begin
      done       <= 1'b0;
      wait_count <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state     <= AVERAGE;
            averaging <= 1'b1;
          end
        end
        AVERAGE: begin
          if (average_end) begin
            state     <= PROJECT_WAIT;
            averaging <= 1'b0;
          end
        end
        PROJECT_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_end) begin
            state <= PROJECT;
          end
        end
        PROJECT: begin
          if (step_end && phase_last) begin
            state <= TRANSFORM_WAIT;
          end
        end
        TRANSFORM_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_end) begin
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (step_end && phase_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          wait_count <= wait_count + 5'd1;
          if (wait_end) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == FINISH && wait_end) begin
      for (int slot = 0; slot < 4; slot++) begin
        delays[5 * slot +: 5] <= (3'(slot) < num_delays) ? rank[slot][4:0] : 5'd0;
      end
    end
  end

endmodule
