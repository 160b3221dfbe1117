// Register ring crossing

module dbd_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_req_valid,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_busy,
  output logic        ring_resp_valid,
  output logic [1:0]  ring_resp_status,
  output logic [31:0] ring_resp_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [1:0]  reg_resp_status,
  input  logic [31:0] reg_resp_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  logic        request_level;
  logic        request_seen;
  logic        acknowledge_level;
  logic        acknowledge_seen;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;
  core_state_t core_state;
  logic        request_dropped;

  // Ring side handshake
  assign ring_busy = request_level | acknowledge_seen;
  assign ring_resp_valid = request_level & acknowledge_seen;
  assign ring_resp_status = held_status;
  assign ring_resp_rdata = held_rdata;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_level <= 1'b0;
    end else if (ring_req_valid && !ring_busy) begin
      request_level <= 1'b1;
    end else if (acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  // Hold request words across the crossing
  // These words have no reset, so a ring reset never changes what the core side may be sampling.
  always_ff @(posedge ring_clk) begin
    if (ring_req_valid && !ring_busy) begin
      held_write <= ring_req_write;
      held_addr <= ring_req_addr;
      held_wdata <= ring_req_wdata;
    end
  end

  // Synchronize acknowledge to the ring
  // Resetting to 1 makes the ring side wait for the core to drop an acknowledge left from before the reset.
  dbd_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (acknowledge_level),
    .data_out(acknowledge_seen)
  );

  // Synchronize request to the core
  dbd_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (request_level),
    .data_out(request_seen)
  );

  // Serve the request on the register bus
  // A request that falls while it is served was dropped by a ring reset. Its access still
  // completes, but no acknowledge is raised, because the ring may already hold a new request
  // that would take that acknowledge as its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge_level <= 1'b0;
      request_dropped <= 1'b0;
      reg_req_valid <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr <= '0;
      reg_req_wdata <= '0;
    end else begin
      reg_req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            reg_req_valid <= 1'b1;
            reg_req_write <= held_write;
            reg_req_addr <= held_addr;
            reg_req_wdata <= held_wdata;
            request_dropped <= 1'b0;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (reg_resp_valid) begin
            if (request_dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              core_state <= CORE_ACK;
            end
          end else if (!request_seen) begin
            request_dropped <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold response words across the crossing
  always_ff @(posedge core_clk) begin
    if (reg_resp_valid) begin
      held_status <= reg_resp_status;
      held_rdata <= reg_resp_rdata;
    end
  end

endmodule
