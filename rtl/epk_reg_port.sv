// Register port, clk_spi side of the four-phase handshake.
// A request is taken only when the port is idle and the synchronised acknowledge of the
// previous one has been seen low. Its direction, address and data are then held, with no
// reset, until the next request, and the clk_core side reads them only while spi_req is high.
// The core reset clears the acknowledge synchronizer, so a request still waiting for its
// acknowledge when rst_n falls keeps waiting and is carried out again after the release.
module epk_reg_port (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        spi_req,
  output logic        spi_write,
  output logic [7:0]  spi_addr,
  output logic [31:0] spi_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    HOLD,
    RELEASE
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       ack_rst_n;
  logic [1:0] settled;
  logic       accept;

  // We also clear the acknowledge synchronizer with the core reset, because that reset clears
  // core_ack and core_rdata under an acknowledge that may already be in it. The flops leave
  // that reset while core_ack is still low, since clk_core answers no request for at least
  // three of its cycles after the release.
  assign ack_rst_n = rst_n & core_rst_n;

  epk_sync u_ack_sync (
    .clk   (clk_spi),
    .rst_n (ack_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // The acknowledge synchronizer restarts with this port and reads low for two edges. We
  // take no request in reset or before those edges, because clk_core may still be carrying
  // out the interrupted request with the held fields.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  assign accept = state == IDLE && settled[1] && reg_req && !ack_sync;

  // handshake
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      spi_req   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            spi_req <= 1'b1;
            state   <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            reg_rdata <= core_rdata;
            reg_ack   <= 1'b1;
            state     <= HOLD;
          end
        end
        HOLD: begin
          if (!reg_req) begin
            spi_req <= 1'b0;
            state   <= RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // The holding registers have no reset, so spi_rst_n can never change them under a
  // request that clk_core is still carrying out.
  always_ff @(posedge clk_spi) begin
    if (accept) begin
      spi_write <= reg_write;
      spi_addr  <= reg_addr;
      spi_wdata <= reg_wdata;
    end
  end

endmodule
