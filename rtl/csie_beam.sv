module csie_beam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  panel,
  output logic        rb_req,
  output logic [9:0]  rb_entry,
  input  logic        rb_valid,
  input  logic [63:0] rb_data,
  output logic        done,
  output logic [31:0] beams
);

  localparam int LAGS = 25;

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

  // first entry of row i, i (63 - i) / 2
  function automatic logic [8:0] row_base(input logic [4:0] row);
    logic [9:0] product;
    product = 10'(row) * (10'd63 - 10'(row));
    return 9'(product >> 1);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LAG_INIT,
    LAG_REQUEST,
    LAG_WAIT,
    PASS_INIT,
    SCORE,
    DRAIN
  } state_t;

  state_t state;
  logic   busy;
  logic   gclk;
  logic   ring_clk;
  logic   ring_shift;

  // the start cycle is clocked as well, so that the datapath counters clear before the first step
  assign busy = (state != IDLE) || start;

  csie_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  csie_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_shift),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  // panel shape
  logic [1:0] panel_r;
  logic [3:0] n1_last;
  logic [1:0] n2_last;
  logic [1:0] n2_shift;
  logic [5:0] m1_last;
  logic [3:0] m2_last;
  logic [1:0] phase_shift1;
  logic [1:0] phase_shift2;

  always_comb begin
    case (panel_r)
      2'd1: begin
        n1_last      = 4'd7;
        n2_last      = 2'd1;
        n2_shift     = 2'd1;
        m1_last      = 6'd31;
        m2_last      = 4'd7;
        phase_shift1 = 2'd1;
        phase_shift2 = 2'd3;
      end
      2'd2: begin
        n1_last      = 4'd15;
        n2_last      = 2'd0;
        n2_shift     = 2'd0;
        m1_last      = 6'd63;
        m2_last      = 4'd0;
        phase_shift1 = 2'd0;
        phase_shift2 = 2'd0;
      end
      default: begin
        n1_last      = 4'd3;
        n2_last      = 2'd3;
        n2_shift     = 2'd2;
        m1_last      = 6'd15;
        m2_last      = 4'd15;
        phase_shift1 = 2'd2;
        phase_shift2 = 2'd2;
      end
    endcase
  end

  // lags in order d1 = 0 with d2 >= 0, then d1 > 0 with every d2, and zero slots after the last lag
  logic [4:0]        lag;
  logic [3:0]        d1;
  logic signed [3:0] d2;
  logic              lag_pad;
  logic              lag_step;
  logic              lag_restart;
  logic              lag_end;

  assign lag_end = (lag == 5'(LAGS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || lag_restart) begin
      lag     <= '0;
      d1      <= '0;
      d2      <= '0;
      lag_pad <= 1'b0;
    end else if (lag_step) begin
      lag <= lag_end ? 5'd0 : lag + 5'd1;
      if (lag_end) begin
        d1      <= '0;
        d2      <= '0;
        lag_pad <= 1'b0;
      end else if (!lag_pad) begin
        if (d2 != $signed({2'b00, n2_last})) begin
          d2 <= d2 + 4'sd1;
        end else if (d1 != n1_last) begin
          d1 <= d1 + 4'd1;
          d2 <= -$signed({2'b00, n2_last});
        end else begin
          lag_pad <= 1'b1;
        end
      end
    end
  end

  // request walk over the pairs of one lag
  logic [3:0] p1;
  logic [1:0] p2;
  logic       polarization;
  logic [1:0] p2_first;
  logic [1:0] p2_last;
  logic [3:0] p1_last;
  logic       request;
  logic       request_last;
  logic [5:0] request_count;
  logic [5:0] response_count;

  assign p2_first     = d2[3] ? 2'(-d2) : 2'd0;
  assign p2_last      = d2[3] ? n2_last : n2_last - 2'(d2);
  assign p1_last      = n1_last - d1;
  assign request      = (state == LAG_REQUEST);
  assign request_last = polarization && (p2 == p2_last) && (p1 == p1_last);

  always_ff @(posedge clk) begin
    if (state == LAG_INIT) begin
      p1           <= '0;
      p2           <= p2_first;
      polarization <= 1'b0;
    end else if (request) begin
      polarization <= !polarization;
      if (polarization) begin
        if (p2 == p2_last) begin
          p2 <= p2_first;
          p1 <= p1 + 4'd1;
        end else begin
          p2 <= p2 + 2'd1;
        end
      end
    end
  end

  // entry k(i, j) = i (63 - i) / 2 + j, two stages
  logic       entry_valid;
  logic [4:0] entry_row;
  logic [4:0] entry_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      rb_req      <= 1'b0;
    end else begin
      entry_valid <= request;
      rb_req      <= entry_valid;
    end
  end

  always_ff @(posedge gclk) begin
    entry_row    <= {polarization, (p1 << n2_shift) | {2'b00, p2}};
    entry_column <= {polarization, 4'((p1 + d1) << n2_shift) + 4'(d2) + 4'(p2)};
    rb_entry     <= 10'(row_base(entry_row)) + 10'(entry_column);
  end

  // lag sums
  logic               response_valid;
  logic        [63:0] response_data;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic               commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rb_valid;
    end
  end

  always_ff @(posedge gclk) begin
    response_data <= rb_data;
    if (commit || state == IDLE) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (response_valid) begin
      sum_i <= sum_i + 37'($signed(response_data[31:0]));
      sum_q <= sum_q + 37'($signed(response_data[63:32]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == LAG_INIT) begin
      request_count  <= '0;
      response_count <= '0;
    end else begin
      if (request) begin
        request_count <= request_count + 6'd1;
      end
      if (response_valid) begin
        response_count <= response_count + 6'd1;
      end
    end
  end

  assign commit = (state == LAG_WAIT) && !entry_valid && !rb_req && (response_count == request_count);

  // shifted lag sums, one slot per lag, rotated once per lag while scoring
  // each slot holds the complement of the slot behind it, so every stage takes the inverted flop
  // output without an inverter. the 24 inversions from tail to head cancel, so slot 0 is true
  logic [57:0] ring [LAGS];
  logic        half;
  logic        scoring;

  assign scoring    = (state == SCORE);
  assign ring_shift = commit || (scoring && half);

  always_ff @(posedge ring_clk) begin
    for (int slot = 0; slot < LAGS - 1; slot++) begin
      ring[slot] <= ~ring[slot + 1];
    end
    ring[LAGS - 1] <= scoring ? ring[0] : {sum_q[36:8], sum_i[36:8]};
  end

  // beam walk
  logic [1:0] pass;
  logic [5:0] m1;
  logic [3:0] m2;
  logic [1:0] group1;
  logic [1:0] group2;
  logic       group_pass;
  logic [1:0] m2_mask;
  logic       m1_end;
  logic       m2_end;
  logic       beam_end;
  logic [7:0] beam_index;
  logic       eligible;

  assign group_pass = (pass != 2'd0);
  assign m2_mask    = (group_pass && panel_r != 2'd2) ? 2'd3 : 2'd0;
  assign m1_end     = ((m1 | {4'd0, group_pass, group_pass}) == m1_last);
  assign m2_end     = ((m2 | {2'd0, m2_mask}) == m2_last);
  assign beam_end   = scoring && half && lag_end;

  function automatic logic [7:0] index_of(input logic [1:0] shape, input logic [5:0] row, input logic [3:0] column);
    case (shape)
      2'd1:    return {row[4:0], column[2:0]};
      2'd2:    return {2'b00, row};
      default: return {row[3:0], column};
    endcase
  endfunction

  assign beam_index = index_of(panel_r, m1, m2);
  assign eligible   = !((pass > 2'd0) && (beam_index == beams[7:0]))
                   && !((pass > 2'd1) && (beam_index == beams[15:8]))
                   && !((pass > 2'd2) && (beam_index == beams[23:16]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else begin
      half <= scoring && !half;
    end
  end

  always_ff @(posedge gclk) begin
    if (state != SCORE) begin
      m1 <= group_pass ? {4'd0, group1} : 6'd0;
      m2 <= group_pass ? {2'd0, group2} : 4'd0;
    end else if (beam_end) begin
      if (m2_end) begin
        m2 <= group_pass ? {2'd0, group2} : 4'd0;
        m1 <= m1 + (group_pass ? 6'd4 : 6'd1);
      end else begin
        m2 <= m2 + ((group_pass && panel_r != 2'd2) ? 4'd4 : 4'd1);
      end
    end
  end

  // score pipeline: phase and operand, product, accumulate
  logic        [5:0]  phase;
  logic        [5:0]  phase_row;
  logic        [5:0]  phase_column;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_double;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_double;
  logic               score_valid;
  logic signed [7:0]  term_cosine;
  logic signed [28:0] term_operand;
  logic        [10:0] term_tag;
  logic        [10:0] product_tag;
  logic        [10:0] score_tag;
  logic signed [36:0] product;
  logic signed [42:0] score;
  logic signed [42:0] best_score;
  logic        [9:0]  best_tag;
  logic               best_valid;
  logic               best_update;

  assign phase_row    = 6'(m1 * {2'b00, d1});
  assign phase_column = 6'({2'b00, m2} * {{2{d2[3]}}, d2});
  assign phase        = 6'(phase_row << phase_shift1) + 6'(phase_column << phase_shift2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      product_valid <= 1'b0;
      score_valid   <= 1'b0;
    end else begin
      term_valid    <= scoring;
      product_valid <= term_valid;
      score_valid   <= product_valid && product_last;
    end
  end

  always_ff @(posedge gclk) begin
    term_cosine    <= cosine_of(phase + {1'b0, half, 4'd0});
    term_operand   <= half ? ring[0][57:29] : ring[0][28:0];
    term_first     <= (lag == 5'd0) && !half;
    term_last      <= lag_end && half;
    term_double    <= (d1 != 4'd0) || (d2 != 4'sd0);
    term_tag       <= {eligible, beam_index, m1[1:0]};

    product        <= term_operand * term_cosine;
    product_first  <= term_first;
    product_last   <= term_last;
    product_double <= term_double;
    product_tag    <= term_tag;

    if (product_valid) begin
      score <= (product_first ? 43'sd0 : score) + (product_double ? 43'(product) <<< 1 : 43'(product));
      if (product_first) begin
        score_tag <= product_tag;
      end
    end

    if (state == PASS_INIT) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
    if (best_update) begin
      best_score <= score;
      best_tag   <= score_tag[9:0];
    end
  end

  assign best_update = score_valid && score_tag[10] && (!best_valid || score > best_score);

  // control
  logic pass_end;
  logic drained;

  assign pass_end = beam_end && m1_end && m2_end;
  assign drained  = !term_valid && !product_valid && !score_valid;

  assign lag_step    = commit || (scoring && half);
  assign lag_restart = (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LAG_INIT;
            pass  <= '0;
          end
        end
        LAG_INIT: begin
          state <= lag_pad ? LAG_WAIT : LAG_REQUEST;
        end
        LAG_REQUEST: begin
          if (request_last) begin
            state <= LAG_WAIT;
          end
        end
        LAG_WAIT: begin
          if (commit) begin
            state <= lag_end ? PASS_INIT : LAG_INIT;
          end
        end
        PASS_INIT: begin
          state <= SCORE;
        end
        SCORE: begin
          if (pass_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            pass <= pass + 2'd1;
            if (pass == 2'd3) begin
              state <= IDLE;
              done  <= 1'b1;
            end else begin
              state <= PASS_INIT;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // chosen beams and the orthogonal group
  always_ff @(posedge gclk) begin
    if (state == DRAIN && drained) begin
      for (int i = 0; i < 4; i++) begin
        if (pass == 2'(i)) begin
          beams[8 * i +: 8] <= best_tag[9:2];
        end
      end
      if (pass == 2'd0) begin
        group1 <= best_tag[1:0];
        group2 <= (panel_r == 2'd2) ? 2'd0 : best_tag[3:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      panel_r <= panel;
    end
  end

endmodule
