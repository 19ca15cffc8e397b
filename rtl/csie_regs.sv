module csie_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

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

  output logic         cfg_enable,
  output logic [8:0]   cfg_prb_start,
  output logic [8:0]   cfg_n_prb,
  output logic [1:0]   cfg_sb_size,
  output logic [3:0]   cfg_scale,
  output logic [1:0]   cfg_panel,
  output logic [2:0]   cfg_num_delays,
  output logic [123:0] cfg_c_init,
  output logic [4:0]   cfg_n_sb,
  output logic         armed,
  output logic         arm_load,

  input  logic [2:0]   core_state,
  input  logic         core_ready,
  input  logic         core_len_error,
  input  logic         first_beat,
  input  logic         occ_done,
  input  logic         last_word,

  output logic         cov_req,
  output logic [9:0]   cov_entry,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data
);

  localparam logic [31:0] IDENTIFICATION = 32'h4353_4945;
  localparam int COV_ENTRIES = 528;

  typedef enum logic [1:0] {
    CROSS_STATUS,
    CROSS_OCC_COUNT,
    CROSS_COV
  } cross_kind_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ISSUE,
    SERVE_WAIT
  } serve_state_t;

  logic        req_valid;
  logic        req_write;
  logic [13:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // the byte lanes below the word address and the protection bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  awaddr_byte;
  logic [1:0]  araddr_byte;
  logic [2:0]  awprot_unused;
  logic [2:0]  arprot_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign awaddr_byte = s_axi_awaddr[1:0];
  assign araddr_byte = s_axi_araddr[1:0];
  assign awprot_unused = s_axi_awprot;
  assign arprot_unused = s_axi_arprot;

  csie_axi u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr[13:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[13:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_valid    (resp_valid),
    .resp_error    (resp_error),
    .resp_rdata    (resp_rdata)
  );

  // address decode
  logic [10:0] word;
  logic [9:0]  entry;
  logic        in_cov;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_prb_start;
  logic        hit_n_prb;
  logic        hit_sb_size;
  logic        hit_scale;
  logic        hit_panel;
  logic        hit_num_delays;
  logic [3:0]  hit_c_init;
  logic        hit_occ_count;
  logic        hit_cov;
  logic        hit_writable;
  logic        hit_clk_domain;

  assign word = req_addr[12:2];
  assign entry = req_addr[12:3];
  assign in_cov = req_addr[13];
  assign hit_id = !in_cov && word == 11'h000;
  assign hit_ctrl = !in_cov && word == 11'h001;
  assign hit_status = !in_cov && word == 11'h002;
  assign hit_irq_status = !in_cov && word == 11'h003;
  assign hit_prb_start = !in_cov && word == 11'h004;
  assign hit_n_prb = !in_cov && word == 11'h005;
  assign hit_sb_size = !in_cov && word == 11'h006;
  assign hit_scale = !in_cov && word == 11'h007;
  assign hit_panel = !in_cov && word == 11'h008;
  assign hit_num_delays = !in_cov && word == 11'h009;
  assign hit_occ_count = !in_cov && word == 11'h010;
  assign hit_cov = in_cov && entry < 10'(COV_ENTRIES);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      hit_c_init[t] = !in_cov && word == 11'(12 + t);
    end
  end

  assign hit_writable = hit_ctrl || hit_irq_status || hit_prb_start || hit_n_prb || hit_sb_size
                     || hit_scale || hit_panel || hit_num_delays || (|hit_c_init);
  assign hit_clk_domain = hit_status || hit_occ_count || hit_cov;

  // configuration registers
  logic         ctrl_enable;
  logic         ctrl_irq_enable;
  logic         irq_done;
  logic [8:0]   prb_start;
  logic [8:0]   n_prb;
  logic [1:0]   sb_size;
  logic [3:0]   scale;
  logic [1:0]   panel;
  logic [2:0]   num_delays;
  logic [30:0]  c_init [4];
  logic         write_strobe;
  logic         irq_clear;
  logic         done_event;

  assign write_strobe = req_valid && req_write;
  assign irq_clear = write_strobe && hit_irq_status && req_wstrb[0] && req_wdata[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      prb_start <= '0;
      n_prb <= 9'd1;
      sb_size <= '0;
      scale <= '0;
      panel <= '0;
      num_delays <= 3'd1;
      for (int t = 0; t < 4; t++) begin
        c_init[t] <= '0;
      end
    end else begin
      if (write_strobe && hit_ctrl && req_wstrb[0]) begin
        ctrl_enable <= req_wdata[0];
        ctrl_irq_enable <= req_wdata[1];
      end
      if (write_strobe && hit_prb_start && req_wstrb[0]) begin
        prb_start[7:0] <= req_wdata[7:0];
      end
      if (write_strobe && hit_prb_start && req_wstrb[1]) begin
        prb_start[8] <= req_wdata[8];
      end
      if (write_strobe && hit_n_prb && req_wstrb[0]) begin
        n_prb[7:0] <= req_wdata[7:0];
      end
      if (write_strobe && hit_n_prb && req_wstrb[1]) begin
        n_prb[8] <= req_wdata[8];
      end
      if (write_strobe && hit_sb_size && req_wstrb[0]) begin
        sb_size <= req_wdata[1:0];
      end
      if (write_strobe && hit_scale && req_wstrb[0]) begin
        scale <= req_wdata[3:0];
      end
      if (write_strobe && hit_panel && req_wstrb[0]) begin
        panel <= req_wdata[1:0];
      end
      if (write_strobe && hit_num_delays && req_wstrb[0]) begin
        num_delays <= req_wdata[2:0];
      end
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe && hit_c_init[t] && req_wstrb[b]) begin
            c_init[t][8*b +: 7] <= req_wdata[8*b +: 7];
            if (b < 3) begin
              c_init[t][8*b+7] <= req_wdata[8*b+7];
            end
          end
        end
      end
    end
  end

  // interrupt
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_done <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_done <= done_event || (irq_done && !irq_clear);
      irq <= ctrl_irq_enable && irq_done;
    end
  end

  assign cfg_enable = ctrl_enable;

  // configuration check
  logic [9:0] band_end;
  logic [9:0] band_limit;
  logic [2:0] subband_shift;
  logic [7:0] first_subband;
  logic [7:0] last_subband;
  logic [7:0] subband_count;
  logic       range_ok;
  logic       cfg_valid;
  logic [4:0] n_sb;

  assign band_end = {1'b0, prb_start} + {1'b0, n_prb} - 10'd1;
  assign band_limit = {1'b0, prb_start} + {1'b0, n_prb};
  assign subband_shift = {1'b0, sb_size} + 3'd2;
  assign first_subband = 8'({1'b0, prb_start} >> subband_shift);
  assign last_subband = 8'(band_end >> subband_shift);
  assign subband_count = last_subband - first_subband + 8'd1;
  assign range_ok = prb_start <= 9'd274
                 && n_prb >= 9'd1
                 && n_prb <= 9'd273
                 && band_limit <= 10'd275
                 && panel <= 2'd2
                 && num_delays >= 3'd1
                 && num_delays <= 3'd4
                 && subband_count <= 8'd19
                 && {5'd0, num_delays} <= subband_count;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_valid <= 1'b1;
      n_sb <= 5'd1;
    end else begin
      cfg_valid <= range_ok;
      n_sb <= subband_count[4:0];
    end
  end

  // arm: the whole configuration is copied into the clk domain in one cycle
  logic arm_request;
  logic arm_take;
  logic core_idle;

  // the request lasts one axi_clk cycle, so the clk side sees it on two edges; the first edge that takes it
  // sets armed, which turns the second away
  assign arm_request = write_strobe && hit_ctrl && req_wstrb[0] && req_wdata[2];
  assign core_idle = core_state == 3'd0;
  assign arm_take = arm_request && core_idle && !armed && cfg_valid && axi_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      arm_load <= 1'b0;
    end else begin
      arm_load <= arm_take;
      if (arm_take) begin
        armed <= 1'b1;
      end else if (first_beat) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_take) begin
      cfg_prb_start <= prb_start;
      cfg_n_prb <= n_prb;
      cfg_sb_size <= sb_size;
      cfg_scale <= scale;
      cfg_panel <= panel;
      cfg_num_delays <= num_delays;
      cfg_c_init <= {c_init[3], c_init[2], c_init[1], c_init[0]};
      cfg_n_sb <= n_sb;
    end
  end

  // crossing request, axi side
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        crossing;
  logic        cross_start;
  cross_kind_t cross_kind;
  logic [9:0]  cross_entry;
  logic        cross_upper;
  logic [31:0] cross_result;
  logic        cross_error;

  assign cross_start = req_valid && !req_write && hit_clk_domain && rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !rst_n) begin
      request_toggle <= 1'b0;
    end else if (cross_start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (cross_start) begin
      cross_entry <= entry;
      cross_upper <= req_addr[2];
      if (hit_status) begin
        cross_kind <= CROSS_STATUS;
      end else if (hit_occ_count) begin
        cross_kind <= CROSS_OCC_COUNT;
      end else begin
        cross_kind <= CROSS_COV;
      end
    end
  end

  // response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      crossing <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      if (cross_start) begin
        crossing <= 1'b1;
      end else if (req_valid) begin
        resp_valid <= 1'b1;
      end else if (crossing && (!rst_n || request_toggle == acknowledge_toggle)) begin
        crossing <= 1'b0;
        resp_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (req_valid && req_write) begin
      resp_error <= !hit_writable;
    end else if (req_valid) begin
      resp_error <= !(hit_writable || hit_id || hit_clk_domain) || (hit_clk_domain && !rst_n);
      unique case (1'b1)
        hit_id:         resp_rdata <= IDENTIFICATION;
        hit_ctrl:       resp_rdata <= {30'd0, ctrl_irq_enable, ctrl_enable};
        hit_irq_status: resp_rdata <= {31'd0, irq_done};
        hit_prb_start:  resp_rdata <= {23'd0, prb_start};
        hit_n_prb:      resp_rdata <= {23'd0, n_prb};
        hit_sb_size:    resp_rdata <= {30'd0, sb_size};
        hit_scale:      resp_rdata <= {28'd0, scale};
        hit_panel:      resp_rdata <= {30'd0, panel};
        hit_num_delays: resp_rdata <= {29'd0, num_delays};
        hit_c_init[0]:  resp_rdata <= {1'b0, c_init[0]};
        hit_c_init[1]:  resp_rdata <= {1'b0, c_init[1]};
        hit_c_init[2]:  resp_rdata <= {1'b0, c_init[2]};
        hit_c_init[3]:  resp_rdata <= {1'b0, c_init[3]};
        default:        resp_rdata <= '0;
      endcase
    end else if (crossing && !rst_n) begin
      resp_error <= 1'b1;
      resp_rdata <= '0;
    end else if (crossing) begin
      resp_error <= cross_error;
      resp_rdata <= cross_result;
    end
  end

  // occasion counter and done event
  logic [15:0] occ_count;
  logic        word_taken;
  logic        word_counted;
  logic        done_first;
  logic        done_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_count <= '0;
    end else if (occ_done) begin
      occ_count <= occ_count + 16'd1;
    end
  end

  // the done event starts at the ports' handshake of the last report word, which can complete on the two
  // edges after the rst_n pin falls, and is cleared only with IRQ_STATUS; word_counted keeps it in step with
  // occ_done
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      word_taken <= 1'b0;
      word_counted <= 1'b0;
      done_first <= 1'b0;
      done_second <= 1'b0;
    end else begin
      word_taken <= last_word;
      word_counted <= word_taken;
      done_first <= word_counted;
      done_second <= done_first;
    end
  end

  // held for two clk cycles to be seen by exactly one axi_clk edge
  assign done_event = done_first || done_second;

  // crossing request, clk side
  serve_state_t serve_state;
  logic         pending;
  logic         cov_blocked;
  logic         cancelled;
  logic [31:0]  status_word;
  logic [31:0]  cov_word;

  assign pending = request_toggle != acknowledge_toggle && axi_rst_n;
  assign cov_blocked = core_state == 3'd1 || core_state == 3'd2;
  assign status_word = {16'd0, 8'(LANES), 1'b0, armed, core_len_error, !cfg_valid, core_ready, core_state};
  assign cov_word = cross_upper ? cov_data[63:32] : cov_data[31:0];
  // gated by the live state because the first element beat can move the core into
  // accumulate in the very cycle the request would leave
  assign cov_req = serve_state == SERVE_ISSUE && !cov_blocked && axi_rst_n && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      cancelled <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (pending && cross_kind == CROSS_COV) begin
            serve_state <= SERVE_ISSUE;
          end
        end
        SERVE_ISSUE: begin
          cancelled <= 1'b0;
          if (!axi_rst_n || cov_blocked) begin
            serve_state <= SERVE_IDLE;
          end else begin
            serve_state <= SERVE_WAIT;
          end
        end
        SERVE_WAIT: begin
          // the answer to a read cut off by an axi reset is still taken, then dropped
          if (!axi_rst_n) begin
            cancelled <= 1'b1;
          end
          if (cov_valid) begin
            serve_state <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (serve_state == SERVE_IDLE && pending && cross_kind != CROSS_COV) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end else if (serve_state == SERVE_ISSUE && cov_blocked) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end else if (serve_state == SERVE_WAIT && cov_valid && !cancelled) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_state == SERVE_IDLE && pending) begin
      cov_entry <= cross_entry;
      cross_error <= 1'b0;
      if (cross_kind == CROSS_STATUS) begin
        cross_result <= status_word;
      end else begin
        cross_result <= {16'd0, occ_count};
      end
    end else if (serve_state == SERVE_ISSUE && cov_blocked) begin
      cross_error <= 1'b1;
      cross_result <= '0;
    end else if (serve_state == SERVE_WAIT && cov_valid) begin
      // issued before the first beat, so the zero pass waited for it: the old entry
      cross_error <= 1'b0;
      cross_result <= cov_word;
    end
  end

endmodule
