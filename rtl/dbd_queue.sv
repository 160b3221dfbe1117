// Descriptor queues

module dbd_queue #(
  parameter int CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enq_valid,
  input  logic [5:0]  enq_channel,
  input  logic [63:0] enq_entry,
  output logic [63:0] queue_ready,

  input  logic        pop_valid,
  input  logic [5:0]  pop_channel,
  output logic [63:0] pop_entry,

  input  logic        mem_req_valid,
  input  logic        mem_req_write,
  input  logic [1:0]  mem_req_target,
  input  logic [10:0] mem_req_addr,
  input  logic [31:0] mem_req_wdata,
  output logic        queue_mem_done,
  output logic [31:0] queue_mem_rdata,
  output logic        slot_request
);

  localparam int PORT_CHANNELS = CHANNELS / 2;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DONE
  } access_state_t;

  logic [3:0]       enq_pair_hit;
  logic [3:0]       pop_pair_hit;
  logic [63:0][4:0] head;
  logic [63:0][4:0] tail;
  logic [7:0]       enq_address;
  logic [7:0]       pop_address;

  logic             access_request;
  logic [1:0]       access_pair;
  logic             access_word;
  logic [7:0]       access_address;
  logic [5:0]       access_channel;
  logic             access_pair_busy;
  logic             access_read_conflict;
  logic             access_go;
  access_state_t    access_state;
  logic [2:0]       access_macro;

  logic [1:0]       pop_pair;

  logic [7:0]       macro_csb0;
  logic [7:0]       macro_web0;
  logic [7:0][7:0]  macro_addr0;
  logic [7:0][31:0] macro_din0;
  logic [7:0][31:0] macro_dout0;
  logic [7:0]       macro_csb1;
  logic [7:0][31:0] macro_dout1;

  // Decode the RF port and bank of each user
  // The bank is channel index bit 0, so even and odd channels of a port share
  // the load and every macro holds channels at any channel count.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      enq_pair_hit[pair] = enq_valid && {enq_channel[5], enq_channel[0]} == 2'(pair);
      pop_pair_hit[pair] = pop_valid && {pop_channel[5], pop_channel[0]} == 2'(pair);
    end
  end

  // Head and tail pointers
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic tail_clk;
    logic head_clk;

    // Clock a bank's pointers only when its queues are written or read
    dbd_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (enq_pair_hit[pair]),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    dbd_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (pop_pair_hit[pair]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    for (genvar index = 0; index < 16; index++) begin : g_channel
      localparam int PORT_INDEX = index * 2 + pair % 2;
      localparam int CHANNEL = (pair / 2) * 32 + PORT_INDEX;

      if (PORT_INDEX < PORT_CHANNELS) begin : g_present
        logic [4:0] tail_count;
        logic [4:0] head_count;
        logic       ready;

        // Advance the tail on the queue write
        always_ff @(posedge tail_clk or negedge rst_n) begin
          if (!rst_n) begin
            tail_count <= '0;
          end else if (enq_channel[4:1] == 4'(index)) begin
            tail_count <= tail_count + 5'd1;
          end
        end

        // Advance the head on the pop read
        always_ff @(posedge head_clk or negedge rst_n) begin
          if (!rst_n) begin
            head_count <= '0;
          end else if (pop_channel[4:1] == 4'(index)) begin
            head_count <= head_count + 5'd1;
          end
        end

        // Keep the non-empty flag in a register of its own, so the
        // arbiter sees a flop output rather than a pointer compare
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            ready <= 1'b0;
          end else if (enq_pair_hit[pair] && enq_channel[4:1] == 4'(index)) begin
            ready <= 1'b1;
          end else if (pop_pair_hit[pair] && pop_channel[4:1] == 4'(index)) begin
            ready <= head_count + 5'd1 != tail_count;
          end
        end

        assign tail[CHANNEL] = tail_count;
        assign head[CHANNEL] = head_count;
        assign queue_ready[CHANNEL] = ready;
      end else begin : g_absent
        assign tail[CHANNEL] = '0;
        assign head[CHANNEL] = '0;
        assign queue_ready[CHANNEL] = 1'b0;
      end
    end
  end

  // Slot addresses
  assign enq_address = {enq_channel[4:1], tail[enq_channel][3:0]};
  assign pop_address = {pop_channel[4:1], head[pop_channel][3:0]};

  // Register access on port 0
  assign access_request = mem_req_valid && mem_req_target == 2'd3 && access_state == ACCESS_IDLE;
  assign access_pair = mem_req_addr[10:9];
  assign access_word = mem_req_addr[8];
  assign access_address = mem_req_addr[7:0];
  assign access_channel = {mem_req_addr[10], mem_req_addr[7:4], mem_req_addr[9]};
  assign access_pair_busy = enq_pair_hit[access_pair];

  // A register write never shares an edge with a pop read of the same word,
  // because the macro leaves that read undefined. The write waits while its
  // channel is popped, which covers every word of the channel and compares
  // only flops. The builder pops one channel at most every fifth cycle.
  assign access_read_conflict = mem_req_write && pop_valid && pop_channel == access_channel;

  assign access_go = access_request && !access_pair_busy && !access_read_conflict;
  assign slot_request = access_request && access_pair_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_macro <= '0;
      queue_mem_done <= 1'b0;
      queue_mem_rdata <= '0;
    end else begin
      queue_mem_done <= 1'b0;
      queue_mem_rdata <= '0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_go && mem_req_write) begin
            queue_mem_done <= 1'b1;
            access_state <= ACCESS_DONE;
          end else if (access_go) begin
            access_macro <= mem_req_addr[10:8];
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          queue_mem_done <= 1'b1;
          queue_mem_rdata <= macro_dout0[access_macro];
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Macro port controls
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (enq_pair_hit[macro / 2]) begin
        macro_csb0[macro] = 1'b0;
        macro_web0[macro] = 1'b0;
        macro_addr0[macro] = enq_address;
        macro_din0[macro] = enq_entry[(macro % 2) * 32 +: 32];
      end else begin
        macro_csb0[macro] = !(access_go && {access_pair, access_word} == 3'(macro));
        macro_web0[macro] = !mem_req_write;
        macro_addr0[macro] = access_address;
        macro_din0[macro] = mem_req_wdata;
      end
      macro_csb1[macro] = !pop_pair_hit[macro / 2];
    end
  end

  // Return the popped entry from its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pair <= '0;
    end else if (pop_valid) begin
      pop_pair <= {pop_channel[5], pop_channel[0]};
    end
  end

  assign pop_entry = {macro_dout1[{pop_pair, 1'b1}], macro_dout1[{pop_pair, 1'b0}]};

  // Queue macros
  dbd_sram_256x32 u_queue_p0_b0_w0 (
    .clk    (clk),
    .csb0   (macro_csb0[0]),
    .web0   (macro_web0[0]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[0]),
    .din0   (macro_din0[0]),
    .dout0  (macro_dout0[0]),
    .csb1   (macro_csb1[0]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[0])
  );

  dbd_sram_256x32 u_queue_p0_b0_w1 (
    .clk    (clk),
    .csb0   (macro_csb0[1]),
    .web0   (macro_web0[1]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[1]),
    .din0   (macro_din0[1]),
    .dout0  (macro_dout0[1]),
    .csb1   (macro_csb1[1]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[1])
  );

  dbd_sram_256x32 u_queue_p0_b1_w0 (
    .clk    (clk),
    .csb0   (macro_csb0[2]),
    .web0   (macro_web0[2]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[2]),
    .din0   (macro_din0[2]),
    .dout0  (macro_dout0[2]),
    .csb1   (macro_csb1[2]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[2])
  );

  dbd_sram_256x32 u_queue_p0_b1_w1 (
    .clk    (clk),
    .csb0   (macro_csb0[3]),
    .web0   (macro_web0[3]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[3]),
    .din0   (macro_din0[3]),
    .dout0  (macro_dout0[3]),
    .csb1   (macro_csb1[3]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[3])
  );

  dbd_sram_256x32 u_queue_p1_b0_w0 (
    .clk    (clk),
    .csb0   (macro_csb0[4]),
    .web0   (macro_web0[4]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[4]),
    .din0   (macro_din0[4]),
    .dout0  (macro_dout0[4]),
    .csb1   (macro_csb1[4]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[4])
  );

  dbd_sram_256x32 u_queue_p1_b0_w1 (
    .clk    (clk),
    .csb0   (macro_csb0[5]),
    .web0   (macro_web0[5]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[5]),
    .din0   (macro_din0[5]),
    .dout0  (macro_dout0[5]),
    .csb1   (macro_csb1[5]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[5])
  );

  dbd_sram_256x32 u_queue_p1_b1_w0 (
    .clk    (clk),
    .csb0   (macro_csb0[6]),
    .web0   (macro_web0[6]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[6]),
    .din0   (macro_din0[6]),
    .dout0  (macro_dout0[6]),
    .csb1   (macro_csb1[6]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[6])
  );

  dbd_sram_256x32 u_queue_p1_b1_w1 (
    .clk    (clk),
    .csb0   (macro_csb0[7]),
    .web0   (macro_web0[7]),
    .wmask0 (4'hF),
    .addr0  (macro_addr0[7]),
    .din0   (macro_din0[7]),
    .dout0  (macro_dout0[7]),
    .csb1   (macro_csb1[7]),
    .addr1  (pop_address),
    .dout1  (macro_dout1[7])
  );

endmodule
