module csie_acc_ram #(
  parameter int LANES = 16,
  localparam int ADDRESS_BITS = (LANES == 8) ? 7 : 6
) (
  input  logic                    clk,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] raddr,
  output logic [63:0]             rdata,
  input  logic                    wen,
  input  logic [ADDRESS_BITS-1:0] waddr,
  input  logic [63:0]             wdata
);

  if (LANES == 8) begin : g_ram
    fakeregfile_128x64 u_ram (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_ram
    fakeregfile_64x64 u_ram (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
