// Scan flush testbench

`timescale 1ns / 1ps

module tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int RUN_BITS = 64;
  localparam int MAX_LENGTH = 4096;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         desc_valid = 1'b0;
  logic [9:0]   desc_flow = '0;
  logic [13:0]  desc_length = '0;
  logic [23:0]  desc_handle = '0;
  logic         hreq_valid = 1'b0;
  logic [5:0]   hreq_channel = '0;
  logic         hdr_ready = 1'b0;
  logic         credit_valid = 1'b0;
  logic [5:0]   credit_channel = '0;
  logic [3:0]   credit_count = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;

  wire          desc_ready;
  wire  [63:0]  desc_group_ready;
  wire          hreq_ready;
  wire          hdr_valid;
  wire  [127:0] hdr_data;
  wire  [5:0]   hdr_channel;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  dbd_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_flow       (desc_flow),
    .desc_length     (desc_length),
    .desc_handle     (desc_handle),
    .desc_group_ready(desc_group_ready),
    .hreq_valid      (hreq_valid),
    .hreq_ready      (hreq_ready),
    .hreq_channel    (hreq_channel),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_channel     (hdr_channel),
    .credit_valid    (credit_valid),
    .credit_channel  (credit_channel),
    .credit_count    (credit_count),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both shift clocks
  // The two domains shift on the same edges here. In silicon the clocks may differ in phase,
  // which changes nothing for a chain of one domain.
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  int length [CHAINS];
  int pattern_bits [CHAINS];
  logic pattern [CHAINS][2 * MAX_LENGTH + RUN_BITS + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  string first_fault [CHAINS];
  int shifts;

  initial begin
    int longest;
    int source;
    int failed;
    logic [30:0] lfsr;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan flush: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan flush: chain %0d length %0d is out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = RUN_BITS + 2 * longest;

    // Build each pattern
    // A pattern opens with 0011 runs and goes on with a 31-bit LFSR sequence seeded per chain.
    // The sequence is as long as its chain, so it passes every flop of the chain whole.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0137_1d2b);
      if (lfsr == '0) begin
        lfsr = 31'h1;
      end
      pattern_bits[chain] = RUN_BITS + length[chain];
      for (int bit_index = 0; bit_index <= 2 * MAX_LENGTH + RUN_BITS; bit_index++) begin
        if (bit_index < RUN_BITS) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[3], lfsr[30:1]};
        end
      end
      scan_in[chain] = pattern[chain][0];
      first_fault[chain] = "";
    end

    // Shift and compare
    // Inputs change and outputs are sampled a quarter period after the rising edge. Sample n
    // follows rising edge n, so a chain of length L shows pattern bit n - L + 1.
    $display("scan flush: %0d shifts at %.1f ns, scan_en = 1, test_mode = 1", shifts, SHIFT_PERIOD_NS);
    for (int shift = 0; shift < shifts; shift++) begin
      @(posedge core_clk);
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = shift - length[chain] + 1;
        if (source >= 0 && source < pattern_bits[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== pattern[chain][source]) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== pattern[chain][source] && first_fault[chain] == "") begin
            first_fault[chain] = $sformatf("shift %0d gave %b for pattern bit %0d (%b)",
                                           shift, scan_out[chain], source, pattern[chain][source]);
          end
        end
        scan_in[chain] = pattern[chain][shift + 1];
      end
      if ((shift + 1) % 256 == 0) begin
        $display("scan flush: %0d of %0d shifts", shift + 1, shifts);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != pattern_bits[chain] || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
        $display("flush chain %2d length %4d FAIL: %0d of %0d bits compared, %0d wrong, %0d unknown, first: %s",
                 chain, length[chain], compared[chain], pattern_bits[chain], mismatches[chain],
                 unknowns[chain], first_fault[chain]);
      end else begin
        $display("flush chain %2d length %4d pass: %0d bits", chain, length[chain], compared[chain]);
      end
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan flush: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
