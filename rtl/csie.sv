module csie #(
  parameter int LANES = 12,
  // subband memory selects from registered state flags (csie16) rather than decoded from the state
  parameter bit SB_SELECT_REGISTERED = 1'b0
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_last,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic [13:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOT_BITS = (LANES == 8) ? 7 : 6;
  localparam int ROUTE_BITS = 4 + SLOT_BITS;
  localparam int READBACK_DELAY = LANES + 2;

  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] BEAM = 3'd2;
  localparam logic [2:0] DELAY = 3'd3;
  localparam logic [2:0] REPORT = 3'd4;

  assign scan_out = '0;

  // resets
  logic rst_sync_n;
  logic axi_rst_sync_n;

  csie_sync u_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_sync_n)
  );

  csie_sync u_axi_sync (
    .clk    (axi_clk),
    .arst_n (axi_rst_n),
    .rst_n  (axi_rst_sync_n)
  );

  // registers and axi slave
  logic         regs_awready;
  logic         regs_wready;
  logic         regs_bvalid;
  logic         regs_arready;
  logic         regs_rvalid;
  logic         regs_irq;
  logic         cfg_enable;
  logic [8:0]   cfg_prb_start;
  logic [8:0]   cfg_n_prb;
  logic [1:0]   cfg_sb_size;
  logic [3:0]   cfg_scale;
  logic [1:0]   cfg_panel;
  logic [2:0]   cfg_num_delays;
  logic [123:0] cfg_c_init;
  logic         armed;
  logic [4:0]   cfg_n_sb;
  logic         arm_load;
  logic         first_beat;
  logic [2:0]   core_state;
  logic [15:0]  core_select;
  logic         core_ready;
  logic         len_error;
  logic         occ_done;
  logic         cov_req;
  logic [9:0]   cov_entry;
  logic         cov_valid;
  logic [63:0]  rb_data;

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
    .s_axi_awready   (regs_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (regs_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (regs_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (regs_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (regs_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (regs_irq),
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
    .last_word       (rpt_valid && rpt_ready && rpt_last),
    .cov_req         (cov_req),
    .cov_entry       (cov_entry),
    .cov_valid       (cov_valid),
    .cov_data        (rb_data)
  );

  // handshake outputs are held low in reset
  logic despread_elem_ready;
  logic quant_rpt_valid;

  assign elem_ready = despread_elem_ready & rst_sync_n;
  assign rpt_valid = quant_rpt_valid & rst_sync_n;
  assign s_axi_awready = regs_awready & axi_rst_sync_n;
  assign s_axi_wready = regs_wready & axi_rst_sync_n;
  assign s_axi_bvalid = regs_bvalid & axi_rst_sync_n;
  assign s_axi_arready = regs_arready & axi_rst_sync_n;
  assign s_axi_rvalid = regs_rvalid & axi_rst_sync_n;
  assign irq = regs_irq & axi_rst_sync_n;

  // pilots and despreader
  logic         pilot_ready;
  logic         pilot_step;
  logic [15:0]  pilot_bits;
  logic         grp_valid;
  logic         grp_ready;
  logic         grp_fire;
  logic [1:0]   grp_index;
  logic [639:0] grp_data;
  logic         grp_prb_last;
  logic [4:0]   grp_sb;
  logic         grp_sb_first;

  csie_pilot u_pilot (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .cfg_c_init      (cfg_c_init),
    .cfg_prb_start   (cfg_prb_start),
    .arm_load        (arm_load),
    .core_state      (core_state),
    .step            (pilot_step),
    .ready           (pilot_ready),
    .bits            (pilot_bits)
  );

  csie_despread u_despread (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .elem_valid    (elem_valid),
    .elem_ready    (despread_elem_ready),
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

  // vector stage and subband sums take every group together
  logic vector_ready;
  logic subband_ready;

  assign grp_ready = vector_ready & subband_ready;
  assign grp_fire = grp_valid & grp_ready;

  logic         prb_ready;
  logic         load;
  logic [1:0]   load_antenna;
  logic [639:0] broadcast;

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

  logic [3:0]   subband_ce;
  logic [3:0]   subband_we;
  logic [31:0]  subband_addr;
  logic [511:0] subband_wdata;
  logic         subband_busy;
  logic [511:0] sb_rdata;

  csie_subband u_subband (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .grp_fire     (grp_fire),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_sb       (grp_sb),
    .grp_sb_first (grp_sb_first),
    .ready        (subband_ready),
    .sb_ce        (subband_ce),
    .sb_we        (subband_we),
    .sb_addr      (subband_addr),
    .sb_wdata     (subband_wdata),
    .sb_rdata     (sb_rdata),
    .busy         (subband_busy)
  );

  // occasion sequence
  logic [8:0]           prb_start;
  logic [8:0]           n_prb;
  logic [1:0]           sb_size;
  logic [1:0]           panel;
  logic [2:0]           num_delays;
  logic [4:0]           n_sb;
  logic [SLOT_BITS-1:0] ctrl_slot;
  logic                 ctrl_valid;
  logic                 ctrl_clear;
  logic                 readback_idle;
  logic                 beam_start;
  logic                 beam_done;
  logic                 delay_start;
  logic                 delay_done;
  logic                 quant_start;
  logic                 quant_done;

  csie_sequencer #(
    .LANES            (LANES),
    .SELECT_REGISTERS (SB_SELECT_REGISTERED)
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
    .core_select    (core_select),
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

  // readback routing: entry k to its lane and slot
  function automatic int row_of(input int lane, input int choice);
    if (LANES == 16)
      return (choice == 0) ? lane : 31 - lane;
    case (choice)
      0: return lane;
      1: return 31 - lane;
      2: return 15 - lane;
      default: return 16 + lane;
    endcase
  endfunction

  function automatic logic [528*ROUTE_BITS-1:0] build_routes();
    logic [528*ROUTE_BITS-1:0] routes;
    int row;
    int remaining;
    int choice;
    int entry;
    routes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 528 / LANES; slot++) begin
        if (LANES == 16 || LANES == 8) begin
          choice = 0;
          remaining = slot;
          while (remaining >= 32 - row_of(lane, choice)) begin
            remaining = remaining - (32 - row_of(lane, choice));
            choice = choice + 1;
          end
          row = row_of(lane, choice);
          entry = 32 * row - row * (row - 1) / 2 + remaining;
        end else begin
          entry = slot * LANES + lane;
        end
        routes[entry*ROUTE_BITS +: ROUTE_BITS] = {4'(lane), SLOT_BITS'(slot)};
      end
    end
    return routes;
  endfunction

  localparam logic [528*ROUTE_BITS-1:0] ROUTES = build_routes();

  logic                      beam_rb_req;
  logic [9:0]                beam_rb_entry;
  logic                      rb_request;
  logic [9:0]                rb_entry;
  logic                      rb_request_q;
  logic [9:0]                rb_entry_q;
  logic                      rb_beam_q;
  logic [ROUTE_BITS-1:0]     rb_route;
  logic                      rb_head_valid;
  logic [3:0]                rb_head_lane;
  logic [SLOT_BITS-1:0]      rb_head_slot;
  logic                      rb_head_beam;
  logic [READBACK_DELAY-1:0] rb_valid_pipe;
  logic [READBACK_DELAY-1:0] rb_beam_pipe;

  // the beam engine owns the bus in beam, the register window otherwise
  assign rb_request = (core_state == BEAM) ? beam_rb_req : cov_req;
  assign rb_entry = (core_state == BEAM) ? beam_rb_entry : cov_entry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rb_request_q <= 1'b0;
    end else begin
      rb_request_q <= rb_request & (core_state != ACCUMULATE);
    end
    rb_entry_q <= rb_entry;
    rb_beam_q <= (core_state == BEAM);
  end

  assign rb_route = (rb_entry_q < 10'd528) ? ROUTES[rb_entry_q*ROUTE_BITS +: ROUTE_BITS] : '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rb_head_valid <= 1'b0;
      rb_valid_pipe <= '0;
    end else begin
      rb_head_valid <= rb_request_q;
      rb_valid_pipe <= {rb_valid_pipe[READBACK_DELAY-2:0], rb_head_valid};
    end
    rb_head_lane <= rb_route[ROUTE_BITS-1:SLOT_BITS];
    rb_head_slot <= rb_route[SLOT_BITS-1:0];
    rb_head_beam <= rb_beam_q;
    rb_beam_pipe <= {rb_beam_pipe[READBACK_DELAY-2:0], rb_head_beam};
  end

  assign readback_idle = ~rb_request & ~rb_request_q & ~rb_head_valid & ~(|rb_valid_pipe);
  assign cov_valid = rb_valid_pipe[READBACK_DELAY-1] & ~rb_beam_pipe[READBACK_DELAY-1];

  logic beam_rb_valid;

  assign beam_rb_valid = rb_valid_pipe[READBACK_DELAY-1] & rb_beam_pipe[READBACK_DELAY-1];

  // lanes and accumulators, the readback bus runs through them in lane order
  logic                 chain_valid [LANES+1];
  logic [3:0]           chain_lane [LANES+1];
  logic [SLOT_BITS-1:0] chain_slot [LANES+1];
  logic [63:0]          chain_data [LANES+1];

  assign chain_valid[0] = rb_head_valid;
  assign chain_lane[0] = rb_head_lane;
  assign chain_slot[0] = rb_head_slot;
  assign chain_data[0] = '0;
  assign rb_data = chain_data[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 ram_ren;
    logic [SLOT_BITS-1:0] ram_raddr;
    logic [63:0]          ram_rdata;
    logic                 ram_wen;
    logic [SLOT_BITS-1:0] ram_waddr;
    logic [63:0]          ram_wdata;

    csie_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .broadcast    (broadcast),
      .ctrl_slot    (ctrl_slot),
      .ctrl_valid   (ctrl_valid),
      .ctrl_clear   (ctrl_clear),
      .rb_in_valid  (chain_valid[lane]),
      .rb_in_lane   (chain_lane[lane]),
      .rb_in_slot   (chain_slot[lane]),
      .rb_in_data   (chain_data[lane]),
      .rb_out_valid (chain_valid[lane+1]),
      .rb_out_lane  (chain_lane[lane+1]),
      .rb_out_slot  (chain_slot[lane+1]),
      .rb_out_data  (chain_data[lane+1]),
      .ram_ren      (ram_ren),
      .ram_raddr    (ram_raddr),
      .ram_rdata    (ram_rdata),
      .ram_wen      (ram_wen),
      .ram_waddr    (ram_waddr),
      .ram_wdata    (ram_wdata)
    );

    csie_acc_ram #(
      .LANES (LANES)
    ) u_acc_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (ram_ren),
      .raddr   (ram_raddr),
      .rdata   (ram_rdata),
      .wen     (ram_wen),
      .waddr   (ram_waddr),
      .wdata   (ram_wdata)
    );
  end

  // report engines
  logic [31:0]  beams;
  logic [19:0]  delays;
  logic [3:0]   delay_ce;
  logic [3:0]   delay_we;
  logic [31:0]  delay_addr;
  logic [511:0] delay_wdata;
  logic [3:0]   quant_ce;
  logic [3:0]   quant_we;
  logic [31:0]  quant_addr;
  logic [511:0] quant_wdata;

  csie_beam u_beam (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .scan_en  (scan_en),
    .start    (beam_start),
    .panel    (panel),
    .rb_req   (beam_rb_req),
    .rb_entry (beam_rb_entry),
    .rb_valid (beam_rb_valid),
    .rb_data  (rb_data),
    .done     (beam_done),
    .beams    (beams)
  );

  csie_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (delay_start),
    .panel      (panel),
    .n_sb       (n_sb),
    .num_delays (num_delays),
    .prb_start  (prb_start),
    .n_prb      (n_prb),
    .sb_size    (sb_size),
    .beams      (beams),
    .sb_ce      (delay_ce),
    .sb_we      (delay_we),
    .sb_addr    (delay_addr),
    .sb_wdata   (delay_wdata),
    .sb_rdata   (sb_rdata),
    .done       (delay_done),
    .delays     (delays)
  );

  csie_quant u_quant (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (quant_start),
    .panel      (panel),
    .n_sb       (n_sb),
    .num_delays (num_delays),
    .beams      (beams),
    .delays     (delays),
    .sb_ce      (quant_ce),
    .sb_we      (quant_we),
    .sb_addr    (quant_addr),
    .sb_wdata   (quant_wdata),
    .sb_rdata   (sb_rdata),
    .rpt_valid  (quant_rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .done       (quant_done)
  );

  // subband memories, owned by one engine per state
  logic [3:0]   sb_ce;
  logic [3:0]   sb_we;
  logic [31:0]  sb_addr;
  logic [511:0] sb_wdata;

  if (SB_SELECT_REGISTERED) begin : g_sb_select
    // each memory's own flags {subband data, report, delay, accumulate}, equal to the decoded state
    always_comb
      for (int antenna = 0; antenna < 4; antenna++) begin
        sb_ce[antenna] = core_select[4*antenna] & subband_ce[antenna] | core_select[4*antenna+1] & delay_ce[antenna]
                       | core_select[4*antenna+2] & quant_ce[antenna];
        sb_we[antenna] = core_select[4*antenna] & subband_we[antenna] | core_select[4*antenna+1] & delay_we[antenna]
                       | core_select[4*antenna+2] & quant_we[antenna];
        sb_addr[8*antenna +: 8] = {8{core_select[4*antenna+3]}} & subband_addr[8*antenna +: 8]
                                | {8{core_select[4*antenna+1]}} & delay_addr[8*antenna +: 8]
                                | {8{core_select[4*antenna+2]}} & quant_addr[8*antenna +: 8];
        sb_wdata[128*antenna +: 128] = {128{core_select[4*antenna+3]}} & subband_wdata[128*antenna +: 128]
                                     | {128{core_select[4*antenna+1]}} & delay_wdata[128*antenna +: 128]
                                     | {128{core_select[4*antenna+2]}} & quant_wdata[128*antenna +: 128];
      end
  end else begin : g_sb_decode
    always_comb begin
      sb_ce = '0;
      sb_we = '0;
      sb_addr = subband_addr;
      sb_wdata = subband_wdata;
      case (core_state)
        ACCUMULATE: begin
          sb_ce = subband_ce;
          sb_we = subband_we;
        end
        DELAY: begin
          sb_ce = delay_ce;
          sb_we = delay_we;
          sb_addr = delay_addr;
          sb_wdata = delay_wdata;
        end
        REPORT: begin
          sb_ce = quant_ce;
          sb_we = quant_we;
          sb_addr = quant_addr;
          sb_wdata = quant_wdata;
        end
        default: ;
      endcase
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_subband_ram
    csie_sb_ram u_sb_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sb_ce[antenna]),
      .we      (sb_we[antenna]),
      .addr    (sb_addr[8*antenna +: 8]),
      .wdata   (sb_wdata[128*antenna +: 128]),
      .rdata   (sb_rdata[128*antenna +: 128])
    );
  end

endmodule
