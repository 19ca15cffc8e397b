`timescale 1ns/1ps

module csie_tb;

  // outputs are sampled this many ps before each rising edge
  localparam int LEAD_PS = 20;

  localparam int MAX_BEATS = 273 * 32;
  localparam int COV_ENTRIES = 528;
  localparam int MAX_WORDS = 18;

  localparam logic [13:0] A_ID = 14'h0000;
  localparam logic [13:0] A_CTRL = 14'h0004;
  localparam logic [13:0] A_STATUS = 14'h0008;
  localparam logic [13:0] A_IRQ = 14'h000C;
  localparam logic [13:0] A_PRB_START = 14'h0010;
  localparam logic [13:0] A_N_PRB = 14'h0014;
  localparam logic [13:0] A_SB_SIZE = 14'h0018;
  localparam logic [13:0] A_SCALE = 14'h001C;
  localparam logic [13:0] A_PANEL = 14'h0020;
  localparam logic [13:0] A_NUM_DELAYS = 14'h0024;
  localparam logic [13:0] A_C_INIT0 = 14'h0030;
  localparam logic [13:0] A_OCC_COUNT = 14'h0040;
  localparam logic [13:0] A_COV = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h43534945;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ports

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic elem_valid;
  logic elem_ready;
  logic [127:0] elem_data;
  logic elem_last;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic [13:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // the design under test: csie, or csie16 with CSIE_DUT_CSIE16 defined
`ifdef CSIE_DUT_CSIE16
  csie16 dut (
`else
  csie dut (
`endif
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_data(elem_data),
    .elem_last(elem_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name;
  string cases_dir;
  int seed;
  int max_errors;
  int error_count;
  longint watchdog_cycles;
  real period_ns;
  int half_ps;
  longint clk_cycle;
  bit judging;
  int lanes;

  // times of the last rising edges, and rising edges of each clock since its reset pin last fell or rose
  realtime clk_rise_at = 0.0;
  realtime axi_rise_at = 0.0;
  int rst_low_edges;
  int rst_high_edges;
  int axi_rst_low_edges;
  int axi_rst_high_edges;

  // arm bookkeeping: a taken arm not yet used by a first beat, idle with no arm, and the elem_ready deadline
  bit arm_expected;
  bit unarmed_idle;
  longint arm_accept_cycle;
  bit arm_watch;
  bit ready_seen;
  longint ready_seen_cycle;
  longint arm_deadline;
  longint axi_b_cycle;

  // elem_ready watch over a window with the block armed and disabled
  bit ready_low_watch;
  longint ready_low_stop;

  event drive_ev;
  event sample_ev;
  event axi_drive_ev;
  event axi_sample_ev;

  string phase = "reset";

  task automatic note(input string what);
    phase = what;
    $display("%0d: %s", clk_cycle, what);
  endtask

  task automatic fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, clk_cycle, $time);
    if (error_count >= max_errors) begin
      $fatal(1, "BENCH FAIL %s", reason);
    end
  endtask

  // random numbers

  logic [31:0] rng_main;
  logic [31:0] rng_source;
  logic [31:0] rng_sink;
  logic [31:0] rng_axi;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [31:0] rand_main();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand_main() % (high - low + 1));
  endfunction

  // clocks

  task automatic clock_loop();
    forever begin
      #((half_ps - LEAD_PS) * 1ps);
      ->sample_ev;
      if (!axi_clk) ->axi_sample_ev;
      #(LEAD_PS * 1ps);
      clk_rise_at = $realtime;
      if (rst_n) rst_high_edges++;
      else rst_low_edges++;
      if (!axi_clk) begin
        axi_rise_at = $realtime;
        if (axi_rst_n) axi_rst_high_edges++;
        else axi_rst_low_edges++;
      end
      clk = 1'b1;
      axi_clk = !axi_clk;
      clk_cycle++;
      #(half_ps * 1ps);
      clk = 1'b0;
      ->drive_ev;
      if (axi_clk) ->axi_drive_ev;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_ev);
  endtask

  task automatic wait_axi_cycles(input int count);
    repeat (count) @(axi_drive_ev);
  endtask

  // test cases

  int case_beats[2];
  int case_words[2];
  logic [31:0] case_cfg[2][10];
  logic [31:0] case_len_error[2];
  logic [31:0] case_cfg_error[2];
  string case_name[2];
  logic [127:0] elem_mem[0:2*MAX_BEATS-1];
  logic last_mem[0:2*MAX_BEATS-1];
  logic [63:0] cov_mem[0:2*COV_ENTRIES-1];
  logic [63:0] rpt_mem[0:2*MAX_WORDS-1];
  logic [31:0] cfg_mem[0:9];
  logic [31:0] meta_mem[0:3];

  function automatic int n_sb_of(input logic [31:0] prb_start, input logic [31:0] n_prb, input logic [31:0] sb_size);
    int p;
    p = 4 << sb_size[1:0];
    return (int'(prb_start) + int'(n_prb) - 1) / p - int'(prb_start) / p + 1;
  endfunction

  task automatic load_case(input int slot, input string name);
    string path;
    path = {cases_dir, "/", name, "/"};
    case_name[slot] = name;
    meta_mem[3] = 32'hA5A5_0F0F;
    $readmemh({path, "meta.hex"}, meta_mem, 0, 3);
    if (meta_mem[3] === 32'hA5A5_0F0F || $isunknown(meta_mem[3])) fail({"case ", name, ": meta.hex short or missing"});
    cfg_mem[9] = 32'hA5A5_0F0F;
    $readmemh({path, "cfg.hex"}, cfg_mem, 0, 9);
    if (cfg_mem[9] === 32'hA5A5_0F0F || $isunknown(cfg_mem[9])) fail({"case ", name, ": cfg.hex short or missing"});
    for (int i = 0; i < 10; i++) case_cfg[slot][i] = cfg_mem[i];
    case_beats[slot] = int'(meta_mem[0]);
    case_words[slot] = int'(meta_mem[1]);
    case_len_error[slot] = meta_mem[2];
    case_cfg_error[slot] = meta_mem[3];
    if (case_beats[slot] > MAX_BEATS || case_words[slot] > MAX_WORDS) fail({"case ", name, ": meta.hex out of range"});
    if (case_cfg_error[slot] == 0) begin
      if (case_beats[slot] != 32 * int'(cfg_mem[1])) fail({"case ", name, ": beats differ from 32 N_PRB"});
      if (case_words[slot] != 2 + 4 * int'(cfg_mem[5])) fail({"case ", name, ": report words differ from 2 + 4M"});
      elem_mem[slot*MAX_BEATS+case_beats[slot]-1] = {4{32'h5A5A_C3C3}};
      $readmemh({path, "elem.hex"}, elem_mem, slot * MAX_BEATS, slot * MAX_BEATS + case_beats[slot] - 1);
      if (elem_mem[slot*MAX_BEATS+case_beats[slot]-1] === {4{32'h5A5A_C3C3}}) fail({"case ", name, ": elem.hex short"});
      $readmemh({path, "last.hex"}, last_mem, slot * MAX_BEATS, slot * MAX_BEATS + case_beats[slot] - 1);
      cov_mem[slot*COV_ENTRIES+COV_ENTRIES-1] = {2{32'h5A5A_C3C3}};
      $readmemh({path, "cov.hex"}, cov_mem, slot * COV_ENTRIES, slot * COV_ENTRIES + COV_ENTRIES - 1);
      if (cov_mem[slot*COV_ENTRIES+COV_ENTRIES-1] === {2{32'h5A5A_C3C3}}) fail({"case ", name, ": cov.hex short"});
      rpt_mem[slot*MAX_WORDS+case_words[slot]-1] = {2{32'h5A5A_C3C3}};
      $readmemh({path, "rpt.hex"}, rpt_mem, slot * MAX_WORDS, slot * MAX_WORDS + case_words[slot] - 1);
      if (rpt_mem[slot*MAX_WORDS+case_words[slot]-1] === {2{32'h5A5A_C3C3}}) fail({"case ", name, ": rpt.hex short"});
    end
  endtask

  // resets

  int rst_count;
  int axi_rst_count;
  longint rst_assert_cycle;

  // handshake outputs before the first three edges after the last fall of each pin
  logic [1:0] core_fall_seen[3];
  logic [5:0] axi_fall_seen[3];

  always @(negedge rst_n) begin
    rst_count++;
    rst_low_edges = 0;
    elem_valid = 1'b0;
    arm_watch = 1'b0;
  end

  always @(posedge rst_n) begin
    rst_high_edges = 0;
    arm_expected = 1'b0;
    unarmed_idle = 1'b1;
  end

  always @(negedge axi_rst_n) begin
    axi_rst_count++;
    axi_rst_low_edges = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  always @(posedge axi_rst_n) axi_rst_high_edges = 0;

  // the synchronized reset holds the outputs low from the third edge after the fall to the third after the rise
  function automatic bit core_reset_window();
    return rst_n ? rst_high_edges <= 2 : rst_low_edges >= 2;
  endfunction

  function automatic bit axi_reset_window();
    return axi_rst_n ? axi_rst_high_edges <= 2 : axi_rst_low_edges >= 2;
  endfunction

  // handshake outputs change only at a rising edge of their own clock

  localparam real SETTLE_NS = 0.010;

  always @(elem_ready or rpt_valid) begin
    if (judging && $realtime > clk_rise_at + SETTLE_NS)
      fail($sformatf("elem_ready %b, rpt_valid %b changed %0d ps after the last clk rising edge", elem_ready, rpt_valid,
                     int'(($realtime - clk_rise_at) * 1000.0)));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid or irq) begin
    if (judging && $realtime > axi_rise_at + SETTLE_NS)
      fail($sformatf("awready wready bvalid arready rvalid irq %b changed %0d ps after the last axi_clk rising edge",
                     {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq},
                     int'(($realtime - axi_rise_at) * 1000.0)));
  end

  // a random point of a clk cycle, away from both edges and the sample point
  function automatic int cycle_offset();
    int offset;
    offset = rand_range(30, 2 * half_ps - LEAD_PS - 30);
    if (offset > half_ps - 30 && offset < half_ps + 30) offset = half_ps + 30;
    return offset;
  endfunction

  // each pin stays low for its length in clk cycles and less than one cycle more
  task automatic release_pin(input bit core, input int cycles, input int fall);
    int rise;
    rise = cycle_offset();
    repeat (rise > fall ? cycles : cycles + 1) @(posedge clk);
    #(rise * 1ps);
    if (core) rst_n = 1'b1;
    else axi_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit axi, input int core_cycles, input int axi_cycles);
    int fall;
    @(posedge clk);
    fall = cycle_offset();
    #(fall * 1ps);
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    if (core) rst_assert_cycle = clk_cycle;
    fork
      if (core) release_pin(1'b1, core_cycles, fall);
      if (axi) release_pin(1'b0, 2 * axi_cycles, fall);
    join
  endtask

  // element source

  int elem_gap_pct;
  bit stream_abort;
  int beats_accepted;
  int pending_reports;
  bit elem_forbidden;
  longint occ_first_beat;
  longint occ_last_beat;
  longint occ_first_rpt;
  bit occ_reported;
  longint occ_reported_cycle;
  int occ_count_expected;

  logic [63:0] rpt_expect[$];
  string rpt_label[$];
  bit rpt_final[$];

  task automatic drive_idle_elem();
    elem_valid = 1'b0;
    rng_source = xorshift(rng_source);
    elem_data = {rng_source, ~rng_source, rng_source ^ 32'h1234_5678, rng_source + 32'h9E37_79B9};
    elem_last = rng_source[7];
  endtask

  task automatic queue_report(input int slot);
    for (int w = 0; w < case_words[slot]; w++) begin
      rpt_expect.push_back(rpt_mem[slot*MAX_WORDS+w]);
      rpt_label.push_back($sformatf("word %0d of case %s", w, case_name[slot]));
      rpt_final.push_back(w == case_words[slot] - 1);
    end
  endtask

  // processes woken at one sample point may run in either order, so a mark that the monitor or the stream
  // process sets there is taken by other processes only from the next time step on
  function automatic bit occasion_reported();
    return occ_reported && occ_reported_cycle < clk_cycle;
  endfunction

  task automatic new_occasion();
    stream_abort = 1'b0;
    beats_accepted = 0;
    occ_first_beat = -1;
    occ_last_beat = -1;
    occ_first_rpt = -1;
    occ_reported = 1'b0;
  endtask

  // streams one occasion and returns early on abort_stream
  task automatic stream_case(input int slot);
    int beat;
    bit offering;
    int base;
    longint progress;
    base = slot * MAX_BEATS;
    beat = 0;
    offering = 1'b0;
    new_occasion();
    queue_report(slot);
    progress = clk_cycle;
    while (beat < case_beats[slot]) begin
      @(drive_ev);
      if (stream_abort) break;
      if (clk_cycle - progress > 20000) begin
        fail($sformatf("case %s: no element beat accepted for 20000 clk cycles after beat %0d", case_name[slot], beat));
        break;
      end
      if (!offering) begin
        rng_source = xorshift(rng_source);
        if (elem_gap_pct == 0 || (rng_source % 100) >= elem_gap_pct) begin
          elem_valid = 1'b1;
          elem_data = elem_mem[base+beat];
          elem_last = last_mem[base+beat];
          offering = 1'b1;
        end else begin
          drive_idle_elem();
        end
      end
      @(sample_ev);
      if (stream_abort) break;
      if (elem_valid && elem_ready === 1'b1) begin
        if (beat == 0) begin
          occ_first_beat = clk_cycle;
          if (!arm_expected) fail($sformatf("case %s: first element beat accepted without a taken arm", case_name[slot]));
          else if (clk_cycle <= arm_accept_cycle)
            fail($sformatf("case %s: first element beat accepted on or before the edge that accepted the arm", case_name[slot]));
          unarmed_idle = 1'b0;
          arm_expected = 1'b0;
        end
        beat++;
        beats_accepted = beat;
        offering = 1'b0;
        progress = clk_cycle;
        if (beat == case_beats[slot]) begin
          occ_last_beat = clk_cycle;
          pending_reports++;
        end
      end
    end
    @(drive_ev);
    drive_idle_elem();
  endtask

  task automatic abort_stream();
    stream_abort = 1'b1;
  endtask

  // report sink and clk-side checks

  int rpt_ready_pct;
  bit rpt_hold;
  bit sink_manual;
  int rpt_words_seen;
  longint rpt_pop_cycle;
  bit hold_rpt;
  logic [63:0] held_rpt_data;
  logic held_rpt_last;
  int held_rst_count;

  task automatic sink_loop();
    forever begin
      @(drive_ev);
      rng_sink = xorshift(rng_sink);
      if (!sink_manual) rpt_ready = !rpt_hold && (rpt_ready_pct >= 100 || (rng_sink % 100) < rpt_ready_pct);
    end
  endtask

  task automatic clear_expectations();
    rpt_expect.delete();
    rpt_label.delete();
    rpt_final.delete();
    pending_reports = 0;
  endtask

  task automatic clk_monitor();
    forever begin
      @(sample_ev);
      if (!judging) continue;
      if (!rst_n && rst_low_edges <= 2) core_fall_seen[rst_low_edges] = {elem_ready, rpt_valid};
      if (core_reset_window()) begin
        if (elem_ready !== 1'b0 || rpt_valid !== 1'b0)
          fail($sformatf("elem_ready %b, rpt_valid %b before clk edge %0d after rst_n %s, expected 0", elem_ready, rpt_valid,
                         rst_n ? rst_high_edges + 1 : rst_low_edges + 1, rst_n ? "rose" : "fell"));
        hold_rpt = 1'b0;
        continue;
      end
      if ($isunknown({elem_ready, rpt_valid})) fail("elem_ready or rpt_valid unknown after reset");
      if (unarmed_idle && elem_ready === 1'b1) fail("elem_ready high in idle without a taken arm");
      if (elem_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        ready_seen_cycle = clk_cycle;
      end
      if (arm_watch && ready_seen) arm_watch = 1'b0;
      if (arm_watch && clk_cycle >= arm_deadline) begin
        fail($sformatf("elem_ready still low %0d clk cycles after the arm's write response", arm_deadline - axi_b_cycle - 1));
        arm_watch = 1'b0;
      end
      if (hold_rpt && held_rst_count == rst_count) begin
        if (rpt_valid !== 1'b1 || rpt_data !== held_rpt_data || rpt_last !== held_rpt_last)
          fail("report word changed or withdrawn before it was accepted");
      end
      if (elem_valid && elem_ready === 1'b1) begin
        if (elem_forbidden) fail("element beat accepted while the configuration is out of range or the block disabled");
        // the stream process may already have counted this beat, the last of its occasion, as pending
        if (pending_reports > 0 && occ_last_beat != clk_cycle) fail("element beat accepted before the previous report was sent");
      end
      if (rpt_valid === 1'b1) begin
        if (occ_first_rpt < 0) occ_first_rpt = clk_cycle;
        if ($isunknown({rpt_data, rpt_last})) fail("report word or rpt_last unknown while rpt_valid");
      end
      if (rpt_valid === 1'b1 && rpt_ready) begin
        rpt_words_seen++;
        if (rpt_expect.size() == 0) begin
          fail($sformatf("unexpected report word %h", rpt_data));
        end else begin
          if (rpt_data !== rpt_expect[0]) fail($sformatf("report %s: expected %h, got %h", rpt_label[0], rpt_expect[0], rpt_data));
          if (rpt_last !== rpt_final[0]) fail($sformatf("report %s: rpt_last %b", rpt_label[0], rpt_last));
          if (rpt_final[0]) begin
            if (pending_reports > 0) pending_reports--;
            occ_count_expected++;
            occ_reported = 1'b1;
            occ_reported_cycle = clk_cycle;
            unarmed_idle = 1'b1;
          end
          void'(rpt_expect.pop_front());
          rpt_pop_cycle = clk_cycle;
          void'(rpt_label.pop_front());
          void'(rpt_final.pop_front());
        end
      end
      hold_rpt = rpt_valid === 1'b1 && !rpt_ready;
      held_rpt_data = rpt_data;
      held_rpt_last = rpt_last;
      held_rst_count = rst_count;
    end
  endtask

  task automatic wait_report_done(input string what);
    longint start;
    start = clk_cycle;
    while (rpt_expect.size() != 0 || rpt_pop_cycle == clk_cycle) begin
      @(drive_ev);
      if (clk_cycle - start > 200000) begin
        fail({"report not complete: ", what});
        return;
      end
    end
  endtask

  task automatic wait_first_beat();
    while ((occ_first_beat < 0 || occ_first_beat == clk_cycle) && !stream_abort) @(drive_ev);
  endtask

  // AXI master

  int axi_bready_pct;
  int axi_rready_pct;
  longint axi_w_cycle;
  longint write_done_cycle;
  longint axi_ar_cycle;
  longint axi_r_cycle;
  longint axi_rvalid_cycle;

  task automatic axi_xfer(input bit do_write, input logic [13:0] waddr, input logic [31:0] wdata, input logic [3:0] wstrb,
                          input int aw_delay, input int w_delay, input bit do_read, input logic [13:0] raddr,
                          input int ar_delay, output logic [1:0] bresp, output logic [31:0] rdata,
                          output logic [1:0] rresp, output bit dropped);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycle;
    int start_rst;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    // 2'b11 marks an access without a response, also in two-state simulators
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = 32'h0;
    dropped = 1'b0;
    cycle = 0;
    start_rst = axi_rst_count;
    while (!(b_done && r_done)) begin
      @(axi_drive_ev);
      if (!axi_rst_n || axi_rst_count != start_rst) begin
        dropped = 1'b1;
        break;
      end
      rng_axi = xorshift(rng_axi);
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_awaddr = s_axi_awvalid ? waddr : rng_axi[13:0];
      s_axi_awprot = rng_axi[18:16];
      s_axi_wvalid = !w_done && cycle >= w_delay;
      s_axi_wdata = s_axi_wvalid ? wdata : ~rng_axi;
      s_axi_wstrb = s_axi_wvalid ? wstrb : rng_axi[23:20];
      s_axi_arvalid = !ar_done && cycle >= ar_delay;
      s_axi_araddr = s_axi_arvalid ? raddr : rng_axi[29:16];
      s_axi_arprot = rng_axi[26:24];
      s_axi_bready = axi_bready_pct >= 100 || int'(rng_axi[7:0]) % 100 < axi_bready_pct;
      s_axi_rready = axi_rready_pct >= 100 || int'(rng_axi[15:8]) % 100 < axi_rready_pct;
      @(axi_sample_ev);
      if (axi_rst_count != start_rst) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
        axi_w_cycle = clk_cycle;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_ar_cycle = clk_cycle;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        bresp = s_axi_bresp;
        b_done = 1'b1;
        axi_b_cycle = clk_cycle;
      end
      if (s_axi_rvalid === 1'b1 && axi_rvalid_cycle < axi_ar_cycle) axi_rvalid_cycle = clk_cycle;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        rdata = s_axi_rdata;
        rresp = s_axi_rresp;
        r_done = 1'b1;
        axi_r_cycle = clk_cycle;
      end
      cycle++;
      if (cycle > 2000) begin
        fail($sformatf("AXI access timed out (write %b %h, read %b %h)", do_write, waddr, do_read, raddr));
        break;
      end
    end
    if (!dropped) begin
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
  endtask

  task automatic axi_read(input logic [13:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    bit dropped;
    axi_xfer(1'b0, 14'h0, 32'h0, 4'h0, 0, 0, 1'b1, addr, 0, bresp, data, resp, dropped);
  endtask

  task automatic axi_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit dropped;
    axi_xfer(1'b1, addr, data, strb, 0, 0, 1'b0, 14'h0, 0, resp, rdata, rresp, dropped);
  endtask

  task automatic write_reg(input logic [13:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write to %h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic check_read(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("%s: read of %h answered %b, expected OKAY", what, addr, resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic check_write_error(input logic [13:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== SLVERR) fail($sformatf("write to read-only or unmapped %h answered %b, expected SLVERR", addr, resp));
  endtask

  task automatic check_read_error(input logic [13:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== SLVERR || data !== 32'h0) fail($sformatf("read of %h gave %h/%b, expected 0 with SLVERR", addr, data, resp));
  endtask

  // returns in the sample point before the edge that completes both address and data handshakes
  task automatic wait_write_accepted();
    bit address_seen;
    bit data_seen;
    address_seen = 1'b0;
    data_seen = 1'b0;
    while (!(address_seen && data_seen)) begin
      @(axi_sample_ev);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_seen = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_seen = 1'b1;
    end
    write_done_cycle = clk_cycle;
  endtask

  // AXI-side checks

  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit hold_b;
  bit hold_r;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  int held_axi_rst_count;
  logic [13:0] read_addr;

  task automatic axi_monitor();
    forever begin
      @(axi_sample_ev);
      if (!judging) continue;
      if (!axi_rst_n && axi_rst_low_edges <= 2)
        axi_fall_seen[axi_rst_low_edges] = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
      if (axi_reset_window() && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b0)
        fail($sformatf("awready wready bvalid arready rvalid irq %b before axi_clk edge %0d after axi_rst_n %s, expected 0",
                       {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq},
                       axi_rst_n ? axi_rst_high_edges + 1 : axi_rst_low_edges + 1, axi_rst_n ? "rose" : "fell"));
      if (!axi_rst_n || held_axi_rst_count != axi_rst_count || axi_reset_window()) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        hold_b = 1'b0;
        hold_r = 1'b0;
        held_axi_rst_count = axi_rst_count;
        if (!axi_rst_n || axi_reset_window()) continue;
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
        fail("AXI handshake output or irq unknown after reset");
      if (hold_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp)) fail("write response changed or withdrawn before bready");
      if (hold_r && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
        fail("read response changed or withdrawn before rready");
      if (s_axi_bvalid === 1'b1 && (b_count >= aw_count || b_count >= w_count)) fail("bvalid without an accepted write");
      if (s_axi_rvalid === 1'b1 && r_count >= ar_count) fail("rvalid without an accepted read");
      // covariance contents are undefined until an occasion has been reported
      if (s_axi_rvalid === 1'b1 && ($isunknown(s_axi_rresp) || ($isunknown(s_axi_rdata) && read_addr < A_COV)))
        fail($sformatf("read response of %h unknown: %h/%b", read_addr, s_axi_rdata, s_axi_rresp));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("write response unknown");
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_count++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_count++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_count++;
        read_addr = s_axi_araddr;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) b_count++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) r_count++;
      if (ar_count - r_count > 1 || aw_count - b_count > 1 || w_count - b_count > 1) fail("more than one AXI transaction accepted");
      hold_b = s_axi_bvalid === 1'b1 && !s_axi_bready;
      hold_r = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;
    end
  endtask

  // register access

  function automatic logic [13:0] cfg_addr(input int i);
    return i < 6 ? A_PRB_START + 14'(4 * i) : A_C_INIT0 + 14'(4 * (i - 6));
  endfunction

  function automatic logic [31:0] cfg_mask(input int i);
    case (i)
      0, 1: return 32'h1FF;
      2: return 32'h3;
      3: return 32'hF;
      4: return 32'h3;
      5: return 32'h7;
      default: return 32'h7FFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] cfg_reset(input int i);
    return (i == 1 || i == 5) ? 32'd1 : 32'd0;
  endfunction

  task automatic write_cfg(input int slot);
    for (int i = 0; i < 10; i++) write_reg(cfg_addr(i), case_cfg[slot][i]);
  endtask

  task automatic write_cfg_values(input logic [31:0] values[10]);
    for (int i = 0; i < 10; i++) write_reg(cfg_addr(i), values[i]);
  endtask

  task automatic check_cfg(input int slot, input string what);
    for (int i = 0; i < 10; i++) check_read(cfg_addr(i), case_cfg[slot][i], cfg_mask(i), what);
  endtask

  task automatic check_cfg_reset(input string what);
    check_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    check_read(A_IRQ, 32'h0, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 10; i++) check_read(cfg_addr(i), cfg_reset(i), 32'hFFFF_FFFF, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(A_STATUS, status, resp);
    if (resp !== OKAY) fail($sformatf("STATUS read answered %b", resp));
  endtask

  // state, cfg_error, len_error, armed and LANES, without ready
  task automatic check_status(input int state, input logic cfg_error, input logic len_error, input logic armed,
                              input string what);
    logic [31:0] expected;
    expected = {16'h0, 8'(lanes), 1'b0, armed, len_error, cfg_error, 1'b0, 3'(state)};
    check_read(A_STATUS, expected, 32'hFFFF_FFF7, what);
  endtask

  task automatic read_lanes();
    logic [31:0] status;
    read_status(status);
    lanes = int'(status[15:8]);
    if (!(lanes == 8 || lanes == 11 || lanes == 12 || lanes == 16)) fail($sformatf("STATUS lanes field %0d is not 8, 11, 12 or 16", lanes));
  endtask

  // covariance

  // a read whose address handshake is at clk edge A is refused when the first beat is accepted at A + 2 or earlier
  localparam int COV_BLOCK_EDGES = 2;

  int cov_prev_slot;
  bit cov_prev_known;

  function automatic int entry_index(input int i, input int j);
    return 32 * i - i * (i - 1) / 2 + (j - i);
  endfunction

  task automatic check_cov_entry(input int slot, input int k, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] expected;
    expected = cov_mem[slot*COV_ENTRIES+k];
    axi_read(A_COV + 14'(8 * k), data, resp);
    if (resp !== OKAY || data !== expected[31:0])
      fail($sformatf("%s: case %s covariance entry %0d I: expected %h OKAY, got %h resp %b", what, case_name[slot], k,
                     expected[31:0], data, resp));
    axi_read(A_COV + 14'(8 * k + 4), data, resp);
    if (resp !== OKAY || data !== expected[63:32])
      fail($sformatf("%s: case %s covariance entry %0d Q: expected %h OKAY, got %h resp %b", what, case_name[slot], k,
                     expected[63:32], data, resp));
  endtask

  task automatic check_cov_all(input int slot, input string what);
    for (int k = 0; k < COV_ENTRIES; k++) check_cov_entry(slot, k, what);
  endtask

  // corners, the diagonal and random entries
  task automatic check_cov_sampled(input int slot, input string what);
    check_cov_entry(slot, 0, what);
    check_cov_entry(slot, 1, what);
    check_cov_entry(slot, 31, what);
    check_cov_entry(slot, 32, what);
    check_cov_entry(slot, COV_ENTRIES - 2, what);
    check_cov_entry(slot, COV_ENTRIES - 1, what);
    for (int i = 0; i < 32; i += 5) check_cov_entry(slot, entry_index(i, i), what);
    for (int n = 0; n < 16; n++) check_cov_entry(slot, rand_range(0, COV_ENTRIES - 1), what);
  endtask

  // reads inside accumulate must fail, and reads before and after it must match; takes the read that just ended
  task automatic judge_cov_read(input int slot, input int k, input bit half, input logic [31:0] data, input logic [1:0] resp,
                                input string what);
    logic [63:0] entry;
    logic [31:0] expected;
    string name;
    string source;
    string when;
    longint ar;
    longint r;
    bit refused;
    bit in_report;
    bit after_last;
    bit must_refuse;
    bit known;
    ar = axi_ar_cycle;
    r = axi_r_cycle;
    name = $sformatf("covariance read of entry %0d %s", k, half ? "Q" : "I");
    when = $sformatf("read accepted at cycle %0d, first beat at %0d", ar, occ_first_beat);
    refused = occ_first_beat >= 0 && occ_first_beat <= ar + longint'(COV_BLOCK_EDGES);
    in_report = occ_first_rpt >= 0 && ar > occ_first_rpt;
    after_last = occ_last_beat >= 0 && r > occ_last_beat;
    must_refuse = refused && (occ_last_beat < 0 || r < occ_last_beat);
    if (in_report || after_last) begin
      entry = cov_mem[slot*COV_ENTRIES+k];
      source = case_name[slot];
      known = 1'b1;
    end else begin
      entry = cov_mem[cov_prev_slot*COV_ENTRIES+k];
      source = case_name[cov_prev_slot];
      known = cov_prev_known;
    end
    expected = half ? entry[63:32] : entry[31:0];

    if (resp === SLVERR) begin
      if (!refused || in_report)
        fail($sformatf("%s: %s answered SLVERR with data %h outside accumulate and beam, expected OKAY with %s (%s)", what, name, data,
                       known ? $sformatf("%h of case %s", expected, source) : "the previous entry", when));
      else if (data !== 32'h0) fail($sformatf("%s: %s answered SLVERR with data %h, expected 00000000", what, name, data));
    end else if (resp === OKAY) begin
      if (must_refuse)
        fail($sformatf("%s: %s answered OKAY with %h in accumulate, expected SLVERR with 00000000 (%s)", what, name, data, when));
      else if (known && data !== expected)
        fail($sformatf("%s: %s %s: expected %h of case %s, got %h (%s)", what, name,
                       in_report ? "in report" : after_last ? "after the last beat" : "before accumulate", expected, source, data, when));
    end else begin
      fail($sformatf("%s: %s answered %b", what, name, resp));
    end
  endtask

  task automatic check_cov_during(input int slot, input int k);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(A_COV + 14'(4 * k), data, resp);
    judge_cov_read(slot, k >> 1, k[0], data, resp, {"occasion ", case_name[slot]});
  endtask

  // an armed idle block, a read of entry k and beat 0 accepted offset clk edges after the read's address handshake
  task automatic cov_read_meets_beat(input int slot, input int offset, input int k, input bit half);
    logic [31:0] data;
    logic [1:0] resp;
    longint seen;
    string what;
    what = $sformatf("beat 0 of %s aimed %0d clk edges after the address handshake of a covariance read", case_name[slot], offset);
    arm_case(slot);
    wait_ready_seen();
    if (elem_valid || elem_ready !== 1'b1) fail({what, ": elem_ready low or a beat on offer before the read"});
    fork
      begin
        axi_read(A_COV + 14'(8 * k + 4 * half), data, resp);

        // no later read needs this occasion's covariance, so rst_n ends it once the refused read is answered
        if (offset <= COV_BLOCK_EDGES) begin
          abort_stream();
          core_reset_now(16);
        end
      end
      begin
        // the handshake is on the fourth clk edge after the sample point that first sees arvalid
        do @(sample_ev); while (s_axi_arvalid !== 1'b1);
        wait_cycles(offset + 2);
        stream_case(slot);
      end
    join

    seen = occ_first_beat - axi_ar_cycle;
    if (seen != longint'(offset)) fail($sformatf("%s: beat accepted %0d clk edges after the handshake", what, seen));
    judge_cov_read(slot, k, half, data, resp, what);

    if (offset <= COV_BLOCK_EDGES) begin
      check_after_core_reset(what);
      cov_prev_known = 1'b0;
    end else begin
      wait_report_done(what);
      after_occasion(slot, 1'b0, what);
      cov_prev_slot = slot;
      cov_prev_known = 1'b1;
    end
  endtask

  // occasions

  task automatic after_occasion(input int slot, input logic cfg_error, input string what);
    check_status(0, cfg_error, case_len_error[slot][0], 1'b0, what);
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, {what, ": OCC_COUNT"});
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, {what, ": IRQ_STATUS.done"});
    write_reg(A_IRQ, 32'h1);
    check_read(A_IRQ, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS after clear"});
  endtask

  task automatic run_case(input int slot, input bit full_cov);
    note({"occasion ", case_name[slot]});
    stream_case(slot);
    wait_report_done(case_name[slot]);
    after_occasion(slot, 1'b0, case_name[slot]);
    if (full_cov) check_cov_all(slot, case_name[slot]);
    else check_cov_sampled(slot, case_name[slot]);
    cov_prev_slot = slot;
    cov_prev_known = 1'b1;
  endtask

  // CTRL with arm set and the given enable and irq_enable bits; taken says whether the block must take the arm
  task automatic arm_block(input logic [31:0] ctrl, input logic [31:0] prb_start, input bit taken);
    ready_seen = 1'b0;
    fork
      write_reg(A_CTRL, ctrl | 32'h4);
      begin
        wait_write_accepted();
        if (taken) begin
          arm_expected = 1'b1;
          unarmed_idle = 1'b0;
          arm_accept_cycle = write_done_cycle;
        end
      end
    join
    if (taken && ctrl[0]) begin
      arm_deadline = axi_b_cycle + 1 + longint'(prb_start) / 2 + 8;
      arm_watch = 1'b1;
    end
  endtask

  task automatic arm_case(input int slot);
    arm_block(32'h1, case_cfg[slot][0], 1'b1);
  endtask

  task automatic check_armed(input logic expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[6] !== expected) fail($sformatf("%s: STATUS %h, expected armed %b", what, status, expected));
  endtask

  task automatic start_block(input int slot);
    write_cfg(slot);
    arm_case(slot);
  endtask

  // initial reset and defaults

  task automatic power_on();
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    elem_valid = 1'b0;
    elem_data = 128'h0;
    elem_last = 1'b0;
    rpt_ready = 1'b0;
    s_axi_awaddr = 14'h0;
    s_axi_awprot = 3'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 14'h0;
    s_axi_arprot = 3'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'h0;
    judging = 1'b0;
    clk_cycle = 0;
    error_count = 0;
    rst_count = 0;
    rst_assert_cycle = -1;
    axi_rst_count = 0;
    held_axi_rst_count = 0;
    held_rst_count = 0;
    read_addr = 14'h0;
    elem_gap_pct = 0;
    stream_abort = 1'b0;
    beats_accepted = 0;
    pending_reports = 0;
    elem_forbidden = 1'b0;
    occ_first_beat = -1;
    occ_last_beat = -1;
    occ_first_rpt = -1;
    occ_reported = 1'b0;
    occ_reported_cycle = 0;
    occ_count_expected = 0;
    rpt_ready_pct = 100;
    rpt_hold = 1'b0;
    sink_manual = 1'b0;
    rpt_words_seen = 0;
    rpt_pop_cycle = -1;
    hold_rpt = 1'b0;
    hold_b = 1'b0;
    hold_r = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    axi_bready_pct = 100;
    axi_rready_pct = 100;
    axi_w_cycle = 0;
    write_done_cycle = 0;
    axi_ar_cycle = 0;
    axi_r_cycle = 0;
    axi_rvalid_cycle = 0;
    cov_prev_slot = 0;
    cov_prev_known = 1'b0;
    lanes = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    axi_rst_low_edges = 0;
    axi_rst_high_edges = 0;
    arm_expected = 1'b0;
    unarmed_idle = 1'b1;
    arm_accept_cycle = 0;
    arm_watch = 1'b0;
    ready_seen = 1'b0;
    ready_seen_cycle = 0;
    ready_low_watch = 1'b0;
    ready_low_stop = -1;
    arm_deadline = 0;
    axi_b_cycle = 0;
  endtask

  // the bench judges nothing until both resets have acted for a few cycles, because
  // gate-level runs start from random state
  task automatic initial_reset();
    wait_cycles(6);
    judging = 1'b1;
    wait_cycles(14);
    @(posedge clk);
    #(30ps);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(2);
    occ_count_expected = 0;
    read_lanes();
  endtask

  // workload

  task automatic test_workload();
    longint cycles;
    load_case(0, "workload");
    elem_gap_pct = 0;
    rpt_ready_pct = 100;
    write_cfg(0);

    note("streaming starts in the clk cycle after the arm write is accepted");
    fork
      arm_case(0);
      begin
        wait_write_accepted();
        stream_case(0);
      end
    join
    wait_report_done("workload");
    $display("%0d: last beat at clk cycle %0d, last report word at %0d, %0d cycles later", clk_cycle, occ_last_beat,
             rpt_pop_cycle, rpt_pop_cycle - occ_last_beat);
    cycles = occ_last_beat - occ_first_beat;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE occasion_cycles %0d", cycles);
    if (cycles * lanes > 584000) fail($sformatf("occasion_cycles x LANES = %0d exceeds 584000", cycles * lanes));
    after_occasion(0, 1'b0, "workload");
    check_cov_all(0, "workload");
  endtask

  // partial subbands

  task automatic test_partial();
    load_case(0, "partial32");
    load_case(1, "partialfirst");
    start_block(0);
    run_case(0, 1'b1);

    note("mixed configuration: partialfirst armed, then C_INIT of partial32, the first beat, PRB_START of partial32");
    write_cfg(1);
    arm_case(1);
    elem_gap_pct = 10;
    rpt_ready_pct = 70;
    for (int i = 6; i < 9; i++) write_reg(cfg_addr(i), case_cfg[0][i]);
    fork
      write_reg(cfg_addr(9), case_cfg[0][9]);
      begin
        wait_write_accepted();
        fork
          stream_case(1);
          begin
            wait_first_beat();
            write_reg(A_PRB_START, case_cfg[0][0]);
          end
        join
      end
    join
    wait_report_done("partialfirst with partial32 written after the arm");
    after_occasion(1, 1'b0, "partialfirst with partial32 written after the arm");
    check_cov_all(1, "partialfirst with partial32 written after the arm");
  endtask

  // small occasions with back-pressure, covariance reads and configuration writes inside

  task automatic garbage_cfg();
    logic [31:0] values[10];
    for (int i = 0; i < 10; i++) values[i] = rand_main() & cfg_mask(i);
    values[4] = 32'd3;
    write_cfg_values(values);
  endtask

  task automatic test_stress();
    string names[6];
    int order[6];
    int slot;
    int next;
    names = '{"small0", "small1", "small2", "small3", "small4", "small5"};
    for (int i = 0; i < 6; i++) order[i] = i;
    for (int i = 5; i > 0; i--) begin
      int j;
      int t;
      j = rand_range(0, i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    load_case(0, names[order[0]]);
    write_cfg(0);
    for (int n = 0; n < 6; n++) begin
      slot = n % 2;
      next = 1 - slot;
      if (n < 5) load_case(next, names[order[n+1]]);
      note({"occasion ", case_name[slot]});
      elem_gap_pct = rand_range(0, 60);
      rpt_ready_pct = rand_range(15, 100);
      axi_rready_pct = rand_range(40, 100);
      axi_bready_pct = rand_range(40, 100);
      fork
        stream_case(slot);
        begin
          logic [31:0] status;

          // beats on offer before the arm, and configuration writes right after its response
          wait_cycles(rand_range(0, 40));
          arm_case(slot);
          garbage_cfg();

          wait_first_beat();
          read_status(status);
          if (axi_ar_cycle > occ_first_beat + 8 && status[6] !== 1'b0)
            fail($sformatf("STATUS %h after the first beat: expected armed 0", status));
          if (axi_ar_cycle > occ_first_beat + 8 && (occ_last_beat < 0 || axi_r_cycle < occ_last_beat)) begin
            if (status[2:0] !== 3'd1 || status[3] !== 1'b0)
              fail($sformatf("STATUS %h in accumulate: expected state 1 and ready 0", status));
          end

          // an arm inside the occasion is ignored
          arm_block(32'h1, 32'h0, 1'b0);
          check_armed(1'b0, "arm inside an occasion");
          if (n < 5) write_cfg(next);
          while (!occasion_reported()) check_cov_during(slot, rand_range(0, 2 * COV_ENTRIES - 1));
        end
      join
      wait_report_done(case_name[slot]);
      axi_rready_pct = 100;
      axi_bready_pct = 100;
      after_occasion(slot, n == 5, case_name[slot]);
      if (n == 0 || n == 5) check_cov_all(slot, case_name[slot]);
      else check_cov_sampled(slot, case_name[slot]);
      cov_prev_slot = slot;
      cov_prev_known = 1'b1;
    end
  endtask

  // exceptional cases

  task automatic expect_refused(input logic [31:0] values[10], input bit cfg_error, input string what);
    logic [31:0] status;
    write_reg(A_CTRL, 32'h0);
    elem_forbidden = 1'b1;
    write_cfg_values(values);
    if (cfg_error) arm_block(32'h1, values[0], 1'b0);
    else write_reg(A_CTRL, 32'h1);
    wait_cycles(300);
    read_status(status);
    if (status[4] !== cfg_error || status[6] !== 1'b0 || status[3] !== 1'b0 || status[2:0] !== 3'd0)
      fail($sformatf("%s: STATUS %h, expected cfg_error %b, armed 0, ready 0, idle", what, status, cfg_error));
    write_reg(A_CTRL, 32'h0);
    wait_cycles(4);
    elem_forbidden = 1'b0;
  endtask

  // irq after the last report word, with irq_enable set
  task automatic wait_irq(input string what);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < 40) begin
      @(axi_sample_ev);
      waited++;
    end
    if (irq !== 1'b1) fail({what, ": irq not raised within 40 axi_clk cycles of the last report word"});
  endtask

  // elem_ready is judged at the falling edge, so a rise fails here before the monitor sees the transfer it allows
  task automatic watch_ready_low(input string what);
    longint start;
    start = clk_cycle;
    ready_low_watch = 1'b1;
    do begin
      @(drive_ev);
      if (elem_ready !== 1'b0) begin
        fail($sformatf("%s: elem_ready %b %0d clk cycles into the disabled window", what, elem_ready, clk_cycle - start));
        break;
      end
    end while (ready_low_watch || ready_low_stop == clk_cycle);
  endtask

  task automatic stop_ready_watch();
    ready_low_watch = 1'b0;
    ready_low_stop = clk_cycle;
  endtask

  // elem_ready follows a CTRL.enable write on the third clk edge after the edge that accepted it
  task automatic check_enable_edge(input logic after, input string what);
    logic expected;
    wait_write_accepted();
    for (int edge_count = 0; edge_count <= 3; edge_count++) begin
      @(drive_ev);
      expected = edge_count == 3 ? after : !after;
      if (elem_ready !== expected)
        fail($sformatf("%s: elem_ready %b after clk edge %0d from the one that accepted the CTRL write, expected %b", what,
                       elem_ready, edge_count, expected));
    end
  endtask

  task automatic wait_ready_seen();
    while (!(ready_seen && ready_seen_cycle < clk_cycle) && clk_cycle <= arm_deadline) @(drive_ev);
  endtask

  task automatic test_errors();
    logic [31:0] values[10];
    logic [31:0] status;
    load_case(0, "small0");
    load_case(1, "badm");
    for (int i = 0; i < 10; i++) values[i] = case_cfg[0][i];

    note("beat 0 of small0 is offered throughout, so it must stay unaccepted");
    @(drive_ev);
    elem_valid = 1'b1;
    elem_data = elem_mem[0];
    elem_last = last_mem[0];
    values[1] = 0;
    expect_refused(values, 1'b1, "N_PRB 0");
    values[1] = 274;
    expect_refused(values, 1'b1, "N_PRB 274");
    values[0] = 10;
    values[1] = 266;
    expect_refused(values, 1'b1, "PRB_START + N_PRB 276");
    values[0] = 275;
    values[1] = 1;
    expect_refused(values, 1'b1, "PRB_START 275");
    for (int i = 0; i < 10; i++) values[i] = case_cfg[0][i];
    values[4] = 3;
    expect_refused(values, 1'b1, "PANEL 3");
    values[4] = case_cfg[0][4];
    values[5] = 0;
    expect_refused(values, 1'b1, "NUM_DELAYS 0");
    values[0] = 0;
    values[1] = 20;
    values[2] = 0;
    values[5] = 5;
    expect_refused(values, 1'b1, "NUM_DELAYS 5 with N_SB 5");
    values[0] = 1;
    values[1] = 76;
    values[2] = 0;
    values[5] = 1;
    expect_refused(values, 1'b1, "N_SB 20");
    if (case_cfg_error[1] !== 1) fail("case badm is not marked as a configuration error");
    for (int i = 0; i < 10; i++) values[i] = case_cfg[1][i];
    expect_refused(values, 1'b1, "badm (M > N_SB)");
    for (int i = 0; i < 10; i++) values[i] = case_cfg[0][i];
    expect_refused(values, 1'b0, "valid configuration enabled without an arm");

    note("arm while disabled, then another configuration and an arm while armed, then enable");
    load_case(1, "lastearly");
    elem_forbidden = 1'b1;
    fork
      watch_ready_low("armed with CTRL 0 and beat 0 of small0 on offer");
      begin
        arm_block(32'h0, case_cfg[0][0], 1'b1);
        check_status(0, 1'b0, 1'b0, 1'b1, "armed while disabled");
        write_cfg(1);
        arm_block(32'h0, case_cfg[1][0], 1'b0);
        check_status(0, 1'b0, 1'b0, 1'b1, "arm while armed");
        wait_cycles(100);
        stop_ready_watch();
      end
    join
    elem_forbidden = 1'b0;

    note("enabling takes the beat still on offer, with the configuration of the first arm");
    fork
      stream_case(0);
      write_reg(A_CTRL, 32'h1);
    join
    wait_report_done("small0 after refused configurations");
    after_occasion(0, 1'b0, "small0 after refused configurations");
    check_cov_sampled(0, "small0 after refused configurations");

    load_case(0, "lastearly");
    if (case_len_error[0] !== 1) fail("case lastearly does not expect len_error");
    start_block(0);
    run_case(0, 1'b0);
    load_case(1, "lastlate");
    if (case_len_error[1] !== 1) fail("case lastlate does not expect len_error");
    start_block(1);
    elem_gap_pct = 20;
    rpt_ready_pct = 50;
    run_case(1, 1'b0);

    note("len_error clears at the first beat of the next occasion");
    load_case(0, "satround");
    start_block(0);
    elem_gap_pct = 0;
    rpt_ready_pct = 100;
    fork
      stream_case(0);
      begin
        wait_first_beat();
        read_status(status);
        if (status[5] !== 1'b0) fail($sformatf("STATUS %h: len_error still set after the first beat of satround", status));
      end
    join
    wait_report_done("satround");
    after_occasion(0, 1'b0, "satround");
    check_cov_all(0, "satround");
    load_case(1, "ties");
    start_block(1);
    run_case(1, 1'b1);

    note("CTRL.enable cleared after 40 beats of small3 and set again before its last beat");
    load_case(0, "small3");
    write_cfg(0);
    arm_block(32'h3, case_cfg[0][0], 1'b1);
    elem_gap_pct = 10;
    rpt_ready_pct = 60;
    new_occasion();
    fork
      stream_case(0);
      begin
        int cleared_beats;
        longint cleared_cycle;
        while (beats_accepted < 40) @(drive_ev);
        write_reg(A_CTRL, 32'h2);
        @(drive_ev);
        cleared_beats = beats_accepted;
        cleared_cycle = clk_cycle;
        while (beats_accepted < cleared_beats + 32 && clk_cycle - cleared_cycle < 2000) @(drive_ev);
        if (beats_accepted < cleared_beats + 32)
          fail($sformatf("small3: %0d beats accepted in the 2000 clk cycles after CTRL.enable was cleared in the element stream",
                         beats_accepted - cleared_beats));
        write_reg(A_CTRL, 32'h3);
        @(drive_ev);
        if (occ_last_beat >= 0 && occ_last_beat <= axi_b_cycle) fail("CTRL.enable was set again only after the last beat of small3");
        check_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL set again in the element stream");
      end
    join
    wait_report_done("small3 with CTRL.enable cleared and set again");
    wait_irq("small3 with CTRL.enable cleared and set again");
    after_occasion(0, 1'b0, "small3 with CTRL.enable cleared and set again");
    check_cov_sampled(0, "small3 with CTRL.enable cleared and set again");
    cov_prev_slot = 0;

    note("CTRL.enable cleared in the element stream of small1, irq_enable kept");
    load_case(0, "small1");
    load_case(1, "small0");
    write_cfg(0);
    arm_block(32'h3, case_cfg[0][0], 1'b1);
    elem_gap_pct = 10;
    rpt_ready_pct = 60;
    new_occasion();
    fork
      stream_case(0);
      begin
        while (beats_accepted < 40) @(drive_ev);
        write_reg(A_CTRL, 32'h2);
        if (occ_last_beat >= 0 && occ_last_beat <= axi_b_cycle)
          fail("CTRL.enable was cleared only after the last beat of small1");
        check_read(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL with enable cleared in the element stream");
      end
    join
    wait_report_done("small1 with CTRL.enable cleared");
    wait_irq("small1 with CTRL.enable cleared");
    after_occasion(0, 1'b0, "small1 with CTRL.enable cleared");
    check_cov_sampled(0, "small1 with CTRL.enable cleared");
    cov_prev_slot = 0;

    note("arm with CTRL.enable 0 while beat 0 of small0 is offered");
    write_cfg(1);
    elem_forbidden = 1'b1;
    @(drive_ev);
    elem_valid = 1'b1;
    elem_data = elem_mem[MAX_BEATS];
    elem_last = last_mem[MAX_BEATS];
    fork
      watch_ready_low("armed with CTRL.enable 0 and irq_enable 1, beat 0 of small0 on offer");
      begin
        arm_block(32'h2, case_cfg[1][0], 1'b1);
        check_status(0, 1'b0, 1'b0, 1'b1, "armed with CTRL.enable 0");
        wait_cycles(200);
        check_armed(1'b1, "200 clk cycles armed with CTRL.enable 0");
        stop_ready_watch();
      end
    join
    elem_forbidden = 1'b0;

    note("CTRL.enable set: the armed small0 runs");
    fork
      stream_case(1);
      write_reg(A_CTRL, 32'h3);
    join
    if (occ_first_beat <= axi_w_cycle) fail("first beat of small0 accepted before CTRL.enable was written");
    wait_report_done("small0 armed while disabled");
    wait_irq("small0 armed while disabled");
    after_occasion(1, 1'b0, "small0 armed while disabled");
    check_cov_sampled(1, "small0 armed while disabled");
    cov_prev_slot = 1;

    note("CTRL.enable cleared while a report word of small1 is held");
    write_cfg(0);
    arm_block(32'h3, case_cfg[0][0], 1'b1);
    rpt_hold = 1'b1;
    new_occasion();
    fork
      stream_case(0);
      begin
        while (occ_first_rpt < 0) @(drive_ev);
        wait_cycles(20);
        write_reg(A_CTRL, 32'h2);
        wait_cycles(100);
        check_status(4, 1'b0, 1'b0, 1'b0, "report held with CTRL.enable 0");
        rpt_hold = 1'b0;
      end
    join
    wait_report_done("small1 with CTRL.enable cleared in the report");
    wait_irq("small1 with CTRL.enable cleared in the report");
    after_occasion(0, 1'b0, "small1 with CTRL.enable cleared in the report");
    check_cov_sampled(0, "small1 with CTRL.enable cleared in the report");
    cov_prev_slot = 0;

    note("CTRL.enable cleared as beat 0 of small5 arrives, accepted on the last clk edge with elem_ready high");
    load_case(0, "small5");
    write_cfg(0);
    arm_block(32'h3, case_cfg[0][0], 1'b1);
    wait_ready_seen();
    elem_gap_pct = 0;
    begin
      longint accepted_at;
      fork
        begin
          write_reg(A_CTRL, 32'h2);
          if (occ_first_beat != accepted_at + 3)
            fail($sformatf("beat 0 of small5 accepted at sample point %0d (-1 for none), expected %0d, the third clk edge after the CTRL write",
                           occ_first_beat, accepted_at + 3));
          check_status(1, 1'b0, 1'b0, 1'b0, "beat 0 of small5 accepted as CTRL.enable was cleared");
        end
        begin
          wait_write_accepted();
          accepted_at = write_done_cycle;
          // beat 0 is offered after the second clk edge from the one that accepted the write, so it meets the third
          wait_cycles(2);
          stream_case(0);
        end
      join
    end
    check_read(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL after small5 ran with enable cleared");
    wait_report_done("small5 started as CTRL.enable was cleared");
    wait_irq("small5 started as CTRL.enable was cleared");
    after_occasion(0, 1'b0, "small5 started as CTRL.enable was cleared");
    check_cov_sampled(0, "small5 started as CTRL.enable was cleared");
    cov_prev_slot = 0;

    note("CTRL.enable cleared in idle after an enabled arm of small4, before its first beat");
    load_case(1, "small4");
    write_cfg(1);
    arm_block(32'h3, case_cfg[1][0], 1'b1);
    wait_ready_seen();
    read_status(status);
    if (status[2:0] !== 3'd0 || status[3] !== 1'b1 || status[6] !== 1'b1)
      fail($sformatf("STATUS %h before CTRL.enable is cleared: expected idle, ready 1 and armed 1", status));
    elem_forbidden = 1'b1;
    fork
      write_reg(A_CTRL, 32'h2);
      check_enable_edge(1'b0, "CTRL.enable cleared in idle");
    join
    fork
      watch_ready_low("CTRL.enable cleared in idle after an enabled arm of small4");
      begin
        read_status(status);
        if (status[2:0] !== 3'd0 || status[3] !== 1'b0 || status[6] !== 1'b1)
          fail($sformatf("STATUS %h with CTRL.enable cleared in idle: expected idle, ready 0 and armed 1", status));
        wait_cycles(100);
        @(drive_ev);
        elem_valid = 1'b1;
        elem_data = elem_mem[MAX_BEATS];
        elem_last = last_mem[MAX_BEATS];
        wait_cycles(200);
        check_armed(1'b1, "beat 0 of small4 offered with CTRL.enable cleared in idle");
        stop_ready_watch();
      end
    join
    elem_forbidden = 1'b0;

    note("CTRL.enable set again: the armed small4 runs");
    fork
      stream_case(1);
      write_reg(A_CTRL, 32'h3);
      check_enable_edge(1'b1, "CTRL.enable set again in idle");
    join
    wait_report_done("small4 with CTRL.enable cleared in idle");
    wait_irq("small4 with CTRL.enable cleared in idle");
    after_occasion(1, 1'b0, "small4 with CTRL.enable cleared in idle");
    check_cov_sampled(1, "small4 with CTRL.enable cleared in idle");
  endtask

  // back-to-back occasions with report back-pressure

  task automatic test_b2b();
    logic [31:0] status;
    load_case(0, "b2b0");
    load_case(1, "b2b1");
    start_block(0);
    rpt_hold = 1'b1;
    fork
      stream_case(0);
      begin
        wait_first_beat();
        write_cfg(1);
      end
    join
    fork
      stream_case(1);
      begin
        // hold the header past the search, so the report engine also waits with a word on offer
        while (occ_first_rpt < 0) @(drive_ev);
        arm_block(32'h1, case_cfg[1][0], 1'b0);
        read_status(status);
        if (status[2:0] !== 3'd4 || status[6] !== 1'b0)
          fail($sformatf("STATUS %h after an arm in the report: expected state 4 and armed 0", status));
        wait_cycles(1500);
        if (occ_first_beat >= 0) fail("b2b1 accepted its first beat while the report of b2b0 was held");
        rpt_ready_pct = 30;
        rpt_hold = 1'b0;

        // b2b1 is armed at once after b2b0's last word
        while (!occ_reported) @(drive_ev);
        arm_case(1);
      end
    join
    wait_report_done("b2b1");
    check_status(0, 1'b0, case_len_error[1][0], 1'b0, "b2b1");
    check_read(A_OCC_COUNT, 32'd2, 32'hFFFF_FFFF, "OCC_COUNT after b2b1");
    check_cov_all(1, "b2b1");
    cov_prev_slot = 1;
    cov_prev_known = 1'b1;

    note("covariance reads in idle, beat 0 of small5 accepted 24 down to -2 clk edges after the address handshake");
    load_case(0, "small5");
    write_cfg(0);
    elem_gap_pct = 0;
    rpt_ready_pct = 100;
    for (int offset = 24; offset >= -2; offset--)
      cov_read_meets_beat(0, offset, (offset + 2) * 131 % COV_ENTRIES, offset[0]);
  endtask

  // AXI rules

  task automatic check_irq(input logic expected, input string what);
    @(axi_sample_ev);
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit dropped;
    logic [31:0] expected;

    note("reset values, ID and address bits 1:0");
    check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_read(A_ID + 14'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    check_cfg_reset("after reset");
    check_status(0, 1'b0, 1'b0, 1'b0, "after reset");
    check_read(A_OCC_COUNT, 32'h0, 32'hFFFF_FFFF, "OCC_COUNT after reset");
    check_irq(1'b0, "after reset");

    note("unused bits read 0");
    for (int i = 0; i < 10; i++) begin
      write_reg(cfg_addr(i), 32'hFFFF_FFFF);
      check_read(cfg_addr(i), cfg_mask(i), 32'hFFFF_FFFF, "all-ones write");
    end
    arm_block(32'hFFFF_FFFF, 32'h0, 1'b0);
    check_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL all-ones write");
    check_status(0, 1'b1, 1'b0, 1'b0, "arm with every field at its all-ones value");
    write_reg(A_CTRL, 32'h0);
    write_reg(A_PRB_START, 32'h0);

    note("byte enables");
    write_reg(A_C_INIT0, 32'h1122_3344);
    axi_write(A_C_INIT0, 32'hAABB_CCDD, 4'b0101, resp);
    check_read(A_C_INIT0, 32'h11BB_33DD, 32'hFFFF_FFFF, "strobe 0101");
    axi_write(A_C_INIT0, 32'hAABB_CCDD, 4'b1000, resp);
    check_read(A_C_INIT0, 32'h2ABB_33DD, 32'hFFFF_FFFF, "strobe 1000");
    axi_write(A_C_INIT0, 32'h0000_0000, 4'b0000, resp);
    if (resp !== OKAY) fail("write with no byte enable not answered OKAY");
    check_read(A_C_INIT0, 32'h2ABB_33DD, 32'hFFFF_FFFF, "strobe 0000");
    axi_write(A_PRB_START, 32'h0000_0155, 4'b0010, resp);
    check_read(A_PRB_START, 32'h100, 32'hFFFF_FFFF, "strobe 0010 on PRB_START");
    axi_write(A_PRB_START + 14'h2, 32'h0000_0023, 4'b0001, resp);
    check_read(A_PRB_START, 32'h123, 32'hFFFF_FFFF, "strobe 0001 at byte address 2");

    note("read-only and unmapped addresses");
    check_write_error(A_ID, 32'h0);
    check_write_error(A_STATUS, 32'hFFFF_FFFF);
    check_write_error(A_OCC_COUNT, 32'hFFFF);
    check_write_error(A_COV, 32'h1);
    check_write_error(A_COV + 14'h107C, 32'h1);
    check_write_error(14'h0028, 32'h1);
    check_write_error(14'h002C, 32'h1);
    check_write_error(14'h0044, 32'h1);
    check_write_error(14'h1FFC, 32'h1);
    check_write_error(14'h3080, 32'h1);
    check_write_error(14'h3FFC, 32'h1);
    check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    check_read(A_OCC_COUNT, 32'h0, 32'hFFFF_FFFF, "OCC_COUNT after write");
    check_status(0, 1'b1, 1'b0, 1'b0, "after read-only writes");
    check_read_error(14'h0028);
    check_read_error(14'h002C);
    check_read_error(14'h0044);
    check_read_error(14'h0100);
    check_read_error(14'h1FFC);
    check_read_error(14'h3080);
    check_read_error(14'h3FFC);

    note("address and data in different cycles and orders, slow responses");
    axi_bready_pct = 30;
    axi_rready_pct = 30;
    for (int n = 0; n < 12; n++) begin
      int aw_delay;
      int w_delay;
      aw_delay = rand_range(0, 4);
      w_delay = rand_range(0, 4);
      if (n == 0) begin aw_delay = 0; w_delay = 3; end
      if (n == 1) begin aw_delay = 3; w_delay = 0; end
      expected = rand_main() & 32'hF;
      axi_xfer(1'b1, A_SCALE, expected, 4'hF, aw_delay, w_delay, 1'b0, 14'h0, 0, bresp, data, rresp, dropped);
      if (bresp !== OKAY) fail($sformatf("split write (aw %0d, w %0d) answered %b", aw_delay, w_delay, bresp));
      check_read(A_SCALE, expected, 32'hFFFF_FFFF, $sformatf("split write (aw %0d, w %0d)", aw_delay, w_delay));
    end

    note("write and read in one cycle: the write goes first");
    for (int i = 0; i < 10; i++) begin
      expected = rand_main() & cfg_mask(i);
      axi_xfer(1'b1, cfg_addr(i), expected, 4'hF, 0, 0, 1'b1, cfg_addr(i), 0, bresp, data, rresp, dropped);
      if (bresp !== OKAY || rresp !== OKAY || data !== expected)
        fail($sformatf("write and read of %h in one cycle: read %h/%b, expected %h", cfg_addr(i), data, rresp, expected));
    end
    axi_xfer(1'b1, A_CTRL, 32'h2, 4'hF, 0, 0, 1'b1, A_CTRL, 0, bresp, data, rresp, dropped);
    if (data !== 32'h2) fail($sformatf("write and read of CTRL in one cycle: read %h", data));
    expected = 32'h0;
    axi_xfer(1'b1, A_PANEL, 32'h1, 4'hF, 0, 0, 1'b1, A_STATUS, 0, bresp, data, rresp, dropped);
    if (rresp !== OKAY || data[15:8] !== 8'(lanes)) fail($sformatf("STATUS read beside a write: %h/%b", data, rresp));
    axi_bready_pct = 100;
    axi_rready_pct = 100;
    write_reg(A_CTRL, 32'h0);

    note("arm bit without byte 0 enabled");
    load_case(0, "small1");
    load_case(1, "small2");
    write_reg(A_CTRL, 32'h3);
    write_cfg(0);
    axi_write(A_CTRL, 32'h0000_0004, 4'b1110, resp);
    if (resp !== OKAY) fail($sformatf("CTRL write without byte 0 answered %b", resp));
    check_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after a write without byte 0");
    check_status(0, 1'b0, 1'b0, 1'b0, "arm bit without byte 0");

    note("streaming in the cycle after the arm write, with irq enabled");
    fork
      arm_block(32'h3, case_cfg[0][0], 1'b1);
      begin
        wait_write_accepted();
        stream_case(0);
      end
      begin
        while (!occasion_reported()) begin
          @(axi_sample_ev);
          if (irq !== 1'b0 && !occasion_reported()) fail("irq high before the occasion ended");
        end
      end
    join
    wait_report_done("small1");
    begin
      int waited;
      waited = 0;
      while (irq !== 1'b1 && waited < 40) begin
        @(axi_sample_ev);
        waited++;
      end
      if (irq !== 1'b1) fail("irq not raised within 40 axi_clk cycles of the last report word");
    end
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after small1");
    write_reg(A_IRQ, 32'h0);
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    axi_write(A_IRQ, 32'h1, 4'b0000, resp);
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after writing 1 without byte enable");
    check_irq(1'b1, "done pending");
    write_reg(A_IRQ, 32'hFFFF_FFFF);
    check_read(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");
    check_irq(1'b0, "after clear");
    check_status(0, 1'b0, 1'b0, 1'b0, "small1");
    check_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after the arm (arm reads 0)");
    check_read(A_OCC_COUNT, 32'd1, 32'hFFFF_FFFF, "OCC_COUNT after small1");
    check_cov_all(0, "small1");

    note("done with irq_enable off, then on");
    write_reg(A_CTRL, 32'h1);
    write_cfg(1);
    arm_case(1);
    new_occasion();
    fork
      stream_case(1);
      begin
        while (!occasion_reported()) begin
          @(axi_sample_ev);
          if (irq !== 1'b0) fail("irq high with irq_enable 0");
        end
      end
    join
    wait_report_done("small2");
    wait_axi_cycles(40);
    check_irq(1'b0, "irq_enable 0 with done set");
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after small2");
    write_reg(A_CTRL, 32'h3);
    wait_axi_cycles(2);
    check_irq(1'b1, "irq_enable set with done pending");
    write_reg(A_IRQ, 32'h1);
    wait_axi_cycles(1);
    check_irq(1'b0, "after clear");
    check_read(A_OCC_COUNT, 32'd2, 32'hFFFF_FFFF, "OCC_COUNT after small2");
    check_cov_sampled(1, "small2");
  endtask

  // each reset alone in mid-traffic

  task automatic check_after_core_reset(input string what);
    check_status(0, 1'b0, 1'b0, 1'b0, what);
    check_read(A_OCC_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": OCC_COUNT"});
  endtask

  task automatic core_reset_now(input int cycles);
    pulse_reset(1'b1, 1'b0, cycles, 0);
    clear_expectations();
    occ_count_expected = 0;
  endtask

  // the outputs seen before the first three edges after a pin fell, against the ones that were held high
  task automatic check_fall_edges(input bit core, input int bit_index, input string name);
    logic [2:0] seen;
    string pin;
    pin = core ? "rst_n" : "axi_rst_n";
    for (int k = 0; k < 3; k++) seen[2-k] = core ? core_fall_seen[k][bit_index] : axi_fall_seen[k][bit_index];
    if (seen !== 3'b110) fail($sformatf("%s before edges 1, 2 and 3 after %s fell: %b, expected 110", name, pin, seen));
  endtask

  // rpt_ready is held low under the last report word and raised for one clk edge L, an axi_clk edge. rst_n falls
  // after L (fall_edges 0) or one or two clk edges before it, so the word still moves and its done must be kept
  task automatic last_word_meets_reset(input int slot, input int fall_edges, input string what);
    longint start;
    longint aim;
    longint fall_cycle;
    arm_block(32'h3, case_cfg[slot][0], 1'b1);
    sink_manual = 1'b1;
    start = clk_cycle;
    fork
      stream_case(slot);
      do begin
        @(drive_ev);
        rpt_ready = !(rpt_valid === 1'b1 && rpt_last === 1'b1);
      end while (rpt_ready && clk_cycle - start < 200000);
    join
    if (rpt_ready !== 1'b0 || rpt_expect.size() != 1) begin
      fail($sformatf("%s: last report word not held (%0d words outstanding)", what, rpt_expect.size()));
      sink_manual = 1'b0;
      return;
    end
    wait_cycles(10);

    // the next clk edge is an axi_clk edge when axi_clk is low between edges
    while (axi_clk !== 1'b0) @(drive_ev);
    aim = clk_cycle + 2;
    fall_cycle = aim + 1 - longint'(fall_edges);
    fork
      begin
        while (clk_cycle < aim) @(drive_ev);
        rpt_ready = 1'b1;
        @(drive_ev);
        rpt_ready = 1'b0;
      end
      begin
        while (clk_cycle < fall_cycle - 1) @(drive_ev);
        core_reset_now(16);
      end
    join
    sink_manual = 1'b0;
    if (!occ_reported || occ_reported_cycle != aim || rst_assert_cycle != fall_cycle)
      fail($sformatf("%s: last word accepted at sample point %0d, rst_n fell in clk cycle %0d, aimed at %0d and %0d", what,
                     occ_reported ? occ_reported_cycle : -1, rst_assert_cycle, aim, fall_cycle));

    // rst_n does not act on IRQ_STATUS, which sits in the axi_clk domain
    wait_cycles(60);
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, {what, ": IRQ_STATUS.done"});
    check_irq(1'b1, {what, ": irq with IRQ_STATUS.done and irq_enable"});
    write_reg(A_IRQ, 32'h1);
    check_read(A_IRQ, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS after clear"});
    check_irq(1'b0, {what, ": irq after clear"});
    check_after_core_reset(what);
  endtask

  task automatic test_reset_core();
    int cut;
    load_case(0, "small3");
    load_case(1, "small4");

    note("rst_n clears an arm that no beat has used");
    write_cfg(0);
    arm_case(0);
    check_status(0, 1'b0, 1'b0, 1'b1, "armed before rst_n");
    core_reset_now(rand_range(16, 40));
    check_after_core_reset("rst_n after an arm");

    note("during the element stream, offered from before the arm");
    elem_gap_pct = 30;
    cut = rand_range(8, case_beats[0] - 8);
    fork
      stream_case(0);
      begin
        wait_cycles(100);
        arm_case(0);
        while (beats_accepted < cut) @(drive_ev);
        abort_stream();
        core_reset_now(rand_range(16, 40));
      end
    join
    check_after_core_reset("rst_n in the element stream");
    check_cfg(0, "configuration kept over rst_n");
    if (rpt_words_seen != 0) fail("report words sent from an abandoned occasion");
    arm_case(0);
    run_case(0, 1'b1);

    note("between the last beat and the report");
    start_block(1);
    stream_case(1);
    wait_cycles(rand_range(1, 40));
    core_reset_now(16);
    check_after_core_reset("rst_n after the last beat");
    arm_case(1);
    run_case(1, 1'b0);

    note("in the report, with a word held: rpt_valid falls on the second clk edge after rst_n");
    start_block(0);
    rpt_ready_pct = 40;
    fork
      stream_case(0);
      begin
        int waited;
        while (occ_first_rpt < 0) @(drive_ev);
        wait_cycles(rand_range(0, 6));
        rpt_hold = 1'b1;
        waited = 0;
        do begin
          @(sample_ev);
          waited++;
        end while (!(rpt_valid === 1'b1 && !rpt_ready) && waited < 20000);
        core_reset_now(16);
        check_fall_edges(1'b1, 0, "rpt_valid");
        rpt_hold = 1'b0;
      end
    join
    check_after_core_reset("rst_n in the report");
    wait_cycles(50);
    rpt_ready_pct = 100;
    arm_case(0);
    run_case(0, 1'b1);
    check_read(A_OCC_COUNT, 32'd1, 32'hFFFF_FFFF, "OCC_COUNT after reset and one occasion");

    note("last report word of small0 against rst_n, irq_enable set: IRQ_STATUS.done must survive");
    load_case(1, "small0");
    write_cfg(1);
    last_word_meets_reset(1, 0, "last report word on the axi_clk edge before rst_n fell");
    last_word_meets_reset(1, 1, "last report word on the first clk edge after rst_n fell");
    last_word_meets_reset(1, 2, "last report word on the second clk edge after rst_n fell");
    arm_case(1);
    run_case(1, 1'b0);

    note("clk-domain reads inside rst_n");
    fork
      core_reset_now(80);
      begin
        while (rst_n) @(drive_ev);
        wait_axi_cycles(2);
        check_read_error(A_STATUS);
        check_read_error(A_OCC_COUNT);
        check_read_error(A_COV + 14'h0100);
        check_read_error(A_COV + 14'h0104);
        if (rst_n) fail("rst_n released before the reads inside it finished");
      end
    join
    check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_n");
    check_after_core_reset("rst_n with reads inside");
  endtask

  bit reads_stop;

  task automatic random_reads(input int count);
    logic [31:0] data;
    logic [1:0] resp;
    for (int n = 0; n < count && !reads_stop; n++) begin
      logic [13:0] addr;
      case (rand_range(0, 5))
        0: addr = A_STATUS;
        1: addr = A_OCC_COUNT;
        2: addr = A_COV + 14'(4 * rand_range(0, 2 * COV_ENTRIES - 1));
        3: addr = A_ID;
        4: addr = cfg_addr(rand_range(0, 9));
        default: addr = A_CTRL;
      endcase
      axi_read(addr, data, resp);
      if (resp === SLVERR && data !== 32'h0) fail($sformatf("SLVERR read of %h with data %h", addr, data));
      if (addr == A_ID && resp === OKAY && data !== ID_VALUE) fail($sformatf("ID read %h", data));
    end
  endtask

  // offers a request after an axi_clk edge and, once the slave shows ready, lets axi_rst_n fall before the next
  // axi_clk edge; the negedge of axi_rst_n drops every valid in the same time step, so nothing is transferred
  task automatic withdraw_by_axi_reset(input bit write, input logic [13:0] addr, input logic [31:0] data, input string what);
    bit ready;
    @(axi_drive_ev);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    ready = 1'b0;
    for (int waited = 0; waited < 20 && !ready; waited++) begin
      @(axi_sample_ev);
      if (write ? (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) : s_axi_arready === 1'b1) begin
        fail({what, ": ready already high at a sample point, so the request was transferred"});
        break;
      end
      @(axi_drive_ev);
      ready = write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1;
    end
    if (!ready) fail({what, ": ready not raised within 20 axi_clk cycles"});
    pulse_reset(1'b0, 1'b1, 0, 10);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    load_case(0, "small5");
    load_case(1, "small0");
    start_block(0);
    run_case(0, 1'b0);

    note("during AXI traffic");
    axi_rready_pct = 60;
    axi_bready_pct = 60;
    reads_stop = 1'b0;
    fork
      random_reads(1000000);
      begin
        wait_axi_cycles(rand_range(20, 60));
        pulse_reset(1'b0, 1'b1, 0, rand_range(8, 16));
        reads_stop = 1'b1;
      end
    join
    axi_rready_pct = 100;
    axi_bready_pct = 100;
    check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after axi_rst_n");
    check_cfg_reset("after axi_rst_n");
    check_status(0, 1'b0, 1'b0, 1'b0, "after axi_rst_n");
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT kept over axi_rst_n");

    note("a held write response: bvalid falls on the second axi_clk edge after axi_rst_n");
    axi_bready_pct = 0;
    fork
      axi_write(A_SCALE, 32'h5, 4'hF, resp);
      begin
        while (s_axi_bvalid !== 1'b1) @(axi_sample_ev);
        wait_axi_cycles(rand_range(1, 4));
        pulse_reset(1'b0, 1'b1, 0, 8);
      end
    join
    axi_bready_pct = 100;
    if (resp !== 2'b11) fail($sformatf("held write answered %b across axi_rst_n", resp));
    check_fall_edges(1'b0, 3, "bvalid");
    check_read(A_SCALE, 32'h0, 32'hFFFF_FFFF, "SCALE after axi_rst_n");

    note("a covariance read withdrawn with axi_rst_n after ARREADY rose leaves no response behind");
    withdraw_by_axi_reset(1'b0, A_COV + 14'(8 * 43), 32'h0, "covariance read withdrawn with axi_rst_n");

    // a stray response to the withdrawn read would show here as rvalid without an accepted read
    wait_axi_cycles(40);
    check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the withdrawn read");
    check_status(0, 1'b0, 1'b0, 1'b0, "after the withdrawn read");
    check_cov_entry(0, 43, "after the withdrawn read");
    write_reg(A_SCALE, 32'h9);
    check_read(A_SCALE, 32'h9, 32'hFFFF_FFFF, "SCALE written after the withdrawn read");
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT after the withdrawn read");

    note("an arm write withdrawn with axi_rst_n after AWREADY and WREADY rose must not arm the block");
    write_cfg(1);
    check_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL before the withdrawn arm");
    check_status(0, 1'b0, 1'b0, 1'b0, "before the withdrawn arm");
    fork
      watch_ready_low("arm write withdrawn with axi_rst_n");
      begin
        withdraw_by_axi_reset(1'b1, A_CTRL, 32'h7, "arm write withdrawn with axi_rst_n");
        check_status(0, 1'b0, 1'b0, 1'b0, "arm write withdrawn with axi_rst_n");
        check_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the withdrawn arm");
        wait_cycles(100);
        stop_ready_watch();
      end
    join

    note("axi_rst_n alone keeps an armed copy, which runs once the block is enabled again");
    write_cfg(1);
    arm_case(1);
    wait_cycles(40);
    pulse_reset(1'b0, 1'b1, 0, 8);
    check_cfg_reset("axi_rst_n while armed");
    check_status(0, 1'b0, 1'b0, 1'b1, "axi_rst_n while armed");
    elem_forbidden = 1'b1;
    fork
      run_case(1, 1'b0);
      begin
        wait_cycles(100);
        if (occ_first_beat >= 0) fail("element beat accepted with CTRL.enable 0 after axi_rst_n");
        fork
          write_reg(A_CTRL, 32'h1);
          begin
            wait_write_accepted();
            elem_forbidden = 1'b0;
          end
        join
      end
    join

    note("during an occasion, which finishes on its armed copy");
    start_block(1);
    elem_gap_pct = 20;
    reads_stop = 1'b0;
    new_occasion();
    fork
      stream_case(1);
      random_reads(1000000);
      begin
        while (beats_accepted < case_beats[1] / 2) @(drive_ev);
        wait_axi_cycles(rand_range(1, 10));
        pulse_reset(1'b0, 1'b1, 0, 8);
        reads_stop = 1'b1;
      end
    join
    wait_report_done("small0 over axi_rst_n");
    check_status(0, 1'b0, 1'b0, 1'b0, "after the occasion over axi_rst_n");
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT after the occasion over axi_rst_n");
    check_read(A_IRQ, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS.done after the occasion over axi_rst_n");
    check_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after axi_rst_n");
    check_cov_all(1, "small0 over axi_rst_n");

    note("in the report, with the sink stalled");
    start_block(0);
    rpt_ready_pct = 30;
    fork
      stream_case(0);
      begin
        while (occ_first_rpt < 0) @(drive_ev);
        pulse_reset(1'b0, 1'b1, 0, 8);
      end
    join
    wait_report_done("small5 over axi_rst_n in the report");
    rpt_ready_pct = 100;
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT");
    write_reg(A_IRQ, 32'h1);
    start_block(1);
    run_case(1, 1'b0);
  endtask

  // minimum-length resets swept over every cycle of an access

  task automatic sweep_one(input int kind, input int access, input int delay);
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit dropped;
    logic [13:0] addr;
    logic [31:0] value;
    bit core;
    bit axi;
    core = kind != 1;
    axi = kind != 0;
    addr = access == 0 ? A_STATUS : access == 1 ? A_COV + 14'(8 * rand_range(0, COV_ENTRIES - 1)) : A_SCALE;
    value = 32'(rand_range(1, 15));
    fork
      axi_xfer(access == 2, addr, value, 4'hF, 0, 0, access != 2, addr, 0, bresp, rdata, rresp, dropped);
      begin
        @(axi_drive_ev);
        repeat (delay) @(posedge clk);
        pulse_reset(core, axi, 16, 8);
      end
    join

    // the access itself
    if (dropped && !axi) fail($sformatf("access to %h dropped by rst_n alone", addr));
    if (!dropped && core && access != 2 && axi_ar_cycle > rst_assert_cycle + 1 && rresp !== SLVERR)
      fail($sformatf("read of %h accepted from the third clk edge after rst_n fell answered %b, expected SLVERR", addr, rresp));

    // the clk domain enters reset two edges after the pin, and a response already on offer can't change, so only
    // answers offered from the sixth clk edge after the pin fell count
    if (!dropped && core && access != 2 && axi_ar_cycle <= rst_assert_cycle && axi_rvalid_cycle > rst_assert_cycle + 6 &&
        rresp !== SLVERR)
      fail($sformatf("read of %h pending when rst_n was asserted answered %b, expected SLVERR", addr, rresp));
    if (!dropped) begin
      if (access == 2) begin
        if (bresp !== OKAY) fail($sformatf("SCALE write answered %b with rst_n pulsed at %0d", bresp, delay));
      end else if (rresp === SLVERR) begin
        if (rdata !== 32'h0) fail($sformatf("SLVERR read of %h with data %h", addr, rdata));
      end else if (rresp === OKAY) begin
        if (access == 0 && (rdata & 32'hFFFF_FFF7) !== {16'h0, 8'(lanes), 8'h0})
          fail($sformatf("STATUS read around a reset gave %h", rdata));
      end else fail($sformatf("read of %h answered %b", addr, rresp));
    end
    if (core) clear_expectations();
    if (core) occ_count_expected = 0;

    // first cycle after the reset
    check_status(0, 1'b0, 1'b0, 1'b0, $sformatf("first access after reset kind %0d, access %0d, cycle %0d", kind, access, delay));
    if (axi) begin
      check_read(A_SCALE, 32'h0, 32'hFFFF_FFFF, "SCALE after axi_rst_n");
      write_reg(A_CTRL, 32'h1);
    end else if (access == 2) check_read(A_SCALE, value, 32'hFFFF_FFFF, "SCALE written over rst_n");
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT after reset");
  endtask

  // earliest handshakes after a release

  // elem_ready, held high by an armed idle block, falls on the second clk edge after the pin; after the release the
  // block stays unarmed until an arm written in the first axi_clk cycle after the pin rises
  task automatic check_core_release();
    longint rise_cycle;
    load_case(1, "small0");
    start_block(1);
    wait_cycles(20);
    if (elem_ready !== 1'b1) fail("elem_ready low before the rst_n assertion check");
    core_reset_now(16);
    rise_cycle = clk_cycle;
    check_fall_edges(1'b1, 1, "elem_ready");
    arm_case(1);
    check_status(0, 1'b0, 1'b0, 1'b1, "arm in the first axi_clk cycle after rst_n");
    if (!ready_seen) fail("elem_ready still low after the arm following rst_n");
    $display("arm after rst_n answered on clk edge %0d after the pin rose, elem_ready high from edge %0d",
             axi_b_cycle + 1 - rise_cycle, ready_seen_cycle - rise_cycle);
    run_case(1, 1'b0);
  endtask

  // the slave registers its ready outputs, so a read offered from the first edge completes on the fourth
  task automatic check_axi_release();
    int edge_number;
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit dropped;
    pulse_reset(1'b0, 1'b1, 0, 8);
    fork
      axi_xfer(1'b0, 14'h0, 32'h0, 4'h0, 0, 0, 1'b1, A_ID, 1, bresp, rdata, rresp, dropped);
      for (edge_number = 1; edge_number <= 40; edge_number++) begin
        @(axi_sample_ev);
        if (s_axi_arready === 1'b1) break;
      end
    join
    $display("first read accepted on axi_clk edge %0d after axi_rst_n rose", edge_number);
    if (edge_number < 4)
      fail($sformatf("a read was accepted on axi_clk edge %0d after axi_rst_n rose, expected 4 at the earliest", edge_number));
    if (dropped || rresp !== OKAY || rdata !== ID_VALUE) fail($sformatf("ID read after axi_rst_n gave %h/%b", rdata, rresp));
  endtask

  task automatic test_reset_sweep();
    int length[3];
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit dropped;
    longint start;
    load_case(0, "small1");
    write_cfg(0);
    arm_block(32'h3, case_cfg[0][0], 1'b1);
    stream_case(0);
    wait_report_done("small1");

    note("irq, held high by a pending done, falls on the second axi_clk edge after axi_rst_n");
    wait_axi_cycles(40);
    if (irq !== 1'b1) fail("irq low 40 axi_clk cycles after the report with irq_enable 1");
    pulse_reset(1'b0, 1'b1, 0, 8);
    check_fall_edges(1'b0, 0, "irq");
    check_cfg_reset("after axi_rst_n");
    check_status(0, 1'b0, 1'b0, 1'b0, "small1");
    check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT after small1");
    check_cov_sampled(0, "small1");
    write_reg(A_CTRL, 32'h1);

    note("access lengths in clk cycles, from the first drive to the response");
    for (int access = 0; access < 3; access++) begin
      @(axi_drive_ev);
      start = clk_cycle;
      axi_xfer(access == 2, A_SCALE, 32'h0, 4'hF, 0, 0, access != 2, access == 0 ? A_STATUS : A_COV, 0, bresp, rdata, rresp,
               dropped);
      length[access] = int'(clk_cycle - start) + 4;
    end
    $display("sweep lengths STATUS %0d COV %0d write %0d clk cycles", length[0], length[1], length[2]);
    for (int kind = 0; kind < 3; kind++)
      for (int access = 0; access < 3; access++)
        for (int delay = 0; delay < length[access]; delay++) sweep_one(kind, access, delay);

    note("handshakes around a reset");
    check_core_release();
    check_axi_release();

    write_cfg(0);
    arm_case(0);
    run_case(0, 1'b1);
  endtask

  // minimum-length resets at random times in random traffic

  task automatic test_reset_random();
    int kind;
    load_case(0, "small2");
    load_case(1, "small4");
    for (int n = 0; n < 6; n++) begin
      int slot;
      slot = n % 2;
      start_block(slot);
      elem_gap_pct = rand_range(0, 50);
      rpt_ready_pct = rand_range(20, 100);
      axi_rready_pct = rand_range(50, 100);
      kind = n % 3;
      reads_stop = 1'b0;
      new_occasion();
      fork
        stream_case(slot);
        random_reads(1000000);
        begin
          wait_first_beat();
          wait_cycles(rand_range(0, 8 * case_beats[slot]));
          if (kind != 1) abort_stream();
          pulse_reset(kind != 1, kind != 0, 16, 8);
          reads_stop = 1'b1;
        end
      join
      if (kind != 1) begin
        clear_expectations();
        occ_count_expected = 0;
      end else begin
        wait_report_done("occasion over axi_rst_n");
      end
      axi_rready_pct = 100;
      check_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a random reset");
      wait_cycles(8);
      check_read(A_OCC_COUNT, 32'(occ_count_expected), 32'hFFFF_FFFF, "OCC_COUNT after a random reset");
    end
    rpt_ready_pct = 60;
    elem_gap_pct = 10;
    start_block(0);
    run_case(0, 1'b1);
    check_status(0, 1'b0, 1'b0, 1'b0, "after the random resets");
  endtask

  // address decode over the whole map

  function automatic bit decode_writable(input logic [13:0] addr);
    return addr == A_CTRL || addr == A_IRQ || (addr >= A_PRB_START && addr <= A_NUM_DELAYS)
        || (addr >= A_C_INIT0 && addr < A_OCC_COUNT);
  endfunction

  // the answer to a read with rst_n asserted: axi-domain registers as written, everything else SLVERR with 0
  task automatic decode_expected(input logic [13:0] addr, input logic [31:0] values[10], input logic [31:0] ctrl,
                                 output logic [31:0] data, output logic [1:0] resp);
    data = 32'h0;
    resp = OKAY;
    if (addr == A_ID) data = ID_VALUE;
    else if (addr == A_CTRL) data = ctrl;
    else if (addr == A_IRQ) data = 32'h0;
    else if (decode_writable(addr)) begin
      for (int i = 0; i < 10; i++)
        if (cfg_addr(i) == addr) data = values[i];
    end else resp = SLVERR;
  endtask

  task automatic test_decode();
    logic [31:0] values[10];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [1:0] expected_resp;
    logic [13:0] addr;

    note("configuration set away from its reset values");
    values = '{32'h0A5, 32'h05A, 32'h2, 32'h9, 32'h2, 32'h3, 32'h1234_5678, 32'h2345_6781, 32'h3456_7812, 32'h4567_1234};
    write_cfg_values(values);
    write_reg(A_CTRL, 32'h2);

    note("every read-only and unmapped word written with all ones");
    for (int w = 0; w < 4096; w++) begin
      addr = 14'(4 * w);
      if (decode_writable(addr)) continue;
      axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== SLVERR) fail($sformatf("write to read-only or unmapped %h answered %b, expected SLVERR", addr, resp));
    end
    for (int i = 0; i < 10; i++) check_read(cfg_addr(i), values[i], 32'hFFFF_FFFF, "after the write sweep");
    check_read(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL after the write sweep");
    check_read(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the write sweep");
    check_status(0, 1'b0, 1'b0, 1'b0, "after the write sweep");
    check_read(A_OCC_COUNT, 32'h0, 32'hFFFF_FFFF, "OCC_COUNT after the write sweep");

    note("every word read with rst_n asserted");
    @(posedge clk);
    #(cycle_offset() * 1ps);
    rst_n = 1'b0;
    rst_assert_cycle = clk_cycle;
    wait_cycles(4);
    for (int w = 0; w < 4096; w++) begin
      addr = 14'(4 * w);
      decode_expected(addr, values, 32'h2, expected, expected_resp);
      axi_read(addr, data, resp);
      if (resp !== expected_resp || data !== expected)
        fail($sformatf("read of %h with rst_n asserted gave %h/%b, expected %h/%b", addr, data, resp, expected, expected_resp));
    end
    if (rst_n !== 1'b0 || rst_low_edges < 16) fail("rst_n released or shorter than 16 clk cycles during the read sweep");
    @(posedge clk);
    #(cycle_offset() * 1ps);
    rst_n = 1'b1;
    clear_expectations();
    occ_count_expected = 0;
    wait_cycles(4);
    check_status(0, 1'b0, 1'b0, 1'b0, "after the read sweep");
    check_read(A_OCC_COUNT, 32'h0, 32'hFFFF_FFFF, "OCC_COUNT after the read sweep");
    for (int i = 0; i < 10; i++) check_read(cfg_addr(i), values[i], 32'hFFFF_FFFF, "configuration kept over rst_n");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "stress": test_stress();
      "errors": test_errors();
      "b2b": test_b2b();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "decode": test_decode();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  bit setup_done = 1'b0;

  initial begin
    power_on();
    test_name = "workload";
    cases_dir = "tests/cases";
    seed = 1;
    max_errors = 1;
    period_ns = 0.7407;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    if (half_ps < 100) $fatal(1, "BENCH FAIL clk period %f ns is too short for the bench", period_ns);
    rng_main = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
    if (rng_main == 0) rng_main = 32'h1;
    rng_source = xorshift(rng_main ^ 32'h0F0F_0001);
    rng_sink = xorshift(rng_main ^ 32'h0F0F_0002);
    rng_axi = xorshift(rng_main ^ 32'h0F0F_0003);
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s seed %0d clk period %0d ps", test_name, seed, 2 * half_ps);
    setup_done = 1'b1;
    initial_reset();
    run_test();
    wait_cycles(20);
    if (rpt_expect.size() != 0) fail("report words outstanding at the end of the test");
    $display("run ended at clk cycle %0d", clk_cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (setup_done);
    clock_loop();
  end

  initial begin
    wait (setup_done);
    sink_loop();
  end

  initial begin
    wait (setup_done);
    clk_monitor();
  end

  initial begin
    wait (setup_done);
    axi_monitor();
  end

  initial begin
    wait (setup_done);
    wait (clk_cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d clk cycles (test %s, in %s)", clk_cycle, test_name, phase);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
