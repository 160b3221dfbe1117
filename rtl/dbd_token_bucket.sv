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

  logic [17:0] charge;

  // Negate the dequeued length once for all channels
  assign charge = 18'd0 - {4'd0, deq_length};

  for (genvar channel = 0; channel < 64; channel++) begin : g_channel
    if ((channel % 32) < PORT_CHANNELS) begin : g_present
      logic        [15:0]           rate;
      logic        [15:0]           bucket;
      logic        [TOKEN_BITS-1:0] addend;
      logic        [TOKEN_BITS-1:0] limit;
      logic signed [TOKEN_BITS-1:0] sum;
      logic                         full;
      logic signed [TOKEN_BITS-1:0] tokens;

      assign rate = cfg_ch_rate[channel * 16 +: 16];
      assign bucket = cfg_ch_bucket[channel * 16 +: 16];

      // Fold the refill and the charge into one adder. The length only
      // touches the integer bits and the rate only the fraction bits.
      assign addend = deq_valid && deq_channel == 6'(channel) ? {charge, rate} : {18'd0, rate};
      assign sum = tokens + $signed(addend);
      assign limit = {2'b00, bucket, 16'h0000};

      // Compare whole bytes only. A sum whose integer part equals the depth
      // is at or above the limit, and capping it gives the same result.
      assign full = $signed(sum[TOKEN_BITS-1:16]) >= $signed({2'b00, bucket});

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
