package quant_miter_pkg;

  localparam int LANES = 16;
  localparam int SLOT_BITS = (LANES == 8) ? 7 : 6;

  // every signal that leaves the cone for the rest of csie or its ports, but the subband memory pins
  typedef struct packed {
    logic                 rpt_valid;
    logic [63:0]          rpt_data;
    logic                 rpt_last;
    logic                 subband_ready;
    logic                 subband_busy;
    logic [2:0]           core_state;
    logic                 core_ready;
    logic [8:0]           prb_start;
    logic [8:0]           n_prb;
    logic [1:0]           sb_size;
    logic [1:0]           panel;
    logic [2:0]           num_delays;
    logic [4:0]           n_sb;
    logic                 load;
    logic [1:0]           antenna;
    logic [SLOT_BITS-1:0] ctrl_slot;
    logic                 ctrl_valid;
    logic                 ctrl_clear;
    logic                 beam_start;
    logic                 delay_start;
    logic                 quant_start;
    logic                 occ_done;
  } cone_out_t;

  // the subband memory pins after the selection by occasion state
  typedef struct packed {
    logic [3:0]   ce;
    logic [3:0]   we;
    logic [31:0]  addr;
    logic [511:0] wdata;
  } memory_pins_t;

endpackage

// the kit's clock gate, turned into a clock enable by cone_model.py
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// the engines that share the subband memories, with the sequencer that selects them, wired as in csie
module quant_cone
  import quant_miter_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         first_beat,
  input  logic         cfg_enable,
  input  logic         armed,
  input  logic         pilot_ready,
  input  logic [8:0]   cfg_prb_start,
  input  logic [8:0]   cfg_n_prb,
  input  logic [1:0]   cfg_sb_size,
  input  logic [1:0]   cfg_panel,
  input  logic [2:0]   cfg_num_delays,
  input  logic [4:0]   cfg_n_sb,
  input  logic         prb_ready,
  input  logic         readback_idle,
  input  logic         beam_done,
  input  logic [31:0]  beams,
  input  logic         grp_fire,
  input  logic [1:0]   grp_index,
  input  logic [639:0] grp_data,
  input  logic [4:0]   grp_sb,
  input  logic         grp_sb_first,
  input  logic         rpt_ready,
  input  logic [511:0] sb_rdata,
  output cone_out_t    out,
  output memory_pins_t pins
);

  // scan_en is 0 in func mode
  logic scan_en;

  assign scan_en = 1'b0;

  // subband sums
  logic [3:0]   subband_ce;
  logic [3:0]   subband_we;
  logic [31:0]  subband_addr;
  logic [511:0] subband_wdata;

  csie_subband u_subband (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .grp_fire     (grp_fire),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_sb       (grp_sb),
    .grp_sb_first (grp_sb_first),
    .ready        (out.subband_ready),
    .sb_ce        (subband_ce),
    .sb_we        (subband_we),
    .sb_addr      (subband_addr),
    .sb_wdata     (subband_wdata),
    .sb_rdata     (sb_rdata),
    .busy         (out.subband_busy)
  );

  // occasion sequence, with csie16's registered memory selects
  logic        delay_done;
  logic        quant_done;
  logic [15:0] core_select;

  csie_sequencer #(
    .LANES            (LANES),
    .SELECT_REGISTERS (1'b1)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .first_beat     (first_beat),
    .cfg_enable     (cfg_enable),
    .armed          (armed),
    .pilot_ready    (pilot_ready),
    .cfg_prb_start  (cfg_prb_start),
    .cfg_n_prb      (cfg_n_prb),
    .cfg_sb_size    (cfg_sb_size),
    .cfg_panel      (cfg_panel),
    .cfg_num_delays (cfg_num_delays),
    .cfg_n_sb       (cfg_n_sb),
    .core_state     (out.core_state),
    .core_select    (core_select),
    .core_ready     (out.core_ready),
    .prb_start      (out.prb_start),
    .n_prb          (out.n_prb),
    .sb_size        (out.sb_size),
    .panel          (out.panel),
    .num_delays     (out.num_delays),
    .n_sb           (out.n_sb),
    .prb_ready      (prb_ready),
    .load           (out.load),
    .antenna        (out.antenna),
    .ctrl_slot      (out.ctrl_slot),
    .ctrl_valid     (out.ctrl_valid),
    .ctrl_clear     (out.ctrl_clear),
    .readback_idle  (readback_idle),
    .subband_busy   (out.subband_busy),
    .beam_start     (out.beam_start),
    .beam_done      (beam_done),
    .delay_start    (out.delay_start),
    .delay_done     (delay_done),
    .quant_start    (out.quant_start),
    .quant_done     (quant_done),
    .occ_done       (out.occ_done)
  );

  // report engines
  logic [19:0]  delays;
  logic [3:0]   delay_ce;
  logic [3:0]   delay_we;
  logic [31:0]  delay_addr;
  logic [511:0] delay_wdata;
  logic [3:0]   quant_ce;
  logic [3:0]   quant_we;
  logic [31:0]  quant_addr;
  logic [511:0] quant_wdata;

  csie_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (out.delay_start),
    .panel      (out.panel),
    .n_sb       (out.n_sb),
    .num_delays (out.num_delays),
    .prb_start  (out.prb_start),
    .n_prb      (out.n_prb),
    .sb_size    (out.sb_size),
    .beams      (beams),
    .sb_ce      (delay_ce),
    .sb_we      (delay_we),
    .sb_addr    (delay_addr),
    .sb_wdata   (delay_wdata),
    .sb_rdata   (sb_rdata),
    .done       (delay_done),
    .delays     (delays)
  );

  if (MUTANT) begin : g_quant
    csie_quant_mutant u_quant (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .start      (out.quant_start),
      .panel      (out.panel),
      .n_sb       (out.n_sb),
      .num_delays (out.num_delays),
      .beams      (beams),
      .delays     (delays),
      .sb_ce      (quant_ce),
      .sb_we      (quant_we),
      .sb_addr    (quant_addr),
      .sb_wdata   (quant_wdata),
      .sb_rdata   (sb_rdata),
      .rpt_valid  (out.rpt_valid),
      .rpt_ready  (rpt_ready),
      .rpt_data   (out.rpt_data),
      .rpt_last   (out.rpt_last),
      .done       (quant_done)
    );
  end else begin : g_quant
    csie_quant u_quant (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .start      (out.quant_start),
      .panel      (out.panel),
      .n_sb       (out.n_sb),
      .num_delays (out.num_delays),
      .beams      (beams),
      .delays     (delays),
      .sb_ce      (quant_ce),
      .sb_we      (quant_we),
      .sb_addr    (quant_addr),
      .sb_wdata   (quant_wdata),
      .sb_rdata   (sb_rdata),
      .rpt_valid  (out.rpt_valid),
      .rpt_ready  (rpt_ready),
      .rpt_data   (out.rpt_data),
      .rpt_last   (out.rpt_last),
      .done       (quant_done)
    );
  end

  // memory selection as csie makes it with SB_SELECT_REGISTERED, from each memory's flags
  // {subband data, report, delay, accumulate}
  always_comb
    for (int a = 0; a < 4; a++) begin
      pins.ce[a] = core_select[4 * a] & subband_ce[a] | core_select[4 * a + 1] & delay_ce[a]
                 | core_select[4 * a + 2] & quant_ce[a];
      pins.we[a] = core_select[4 * a] & subband_we[a] | core_select[4 * a + 1] & delay_we[a]
                 | core_select[4 * a + 2] & quant_we[a];
      pins.addr[8 * a +: 8] = {8{core_select[4 * a + 3]}} & subband_addr[8 * a +: 8]
                            | {8{core_select[4 * a + 1]}} & delay_addr[8 * a +: 8]
                            | {8{core_select[4 * a + 2]}} & quant_addr[8 * a +: 8];
      pins.wdata[128 * a +: 128] = {128{core_select[4 * a + 3]}} & subband_wdata[128 * a +: 128]
                                 | {128{core_select[4 * a + 1]}} & delay_wdata[128 * a +: 128]
                                 | {128{core_select[4 * a + 2]}} & quant_wdata[128 * a +: 128];
    end

