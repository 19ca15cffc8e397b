`timescale 1ns/1ps

module csie_xcheck_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic elem_valid = 1'b0;
  logic [127:0] elem_data = '0;
  logic elem_last = 1'b0;
  logic rpt_ready = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic elem_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic [15:0] scan_out;

  // csie, or csie16 with CSIE_DUT_CSIE16 defined
`ifdef CSIE_DUT_CSIE16
  csie16 dut (.*);
`else
  csie dut (.*);
`endif

  // axi_clk is clk divided by two with rising edges aligned
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  wire [9:0] control = {elem_ready, rpt_valid, rpt_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
                        s_axi_arready, s_axi_rvalid, irq, scan_out[0]};

  int errors = 0;
  bit released = 1'b0;
  int report_words = 0;

  task automatic complain(input string what);
    if (errors < 20) begin
      $display("XCHECK %s at %0t", what, $time);
    end
    errors++;
  endtask

  // sampled just before every rising edge once the resets are released
  always @(negedge clk) begin
    if (released) begin
      if ($isunknown(control)) complain($sformatf("unknown control output %b", control));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) complain("unknown bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) complain("unknown read data");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) complain("unknown report word");
    end
  end

  always @(posedge clk) begin
    if (released && rpt_valid === 1'b1 && rpt_ready) report_words++;
  end

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #0.05;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    #0.05;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    #0.05;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #0.05;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #0.05;
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    #0.05;
    s_axi_rready = 1'b0;
  endtask

  logic [31:0] status;

  initial begin
    // handshakes are gated by the synchronized resets, so they are low from the second edge of their own clock
    // on, the fourth clk edge for the axi_clk outputs
    repeat (4) @(posedge clk);
    #0.05;
    if ($isunknown(control[9:1]) || control[9:1] !== '0) begin
      $display("XCHECK handshake output not low in reset: %b", control);
      errors++;
    end

    repeat (20) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;
    repeat (40) @(posedge clk);

    // one occasion of a single prb on the reset configuration, enabled and armed
    axi_write(14'h0004, 32'h7);
    axi_read(14'h0008, status);
    if ($isunknown(status)) complain("unknown STATUS");

    rpt_ready = 1'b1;
    for (int beat = 0; beat < 32; beat++) begin
      @(posedge clk);
      #0.05;
      elem_valid = 1'b1;
      elem_last = (beat == 31);
      elem_data = {4{beat[15:0] + 16'h0101, 16'h0203 - beat[15:0]}};
      do @(posedge clk); while (elem_ready !== 1'b1);
      #0.05;
      elem_valid = 1'b0;
      elem_last = 1'b0;
    end

    fork
      begin
        wait (report_words == 6);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        complain("no complete report");
      end
    join_any
    disable fork;

    axi_read(14'h0040, status);
    if ($isunknown(status)) complain("unknown OCC_COUNT");
    repeat (40) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS %0d report words", report_words);
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
