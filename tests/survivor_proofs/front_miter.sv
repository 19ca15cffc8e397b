package front_miter_pkg;

  // the sequencer's slot width at 12 and 16 lanes (front_miter checks it)
  localparam int SLOT_BITS = 6;

  // every signal that leaves the cone for the rest of csie or its ports
  typedef struct packed {
    logic         elem_ready;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         irq;
    logic         cov_req;
    logic [9:0]   cov_entry;
    logic         grp_fire;
    logic [1:0]   grp_index;
    logic [639:0] grp_data;
    logic         grp_prb_last;
    logic [4:0]   grp_sb;
    logic         grp_sb_first;
    logic [639:0] broadcast;
    logic [2:0]   core_state;
    logic [8:0]   prb_start;
    logic [8:0]   n_prb;
    logic [1:0]   sb_size;
    logic [1:0]   panel;
    logic [2:0]   num_delays;
    logic [4:0]   n_sb;
    logic [SLOT_BITS-1:0] ctrl_slot;
    logic         ctrl_valid;
    logic         ctrl_clear;
    logic         beam_start;
    logic         delay_start;
    logic         quant_start;
  } cone_out_t;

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

// the pilot generators and the despreader with every module that drives or reads them, wired as in csie
module front_cone
  import front_miter_pkg::*;
