// Descriptor ingress

module dbd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [9:0]  desc_flow,
  input  logic [13:0] desc_length,
  input  logic [23:0] desc_handle,

  input  logic        cfg_enable,
  input  logic        sweep_done,
  input  logic        slot_request,
  input  logic        advance,

  output logic        ingress_valid,
  output logic [9:0]  ingress_flow,
  output logic [13:0] ingress_length,
  output logic [23:0] ingress_handle,

  output logic        accept_event
);

  logic        accept;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic        head_valid;
  logic        head_valid_next;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [47:0] desc_word;
  logic [47:0] head_word;
  logic [47:0] spare_word;
  logic        head_clk;
  logic        spare_clk;
  logic        bubble;
  logic [2:0]  bubble_spacing;

  // Decode the handshake
  assign desc_word = {desc_handle, desc_length, desc_flow};
  assign accept = desc_valid && desc_ready;
  assign ingress_valid = head_valid && !bubble;
  assign pop = advance && ingress_valid;
  assign head_free = !head_valid || pop;

  // Plan the two entries
  assign head_load = head_free && (spare_valid || accept);
  assign spare_load = accept && (spare_valid || !head_free);
  assign head_valid_next = head_free ? (spare_valid || accept) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid && accept) : (spare_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      desc_ready <= 1'b0;
      accept_event <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      desc_ready <= cfg_enable && sweep_done && !(head_valid_next && spare_valid_next);
      accept_event <= accept;
    end
  end

  // Hold the descriptor words
  dbd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= spare_valid ? spare_word : desc_word;
  end

  dbd_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= desc_word;
  end

  assign ingress_flow = head_word[9:0];
  assign ingress_length = head_word[23:10];
  assign ingress_handle = head_word[47:24];

  // Insert a bubble for a memory slot
  // The head is held back for one advancing cycle, so an empty slot runs
  // down the whole pipeline and frees every port 0 it passes. Bubbles are
  // spaced at least nine cycles apart to bound the cost to throughput.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble <= 1'b0;
      bubble_spacing <= 3'd0;
    end else if (bubble) begin
      if (advance) begin
        bubble <= 1'b0;
        bubble_spacing <= 3'd7;
      end
    end else if (bubble_spacing != 3'd0) begin
      bubble_spacing <= bubble_spacing - 3'd1;
    end else if (slot_request) begin
      bubble <= 1'b1;
    end
  end

endmodule
