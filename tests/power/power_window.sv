`timescale 1ns/1ps

module power_window;

  localparam logic [13:0] COVARIANCE_BASE = 14'h2000;

  real start_ns;
  real stop_ns;
  string saif_file;
  longint first_beat = -1;
  longint last_beat = -1;
  longint beats = 0;
  longint first_covariance_read = -1;
  longint last_covariance_response = -1;
  bit covariance_pending = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // The dump starts 1 ps after the start and the run ends 1 ps after the stop, so that the window holds the
  // clock edges after the start up to and including the stop whichever order the processes of an edge run in.
  // The simulator's SAIF counts TC from the dump on, but its DURATION, T0 and T1 still count from time 0, so
  // activity is TC / (stop - start).
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_stop_ns=%f", stop_ns) ||
        !$value$plusargs("saif=%s", saif_file))
      $fatal(1, "POWER WINDOW needs +window_start_ns, +window_stop_ns and +saif");
    if (stop_ns <= start_ns) $fatal(1, "POWER WINDOW stop %f ns is not after start %f ns", stop_ns, start_ns);
    #(start_ns * 1ns + 1ps);
    $dumpfile(saif_file);
    $dumpvars(1, csie_tb.dut);
    $display("POWER WINDOW start %0d ps", now_ps());
    #((stop_ns - start_ns) * 1ns);
    $display("POWER WINDOW stop %0d ps", now_ps());
    $display("POWER EVENT first_beat %0d", first_beat);
    $display("POWER EVENT last_beat %0d", last_beat);
    $display("POWER EVENT beats %0d", beats);
    $display("POWER EVENT first_covariance_read %0d", first_covariance_read);
    $display("POWER EVENT last_covariance_response %0d", last_covariance_response);
    $finish;
  end

  // port events
  always @(posedge csie_tb.clk)
    if (csie_tb.elem_valid === 1'b1 && csie_tb.elem_ready === 1'b1) begin
      if (first_beat < 0) first_beat = now_ps();
      last_beat = now_ps();
      beats++;
    end

  always @(posedge csie_tb.axi_clk) begin
    if (covariance_pending && csie_tb.s_axi_rvalid === 1'b1 && csie_tb.s_axi_rready === 1'b1) begin
      last_covariance_response = now_ps();
      covariance_pending = 1'b0;
    end
    if (csie_tb.s_axi_arvalid === 1'b1 && csie_tb.s_axi_arready === 1'b1 && csie_tb.s_axi_araddr >= COVARIANCE_BASE) begin
      if (first_covariance_read < 0) first_covariance_read = now_ps();
      covariance_pending = 1'b1;
    end
  end

endmodule
