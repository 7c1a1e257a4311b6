// Register port side of the register unit, in clk_reg.
module chest_regs_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,            // level to clk_core
  output logic        request_write,      // held while request is high
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        done,               // synchronized level from clk_core
  input  logic [31:0] done_rdata          // held while done is high
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    ACK
  } port_state_t;

  port_state_t state;
  logic        capture;
  logic        complete;

  // A new request waits until the core has dropped done of the previous one
  assign capture = (state == IDLE) && reg_req && !done;
  assign complete = (state == WAIT) && done;

  // HANDSHAKE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WAIT;
        end
        WAIT: begin
          if (done) begin
            state <= ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST LEVEL
  // The level rises one cycle after the capture, so the held fields are settled for a whole clk_reg cycle before the core can see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (state == LOAD) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // HELD REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (complete) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= done_rdata;
    end
  end

endmodule
