module csie_acc_ram #(
  parameter int LANES = 16,
  localparam int ADDRESS_BITS = (LANES == 8) ? 7 : 6
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] raddr,
  output logic [63:0]             rdata,
  input  logic                    wen,
  input  logic [ADDRESS_BITS-1:0] waddr,
  input  logic [63:0]             wdata
);

  // one gate for both clock pins, so the accumulate loop from rdata to wdata keeps a common clock
  logic ram_clock;

  csie_clock_gate u_gate (
    .clk         (clk),
    .enable      (ren | wen),
    .test_enable (scan_en),
    .gclk        (ram_clock)
  );

  if (LANES == 8) begin : g_ram
    fakeregfile_128x64 u_ram (
      .rclk      (ram_clock),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (ram_clock),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_ram
    fakeregfile_64x64 u_ram (
      .rclk      (ram_clock),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (ram_clock),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
