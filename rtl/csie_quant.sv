module csie_quant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   panel,
  input  logic [4:0]   n_sb,
  input  logic [2:0]   num_delays,
  input  logic [31:0]  beams,
  input  logic [19:0]  delays,
  output logic [3:0]   sb_ce,
  output logic [3:0]   sb_we,
  output logic [31:0]  sb_addr,
  output logic [511:0] sb_wdata,
  input  logic [511:0] sb_rdata,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  output logic         done
);

  localparam logic [7:0] TRANSFORM_BASE = 8'd152;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SEARCH,
    REFERENCES,
    PREPARE,
    QUANTIZE,
    SEND
  } state_t;

  state_t state;
  logic   gclk;

  // the start cycle is clocked as well, so that the datapath counters clear before the first step
  csie_clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // coefficient walk over k = (4 u + i) M + j, with group g = 4 u + i
  logic [1:0] antenna;
  logic [2:0] group;
  logic [1:0] delay_slot;
  logic [4:0] position;
  logic [1:0] delay_last;
  logic       walk_last;
  logic [4:0] step;
  logic       fetch;
  logic       walk_step;
  logic [2:0] reference_group [4];
  logic [1:0] reference_slot [4];
  logic       is_reference;
  logic [2:0] fetch_group;
  logic [1:0] fetch_slot;
  logic [4:0] fetch_delay;

  assign delay_last   = 2'(num_delays - 3'd1);
  assign walk_last    = (group == 3'd7) && (delay_slot == delay_last);
  assign is_reference = (group == reference_group[antenna]) && (delay_slot == reference_slot[antenna]);
  assign fetch_group  = (state == PREPARE) ? reference_group[antenna] : group;
  assign fetch_slot   = (state == PREPARE) ? reference_slot[antenna] : delay_slot;
  assign fetch_delay  = delays[5 * fetch_slot +: 5];

  // sram reads, one coefficient at a time
  logic [7:0] address;
  logic [3:0] enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else begin
      enable <= fetch ? (4'b0001 << antenna) : 4'b0000;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch) begin
      address <= TRANSFORM_BASE + (fetch_group[2] ? 8'd19 : 8'd0) + 8'(fetch_delay);
    end
  end

  assign sb_ce    = enable;
  assign sb_we    = 4'b0000;
  assign sb_addr  = {4{address}};
  assign sb_wdata = '0;

  // coefficient and reference
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;
  logic        [31:0] reference_power;
  logic        [1:0]  fetch_beam;
  logic               search_better;

  // multiplier and accumulator, one product a cycle
  logic signed [16:0] multiply_left;
  logic signed [16:0] multiply_right;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic signed [33:0] product;
  logic signed [41:0] sum;
  logic        [31:0] magnitude;
  logic        [31:0] larger;
  logic        [31:0] smaller;
  logic               steep;
  logic               real_negative;
  logic               real_zero;
  logic               imaginary_negative;
  logic               zero;
  logic               below_low;
  logic               below_high;
  logic        [38:0] power;
  logic        [2:0]  amplitude;
  logic        [2:0]  amplitude_try;
  logic               amplitude_found;
  logic        [3:0]  phase;
  logic        [2:0]  sector;

  // operand selects are decoded a step ahead, since steps 2 to 17 always advance by one
  typedef enum logic [1:0] {
    LEFT_I,
    LEFT_Q,
    LEFT_51,
    LEFT_171
  } left_t;

  typedef enum logic [2:0] {
    RIGHT_I,
    RIGHT_Q,
    RIGHT_REFERENCE_I,
    RIGHT_REFERENCE_Q,
    RIGHT_LOW,
    RIGHT_HIGH
  } right_t;

  left_t      left_select;
  right_t     right_select;
  logic [4:0] step_ahead;

  assign step_ahead = step + 5'd1;

  always_ff @(posedge gclk) begin
    case (step_ahead)
      5'd4: begin
        left_select  <= LEFT_Q;
        right_select <= RIGHT_Q;
      end
      5'd5: begin
        left_select  <= LEFT_I;
        right_select <= RIGHT_REFERENCE_I;
      end
      5'd6: begin
        left_select  <= LEFT_Q;
        right_select <= RIGHT_REFERENCE_Q;
      end
      5'd7: begin
        left_select  <= LEFT_Q;
        right_select <= RIGHT_REFERENCE_I;
      end
      5'd8: begin
        left_select  <= LEFT_I;
        right_select <= RIGHT_REFERENCE_Q;
      end
      5'd11: begin
        left_select  <= LEFT_51;
        right_select <= RIGHT_LOW;
      end
      5'd12: begin
        left_select  <= LEFT_51;
        right_select <= RIGHT_HIGH;
      end
      5'd14: begin
        left_select  <= LEFT_171;
        right_select <= RIGHT_LOW;
      end
      5'd15: begin
        left_select  <= LEFT_171;
        right_select <= RIGHT_HIGH;
      end
      default: begin
        left_select  <= LEFT_I;
        right_select <= RIGHT_I;
      end
    endcase
  end

  always_comb begin
    case (left_select)
      LEFT_Q:   multiply_left = 17'(coefficient_q);
      LEFT_51:  multiply_left = 17'sd51;
      LEFT_171: multiply_left = 17'sd171;
      default:  multiply_left = 17'(coefficient_i);
    endcase
    case (right_select)
      RIGHT_Q:           multiply_right = 17'(coefficient_q);
      RIGHT_REFERENCE_I: multiply_right = 17'(reference_i);
      RIGHT_REFERENCE_Q: multiply_right = 17'(reference_q);
      RIGHT_LOW:         multiply_right = $signed({1'b0, larger[15:0]});
      RIGHT_HIGH:        multiply_right = $signed({1'b0, larger[31:16]});
      default:           multiply_right = 17'(coefficient_i);
    endcase
  end

  // the product is kept as two partial products and summed on its way into the accumulator
  assign product   = (34'(product_high) <<< 8) + 34'(product_low);
  assign magnitude = 32'(sum[32] ? -sum[32:0] : sum[32:0]);

  // steps 0 read, 2 capture, 3..5 power, 6..9 rotation by the reference,
  // 11..16 sector bounds 256 small < 51 large and 256 small < 171 large, 18 result
  always_ff @(posedge gclk) begin
    product_low  <= multiply_left * $signed({1'b0, multiply_right[7:0]});
    product_high <= multiply_left * $signed(multiply_right[16:8]);

    if (step == 5'd2) begin
      coefficient_i <= $signed(sb_rdata[128 * antenna + 32 * fetch_beam +: 16]);
      coefficient_q <= $signed(sb_rdata[128 * antenna + 32 * fetch_beam + 16 +: 16]);
    end

    case (step)
      5'd4, 5'd6, 5'd8: begin
        sum <= 42'(product);
      end
      5'd5, 5'd7: begin
        sum <= sum + 42'(product);
      end
      5'd9, 5'd12, 5'd15: begin
        sum <= sum - 42'(product);
      end
      5'd13, 5'd16: begin
        sum <= sum - (42'(product) <<< 16);
      end
      5'd11, 5'd14: begin
        sum <= $signed({2'b00, smaller, 8'd0});
      end
      default: begin
      end
    endcase

    if (step == 5'd8) begin
      larger        <= magnitude;
      real_negative <= sum[32];
      real_zero     <= (sum[32:0] == 33'd0);
    end
    if (step == 5'd10) begin
      steep              <= magnitude > larger;
      larger             <= (magnitude > larger) ? magnitude : larger;
      smaller            <= (magnitude > larger) ? larger : magnitude;
      imaginary_negative <= sum[32];
      zero               <= real_zero && (sum[32:0] == 33'd0);
    end
    if (step == 5'd14) begin
      below_low <= sum[41];
    end
    if (step == 5'd17) begin
      below_high <= sum[41];
    end

    // amplitude is the smallest t with pk 2^(t+1) > p_ref, one t a cycle
    if (step == 5'd6) begin
      power <= 39'(sum);
    end else if (step == 5'd7) begin
      power           <= power << 1;
      amplitude       <= 3'd7;
      amplitude_try   <= 3'd0;
      amplitude_found <= 1'b0;
    end else if (step > 5'd7 && step < 5'd15) begin
      power         <= power << 1;
      amplitude_try <= amplitude_try + 3'd1;
      if (!amplitude_found && power > 39'(reference_power)) begin
        amplitude       <= amplitude_try;
        amplitude_found <= 1'b1;
      end
    end

    // the search keeps its best power where the quantizer later keeps p_ref
    if (step == 5'd7 && (state == PREPARE || (state == SEARCH && search_better))) begin
      reference_power <= 32'(power);
    end
    if (state == PREPARE && step == 5'd7) begin
      reference_i <= coefficient_i;
      reference_q <= coefficient_q;
    end
  end

  assign sector = below_low ? 3'd0 : below_high ? 3'd1 : 3'd2;

  always_comb begin
    logic [2:0] octant;
    octant = steep ? 3'd4 - sector : sector;
    if (zero) begin
      phase = 4'd0;
    end else if (!real_negative && !imaginary_negative) begin
      phase = {1'b0, octant};
    end else if (real_negative && !imaginary_negative) begin
      phase = 4'd8 - {1'b0, octant};
    end else if (real_negative) begin
      phase = 4'd8 + {1'b0, octant};
    end else begin
      phase = 4'd0 - {1'b0, octant};
    end
  end

  // reference search, strictly greater keeps the lower k

  assign search_better = (group == 3'd0 && delay_slot == 2'd0) || (32'(power) > reference_power);

  always_ff @(posedge gclk) begin
    if (state == SEARCH && step == 5'd7 && search_better) begin
      reference_group[antenna]  <= group;
      reference_slot[antenna]   <= delay_slot;
    end
  end

  // report words
  logic [4:0]  reference_index [4];
  logic [63:0] header;
  logic        load;
  logic        byte_ready;
  logic        byte_done;
  logic        word_done;
  logic [7:0]  code;

  for (genvar slot = 0; slot < 4; slot++) begin : g_index
    assign reference_index[slot] = 5'(reference_group[slot] * num_delays);
  end

  assign header = {2'b00, panel, n_sb, num_delays, delays, beams};
  assign load   = !rpt_valid || rpt_ready;
  assign code   = is_reference ? 8'd0 : {1'b0, phase, amplitude};

  always_ff @(posedge gclk) begin
    if (load) begin
      if (state == HEADER) begin
        rpt_data <= header;
      end else if (state == REFERENCES) begin
        rpt_data <= {44'd0,
                     reference_index[3] + 5'(reference_slot[3]),
                     reference_index[2] + 5'(reference_slot[2]),
                     reference_index[1] + 5'(reference_slot[1]),
                     reference_index[0] + 5'(reference_slot[0])};
      end else if (byte_done) begin
        for (int b = 0; b < 8; b++) begin
          if (position[2:0] == 3'(b)) begin
            rpt_data[8 * b +: 8] <= code;
          end
        end
      end
    end
  end

  // control
  assign fetch_beam = fetch_group[1:0];
  assign fetch      = (step == 5'd0) && ((state == SEARCH) || (state == PREPARE) || (state == QUANTIZE && !is_reference));
  // bytes are built in place in the output register, so a coefficient waits while word 1 is still offered
  assign byte_ready = (state == QUANTIZE) && (is_reference || step == 5'd18);
  assign byte_done  = byte_ready && !rpt_valid;
  assign word_done  = byte_done && (position[2:0] == 3'd7);
  assign walk_step  = ((state == SEARCH) && (step == 5'd7)) || byte_done;

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE || state == REFERENCES || state == SEND) begin
      step <= '0;
    end else if (state == PREPARE && step == 5'd7) begin
      step <= '0;
    end else if (walk_step) begin
      step <= '0;
    end else if (state != HEADER && !byte_ready) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      antenna    <= '0;
      group      <= '0;
      delay_slot <= '0;
      position   <= '0;
    end else if (walk_step) begin
      position <= position + 5'd1;
      if (delay_slot == delay_last) begin
        delay_slot <= '0;
        group      <= group + 3'd1;
      end else begin
        delay_slot <= delay_slot + 2'd1;
      end
      if (walk_last) begin
        position <= '0;
        if (state == SEARCH) begin
          antenna <= antenna + 2'd1;
        end
      end
    end else if (state == SEND && rpt_ready && position == 5'd0) begin
      antenna <= antenna + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= rpt_valid && rpt_ready && rpt_last;
      if (load) begin
        rpt_valid <= (state == HEADER) || (state == REFERENCES) || word_done;
        rpt_last  <= word_done && walk_last && (antenna == 2'd3);
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (load) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (walk_step && walk_last && antenna == 2'd3) begin
            state <= REFERENCES;
          end
        end
        REFERENCES: begin
          if (load) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (step == 5'd7) begin
            state <= QUANTIZE;
          end
        end
        QUANTIZE: begin
          if (word_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (rpt_ready) begin
            if (position != 5'd0) begin
              state <= QUANTIZE;
            end else if (antenna == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= PREPARE;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
