module csie_sequencer #(
  parameter int LANES = 16,
  parameter bit SELECT_REGISTERS = 1'b0,
  localparam int SLOT_BITS = (LANES == 8) ? 7 : 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 first_beat,
  input  logic                 cfg_enable,
  input  logic                 armed,
  input  logic                 pilot_ready,
  input  logic [8:0]           cfg_prb_start,
  input  logic [8:0]           cfg_n_prb,
  input  logic [1:0]           cfg_sb_size,
  input  logic [1:0]           cfg_panel,
  input  logic [2:0]           cfg_num_delays,
  input  logic [4:0]           cfg_n_sb,
  output logic [2:0]           core_state,
  output logic [15:0]          core_select,
  output logic                 core_ready,
  output logic [8:0]           prb_start,
  output logic [8:0]           n_prb,
  output logic [1:0]           sb_size,
  output logic [1:0]           panel,
  output logic [2:0]           num_delays,
  output logic [4:0]           n_sb,
  input  logic                 prb_ready,
  output logic                 load,
  output logic [1:0]           antenna,
  output logic [SLOT_BITS-1:0] ctrl_slot,
  output logic                 ctrl_valid,
  output logic                 ctrl_clear,
  input  logic                 readback_idle,
  input  logic                 subband_busy,
  output logic                 beam_start,
  input  logic                 beam_done,
  output logic                 delay_start,
  input  logic                 delay_done,
  output logic                 quant_start,
  input  logic                 quant_done,
  output logic                 occ_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] BEAM = 3'd2;
  localparam logic [2:0] DELAY = 3'd3;
  localparam logic [2:0] REPORT = 3'd4;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(528 / LANES - 1);

  // cycles from the last control word to its accumulator write, and one spare
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic [2:0] state;
  logic       zero_pending;
  logic [1:0] next_antenna;
  logic [8:0] next_prb;
  logic [1:0] vector_antenna;
  logic [2:0] drain_count;

  assign core_state = state;
  assign core_ready = (state == IDLE) & cfg_enable & armed & pilot_ready;

  // configuration shadow
  always_ff @(posedge clk) begin
    if (state == IDLE && first_beat) begin
      prb_start <= cfg_prb_start;
      n_prb <= cfg_n_prb;
      sb_size <= cfg_sb_size;
      panel <= cfg_panel;
      num_delays <= cfg_num_delays;
      n_sb <= cfg_n_sb;
    end
  end

  // vector timing
  logic issue_free;
  logic vectors_left;
  logic start_zero;
  logic start_vector;

  assign issue_free = ~ctrl_valid | (ctrl_slot == LAST_SLOT);
  assign vectors_left = (next_prb != n_prb);

  // the zero pass waits for readback reads in flight, so a window read issued just
  // before the first beat still returns the old entry
  assign start_zero = (state == ACCUMULATE) & zero_pending & readback_idle & issue_free;
  assign start_vector = (state == ACCUMULATE) & ~zero_pending & vectors_left & issue_free
                        & ((next_antenna != 2'd0) | prb_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      load <= 1'b0;
    end else begin
      ctrl_valid <= start_zero | start_vector | ~issue_free;
      load <= ctrl_valid & ~ctrl_clear & (ctrl_slot == '0);
    end
    if (start_zero | start_vector) begin
      ctrl_slot <= '0;
      ctrl_clear <= start_zero;
    end else if (ctrl_valid) begin
      ctrl_slot <= ctrl_slot + 1'b1;
    end
    antenna <= vector_antenna;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_pending <= 1'b0;
      next_antenna <= '0;
      next_prb <= '0;
    end else if (state == IDLE && first_beat) begin
      zero_pending <= 1'b1;
      next_antenna <= '0;
      next_prb <= '0;
    end else begin
      if (start_zero)
        zero_pending <= 1'b0;
      if (start_vector) begin
        next_antenna <= next_antenna + 1'b1;
        if (next_antenna == 2'd3)
          next_prb <= next_prb + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (start_vector)
      vector_antenna <= next_antenna;

  // occasion state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      beam_start <= 1'b0;
      delay_start <= 1'b0;
      quant_start <= 1'b0;
      occ_done <= 1'b0;
    end else begin
      beam_start <= 1'b0;
      delay_start <= 1'b0;
      quant_start <= 1'b0;
      occ_done <= 1'b0;
      case (state)
        IDLE: begin
          drain_count <= '0;
          if (first_beat)
            state <= ACCUMULATE;
        end
        ACCUMULATE: begin
          if (zero_pending | vectors_left | ctrl_valid) begin
            drain_count <= '0;
          end else if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 1'b1;
          end else if (!subband_busy) begin
            state <= BEAM;
            beam_start <= 1'b1;
          end
        end
        BEAM: begin
          if (beam_done) begin
            state <= DELAY;
            delay_start <= 1'b1;
          end
        end
        DELAY: begin
          if (delay_done) begin
            state <= REPORT;
            quant_start <= 1'b1;
          end
        end
        REPORT: begin
          if (quant_done) begin
            state <= IDLE;
            occ_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Registered state flags for the subband memories' selects, one set for each memory, loaded from the next state
  // so that they equal the decoded state register in every cycle: {subband data, report, delay, accumulate}. Each
  // set is kept apart so that placement can put it beside its memory.
  if (SELECT_REGISTERS) begin : g_select
    logic [2:0] next_state;

    always_comb begin
      next_state = state;
      case (state)
        IDLE:
          if (first_beat)
            next_state = ACCUMULATE;
        ACCUMULATE:
          if (!(zero_pending | vectors_left | ctrl_valid) && drain_count == DRAIN_CYCLES && !subband_busy)
            next_state = BEAM;
        BEAM:
          if (beam_done)
            next_state = DELAY;
        DELAY:
          if (delay_done)
            next_state = REPORT;
        REPORT:
          if (quant_done)
            next_state = IDLE;
        default: next_state = IDLE;
      endcase
    end

    for (genvar memory = 0; memory < 4; memory++) begin : g_memory
      (* keep *) logic [3:0] flags;

      always_ff @(posedge clk)
        if (!rst_n)
          flags <= 4'b1000;
        else
          flags <= {next_state != DELAY && next_state != REPORT, next_state == REPORT, next_state == DELAY,
                    next_state == ACCUMULATE};

      assign core_select[4*memory +: 4] = flags;
    end
  end else begin : g_no_select
    assign core_select = '0;
  end

endmodule
