// Four-state reset testbench

`timescale 1ns / 1ps

module tb;

  localparam real CORE_PERIOD_NS = 9.615;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam real SETTLE_NS = 8000.0;
  localparam logic [7:0] RING_NODE = 8'h10;
  localparam int PHASES = 4;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  // Functional clocks
  // The ring clock starts a quarter core period late, so the two never share an edge.
  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CORE_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Control outputs
  // These qualify or pace a transfer, so an unknown value can start one. hdr_data, hdr_channel
  // and ring_out_data are payload qualified by a valid, and scan_out is read only in shift,
  // so they are counted but not checked.
  wire [66:0] core_control = {desc_ready, desc_group_ready, hreq_ready, hdr_valid};
  wire        ring_control = ring_out_valid;

  string phase_name [PHASES] = '{"both", "core_alone", "ring_alone", "both_again"};
  int    phase = -1;
  bit    checking = 1'b0;
  int    core_samples [PHASES];
  int    ring_samples [PHASES];
  int    unknown_samples [PHASES];
  string first_unknown [PHASES];

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(desc_ready)) names = {names, " desc_ready"};
    for (int group = 0; group < 64; group++) begin
      if ($isunknown(desc_group_ready[group])) names = {names, $sformatf(" desc_group_ready[%0d]", group)};
    end
    if ($isunknown(hreq_ready)) names = {names, " hreq_ready"};
    if ($isunknown(hdr_valid)) names = {names, " hdr_valid"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    return names;
  endfunction

  function automatic int count_unknown(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) count++;
    end
    return count;
  endfunction

  // Sample each domain away from its edges
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples[phase]++;
      if ($isunknown(core_control)) begin
        unknown_samples[phase]++;
        if (first_unknown[phase] == "") begin
          first_unknown[phase] = $sformatf("%.3f ns:%s", $realtime, unknown_names());
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples[phase]++;
      if ($isunknown(ring_control)) begin
        unknown_samples[phase]++;
        if (first_unknown[phase] == "") begin
          first_unknown[phase] = $sformatf("%.3f ns:%s", $realtime, unknown_names());
        end
      end
    end
  end

  // Send one request frame on the register ring
  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [15:0] words [4];
    words[0] = {1'b0, write, 2'b00, 4'h0, RING_NODE};
    words[1] = address;
    words[2] = data[31:16];
    words[3] = data[15:0];
    for (int word = 0; word < 4; word++) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      ring_in_valid = 1'b1;
      ring_in_data = words[word];
    end
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Pulse the chosen resets for the specified minimum length
  task automatic pulse_reset(input bit core, input bit ring);
    $display("xreset: %s at %.3f ns, %s%s for %.0f ns", phase_name[phase], $realtime,
             core ? "core_rst_n" : "", ring ? (core ? " and ring_rst_n" : "ring_rst_n") : "", RESET_NS);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic report_phase();
    $display("xreset: %s ends at %.3f ns: desc_ready=%b hreq_ready=%b hdr_valid=%b ring_out_valid=%b desc_group_ready=%h",
             phase_name[phase], $realtime, desc_ready, hreq_ready, hdr_valid, ring_out_valid, desc_group_ready);
    $display("xreset: %s unchecked payload: hdr_data %0d, hdr_channel %0d, ring_out_data %0d, scan_out %0d bits unknown",
             phase_name[phase], count_unknown(256'(hdr_data), 128), count_unknown(256'(hdr_channel), 6),
             count_unknown(256'(ring_out_data), 16), count_unknown(256'(scan_out), 16));
  endtask

  initial begin
    int failed;
    int unknown_at_start;

    for (int index = 0; index < PHASES; index++) begin
      first_unknown[index] = "";
    end
    desc_flow = 10'h2a5;
    desc_length = 14'h0f3c;
    desc_handle = 24'h5a_c3e1;
    hreq_channel = 6'h15;
    credit_channel = 6'h2b;
    credit_count = 4'h9;

    // Run the clocks without reset first
    // Every register starts unknown, and the check below proves that no start value was
    // given, since a netlist that started known would make the later checks see nothing.
    #(4 * RING_PERIOD_NS);
    unknown_at_start = count_unknown(256'({core_control, ring_control}), 68);
    $display("xreset: %0d of 68 control output bits unknown before the first reset", unknown_at_start);
    if (unknown_at_start == 0) begin
      $error("xreset: the control outputs were known before any reset, so the netlist did not start from X");
    end

    // Power-on reset of both domains
    phase = 0;
    pulse_reset(1'b1, 1'b1);
    checking = 1'b1;
    #(SETTLE_NS);
    ring_request(1'b1, 16'h0000, 32'h1);
    #(RING_PERIOD_NS * 40);
    report_phase();

    // Core reset alone, while the ring node hands a register write to the core
    phase = 1;
    ring_request(1'b1, 16'h0008, 32'h111c);
    #(RING_PERIOD_NS);
    pulse_reset(1'b1, 1'b0);
    #(SETTLE_NS);
    ring_request(1'b1, 16'h0000, 32'h1);
    #(RING_PERIOD_NS * 40);
    report_phase();

    // Ring reset alone, while a register read is in flight
    phase = 2;
    ring_request(1'b0, 16'h0001, 32'h0);
    #(RING_PERIOD_NS);
    pulse_reset(1'b0, 1'b1);
    #(SETTLE_NS);
    report_phase();

    // Both resets again, in the middle of a request frame
    phase = 3;
    fork
      ring_request(1'b1, 16'h0003, 32'h0000_4000);
      begin
        #(RING_PERIOD_NS * 2.5);
        pulse_reset(1'b1, 1'b1);
      end
    join
    #(SETTLE_NS);
    report_phase();
    checking = 1'b0;

    // Report each reset
    failed = unknown_at_start == 0 ? 1 : 0;
    for (int index = 0; index < PHASES; index++) begin
      if (unknown_samples[index] != 0 || core_samples[index] == 0 || ring_samples[index] == 0) begin
        failed++;
        $display("xreset %s FAIL: %0d of %0d samples unknown, first at %s", phase_name[index],
                 unknown_samples[index], core_samples[index] + ring_samples[index], first_unknown[index]);
      end else begin
        $display("xreset %s pass: %0d core and %0d ring samples known", phase_name[index],
                 core_samples[index], ring_samples[index]);
      end
    end
    $display("xreset: %0d passed, %0d failed", PHASES - failed, failed);
    if (failed != 0) begin
      $error("xreset: a control output was unknown after reset");
    end
    $finish;
  end

endmodule
