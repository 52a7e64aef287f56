// AXI4-Lite slave

module axi_slave
  import rlcrx_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // request to csr
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;

  // Open a request only after csr has dropped the previous ack, so that a stale ack
  // after an AXI reset is never taken for the new one.
  logic can_start;

  assign can_start = !core_busy & !ack;

  // protocol state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_start && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ADDRESS;
          end else if (can_start && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          s_axi_arready <= 1'b0;
          req <= 1'b1;
          state <= REQUEST;
        end

        WRITE_ADDRESS: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          req <= 1'b1;
          state <= REQUEST;
        end

        REQUEST: begin
          if (ack) begin
            req <= 1'b0;
            s_axi_rvalid <= !req_write;
            s_axi_bvalid <= req_write;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end

          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the address and data at the handshake
  always_ff @(posedge axi_clk) begin
    if (state == READ_ADDRESS) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
    end else if (state == WRITE_ADDRESS) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // capture the response data
  always_ff @(posedge axi_clk) begin
    if (state == REQUEST && ack) begin
      s_axi_rdata <= ack_rdata;
    end
  end

  // capture the response codes
  // These are control outputs of the port, so they take the AXI reset and are
  // never unknown, even before the first response.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_bresp <= RESP_OKAY;
    end else if (state == REQUEST && ack) begin
      s_axi_rresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
      s_axi_bresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