endmodule

module quant_miter
  import quant_miter_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         first_beat,
  input  logic         cfg_enable,
  input  logic         armed,
  input  logic         pilot_ready,
  input  logic [8:0]   cfg_prb_start,
  input  logic [8:0]   cfg_n_prb,
  input  logic [1:0]   cfg_sb_size,
  input  logic [1:0]   cfg_panel,
  input  logic [2:0]   cfg_num_delays,
  input  logic [4:0]   cfg_n_sb,
  input  logic         prb_ready,
  input  logic         readback_idle,
  input  logic         beam_done,
  input  logic [31:0]  beams,
  input  logic         grp_fire,
  input  logic [1:0]   grp_index,
  input  logic [639:0] grp_data,
  input  logic [4:0]   grp_sb,
  input  logic         grp_sb_first,
  input  logic         rpt_ready,
  input  logic [511:0] read_original,
  input  logic [511:0] read_mutant
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] DELAY = 3'd3;
  localparam logic [2:0] REPORT = 3'd4;

  cone_out_t    original;
  cone_out_t    mutant;
  memory_pins_t original_pins;
  memory_pins_t mutant_pins;
  logic [511:0] original_rdata;
  logic [511:0] mutant_rdata;

  quant_cone #(
    .MUTANT (1'b0)
  ) u_orig (
    .*,
    .sb_rdata (original_rdata),
    .out      (original),
    .pins     (original_pins)
  );

  quant_cone #(
    .MUTANT (1'b1)
  ) u_mut (
    .*,
    .sb_rdata (mutant_rdata),
    .out      (mutant),
    .pins     (mutant_pins)
  );

  // subband memories
  // Each memory's read register takes free data at every read. Reads of one address in the same cycle by both
  // copies return the same data. The contents are left out, which lets a read return any value, so the claim
  // holds for whatever the memories hold, as long as both copies write them alike.
  logic [3:0] read_both;

  always_ff @(posedge clk)
    for (int a = 0; a < 4; a++) begin
      if (original_pins.ce[a] && !original_pins.we[a])
        original_rdata[128 * a +: 128] <= read_original[128 * a +: 128];
      if (mutant_pins.ce[a] && !mutant_pins.we[a])
        mutant_rdata[128 * a +: 128] <= read_mutant[128 * a +: 128];
    end

  always_comb
    for (int a = 0; a < 4; a++)
      read_both[a] = original_pins.ce[a] && !original_pins.we[a] && mutant_pins.ce[a] && !mutant_pins.we[a]
                  && original_pins.addr[8 * a +: 8] == mutant_pins.addr[8 * a +: 8];

  always_comb
    for (int a = 0; a < 4; a++)
      if (read_both[a])
        assume (read_original[128 * a +: 128] == read_mutant[128 * a +: 128]);

  // reset on the first clk edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_sync_n);

  // Groups come from the despreader to a ready subband stage, in accumulate only and before the sequencer has
  // started the vectors of the occasion's last PRB. The despreader proofs prove this on the original RTL.
  always_comb
    if (grp_fire)
      assume (original.core_state == ACCUMULATE && original.subband_ready
              && u_orig.u_sequencer.next_prb != u_orig.u_sequencer.n_prb);

  // the sequencer takes an armed configuration, which passed the range check of csie_regs (proved by regs_range)
  logic [9:0] band_end;
  logic [2:0] subband_shift;
  logic [7:0] subband_count;

  assign band_end = {1'b0, cfg_prb_start} + {1'b0, cfg_n_prb} - 10'd1;
  assign subband_shift = {1'b0, cfg_sb_size} + 3'd2;
  assign subband_count = 8'(band_end >> subband_shift) - 8'({1'b0, cfg_prb_start} >> subband_shift) + 8'd1;

  always_comb
    if (u_orig.u_sequencer.state == IDLE && first_beat) begin
      assume (cfg_n_prb >= 9'd1 && cfg_n_prb <= 9'd273 && {1'b0, cfg_prb_start} + {1'b0, cfg_n_prb} <= 10'd275);
      assume (cfg_panel <= 2'd2 && cfg_num_delays >= 3'd1 && cfg_num_delays <= 3'd4);
      assume (subband_count <= 8'd19 && {5'd0, cfg_num_delays} <= subband_count && cfg_n_sb == subband_count[4:0]);
    end

  // the claim: equal outputs, and equal memory pins but for reads of the mutated quantizer in report
  always_comb
    if (started) begin
      assert (original == mutant);
      assert (original_pins.we == mutant_pins.we);
      assert ((original_pins.ce & original_pins.we) == (mutant_pins.ce & mutant_pins.we));
      assert (original_pins.addr == mutant_pins.addr);
      assert (original.core_state == REPORT || original_pins.ce == mutant_pins.ce);
      for (int a = 0; a < 4; a++)
        if (original_pins.ce[a] && original_pins.we[a])
          assert (mutant_pins.ce[a] && original_pins.wdata[128 * a +: 128] == mutant_pins.wdata[128 * a +: 128]);
    end


  // the rest proves the claim inductive, and every line is itself proved
  localparam logic [2:0] AVERAGE = 3'd1;

  logic [2:0]  core;
  logic [2:0]  delay_state;
  logic [12:0] average_cycle;
  logic        delay_busy;

  assign core = original.core_state;
  assign delay_state = u_orig.u_delay.state;
  assign average_cycle = {u_orig.u_delay.average_word, u_orig.u_delay.average_antenna, u_orig.u_delay.average_value};
  assign delay_busy = delay_state != IDLE && delay_state != AVERAGE;

  // each engine runs in its own occasion state only, and is idle when it reports done
  localparam logic [2:0] SEND = 3'd6;

  logic [2:0] quant_state;

  assign quant_state = u_orig.g_quant.u_quant.state;

  always_comb
    if (started) begin
      assert (core <= REPORT && delay_state <= 3'd6 && quant_state <= SEND);
      if (core != IDLE)
        assert (original.n_sb >= 5'd1 && original.n_sb <= 5'd19 && original.num_delays >= 3'd1
                && original.num_delays <= 3'd4 && original.panel <= 2'd2);
      for (int a = 0; a < 4; a++)
        assert (u_orig.core_select[4 * a +: 4]
                == {core != DELAY && core != REPORT, core == REPORT, core == DELAY, core == ACCUMULATE});
      assert (!u_orig.u_subband.active || core == ACCUMULATE);
      assert (!original.delay_start || core == DELAY);
      assert (delay_state == IDLE || core == DELAY);
      assert (!u_orig.u_delay.done || delay_state == IDLE);
      assert (!original.quant_start || core == REPORT);
      assert (quant_state == IDLE || core == REPORT);
      assert (!u_orig.g_quant.u_quant.done || quant_state == IDLE);
      if (quant_state == IDLE || quant_state == 3'd1 || quant_state == 3'd3 || quant_state == SEND)
        assert (u_orig.g_quant.u_quant.step == 5'd0);
      assert (!(original.rpt_valid && original.rpt_last)
              || (quant_state == SEND && u_orig.g_quant.u_quant.position == 5'd0
                  && u_orig.g_quant.u_quant.antenna == 2'd3));
    end

  // The mutated quantizer reads the memory of its antenna in every cycle, the original one only after a fetch.
  // Both read the fetched word in step 1, and the coefficient is taken from it in step 2.
  logic       quant_walk;
  logic [3:0] quant_antenna;

  assign quant_walk = quant_state == 3'd2 || quant_state == 3'd4 || quant_state == 3'd5;
  assign quant_antenna = 4'b0001 << u_orig.g_quant.u_quant.antenna;

  always_comb
    if (started) begin
      assert (u_orig.g_quant.u_quant.step <= ((quant_state == 3'd5) ? 5'd18 : 5'd7));
      assert (!(quant_state == 3'd5 && u_orig.g_quant.u_quant.is_reference) || u_orig.g_quant.u_quant.step == 5'd0);
      assert ((u_mut.g_quant.u_quant.enable & (u_mut.g_quant.u_quant.enable - 4'd1)) == 4'd0);
      assert (u_orig.g_quant.u_quant.enable == 4'b0000
              || u_orig.g_quant.u_quant.enable == u_mut.g_quant.u_quant.enable);
      if (quant_walk && u_orig.g_quant.u_quant.step == 5'd1)
        assert (u_orig.g_quant.u_quant.enable == quant_antenna && u_mut.g_quant.u_quant.enable == quant_antenna);
      if (quant_walk && u_orig.g_quant.u_quant.step == 5'd2)
        assert (original_rdata[128 * u_orig.g_quant.u_quant.antenna +: 128]
                == mutant_rdata[128 * u_orig.g_quant.u_quant.antenna +: 128]);
    end

  // Read registers differ after reads of the mutated quantizer only. The average pass of the delay engine
  // reads every memory in its first 32 cycles, before it uses the data, and the values that it takes from the
  // read registers ahead of those reads leave its word buffer before the first write.
  logic delay_pipeline_busy;

  assign delay_pipeline_busy = u_orig.u_delay.stage1_valid || u_orig.u_delay.stage2_valid
                            || u_orig.u_delay.product_valid || u_orig.u_delay.capture || u_orig.u_delay.square_valid
                            || u_orig.u_delay.square_q || u_orig.u_delay.power_add;

  always_comb
    if (started) begin
      if (delay_state == IDLE || delay_state == AVERAGE || delay_state == 3'd2)
        assert (!delay_pipeline_busy);

      // the drain after the transform empties the step pipeline one stage at a time
      if (delay_state == 3'd6) begin
        assert (u_orig.u_delay.half == u_orig.u_delay.wait_count[0]);
        assert (u_orig.u_delay.wait_count < 5'd2 || !u_orig.u_delay.stage1_valid);
        assert (u_orig.u_delay.wait_count < 5'd3 || !u_orig.u_delay.stage2_valid);
        assert (u_orig.u_delay.wait_count < 5'd4 || !u_orig.u_delay.product_valid);
        assert (u_orig.u_delay.wait_count < 5'd5 || !u_orig.u_delay.capture);
        assert (u_orig.u_delay.wait_count < 5'd6 || !u_orig.u_delay.square_valid);
        assert (u_orig.u_delay.wait_count < 5'd7 || !u_orig.u_delay.square_q);
        assert (u_orig.u_delay.wait_count < 5'd8 || !u_orig.u_delay.power_add);
      end
      if (delay_busy)
        assert (original_rdata == mutant_rdata);
      for (int a = 0; a < 4; a++)
        if (delay_state == AVERAGE && average_cycle >= 13'(8 * a + 2))
          assert (original_rdata[128 * a +: 128] == mutant_rdata[128 * a +: 128]);
      if (delay_busy || (delay_state == AVERAGE && average_cycle >= 13'd3)) begin
        assert (u_orig.u_delay.operand_i == u_mut.u_delay.operand_i);
        assert (u_orig.u_delay.operand_q == u_mut.u_delay.operand_q);
      end
      if (delay_busy || (delay_state == AVERAGE && average_cycle >= 13'd4)) begin
        assert (u_orig.u_delay.average_sum == u_mut.u_delay.average_sum);
        assert (u_orig.u_delay.product_cos == u_mut.u_delay.product_cos);
        assert (u_orig.u_delay.product_sin == u_mut.u_delay.product_sin);
      end
      if (delay_busy || (delay_state == AVERAGE && average_cycle >= 13'd5))
        assert (u_orig.u_delay.multiply_product == u_mut.u_delay.multiply_product);
      // the average pass: counters, read pipeline and requests by cycle
      if (delay_state == AVERAGE) begin
        assert (u_orig.u_delay.averaging && u_orig.u_delay.half == u_orig.u_delay.average_value[0]);
        assert (average_cycle < 13'd1 || (u_orig.u_delay.antenna == 2'd0
                                          && {u_orig.u_delay.select_antenna[0], u_orig.u_delay.select_value[0]}
                                             == 5'(average_cycle - 13'd1)));
        assert (average_cycle < 13'd2 || (u_orig.u_delay.stage1_antenna == 2'd0
                                          && {u_orig.u_delay.select_antenna[1], u_orig.u_delay.select_value[1]}
                                             == 5'(average_cycle - 13'd2)));
        assert (average_cycle < 13'd3 || {u_orig.u_delay.select_antenna[2], u_orig.u_delay.select_value[2]}
                                         == 5'(average_cycle - 13'd3));
        if (u_orig.u_delay.average_value == 3'd1)
          assert (!u_orig.u_delay.write && u_orig.u_delay.enable
                  == ((u_orig.u_delay.average_word != u_orig.u_delay.word_count)
                      ? 4'b0001 << u_orig.u_delay.average_antenna : 4'b0000));
        else if (u_orig.u_delay.average_value != 3'd5)
          assert (u_orig.u_delay.enable == 4'b0000);
      end else begin
        assert (!u_orig.u_delay.averaging);
      end

      // the word buffer shifts in one average a cycle, newest at the top
      for (int j = 0; j < 8; j++)
        if (delay_busy || (delay_state == AVERAGE && average_cycle >= 13'(6 + j)))
          assert (u_orig.u_delay.word_buffer[112 - 16 * j +: 16] == u_mut.u_delay.word_buffer[112 - 16 * j +: 16]);
      assert ((u_orig.u_delay.enable & (u_orig.u_delay.enable - 4'd1)) == 4'd0);
    end

endmodule
