// Register ring node

module dbd_ring_node #(
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_req_valid,
  output logic        ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        ring_busy,
  input  logic        ring_resp_valid,
  input  logic [1:0]  ring_resp_status,
  input  logic [31:0] ring_resp_rdata
);

  // A response starts only after an idle input cycle, so at most three words arrive while its
  // four words leave, and the buffer needs three entries.
  localparam int BUFFER_DEPTH = 3;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_CAPTURE,
    NODE_REQUEST,
    NODE_WAIT,
    NODE_PENDING,
    NODE_SEND
  } node_state_t;

  node_state_t node_state;
  logic        aligned;
  logic        previous_idle;
  logic [1:0]  word_index;
  logic        frame_taken;
  logic [15:0] data_high;
  logic [15:0] data_low;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [1:0]  send_index;
  logic [15:0] buffer_word [BUFFER_DEPTH];
  logic [1:0]  buffer_count;

  logic        word_valid;
  logic        header_for_node;
  logic        take_header;
  logic        take_word;
  logic        forward_word;
  logic        start_response;
  logic        send_response;
  logic        buffer_empty;
  logic        buffer_pop;
  logic        buffer_push;
  logic [1:0]  push_index;
  logic [15:0] response_word;

  // Classify the arriving word
  // Until an idle cycle has been seen after a ring reset the position in a frame is unknown, so
  // input is ignored. The idle cycle may be the last one of the reset.
  assign word_valid = ring_in_valid & (aligned | previous_idle);
  assign header_for_node = ~ring_in_data[15] & (ring_in_data[7:0] == RING_NODE);
  assign take_header = word_valid & (word_index == 2'd0) & header_for_node & (node_state == NODE_IDLE);
  assign take_word = take_header | (word_valid & (word_index != 2'd0) & frame_taken);
  assign forward_word = word_valid & ~take_word;

  // Choose what leaves next
  assign buffer_empty = (buffer_count == 2'd0);
  assign start_response = (node_state == NODE_PENDING) & ~ring_in_valid & buffer_empty;
  assign send_response = start_response | (node_state == NODE_SEND);
  assign buffer_pop = ~send_response & ~buffer_empty;
  assign buffer_push = forward_word & (send_response | ~buffer_empty);
  assign push_index = buffer_count - {1'b0, buffer_pop};

  always_comb begin
    case (send_index)
      2'd0: response_word = {1'b1, ring_req_write, response_status, 4'h0, RING_NODE};
      2'd1: response_word = ring_req_addr;
      2'd2: response_word = response_data[31:16];
      default: response_word = response_data[15:0];
    endcase
  end

  // Drive the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (send_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_word;
    end else if (!buffer_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= buffer_word[0];
    end else begin
      ring_out_valid <= forward_word;
      ring_out_data <= ring_in_data;
    end
  end

  // Queue words that arrive behind a response
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      buffer_count <= '0;
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_word[i] <= '0;
      end
    end else begin
      if (buffer_pop) begin
        for (int i = 0; i < BUFFER_DEPTH - 1; i++) begin
          buffer_word[i] <= buffer_word[i + 1];
        end
      end
      if (buffer_push) begin
        buffer_word[push_index] <= ring_in_data;
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  // Watch for idle input, in reset too
  always_ff @(posedge ring_clk) begin
    previous_idle <= ~ring_in_valid;
  end

  // Track frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      word_index <= '0;
      frame_taken <= 1'b0;
    end else begin
      if (previous_idle) begin
        aligned <= 1'b1;
      end
      if (word_valid) begin
        word_index <= word_index + 2'd1;
      end else begin
        word_index <= '0;
      end
      if (take_header) begin
        frame_taken <= 1'b1;
      end else if (!word_valid || word_index == 2'd3) begin
        frame_taken <= 1'b0;
      end
    end
  end

  // Collect a request and serve it
  // The request is held until the crossing is free. After a ring reset the crossing stays busy
  // until the core has dropped an acknowledge left from before the reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
      ring_req_valid <= 1'b0;
      ring_req_write <= 1'b0;
      ring_req_addr <= '0;
      data_high <= '0;
      data_low <= '0;
      response_status <= '0;
      response_data <= '0;
      send_index <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (take_header) begin
            ring_req_write <= ring_in_data[14];
            node_state <= NODE_CAPTURE;
          end
        end
        NODE_CAPTURE: begin
          if (!word_valid) begin
            node_state <= NODE_IDLE;
          end else begin
            case (word_index)
              2'd1: ring_req_addr <= ring_in_data;
              2'd2: data_high <= ring_in_data;
              default: begin
                data_low <= ring_in_data;
                ring_req_valid <= 1'b1;
                node_state <= NODE_REQUEST;
              end
            endcase
          end
        end
        NODE_REQUEST: begin
          if (!ring_busy) begin
            ring_req_valid <= 1'b0;
            node_state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (ring_resp_valid) begin
            response_status <= ring_resp_status;
            response_data <= ring_req_write ? ring_req_wdata : ring_resp_rdata;
            node_state <= NODE_PENDING;
          end
        end
        NODE_PENDING: begin
          if (start_response) begin
            send_index <= 2'd1;
            node_state <= NODE_SEND;
          end
        end
        default: begin
          send_index <= send_index + 2'd1;
          if (send_index == 2'd3) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  assign ring_req_wdata = {data_high, data_low};

endmodule
