`timescale 1ns/1ps

module csie_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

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
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  wire elem_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire rpt_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [15:0] scan_out;

  // csie, or csie16 with CSIE_DUT_CSIE16 defined
`ifdef CSIE_DUT_CSIE16
  csie16 dut (.*);
`else
  csie dut (.*);
`endif

  // both clocks run at the shift rate, in phase
  always #(SHIFT_PERIOD / 2.0) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  int cycles;
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  // xorshift64, so every chain sees its own aperiodic sequence
  function automatic logic [63:0] step(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // scan_out is sampled at the falling edge, then scan_in changes for the next rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN no +cycles given");
      $error("no cycle count");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state = step(state);
      $display("SHIFT %0d %b %b", cycle, state[15:0], scan_out);
      scan_in = state[15:0];
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