#(
  parameter int LANES = 16,
  parameter bit MUTANT_PILOT = 1'b0,
  parameter bit MUTANT_DESPREAD = 1'b0
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_sync_n,
  input  logic         axi_rst_sync_n,
  input  logic         elem_valid,
  input  logic [127:0] elem_data,
  input  logic         elem_last,
  input  logic [13:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data,
  input  logic         subband_ready,
  input  logic         subband_busy,
  input  logic         readback_idle,
  input  logic         beam_done,
  input  logic         delay_done,
  input  logic         quant_done,
  input  logic         last_word,
  output cone_out_t    out
);

  logic         elem_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;
  logic         cov_req;
  logic [9:0]   cov_entry;
  logic         grp_fire;
  logic [1:0]   grp_index;
  logic [639:0] grp_data;
  logic         grp_prb_last;
  logic [4:0]   grp_sb;
  logic         grp_sb_first;
  logic [639:0] broadcast;
  logic [2:0]   core_state;
  logic [8:0]   prb_start;
  logic [8:0]   n_prb;
  logic [1:0]   sb_size;
  logic [1:0]   panel;
  logic [2:0]   num_delays;
  logic [4:0]   n_sb;
  logic [SLOT_BITS-1:0] ctrl_slot;
  logic         ctrl_valid;
  logic         ctrl_clear;
  logic         beam_start;
  logic         delay_start;
  logic         quant_start;

  // scan_en is 0 in func mode
  logic scan_en;

  assign scan_en = 1'b0;

  // registers and axi slave
  logic         cfg_enable;
  logic [8:0]   cfg_prb_start;
  logic [8:0]   cfg_n_prb;
  logic [1:0]   cfg_sb_size;
  logic [3:0]   cfg_scale;
  logic [1:0]   cfg_panel;
  logic [2:0]   cfg_num_delays;
  logic [123:0] cfg_c_init;
  logic [4:0]   cfg_n_sb;
  logic         armed;
  logic         arm_load;
  logic         core_ready;
  logic         len_error;
  logic         first_beat;
  logic         occ_done;

  csie_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .cfg_enable      (cfg_enable),
    .cfg_prb_start   (cfg_prb_start),
    .cfg_n_prb       (cfg_n_prb),
    .cfg_sb_size     (cfg_sb_size),
    .cfg_scale       (cfg_scale),
    .cfg_panel       (cfg_panel),
    .cfg_num_delays  (cfg_num_delays),
    .cfg_c_init      (cfg_c_init),
    .cfg_n_sb        (cfg_n_sb),
    .armed           (armed),
    .arm_load        (arm_load),
    .core_state      (core_state),
    .core_ready      (core_ready),
    .core_len_error  (len_error),
    .first_beat      (first_beat),
    .occ_done        (occ_done),
    .last_word       (last_word),
    .cov_req         (cov_req),
    .cov_entry       (cov_entry),
    .cov_valid       (cov_valid),
    .cov_data        (cov_data)
  );

  // pilots and despreader
  logic        pilot_ready;
  logic        pilot_step;
  logic [15:0] pilot_bits;
  logic        grp_valid;
  logic        grp_ready;

  if (MUTANT_PILOT) begin : g_pilot
    csie_pilot_mutant u_pilot (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .cfg_c_init    (cfg_c_init),
      .cfg_prb_start (cfg_prb_start),
      .arm_load      (arm_load),
      .core_state    (core_state),
      .step          (pilot_step),
      .ready         (pilot_ready),
      .bits          (pilot_bits)
    );
  end else begin : g_pilot
    csie_pilot u_pilot (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .cfg_c_init    (cfg_c_init),
      .cfg_prb_start (cfg_prb_start),
      .arm_load      (arm_load),
      .core_state    (core_state),
      .step          (pilot_step),
      .ready         (pilot_ready),
      .bits          (pilot_bits)
    );
  end

  if (MUTANT_DESPREAD) begin : g_despread
    csie_despread_mutant u_despread (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .scan_en       (scan_en),
      .elem_valid    (elem_valid),
      .elem_ready    (elem_ready),
      .elem_data     (elem_data),
      .elem_last     (elem_last),
      .core_state    (core_state),
      .cfg_enable    (cfg_enable),
      .armed         (armed),
      .cfg_prb_start (cfg_prb_start),
      .cfg_n_prb     (cfg_n_prb),
      .cfg_sb_size   (cfg_sb_size),
      .cfg_scale     (cfg_scale),
      .pilot_ready   (pilot_ready),
      .pilot_step    (pilot_step),
      .pilot_bits    (pilot_bits),
      .first_beat    (first_beat),
      .len_error     (len_error),
      .grp_valid     (grp_valid),
      .grp_ready     (grp_ready),
      .grp_index     (grp_index),
      .grp_data      (grp_data),
      .grp_prb_last  (grp_prb_last),
      .grp_sb        (grp_sb),
      .grp_sb_first  (grp_sb_first)
    );
  end else begin : g_despread
    csie_despread u_despread (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .scan_en       (scan_en),
      .elem_valid    (elem_valid),
      .elem_ready    (elem_ready),
      .elem_data     (elem_data),
      .elem_last     (elem_last),
      .core_state    (core_state),
      .cfg_enable    (cfg_enable),
      .armed         (armed),
      .cfg_prb_start (cfg_prb_start),
      .cfg_n_prb     (cfg_n_prb),
      .cfg_sb_size   (cfg_sb_size),
      .cfg_scale     (cfg_scale),
      .pilot_ready   (pilot_ready),
      .pilot_step    (pilot_step),
      .pilot_bits    (pilot_bits),
      .first_beat    (first_beat),
      .len_error     (len_error),
      .grp_valid     (grp_valid),
      .grp_ready     (grp_ready),
      .grp_index     (grp_index),
      .grp_data      (grp_data),
      .grp_prb_last  (grp_prb_last),
      .grp_sb        (grp_sb),
      .grp_sb_first  (grp_sb_first)
    );
  end

  // vector stage, the subband sums are outside the cone
  logic vector_ready;
  logic prb_ready;
  logic load;
  logic [1:0] load_antenna;

  assign grp_ready = vector_ready & subband_ready;
  assign grp_fire = grp_valid & grp_ready;

  csie_vector u_vector (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .grp_fire  (grp_fire),
    .grp_index (grp_index),
    .grp_data  (grp_data),
    .ready     (vector_ready),
    .prb_ready (prb_ready),
    .load      (load),
    .antenna   (load_antenna),
    .broadcast (broadcast)
  );

  // occasion sequence
  csie_sequencer #(
    .LANES (LANES)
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
    .core_state     (core_state),
    .core_ready     (core_ready),
    .prb_start      (prb_start),
    .n_prb          (n_prb),
    .sb_size        (sb_size),
    .panel          (panel),
    .num_delays     (num_delays),
    .n_sb           (n_sb),
    .prb_ready      (prb_ready),
    .load           (load),
    .antenna        (load_antenna),
    .ctrl_slot      (ctrl_slot),
    .ctrl_valid     (ctrl_valid),
    .ctrl_clear     (ctrl_clear),
    .readback_idle  (readback_idle),
    .subband_busy   (subband_busy),
    .beam_start     (beam_start),
    .beam_done      (beam_done),
    .delay_start    (delay_start),
    .delay_done     (delay_done),
    .quant_start    (quant_start),
    .quant_done     (quant_done),
    .occ_done       (occ_done)
  );

  assign out = '{
    elem_ready:    elem_ready,
    s_axi_awready: s_axi_awready,
    s_axi_wready:  s_axi_wready,
    s_axi_bresp:   s_axi_bresp,
    s_axi_bvalid:  s_axi_bvalid,
    s_axi_arready: s_axi_arready,
    s_axi_rdata:   s_axi_rdata,
    s_axi_rresp:   s_axi_rresp,
    s_axi_rvalid:  s_axi_rvalid,
    irq:           irq,
    cov_req:       cov_req,
    cov_entry:     cov_entry,
    grp_fire:      grp_fire,
    grp_index:     grp_index,
    grp_data:      grp_data,
    grp_prb_last:  grp_prb_last,
    grp_sb:        grp_sb,
    grp_sb_first:  grp_sb_first,
    broadcast:     broadcast,
    core_state:    core_state,
    prb_start:     prb_start,
    n_prb:         n_prb,
    sb_size:       sb_size,
    panel:         panel,
    num_delays:    num_delays,
    n_sb:          n_sb,
    ctrl_slot:     ctrl_slot,
    ctrl_valid:    ctrl_valid,
    ctrl_clear:    ctrl_clear,
    beam_start:    beam_start,
    delay_start:   delay_start,
    quant_start:   quant_start
  };

