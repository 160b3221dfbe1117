// Token buckets

module dbd_token_bucket #(
  parameter int CHANNELS = 64
) (
  input  logic          clk,
  input  logic          rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] cfg_ch_rate,
  input  logic [1023:0] cfg_ch_bucket,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          deq_valid,
  input  logic [5:0]    deq_channel,
  input  logic [13:0]   deq_length,

  output logic [63:0]   tokens_ok,
  output logic [2047:0] ch_tokens
);

  localparam int PORT_CHANNELS = CHANNELS / 2;

  // Tokens hold 18 integer bits and 16 fraction bits. The range runs from
  // minus the longest packet to just under 65,536 bytes plus one cycle's rate.
  localparam int TOKEN_BITS = 34;

  for (genvar channel = 0; channel < 64; channel++) begin : g_channel
    if ((channel % 32) < PORT_CHANNELS) begin : g_present
      logic        [15:0]           rate;
      logic        [15:0]           bucket;
      logic                         dequeue;
      logic        [16:0]           fraction_sum;
      logic        [17:0]           whole_kept;
      logic        [17:0]           whole_charged;
      logic signed [19:0]           room;
      logic                         full;
      logic        [TOKEN_BITS-1:0] limit;
      logic        [TOKEN_BITS-1:0] sum;
      logic signed [TOKEN_BITS-1:0] tokens;

      assign rate = cfg_ch_rate[channel * 16 +: 16];
      assign bucket = cfg_ch_bucket[channel * 16 +: 16];
      assign dequeue = deq_valid && deq_channel == 6'(channel);
      assign limit = {2'b00, bucket, 16'h0000};

      // Add the rate to the fraction and carry into the whole bytes
      assign fraction_sum = {1'b0, tokens[15:0]} + {1'b0, rate};
      assign whole_kept = tokens[TOKEN_BITS-1:16] + {17'd0, fraction_sum[16]};
      assign whole_charged = whole_kept - {4'd0, deq_length};

      // Test the cap from the room above the depth
      // The room is formed without the dequeued length, which arrives late,
      // and a charged sum is at the cap when the room covers the length.
      // Only whole bytes are compared, and capping a sum whose whole part
      // equals the depth gives the same result.
      assign room = $signed({{2{whole_kept[17]}}, whole_kept}) - $signed({4'd0, bucket});
      assign full = dequeue ? room >= $signed({6'd0, deq_length}) : !room[19];
      assign sum = {dequeue ? whole_charged : whole_kept, fraction_sum[15:0]};

      // Add the rate and any charge, then cap at the bucket depth
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tokens <= '0;
        end else if (full) begin
          tokens <= limit;
        end else begin
          tokens <= sum;
        end
      end

      assign tokens_ok[channel] = !tokens[TOKEN_BITS-1];
      assign ch_tokens[channel * 32 +: 32] = 32'($signed(tokens[TOKEN_BITS-1:16]));
    end else begin : g_absent
      assign tokens_ok[channel] = 1'b0;
      assign ch_tokens[channel * 32 +: 32] = 32'd0;
    end
  end

endmodule
