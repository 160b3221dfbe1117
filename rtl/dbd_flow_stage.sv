// Flow context stage

module dbd_flow_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ingress_valid,
  input  logic [9:0]  ingress_flow,
  input  logic [13:0] ingress_length,
  input  logic [23:0] ingress_handle,
  input  logic        advance,

  output logic        read_valid,
  output logic [9:0]  read_flow,

  output logic        result_valid,
  output logic [9:0]  result_flow,
  output logic [13:0] result_length,
  output logic [23:0] result_handle,
  output logic [15:0] result_sequence,
  output logic [5:0]  result_group,
  output logic        result_flow_enabled,
  output logic [16:0] result_offset,

  output logic        sweep_done,

  input  logic        mem_req_valid,
  input  logic        mem_req_write,
  input  logic [1:0]  mem_req_target,
  input  logic [10:0] mem_req_addr,
  input  logic [31:0] mem_req_wdata,
  output logic        flow_stage_mem_done,
  output logic [31:0] flow_stage_mem_rdata,
  output logic        slot_request,

  input  logic        hb_flow_read,
  input  logic [9:0]  hb_flow,
  output logic [31:0] hb_flow_data
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_DATA = 2'd1;
  localparam logic [1:0] ACCESS_DONE = 2'd2;

  logic        sweeping;
  logic [9:0]  sweep_count;

  logic        lookup_valid;
  logic [9:0]  lookup_flow;
  logic [13:0] read_length;
  logic [23:0] read_handle;
  logic        stage_clk;

  logic [31:0] a0_dout0;
  logic [31:0] a1_dout0;
  logic [31:0] a0_dout1;
  logic [31:0] a1_dout1;
  logic [31:0] b0_dout0;
  logic [31:0] b1_dout0;
  logic [31:0] b0_dout1;
  logic [31:0] b1_dout1;

  logic        a_csb0;
  logic        a_web0;
  logic [8:0]  a_addr0;
  logic [31:0] a_din0;
  logic        a_bank0;
  logic        b_csb0;
  logic        b_web0;
  logic [3:0]  b_wmask0;
  logic [8:0]  b_addr0;
  logic [31:0] b_din0;
  logic        b_bank0;

  logic        sequence_write;
  logic [15:0] sequence_next;

  logic [1:0]  access_state;
  logic        access_read;
  logic        access_bank;
  logic        access_word_b;
  logic [31:0] access_data;
  logic        access_a;
  logic        access_b;
  logic        issue_a;
  logic        issue_b;

  logic        last_a_valid;
  logic [9:0]  last_a_flow;
  logic [6:0]  last_a_fields;
  logic        last_b_valid;
  logic [9:0]  last_b_flow;
  logic [31:0] last_b_data;

  logic [6:0]  word_a;
  logic [31:0] word_b;
  logic        hit_result;
  logic        hit_last_b;
  logic [15:0] read_sequence;
  logic [15:0] read_window;
  logic [15:0] result_window;

  logic        hb_bank;

  // Sweep the flow macros after reset
  assign sweeping = !sweep_count[9];
  assign sweep_done = sweep_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 10'd0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 10'd1;
    end
  end

  // Choose the port 1 read
  // A stalled read stage reads its own flow again, because the macro's
  // read data is only valid for one cycle. The choice uses the registered
  // advance, so no stall logic reaches the macro pins.
  assign lookup_valid = advance ? ingress_valid : read_valid;
  assign lookup_flow = advance ? ingress_flow : read_flow;

  // Load the read and result stages
  dbd_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= ingress_valid;
      result_valid <= read_valid;
    end
  end

  // Merge forwarded writes into the read data
  // A port 0 write captured on the same edge as the port 1 read leaves the
  // whole read word undefined, even the bytes it masks, so the last write of
  // each word is kept in full and used instead. The result stage is newer
  // still and writes on this edge.
  assign word_a = read_flow[9] ? {a1_dout1[30], a1_dout1[28:23]} : {a0_dout1[30], a0_dout1[28:23]};
  assign word_b = read_flow[9] ? b1_dout1 : b0_dout1;
  assign hit_result = result_valid && result_flow == read_flow;
  assign hit_last_b = last_b_valid && last_b_flow == read_flow;
  assign sequence_next = result_sequence + 16'd1;

  always_comb begin
    if (hit_result) begin
      read_sequence = sequence_next;
    end else if (hit_last_b) begin
      read_sequence = last_b_data[15:0];
    end else begin
      read_sequence = word_b[15:0];
    end
  end

  assign read_window = hit_last_b ? last_b_data[31:16] : word_b[31:16];

  always_ff @(posedge stage_clk) begin
    read_flow <= ingress_flow;
    read_length <= ingress_length;
    read_handle <= ingress_handle;
    result_flow <= read_flow;
    result_length <= read_length;
    result_handle <= read_handle;
    result_sequence <= read_sequence;
    result_window <= read_window;
    result_offset <= {1'b0, read_window} + {3'b000, read_length};
    if (last_a_valid && last_a_flow == read_flow) begin
      result_group <= last_a_fields[5:0];
      result_flow_enabled <= last_a_fields[6];
    end else begin
      result_group <= word_a[5:0];
      result_flow_enabled <= word_a[6];
    end
  end

  // Write back the sequence number
  assign sequence_write = result_valid && advance;

  // Serve register access
  assign access_a = mem_req_valid && mem_req_target == 2'd0 && access_state == ACCESS_IDLE;
  assign access_b = mem_req_valid && mem_req_target == 2'd1 && access_state == ACCESS_IDLE;
  assign issue_a = access_a && !sweeping && !hb_flow_read;
  assign issue_b = access_b && !sweeping && !sequence_write;
  assign slot_request = access_b && !issue_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_read <= 1'b0;
      access_bank <= 1'b0;
      access_word_b <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (issue_a || issue_b) begin
            access_state <= ACCESS_DATA;
            access_read <= !mem_req_write;
            access_bank <= mem_req_addr[9];
            access_word_b <= issue_b;
          end
        end
        ACCESS_DATA: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DATA) begin
      if (!access_read) begin
        access_data <= 32'd0;
      end else if (access_word_b) begin
        access_data <= access_bank ? b1_dout0 : b0_dout0;
      end else begin
        access_data <= access_bank ? a1_dout0 : a0_dout0;
      end
    end
  end

  assign flow_stage_mem_done = access_state == ACCESS_DONE;
  assign flow_stage_mem_rdata = flow_stage_mem_done ? access_data : 32'd0;

  // Remember the last port 0 writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_a_valid <= 1'b0;
      last_b_valid <= 1'b0;
    end else begin
      last_a_valid <= issue_a && mem_req_write;
      last_b_valid <= sequence_write || (issue_b && mem_req_write);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_a && mem_req_write) begin
      last_a_flow <= mem_req_addr[9:0];
      last_a_fields <= {mem_req_wdata[30], mem_req_wdata[28:23]};
    end
    if (sequence_write) begin
      last_b_flow <= result_flow;
      last_b_data <= {result_window, sequence_next};
    end else if (issue_b && mem_req_write) begin
      last_b_flow <= mem_req_addr[9:0];
      last_b_data <= mem_req_wdata;
    end
  end

  // Drive port 0 of word A
  always_comb begin
    a_csb0 = 1'b1;
    a_web0 = 1'b1;
    a_addr0 = mem_req_addr[8:0];
    a_din0 = mem_req_wdata;
    a_bank0 = mem_req_addr[9];
    if (sweeping) begin
      a_csb0 = 1'b0;
      a_web0 = 1'b0;
      a_addr0 = sweep_count[8:0];
      a_din0 = 32'd0;
    end else if (hb_flow_read) begin
      a_csb0 = 1'b0;
      a_addr0 = hb_flow[8:0];
      a_bank0 = hb_flow[9];
    end else if (issue_a) begin
      a_csb0 = 1'b0;
      a_web0 = !mem_req_write;
    end
  end

  // Drive port 0 of word B
  always_comb begin
    b_csb0 = 1'b1;
    b_web0 = 1'b1;
    b_wmask0 = 4'b1111;
    b_addr0 = mem_req_addr[8:0];
    b_din0 = mem_req_wdata;
    b_bank0 = mem_req_addr[9];
    if (sweeping) begin
      b_csb0 = 1'b0;
      b_web0 = 1'b0;
      b_addr0 = sweep_count[8:0];
      b_din0 = 32'd0;
    end else if (sequence_write) begin
      b_csb0 = 1'b0;
      b_web0 = 1'b0;
      b_wmask0 = 4'b0011;
      b_addr0 = result_flow[8:0];
      b_din0 = {result_window, sequence_next};
      b_bank0 = result_flow[9];
    end else if (issue_b) begin
      b_csb0 = 1'b0;
      b_web0 = !mem_req_write;
    end
  end

  // Return header builder reads
  always_ff @(posedge clk) begin
    if (hb_flow_read) begin
      hb_bank <= hb_flow[9];
    end
  end

  assign hb_flow_data = hb_bank ? a1_dout0 : a0_dout0;

  // Instantiate the flow macros
  dbd_sram_512x32 u_flow_a0 (
    .clk    (clk),
    .csb0   (a_csb0 || (a_bank0 && !sweeping)),
    .web0   (a_web0),
    .wmask0 (4'b1111),
    .addr0  (a_addr0),
    .din0   (a_din0),
    .dout0  (a0_dout0),
    .csb1   (!(lookup_valid && !lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (a0_dout1)
  );

  dbd_sram_512x32 u_flow_a1 (
    .clk    (clk),
    .csb0   (a_csb0 || (!a_bank0 && !sweeping)),
    .web0   (a_web0),
    .wmask0 (4'b1111),
    .addr0  (a_addr0),
    .din0   (a_din0),
    .dout0  (a1_dout0),
    .csb1   (!(lookup_valid && lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (a1_dout1)
  );

  dbd_sram_512x32 u_flow_b0 (
    .clk    (clk),
    .csb0   (b_csb0 || (b_bank0 && !sweeping)),
    .web0   (b_web0),
    .wmask0 (b_wmask0),
    .addr0  (b_addr0),
    .din0   (b_din0),
    .dout0  (b0_dout0),
    .csb1   (!(lookup_valid && !lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (b0_dout1)
  );

  dbd_sram_512x32 u_flow_b1 (
    .clk    (clk),
    .csb0   (b_csb0 || (!b_bank0 && !sweeping)),
    .web0   (b_web0),
    .wmask0 (b_wmask0),
    .addr0  (b_addr0),
    .din0   (b_din0),
    .dout0  (b1_dout0),
    .csb1   (!(lookup_valid && lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (b1_dout1)
  );

endmodule
