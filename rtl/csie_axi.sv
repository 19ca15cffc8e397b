module csie_axi (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [13:2]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:2]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         req_valid,
  output logic         req_write,
  output logic [13:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_wstrb,
  input  logic         resp_valid,
  input  logic         resp_error,
  input  logic [31:0]  resp_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    BUSY,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   write_transfer;
  logic   read_transfer;

  assign write_transfer = state == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;
  assign read_transfer = state == READ_ACCEPT && s_axi_arvalid;

  // handshake and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          // a half-offered write still blocks the read, which must see its result
          if (s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        // the ready outputs are high here; a request withdrawn at an axi reset did not transfer
        WRITE_ACCEPT: begin
          state <= write_transfer ? BUSY : IDLE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          req_valid <= write_transfer;
        end
        READ_ACCEPT: begin
          state <= read_transfer ? BUSY : IDLE;
          s_axi_arready <= 1'b0;
          req_valid <= read_transfer;
        end
        BUSY: begin
          if (resp_valid && req_write) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
          end else if (resp_valid) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (write_transfer) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_transfer) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // response capture
  logic slave_error;

  always_ff @(posedge clk) begin
    if (state == BUSY && resp_valid) begin
      slave_error <= resp_error;
      s_axi_rdata <= resp_rdata;
    end
  end

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

endmodule