endmodule

// MUTATE_PILOT = 1: the pilot generators are mutated, otherwise the despreader
module front_miter
  import front_miter_pkg::*;
#(
  parameter int LANES = 16,
  parameter bit MUTATE_PILOT = 1'b0
) (
  input  logic         axi_edge,
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_sync_n,
  input  logic         axi_rst_sync_n,
  input  logic         elem_valid,
  input  logic [127:0] elem_data,
  input  logic         elem_last,
  input  logic [13:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data,
  input  logic         subband_ready,
  input  logic         subband_busy,
  input  logic         readback_idle,
  input  logic         beam_done,
  input  logic         delay_done,
  input  logic         quant_done,
  input  logic         last_word
);

  cone_out_t original;
  cone_out_t mutant;

  if (SLOT_BITS != ((LANES == 8) ? 7 : 6))
    $error("SLOT_BITS does not match LANES");

  front_cone #(
    .LANES           (LANES),
    .MUTANT_PILOT    (1'b0),
    .MUTANT_DESPREAD (1'b0)
  ) u_orig (
    .*,
    .out (original)
  );

  front_cone #(
    .LANES           (LANES),
    .MUTANT_PILOT    (MUTATE_PILOT),
    .MUTANT_DESPREAD (!MUTATE_PILOT)
  ) u_mut (
    .*,
    .out (mutant)
  );

  // both resets on the first clk edge, which is also an axi_clk edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_sync_n && !axi_rst_sync_n && axi_edge);

  // the claim
  always_comb
    if (started)
      assert (original == mutant);

  // the despreader starts an occasion only while armed, so the sequencer takes an armed configuration (the
  // quantizer proof's assumption, with regs_range)
  always_comb
    if (started)
      assert (!u_orig.first_beat || u_orig.armed);

  // the rest proves the claim inductive, and every line is itself proved
  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] SEEK = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;
  localparam logic [1:0] USED = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] REPORT = 3'd4;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(528 / LANES - 1);
  localparam logic [2:0] AXI_BUSY = 3'd3;

  logic [2:0] core;
  logic [1:0] pilot_original;

  assign core = u_orig.u_sequencer.state;
  assign pilot_original = u_orig.g_pilot.u_pilot.state;

  if (MUTATE_PILOT) begin : g_pilot_relation
    logic [1:0] pilot_mutant;

    assign pilot_mutant = u_mut.g_pilot.u_pilot.state;

    // generator states
    // The mutated generators move to USED in idle while the original ones wait in HOLD, and drop to LOAD
    // in report while the original ones stay in USED. Both pairs give the same ready wherever it is read.
    always_comb
      if (started)
        assert ((pilot_original == LOAD && pilot_mutant == LOAD)
             || (pilot_original == SEEK && pilot_mutant == SEEK && core == IDLE)
             || (pilot_original == HOLD && pilot_mutant == HOLD && core == IDLE)
             || (pilot_original == HOLD && pilot_mutant == USED)
             || (pilot_original == USED && pilot_mutant == USED && core != IDLE)
             || (pilot_original == USED && pilot_mutant == LOAD && (core == REPORT || core == IDLE)));
  end else begin : g_masks
    // shadowed masks
    // Outside idle both copies hold the masks of the armed copy, which cannot change until the next arm in idle.
    // The mutated copy reloads them in every cycle, so in idle the two may differ, where nothing reads them.
    logic [4:0]  subband_expected;
    logic [20:0] below_expected;

    assign subband_expected = {u_orig.u_regs.cfg_sb_size == 2'd3, u_orig.u_regs.cfg_sb_size >= 2'd2,
                               u_orig.u_regs.cfg_sb_size != 2'd0, 2'b11};

    always_comb
      for (int i = 0; i < 21; i++)
        below_expected[i] = i + 1 >= int'(u_orig.u_regs.cfg_scale) && i < 20;

    always_comb
      if (started && core != IDLE) begin
        assert (u_orig.g_despread.u_despread.subband_mask == subband_expected);
        assert (u_mut.g_despread.u_despread.subband_mask == subband_expected);
        assert (u_orig.g_despread.u_despread.below_mask == below_expected);
        assert (u_mut.g_despread.u_despread.below_mask == below_expected);
      end
  end

  // arm
  logic armed;
  logic arm_load;

  assign armed = u_orig.u_regs.armed;
  assign arm_load = u_orig.u_regs.arm_load;

  always_comb
    if (started) begin
      assert (core <= REPORT);
      assert (!armed || core == IDLE);
      assert (!arm_load || armed);
      assert (!armed || u_orig.u_regs.cfg_n_prb != 9'd0);
      if (MUTATE_PILOT)
        assert (!((pilot_original == SEEK || pilot_original == HOLD) && core == IDLE) || armed);
      else begin
        assert (pilot_original != LOAD || !armed || arm_load);
        assert (pilot_original != SEEK || (core == IDLE && armed));
        assert (pilot_original != HOLD || (core == IDLE && armed) || (core == ACCUMULATE && !armed));
      end
      assert (pilot_original != USED || !armed);
    end

  // axi side, an arm sees the range check of the registers that it copies
  logic axi_busy;
  logic range_current;

  assign axi_busy = u_orig.u_regs.u_axi.state == AXI_BUSY;
  assign range_current = u_orig.u_regs.cfg_valid == u_orig.u_regs.range_ok;

  always_comb
    if (started) begin
      assert (!u_orig.u_regs.u_axi.req_valid || (axi_busy && !u_orig.u_regs.resp_valid && !u_orig.u_regs.crossing));
      assert (axi_busy || !(u_orig.u_regs.resp_valid || u_orig.u_regs.crossing));
      assert (!(u_orig.u_regs.resp_valid && u_orig.u_regs.crossing));
      assert (range_current || (axi_busy && u_orig.u_regs.resp_valid && !u_orig.u_regs.u_axi.req_valid));
    end

  // despreader pipeline
  logic       proc_active;
  logic [8:0] prbs_left;
  logic [4:0] beat;
  logic       stage_valid;
  logic [4:0] stage_beat;
  logic       sums_full;
  logic [1:0] sums_group;
  logic       rounding_upper;
  logic       grp_valid;
  logic [1:0] grp_index;
  logic [8:0] group_prbs_left;
  logic [4:0] next_position;
  logic       last_group_held;

  assign proc_active = u_orig.g_despread.u_despread.proc_active;
  assign prbs_left = u_orig.g_despread.u_despread.prbs_left;
  assign beat = u_orig.g_despread.u_despread.beat;
  assign stage_valid = u_orig.g_despread.u_despread.stage_valid;
  assign stage_beat = u_orig.g_despread.u_despread.stage_beat;
  assign sums_full = u_orig.g_despread.u_despread.sums_full;
  assign sums_group = u_orig.g_despread.u_despread.sums_group;
  assign rounding_upper = u_orig.g_despread.u_despread.rounding_upper;
  assign grp_valid = u_orig.g_despread.u_despread.grp_valid;
  assign grp_index = u_orig.g_despread.u_despread.grp_index;
  assign group_prbs_left = u_orig.g_despread.u_despread.group_prbs_left;
  assign next_position = stage_valid ? stage_beat : beat;
  assign last_group_held = (stage_valid && stage_beat == 5'd31) || (sums_full && sums_group == 2'd3);

  always_comb
    if (started) begin
      assert (proc_active || beat == 5'd0);
      assert (!stage_valid || stage_beat == beat - 5'd1);
      assert (!sums_full || (next_position[2:0] == 3'd0 && sums_group == next_position[4:3] - 2'd1));
      assert (!rounding_upper || (sums_full && !grp_valid));
      assert (!grp_valid || grp_index == (sums_full ? sums_group : next_position[4:3]) - 2'd1);
    end

  // prb counts from the despreader to the vector starts
  // Every count runs modulo 512 and the chain of comparisons keeps them in order, so the sequencer can
  // leave accumulate only after the last beat has been taken.
  logic [8:0] n_prb;
  logic [8:0] popped;
  logic [8:0] transferred;
  logic [8:0] fired;
  logic [8:0] next_prb;
  logic [1:0] next_antenna;
  logic       prb_ready;
  logic       last_antenna_issued;

  assign n_prb = u_orig.u_sequencer.n_prb;
  assign popped = proc_active ? n_prb - 9'd1 - prbs_left : n_prb;
  assign transferred = n_prb - 9'd1 - group_prbs_left;
  assign fired = transferred - 9'((grp_valid && grp_index == 2'd3) ? 1 : 0);
  assign next_prb = u_orig.u_sequencer.next_prb;
  assign next_antenna = u_orig.u_sequencer.next_antenna;
  assign prb_ready = u_orig.u_vector.prb_ready;
  assign last_antenna_issued = (u_orig.u_sequencer.ctrl_valid && u_orig.u_sequencer.ctrl_slot == '0
                                && !u_orig.u_sequencer.ctrl_clear && u_orig.u_sequencer.vector_antenna == 2'd3)
                            || (u_orig.u_sequencer.load && u_orig.u_sequencer.antenna == 2'd3);

  always_comb
    if (started) begin
      assert (!u_orig.u_sequencer.load
              || (u_orig.u_sequencer.ctrl_valid && u_orig.u_sequencer.ctrl_slot == SLOT_BITS'(1)
                  && !u_orig.u_sequencer.ctrl_clear && u_orig.u_sequencer.antenna == u_orig.u_sequencer.vector_antenna));
      assert (!last_antenna_issued || prb_ready);
      assert (!u_orig.u_sequencer.ctrl_valid || u_orig.u_sequencer.ctrl_slot <= LAST_SLOT);
      // the quantizer proof assumes this of every group that the subband stage takes
      if (!MUTATE_PILOT)
        assert (!original.grp_fire || (core == ACCUMULATE && next_prb != n_prb));
      if (core == ACCUMULATE) begin
        assert (n_prb != 9'd0);
        assert (!proc_active || prbs_left < n_prb);
        assert (transferred == popped - 9'(last_group_held ? 1 : 0));
        assert (next_prb <= fired && fired <= transferred && transferred <= popped && popped <= n_prb);
        if (!prb_ready || last_antenna_issued)
          assert (next_prb == fired && next_antenna == 2'd0);
        else
          assert (next_prb + 9'd1 == fired);
      end else begin
        assert (!proc_active && !stage_valid && !sums_full && !grp_valid && !prb_ready);
        assert (!u_orig.u_sequencer.ctrl_valid && !u_orig.u_sequencer.load);
      end
    end

endmodule
