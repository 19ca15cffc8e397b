package regs_miter_pkg;

  localparam int LANES = 16;

  // every output of csie_regs
  typedef struct packed {
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         irq;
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
    logic         cov_req;
  } regs_out_t;

endpackage

// the registers and their AXI slave, original or mutated
module regs_cone
  import regs_miter_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_sync_n,
  input  logic         axi_rst_sync_n,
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
  input  logic [2:0]   core_state,
  input  logic         core_ready,
  input  logic         core_len_error,
  input  logic         first_beat,
  input  logic         occ_done,
  input  logic         last_word,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data,
  output regs_out_t    out,
  output logic [9:0]   cov_entry
);

  if (MUTANT) begin : g_regs
    csie_regs_mutant #(
      .LANES (LANES)
    ) u_regs (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .axi_clk        (axi_clk),
      .axi_rst_n      (axi_rst_sync_n),
      .s_axi_awaddr   (s_axi_awaddr),
      .s_axi_awprot   (s_axi_awprot),
      .s_axi_awvalid  (s_axi_awvalid),
      .s_axi_awready  (out.s_axi_awready),
      .s_axi_wdata    (s_axi_wdata),
      .s_axi_wstrb    (s_axi_wstrb),
      .s_axi_wvalid   (s_axi_wvalid),
      .s_axi_wready   (out.s_axi_wready),
      .s_axi_bresp    (out.s_axi_bresp),
      .s_axi_bvalid   (out.s_axi_bvalid),
      .s_axi_bready   (s_axi_bready),
      .s_axi_araddr   (s_axi_araddr),
      .s_axi_arprot   (s_axi_arprot),
      .s_axi_arvalid  (s_axi_arvalid),
      .s_axi_arready  (out.s_axi_arready),
      .s_axi_rdata    (out.s_axi_rdata),
      .s_axi_rresp    (out.s_axi_rresp),
      .s_axi_rvalid   (out.s_axi_rvalid),
      .s_axi_rready   (s_axi_rready),
      .irq            (out.irq),
      .cfg_enable     (out.cfg_enable),
      .cfg_prb_start  (out.cfg_prb_start),
      .cfg_n_prb      (out.cfg_n_prb),
      .cfg_sb_size    (out.cfg_sb_size),
      .cfg_scale      (out.cfg_scale),
      .cfg_panel      (out.cfg_panel),
      .cfg_num_delays (out.cfg_num_delays),
      .cfg_c_init     (out.cfg_c_init),
      .cfg_n_sb       (out.cfg_n_sb),
      .armed          (out.armed),
      .arm_load       (out.arm_load),
      .core_state     (core_state),
      .core_ready     (core_ready),
      .core_len_error (core_len_error),
      .first_beat     (first_beat),
      .occ_done       (occ_done),
      .last_word      (last_word),
      .cov_req        (out.cov_req),
      .cov_entry      (cov_entry),
      .cov_valid      (cov_valid),
      .cov_data       (cov_data)
    );
  end else begin : g_regs
    csie_regs #(
      .LANES (LANES)
    ) u_regs (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .axi_clk        (axi_clk),
      .axi_rst_n      (axi_rst_sync_n),
      .s_axi_awaddr   (s_axi_awaddr),
      .s_axi_awprot   (s_axi_awprot),
      .s_axi_awvalid  (s_axi_awvalid),
      .s_axi_awready  (out.s_axi_awready),
      .s_axi_wdata    (s_axi_wdata),
      .s_axi_wstrb    (s_axi_wstrb),
      .s_axi_wvalid   (s_axi_wvalid),
      .s_axi_wready   (out.s_axi_wready),
      .s_axi_bresp    (out.s_axi_bresp),
      .s_axi_bvalid   (out.s_axi_bvalid),
      .s_axi_bready   (s_axi_bready),
      .s_axi_araddr   (s_axi_araddr),
      .s_axi_arprot   (s_axi_arprot),
      .s_axi_arvalid  (s_axi_arvalid),
      .s_axi_arready  (out.s_axi_arready),
      .s_axi_rdata    (out.s_axi_rdata),
      .s_axi_rresp    (out.s_axi_rresp),
      .s_axi_rvalid   (out.s_axi_rvalid),
      .s_axi_rready   (s_axi_rready),
      .irq            (out.irq),
      .cfg_enable     (out.cfg_enable),
      .cfg_prb_start  (out.cfg_prb_start),
      .cfg_n_prb      (out.cfg_n_prb),
      .cfg_sb_size    (out.cfg_sb_size),
      .cfg_scale      (out.cfg_scale),
      .cfg_panel      (out.cfg_panel),
      .cfg_num_delays (out.cfg_num_delays),
      .cfg_c_init     (out.cfg_c_init),
      .cfg_n_sb       (out.cfg_n_sb),
      .armed          (out.armed),
      .arm_load       (out.arm_load),
      .core_state     (core_state),
      .core_ready     (core_ready),
      .core_len_error (core_len_error),
      .first_beat     (first_beat),
      .occ_done       (occ_done),
      .last_word      (last_word),
      .cov_req        (out.cov_req),
      .cov_entry      (cov_entry),
      .cov_valid      (cov_valid),
      .cov_data       (cov_data)
    );
  end

