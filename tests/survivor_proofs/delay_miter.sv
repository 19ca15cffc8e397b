// the kit's clock gate, turned into a clock enable by cone_model.py
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// every output of the delay engine
typedef struct packed {
  logic [3:0]   sb_ce;
  logic [3:0]   sb_we;
  logic [31:0]  sb_addr;
  logic [511:0] sb_wdata;
  logic         done;
  logic [19:0]  delays;
} delay_out_t;

// the delay engine, original or mutated, with scan_en at 0 as operation requires
module delay_cone #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         start,
  input  logic [1:0]   panel,
  input  logic [4:0]   n_sb,
  input  logic [2:0]   num_delays,
  input  logic [8:0]   prb_start,
  input  logic [8:0]   n_prb,
  input  logic [1:0]   sb_size,
  input  logic [31:0]  beams,
  input  logic [511:0] sb_rdata,
  output delay_out_t   out
);

  if (MUTANT) begin : g_delay
    csie_delay_mutant u_delay (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (1'b0),
      .start      (start),
      .panel      (panel),
      .n_sb       (n_sb),
      .num_delays (num_delays),
      .prb_start  (prb_start),
      .n_prb      (n_prb),
      .sb_size    (sb_size),
      .beams      (beams),
      .sb_ce      (out.sb_ce),
      .sb_we      (out.sb_we),
      .sb_addr    (out.sb_addr),
      .sb_wdata   (out.sb_wdata),
      .sb_rdata   (sb_rdata),
      .done       (out.done),
      .delays     (out.delays)
    );
  end else begin : g_delay
    csie_delay u_delay (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (1'b0),
      .start      (start),
      .panel      (panel),
      .n_sb       (n_sb),
      .num_delays (num_delays),
      .prb_start  (prb_start),
      .n_prb      (n_prb),
      .sb_size    (sb_size),
      .beams      (beams),
      .sb_ce      (out.sb_ce),
      .sb_we      (out.sb_we),
      .sb_addr    (out.sb_addr),
      .sb_wdata   (out.sb_wdata),
      .sb_rdata   (sb_rdata),
      .done       (out.done),
      .delays     (out.delays)
    );
  end

endmodule

// every input is free in every cycle, a stronger claim than csie needs, where the configuration holds
// through an occasion and start is a single pulse from the sequencer
module delay_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         start,
  input  logic [1:0]   panel,
  input  logic [4:0]   n_sb,
  input  logic [2:0]   num_delays,
  input  logic [8:0]   prb_start,
  input  logic [8:0]   n_prb,
  input  logic [1:0]   sb_size,
  input  logic [31:0]  beams,
  input  logic [511:0] sb_rdata
);

  delay_out_t original;
  delay_out_t mutant;

  delay_cone #(
    .MUTANT (1'b0)
  ) u_orig (
    .*,
    .out (original)
  );

  delay_cone #(
    .MUTANT (1'b1)
  ) u_mut (
    .*,
    .out (mutant)
  );

  // reset on the first clk edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_sync_n);
      assume (u_orig.g_delay.u_delay.capture_count == u_mut.g_delay.u_delay.capture_count);
    end

  // the claim
  always_comb
    if (started)
      assert (original == mutant);

  // the rest proves the claim inductive, and every line is itself proved
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0] state;
  logic [4:0] wait_count;
  logic       pipeline_busy;

  assign state = u_orig.g_delay.u_delay.state;
  assign wait_count = u_orig.g_delay.u_delay.wait_count;
  assign pipeline_busy = u_orig.g_delay.u_delay.stage1_valid || u_orig.g_delay.u_delay.stage2_valid
                      || u_orig.g_delay.u_delay.product_valid || u_orig.g_delay.u_delay.capture;

  // The mutated copy clears the capture count at the end of the drain that follows the transform, a cycle
  // before the original one would in idle. Only idle sees the two counts differ, with the pipeline empty.
  always_comb
    if (started) begin
      assert (state <= FINISH);
      assert (state != FINISH || wait_count < 5'd8 || !pipeline_busy);
      assert (state != IDLE || !pipeline_busy);
      assert (state == IDLE
              || u_orig.g_delay.u_delay.capture_count == u_mut.g_delay.u_delay.capture_count);
    end

endmodule
