// Configuration and status registers

module dbd_regs #(
  parameter int         CHANNELS  = 64,
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            reg_req_valid,
  input  logic            reg_req_write,
  input  logic [15:0]     reg_req_addr,
  input  logic [31:0]     reg_req_wdata,
  output logic            reg_resp_valid,
  output logic [1:0]      reg_resp_status,
  output logic [31:0]     reg_resp_rdata,

  output logic            mem_req_valid,
  output logic            mem_req_write,
  output logic [1:0]      mem_req_target,
  output logic [10:0]     mem_req_addr,
  output logic [31:0]     mem_req_wdata,
  input  logic            mem_done,
  input  logic [31:0]     mem_rdata,

  output logic            cfg_enable,
  output logic [15:0]     cfg_line_rate,
  output logic [63:0]     cfg_ch_enable,
  output logic [64*16-1:0] cfg_ch_rate,
  output logic [64*16-1:0] cfg_ch_bucket,
  output logic [64*32-1:0] cfg_group_mask,
  output logic            group_mask_write,
  output logic [5:0]      group_mask_write_group,
  output logic            credit_load,
  output logic [5:0]      credit_load_channel,
  output logic [7:0]      credit_load_value,
  output logic            time_load,
  output logic [31:0]     time_load_value,

  input  logic            sweep_done,
  input  logic [31:0]     channel_time,
  input  logic [64*5-1:0] ch_depth,
  input  logic [64*20-1:0] ch_backlog,
  input  logic [64*8-1:0] ch_credit,
  input  logic [64*32-1:0] ch_tokens,
  input  logic [64*4-1:0] ch_requests,
  input  logic            accept_event,
  input  logic [1:0]      discard_event,
  input  logic [1:0]      stall_event,
  input  logic            hold_event
);

  localparam int PORT_CHANNELS = CHANNELS / 2;

  localparam logic [3:0] PAGE_CONFIG = 4'd4;
  localparam logic [3:0] PAGE_RATE = 4'd5;
  localparam logic [3:0] PAGE_BUCKET = 4'd6;
  localparam logic [3:0] PAGE_CREDIT = 4'd7;
  localparam logic [3:0] PAGE_DEPTH = 4'd8;
  localparam logic [3:0] PAGE_BACKLOG = 4'd9;
  localparam logic [3:0] PAGE_TOKENS = 4'd10;
  localparam logic [3:0] PAGE_REQUESTS = 4'd11;
  localparam logic [3:0] PAGE_GROUP = 4'd12;

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_INFO = 4'd2;
  localparam logic [3:0] REG_CHANNEL_TIME = 4'd3;
  localparam logic [3:0] REG_ACCEPTED = 4'd4;
  localparam logic [3:0] REG_DISCARDED = 4'd5;
  localparam logic [3:0] REG_HELD = 4'd6;
  localparam logic [3:0] REG_STALLED = 4'd7;
  localparam logic [3:0] REG_LINE_RATE = 4'd8;

  localparam logic [7:0] CHANNEL_COUNT = 8'(CHANNELS);
  localparam logic [4:0] PORT_LIMIT = 5'(PORT_CHANNELS - 1);

  logic [5:0]  channel;
  logic [3:0]  page;
  logic [3:0]  register_index;
  logic        is_scalar;
  logic        is_channel_page;
  logic        is_group;
  logic        is_flow;
  logic        is_queue;
  logic        channel_exists;
  logic        queue_channel_exists;
  logic        is_memory;
  logic        is_mapped;
  logic        write_strobe;

  logic [31:0] accepted_count;
  logic [31:0] discarded_count;
  logic [31:0] held_count;
  logic [31:0] stalled_count;

  logic        read_pending;
  logic        read_mapped;
  logic        read_write;
  logic        read_enable;
  logic [15:0] read_rate;
  logic [15:0] read_bucket;
  logic [7:0]  read_credit;
  logic [4:0]  read_depth;
  logic [19:0] read_backlog;
  logic [31:0] read_tokens;
  logic [3:0]  read_requests;
  logic [31:0] read_group_mask;
  logic [31:0] read_data;

  // Decode the held request address
  // The crossing keeps reg_req_* steady from the request pulse until the next one, so the
  // decode below stays valid for the whole access.
  assign channel = reg_req_addr[5:0];
  assign page = reg_req_addr[9:6];
  assign register_index = reg_req_addr[3:0];
  assign is_scalar = (reg_req_addr[15:4] == 12'h000) && (register_index <= REG_LINE_RATE);
  assign is_channel_page = (reg_req_addr[15:10] == 6'd0) && (page >= PAGE_CONFIG) && (page <= PAGE_REQUESTS);
  assign is_group = (reg_req_addr[15:10] == 6'd0) && (page == PAGE_GROUP);
  assign is_flow = (reg_req_addr[15:12] == 4'h1) && (reg_req_addr[11:10] != 2'd3);
  assign is_queue = (reg_req_addr[15:11] == 5'b00100);
  if (PORT_CHANNELS < 32) begin : g_partial_port
    assign channel_exists = (channel[4:0] <= PORT_LIMIT);
    assign queue_channel_exists = ({reg_req_addr[7:4], reg_req_addr[9]} <= PORT_LIMIT);
  end else begin : g_full_port
    assign channel_exists = 1'b1;
    assign queue_channel_exists = 1'b1;
  end
  assign is_memory = is_flow || (is_queue && queue_channel_exists);
  assign is_mapped = is_scalar || (is_channel_page && channel_exists) || is_group || is_memory;
  assign write_strobe = reg_req_valid && reg_req_write;

  // Drive memory request fields
  assign mem_req_write = reg_req_write;
  assign mem_req_target = is_queue ? 2'd3 : reg_req_addr[11:10];
  assign mem_req_addr = is_queue ? reg_req_addr[10:0] : {1'b0, reg_req_addr[9:0]};
  assign mem_req_wdata = reg_req_wdata;

  // Hold a memory request until its owner answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (reg_req_valid && is_memory) begin
      mem_req_valid <= 1'b1;
    end else if (mem_done) begin
      mem_req_valid <= 1'b0;
    end
  end

  // Write scalar registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_strobe && is_scalar && register_index == REG_CTRL) begin
      cfg_enable <= reg_req_wdata[0];
    end
  end

  logic line_rate_write;
  logic line_rate_clk;

  assign line_rate_write = write_strobe && is_scalar && register_index == REG_LINE_RATE;

  dbd_clock_gate u_line_rate_gate (
    .clk      (clk),
    .enable   (line_rate_write),
    .scan_en  (scan_en),
    .gated_clk(line_rate_clk)
  );

  always_ff @(posedge line_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_line_rate <= 16'd4380;
    end else begin
      cfg_line_rate <= reg_req_wdata[15:0];
    end
  end

  // Issue load pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load <= 1'b0;
      credit_load <= 1'b0;
      group_mask_write <= 1'b0;
    end else begin
      time_load <= write_strobe && is_scalar && register_index == REG_CHANNEL_TIME;
      credit_load <= write_strobe && is_channel_page && channel_exists && page == PAGE_CREDIT;
      group_mask_write <= write_strobe && is_group;
    end
  end

  assign time_load_value = reg_req_wdata;
  assign credit_load_channel = channel;
  assign credit_load_value = reg_req_wdata[7:0];
  assign group_mask_write_group = channel;

  // Per-channel configuration banks
  for (genvar c = 0; c < 64; c++) begin : g_channel
    if ((c % 32) < PORT_CHANNELS) begin : g_exists
      logic        enable_value;
      logic [15:0] rate_value;
      logic [15:0] bucket_value;
      logic        rate_write;
      logic        bucket_write;
      logic        rate_clk;
      logic        bucket_clk;

      assign rate_write = write_strobe && is_channel_page && page == PAGE_RATE && channel == 6'(c);
      assign bucket_write = write_strobe && is_channel_page && page == PAGE_BUCKET && channel == 6'(c);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_value <= 1'b0;
        end else if (write_strobe && is_channel_page && page == PAGE_CONFIG && channel == 6'(c)) begin
          enable_value <= reg_req_wdata[0];
        end
      end

      dbd_clock_gate u_rate_gate (
        .clk      (clk),
        .enable   (rate_write),
        .scan_en  (scan_en),
        .gated_clk(rate_clk)
      );

      always_ff @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n) begin
          rate_value <= '0;
        end else begin
          rate_value <= reg_req_wdata[15:0];
        end
      end

      dbd_clock_gate u_bucket_gate (
        .clk      (clk),
        .enable   (bucket_write),
        .scan_en  (scan_en),
        .gated_clk(bucket_clk)
      );

      always_ff @(posedge bucket_clk or negedge rst_n) begin
        if (!rst_n) begin
          bucket_value <= '0;
        end else begin
          bucket_value <= reg_req_wdata[15:0];
        end
      end

      assign cfg_ch_enable[c] = enable_value;
      assign cfg_ch_rate[c*16 +: 16] = rate_value;
      assign cfg_ch_bucket[c*16 +: 16] = bucket_value;
    end else begin : g_absent
      assign cfg_ch_enable[c] = 1'b0;
      assign cfg_ch_rate[c*16 +: 16] = '0;
      assign cfg_ch_bucket[c*16 +: 16] = '0;
    end
  end

  // Group mask banks
  // Bits of channels that the configuration leaves out are not stored and read as 0.
  for (genvar g = 0; g < 64; g++) begin : g_group
    logic [PORT_CHANNELS-1:0] mask_value;
    logic                     mask_write;
    logic                     mask_clk;

    assign mask_write = write_strobe && is_group && channel == 6'(g);

    dbd_clock_gate u_mask_gate (
      .clk      (clk),
      .enable   (mask_write),
      .scan_en  (scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_value <= '0;
      end else begin
        mask_value <= reg_req_wdata[PORT_CHANNELS-1:0];
      end
    end

    assign cfg_group_mask[g*32 +: 32] = 32'(mask_value);
  end

  // Count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      discarded_count <= '0;
      held_count <= '0;
      stalled_count <= '0;
    end else begin
      accepted_count <= accepted_count + 32'(accept_event);
      discarded_count <= discarded_count + 32'(discard_event[0]) + 32'(discard_event[1]);
      held_count <= held_count + 32'(hold_event);
      stalled_count <= stalled_count + 32'(stall_event[0]) + 32'(stall_event[1]);
    end
  end

  // Select channel fields
  // The 64-way selection takes the first cycle of a read and the register choice the second,
  // to keep the select fan-out and the mux tree out of one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_mapped <= 1'b0;
      read_write <= 1'b0;
      read_enable <= 1'b0;
      read_rate <= '0;
      read_bucket <= '0;
      read_credit <= '0;
      read_depth <= '0;
      read_backlog <= '0;
      read_tokens <= '0;
      read_requests <= '0;
      read_group_mask <= '0;
    end else begin
      read_pending <= reg_req_valid && !is_memory;
      if (reg_req_valid) begin
        read_mapped <= is_mapped;
        read_write <= reg_req_write;
        read_enable <= cfg_ch_enable[channel];
        read_rate <= cfg_ch_rate[channel*16 +: 16];
        read_bucket <= cfg_ch_bucket[channel*16 +: 16];
        read_credit <= ch_credit[channel*8 +: 8];
        read_depth <= ch_depth[channel*5 +: 5];
        read_backlog <= ch_backlog[channel*20 +: 20];
        read_tokens <= ch_tokens[channel*32 +: 32];
        read_requests <= ch_requests[channel*4 +: 4];
        read_group_mask <= cfg_group_mask[channel*32 +: 32];
      end
    end
  end

  // Choose the register
  always_comb begin
    read_data = '0;
    if (is_scalar) begin
      case (register_index)
        REG_CTRL: read_data = {31'd0, cfg_enable};
        REG_STATUS: read_data = {31'd0, sweep_done};
        REG_INFO: read_data = {16'd0, RING_NODE, CHANNEL_COUNT};
        REG_CHANNEL_TIME: read_data = channel_time;
        REG_ACCEPTED: read_data = accepted_count;
        REG_DISCARDED: read_data = discarded_count;
        REG_HELD: read_data = held_count;
        REG_STALLED: read_data = stalled_count;
        default: read_data = {16'd0, cfg_line_rate};
      endcase
    end else if (is_group) begin
      read_data = read_group_mask;
    end else if (is_channel_page) begin
      case (page)
        PAGE_CONFIG: read_data = {31'd0, read_enable};
        PAGE_RATE: read_data = {16'd0, read_rate};
        PAGE_BUCKET: read_data = {16'd0, read_bucket};
        PAGE_CREDIT: read_data = {24'd0, read_credit};
        PAGE_DEPTH: read_data = {27'd0, read_depth};
        PAGE_BACKLOG: read_data = {12'd0, read_backlog};
        PAGE_TOKENS: read_data = read_tokens;
        default: read_data = {28'd0, read_requests};
      endcase
    end
  end

  // Answer the register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_resp_valid <= 1'b0;
      reg_resp_status <= 2'b00;
      reg_resp_rdata <= '0;
    end else begin
      reg_resp_valid <= read_pending || (mem_req_valid && mem_done);
      if (read_pending) begin
        reg_resp_status <= read_mapped ? 2'b00 : 2'b01;
        reg_resp_rdata <= (read_mapped && !read_write) ? read_data : '0;
      end else if (mem_req_valid && mem_done) begin
        reg_resp_status <= 2'b00;
        reg_resp_rdata <= mem_req_write ? '0 : mem_rdata;
      end
    end
  end

endmodule