endmodule

// the clocks and resets around the registers
module regs_env (
  input  logic clk,
  input  logic axi_edge,
  input  logic rst_sync_n,
  input  logic axi_rst_sync_n,
  output logic started
);

  // both resets on the first clk edge, which is also an axi_clk edge
  logic first_done = 1'b0;
  logic last_axi_edge = 1'b1;
  logic last_axi_rst_n = 1'b0;
  logic last_rst_n = 1'b0;
  logic rst_fell = 1'b0;

  assign started = first_done;

  always_ff @(posedge clk) begin
    first_done <= 1'b1;
    last_axi_edge <= axi_edge;
    last_axi_rst_n <= axi_rst_sync_n;
    last_rst_n <= rst_sync_n;
    rst_fell <= last_rst_n && !rst_sync_n;
  end

  always_comb
    if (!started)
      assume (!rst_sync_n && !axi_rst_sync_n && axi_edge);

  // axi_clk is clk divided by two, and axi_rst_n comes from a flop on axi_clk
  always_comb
    if (started) begin
      assume (axi_edge != last_axi_edge);
      assume (last_axi_edge || axi_rst_sync_n == last_axi_rst_n);
    end

  // rst_n is asserted for at least 16 clk cycles; two are enough here, so an axi_clk edge always sees it
  always_comb
    if (started && rst_fell)
      assume (!rst_sync_n);

endmodule

// RANGE_ONLY = 1 (job regs_range): both copies are the registers of rtl/, or both the patched ones of a self-test,
// and what counts is the range of an armed configuration, which the quantizer proof assumes. The sequencer takes
// the configuration on first_beat in idle, and the despreader raises first_beat only while armed (front_miter.sv).
module regs_miter
  import regs_miter_pkg::*;
#(
  parameter bit RANGE_ONLY = 1'b0
) (
  input  logic         axi_edge,
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_sync_n,
  input  logic         axi_rst_sync_n,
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
  input  logic [2:0]   core_state,
  input  logic         core_ready,
  input  logic         core_len_error,
  input  logic         first_beat,
  input  logic         occ_done,
  input  logic         last_word,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data
);

  regs_out_t  original;
  regs_out_t  mutant;
  logic [9:0] original_entry;
  logic [9:0] mutant_entry;

  regs_cone #(
    .MUTANT (1'b0)
  ) u_orig (
    .*,
    .out       (original),
    .cov_entry (original_entry)
  );

  regs_cone #(
    .MUTANT (!RANGE_ONLY)
  ) u_mut (
    .*,
    .out       (mutant),
    .cov_entry (mutant_entry)
  );

  logic started;

  regs_env u_env (.*);

  // the twins of the kept flops start from the same value
  always_comb
    if (!started) begin
      assume (u_orig.g_regs.u_regs.cross_entry == u_mut.g_regs.u_regs.cross_entry);
      assume (original_entry == mutant_entry);
    end

  // the claim: the readback bus takes cov_entry only with cov_req
  always_comb
    if (started) begin
      assert (original == mutant);
      assert (!original.cov_req || original_entry == mutant_entry);
    end

  // the terms that the quantizer proof assumes, on the configuration that the registers hand to the sequencer
  logic [9:0] band_end;
  logic [2:0] subband_shift;
  logic [7:0] subband_count;

  assign band_end = {1'b0, original.cfg_prb_start} + {1'b0, original.cfg_n_prb} - 10'd1;
  assign subband_shift = {1'b0, original.cfg_sb_size} + 3'd2;
  assign subband_count = 8'(band_end >> subband_shift) - 8'({1'b0, original.cfg_prb_start} >> subband_shift) + 8'd1;

  always_comb
    if (RANGE_ONLY && started && original.armed) begin
      assert (original.cfg_n_prb >= 9'd1 && original.cfg_n_prb <= 9'd273
              && {1'b0, original.cfg_prb_start} + {1'b0, original.cfg_n_prb} <= 10'd275);
      assert (original.cfg_panel <= 2'd2 && original.cfg_num_delays >= 3'd1 && original.cfg_num_delays <= 3'd4);
      assert (subband_count <= 8'd19 && {5'd0, original.cfg_num_delays} <= subband_count
              && original.cfg_n_sb == subband_count[4:0]);
    end

endmodule
