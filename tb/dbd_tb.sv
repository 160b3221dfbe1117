// Keelson-DBD top-level testbench

`timescale 1ns/1ps

// Register jobs for the ring master, kept in a class so that the many call sites stay small
class dbd_ring_jobs;
  typedef struct {
    int ticket;
    bit write;
    bit raw;
    logic [15:0] address;
    logic [31:0] data;
  } job_t;

  dbd_model_pkg::dbd_model model;
  job_t jobs [$];
  int tickets = 0;
  int finished = 0;
  logic [31:0] results [int];
  bit oks [int];
  int flows_of_group [64][$];

  function new(dbd_model_pkg::dbd_model model);
    this.model = model;
  endfunction

  function int push(input bit write, input logic [15:0] address, input logic [31:0] data, input bit raw = 0);
    job_t job;
    tickets++;
    job.ticket = tickets;
    job.write = write;
    job.raw = raw;
    job.address = address;
    job.data = data;
    jobs.push_back(job);
    return tickets;
  endfunction

  function void write(input logic [15:0] address, input logic [31:0] data);
    void'(push(1, address, data));
  endfunction

  function void check(input logic [15:0] address);
    void'(push(0, address, 0));
  endfunction

  // Channel configuration, skipping registers that already hold the value
  function void setup_channel(input int c, input int credit, input int rate, input int bucket, input bit enable);
    if (model.ch_rate[c] != rate)
      write(dbd_model_pkg::REG_CH_RATE + 16'(c), rate);
    if (model.ch_bucket[c] != bucket)
      write(dbd_model_pkg::REG_CH_BUCKET + 16'(c), bucket);
    write(dbd_model_pkg::REG_CH_CREDIT + 16'(c), credit);
    if (model.ch_enable[c] != enable)
      write(dbd_model_pkg::REG_CH_CONFIG + 16'(c), enable);
  endfunction

  function void setup_flow(input int flow, input int group, input int window, input int sequence_number,
                           input bit valid);
    logic [31:0] word_a;
    word_a = 0;
    word_a[19:0] = 20'($urandom);
    word_a[22:20] = 3'($urandom);
    word_a[28:23] = group;
    word_a[29] = 1'($urandom);
    word_a[30] = valid;
    write(dbd_model_pkg::REG_FLOW_A + 16'(flow), word_a);
    write(dbd_model_pkg::REG_FLOW_B + 16'(flow), {16'(window), 16'(sequence_number)});
    flows_of_group[group].push_back(flow);
  endfunction

  function void check_channel(input int c);
    check(dbd_model_pkg::REG_CH_DEPTH + 16'(c));
    check(dbd_model_pkg::REG_CH_CREDIT + 16'(c));
    check(dbd_model_pkg::REG_CH_REQUESTS + 16'(c));
    if (model.line_rate == 0)
      check(dbd_model_pkg::REG_CH_BACKLOG + 16'(c));
  endfunction
endclass

module dbd_tb;
  import dbd_model_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam int RESET_NS = 160;
  localparam int PRE_RESET_NS = 200;
  localparam int SWEEP_CYCLES = 512;
  localparam int LINE_UNITS = 4380;
  localparam int MAX_ERRORS = 25;

  localparam int KIND_FORWARD = 0;
  localparam int KIND_OWN = 1;
  localparam int KIND_OPTIONAL = 2;

  // Clocks and resets
  real core_period = 9.615;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  // Ports
  logic desc_valid = 0;
  logic desc_ready;
  logic [9:0] desc_flow = 0;
  logic [13:0] desc_length = 0;
  logic [23:0] desc_handle = 0;
  logic [63:0] desc_group_ready;
  logic hreq_valid = 0;
  logic hreq_ready;
  logic [5:0] hreq_channel = 0;
  logic hdr_valid;
  logic hdr_ready = 0;
  logic [127:0] hdr_data;
  logic [5:0] hdr_channel;
  logic credit_valid = 0;
  logic [5:0] credit_channel = 0;
  logic [3:0] credit_count = 0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  dbd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_flow(desc_flow),
    .desc_length(desc_length),
    .desc_handle(desc_handle),
    .desc_group_ready(desc_group_ready),
    .hreq_valid(hreq_valid),
    .hreq_ready(hreq_ready),
    .hreq_channel(hreq_channel),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_channel(hdr_channel),
    .credit_valid(credit_valid),
    .credit_channel(credit_channel),
    .credit_count(credit_count),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dbd_model model;
  dbd_ring_jobs jobs;
  string test_name;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit exact_mode = 0;
  bit use_window = 0;
  bit checks_on = 0;

  // Report a mismatch
  function automatic void mismatch(input string text);
    errors++;
    $display("MISMATCH %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d mismatches, stopped)", errors);
      $error("too many mismatches");
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Queue manager

  typedef struct {
    logic [9:0] flow;
    logic [13:0] length;
    int gap;
    bit force_present;
  } descriptor_t;

  descriptor_t qm_fifo [$];
  bit qm_obey = 1;
  bit qm_generate = 0;
  int qm_weight [64];
  int qm_min_length = 64;
  int qm_max_length = 256;
  bit qm_busy = 0;
  descriptor_t qm_current;
  logic [23:0] qm_handle;
  int qm_gap_left = 0;
  int handle_counter = 1;
  longint valid_cycles = 0;
  longint accept_cycles = 0;
  bit enable_requested = 0;

  // Register write on the ring, not yet answered
  // The block applies a write before its response has crossed back, so a header that the
  // write freed can arrive first. The scoreboard then applies the write to the model early.
  bit write_in_flight = 0;
  bit write_applied = 0;
  logic [15:0] write_in_flight_address;
  logic [31:0] write_in_flight_data;
  logic [1:0] write_in_flight_status;
  longint first_ready_cycle = -1;
  int last_accept_id = -1;
  longint accept_cycle_of [int];

  // Credit return timed from an acceptance
  typedef struct {
    int channel;
    int count;
  } credit_t;
  credit_t timed_credit;
  int timed_credit_trigger = -1;
  int timed_credit_edges = 0;
  longint timed_credit_due = -1;
  longint last_accept_cycle = -1;

  function automatic logic [23:0] next_handle();
    logic [23:0] handle;
    handle = 24'(handle_counter * 24'h9E3779);
    handle_counter++;
    return handle;
  endfunction

  function automatic bit qm_choose(output descriptor_t chosen);
    int total;
    int pick;
    total = 0;
    for (int g = 0; g < 64; g++)
      if (jobs.flows_of_group[g].size() > 0 && (!qm_obey || desc_group_ready[g]))
        total += qm_weight[g];
    if (total == 0)
      return 0;
    pick = $urandom_range(total - 1);
    for (int g = 0; g < 64; g++)
      if (jobs.flows_of_group[g].size() > 0 && (!qm_obey || desc_group_ready[g])) begin
        if (pick < qm_weight[g]) begin
          chosen.flow = jobs.flows_of_group[g][$urandom_range(jobs.flows_of_group[g].size() - 1)];
          chosen.length = $urandom_range(qm_max_length, qm_min_length);
          chosen.gap = 0;
          chosen.force_present = 0;
          return 1;
        end
        pick -= qm_weight[g];
      end
    return 0;
  endfunction

  task automatic qm_step();
    logic [5:0] group;
    bit present;

    // Take the accepted descriptor
    if (desc_valid && desc_ready && core_rst_n) begin
      accept_descriptor(desc_flow, desc_length, desc_handle);
      qm_busy = 0;
      qm_gap_left = qm_current.gap;
    end
    if (desc_valid)
      valid_cycles++;
    if (desc_valid && desc_ready && core_rst_n)
      accept_cycles++;

    // Wait out a gap
    if (qm_gap_left > 0) begin
      qm_gap_left--;
      desc_valid <= 0;
      return;
    end

    // Fetch the next descriptor
    if (!qm_busy) begin
      if (qm_fifo.size() > 0) begin
        qm_current = qm_fifo.pop_front();
        qm_busy = 1;
      end else if (qm_generate && qm_choose(qm_current))
        qm_busy = 1;
      if (qm_busy)
        qm_handle = next_handle();
    end

    // Present it only for a group that was ready at the last edge
    present = 0;
    if (qm_busy) begin
      group = model.flow_a[qm_current.flow][28:23];
      present = !qm_obey || qm_current.force_present || desc_group_ready[group] === 1'b1;
      if (!present && qm_generate && qm_fifo.size() == 0)
        qm_busy = 0;
    end
    desc_valid <= present;
    if (present) begin
      desc_flow <= qm_current.flow;
      desc_length <= qm_current.length;
      desc_handle <= qm_handle;
    end else begin
      desc_flow <= $urandom;
      desc_length <= $urandom;
      desc_handle <= $urandom;
    end
  endtask

  function automatic void accept_descriptor(input logic [9:0] flow, input logic [13:0] length,
                                            input logic [23:0] handle);
    int id;
    if (model.handle_to_id.exists(handle))
      mismatch($sformatf("bench reused handle %h", handle));
    id = model.accept(flow, length, handle);
    last_accept_id = id;
    last_accept_cycle = cycle;
    accept_cycle_of[id] = cycle;

    // Schedule a credit return that the block samples a set number of edges after this acceptance
    if (id == timed_credit_trigger) begin
      timed_credit_due = cycle + timed_credit_edges - 1;
      timed_credit_trigger = -1;
    end
    if (exact_mode) begin
      model.waiting.push_back(id);
      model.settle(use_window);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Framers

  bit framer_auto [64];
  int framer_limit [64];
  int framer_outstanding [64];
  int framer_buffer [64][$];
  longint framer_line [64];
  int framer_credit [64];
  bit framer_returns = 0;
  int framer_speed = 1;
  int request_fifo [$];
  bit request_busy = 0;
  int request_rr = 0;
  int credit_rr = 0;
  int hdr_stall_pct = 0;
  credit_t credit_fifo [$];

  // Token and delivery bookkeeping
  longint model_tokens [64];
  longint credit_returned [64];
  bit check_tokens = 1;
  int token_slack_cycles = 256;
  int last_id_on [64];
  longint bytes_on [64];
  longint window_start = -1;
  longint window_end = -1;
  longint window_bytes [64];
  longint window_first [64];
  longint window_last [64];
  longint window_last_length [64];
  int headers_seen = 0;
  int hcs_differences = 0;
  int served_channel_of [int];
  bit hdr_was_stalled = 0;
  logic [127:0] hdr_stalled_data;
  logic [5:0] hdr_stalled_channel;

  function automatic bit framer_wants(input int c);
    int pending;
    pending = framer_outstanding[c] + framer_buffer[c].size();
    if (request_busy && hreq_channel == c)
      pending++;
    return framer_auto[c] && pending < framer_limit[c] && framer_outstanding[c] < 15;
  endfunction

  task automatic framer_step();
    // Take the accepted request
    if (hreq_valid && hreq_ready && core_rst_n) begin
      model.header_request(hreq_channel);
      framer_outstanding[hreq_channel]++;
      request_busy = 0;
    end

    // Take the delivered header
    if (hdr_valid && hdr_ready && core_rst_n && checks_on)
      check_header(hdr_channel, hdr_data);

    // Take the returned credit
    if (credit_valid && core_rst_n) begin
      if (model.exists(credit_channel) && model.ch_enable[credit_channel])
        credit_returned[credit_channel] += credit_count;
      model.credit_return(credit_channel, credit_count);
      if (exact_mode)
        model.settle(use_window);
    end

    // Send on the line and free credit
    for (int c = 0; c < 64; c++) begin
      if (framer_buffer[c].size() == 0) begin
        framer_line[c] = 0;
        continue;
      end
      framer_line[c] += LINE_UNITS * framer_speed;
      if (framer_line[c] >= (longint'(framer_buffer[c][0]) << 16)) begin
        framer_line[c] -= longint'(framer_buffer[c][0]) << 16;
        void'(framer_buffer[c].pop_front());
        if (framer_returns)
          framer_credit[c]++;
      end
    end

    // Choose the next request
    if (!request_busy) begin
      if (request_fifo.size() > 0) begin
        hreq_channel <= request_fifo.pop_front();
        request_busy = 1;
      end else begin
        for (int k = 0; k < 64; k++) begin
          int c;
          c = (request_rr + k) % 64;
          if (framer_wants(c)) begin
            hreq_channel <= c;
            request_busy = 1;
            request_rr = c + 1;
            break;
          end
        end
      end
    end
    hreq_valid <= request_busy;

    // Choose the next credit return
    credit_valid <= 0;
    if (cycle == timed_credit_due) begin
      credit_valid <= 1;
      credit_channel <= timed_credit.channel;
      credit_count <= timed_credit.count;
      timed_credit_due = -1;
    end else if (credit_fifo.size() > 0) begin
      credit_t item;
      item = credit_fifo.pop_front();
      credit_valid <= 1;
      credit_channel <= item.channel;
      credit_count <= item.count;
    end else begin
      for (int k = 0; k < 64; k++) begin
        int c;
        c = (credit_rr + k) % 64;
        if (framer_credit[c] > 0) begin
          int count;
          count = framer_credit[c] > 15 ? 15 : framer_credit[c];
          framer_credit[c] -= count;
          credit_valid <= 1;
          credit_channel <= c;
          credit_count <= count;
          credit_rr = c + 1;
          break;
        end
      end
    end

    // Apply back-pressure on the header link
    hdr_ready <= hdr_stall_pct == 0 || $urandom_range(99) >= hdr_stall_pct;
  endtask

  // ---------------------------------------------------------------------------
  // Line model

  // Copy of the block's channel time (fraction sum and bytes) and each channel's line
  logic [16:0] line_fraction = 17'(LINE_UNITS);
  longint line_time = 0;
  bit line_model = 0;
  int line_queue [64][$];
  int line_sent [64];
  longint arrival_of [int];
  longint header_cycle_of [int];
  logic [127:0] header_data_of [int];

  // Step the copy of the channel time, and send one byte on every busy line at each byte tick
  // The block's channel time leaves reset on the second edge after core_rst_n rises, behind the
  // two-flop synchronizer, so the copy takes its first step on the third. The copy holds only
  // while LINE_RATE keeps its reset value and CHANNEL_TIME is never written. A header taken at an
  // edge joins its line after that edge's tick, so a packet's arrival is the channel time at the
  // tick that sends its last byte.
  task automatic line_step();
    bit tick;
    if (!core_rst_n || !checks_on || cycle < core_release_cycle + 3) begin
      line_fraction = 17'(LINE_UNITS);
      line_time = 0;
      return;
    end
    tick = line_fraction[16];
    line_fraction = {1'b0, line_fraction[15:0]} + 17'(LINE_UNITS);
    if (!tick)
      return;
    line_time++;

    // Send a byte, and return the credit with a packet's last byte
    for (int c = 0; c < 64; c++) begin
      int id;
      if (line_queue[c].size() == 0)
        continue;
      id = line_queue[c][0];
      line_sent[c]++;
      if (line_sent[c] < model.packets[id].length)
        continue;
      arrival_of[id] = line_time;
      void'(line_queue[c].pop_front());
      line_sent[c] = 0;
      framer_credit[c]++;
    end
  endtask

  // Check one delivered header against the model
  function automatic void check_header(input logic [5:0] channel, input logic [127:0] data);
    int id;
    logic [127:0] expected;
    bit hcs_only;
    int c;
    c = channel;
    headers_seen++;
    if (!model.handle_to_id.exists(data[23:0])) begin
      mismatch($sformatf("header on channel %0d with unknown handle %h (data %h)", c, data[23:0], data));
      return;
    end
    id = model.handle_to_id[data[23:0]];
    if (model.packets[id].delivered) begin
      mismatch($sformatf("second header for descriptor %0d (handle %h) on channel %0d", id, data[23:0], c));
      return;
    end
    if (model.packets[id].lost) begin
      mismatch($sformatf("header on channel %0d for descriptor %0d, which a core reset cleared", c, id));
      return;
    end
    if (model.packets[id].discard) begin
      mismatch($sformatf("header on channel %0d for descriptor %0d of an invalid flow", c, id));
      return;
    end
    if (model.requests[c] == 0)
      mismatch($sformatf("header on channel %0d without an outstanding request", c));
    else
      model.requests[c]--;
    if (framer_outstanding[c] > 0)
      framer_outstanding[c]--;

    // Apply a register write in flight that freed this descriptor
    if (exact_mode && model.packets[id].channel < 0 && write_in_flight && !write_applied) begin
      write_in_flight_status = model.write_register(write_in_flight_address, write_in_flight_data);
      model.settle(use_window);
      write_applied = 1;
    end

    // Channel choice and order
    if (exact_mode || model.packets[id].channel >= 0) begin
      if (model.packets[id].channel != c)
        mismatch($sformatf("descriptor %0d (flow %0d) on channel %0d, expected channel %0d", id,
                           model.packets[id].flow, c, model.packets[id].channel));
      else if (model.queue[c].size() == 0 || model.queue[c][0] != id)
        mismatch($sformatf("channel %0d served descriptor %0d out of queue order (head %0d)", c, id,
                           model.queue[c].size() ? model.queue[c][0] : -1));
    end else begin
      if (!model.in_group(c, model.packets[id].group))
        mismatch($sformatf("descriptor %0d of group %0d on channel %0d outside its group", id,
                           model.packets[id].group, c));
      if (!model.ch_enable[c])
        mismatch($sformatf("descriptor %0d on disabled channel %0d", id, c));
      if (id <= last_id_on[c])
        mismatch($sformatf("channel %0d served descriptor %0d after descriptor %0d", c, id, last_id_on[c]));
      model.place(id, c);
    end
    last_id_on[c] = id;
    served_channel_of[id] = c;

    // Header fields and HCS
    // A header that differs only in its HCS is reported once and then counted, so that a wrong
    // byte order cannot stop a run before its own checks.
    expected = model.expected_header(id);
    hcs_only = data !== expected && {data[127:48], data[31:0]} === {expected[127:48], expected[31:0]};
    if (hcs_only)
      hcs_differences++;
    if (data !== expected && (!hcs_only || hcs_differences == 1))
      mismatch($sformatf("header of descriptor %0d on channel %0d: expected %h seen %h%s", id, c, expected,
                         data, data[63:48] !== expected[63:48] ? " (sequence differs)" :
                         data[47:32] !== expected[47:32] ? " (HCS differs)" : ""));

    // Tokens
    if (check_tokens) begin
      longint slack;
      slack = longint'(model.ch_rate[c]) * token_slack_cycles;
      if (model_tokens[c] + slack < 0)
        mismatch($sformatf("channel %0d served %0d bytes with tokens at %0d bytes", c,
                           model.packets[id].length, model_tokens[c] >>> 16));
      model_tokens[c] -= longint'(model.packets[id].length) << 16;
    end

    // Delivery statistics
    bytes_on[c] += model.packets[id].length;
    if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) begin
      if (window_first[c] < 0)
        window_first[c] = cycle;
      else
        window_bytes[c] += window_last_length[c];
      window_last[c] = cycle;
      window_last_length[c] = model.packets[id].length;
    end
    model.dequeue(c, id);
    header_data_of[id] = data;
    header_cycle_of[id] = cycle;
    if (line_model)
      line_queue[c].push_back(id);
    else
      framer_buffer[c].push_back(model.packets[id].length);
    if (exact_mode)
      model.settle(use_window);
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor

  bit core_in_reset = 1;
  longint core_release_cycle = 0;
  bit sweep_expected = 1;
  bit hreq_seen_high = 0;

  task automatic core_checks();
    // Outputs while in reset and in the sweep
    if (!core_rst_n) begin
      if (desc_ready !== 1'b0)
        mismatch($sformatf("desc_ready is %b while core_rst_n is low", desc_ready));
      if (hreq_ready !== 1'b0)
        mismatch($sformatf("hreq_ready is %b while core_rst_n is low", hreq_ready));
      if (hdr_valid !== 1'b0)
        mismatch($sformatf("hdr_valid is %b while core_rst_n is low", hdr_valid));
      return;
    end
    if (cycle - core_release_cycle < 3)
      return;
    if ($isunknown({desc_ready, hreq_ready, hdr_valid, desc_group_ready, ring_out_valid}))
      mismatch($sformatf("unknown control output: desc_ready %b hreq_ready %b hdr_valid %b group_ready %h",
                         desc_ready, hreq_ready, hdr_valid, desc_group_ready));
    if (sweep_expected && cycle - core_release_cycle < SWEEP_CYCLES) begin
      if (desc_ready !== 1'b0 || hreq_ready !== 1'b0)
        mismatch($sformatf("desc_ready %b hreq_ready %b only %0d cycles after core reset", desc_ready,
                           hreq_ready, cycle - core_release_cycle));
    end
    if (desc_ready === 1'b1 && !enable_requested)
      mismatch("desc_ready is high before CTRL.enable was written");
    if (desc_ready === 1'b1 && first_ready_cycle < 0)
      first_ready_cycle = cycle;
    if (desc_group_ready !== 64'd0 && !enable_requested)
      mismatch($sformatf("desc_group_ready %h before CTRL.enable was written", desc_group_ready));
    if (hreq_ready === 1'b1 && !hreq_seen_high) begin
      hreq_seen_high = 1;
      if (cycle - core_release_cycle > SWEEP_CYCLES + 64)
        mismatch($sformatf("hreq_ready rose %0d cycles after core reset", cycle - core_release_cycle));
    end

    // Header link holds a stalled header
    if (hdr_was_stalled && (hdr_valid !== 1'b1 || hdr_data !== hdr_stalled_data ||
                            hdr_channel !== hdr_stalled_channel))
      mismatch($sformatf("header changed while hdr_ready was low: channel %0d data %h, was channel %0d data %h",
                         hdr_channel, hdr_data, hdr_stalled_channel, hdr_stalled_data));
    hdr_was_stalled = hdr_valid === 1'b1 && hdr_ready === 1'b0;
    hdr_stalled_data = hdr_data;
    hdr_stalled_channel = hdr_channel;
  endtask

  task automatic token_step();
    for (int c = 0; c < 64; c++) begin
      longint cap;
      cap = longint'(model.ch_bucket[c]) << 16;
      model_tokens[c] += model.ch_rate[c];
      if (model_tokens[c] > cap)
        model_tokens[c] = cap;
    end
  endtask

  bit draining = 0;

  // First edge at which a group's status differs from the armed level
  realtime core_edge_time = 0;
  int watch_group = -1;
  logic watch_level;
  longint watch_cycle = -1;

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;
    if (watch_group >= 0 && watch_cycle < 0 && desc_group_ready[watch_group] !== watch_level)
      watch_cycle = cycle;
    if (draining && cycle % 50 == 0)
      drain_step();
    if (checks_on)
      core_checks();
    qm_step();
    line_step();
    framer_step();
    token_step();
  end

  // ---------------------------------------------------------------------------
  // Ring master

  typedef struct {
    bit valid;
    bit first;
    frame_t frame;
    logic [15:0] data;
    int kind;
  } ring_word_t;

  typedef struct {
    frame_t frame;
    int kind;
  } ring_expect_t;

  ring_word_t ring_tx [$];
  ring_expect_t ring_expect [$];
  frame_t ring_responses [$];
  frame_t ring_frame;
  int ring_count = 0;
  bit own_bounced = 0;
  bit ring_abort = 0;
  int ring_quiet = 0;
  longint ring_release_cycle = 0;
  bit ring_unaligned = 1;
  longint response_start = -1;
  longint frames_forwarded = 0;
  int bounces = 0;
  longint own_start = -1;
  longint other_start = -1;
  bit other_pending = 0;
  int forward_deltas [int];
  bit background_done = 1;
  logic [63:0] flow_words [int];

  function automatic void ring_push_frame(input frame_t frame, input int kind, input int idle_after);
    ring_word_t word;
    for (int i = 0; i < 4; i++) begin
      word.valid = 1;
      word.first = i == 0;
      word.frame = frame;
      word.data = frame[i];
      word.kind = kind;
      ring_tx.push_back(word);
    end
    for (int i = 0; i < idle_after; i++) begin
      word.valid = 0;
      word.first = 0;
      ring_tx.push_back(word);
    end
  endfunction

  // Drive one ring word per cycle
  task automatic ring_drive();
    ring_word_t word;
    bit in_frame;
    in_frame = ring_tx.size() > 0 && ring_tx[0].valid && !ring_tx[0].first;
    if (!in_frame && ring_quiet > 0) begin
      ring_quiet--;
      ring_in_valid <= 0;
      ring_in_data <= $urandom;
      if (ring_quiet == 0 && ring_rst_n)
        ring_unaligned = 0;
      return;
    end
    if (ring_tx.size() == 0) begin
      ring_in_valid <= 0;
      ring_in_data <= $urandom;
      return;
    end
    word = ring_tx.pop_front();
    ring_in_valid <= word.valid;
    ring_in_data <= word.valid ? word.data : 16'($urandom);
    if (word.valid && word.first && word.kind == KIND_OWN) begin
      own_start = ring_cycle;
      other_pending = 1;
    end
    if (word.valid && word.first && word.kind == KIND_FORWARD && other_pending) begin
      other_start = ring_cycle;
      other_pending = 0;
    end
    if (word.valid && word.first) begin
      ring_expect_t item;
      item.frame = word.frame;
      item.kind = (ring_unaligned || !ring_rst_n) ? KIND_OPTIONAL : word.kind;
      ring_expect.push_back(item);
    end
  endtask

  function automatic bit same_frame(input frame_t a, input frame_t b);
    return a[0] == b[0] && a[1] == b[1] && a[2] == b[2] && a[3] == b[3];
  endfunction

  // Sort one frame from ring_out
  function automatic void ring_classify(input frame_t frame);
    int match;
    match = -1;
    foreach (ring_expect[i])
      if (same_frame(ring_expect[i].frame, frame)) begin
        match = i;
        break;
      end
    if (match < 0 && frame[0][15] && frame[0][7:0] == RING_NODE) begin
      ring_responses.push_back(frame);
      return;
    end
    if (match < 0) begin
      mismatch($sformatf("unexpected ring frame %s (next expected %s)", frame_text(frame),
                         ring_expect.size() ? frame_text(ring_expect[0].frame) : "none"));
      return;
    end
    for (int i = 0; i < match; i++)
      if (ring_expect[i].kind == KIND_FORWARD)
        mismatch($sformatf("ring frame %s lost or reordered (seen %s)", frame_text(ring_expect[i].frame),
                           frame_text(frame)));
    if (ring_expect[match].kind == KIND_OWN) begin
      own_bounced = 1;
      bounces++;
    end
    frames_forwarded++;
    for (int i = 0; i <= match; i++)
      void'(ring_expect.pop_front());
  endfunction

  task automatic ring_observe();
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0 && checks_on)
        mismatch($sformatf("ring_out_valid is %b while ring_rst_n is low", ring_out_valid));
      ring_count = 0;
      return;
    end
    if (!checks_on)
      return;
    if ($isunknown(ring_out_valid)) begin
      mismatch("ring_out_valid unknown");
      return;
    end
    if (ring_out_valid) begin
      if (ring_count == 0 && ring_out_data[15] && ring_out_data[7:0] == RING_NODE)
        response_start = ring_cycle;
      ring_frame[ring_count] = ring_out_data;
      ring_count++;
      if (ring_count == 4) begin
        ring_count = 0;
        ring_classify(ring_frame);
      end
    end else if (ring_count != 0) begin
      mismatch($sformatf("ring_out_valid fell after %0d words of a frame", ring_count));
      ring_count = 0;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_observe();
    ring_drive();
  end

  // One register access; ok is 0 when a ring reset ended it
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [1:0] status, output bit ok);
    frame_t request;
    frame_t response;
    longint start;
    request = request_frame(write, address, wdata, RING_NODE);
    ok = 0;
    rdata = 0;
    status = 0;
    forever begin
      own_bounced = 0;
      ring_abort = 0;
      ring_push_frame(request, KIND_OWN, 1);
      start = ring_cycle;
      while (ring_responses.size() == 0 && !own_bounced && !ring_abort) begin
        @(posedge ring_clk);
        if (ring_cycle - start > 4000) begin
          mismatch($sformatf("no response to ring %s of %04h", write ? "write" : "read", address));
          return;
        end
      end
      if (ring_abort)
        return;
      if (ring_responses.size() > 0)
        break;
      repeat ($urandom_range(6, 2)) @(posedge ring_clk);
    end
    response = ring_responses.pop_front();
    if (response[0][14] != write || response[0][11:8] != 0 || response[1] != address)
      mismatch($sformatf("response %s to %s of %04h", frame_text(response), write ? "write" : "read",
                         address));
    if (write && {response[2], response[3]} != wdata)
      mismatch($sformatf("write response to %04h echoes %h, written %h", address, {response[2], response[3]},
                         wdata));
    status = response[0][13:12];
    rdata = {response[2], response[3]};
    ok = 1;
  endtask

  function automatic void write_async(input logic [15:0] address, input logic [31:0] data);
    jobs.write(address, data);
  endfunction

  function automatic void check_async(input logic [15:0] address);
    jobs.check(address);
  endfunction

  // Wait for every queued register job
  task automatic sync();
    while (jobs.finished != jobs.tickets)
      @(posedge ring_clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_async(address, data);
    sync();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output bit ok,
                          input bit raw = 0);
    int ticket;
    ticket = jobs.push(0, address, 0, raw);
    while (jobs.finished < ticket)
      @(posedge ring_clk);
    data = jobs.results[ticket];
    ok = jobs.oks[ticket];
    jobs.results.delete(ticket);
    jobs.oks.delete(ticket);
  endtask

  // Ring server: one access at a time, checked against the model
  initial begin
    dbd_ring_jobs::job_t job;
    logic [31:0] rdata;
    logic [1:0] status;
    logic [31:0] expected;
    logic [1:0] expected_status;
    bit ok;
    forever begin
      @(posedge ring_clk);
      if (jobs == null || jobs.jobs.size() == 0)
        continue;
      job = jobs.jobs.pop_front();
      if (job.write && job.address == REG_CTRL && job.data[0])
        enable_requested = 1;
      write_in_flight = job.write;
      write_applied = 0;
      write_in_flight_address = job.address;
      write_in_flight_data = job.data;
      ring_access(job.write, job.address, job.data, rdata, status, ok);
      write_in_flight = 0;
      if (!ok && job.write)
        model.rw_unknown[job.address] = 1;
      if (ok && job.write) begin
        if (write_applied) begin
          expected_status = write_in_flight_status;
        end else begin
          expected_status = model.write_register(job.address, job.data);
          if (exact_mode)
            model.settle(use_window);
        end
        if (status != expected_status)
          mismatch($sformatf("write of %h to %04h: status %b, expected %b", job.data, job.address, status,
                             expected_status));
        if (job.address == REG_CTRL && !job.data[0])
          enable_requested = 0;
      end
      if (ok && !job.write) begin
        if (!job.raw && model.expected_read(job.address, expected, expected_status)) begin
          if (status != expected_status || rdata != expected)
            mismatch($sformatf("read of %04h: %h status %b, expected %h status %b", job.address, rdata, status,
                               expected, expected_status));
        end else if (status != STATUS_DONE)
          mismatch($sformatf("read of %04h: status %b", job.address, status));
      end
      if (!job.write) begin
        jobs.results[job.ticket] = rdata;
        jobs.oks[job.ticket] = ok;
      end
      jobs.finished = job.ticket;
    end
  end

  task automatic reg_check(input logic [15:0] address);
    check_async(address);
    sync();
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit ok;
    reg_read(address, data, ok);
    if (ok && data != value)
      mismatch($sformatf("%s (%04h) reads %h, expected %h", what, address, data, value));
  endtask

  // Read without the model's comparison, for values that the caller judges
  task automatic reg_get(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    reg_read(address, data, ok, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void clear_core_side();
    model.reset_core();
    enable_requested = 0;
    first_ready_cycle = -1;
    hreq_seen_high = 0;
    sweep_expected = 1;
    hdr_was_stalled = 0;
    request_busy = 0;
    request_fifo.delete();
    credit_fifo.delete();
    for (int c = 0; c < 64; c++) begin
      framer_outstanding[c] = 0;
      framer_buffer[c].delete();
      framer_credit[c] = 0;
      model_tokens[c] = 0;
      last_id_on[c] = -1;
      line_queue[c].delete();
      line_sent[c] = 0;
    end
  endfunction

  task automatic core_reset(input int length_ns);
    note($sformatf("core reset for %0d ns", length_ns));
    core_rst_n = 0;
    clear_core_side();
    #(length_ns);
    core_rst_n = 1;
    core_release_cycle = cycle;
  endtask

  task automatic ring_reset(input int length_ns);
    note($sformatf("ring reset for %0d ns", length_ns));
    ring_rst_n = 0;
    ring_abort = 1;
    ring_unaligned = 1;
    foreach (ring_expect[i])
      ring_expect[i].kind = KIND_OPTIONAL;
    ring_responses.delete();
    begin
      int keep;
      keep = 0;
      while (keep < ring_tx.size() && ring_tx[keep].valid && !ring_tx[keep].first)
        keep++;
      while (ring_tx.size() > keep)
        void'(ring_tx.pop_back());
    end
    #(length_ns);
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle;
    ring_quiet = 4;
  endtask

  // Hold both resets released for a few cycles of each clock, then assert them. From a two-state or random
  // start the synchronizers would otherwise sit asserted with no edge, and flops behind clock gates keep their
  // start value.
  task automatic power_on();
    checks_on = 0;
    core_rst_n = 1;
    ring_rst_n = 1;
    #(PRE_RESET_NS);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS + $urandom_range(40));
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle;
    ring_quiet = 4;
    #($urandom_range(30));
    core_rst_n = 1;
    core_release_cycle = cycle;
    checks_on = 1;
  endtask

  task automatic wait_sweep();
    logic [31:0] status;
    bit ok;
    int tries;
    tries = 0;
    while (cycle - core_release_cycle < SWEEP_CYCLES)
      @(posedge core_clk);
    do begin
      reg_read(REG_STATUS, status, ok);
      tries++;
    end while (ok && !status[0] && tries < 40);
    if (!status[0])
      mismatch("STATUS.sweep_done never set");
    sweep_expected = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  task automatic read_info();
    logic [31:0] info;
    reg_get(REG_INFO, info);
    if (info[15:8] != RING_NODE || info[7:0] < 24 || info[7:0] > 64 || info[0])
      mismatch($sformatf("INFO reads %h", info));
    else begin
      model.port_channels = info[7:0] / 2;
      model.channels_known = 1;
    end
    note($sformatf("CHANNELS = %0d", info[7:0]));
  endtask

  function automatic void setup_channel(input int c, input int credit, input int rate, input int bucket,
                                       input bit enable);
    jobs.setup_channel(c, credit, rate, bucket, enable);
  endfunction

  function automatic void setup_flow(input int flow, input int group, input int window,
                                    input int sequence_number, input bit valid = 1);
    jobs.setup_flow(flow, group, window, sequence_number, valid);
  endfunction

  function automatic int channel(input int port, input int index);
    return port * 32 + index;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic

  task automatic send(input int flow, input int length, input int gap = 0, input bit force_present = 1);
    descriptor_t item;
    item.flow = flow;
    item.length = length;
    item.gap = gap;
    item.force_present = force_present;
    qm_fifo.push_back(item);
  endtask

  task automatic wait_sent(input int limit = 20000);
    longint start;
    start = cycle;
    while ((qm_fifo.size() > 0 || qm_busy) && cycle - start < limit)
      @(posedge core_clk);
    if (qm_fifo.size() > 0 || qm_busy)
      mismatch($sformatf("%0d descriptors not accepted within %0d cycles", qm_fifo.size() + qm_busy, limit));
    repeat (8) @(posedge core_clk);
  endtask

  task automatic request(input int c, input int count);
    repeat (count)
      request_fifo.push_back(c);
  endtask

  // Ask for every queued packet and wait until all are delivered
  // Top up requests for every queued packet while a drain runs
  function automatic void drain_step();
    if (exact_mode) begin
      for (int c = 0; c < 64; c++) begin
        int missing;
        missing = model.queue[c].size() - model.requests[c];
        if (model.requests[c] + missing > 15)
          missing = 15 - model.requests[c];
        for (int k = 0; k < request_fifo.size(); k++)
          if (request_fifo[k] == c)
            missing--;
        if (request_busy && hreq_channel == c)
          missing--;
        for (int k = 0; k < missing; k++)
          request_fifo.push_back(c);
      end
    end else begin
      for (int c = 0; c < 64; c++)
        if (model.exists(c) && model.ch_enable[c])
          framer_auto[c] = 1;
    end
  endfunction

  task automatic drain(input int limit = 40000);
    longint start;
    start = cycle;
    draining = 1;
    while (model.outstanding_packets() > 0 && cycle - start < limit)
      @(posedge core_clk);
    draining = 0;
    if (model.outstanding_packets() > 0)
      mismatch($sformatf("%0d accepted descriptors never delivered (waiting %0d)", model.outstanding_packets(),
                         model.waiting.size()));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_queue(input int c, input int size, input int limit);
    longint start;
    start = cycle;
    while (model.queue[c].size() > size && cycle - start < limit)
      @(posedge core_clk);
  endtask

  task automatic stop_framers();
    for (int c = 0; c < 64; c++)
      framer_auto[c] = 0;
  endtask

  // Compare the group status with the model once the block is quiet
  task automatic check_group_ready(input string where);
    logic [63:0] expected;
    repeat (12) @(posedge core_clk);
    expected = model.group_ready_vector();
    if (desc_group_ready !== expected)
      mismatch($sformatf("%s: desc_group_ready %h, expected %h", where, desc_group_ready, expected));
  endtask

  task automatic check_channel(input int c);
    jobs.check_channel(c);
    sync();
  endtask

  task automatic check_counters();
    check_async(REG_ACCEPTED);
    check_async(REG_DISCARDED);
    sync();
  endtask

  // Rate of the slowest measured channel in Mbps
  function automatic real lowest_rate(input int first, input int last, output int slowest);
    real lowest;
    lowest = 1.0e9;
    slowest = -1;
    for (int c = first; c <= last; c++) begin
      real rate;
      if (!model.exists(c) || !model.ch_enable[c])
        continue;
      if (window_first[c] < 0 || window_last[c] <= window_first[c])
        rate = 0.0;
      else
        rate = window_bytes[c] * 8.0 * 1000.0 / ((window_last[c] - window_first[c]) * core_period);
      if (rate < lowest) begin
        lowest = rate;
        slowest = c;
      end
    end
    return lowest;
  endfunction

  task automatic open_window();
    window_start = cycle;
    window_end = -1;
    for (int c = 0; c < 64; c++) begin
      window_bytes[c] = 0;
      window_first[c] = -1;
      window_last[c] = -1;
    end
  endtask

  // Common start: resets, sweep, INFO
  task automatic bring_up();
    power_on();
    read_info();
    wait_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Status probe during traffic: depth within the queue, credit never below zero
  task automatic probe_channel(input int c);
    int credit_before;
    longint returned_before;
    logic [31:0] depth;
    logic [31:0] credit;
    credit_before = model.credit[c];
    returned_before = credit_returned[c];
    reg_get(REG_CH_DEPTH + 16'(c), depth);
    if (depth > 16)
      mismatch($sformatf("channel %0d depth %0d above 16", c, depth));
    reg_get(REG_CH_CREDIT + 16'(c), credit);
    if (credit > 255 || longint'(credit) > credit_before + (credit_returned[c] - returned_before))
      mismatch($sformatf("channel %0d credit %0d above its bound %0d (underflow?)", c, credit,
                         credit_before + (credit_returned[c] - returned_before)));
  endtask

  // Small configuration for the reset runs
  task automatic small_config(input bit with_flows);
    for (int c = 0; c < 4; c++)
      setup_channel(c, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(32, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(33, 20, 4 * LINE_UNITS, 1518, 1);
    write_async(REG_GROUP_MASK + 0, 32'h0000_000F);
    write_async(REG_GROUP_MASK + 32, 32'h0000_0003);
    if (with_flows) begin
      for (int g = 0; g < 64; g++)
        jobs.flows_of_group[g].delete();
      setup_flow(10, 0, 16'hFFFF, $urandom);
      setup_flow(11, 0, 16'hFFFF, $urandom);
      setup_flow(600, 32, 16'hFFFF, $urandom);
    end else begin
      write_async(REG_FLOW_A + 10, model.flow_a[10]);
      write_async(REG_FLOW_B + 10, model.flow_b[10]);
      write_async(REG_FLOW_A + 600, model.flow_a[600]);
      write_async(REG_FLOW_B + 600, model.flow_b[600]);
    end
  endtask

  task automatic small_traffic(input bit on);
    sync();
    qm_generate = on;
    qm_obey = 1;
    framer_returns = 1;
    framer_speed = 4;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = on && model.ch_enable[c];
      framer_limit[c] = 3;
    end
  endtask

  // Reconfigure after a core reset, with the flows that the model still knows
  task automatic restore_after_core_reset();
    logic [31:0] flow_a_10;
    logic [31:0] flow_b_10;
    wait_sweep();
    for (int c = 0; c < 4; c++)
      setup_channel(c, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(32, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(33, 20, 4 * LINE_UNITS, 1518, 1);
    write_async(REG_GROUP_MASK + 0, 32'h0000_000F);
    write_async(REG_GROUP_MASK + 32, 32'h0000_0003);
    foreach (flow_words[f]) begin
      write_async(REG_FLOW_A + 16'(f), flow_words[f][31:0]);
      write_async(REG_FLOW_B + 16'(f), flow_words[f][63:32]);
    end
    reg_write(REG_CTRL, 1);
  endtask

  task automatic remember_flows();
    flow_words.delete();
    for (int g = 0; g < 64; g++)
      for (int i = 0; i < jobs.flows_of_group[g].size(); i++)
        flow_words[jobs.flows_of_group[g][i]] = {32'(16'hFFFF << 16), model.flow_a[jobs.flows_of_group[g][i]]};
  endtask

  // Exact-placement setup: frozen channel time
  task automatic freeze_time(input logic [31:0] time_value);
    exact_mode = 1;
    use_window = 1;
    reg_write(REG_LINE_RATE, 0);
    reg_write(REG_CHANNEL_TIME, time_value);
  endtask

  // ---------------------------------------------------------------------------
  // workload: every channel, bonding groups, framers at line rate

  task automatic run_workload();
    int ports;
    int groups;
    int slowest;
    real accept_pct;
    real rate;
    logic [31:0] stalled;
    bring_up();
    note("configuring every channel");

    // Channels at 55.6 Mbps
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        setup_channel(c, 24, LINE_UNITS, 0, 1);

    // Groups of four, one of eight overlapping them, one single channel
    groups = (model.port_channels + 3) / 4;
    for (int p = 0; p < 2; p++) begin
      logic [31:0] existing;
      existing = model.port_channels == 32 ? 32'hFFFF_FFFF : (32'd1 << model.port_channels) - 1;
      for (int k = 0; k < groups; k++) begin
        write_async(REG_GROUP_MASK + 16'(32 * p + k), (32'hF << (4 * k)) & existing);
        setup_flow(32 * p * 16 + 2 * k, 32 * p + k, 16'hFFFF, $urandom);
        setup_flow(32 * p * 16 + 2 * k + 1, 32 * p + k, 16'hFFFF, $urandom);
      end
      write_async(REG_GROUP_MASK + 16'(32 * p + 16), 32'h0000_00FF);
      setup_flow(32 * p * 16 + 100, 32 * p + 16, 16'hFFFF, $urandom);
      write_async(REG_GROUP_MASK + 16'(32 * p + 17), 32'h0000_0020);
      setup_flow(32 * p * 16 + 101, 32 * p + 17, 16'hFFFF, $urandom);
    end
    check_group_ready("before enable");

    // Traffic
    qm_generate = 1;
    qm_obey = 1;
    qm_min_length = 64;
    qm_max_length = 256;
    framer_returns = 1;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = model.exists(c);
      framer_limit[c] = 4;
    end
    reg_write(REG_CTRL, 1);
    valid_cycles = 0;
    accept_cycles = 0;
    note("traffic started");
    repeat (6000) @(posedge core_clk);
    note("measuring");
    open_window();
    for (int i = 0; i < 8; i++) begin
      repeat (4000) @(posedge core_clk);
      probe_channel($urandom_range(model.port_channels - 1) + 32 * (i % 2));
    end
    window_end = cycle;
    accept_pct = valid_cycles ? 100.0 * accept_cycles / valid_cycles : 0.0;
    rate = lowest_rate(0, 63, slowest);
    note($sformatf("%0d accepted in %0d cycles with desc_valid high; slowest channel %0d", accept_cycles,
                   valid_cycles, slowest));
    $display("FIGURE desc_accept_pct %0.1f", accept_pct);
    $display("FIGURE channel_mbps %0.2f", rate);

    // Drain and settle the framers
    qm_generate = 0;
    framer_speed = 32;
    drain();
    repeat (2000) @(posedge core_clk);
    note("checking final state");
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        reg_check(REG_CH_CREDIT + 16'(c));
    for (int i = 0; i < 4; i++)
      check_channel($urandom_range(model.port_channels - 1) + 32 * (i % 2));
    check_counters();
    reg_get(REG_STALLED, stalled);
    note($sformatf("STALLED %0d", stalled));
    check_group_ready("after drain");
  endtask

  // ---------------------------------------------------------------------------
  // sameflow: same-flow descriptors back to back and with others between

  task automatic run_sameflow();
    int f;
    bring_up();
    freeze_time(32'h0000_1000);
    for (int c = 0; c < 4; c++)
      setup_channel(c, 255, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 1, 32'h0000_0007);
    write_async(REG_GROUP_MASK + 2, 32'h0000_0008);
    for (int k = 0; k < 12; k++)
      setup_flow(100 + k + (k % 3 == 2 ? 512 : 0), 1, (k % 2) ? 2500 : 100, k == 11 ? 16'hFFFE : $urandom);
    for (int k = 0; k < 5; k++)
      setup_flow(200 + k, 2, 16'hFFFF, $urandom);
    reg_write(REG_CTRL, 1);
    for (int gap = 0; gap <= 5; gap++)
      for (int round = 0; round < 2; round++) begin
        f = 100 + 2 * gap + round + ((2 * gap + round) % 3 == 2 ? 512 : 0);
        note($sformatf("flow %0d with %0d others between", f, gap));
        for (int k = 0; k < 4; k++) begin
          send(f, k == 0 ? 1000 : $urandom_range(1500, 64));
          if (k < 3)
            for (int j = 0; j < gap; j++)
              send(200 + j, $urandom_range(1500, 64));
        end
        wait_sent();
        reg_check(REG_WINDOW + 16'(f));
        reg_check(REG_FLOW_B + 16'(f));
        drain();
      end
    for (int c = 0; c < 4; c++)
      check_channel(c);
    check_counters();
    check_group_ready("end");

    note("burst of one flow at one descriptor per cycle");
    check_burst_rate();
    check_counters();

    note("hold rule beside stalled and held predecessors, recent charges and mask writes");
    check_hold_cases();
    check_counters();
  endtask

  // With no register access and a window wider than the spread, nothing is held and the
  // ingress takes a burst of one flow on consecutive edges
  task automatic check_burst_rate();
    logic [31:0] held_before;
    logic [31:0] held_after;
    int first;
    for (int c = 4; c < 8; c++)
      setup_channel(c, 255, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 3, 32'h0000_00F0);
    setup_flow(300, 3, 16'hFFFF, $urandom);
    sync();

    // Let the walk measure the rewritten group
    repeat (640) @(posedge core_clk);
    reg_get(REG_HELD, held_before);
    repeat (20) @(posedge ring_clk);
    first = model.packets.size();
    repeat (24)
      send(300, $urandom_range(1500, 64));
    wait_sent();
    for (int id = first + 1; id < model.packets.size(); id++)
      if (accept_cycle_of[id] != accept_cycle_of[id - 1] + 1) begin
        mismatch($sformatf("burst descriptor %0d taken %0d edges after the one before", id - first,
                           accept_cycle_of[id] - accept_cycle_of[id - 1]));
        break;
      end
    reg_get(REG_HELD, held_after);
    if (held_after != held_before)
      mismatch($sformatf("HELD advanced by %0d in a burst within its window", held_after - held_before));
    reg_check(REG_WINDOW + 300);
    drain();
    for (int c = 4; c < 8; c++)
      check_channel(c);
  endtask

  // Hold rule cases on channels 8 to 15 and RF port 1
  // Every flow with a window starts from an expired horizon. The window replay starts from the
  // block's own backlogs and depths and follows the channels on which the headers came back.

  localparam logic [31:0] EXPIRED_AHEAD = 32'h0010_0000;
  localparam int CALIBRATION_GROUP = 31;

  // Edges from the edge of a mask write until the bench sees the group status change, and from
  // acceptance to the charge
  localparam int STATUS_AFTER_WRITE = 2;
  localparam int CHARGE_AFTER_ACCEPT = 4;

  // Ring phase of a timed write, as a fraction of the core period
  // The write latency steps by one cycle near 0.87 of the period, so the window keeps well clear of
  // that phase.
  localparam real WRITE_PHASE_FROM = 0.40;
  localparam real WRITE_PHASE_TO = 0.50;

  typedef struct {
    int id;
    int alternative;
    string name;
  } hold_follower_t;

  hold_follower_t hold_followers [$];
  int hold_window [int];
  int case_window [int];
  int hold_first;
  logic [31:0] hold_time;
  longint replay_ahead [int];
  int replay_channel [int];
  longint replay_lag [int];
  int replay_depth [int];
  int hold_channels [$];

  // Wait for a cycle, then step just past its edge
  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  // Note the window of every descriptor taken so far
  function automatic void record_windows();
    for (int id = hold_first; id < model.packets.size(); id++)
      if (!case_window.exists(id) && hold_window.exists(model.packets[id].flow))
        case_window[id] = hold_window[model.packets[id].flow];
  endfunction

  // Configure a flow, and give a flow with a window an expired horizon
  task automatic hold_flow(input int flow, input int group, input int window);
    setup_flow(flow, group, window, $urandom);
    if (window != 16'hFFFF) begin
      write_async(REG_WINDOW + 16'(flow), window_record(0, model.channel_time + EXPIRED_AHEAD));
      hold_window[flow] = window;
    end
  endtask

  // Read a channel's backlog and depth before the cases charge it
  task automatic take_state(input int c);
    logic [31:0] value;
    reg_get(REG_CH_BACKLOG + 16'(c), value);
    replay_lag[c] = value;
    reg_get(REG_CH_DEPTH + 16'(c), value);
    replay_depth[c] = value;
    hold_channels.push_back(c);
  endtask

  // Launch a group mask write from a ring edge at a set phase of the core clock
  // The crossing then samples the ring's handshake at the same phase every time, so two writes
  // launched this way take the same number of cycles to reach the core.
  task automatic timed_mask_write(input int group, input logic [31:0] mask, output longint launch);
    real phase;
    sync();
    do begin
      @(posedge ring_clk);
      phase = ($realtime - core_edge_time) / core_period;
    end while (phase < WRITE_PHASE_FROM || phase >= WRITE_PHASE_TO);
    #1;
    watch_level = desc_group_ready[group];
    watch_cycle = -1;
    watch_group = group;
    launch = cycle;
    write_async(REG_GROUP_MASK + 16'(group), mask);
  endtask

  // Wait until the armed group's status changes
  task automatic wait_mask_seen(input string what);
    longint start;
    start = cycle;
    while (watch_cycle < 0 && cycle - start < 2000)
      @(posedge core_clk);
    if (watch_cycle < 0)
      mismatch($sformatf("%s: group %0d status never changed after its mask write", what, watch_group));
    watch_group = -1;
  endtask

  // Check the spacing of descriptors that were sent back to back or with set gaps
  function automatic void check_spacing(input string name, input int first, input int spacing [$]);
    foreach (spacing[i])
      if (accept_cycle_of[first + i + 1] - accept_cycle_of[first + i] != spacing[i])
        mismatch($sformatf("%s: descriptor %0d taken %0d edges after the one before, expected %0d", name,
                           i + 1, accept_cycle_of[first + i + 1] - accept_cycle_of[first + i], spacing[i]));
  endfunction

  // Compare a pair's depths and backlogs with the model
  task automatic check_pair(input int c);
    check_async(REG_CH_DEPTH + 16'(c));
    check_async(REG_CH_BACKLOG + 16'(c));
    check_async(REG_CH_DEPTH + 16'(c + 1));
    check_async(REG_CH_BACKLOG + 16'(c + 1));
    sync();
  endtask

  // Check the number of holds over one case
  function automatic void check_held(input string name, input logic [31:0] held_before,
                                     input logic [31:0] held_after, input int expected);
    note($sformatf("%s: HELD advanced by %0d", name, held_after - held_before));
    if (held_after - held_before != expected)
      mismatch($sformatf("%s: HELD advanced by %0d, expected %0d", name, held_after - held_before, expected));
  endfunction

  // Lift channel a on the edge before the predecessor's pick, or one edge earlier
  // Channel a + 1 holds 128 bytes and the walk has measured the pair, so only the charge term of the
  // lift's edge covers the lift. The follower must be held and take a, because a + 1 would put it
  // 372 bytes ahead of the predecessor's arrival less the window.
  task automatic hold_case_terms(input int a, input int flow, input int empty_cycles);
    logic [31:0] held_before;
    logic [31:0] held_after;
    int first;
    string name;
    name = $sformatf("charge term, %0d empty cycles", empty_cycles);
    note($sformatf("%s: lift of channel %0d, then flow %0d on channels %0d and %0d", name, a, flow + 1, a, a + 1));
    reg_get(REG_HELD, held_before);

    // Send the lift and the pair
    first = model.packets.size();
    send(flow, 1500, empty_cycles);
    send(flow + 1, 64);
    send(flow + 1, 64);
    wait_sent();
    check_spacing(name, first, '{1 + empty_cycles, 1});
    reg_get(REG_HELD, held_after);
    check_held(name, held_before, held_after, 1);
    hold_followers.push_back('{first + 2, a + 1, name});

    // Compare with the model
    check_pair(a);
    reg_check(REG_WINDOW + 16'(flow + 1));
    record_windows();
  endtask

  // Stall a predecessor for credit right after another flow's charge of its channel
  // The other flow takes the only credit of channel high on the edge that ends P's mask cycle, so
  // the raise is not yet in P's bound sample. P waits until two credits return to high, and low
  // gets credit one edge later, so a follower let through beside P's pick would find low open and
  // shallower.
  task automatic hold_case_stalled(input int high, input int flow, input int credit_edges);
    longint due;
    int first;
    string name;
    name = $sformatf("stalled predecessor, credit %0d edges after it", credit_edges);
    note($sformatf("%s: flow %0d on channels %0d and %0d", name, flow + 1, high, high + 1));
    setup_channel(high, 1, 65535, 4000, 1);
    setup_channel(high + 1, 0, 65535, 4000, 1);
    sync();

    // Send the charge and the pair back to back
    first = model.packets.size();
    timed_credit = '{high, 2};
    timed_credit_edges = credit_edges;
    timed_credit_trigger = first + 1;
    send(flow, 1500);
    send(flow + 1, 64);
    send(flow + 1, 64);

    // Return low's credit on the edge after high's
    wait (timed_credit_due >= 0);
    due = timed_credit_due;
    wait_until_cycle(due);
    credit_fifo.push_back('{high + 1, 4});
    wait_sent();
    repeat (40) @(posedge core_clk);
    check_spacing(name, first, '{1, 1});
    if (model.packets[first + 1].channel != high)
      mismatch($sformatf("%s: model placed the predecessor on channel %0d, expected %0d", name,
                         model.packets[first + 1].channel, high));
    hold_followers.push_back('{first + 2, high + 1, name});

    // Compare with the model
    check_pair(high);
    check_async(REG_CH_CREDIT + 16'(high));
    check_async(REG_CH_CREDIT + 16'(high + 1));
    reg_check(REG_WINDOW + 16'(flow + 1));
    record_windows();
  endtask

  // Hold a predecessor behind another flow's lift, then check its follower
  // Three descriptors O, P and F of one flow follow the lift of channel high. The lift is in O's
  // eligible set, so P is held. P then picks high beside O's charge of low, and F must be held in
  // turn, because only the bound sampled in P's held cycle covers the lift.
  task automatic hold_case_held(input int high, input int flow);
    logic [31:0] held_before;
    logic [31:0] held_after;
    int first;
    string name;
    name = "held predecessor";
    note($sformatf("%s: flow %0d on channels %0d and %0d", name, flow + 1, high, high + 1));
    reg_get(REG_HELD, held_before);

    // Send the lift and three of one flow
    first = model.packets.size();
    send(flow, 1500);
    repeat (3)
      send(flow + 1, 64);
    wait_sent();
    check_spacing(name, first, '{1, 1, 1});
    reg_get(REG_HELD, held_after);
    check_held(name, held_before, held_after, 2);
    if (model.packets[first + 2].channel != high)
      mismatch($sformatf("%s: model placed the predecessor on channel %0d, expected %0d", name,
                         model.packets[first + 2].channel, high));
    hold_followers.push_back('{first + 3, high + 1, name});

    // Compare with the model
    check_pair(high);
    reg_check(REG_WINDOW + 16'(flow + 1));
    record_windows();
  endtask

  // Lift a channel outside the pair's eligible set on the edge before the predecessor's pick, or
  // one edge earlier
  // Channel y alone makes up the pair's group, so neither charge term may count the lift, and with
  // the bound at y's backlog the follower must not be held.
  task automatic hold_case_outside(input int y, input int lift_flow, input int flow, input int empty_cycles);
    logic [31:0] held_before;
    logic [31:0] held_after;
    int first;
    string name;
    name = $sformatf("charge outside the eligible set, %0d empty cycles", empty_cycles);
    note($sformatf("%s: flow %0d on channel %0d", name, flow, y));
    reg_get(REG_HELD, held_before);

    // Send the lift and the pair
    first = model.packets.size();
    send(lift_flow, 1500, empty_cycles);
    send(flow, 64);
    send(flow, 64);
    wait_sent();
    check_spacing(name, first, '{1 + empty_cycles, 1});
    reg_get(REG_HELD, held_after);
    check_held(name, held_before, held_after, 0);

    // Compare with the model
    check_async(REG_CH_BACKLOG + 16'(model.packets[first].channel));
    check_async(REG_CH_DEPTH + 16'(y));
    check_async(REG_CH_BACKLOG + 16'(y));
    reg_check(REG_WINDOW + 16'(flow));
    record_windows();
  endtask

  // Put a channel exactly at the limit of the charge term of the edge before
  // Channel x is lifted one empty cycle before the pair, above the bound, so U is x's new backlog.
  // The window makes lag + W of channel d equal U + L1, which the rule does not hold.
  task automatic hold_case_boundary(input int x, input int d, input int lift_flow, input int flow);
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] value;
    int lag_x;
    int lag_d;
    int lift;
    int window;
    int first;
    string name;
    name = "charge term at its limit";

    // Size the lift and the window from the block's backlogs
    reg_get(REG_CH_BACKLOG + 16'(x), value);
    lag_x = value;
    reg_get(REG_CH_BACKLOG + 16'(d), value);
    lag_d = value;
    lift = lag_d + 400 - lag_x;
    if (lift < 64)
      lift = 64;
    window = lag_x + lift + 64 - lag_d;
    write_async(REG_FLOW_B + 16'(flow), {16'(window), model.flow_b[flow][15:0]});
    hold_window[flow] = window;
    note($sformatf("%s: backlogs %0d and %0d, lift %0d, window %0d", name, lag_x, lag_d, lift, window));
    reg_get(REG_HELD, held_before);

    // Send the lift, one empty cycle and the pair
    first = model.packets.size();
    send(lift_flow, lift, 1);
    send(flow, 64);
    send(flow, 64);
    wait_sent();
    check_spacing(name, first, '{2, 1});
    reg_get(REG_HELD, held_after);
    check_held(name, held_before, held_after, 0);

    // Compare with the model
    check_async(REG_CH_DEPTH + 16'(x));
    check_async(REG_CH_BACKLOG + 16'(x));
    check_async(REG_CH_DEPTH + 16'(d));
    check_async(REG_CH_BACKLOG + 16'(d));
    reg_check(REG_WINDOW + 16'(flow));
    record_windows();
  endtask

  // Time a group mask write to the edge of a raise of the channel it adds or keeps
  // Another flow charges channel c on the edge at which the write to group g becomes visible, and
  // g's bound is loaded one edge later. The window is sized so that only c's raise lets P mask F,
  // and the lift so that F on a = c + 1 would land ahead of P's arrival less the window. The write
  // latency is measured first on a spare group, and the attempt counts as aligned only when g's
  // status changes exactly STATUS_AFTER_WRITE edges after the lift's charge.
  task automatic hold_case_mask_write(input int c, input bit keep, input int group, input int flow,
                                      output bit aligned);
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] spare_mask;
    longint launch;
    longint latency;
    longint target;
    int deepest;
    int window;
    int lift;
    int first;
    int offset;
    string name;
    string verb;
    string verdict;
    verb = "adding";
    if (keep)
      verb = "keeping";
    name = $sformatf("mask write %s channel %0d", verb, c);
    aligned = 0;

    // Configure g as {a} or {c}, the lift's group as {c} and the load's as {a}
    setup_channel(c, keep ? 5 : 12, 65535, 4000, 1);
    setup_channel(c + 1, keep ? 13 : 5, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 16'(group), 32'd1 << ((keep ? c : c + 1) % 32));
    write_async(REG_GROUP_MASK + 16'(group + 1), 32'd1 << (c % 32));
    write_async(REG_GROUP_MASK + 16'(group + 2), 32'd1 << ((c + 1) % 32));
    take_state(c);
    take_state(c + 1);
    send(flow + 2, 64);
    wait_sent();

    // Size the window above the port's deepest backlog
    deepest = 0;
    for (int i = 32; i < 32 + model.port_channels; i++)
      if (model.lag[i] > deepest)
        deepest = model.lag[i];
    window = deepest + 200;
    lift = window + 400;
    write_async(REG_FLOW_B + 16'(flow), {16'(window), model.flow_b[flow][15:0]});
    hold_window[flow] = window;
    note($sformatf("%s: deepest backlog %0d, window %0d, lift %0d", name, deepest, window, lift));
    reg_get(REG_HELD, held_before);

    // Measure the write latency on the spare group
    spare_mask = model.group_mask[CALIBRATION_GROUP] ^ 32'd1;
    timed_mask_write(CALIBRATION_GROUP, spare_mask, launch);
    wait_mask_seen(name);
    latency = watch_cycle - launch;

    // Launch the write and time the lift's charge to its edge
    timed_mask_write(group, 32'd3 << (c % 32), launch);
    target = launch + latency - STATUS_AFTER_WRITE - CHARGE_AFTER_ACCEPT;
    if (target - 2 <= cycle)
      mismatch($sformatf("%s: write latency of %0d cycles leaves no time to send the lift", name, latency));
    wait_until_cycle(target - 2);
    first = model.packets.size();
    send(flow + 1, lift);
    wait_mask_seen(name);
    offset = accept_cycle_of.exists(first) ? int'(watch_cycle - accept_cycle_of[first]) : -1;
    aligned = offset == STATUS_AFTER_WRITE + CHARGE_AFTER_ACCEPT;

    // Apply the write to the model at the edge the block took it, before P is taken
    if (write_in_flight && !write_applied && write_in_flight_address == REG_GROUP_MASK + 16'(group)) begin
      write_in_flight_status = model.write_register(write_in_flight_address, write_in_flight_data);
      model.settle(use_window);
      write_applied = 1;
    end

    // Send the pair
    send(flow, 64);
    send(flow, 64);
    wait_sent();
    check_spacing(name, first + 1, '{1});
    verdict = "not aligned";
    if (aligned)
      verdict = "aligned";
    note($sformatf("%s: write %0d cycles after its launch (spare group %0d), status seen %0d edges after the lift, %s",
                   name, watch_cycle - launch, latency, offset, verdict));
    reg_get(REG_HELD, held_after);
    check_held(name, held_before, held_after, 1);
    hold_followers.push_back('{first + 2, c + 1, name});

    // Compare with the model
    check_pair(c);
    reg_check(REG_WINDOW + 16'(flow));
    record_windows();
  endtask

  // Replay the cases and check every queued descriptor's window
  task automatic check_hold_window(input int first, input int last);
    int decided;
    decided = 0;
    for (int id = first; id <= last; id++) begin
      int c;
      int f;
      longint length;
      longint ahead;
      int window;
      bit expired;
      if (!served_channel_of.exists(id)) begin
        mismatch($sformatf("hold case descriptor %0d has no header, so its channel is unknown", id));
        return;
      end
      c = served_channel_of[id];
      f = model.packets[id].flow;
      length = model.packets[id].length;
      if (!case_window.exists(id)) begin
        replay_lag[c] += length;
        replay_depth[c]++;
        continue;
      end
      ahead = replay_ahead[f];
      window = case_window[id];
      expired = ahead > EXPIRY_AHEAD;

      // Check a follower whose shallowest channel the window must take away
      foreach (hold_followers[k])
        if (hold_followers[k].id == id) begin
          int other;
          other = hold_followers[k].alternative;
          if (other != c && (replay_depth[other] > replay_depth[c] || expired || other == replay_channel[f]
                             || replay_lag[other] + length >= ahead - window))
            mismatch($sformatf("%s: channel %0d (depth %0d, backlog %0d) %s", hold_followers[k].name, other,
                               replay_depth[other], replay_lag[other],
                               $sformatf("was not shallower and out of the window (horizon T+%0d, window %0d), %s",
                                         ahead, window, "so the case tests nothing")));
          else if (other != c)
            decided++;
        end

      // Flag a queue write that the window forbids, away from the channel that holds the horizon
      if (!expired && c != replay_channel[f] && replay_lag[c] + length < ahead - window)
        mismatch($sformatf("hold case descriptor %0d of flow %0d (%0d bytes) on channel %0d: arrival T+%0d %s", id,
                           f, length, c, replay_lag[c] + length,
                           $sformatf("below horizon T+%0d on channel %0d less window %0d", ahead, replay_channel[f],
                                     window)));

      // Advance the horizon, its channel and the queue
      if (expired || replay_lag[c] + length > ahead) begin
        replay_ahead[f] = replay_lag[c] + length;
        replay_channel[f] = c;
      end
      replay_lag[c] += length;
      replay_depth[c]++;
    end
    note($sformatf("window took the shallowest channel away from %0d of %0d followers", decided,
                   hold_followers.size()));
  endtask

  task automatic check_hold_cases();
    logic [31:0] value;
    int last;
    bit aligned;
    bit aligned_add;
    bit aligned_keep;
    int attempts;
    longint walked;

    // Configure the channels of every case but the mask writes
    for (int c = 8; c < 16; c++)
      setup_channel(c, 20, 65535, 4000, 1);
    setup_channel(44, 20, 65535, 4000, 1);
    setup_channel(46, 20, 65535, 4000, 1);
    setup_channel(47, 20, 65535, 4000, 1);

    // Configure the charge-term pairs {8, 9} and {10, 11}, each with a load group
    for (int k = 0; k < 2; k++) begin
      write_async(REG_GROUP_MASK + 16'(10 + 2 * k), 32'd3 << (8 + 2 * k));
      write_async(REG_GROUP_MASK + 16'(11 + 2 * k), 32'd2 << (8 + 2 * k));
      hold_flow(800 + 3 * k, 10 + 2 * k, 16'hFFFF);
      hold_flow(801 + 3 * k, 10 + 2 * k, 1000);
      hold_flow(802 + 3 * k, 11 + 2 * k, 16'hFFFF);
    end

    // Configure the stalled-predecessor pairs {12, 13} and {14, 15}
    for (int k = 0; k < 2; k++) begin
      write_async(REG_GROUP_MASK + 16'(14 + k), 32'd3 << (12 + 2 * k));
      hold_flow(806 + 2 * k, 14 + k, 16'hFFFF);
      hold_flow(807 + 2 * k, 14 + k, 1000);
    end

    // Configure the held-predecessor pair {46, 47}, with the lift in {46}
    write_async(REG_GROUP_MASK + 34, 32'h0000_C000);
    write_async(REG_GROUP_MASK + 35, 32'h0000_4000);
    hold_flow(810, 35, 16'hFFFF);
    hold_flow(811, 34, 1000);

    // Configure the pair beside it on {44}, and the limit case on {13, 14} with the lift in {13}
    write_async(REG_GROUP_MASK + 39, 32'h0000_1000);
    hold_flow(815, 39, 1000);
    write_async(REG_GROUP_MASK + 16, 32'h0000_2000);
    write_async(REG_GROUP_MASK + 17, 32'h0000_6000);
    hold_flow(816, 16, 16'hFFFF);
    hold_flow(817, 17, 1000);

    // Configure the flows of the mask writes
    hold_flow(812, 36, 1000);
    hold_flow(813, 37, 16'hFFFF);
    hold_flow(814, 38, 16'hFFFF);
    sync();
    walked = cycle + 33 * (model.port_channels + 1);

    // Load the second channel of each charge-term pair
    send(802, 128);
    send(805, 128);
    wait_sent();
    hold_first = model.packets.size();

    // Take the starting state while the walk measures the rewritten groups
    reg_get(REG_CHANNEL_TIME, hold_time);
    for (int c = 8; c < 16; c++)
      take_state(c);
    take_state(44);
    take_state(46);
    take_state(47);
    foreach (hold_window[f]) begin
      reg_get(REG_WINDOW + 16'(f), value);
      replay_ahead[f] = horizon_ahead(value, hold_time);
      replay_channel[f] = value[31:26];
    end
    wait_until_cycle(walked);

    // Run the cases
    hold_case_terms(8, 800, 0);
    hold_case_terms(10, 803, 1);
    hold_case_stalled(12, 806, 3);
    hold_case_stalled(14, 808, 5);
    hold_case_held(46, 810);
    aligned_add = 0;
    aligned_keep = 0;
    attempts = 0;
    for (int k = 0; k < 6 && !(aligned_add && aligned_keep); k++) begin
      hold_case_mask_write(32 + 2 * k, aligned_add, 36, 812, aligned);
      attempts++;
      if (aligned && !aligned_add)
        aligned_add = 1;
      else if (aligned)
        aligned_keep = 1;
    end
    if (!aligned_add)
      mismatch($sformatf("mask write: no adding write aligned with the raise in %0d attempts, so it tests nothing",
                         attempts));
    else if (!aligned_keep)
      mismatch($sformatf("mask write: no keeping write aligned with the raise in %0d attempts, so it tests nothing",
                         attempts));
    hold_case_outside(44, 810, 815, 0);
    hold_case_outside(44, 810, 815, 1);
    hold_case_boundary(13, 14, 816, 817);
    last = model.packets.size() - 1;

    // Ask for every entry that the block holds on these channels, wherever the model put it
    foreach (hold_channels[i]) begin
      reg_get(REG_CH_DEPTH + 16'(hold_channels[i]), value);
      request(hold_channels[i], value);
    end

    // Serve everything and replay the window
    drain();
    check_hold_window(hold_first, last);
  endtask

  // ---------------------------------------------------------------------------
  // fullqueue: full queues, zero credit, depth and credit bounds

  task automatic run_fullqueue();
    logic [31:0] stalled_before;
    logic [31:0] stalled_after;
    int full;
    int starved;
    bring_up();
    freeze_time(32'h0000_1000);
    full = channel(1, 8);
    starved = channel(1, 9);
    setup_channel(full, 16, 65535, 2000, 1);
    setup_channel(starved, 0, 65535, 2000, 1);
    write_async(REG_GROUP_MASK + 40, 32'h0000_0100);
    write_async(REG_GROUP_MASK + 41, 32'h0000_0200);
    setup_flow(300, 40, 16'hFFFF, $urandom);
    setup_flow(301, 41, 16'hFFFF, $urandom);
    reg_write(REG_CTRL, 1);

    // Depth 15 and credit 1, then two back to back
    note("one-channel group at depth 15, credit 1");
    for (int k = 0; k < 15; k++)
      send(300, $urandom_range(1500, 64));
    wait_sent();
    check_channel(full);
    check_group_ready("depth 15");
    send(300, 100);
    send(300, 200);
    repeat (60) @(posedge core_clk);
    if (model.waiting.size() != 1)
      mismatch("model does not hold the second descriptor");
    check_channel(full);
    reg_get(REG_STALLED, stalled_before);
    reg_get(REG_STALLED, stalled_after);
    if (stalled_after <= stalled_before)
      mismatch($sformatf("STALLED did not advance while a descriptor waited (%0d, %0d)", stalled_before, stalled_after));
    credit_fifo.push_back('{full, 1});
    repeat (40) @(posedge core_clk);
    check_channel(full);
    request(full, 1);
    repeat (60) @(posedge core_clk);
    check_channel(full);
    drain();
    check_channel(full);

    // Zero credit
    note("zero credit");
    send(301, 500);
    repeat (60) @(posedge core_clk);
    if (model.waiting.size() != 1)
      mismatch("model placed a descriptor on a channel without credit");
    check_channel(starved);
    credit_fifo.push_back('{starved, 2});
    repeat (40) @(posedge core_clk);
    drain();
    check_channel(starved);

    // Random traffic over a bonded group with probes
    note("random traffic with probes");
    exact_mode = 0;
    for (int c = 0; c < 4; c++)
      setup_channel(c, 12, 65535, 2000, 1);
    reg_write(REG_GROUP_MASK + 0, 32'h0000_000F);
    setup_flow(700, 0, 16'hFFFF, $urandom);
    setup_flow(701, 0, 16'hFFFF, $urandom);
    jobs.flows_of_group[40].delete();
    jobs.flows_of_group[41].delete();
    sync();
    qm_generate = 1;
    qm_obey = 1;
    framer_returns = 1;
    framer_speed = 8;
    for (int c = 0; c < 4; c++) begin
      framer_auto[c] = 1;
      framer_limit[c] = 2;
    end
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0)
        for (int k = 0; k < 10; k++)
          send(700 + k % 2, $urandom_range(256, 64));
      repeat ($urandom_range(400, 100)) @(posedge core_clk);
      probe_channel(i % 4);
    end
    qm_generate = 0;
    wait_sent();
    drain();
    repeat (3000) @(posedge core_clk);
    for (int c = 0; c < 4; c++)
      check_channel(c);
    check_counters();
    check_group_ready("end");

    // Exact placement again, framers quiet
    stop_framers();
    framer_returns = 0;
    repeat (200) @(posedge core_clk);
    exact_mode = 1;

    note("credit returns past 255");
    check_credit_ceiling(channel(1, 12));

    note("every queue filled one level at a time");
    fill_by_levels();
    check_counters();
  endtask

  // Credit returns saturate at 255, and a charge then takes one
  task automatic check_credit_ceiling(input int c);
    int flow;
    flow = 320;
    setup_channel(c, 250, 65535, 2000, 0);
    write_async(REG_GROUP_MASK + 16'(c), 32'd1 << (c % 32));
    setup_flow(flow, c, 16'hFFFF, $urandom);
    reg_write(REG_CH_CONFIG + 16'(c), 1);
    credit_fifo.push_back('{c, 15});
    repeat (20) @(posedge core_clk);
    reg_expect(REG_CH_CREDIT + 16'(c), 255, "credit after a return past 255");
    credit_fifo.push_back('{c, 1});
    repeat (20) @(posedge core_clk);
    reg_expect(REG_CH_CREDIT + 16'(c), 255, "credit after a return at 255");
    send(flow, 100);
    wait_sent();
    reg_expect(REG_CH_CREDIT + 16'(c), 254, "credit after a charge at 255");
    drain();
    check_channel(c);
  endtask

  // Fill every channel to 16 entries, one level at a time
  // Each flow has a group of one channel, so each pick has a single live channel, and in every
  // round the channels before it in the port sit one level deeper.
  task automatic fill_by_levels();
    int flow_of [64];
    for (int c = 0; c < 64; c++) begin
      if (!model.exists(c))
        continue;
      flow_of[c] = 100 + c + (c % 2 ? 512 : 0);
      setup_channel(c, 16 + model.requests[c], 65535, 4000, 0);
      write_async(REG_GROUP_MASK + 16'(c), 32'd1 << (c % 32));
      setup_flow(flow_of[c], c, 16'hFFFF, $urandom);
    end
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        write_async(REG_CH_CONFIG + 16'(c), 1);
    sync();

    // Use up the header requests left from earlier phases
    for (int c = 0; c < 64; c++)
      for (int k = 0; k < model.requests[c]; k++)
        send(flow_of[c], 64);
    wait_sent();
    for (int c = 0; c < 64; c++)
      wait_queue(c, 0, 2000);

    // Send one round per level
    for (int level = 0; level < 16; level++)
      for (int c = 0; c < 64; c++)
        if (model.exists(c))
          send(flow_of[c], $urandom_range(256, 64));
    wait_sent();
    repeat (40) @(posedge core_clk);
    for (int c = 0; c < 64; c++)
      if (model.exists(c)) begin
        if (model.depth[c] != 16)
          mismatch($sformatf("model holds channel %0d at depth %0d after the fill", c, model.depth[c]));
        check_async(REG_CH_DEPTH + 16'(c));
        check_async(REG_CH_CREDIT + 16'(c));
      end
    sync();
    check_group_ready("every queue full");

    // Empty them again
    drain();
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        check_async(REG_CH_DEPTH + 16'(c));
    sync();
  endtask

  // ---------------------------------------------------------------------------
  // masked: every channel of a group masked or disabled

  task automatic run_masked();
    logic [31:0] stalled_before;
    logic [31:0] stalled_after;
    bring_up();
    freeze_time(32'h0000_2000);
    setup_channel(8, 20, 65535, 2000, 0);
    setup_channel(9, 20, 65535, 2000, 0);
    setup_channel(10, 20, 65535, 2000, 1);
    setup_channel(11, 20, 65535, 2000, 1);
    write_async(REG_GROUP_MASK + 2, 32'h0000_0300);
    write_async(REG_GROUP_MASK + 4, 32'h0000_0400);
    setup_flow(400, 2, 16'hFFFF, $urandom);
    setup_flow(401, 3, 16'hFFFF, $urandom);
    setup_flow(402, 4, 16'hFFFF, $urandom);
    setup_flow(403, 4, 16'hFFFF, $urandom, 0);
    reg_write(REG_CTRL, 1);
    check_group_ready("disabled group");

    // Disabled channels, freed by CH_CONFIG
    note("group with every channel disabled");
    send(400, 700);
    send(402, 300);
    request(10, 1);
    repeat (200) @(posedge core_clk);
    reg_get(REG_STALLED, stalled_before);
    reg_check(REG_CH_DEPTH + 10);
    reg_get(REG_STALLED, stalled_after);
    if (stalled_after <= stalled_before)
      mismatch($sformatf("STALLED did not advance (%0d, %0d)", stalled_before, stalled_after));
    check_counters();
    check_channel(9);
    reg_write(REG_CH_CONFIG + 9, 1);
    request(9, 1);
    repeat (100) @(posedge core_clk);
    check_channel(9);
    check_channel(10);
    drain();

    // Empty group mask, freed by GROUP_MASK
    note("group with an empty mask");
    send(401, 900);
    send(402, 100);
    repeat (200) @(posedge core_clk);
    if (model.waiting.size() != 2)
      mismatch("model placed a descriptor of an empty group");
    reg_write(REG_GROUP_MASK + 3, 32'h0000_0800);
    drain();
    check_channel(11);

    // Masked again after a disable
    note("channel disabled under a waiting group");
    reg_write(REG_CH_CONFIG + 11, 0);
    send(401, 64);
    repeat (200) @(posedge core_clk);
    reg_write(REG_GROUP_MASK + 3, 32'h0000_0200);
    drain();
    check_channel(8);
    check_channel(11);

    // Invalid flow: discarded, sequence_number still advances
    note("invalid flow");
    repeat (3)
      send(403, 128);
    send(402, 64);
    wait_sent();
    drain();
    reg_check(REG_FLOW_B + 403);
    check_counters();
    check_group_ready("end");

    note("group bounds after a smaller raise");
    check_group_bounds();
    check_counters();
  endtask

  // Every group holds one pair {a, b} of idle channels, with 3,000 bytes on a, so after the walk
  // each bound is at least a's lag. A 64-byte packet on b then raises the bounds of the pair's
  // groups by less than that, which must leave them unchanged. A pair of 64-byte packets of a flow
  // with window 1,000 follows in each group, and its follower is held, because b's lag lies more
  // than 1,000 bytes below a's.
  task automatic check_group_bounds();
    int pairs [2][$];
    int load_flow [64];
    logic [31:0] held_before;
    logic [31:0] held_after;
    for (int port = 0; port < 2; port++)
      for (int i = 0; i + 1 < model.port_channels; i += 2) begin
        int a;
        a = channel(port, i);
        if (model.lag[a] == 0 && model.lag[a + 1] == 0 && model.depth[a] == 0 && model.depth[a + 1] == 0)
          pairs[port].push_back(a);
      end

    // Configure pairs, groups and flows
    for (int port = 0; port < 2; port++) begin
      foreach (pairs[port][k]) begin
        setup_channel(pairs[port][k], 20, 65535, 4000, 1);
        setup_channel(pairs[port][k] + 1, 20, 65535, 4000, 1);
      end
      for (int g = 32 * port; g < 32 * port + 32; g++) begin
        int a;
        a = pairs[port][(g % 32) % pairs[port].size()];
        write_async(REG_GROUP_MASK + 16'(g), 32'd3 << (a % 32));
        setup_flow(600 + g, g, 1000, $urandom);
        if (g % 32 < pairs[port].size()) begin
          load_flow[a] = 700 + g;
          setup_flow(700 + g, g, 16'hFFFF, $urandom);
        end
      end
    end
    sync();
    for (int port = 0; port < 2; port++)
      foreach (pairs[port][k])
        send(load_flow[pairs[port][k]], 3000, 6);
    wait_sent();

    // Let the walk measure every group
    repeat (640) @(posedge core_clk);
    reg_get(REG_HELD, held_before);
    for (int g = 0; g < 64; g++) begin
      int a;
      a = pairs[g / 32][(g % 32) % pairs[g / 32].size()];
      send(load_flow[a], 64, 6);
      send(600 + g, 64);
      send(600 + g, 64, 6);
    end
    wait_sent();
    reg_get(REG_HELD, held_after);
    if (held_after - held_before != 64)
      mismatch($sformatf("HELD advanced by %0d for 64 followers after smaller raises, expected 64",
                         held_after - held_before));
    for (int port = 0; port < 2; port++)
      foreach (pairs[port][k]) begin
        check_async(REG_CH_DEPTH + 16'(pairs[port][k]));
        check_async(REG_CH_DEPTH + 16'(pairs[port][k] + 1));
      end
    sync();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // skew: overlapping groups whose spread exceeds the window, unsent bytes

  task automatic run_skew();
    logic [31:0] held_before;
    logic [31:0] held_after;
    int credit_edges [3] = '{8, 6, 12};
    bring_up();
    freeze_time(32'h0001_0000);
    for (int c = 12; c < 16; c++)
      setup_channel(c, 100, 65535, 4000, 1);
    setup_channel(8, 50, 65535, 4000, 1);
    setup_channel(9, 50, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 4, 32'h0000_F000);
    write_async(REG_GROUP_MASK + 5, 32'h0000_8000);
    write_async(REG_GROUP_MASK + 6, 32'h0000_0300);
    write_async(REG_GROUP_MASK + 7, 32'h0000_0100);
    setup_flow(20, 5, 16'hFFFF, $urandom);
    setup_flow(21, 4, 6950, $urandom);
    setup_flow(22, 4, 6950, $urandom);
    setup_flow(23, 7, 16'hFFFF, $urandom);
    setup_flow(24, 6, 1500, $urandom);
    reg_write(REG_CTRL, 1);

    // Deep channel in an overlapping group
    note("channel 15 loaded 2.6 ms deep through group 5");
    for (int k = 0; k < 12; k++)
      send(20, 1518);
    wait_sent();
    check_channel(15);
    reg_get(REG_HELD, held_before);
    note("burst of one flow over group 4, window 1 ms");
    for (int k = 0; k < 6; k++)
      send(21, 500);
    wait_sent();
    reg_get(REG_HELD, held_after);
    note($sformatf("HELD advanced by %0d", held_after - held_before));
    if (held_after - held_before < 1 || held_after - held_before > 5)
      mismatch($sformatf("HELD advanced by %0d for five same-flow followers", held_after - held_before));
    reg_check(REG_WINDOW + 21);

    // Same again spaced out, and a second flow between
    for (int k = 0; k < 6; k++) begin
      send(22, $urandom_range(1500, 64), k % 3);
      send(21, $urandom_range(1500, 64));
    end
    wait_sent();
    reg_check(REG_WINDOW + 21);
    reg_check(REG_WINDOW + 22);
    for (int c = 12; c < 16; c++)
      check_channel(c);
    drain();

    // Framer has taken bytes it has not sent
    note("bytes taken by the framer but not sent");
    send(23, 1500);
    wait_sent();
    request(8, 1);
    drain();
    check_channel(8);
    send(24, 200, 6);
    send(24, 64, 6);
    wait_sent();
    reg_check(REG_WINDOW + 24);
    check_channel(8);
    check_channel(9);
    drain();

    // Horizon of a follower held behind a stalled descriptor, credit freed at several edges
    foreach (credit_edges[i]) begin
      horizon_case(2 * i, 0, credit_edges[i]);
      horizon_case(2 * i + 1, 1, credit_edges[i]);
    end
    drain();
    check_counters();
    check_group_ready("end");

    note("flow result beside the write-back of another flow");
    check_horizon_per_flow();

    note("hold rule on every channel");
    check_hold_each_channel();
    check_counters();
  endtask

  // Flow A puts 2,000 bytes on channel 6 alone; flow B (window 100) follows at several gaps
  // and must take the shallower channel 7, which only A's horizon would mask.
  task automatic check_horizon_per_flow();
    int gaps [3] = '{0, 3, 6};
    setup_channel(6, 20, 65535, 4000, 1);
    setup_channel(7, 20, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 20, 32'h0000_0040);
    write_async(REG_GROUP_MASK + 21, 32'h0000_00C0);
    setup_flow(50, 20, 16'hFFFF, $urandom);
    setup_flow(51, 21, 100, $urandom);
    sync();
    foreach (gaps[i]) begin
      send(50, 2000, gaps[i]);
      send(51, 100);
    end
    wait_sent();
    repeat (20) @(posedge core_clk);
    if (model.queue[7].size() != $size(gaps))
      mismatch($sformatf("model holds %0d packets on channel 7, expected %0d", model.queue[7].size(), $size(gaps)));
    check_channel(6);
    check_channel(7);
    reg_check(REG_WINDOW + 50);
    reg_check(REG_WINDOW + 51);
    drain();

    // Hold flow Y (window 100, channel 5 alone) in the flow result behind a stalled pick, while
    // the write-back register still holds A's horizon
    setup_channel(10, 0, 65535, 4000, 1);
    setup_channel(11, 20, 65535, 4000, 1);
    setup_channel(5, 20, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 22, 32'h0000_0400);
    write_async(REG_GROUP_MASK + 23, 32'h0000_0800);
    write_async(REG_GROUP_MASK + 24, 32'h0000_0020);
    setup_flow(52, 22, 16'hFFFF, $urandom);
    setup_flow(53, 23, 16'hFFFF, $urandom);
    setup_flow(54, 24, 100, $urandom);
    sync();
    send(50, 2000);
    send(52, 64);
    send(53, 64);
    send(54, 64);
    wait_sent();
    repeat (40) @(posedge core_clk);
    if (model.waiting.size() != 3)
      mismatch($sformatf("model holds %0d descriptors behind the stalled pick, expected 3", model.waiting.size()));
    credit_fifo.push_back('{10, 1});
    repeat (60) @(posedge core_clk);
    check_channel(5);
    check_channel(10);
    check_channel(11);
    reg_check(REG_WINDOW + 54);
    drain();
  endtask

  // Four descriptors of one flow on a one-channel group, window 200: 64, 64, 1500, 64 bytes
  // With time frozen the group bound equals the channel's lag, so only the last follower has a
  // predecessor longer than the window plus its own length, and exactly one is held.
  task automatic check_hold_each_channel();
    logic [31:0] held_before;
    logic [31:0] held_after;
    int lengths [4] = '{64, 64, 1500, 64};
    for (int c = 0; c < 64; c++) begin
      if (!model.exists(c))
        continue;
      setup_channel(c, 8, 65535, 4000, 0);
      write_async(REG_GROUP_MASK + 16'(c), 32'd1 << (c % 32));
      setup_flow(600 + c, c, 200, $urandom);
    end
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        write_async(REG_CH_CONFIG + 16'(c), 1);
    sync();

    // Let the walk measure every rewritten group
    repeat (640) @(posedge core_clk);

    reg_get(REG_HELD, held_before);
    for (int c = 0; c < 64; c++) begin
      if (!model.exists(c))
        continue;
      foreach (lengths[i])
        send(600 + c, lengths[i]);
      wait_sent();
      reg_get(REG_HELD, held_after);
      if (held_after - held_before != 1)
        mismatch($sformatf("HELD advanced by %0d for the followers on channel %0d, expected 1",
                           held_after - held_before, c));
      held_before = held_after;
      if (model.queue[c].size() != 4)
        mismatch($sformatf("model holds %0d packets on channel %0d, expected 4", model.queue[c].size(), c));
    end
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        check_async(REG_CH_DEPTH + 16'(c));
    sync();
    drain();
  endtask

  // Flow F over channels {a, b} behind 8,000 bytes on a, with no credit on b until a set edge.
  // held_result: F, G (on b alone), F; b gets 2 credits and the second F must avoid b, which would land it
  // about 8,000 bytes early. Otherwise: F, F with a single credit on a; the second F waits, goes to b, and the
  // horizon must stay at the first F's arrival.
  task automatic horizon_case(input int k, input bit stalled_pick, input int edges);
    int a;
    int b;
    int group;
    int flow_f;
    int first;
    int last;
    string spacing;
    string kind;
    a = channel(1, 2 * k);
    b = a + 1;
    group = 32 + 3 * k;
    flow_f = 30 + 3 * k + (k % 2 ? 512 : 0);
    kind = "held flow result";
    if (stalled_pick)
      kind = "stalled pick";
    note($sformatf("%s on channels %0d and %0d, credit on %0d sampled %0d edges after the first F", kind, a, b, b,
                   edges));

    // Configure the pair
    setup_channel(a, stalled_pick ? 6 : 20, 65535, 4000, 1);
    setup_channel(b, 0, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 16'(group), 32'd3 << (2 * k));
    write_async(REG_GROUP_MASK + 16'(group + 1), 32'd2 << (2 * k));
    write_async(REG_GROUP_MASK + 16'(group + 2), 32'd1 << (2 * k));
    setup_flow(flow_f, group, stalled_pick ? 10000 : 4000, $urandom);
    setup_flow(flow_f + 1, group + 1, 16'hFFFF, $urandom);
    setup_flow(flow_f + 2, group + 2, 16'hFFFF, $urandom);
    sync();

    // Load channel a with 8,000 bytes
    repeat (5)
      send(flow_f + 2, 1600);
    wait_sent();
    check_channel(a);

    // Send the burst back to back
    first = model.packets.size();
    timed_credit = '{b, stalled_pick ? 1 : 2};
    timed_credit_edges = edges;
    timed_credit_trigger = first;
    send(flow_f, 1500);
    if (!stalled_pick)
      send(flow_f + 1, 64);
    send(flow_f, 1500);
    wait_sent();
    repeat (40) @(posedge core_clk);
    last = model.packets.size() - 1;
    spacing = "";
    for (int id = first + 1; id <= last; id++)
      spacing = {spacing, $sformatf(" %0d", accept_cycle_of[id] - accept_cycle_of[first])};
    note($sformatf("later descriptors taken at edges%s, second F on channel %0d", spacing,
                   model.packets[last].channel));
    reg_check(REG_WINDOW + 16'(flow_f));
    check_channel(a);
    check_channel(b);
  endtask

  // ---------------------------------------------------------------------------
  // overload: one group offered more than its channel carries

  task automatic run_overload();
    int slowest;
    real rate;
    bring_up();
    note("configuring 16 channels");
    for (int i = 0; i < 8; i++) begin
      setup_channel(channel(0, i), 24, LINE_UNITS, 0, 1);
      setup_channel(channel(1, i), 24, LINE_UNITS, 0, 1);
    end
    write_async(REG_GROUP_MASK + 0, 32'h0000_0001);
    write_async(REG_GROUP_MASK + 1, 32'h0000_000E);
    write_async(REG_GROUP_MASK + 2, 32'h0000_00F0);
    write_async(REG_GROUP_MASK + 32, 32'h0000_000F);
    write_async(REG_GROUP_MASK + 33, 32'h0000_00F0);
    setup_flow(0, 0, 16'hFFFF, $urandom);
    setup_flow(1, 0, 16'hFFFF, $urandom);
    setup_flow(2, 1, 16'hFFFF, $urandom);
    setup_flow(3, 2, 16'hFFFF, $urandom);
    setup_flow(512, 32, 16'hFFFF, $urandom);
    setup_flow(513, 33, 16'hFFFF, $urandom);
    sync();
    qm_weight[0] = 40;
    qm_generate = 1;
    qm_obey = 1;
    qm_min_length = 64;
    qm_max_length = 256;
    framer_returns = 1;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = model.ch_enable[c];
      framer_limit[c] = 4;
    end
    reg_write(REG_CTRL, 1);
    repeat (5000) @(posedge core_clk);
    open_window();
    repeat (30000) @(posedge core_clk);
    window_end = cycle;
    rate = lowest_rate(0, 63, slowest);
    note($sformatf("slowest channel %0d at %0.2f Mbps, overloaded channel 0 at %0.2f Mbps", slowest, rate,
                   window_bytes[0] * 8.0 * 1000.0 / ((window_last[0] - window_first[0]) * core_period)));
    begin
      int overloaded;
      overloaded = 0;
      foreach (model.packets[i])
        if (model.packets[i].group == 0)
          overloaded++;
      note($sformatf("%0d descriptors accepted for the overloaded group, %0d in all", overloaded,
                     model.packets.size()));
    end
    if (rate < 55.0)
      mismatch($sformatf("channel %0d delivered %0.2f Mbps under overload", slowest, rate));
    qm_generate = 0;
    framer_speed = 32;
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // wrap: channel time near its wrap, idle and expired horizons

  task automatic run_wrap();
    logic [31:0] start_time;
    logic [31:0] later_time;
    logic [31:0] now;
    int ahead;
    int first;
    bring_up();
    start_time = 32'hFFFF_F000;
    freeze_time(start_time);
    setup_channel(2, 60, 65535, 4000, 1);
    setup_channel(3, 60, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 6, 32'h0000_000C);
    write_async(REG_GROUP_MASK + 7, 32'h0000_0008);
    write_async(REG_GROUP_MASK + 8, 32'h0000_0004);
    setup_flow(500, 6, 1000, $urandom);
    setup_flow(501, 7, 16'hFFFF, $urandom);
    setup_flow(502, 8, 16'hFFFF, $urandom);
    for (int f = 500; f < 503; f++)
      write_async(REG_WINDOW + 16'(f), window_record(0, start_time - 10));
    reg_write(REG_CTRL, 1);

    // Horizon across the wrap
    note("horizon wraps past zero");
    repeat (3)
      send(501, 1500);
    repeat (4)
      send(502, 64);
    send(500, 200, 4);
    send(500, 64, 4);
    wait_sent();
    reg_check(REG_WINDOW + 500);
    check_channel(2);
    check_channel(3);

    // Idle flow with a horizon far ahead: expired, whatever channel holds it
    note("idle flow, horizon 2^25 - 1 ahead on channel 3");
    setup_flow(503, 6, 1000, $urandom);
    reg_write(REG_WINDOW + 503, window_record(3, start_time + 32'h01FF_FFFF));
    send(503, 100, 4);
    wait_sent();
    reg_check(REG_WINDOW + 503);

    // Exactly 2^19 ahead still masks, one more byte expires
    // The record names channel 0, outside group 6, so neither member is exempt.
    note("horizon 2^19 ahead waits for the counter");
    setup_flow(504, 6, 1000, $urandom);
    setup_flow(505, 6, 1000, $urandom);
    reg_write(REG_WINDOW + 504, window_record(0, start_time + 32'h0008_0000));
    send(504, 100);
    repeat (300) @(posedge core_clk);
    if (model.waiting.size() != 1)
      mismatch("model placed the descriptor behind a live horizon");
    later_time = start_time + 32'h0008_0000;
    reg_write(REG_CHANNEL_TIME, later_time);
    repeat (50) @(posedge core_clk);
    reg_write(REG_WINDOW + 505, window_record(2, later_time + 32'h0008_0001));
    send(505, 100, 4);
    wait_sent();
    reg_check(REG_WINDOW + 504);
    reg_check(REG_WINDOW + 505);
    drain();

    // Scrub clamps a record more than 2^20 behind to channel 0, and leaves one exactly 2^20 behind
    note("scrub of stale records");
    reg_write(REG_WINDOW + 506, window_record(5, later_time - 32'h0010_0000 - 5000));
    reg_write(REG_WINDOW + 507, window_record(5, later_time - 32'h0010_0000));
    repeat (4000) @(posedge core_clk);
    model.scrub(506);
    model.scrub(507);
    if (model.window[506] != window_record(0, later_time - 32'h0010_0000))
      mismatch($sformatf("model scrubbed record 506 to %h", model.window[506]));
    reg_check(REG_WINDOW + 506);
    reg_check(REG_WINDOW + 507);

    // A charge replaces a stale record whether or not the scrub has reached it, because the
    // arrival is later relative to T even where the two horizons lie 2^25 apart
    note("charge on a record 2^25 - 10 behind");
    setup_flow(509, 6, 1000, $urandom);
    reg_write(REG_WINDOW + 509, window_record(2, later_time - 32'h0200_0000 + 10));
    send(509, 100);
    wait_sent();
    reg_check(REG_WINDOW + 509);

    // A record's channel is exempt from its horizon, and a charge below the horizon keeps both
    // Channel 3 holds one entry more than channel 2, so only the mask keeps the packet off channel 2.
    note("record on channel 3, horizon 1000 bytes above both backlogs");
    setup_flow(510, 6, 0, $urandom);
    send(501, 1500);
    send(501, 1500);
    wait_sent();
    ahead = (model.lag[2] > model.lag[3] ? model.lag[2] : model.lag[3]) + 1000;
    reg_write(REG_WINDOW + 510, window_record(3, later_time + 32'(ahead)));
    first = model.packets.size();
    send(510, 100);
    wait_sent();
    if (model.packets[first].channel != 3 || model.depth[2] >= model.depth[3])
      mismatch($sformatf("model placed the packet on channel %0d at depths %0d and %0d, so the case tests nothing",
                         model.packets[first].channel, model.depth[2], model.depth[3]));
    reg_check(REG_WINDOW + 510);
    check_channel(2);
    check_channel(3);

    // Running counter across the wrap
    note("running channel time across the wrap");
    use_window = 0;
    reg_write(REG_LINE_RATE, 65535);
    setup_flow(508, 6, 16'hFFFF, $urandom);
    reg_write(REG_WINDOW + 508, window_record(0, 32'hFFFF_FF00));
    reg_write(REG_CHANNEL_TIME, 32'hFFFF_FF00);
    for (int k = 0; k < 16; k++)
      send(508, $urandom_range(256, 64), 20);
    wait_sent();
    reg_get(REG_CHANNEL_TIME, now);
    if (now > 32'h0001_0000)
      mismatch($sformatf("CHANNEL_TIME reads %h after the wrap", now));
    drain();
    check_counters();

    note("expired horizons in the pick, skid and flow result stages");
    check_expired_stages();
    check_counters();
  endtask

  // Three flows queue up behind channel 4, which has no credit: the first waits in the pick, the
  // second in the skid and the third in the flow result. Every horizon is expired, so a credit
  // return must release all three, whatever stage formed the mask.
  // The channel time has bits above the horizon's 26 set, which the compare must ignore.
  task automatic check_expired_stages();
    logic [31:0] base;
    logic [31:0] leads [5] = '{32'h0008_0001, 32'h0080_03E8, 32'h00C0_1234, 32'h0100_0000, 32'h01FF_FFFF};
    base = 32'h0500_0000;
    freeze_time(base);
    setup_channel(4, 0, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 9, 32'h0000_0010);
    for (int k = 0; k < 3; k++)
      setup_flow(520 + k, 9, 1000, $urandom);
    sync();
    foreach (leads[i]) begin
      for (int k = 0; k < 3; k++)
        write_async(REG_WINDOW + 16'(520 + k), window_record(0, base + leads[(i + k) % 5]));
      sync();
      for (int k = 0; k < 3; k++)
        send(520 + k, $urandom_range(1500, 64));
      wait_sent();
      repeat (40) @(posedge core_clk);
      if (model.waiting.size() != 3)
        mismatch($sformatf("model placed %0d descriptors on a channel without credit", 3 - model.waiting.size()));
      reg_check(REG_CH_DEPTH + 4);
      credit_fifo.push_back('{4, 3});
      repeat (60) @(posedge core_clk);
      if (model.waiting.size() != 0)
        mismatch("model left a descriptor with an expired horizon waiting");
      reg_check(REG_CH_DEPTH + 4);
      for (int k = 0; k < 3; k++)
        reg_check(REG_WINDOW + 16'(520 + k));
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // ring: register access during traffic, forwarding, collisions

  task automatic inject_other(input int node);
    frame_t frame;
    frame = request_frame($urandom_range(1), 16'($urandom), $urandom, 8'(node));
    ring_push_frame(frame, KIND_FORWARD, $urandom_range(3, 1));
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] now;
    bit ok;
    frame_t fake;
    logic [15:0] unmapped [6] = '{16'h0009, 16'h00FF, 16'h0340, 16'h0400, 16'h3000, 16'hFFFF};
    int idle_channels [4] = '{12, 13, 44, 45};
    bring_up();
    small_config(1);
    small_traffic(1);
    reg_write(REG_CTRL, 1);

    // Configuration registers read back
    note("rw registers");
    for (int k = 0; k < 6; k++) begin
      int c;
      c = 42 + k;
      reg_write(REG_CH_RATE + 16'(c), $urandom);
      reg_write(REG_CH_BUCKET + 16'(c), $urandom);
      reg_write(REG_CH_CREDIT + 16'(c), $urandom);
      reg_write(REG_GROUP_MASK + 16'(20 + k), $urandom);
      inject_other($urandom_range(8'hFF, 8'h11));
      reg_check(REG_CH_RATE + 16'(c));
      reg_check(REG_CH_BUCKET + 16'(c));
      reg_check(REG_CH_CREDIT + 16'(c));
      reg_check(REG_GROUP_MASK + 16'(20 + k));
      reg_check(REG_CH_CONFIG + 16'(c));
    end
    reg_check(REG_CTRL);
    reg_check(REG_INFO);
    reg_check(REG_LINE_RATE);

    // Unmapped addresses and read-only writes
    note("unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], $urandom);
    end
    reg_write(REG_INFO, 32'hFFFF_FFFF);
    reg_check(REG_INFO);
    reg_write(REG_CH_DEPTH + 2, 32'h1F);
    reg_write(REG_CH_REQUESTS + 2, 32'hF);
    if (model.port_channels < 32) begin
      reg_check(REG_CH_CONFIG + 16'(model.port_channels));
      reg_write(REG_CH_RATE + 16'(model.port_channels), 32'h1234);
    end

    // Flow memories through register access, both banks
    note("indirect SRAM access");
    for (int k = 0; k < 8; k++) begin
      int f;
      f = 900 + k - (k % 2 ? 512 : 0);
      reg_write(REG_FLOW_A + 16'(f), $urandom & 32'h3FFF_FFFF);
      reg_write(REG_FLOW_B + 16'(f), $urandom);
      reg_get(REG_CHANNEL_TIME, now);
      reg_write(REG_WINDOW + 16'(f), window_record($urandom_range(63), now + $urandom_range(32'h0007_0000)));
      inject_other(8'h20 + k);
      reg_check(REG_FLOW_A + 16'(f));
      reg_check(REG_FLOW_B + 16'(f));
      reg_check(REG_WINDOW + 16'(f));
    end
    note("indirect queue access, both banks and words");
    foreach (idle_channels[i])
      for (int slot = 0; slot < 3; slot++)
        for (int word = 0; word < 2; word++)
          write_async(REG_QUEUE + 16'(model.queue_address(idle_channels[i], slot * 7, word)), $urandom);
    sync();
    foreach (idle_channels[i])
      for (int slot = 0; slot < 3; slot++)
        for (int word = 0; word < 2; word++)
          check_async(REG_QUEUE + 16'(model.queue_address(idle_channels[i], slot * 7, word)));
    sync();
    if (model.port_channels < 32) begin
      int missing [4];
      missing = '{model.port_channels, 31, 32 + model.port_channels + 1, 63};
      foreach (missing[i]) begin
        reg_write(REG_QUEUE + 16'(model.queue_address(missing[i], i, i % 2)), $urandom);
        reg_check(REG_QUEUE + 16'(model.queue_address(missing[i], i, i % 2)));
      end
    end

    // Forwarded responses of other nodes and our own while busy
    note("forwarding and retries");
    fake[0] = {1'b1, 1'b0, 2'b00, 4'h0, RING_NODE};
    fake[1] = 16'hFFFF;
    fake[2] = 16'hDEAD;
    fake[3] = 16'hBEEF;
    ring_push_frame(fake, KIND_FORWARD, 1);
    ring_push_frame(request_frame(0, REG_INFO, 0, RING_NODE), KIND_OWN, 0);
    ring_push_frame(request_frame(0, REG_LINE_RATE, 0, RING_NODE), KIND_OWN, 1);
    repeat (200) @(posedge ring_clk);
    if (ring_responses.size() != 1 || bounces == 0)
      mismatch($sformatf("second request while busy: %0d responses, %0d returned", ring_responses.size(), bounces));
    ring_responses.delete();

    // A frame arriving in each cycle of a response
    note("frames arriving during a response");
    for (int k = 0; k < 48; k++) begin
      frame_t other;
      longint start;
      other = request_frame(1, 16'($urandom), $urandom, 8'h33);
      ring_push_frame(request_frame(0, REG_INFO, 0, RING_NODE), KIND_OWN, 2 + k / 2);
      ring_push_frame(other, KIND_FORWARD, 0);
      if (k % 2)
        ring_push_frame(request_frame(0, 16'h1234, 32'h55AA_55AA, 8'h34), KIND_FORWARD, 1);
      start = ring_cycle;
      response_start = -1;
      while (ring_responses.size() == 0 && ring_cycle - start < 400)
        @(posedge ring_clk);
      if (ring_responses.size() == 0) begin
        mismatch("no response during the collision sweep");
        break;
      end
      forward_deltas[int'(other_start - response_start)] = 1;
      void'(ring_responses.pop_front());
      repeat (12) @(posedge ring_clk);
    end
    begin
      int overlaps;
      string seen;
      overlaps = 0;
      seen = "";
      foreach (forward_deltas[d]) begin
        seen = {seen, $sformatf(" %0d", d)};
        if (d >= -3 && d <= 2)
          overlaps++;
      end
      note($sformatf("arrival minus response start:%s", seen));
      if (overlaps < 4)
        mismatch($sformatf("only %0d arrival offsets overlapped a response", overlaps));
    end

    // Requests cut short, as by a reset of the node before this one
    note("request frames cut short");
    for (int words = 1; words < 4; words++)
      cut_request(words, REG_GROUP_MASK + 16'(20 + words));

    // Queue contents of delivered packets
    note("queue entries");
    small_traffic(0);
    wait_sent();
    drain();
    for (int c = 0; c < 4; c++)
      for (int slot = 0; slot < 3; slot++) begin
        reg_check(REG_QUEUE + 16'(model.queue_address(c, slot, 0)));
        reg_check(REG_QUEUE + 16'(model.queue_address(c, slot, 1)));
      end
    note($sformatf("%0d frames forwarded, %0d returned requests", frames_forwarded, bounces));
    check_counters();
  endtask

  // A write request that stops after some words is dropped: no response, no write, and the
  // node takes the next request as usual
  task automatic cut_request(input int words, input logic [15:0] address);
    frame_t request;
    ring_word_t word;
    sync();
    repeat (8) @(posedge ring_clk);
    request = request_frame(1, address, ~model.group_mask[address[5:0]], RING_NODE);
    for (int i = 0; i < words; i++) begin
      word.valid = 1;
      word.first = 0;
      word.data = request[i];
      word.kind = KIND_OWN;
      ring_tx.push_back(word);
    end
    word.valid = 0;
    repeat (2)
      ring_tx.push_back(word);
    repeat (30) @(posedge ring_clk);
    if (ring_responses.size() != 0) begin
      mismatch($sformatf("response %s to a request cut after %0d words", frame_text(ring_responses[0]), words));
      ring_responses.delete();
    end
    reg_check(address);
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic

  task automatic run_reset_core();
    logic [31:0] value;
    bit ok;
    int first_id;
    bring_up();
    small_config(1);
    remember_flows();
    small_traffic(1);
    reg_write(REG_CTRL, 1);
    repeat (3000) @(posedge core_clk);

    // Reset with a ring read in flight and credit returned during it
    note("core reset in mid-traffic");
    background_done = 0;
    fork
      begin
        logic [31:0] info;
        reg_get(REG_INFO, info);
        background_done = 1;
      end
    join_none
    repeat (6) @(posedge ring_clk);
    small_traffic(0);
    qm_fifo.delete();
    core_rst_n = 0;
    clear_core_side();
    #(RESET_NS);
    @(posedge core_clk);
    credit_fifo.push_back('{0, 7});
    #1;
    credit_fifo.push_back('{1, 3});
    request_fifo.push_back(0);
    send(10, 300, 0, 1);
    @(posedge core_clk);
    #1;
    core_rst_n = 1;
    core_release_cycle = cycle;
    note("core reset released");
    wait (background_done);

    // Nothing counted from before the enable
    wait_sweep();
    reg_check(REG_CH_CREDIT + 0);
    reg_check(REG_CH_CREDIT + 1);
    reg_check(REG_CH_REQUESTS + 0);
    reg_check(REG_ACCEPTED);
    reg_check(REG_FLOW_A + 10);
    check_group_ready("after core reset");

    // Reconfigure; the held descriptor goes in the first cycle desc_ready is high
    for (int c = 0; c < 4; c++)
      setup_channel(c, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(32, 20, 4 * LINE_UNITS, 1518, 1);
    setup_channel(33, 20, 4 * LINE_UNITS, 1518, 1);
    reg_write(REG_GROUP_MASK + 0, 32'h0000_000F);
    reg_write(REG_GROUP_MASK + 32, 32'h0000_0003);
    foreach (flow_words[f]) begin
      reg_write(REG_FLOW_A + 16'(f), flow_words[f][31:0]);
      reg_write(REG_FLOW_B + 16'(f), flow_words[f][63:32] | $urandom_range(65535));
    end
    first_id = model.packets.size();
    reg_write(REG_CTRL, 1);
    wait_sent();
    if (first_ready_cycle < 0 || model.packets.size() <= first_id ||
        last_accept_cycle < 0 || model.packets.size() != first_id + 1)
      mismatch("held descriptor not accepted after enable");
    else
      note($sformatf("held descriptor accepted at cycle %0d, desc_ready first high at %0d", last_accept_cycle,
                     first_ready_cycle));
    if (first_ready_cycle >= 0 && last_accept_cycle != first_ready_cycle)
      mismatch($sformatf("held descriptor accepted at cycle %0d, desc_ready high from %0d", last_accept_cycle,
                         first_ready_cycle));
    reg_check(REG_CH_CREDIT + 0);
    reg_check(REG_CH_CREDIT + 1);
    small_traffic(1);
    repeat (4000) @(posedge core_clk);
    small_traffic(0);
    drain();
    check_counters();

    note("register access during the sweep");
    check_access_in_sweep();

    note("ring reset while the core waits for the sweep");
    check_ring_reset_in_sweep();

    note("reset synchronizers bypassed by test_mode");
    check_reset_bypass();
  endtask

  // A flow memory read taken during the sweep is answered after it with the swept value
  task automatic check_access_in_sweep();
    logic [31:0] info;
    longint waited;
    core_reset(RESET_NS);
    reg_get(REG_INFO, info);
    if (cycle - core_release_cycle >= SWEEP_CYCLES)
      mismatch("INFO read outlasted the sweep, so the FLOW_A read below does not wait for it");
    reg_check(REG_FLOW_A + 10);
    waited = cycle - core_release_cycle;
    if (waited < SWEEP_CYCLES)
      mismatch($sformatf("FLOW_A read answered %0d cycles after core reset, before the sweep was done", waited));
    reg_check(REG_FLOW_B + 10);
    reg_check(REG_STATUS);
  endtask

  // Ring reset during a WINDOW read that waits for the sweep
  // The core still completes the dropped read, but with no acknowledge, so the next request
  // waits for it and gets only its own response.
  task automatic check_ring_reset_in_sweep();
    core_reset(RESET_NS);
    own_start = -1;
    background_done = 0;
    fork
      begin
        logic [31:0] data;
        bit ok;
        reg_read(REG_WINDOW + 10, data, ok);
        if (ok)
          mismatch($sformatf("WINDOW read cut by a ring reset was answered with %h", data));
        background_done = 1;
      end
    join_none
    wait (own_start >= 0);
    repeat (10) @(posedge ring_clk);
    if (cycle - core_release_cycle >= SWEEP_CYCLES - 64)
      mismatch("ring reset comes too late to find the core waiting for the sweep");
    ring_reset(RESET_NS);
    wait (background_done);
    reg_check(REG_INFO);
    if (cycle - core_release_cycle < SWEEP_CYCLES)
      mismatch("access after the ring reset was answered before the sweep was done");
    reg_check(REG_FLOW_B + 10);
    repeat (40) @(posedge ring_clk);
    if (ring_responses.size() != 0)
      mismatch($sformatf("%0d stray responses after the ring reset", ring_responses.size()));
  endtask

  // Release the core reset 1 ns after an edge and count edges until hreq_ready
  task automatic release_to_hreq_ready(input bit bypass, output int cycles);
    longint released;
    @(posedge core_clk);
    #2;
    test_mode = bypass;
    core_rst_n = 0;
    clear_core_side();
    #(RESET_NS);
    @(posedge core_clk);
    #1;
    core_rst_n = 1;
    core_release_cycle = cycle;
    released = cycle;
    while (hreq_ready !== 1'b1 && cycle - released < SWEEP_CYCLES + 64)
      @(posedge core_clk);
    cycles = cycle - released;
    test_mode = 0;
  endtask

  // The bypass removes the two stages of the reset synchronizer, so hreq_ready rises two edges sooner
  task automatic check_reset_bypass();
    int normal;
    int bypassed;
    release_to_hreq_ready(0, normal);
    release_to_hreq_ready(1, bypassed);
    note($sformatf("hreq_ready rises %0d edges after release, %0d with test_mode high", normal, bypassed));
    if (normal > SWEEP_CYCLES + 63 || normal - bypassed != 2)
      mismatch($sformatf("hreq_ready rises %0d edges after release with test_mode high, %0d without",
                         bypassed, normal));
    wait_sweep();
    reg_check(REG_INFO);
  endtask

  // ---------------------------------------------------------------------------
  // reset_ring: ring reset alone in each cycle of a ring transfer

  task automatic ring_transfer_length(output int length);
    longint start;
    logic [31:0] info;
    start = ring_cycle;
    reg_get(REG_INFO, info);
    length = ring_cycle - start;
  endtask

  task automatic check_config_intact();
    reg_check(REG_CTRL);
    reg_check(REG_GROUP_MASK + 0);
    reg_check(REG_CH_CONFIG + 0);
    reg_check(REG_CH_RATE + 1);
    reg_check(REG_LINE_RATE);
  endtask

  task automatic run_reset_ring();
    int length;
    bring_up();
    small_config(1);
    small_traffic(1);
    reg_write(REG_CTRL, 1);
    ring_transfer_length(length);
    note($sformatf("ring transfer takes %0d ring cycles", length));
    for (int k = 0; k <= length + 2; k++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = REG_GROUP_MASK + 16'(20 + k % 8);
      value = $urandom | 32'h8000_0001;
      own_start = -1;
      background_done = 0;
      fork
        begin
          reg_write(address, value);
          background_done = 1;
        end
      join_none
      wait (own_start >= 0);
      while (ring_cycle - own_start < k)
        @(posedge ring_clk);
      #($urandom_range(35, 1));
      ring_reset(RESET_NS);
      wait (background_done);
      repeat (8) @(posedge ring_clk);
      reg_write(address, value ^ 32'h0F0F_0000);
      reg_check(address);
      if (k % 4 == 0)
        check_config_intact();
    end
    check_config_intact();
    repeat (2000) @(posedge core_clk);
    small_traffic(0);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_both: each reset and both at minimum length, from random states

  task automatic run_reset_both();
    int length;
    int kind;
    bring_up();
    small_config(1);
    remember_flows();
    small_traffic(1);
    reg_write(REG_CTRL, 1);
    repeat ($urandom_range(3000, 200)) @(posedge core_clk);
    ring_transfer_length(length);
    note($sformatf("ring transfer takes %0d ring cycles", length));
    for (int k = 0; k <= length + 2; k++)
      for (kind = 0; kind < 3; kind++) begin
        own_start = -1;
        if (kind == 0) begin
          ring_reset_during_read(k);
          continue;
        end
        background_done = 0;
        fork
          begin
            logic [31:0] rdata;
            bit ok;
            reg_read(REG_INFO, rdata, ok);
            if (!ok && kind == 1)
              mismatch("ring access lost to a core reset alone");
            background_done = 1;
          end
        join_none
        wait (own_start >= 0);
        while (ring_cycle - own_start < k)
          @(posedge ring_clk);
        #($urandom_range(35, 1));
        small_traffic(0);
        qm_fifo.delete();
        if (kind == 1)
          core_reset(RESET_NS);
        else
          both_resets(RESET_NS);
        wait (background_done);
        restore_after_core_reset();
        small_traffic(1);
        repeat ($urandom_range(600, 100)) @(posedge core_clk);
      end
    small_traffic(0);
    drain();
    check_counters();
  endtask

  task automatic ring_reset_during_read(input int k);
    background_done = 0;
    fork
      begin
        logic [31:0] rdata;
        bit ok;
        reg_read(REG_INFO, rdata, ok);
        background_done = 1;
      end
    join_none
    wait (own_start >= 0);
    while (ring_cycle - own_start < k)
      @(posedge ring_clk);
    #($urandom_range(35, 1));
    ring_reset(RESET_NS);
    wait (background_done);
    repeat (6) @(posedge ring_clk);
    check_config_intact();
  endtask

  task automatic both_resets(input int length_ns);
    fork
      core_reset(length_ns);
      begin
        #($urandom_range(20));
        ring_reset(length_ns);
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // requests: outstanding requests, counter limit, back-pressure

  // Writes to CTRL, channel pages, group masks and flow memory, then every rw register read back
  // The flow addresses share the page and channel bits of the channel registers.
  task automatic check_register_isolation();
    int probes [4];
    int pages [5] = '{4, 5, 6, 7, 12};
    probes[0] = channel(0, 0);
    probes[1] = channel(0, model.port_channels - 2);
    probes[2] = channel(1, 0);
    probes[3] = channel(1, model.port_channels - 2);

    // Write burst
    write_async(REG_CTRL, 1);
    write_async(REG_LINE_RATE, 0);
    foreach (probes[i]) begin
      write_async(REG_CH_RATE + 16'(probes[i]), 32'h0000_1357 + 32'(i) * 32'h0000_2211);
      write_async(REG_CH_BUCKET + 16'(probes[i]), 32'h0000_2468 + 32'(i) * 32'h0000_1122);
      if (!model.ch_enable[probes[i]]) begin
        write_async(REG_CH_CREDIT + 16'(probes[i]), 32'(17 + i));
        write_async(REG_CH_CONFIG + 16'(probes[i]), 0);
      end
      write_async(REG_GROUP_MASK + 16'(probes[i]), model.group_mask[probes[i]] | 32'h0000_0100);
    end
    foreach (pages[p])
      for (int i = 0; i < 2; i++) begin
        logic [9:0] flow;
        flow = 10'(pages[p] * 64 + probes[i]);
        write_async(REG_FLOW_A + 16'(flow), $urandom);
        write_async(REG_FLOW_B + 16'(flow), $urandom);
        write_async(REG_WINDOW + 16'(flow),
                    window_record($urandom_range(63), model.channel_time + $urandom_range(4096)));
      end
    sync();

    // Read back
    check_async(REG_CTRL);
    check_async(REG_LINE_RATE);
    foreach (probes[i]) begin
      check_async(REG_CH_CONFIG + 16'(probes[i]));
      check_async(REG_CH_RATE + 16'(probes[i]));
      check_async(REG_CH_BUCKET + 16'(probes[i]));
      check_async(REG_CH_CREDIT + 16'(probes[i]));
      check_async(REG_GROUP_MASK + 16'(probes[i]));
    end
    foreach (pages[p])
      for (int i = 0; i < 2; i++) begin
        logic [9:0] flow;
        flow = 10'(pages[p] * 64 + probes[i]);
        check_async(REG_FLOW_A + 16'(flow));
        check_async(REG_FLOW_B + 16'(flow));
        check_async(REG_WINDOW + 16'(flow));
      end
    sync();
  endtask

  // One word in every queue macro, on channels that are disabled and empty
  task automatic check_queue_macros();
    logic [31:0] written [8];
    for (int macro = 0; macro < 8; macro++) begin
      int c;
      c = channel(macro / 4, (macro / 2) % 2);
      if (model.ch_enable[c] || model.depth[c] != 0)
        mismatch($sformatf("queue macro check needs channel %0d disabled and empty", c));
      written[macro] = $urandom;
      write_async(REG_QUEUE + 16'(model.queue_address(c, 3 + macro, macro % 2)), written[macro]);
    end
    sync();
    for (int macro = 0; macro < 8; macro++) begin
      int c;
      c = channel(macro / 4, (macro / 2) % 2);
      reg_expect(REG_QUEUE + 16'(model.queue_address(c, 3 + macro, macro % 2)), written[macro],
                 $sformatf("queue word %0d of channel %0d slot %0d", macro % 2, c, 3 + macro));
    end
  endtask

  // Each channel of a port in turn is the only shallowest one of its group
  task automatic check_shallowest_pick(input int port);
    int group;
    int flow;
    group = port * 32 + 21;
    flow = 900 + port;
    for (int i = 0; i < model.port_channels; i++)
      if (!model.ch_enable[channel(port, i)])
        setup_channel(channel(port, i), 60, 65535, 20000, 1);
    write_async(REG_GROUP_MASK + 16'(group), (32'd1 << model.port_channels) - 1);
    setup_flow(flow, group, 16'hFFFF, $urandom);
    sync();

    // Two packets on every channel
    repeat (2 * model.port_channels)
      send(flow, $urandom_range(160, 64));
    wait_sent();
    for (int i = 0; i < model.port_channels; i++)
      if (model.queue[channel(port, i)].size() != 2)
        mismatch($sformatf("channel %0d holds %0d packets after the spread, expected 2", channel(port, i),
                           model.queue[channel(port, i)].size()));

    // Serve one, then the next packet must go there
    for (int i = 0; i < model.port_channels; i++) begin
      int c;
      c = channel(port, i);
      request(c, 1);
      wait_queue(c, 1, 2000);
      repeat (4) @(posedge core_clk);
      send(flow, $urandom_range(160, 64));
      wait_sent();
      if (model.queue[c].size() != 2)
        mismatch($sformatf("channel %0d was the only shallowest one and holds %0d packets, expected 2", c,
                           model.queue[c].size()));
      check_async(REG_CH_DEPTH + 16'(c));
    end
    sync();
    drain();
    for (int i = 0; i < model.port_channels; i++)
      check_async(REG_CH_DEPTH + 16'(channel(port, i)));
    sync();
  endtask

  // Channel time at the highest line rate for a number of cycles; every channel drains by the bytes elapsed
  task automatic run_channel_time(input int cycles);
    logic [31:0] time_before;
    logic [31:0] time_after;
    int ticks;
    reg_get(REG_CHANNEL_TIME, time_before);
    reg_write(REG_LINE_RATE, 65535);
    repeat (cycles) @(posedge core_clk);
    reg_write(REG_LINE_RATE, 0);
    reg_get(REG_CHANNEL_TIME, time_after);
    ticks = time_after - time_before;
    note($sformatf("%0d byte ticks in %0d cycles", ticks, cycles));
    if (ticks <= 0 || ticks > cycles + 1000)
      mismatch($sformatf("channel time moved by %0d bytes in %0d cycles at the highest rate", ticks, cycles));
    for (int c = 0; c < 64; c++)
      model.drain(c, ticks);
  endtask

  // Backlog of queued and of dequeued-but-unsent bytes, on both RF ports
  task automatic check_backlog_drain();
    int targets [6];
    int served [6];
    int longest;
    targets[0] = channel(0, 2);
    targets[1] = channel(0, 4);
    targets[2] = channel(0, 7);
    targets[3] = channel(1, 7);
    targets[4] = channel(1, 8);
    targets[5] = channel(1, 10);
    served[0] = 1;
    served[1] = 2;
    served[2] = 1;
    served[3] = 10;
    served[4] = 6;
    served[5] = 1;
    foreach (targets[i]) begin
      int c;
      c = targets[i];
      if (!model.ch_enable[c])
        setup_channel(c, 60, 65535, 20000, 1);
      write_async(REG_GROUP_MASK + 16'(c), 32'd1 << (c % 32));
      setup_flow(850 + i, c, 16'hFFFF, $urandom);
    end
    sync();

    // Served packets, then one packet left queued on every channel
    foreach (targets[i]) begin
      request(targets[i], served[i]);
      for (int k = 0; k < served[i]; k++)
        case (i)
          0: send(850 + i, 1200);
          4: send(850 + i, 1500);
          3: send(850 + i, 64);
          default: send(850 + i, $urandom_range(1000, 300));
        endcase
      send(850 + i, $urandom_range(600, 100));
    end
    wait_sent();
    foreach (targets[i])
      wait_queue(targets[i], 1, 20000);
    repeat (40) @(posedge core_clk);
    foreach (targets[i]) begin
      if (model.queue[targets[i]].size() != 1)
        mismatch($sformatf("channel %0d holds %0d packets, expected 1", targets[i], model.queue[targets[i]].size()));
      check_channel(targets[i]);
    end

    // Part of the unsent bytes leave
    note("backlog after a short drain");
    run_channel_time(600);
    foreach (targets[i])
      check_channel(targets[i]);

    // Every unsent byte leaves and only queued bytes stay
    note("backlog after a full drain");
    longest = 0;
    for (int c = 0; c < 64; c++)
      if (model.unsent[c] > longest)
        longest = model.unsent[c];
    run_channel_time(longest + 400);
    for (int c = 0; c < 64; c++)
      if (model.unsent[c] != 0)
        mismatch($sformatf("channel %0d still has %0d unsent bytes after the full drain", c, model.unsent[c]));
    foreach (targets[i])
      check_channel(targets[i]);
    for (int c = 10; c < 15; c++)
      check_channel(c);
  endtask

  task automatic run_requests();
    bring_up();
    freeze_time(32'h0000_4000);
    for (int c = 10; c < 14; c++)
      setup_channel(c, 60, 65535, 1000, 1);
    setup_channel(14, 10, 0, 0, 1);
    for (int c = 10; c < 15; c++) begin
      write_async(REG_GROUP_MASK + 16'(c), 32'd1 << c);
      setup_flow(800 + c, c, 16'hFFFF, $urandom);
    end
    reg_write(REG_CTRL, 1);

    // Two requests, then two packets
    note("two requests before two packets");
    request(10, 2);
    repeat (40) @(posedge core_clk);
    reg_check(REG_CH_REQUESTS + 10);
    send(810, 400);
    send(810, 600);
    wait_sent();
    repeat (100) @(posedge core_clk);
    if (model.queue[10].size() != 0)
      mismatch($sformatf("channel 10 still holds %0d packets after two requests", model.queue[10].size()));
    check_channel(10);

    // Seventeen requests: fifteen are kept
    note("request counter limit");
    request(11, 17);
    repeat (60) @(posedge core_clk);
    reg_check(REG_CH_REQUESTS + 11);
    repeat (17)
      send(811, $urandom_range(300, 64));
    wait_sent();
    wait_queue(11, 2, 6000);
    repeat (300) @(posedge core_clk);
    check_channel(11);
    if (model.queue[11].size() != 2)
      mismatch($sformatf("channel 11 holds %0d packets, expected 2", model.queue[11].size()));
    request(11, 2);
    wait_queue(11, 0, 2000);
    check_channel(11);

    // Negative tokens hold the queue
    note("token bucket at rate 0");
    send(814, 300);
    send(814, 200);
    request(14, 2);
    wait_sent();
    repeat (300) @(posedge core_clk);
    reg_expect(REG_CH_TOKENS + 14, -300, "tokens of channel 14");
    check_channel(14);
    reg_write(REG_CH_RATE + 14, 65535);
    repeat (600) @(posedge core_clk);
    check_channel(14);
    repeat (2000) @(posedge core_clk);
    reg_expect(REG_CH_TOKENS + 10, 1000, "tokens of channel 10 at its bucket");

    // Header back-pressure
    note("hdr_ready back-pressure");
    hdr_stall_pct = 60;
    for (int k = 0; k < 40; k++)
      send(810 + k % 4, $urandom_range(200, 64));
    for (int c = 10; c < 14; c++)
      request(c, 10);
    wait_sent();
    drain();
    hdr_stall_pct = 0;
    for (int c = 10; c < 15; c++)
      check_channel(c);
    check_counters();
    check_group_ready("end");

    // Register isolation
    note("register writes stay in their register");
    check_register_isolation();

    // Queue words on every macro
    note("queue words on every macro");
    check_queue_macros();

    // Request counter limit on RF port 1
    note("request counter limit on RF port 1");
    setup_channel(channel(1, 10), 60, 65535, 1000, 1);
    write_async(REG_GROUP_MASK + 16'(channel(1, 10)), 32'd1 << 10);
    setup_flow(842, channel(1, 10), 16'hFFFF, $urandom);
    request(channel(1, 10), 17);
    repeat (60) @(posedge core_clk);
    reg_check(REG_CH_REQUESTS + 16'(channel(1, 10)));
    repeat (17)
      send(842, $urandom_range(300, 64));
    wait_sent();
    wait_queue(channel(1, 10), 2, 6000);
    repeat (300) @(posedge core_clk);
    check_channel(channel(1, 10));
    if (model.queue[channel(1, 10)].size() != 2)
      mismatch($sformatf("channel %0d holds %0d packets, expected 2", channel(1, 10),
                         model.queue[channel(1, 10)].size()));
    request(channel(1, 10), 2);
    wait_queue(channel(1, 10), 0, 2000);
    check_channel(channel(1, 10));

    // Whole tokens on RF port 1
    note("token bucket at rate 0 on RF port 1");
    setup_channel(channel(1, 5), 10, 0, 0, 1);
    write_async(REG_GROUP_MASK + 16'(channel(1, 5)), 32'd1 << 5);
    setup_flow(837, channel(1, 5), 16'hFFFF, $urandom);
    sync();
    send(837, 300);
    send(837, 200);
    request(channel(1, 5), 2);
    wait_sent();
    wait_queue(channel(1, 5), 1, 2000);
    repeat (300) @(posedge core_clk);
    reg_expect(REG_CH_TOKENS + 16'(channel(1, 5)), -300, "tokens after one dequeue at rate 0");
    reg_write(REG_CH_RATE + 16'(channel(1, 5)), 65535);
    repeat (1200) @(posedge core_clk);
    reg_write(REG_CH_RATE + 16'(channel(1, 5)), 0);
    reg_expect(REG_CH_TOKENS + 16'(channel(1, 5)), 0, "tokens capped at an empty bucket");
    send(837, 4795);
    request(channel(1, 5), 1);
    wait_sent();
    wait_queue(channel(1, 5), 0, 2000);
    repeat (20) @(posedge core_clk);
    reg_expect(REG_CH_TOKENS + 16'(channel(1, 5)), -4795, "tokens after a long packet at rate 0");
    check_channel(channel(1, 5));

    // Refill the bucket, so the channel can serve in later phases
    reg_write(REG_CH_RATE + 16'(channel(1, 5)), 65535);
    repeat (5000) @(posedge core_clk);
    reg_expect(REG_CH_TOKENS + 16'(channel(1, 5)), 0, "tokens refilled to an empty bucket");

    // Shallowest pick on every channel index
    for (int port = 0; port < 2; port++) begin
      note($sformatf("shallowest pick on every channel of RF port %0d", port));
      check_shallowest_pick(port);
    end

    // Backlog drain by byte ticks
    note("backlog of queued and unsent bytes");
    check_backlog_drain();
    drain();
    check_group_ready("after the backlog drain");
  endtask

  // ---------------------------------------------------------------------------
  // burst: same-flow bursts into groups whose arrival spread is close to the window

  typedef struct {
    int channel;
    longint lag;
    int depth;
    int credit;
  } burst_channel_t;

  // Check each queued descriptor of a burst against the window rule, in acceptance order
  // The replay starts from the block's own backlog, depth, credit and window record, read before the
  // burst, and follows the channels on which the headers came back, so it does not depend on the
  // model's choice. Time is frozen and nothing is served during the burst, so each charge sees
  // the backlog left by the descriptors before it.
  task automatic check_burst_window(input int first, input int last, input int flow, input int window,
                                    input logic [31:0] time_value, input logic [31:0] horizon_before,
                                    input burst_channel_t members [4], output int decided);
    burst_channel_t state [4];
    longint ahead;
    int holder;
    logic [31:0] horizon_after;
    logic [31:0] backlog;
    state = members;
    ahead = horizon_ahead(horizon_before, time_value);
    holder = horizon_before[31:26];
    decided = 0;
    for (int id = first; id <= last; id++) begin
      int k;
      int shallowest;
      longint length;
      bit expired;
      if (!served_channel_of.exists(id)) begin
        mismatch($sformatf("burst descriptor %0d has no header, so its channel is unknown", id - first));
        return;
      end
      k = -1;
      foreach (state[i])
        if (state[i].channel == served_channel_of[id])
          k = i;
      if (k < 0) begin
        mismatch($sformatf("burst descriptor %0d on channel %0d outside its group", id - first,
                           served_channel_of[id]));
        return;
      end
      length = model.packets[id].length;
      expired = ahead > EXPIRY_AHEAD;

      // Count picks that the window took away from the shallowest channel
      shallowest = -1;
      foreach (state[i])
        if (state[i].depth < 16 && state[i].credit > 0
            && (shallowest < 0 || state[i].depth < state[shallowest].depth))
          shallowest = i;
      if (shallowest >= 0 && !expired && state[shallowest].channel != holder
          && state[shallowest].lag + length < ahead - window)
        decided++;

      // Flag a queue write that the window forbids, away from the channel that holds the horizon
      if (!expired && state[k].channel != holder && state[k].lag + length < ahead - window)
        mismatch($sformatf({"burst descriptor %0d (%0d bytes) queued on channel %0d with arrival T+%0d, ",
                            "below horizon T+%0d on channel %0d less window %0d"}, id - first, length,
                           state[k].channel, state[k].lag + length, ahead, holder, window));

      // Advance the horizon, its channel and the queue
      if (expired || state[k].lag + length > ahead) begin
        ahead = state[k].lag + length;
        holder = state[k].channel;
      end
      state[k].lag += length;
      state[k].depth++;
      state[k].credit--;
    end

    // Compare the stored horizon and the backlogs
    reg_get(REG_WINDOW + 16'(flow), horizon_after);
    if (horizon_after != window_record(holder, time_value + 32'(ahead)))
      mismatch($sformatf("flow %0d window record %h after the burst, replay gives %h", flow, horizon_after,
                         window_record(holder, time_value + 32'(ahead))));
    foreach (state[i]) begin
      reg_get(REG_CH_BACKLOG + 16'(state[i].channel), backlog);
      if (backlog != state[i].lag)
        mismatch($sformatf("channel %0d backlog %0d after the burst, replay gives %0d", state[i].channel,
                           backlog, state[i].lag));
    end
  endtask

  // One burst of one flow into four channels whose backlogs are spread by about the window
  // The lengths repeat a pattern of four, in which a long packet on the deepest channel lifts the
  // horizon far enough to mask the shallow channels for a while.
  task automatic burst_case(input int port, input int spread, input int window, input int pattern [4]);
    burst_channel_t members [4];
    logic [31:0] time_value;
    logic [31:0] horizon_before;
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] value;
    int group;
    int flow;
    int first;
    int last;
    int decided;
    int late;
    group = 32 * port + 10;
    flow = 40 + 512 * port;
    note($sformatf("RF port %0d: backlogs spread over %0d bytes, window %0d, lengths %0d %0d %0d %0d", port,
                   spread, window, pattern[0], pattern[1], pattern[2], pattern[3]));

    // Configure the group and one single-channel group per member
    for (int i = 0; i < 4; i++) begin
      members[i].channel = channel(port, 4 + i);
      setup_channel(members[i].channel, 255, 65535, 4000, 1);
      write_async(REG_GROUP_MASK + 16'(group + 1 + i), 32'd1 << (4 + i));
      setup_flow(flow + 1 + i, group + 1 + i, 16'hFFFF, $urandom);
    end
    write_async(REG_GROUP_MASK + 16'(group), 32'h0000_00F0);
    setup_flow(flow, group, window, $urandom);
    write_async(REG_WINDOW + 16'(flow), window_record(0, model.channel_time));
    sync();

    // Spread the backlogs, the first member empty
    for (int i = 1; i < 4; i++)
      send(flow + 1 + i, spread * i / 3);
    wait_sent();

    // Let the walk measure the rewritten groups, then take the starting state
    repeat (640) @(posedge core_clk);
    reg_get(REG_CHANNEL_TIME, time_value);
    reg_get(REG_WINDOW + 16'(flow), horizon_before);
    foreach (members[i]) begin
      reg_get(REG_CH_BACKLOG + 16'(members[i].channel), value);
      members[i].lag = value;
      reg_get(REG_CH_DEPTH + 16'(members[i].channel), value);
      members[i].depth = value;
      reg_get(REG_CH_CREDIT + 16'(members[i].channel), value);
      members[i].credit = value;
    end
    reg_get(REG_HELD, held_before);
    repeat (20) @(posedge ring_clk);

    // Send the burst back to back
    first = model.packets.size();
    repeat (8)
      foreach (pattern[i])
        send(flow, pattern[i]);
    wait_sent();
    last = model.packets.size() - 1;
    reg_get(REG_HELD, held_after);

    // Check the rate of one descriptor per cycle
    late = 0;
    for (int id = first + 1; id <= last; id++)
      if (accept_cycle_of[id] != accept_cycle_of[id - 1] + 1)
        late++;
    note($sformatf("%0d descriptors taken in %0d cycles, HELD advanced by %0d", last - first + 1,
                   accept_cycle_of[last] - accept_cycle_of[first] + 1, held_after - held_before));
    if (late > 0)
      mismatch($sformatf("same-flow burst on RF port %0d took %0d cycles for %0d descriptors (%0d gaps)", port,
                         accept_cycle_of[last] - accept_cycle_of[first] + 1, last - first + 1, late));

    // Check the window by the model's choice, then by the replay of the block's own
    reg_check(REG_WINDOW + 16'(flow));
    foreach (members[i])
      check_channel(members[i].channel);
    drain();
    check_burst_window(first, last, flow, window, time_value, horizon_before, members, decided);
    note($sformatf("window took %0d of %0d picks away from the shallowest channel", decided, last - first + 1));
    if (decided == 0)
      mismatch($sformatf("burst on RF port %0d never met the window, so it tests nothing of it", port));
  endtask

  task automatic run_burst();
    bring_up();
    freeze_time(32'h0002_0000);
    reg_write(REG_CTRL, 1);
    burst_case(1, 3100, 3000, '{1500, 64, 64, 800});
    burst_case(0, 2900, 3000, '{1500, 64, 64, 300});
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // scrub: progress of the window scrub under full load

  // The pass bound allows this many cycles for each access of a record
  localparam int SCRUB_ACCESS_CYCLES = 4109;
  localparam logic [31:0] SCRUB_DISTANCE = 32'h0010_0000;

  // Every record but the traffic flows' is made stale and the channel time runs at one byte a
  // cycle, so each scrub write leaves its own time in the record it clamps (T - 2^20, channel 0).
  // Setting the channel time 2^21 back at the end of the load freezes those stamps, because no
  // record is then more than 2^20 behind. Sorted, the stamps must leave no gap longer than one
  // stale record (two accesses) plus one read of each traffic record, whatever order the scrub
  // walks in. The start time puts the swept records 2^24 behind modulo 2^26, with the time's
  // upper bits set.
  task automatic run_scrub();
    int traffic_flows [4] = '{3, 300, 600, 900};
    bit traffic [int];
    logic [31:0] start_time;
    logic [31:0] load_time;
    logic [31:0] end_time;
    logic [31:0] stamp;
    longint read_cycle;
    longint load_cycles;
    longint bound;
    longint longest;
    longint stamps [$];
    int tickets [int];
    int stale_records;
    int before_load;
    int unclamped;
    int after_load;
    real accept_rate;
    bring_up();
    note("configuring every channel at one byte per cycle");
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        setup_channel(c, 24, 65535, 4000, 1);
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 2; k++) begin
        write_async(REG_GROUP_MASK + 16'(32 * p + k), 32'h0000_00FF << (8 * k));
        setup_flow(traffic_flows[2 * p + k], 32 * p + k, 16'hFFFF, $urandom);
        traffic[traffic_flows[2 * p + k]] = 1;
      end

    // Make every swept record stale
    start_time = 32'h4100_0000;
    write_async(REG_LINE_RATE, 65535);
    write_async(REG_CHANNEL_TIME, start_time);
    foreach (traffic_flows[i])
      write_async(REG_WINDOW + 16'(traffic_flows[i]), window_record(0, start_time));
    sync();
    stale_records = 1024 - $size(traffic_flows);

    // Offer a descriptor in every cycle that a group allows
    qm_generate = 1;
    qm_obey = 1;
    qm_min_length = 16;
    qm_max_length = 48;
    framer_returns = 1;
    framer_speed = 15;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = model.exists(c);
      framer_limit[c] = 4;
    end
    reg_write(REG_CTRL, 1);
    repeat (3000) @(posedge core_clk);
    reg_get(REG_CHANNEL_TIME, load_time);
    valid_cycles = 0;
    accept_cycles = 0;
    load_cycles = cycle;
    note("load window open");
    repeat (30000) @(posedge core_clk);

    // Freeze the stamps
    reg_get(REG_CHANNEL_TIME, end_time);
    read_cycle = cycle;
    reg_write(REG_CHANNEL_TIME, end_time - 32'h0020_0000);
    end_time = end_time + 32'(cycle - read_cycle);
    load_cycles = cycle - load_cycles;
    accept_rate = 1.0 * accept_cycles / load_cycles;
    qm_generate = 0;
    note($sformatf("load window closed: %0d descriptors in %0d cycles (%0.2f a cycle), desc_valid high in %0d",
                   accept_cycles, load_cycles, accept_rate, valid_cycles));
    if (accept_rate < 0.45)
      mismatch($sformatf("load window took %0.2f descriptors a cycle, short of the arbiter's 0.5", accept_rate));
    drain();

    // Read every record and sort the stamps from the load window
    note("reading every window record");
    for (int f = 0; f < 1024; f++)
      if (!traffic.exists(f))
        tickets[f] = jobs.push(0, REG_WINDOW + 16'(f), 0, 1);
    sync();
    before_load = 0;
    unclamped = 0;
    after_load = 0;
    foreach (tickets[f]) begin
      stamp = jobs.results[tickets[f]] + SCRUB_DISTANCE;
      if (jobs.results[tickets[f]][31:26] != 0)
        mismatch($sformatf("record %0d reads %h, a channel on a record that only the scrub wrote", f,
                           jobs.results[tickets[f]]));
      if (jobs.results[tickets[f]] == 0)
        unclamped++;
      else if (horizon_ahead(stamp, load_time) >= 0 && horizon_ahead(end_time, stamp) >= 0)
        stamps.push_back(longint'(horizon_ahead(stamp, load_time)));
      else if (horizon_ahead(stamp, start_time) >= 0 && horizon_ahead(load_time, stamp) > 0)
        before_load++;
      else
        after_load++;
      jobs.results.delete(tickets[f]);
      jobs.oks.delete(tickets[f]);
    end
    stamps.sort();

    // Find the longest gap in cycles, at 65535/65536 byte ticks a cycle
    bound = longint'(2 + $size(traffic_flows)) * SCRUB_ACCESS_CYCLES;
    longest = 0;
    if (stamps.size() == 0)
      mismatch("no record clamped in the load window");
    else begin
      longint gap;
      // The start of the window counts only when no full pass fits in it
      if (before_load + unclamped > 0)
        longest = stamps[0];
      for (int i = 1; i < stamps.size(); i++)
        if (stamps[i] - stamps[i - 1] > longest)
          longest = stamps[i] - stamps[i - 1];
      gap = longint'(end_time - load_time) - stamps[stamps.size() - 1];
      if (gap > longest)
        longest = gap;
      longest = (longest * 65536 + 65534) / 65535;
    end
    note($sformatf("%0d of %0d stale records last clamped in the load window, %0d before it, %0d after it, %0d never",
                   stamps.size(), stale_records, before_load, after_load, unclamped));
    if (stamps.size() > 0)
      note($sformatf("longest time without a clamp %0d cycles, bound %0d", longest, bound));
    if (longest > bound)
      mismatch($sformatf("scrub went %0d cycles without a clamp under load, bound %0d (%0d accesses of %0d)",
                         longest, bound, 2 + $size(traffic_flows), SCRUB_ACCESS_CYCLES));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Window tests on the line model

  // Framers that keep 15 requests outstanding and take every header at once
  task automatic line_framers();
    line_model = 1;
    framer_returns = 0;
    hdr_stall_pct = 0;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = model.exists(c) && model.ch_enable[c];
      framer_limit[c] = 15;
    end
  endtask

  // Wait until every framer holds 15 requests
  task automatic wait_requests();
    longint start;
    bit short;
    start = cycle;
    do begin
      @(posedge core_clk);
      short = 0;
      for (int c = 0; c < 64; c++)
        if (framer_auto[c] && framer_outstanding[c] < 15)
          short = 1;
    end while (short && cycle - start < 4000);
    if (short)
      mismatch("framers still short of 15 outstanding requests after 4000 cycles");
  endtask

  // Wait until every accepted packet has left its line
  task automatic wait_lines(input int limit);
    longint start;
    bit busy;
    start = cycle;
    busy = 1;
    while (busy && cycle - start < limit) begin
      repeat (16) @(posedge core_clk);
      busy = model.outstanding_packets() > 0;
      for (int c = 0; c < 64; c++)
        if (line_queue[c].size() > 0)
          busy = 1;
    end
    if (busy)
      mismatch($sformatf("packets still queued or on their lines after %0d cycles", limit));
  endtask

  // Compare the line model's copy of the channel time with the block's
  task automatic check_line_time();
    longint start;
    logic [31:0] now;
    start = line_time;
    reg_get(REG_CHANNEL_TIME, now);
    if (longint'(now) < start || longint'(now) > line_time)
      mismatch($sformatf("CHANNEL_TIME reads %0d, the line model ran from %0d to %0d during the read", now, start,
                         line_time));
  endtask

  // Fail every packet of a flow with a window below 65,535 that leaves its line more than the window
  // after a later packet of the same flow
  function automatic void check_arrivals(input string name, input int first, input int last);
    longint latest [int];
    int latest_id [int];
    longint worst [int];
    int count [int];
    for (int id = first; id <= last; id++) begin
      int f;
      int window;
      int earlier;
      f = model.packets[id].flow;
      window = model.flow_b[f][31:16];
      if (model.packets[id].discard || window == 16'hFFFF)
        continue;
      if (!arrival_of.exists(id)) begin
        mismatch($sformatf("%s: descriptor %0d of flow %0d never left its line", name, id, f));
        continue;
      end
      if (!latest.exists(f)) begin
        latest[f] = arrival_of[id];
        latest_id[f] = id;
        worst[f] = longint'(-65536);
        count[f] = 1;
        continue;
      end
      count[f]++;
      earlier = latest_id[f];
      if (latest[f] - arrival_of[id] > worst[f])
        worst[f] = latest[f] - arrival_of[id];
      if (latest[f] - arrival_of[id] > window)
        mismatch($sformatf("%s: flow %0d descriptor %0d (sequence %0d, channel %0d) left its line at T=%0d, %s",
                           name, f, earlier, model.packets[earlier].sequence_number, served_channel_of[earlier],
                           latest[f], $sformatf("%0d bytes after the later descriptor %0d (%s) at T=%0d, window %0d",
                                                latest[f] - arrival_of[id], id,
                                                $sformatf("sequence %0d, channel %0d",
                                                          model.packets[id].sequence_number, served_channel_of[id]),
                                                arrival_of[id], window)));
      if (arrival_of[id] > latest[f]) begin
        latest[f] = arrival_of[id];
        latest_id[f] = id;
      end
    end
    foreach (count[f])
      if (count[f] > 1)
        note($sformatf("%s: flow %0d, %0d packets, window %0d, an earlier packet at most %0d bytes after a later one",
                       name, f, count[f], model.flow_b[f][31:16], worst[f]));
  endfunction

  // ---------------------------------------------------------------------------
  // service: a packet whose line waits for its header, then random traffic at the line rate

  localparam int SERVICE_WINDOW = 100;

  // 64-byte descriptors sent ahead of b and P, so that the arbiter has just passed channel 1
  localparam int SERVICE_LEAD = 72;

  // Cycles from a byte tick to the first descriptor
  // F's estimate on channel 0 lies within a byte of the window's limit, so the start is set against
  // the channel time rather than left to the length of the configuration.
  localparam int SERVICE_PHASE = 7;

  task automatic run_service();
    int others [$];
    int flow_f;
    int flow_b;
    int first;
    int id_b;
    int id_p;
    int id_f;
    longint filled;
    longint p_after_f;
    logic [31:0] depth;
    flow_f = 1;
    flow_b = 2;
    bring_up();
    if (model.port_channels != 16) begin
      mismatch($sformatf("service needs CHANNELS = 32, the block has %0d", 2 * model.port_channels));
      return;
    end

    // Configure every channel, buckets filling at the highest rate meanwhile
    note("configuring 32 channels, group 0 on channels 0 and 1, group 1 on channel 0");
    for (int c = 0; c < 64; c++)
      if (model.exists(c)) begin
        setup_channel(c, c < 2 ? 32 : 64, 65535, 4000, 1);
        if (c >= 2)
          others.push_back(c);
      end
    sync();
    filled = cycle + 4200;
    write_async(REG_GROUP_MASK + 0, 32'h0000_0003);
    write_async(REG_GROUP_MASK + 1, 32'h0000_0001);
    setup_flow(flow_f, 0, SERVICE_WINDOW, $urandom);
    setup_flow(flow_b, 1, 16'hFFFF, $urandom);
    foreach (others[i]) begin
      write_async(REG_GROUP_MASK + 16'(others[i]), 32'd1 << (others[i] % 32));
      setup_flow(100 + others[i], others[i], 16'hFFFF, $urandom);
    end
    sync();
    wait_until_cycle(filled);

    // Run every channel at the line rate with its framer
    for (int c = 0; c < 64; c++)
      if (model.exists(c))
        write_async(REG_CH_RATE + 16'(c), LINE_UNITS);
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CH_TOKENS + 0, 4000, "tokens of channel 0");
    reg_expect(REG_CH_TOKENS + 1, 4000, "tokens of channel 1");
    line_framers();
    wait_requests();
    check_line_time();

    // Wait for the set phase of the channel time
    do
      wait_until_cycle(cycle + 1);
    while (!line_fraction[16]);
    wait_until_cycle(cycle + SERVICE_PHASE);

    // Send six rounds over the 30 other channels, with b and P among them
    note("six rounds of 64-byte descriptors, b (600 bytes) and P (900 bytes) among them");
    first = model.packets.size();
    for (int k = 0; k < 6 * others.size(); k++) begin
      if (k == SERVICE_LEAD) begin
        send(flow_b, 600, 0, 0);
        send(flow_f, 900, 0, 0);
      end
      send(100 + others[k % others.size()], 64, 0, 0);
    end
    wait_sent();
    id_b = first + SERVICE_LEAD;
    id_p = id_b + 1;
    note($sformatf("%0d descriptors taken in %0d cycles", model.packets.size() - first,
                   accept_cycle_of[model.packets.size() - 1] - accept_cycle_of[first] + 1));
    if (model.packets[id_b].flow != flow_b || model.packets[id_p].flow != flow_f
        || accept_cycle_of[id_p] != accept_cycle_of[id_b] + 1) begin
      mismatch("b and P were not taken on consecutive edges, so the run tests nothing");
      return;
    end

    // Check that both channels are empty and b is still on channel 0's line
    reg_get(REG_CH_DEPTH + 0, depth);
    if (depth != 0)
      mismatch($sformatf("channel 0 holds %0d entries before F", depth));
    reg_get(REG_CH_DEPTH + 1, depth);
    if (depth != 0)
      mismatch($sformatf("channel 1 holds %0d entries before F", depth));
    if (!served_channel_of.exists(id_b) || !served_channel_of.exists(id_p) || served_channel_of[id_b] != 0
        || served_channel_of[id_p] != 1) begin
      mismatch("b and P were not served on channels 0 and 1, so the run tests nothing");
      return;
    end
    note($sformatf("b taken by channel 0's framer %0d cycles after its acceptance, P by channel 1's after %0d",
                   header_cycle_of[id_b] - accept_cycle_of[id_b], header_cycle_of[id_p] - accept_cycle_of[id_p]));
    $display("FIGURE service_p_header_cycles %0d", header_cycle_of[id_p] - accept_cycle_of[id_p]);
    wait_until_cycle(accept_cycle_of[id_p] + 400);
    if (line_queue[0].size() == 0 || line_queue[0][0] != id_b)
      mismatch("b has left channel 0's line before F, so the run tests nothing");

    // Send F and wait for every packet to leave its line
    note("F (196 bytes) of flow f");
    id_f = model.packets.size();
    send(flow_f, 196, 0, 0);
    wait_sent();
    wait_lines(20000);
    if (!arrival_of.exists(id_p) || !arrival_of.exists(id_f)) begin
      mismatch("P or F never left its line");
      return;
    end

    // Check P's arrival against F's
    p_after_f = arrival_of[id_p] - arrival_of[id_f];
    $display("FIGURE service_p_arrival %0d", arrival_of[id_p]);
    $display("FIGURE service_f_arrival %0d", arrival_of[id_f]);
    $display("FIGURE service_f_channel %0d", served_channel_of[id_f]);
    $display("FIGURE service_p_after_f %0d", p_after_f);
    if (served_channel_of[id_f] == 0 && p_after_f > SERVICE_WINDOW)
      mismatch($sformatf("P left channel 1's line %0d bytes after F left channel 0's, window %0d", p_after_f,
                         SERVICE_WINDOW));
    else if (served_channel_of[id_f] == 0)
      note($sformatf("F on channel 0, P left its line %0d bytes after F, within the window", p_after_f));
    else
      note($sformatf("F kept off channel 0, on channel %0d", served_channel_of[id_f]));
    check_arrivals("scenario", first, id_f);
    check_line_time();

    note("random traffic at the line rate");
    random_window_traffic();
    check_line_time();
    check_counters();
  endtask

  // Flows with windows of a few hundred bytes over small groups, beside single-channel loads
  task automatic random_window_traffic();
    int groups [8] = '{16, 17, 18, 19, 48, 49, 50, 51};
    logic [31:0] masks [8] = '{32'h0000_000C, 32'h0000_0038, 32'h0000_00C0, 32'h0000_0380, 32'h0000_0003,
                               32'h0000_000E, 32'h0000_0030, 32'h0000_00E0};
    int loads [16] = '{2, 3, 4, 5, 6, 7, 8, 9, 32, 33, 34, 35, 36, 37, 38, 39};
    int first;
    int last;
    foreach (groups[i]) begin
      write_async(REG_GROUP_MASK + 16'(groups[i]), masks[i]);
      setup_flow(20 + i, groups[i], $urandom_range(400, 150), $urandom);
    end
    sync();

    // Send three waves
    first = model.packets.size();
    for (int wave = 0; wave < 3; wave++) begin
      note($sformatf("wave %0d", wave));
      repeat (24)
        if ($urandom_range(99) < 70)
          send(20 + $urandom_range(7), $urandom_range(128, 16), 0, 0);
        else
          send(100 + loads[$urandom_range(15)], $urandom_range(192, 64), 0, 0);
      wait_sent();
      repeat (1000) @(posedge core_clk);
    end
    last = model.packets.size() - 1;
    wait_lines(30000);
    check_arrivals("random", first, last);
  endtask

  // ---------------------------------------------------------------------------
  // hcs: header check sequence, low byte first

  // CRC-16/X-25 by a left-shifting register over bit-reversed bytes
  function automatic logic [15:0] bench_x25(input logic [7:0] data [$]);
    logic [15:0] crc;
    logic [15:0] result;
    logic [7:0] reversed;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++)
        reversed[b] = data[i][7 - b];
      crc = crc ^ {reversed, 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    for (int b = 0; b < 16; b++)
      result[b] = crc[15 - b];
    return result ^ 16'hFFFF;
  endfunction

  // Expected header of a packet, built field by field with the bench's own CRC
  function automatic logic [127:0] bench_header(input logic [31:0] word_a, input int length,
                                                input logic [15:0] sequence_number, input logic [23:0] handle);
    logic [127:0] header;
    logic [7:0] bytes [$];
    logic [15:0] crc;
    header = '0;
    header[127:48] = {8'h01, 8'h06, 16'(length + 6), 8'h85, word_a[22:20], word_a[29], word_a[19:0], sequence_number};
    for (int i = 0; i < 10; i++)
      bytes.push_back(header[127 - 8 * i -: 8]);
    crc = bench_x25(bytes);
    header[47:32] = {crc[7:0], crc[15:8]};
    header[23:0] = handle;
    return header;
  endfunction

  task automatic run_hcs();
    string check_text;
    logic [7:0] text [$];
    logic [7:0] given [$];
    logic [31:0] word_a;
    logic [127:0] seen;
    logic [127:0] expected;
    int id_given;
    int id_random;
    int c;
    bring_up();
    freeze_time(32'h0000_5000);
    c = 3;
    setup_channel(c, 20, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 16'(c), 32'd1 << c);

    // Flow of the given vector: priority 4, SCC 0, DSID 0xB881C, next sequence number 0x6C7F
    word_a = 0;
    word_a[19:0] = 20'hB881C;
    word_a[22:20] = 3'd4;
    word_a[28:23] = 6'(c);
    word_a[29] = 1'b0;
    word_a[30] = 1'b1;
    write_async(REG_FLOW_A + 16'd60, word_a);
    write_async(REG_FLOW_B + 16'd60, {16'hFFFF, 16'h6C7F});
    setup_flow(61, c, 16'hFFFF, $urandom);
    reg_write(REG_CTRL, 1);

    // Check the bench's CRC on the standard string and on the given header bytes
    check_text = "123456789";
    foreach (check_text[i])
      text.push_back(check_text[i]);
    if (bench_x25(text) != 16'h906E)
      mismatch($sformatf("bench CRC-16/X-25 of \"123456789\" is %h, expected 906e", bench_x25(text)));
    given = '{8'h01, 8'h06, 8'h00, 8'h07, 8'h85, 8'h8B, 8'h88, 8'h1C, 8'h6C, 8'h7F};
    if (bench_x25(given) != 16'h5FC1)
      mismatch($sformatf("bench CRC-16/X-25 of the given header bytes is %h, expected 5fc1", bench_x25(given)));

    // Send the given vector and a random one
    id_given = model.packets.size();
    id_random = id_given + 1;
    send(60, 1);
    send(61, $urandom_range(16383, 1));
    request(c, 2);
    wait_sent();
    drain();

    // Check the given vector as typed
    if (!header_data_of.exists(id_given))
      mismatch("no header for the given vector");
    else begin
      seen = header_data_of[id_given];
      note($sformatf("given vector: header bytes 0 to 11 %h", seen[127:32]));
      if (seen[127:48] !== 80'h01_06_00_07_85_8B_88_1C_6C_7F)
        mismatch($sformatf("given vector: header bytes 0 to 9 are %h, expected 01060007858b881c6c7f", seen[127:48]));
      if (seen[47:32] !== 16'hC15F)
        mismatch($sformatf("given vector: HCS bytes 10 and 11 are %h, expected c15f", seen[47:32]));
      if (seen[31:0] !== {8'h00, model.packets[id_given].handle})
        mismatch($sformatf("given vector: handle word %h, expected 00%h", seen[31:0], model.packets[id_given].handle));
    end

    // Check the random vector by the bench's own CRC
    if (!header_data_of.exists(id_random))
      mismatch("no header for the random vector");
    else begin
      seen = header_data_of[id_random];
      expected = bench_header(model.flow_a[61], model.packets[id_random].length,
                              model.packets[id_random].sequence_number, model.packets[id_random].handle);
      note($sformatf("random vector: %0d bytes, header bytes 0 to 11 %h", model.packets[id_random].length,
                     seen[127:32]));
      if (seen !== expected)
        mismatch($sformatf("random vector: header %h, expected %h", seen, expected));
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // follower: a same-flow follower beside a group with deep channels, channel time frozen

  task automatic run_follower();
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] depth;
    int id_p;
    int id_f;
    bring_up();
    freeze_time(32'h0003_0000);

    // Configure group 0 over channels 0 to 7, each channel also in a group of its own
    note("group 0 on channels 0 to 7, flow 1 with a window of 4000 bytes");
    for (int c = 0; c < 8; c++) begin
      setup_channel(c, c == 6 ? 2 : 20, 65535, 65535, 1);
      write_async(REG_GROUP_MASK + 16'(8 + c), 32'd1 << c);
      setup_flow(300 + c, 8 + c, 16'hFFFF, $urandom);
    end
    write_async(REG_GROUP_MASK + 0, 32'h0000_00FF);
    setup_flow(1, 0, 4000, $urandom);
    write_async(REG_WINDOW + 1, window_record(0, model.channel_time));
    reg_write(REG_CTRL, 1);

    // Load channels 0 to 5 with one entry, 6 and 7 with two, and take 6's last credit
    for (int c = 0; c < 6; c++)
      send(300 + c, 1000 + 100 * c);
    repeat (2)
      send(306, 9000);
    repeat (2)
      send(307, 10000);
    wait_sent();
    for (int c = 0; c < 8; c++)
      check_channel(c);

    // Let the walk measure group 0 (bound 20,000)
    repeat (33 * (model.port_channels + 1) + 80) @(posedge core_clk);
    reg_get(REG_HELD, held_before);

    // Send P and F back to back
    note("P and F of flow 1, 1500 bytes each, on consecutive edges");
    id_p = model.packets.size();
    id_f = id_p + 1;
    send(1, 1500);
    send(1, 1500);
    wait_sent();
    reg_get(REG_HELD, held_after);
    reg_check(REG_WINDOW + 1);
    if (accept_cycle_of[id_f] != accept_cycle_of[id_p] + 1)
      mismatch($sformatf("F taken %0d edges after P, so the run tests nothing", accept_cycle_of[id_f] -
                         accept_cycle_of[id_p]));

    // Ask for every entry that the block holds and serve it
    for (int c = 0; c < 8; c++) begin
      reg_get(REG_CH_DEPTH + 16'(c), depth);
      request(c, depth);
    end
    drain();

    // Check the channels and the hold as given
    if (!served_channel_of.exists(id_p) || !served_channel_of.exists(id_f)) begin
      mismatch("P or F never served");
      return;
    end
    note($sformatf("P on channel %0d, F on channel %0d, HELD advanced by %0d", served_channel_of[id_p],
                   served_channel_of[id_f], held_after - held_before));
    if (served_channel_of[id_p] != 0)
      mismatch($sformatf("P on channel %0d, expected channel 0", served_channel_of[id_p]));
    if (served_channel_of[id_f] != 1)
      mismatch($sformatf("F on channel %0d, expected channel 1", served_channel_of[id_f]));
    if (held_after - held_before != 1)
      mismatch($sformatf("HELD advanced by %0d for F, expected 1", held_after - held_before));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // burstbound: same-flow bursts on RF port 1 whose followers can be held, channel time frozen

  localparam int BOUND_DESCRIPTORS = 32;
  localparam int BOUND_LENGTH = 1000;
  localparam int BOUND_GROUP = 40;
  localparam int BOUND_BACKLOG_FLOW = 700;
  localparam int BOUND_FLOW = 710;

  // Cycles from the first offer to the acceptance of the 32nd descriptor with every follower held
  // Each follower is held at most once and then picks, so the pick stage takes at most two cycles a
  // descriptor and the last pick comes at most 4 + 2 x 31 edges after the first offer. Once the
  // pipeline is full each acceptance waits on a pick, and the last descriptor is accepted a fixed
  // number of edges ahead of its own pick, so the all-held burst (HELD +31) is the slowest.
  localparam int BOUND_CYCLES = 57;

  typedef struct {
    string name;
    int low;
    int high;
    bit reversed;
    int window;
    bit unmarked;
  } bound_case_t;

  // Check each queued descriptor of a burst against the window rule over any number of channels
  // The replay is that of check_burst_window, which takes exactly four channels.
  task automatic check_bound_window(input int first, input int last, input int flow, input int window,
                                    input logic [31:0] time_value, input logic [31:0] horizon_before,
                                    input burst_channel_t members [$], output int decided);
    burst_channel_t state [$];
    longint ahead;
    int holder;
    logic [31:0] horizon_after;
    logic [31:0] backlog;
    state = members;
    ahead = horizon_ahead(horizon_before, time_value);
    holder = horizon_before[31:26];
    decided = 0;
    for (int id = first; id <= last; id++) begin
      int k;
      int shallowest;
      longint length;
      bit expired;
      if (!served_channel_of.exists(id)) begin
        mismatch($sformatf("burst descriptor %0d has no header, so its channel is unknown", id - first));
        return;
      end
      k = -1;
      foreach (state[i])
        if (state[i].channel == served_channel_of[id])
          k = i;
      if (k < 0) begin
        mismatch($sformatf("burst descriptor %0d on channel %0d outside its group", id - first,
                           served_channel_of[id]));
        return;
      end
      length = model.packets[id].length;
      expired = ahead > EXPIRY_AHEAD;

      // Count picks that the window took away from the shallowest channel
      shallowest = -1;
      foreach (state[i])
        if (state[i].depth < 16 && state[i].credit > 0
            && (shallowest < 0 || state[i].depth < state[shallowest].depth))
          shallowest = i;
      if (shallowest >= 0 && !expired && state[shallowest].channel != holder
          && state[shallowest].lag + length < ahead - window)
        decided++;

      // Flag a queue write that the window forbids, away from the channel that holds the horizon
      if (!expired && state[k].channel != holder && state[k].lag + length < ahead - window)
        mismatch($sformatf({"burst descriptor %0d (%0d bytes) queued on channel %0d with arrival T+%0d, ",
                            "below horizon T+%0d on channel %0d less window %0d"}, id - first, length,
                           state[k].channel, state[k].lag + length, ahead, holder, window));

      // Advance the horizon, its channel and the queue
      if (expired || state[k].lag + length > ahead) begin
        ahead = state[k].lag + length;
        holder = state[k].channel;
      end
      state[k].lag += length;
      state[k].depth++;
      state[k].credit--;
    end

    // Compare the stored horizon and the backlogs
    reg_get(REG_WINDOW + 16'(flow), horizon_after);
    if (horizon_after != window_record(holder, time_value + 32'(ahead)))
      mismatch($sformatf("flow %0d window record %h after the burst, replay gives %h", flow, horizon_after,
                         window_record(holder, time_value + 32'(ahead))));
    foreach (state[i]) begin
      reg_get(REG_CH_BACKLOG + 16'(state[i].channel), backlog);
      if (backlog != state[i].lag)
        mismatch($sformatf("channel %0d backlog %0d after the burst, replay gives %0d", state[i].channel,
                           backlog, state[i].lag));
    end
  endtask

  // One burst of 32 descriptors of 1,000 bytes of a new flow into the group of RF port 1
  // Every queue is empty at the start. One packet of the backlog flow goes to each channel in
  // channel order, because each takes the shallowest channel with the lowest index, and its length
  // brings the channel's lag to a common base plus its share of the spread. Picks, holds and the
  // window depend on lag differences only, so the base left by earlier cases changes nothing.
  task automatic bound_case(input int index, input bound_case_t spec, output int cycles, output int held);
    burst_channel_t members [$];
    logic [31:0] horizon_before;
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] stalled_before;
    logic [31:0] stalled_after;
    longint offer;
    longint start;
    longint valid_before;
    longint base;
    string order;
    int channels;
    int flow;
    int first;
    int last;
    int gap;
    int widest;
    int decided;
    channels = model.port_channels;
    flow = BOUND_FLOW + index;
    cycles = 0;
    held = 0;
    order = spec.reversed ? " in reverse channel order" : "";
    note($sformatf("%s: backlogs %0d to %0d bytes%s, window %0d", spec.name, spec.low, spec.high, order,
                   spec.window));

    // Configure the burst's flow with a fresh horizon, and top up credit used by earlier cases
    setup_flow(flow, BOUND_GROUP, spec.window, $urandom);
    write_async(REG_WINDOW + 16'(flow), window_record(0, model.channel_time));
    for (int i = 0; i < channels; i++)
      if (model.credit[channel(1, i)] < 2 * BOUND_DESCRIPTORS)
        write_async(REG_CH_CREDIT + 16'(channel(1, i)), 255);
    sync();

    // Load each channel with one packet of the backlog flow
    base = 0;
    for (int i = 0; i < channels; i++)
      if (model.lag[channel(1, i)] > base)
        base = model.lag[channel(1, i)];
    first = model.packets.size();
    for (int i = 0; i < channels; i++) begin
      int k;
      longint length;
      k = spec.reversed ? channels - 1 - i : i;
      length = base + spec.low + (spec.high - spec.low) * k / (channels - 1) - model.lag[channel(1, i)];
      if (length > 16383)
        mismatch($sformatf("%s: backlog packet of %0d bytes for channel %0d", spec.name, length, channel(1, i)));
      send(BOUND_BACKLOG_FLOW, 14'(length), 0, 0);
    end
    wait_sent();
    for (int i = 0; i < channels; i++)
      if (model.packets[first + i].channel != channel(1, i))
        mismatch($sformatf("%s: backlog packet %0d placed on channel %0d", spec.name, i,
                           model.packets[first + i].channel));

    // Let the walk measure the group, then take the starting state
    // The replay's backlog comparison after the burst checks this state against the block.
    repeat (33 * (channels + 1) + 80) @(posedge core_clk);
    for (int i = 0; i < channels; i++) begin
      burst_channel_t member;
      member.channel = channel(1, i);
      member.lag = model.lag[member.channel];
      member.depth = model.depth[member.channel];
      member.credit = model.credit[member.channel];
      members.push_back(member);
    end
    horizon_before = model.window[flow];
    reg_get(REG_HELD, held_before);
    reg_get(REG_STALLED, stalled_before);
    repeat (20) @(posedge ring_clk);

    // Offer the burst back to back against the group status, and note the edge of the first offer
    first = model.packets.size();
    last = first + BOUND_DESCRIPTORS - 1;
    valid_before = valid_cycles;
    offer = -1;
    repeat (BOUND_DESCRIPTORS)
      send(flow, BOUND_LENGTH, 0, 0);
    start = cycle;
    while (model.packets.size() <= last && cycle - start < 1000) begin
      @(posedge core_clk);
      #1;
      if (offer < 0 && desc_valid === 1'b1)
        offer = cycle + 1;
    end
    if (model.packets.size() <= last) begin
      mismatch($sformatf("%s: %0d of %0d descriptors taken in 1000 cycles", spec.name,
                         model.packets.size() - first, BOUND_DESCRIPTORS));
      qm_fifo.delete();
      return;
    end
    if (valid_cycles - valid_before != accept_cycle_of[last] - offer + 1)
      mismatch($sformatf("%s: desc_valid high on %0d of the %0d edges from the first offer to the last acceptance",
                         spec.name, valid_cycles - valid_before, accept_cycle_of[last] - offer + 1));

    // Read the counters once the last follower has picked
    repeat (40) @(posedge core_clk);
    reg_get(REG_HELD, held_after);
    reg_get(REG_STALLED, stalled_after);
    cycles = accept_cycle_of[last] - offer + 1;
    held = held_after - held_before;
    widest = 0;
    for (int id = first + 1; id <= last; id++) begin
      gap = accept_cycle_of[id] - accept_cycle_of[id - 1];
      if (gap > widest)
        widest = gap;
    end
    $display("FIGURE burstbound_%s_cycles %0d", spec.name, cycles);
    $display("FIGURE burstbound_%s_held %0d", spec.name, held);
    $display("FIGURE burstbound_%s_stalled %0d", spec.name, stalled_after - stalled_before);
    note($sformatf("%s: first taken %0d edges after the offer, widest gap %0d edges, lag base %0d", spec.name,
                   accept_cycle_of[first] - offer, widest, base));

    // Check the bound, and the free burst where nothing can be marked
    if (stalled_after != stalled_before)
      mismatch($sformatf("%s: STALLED advanced by %0d, so the bound does not apply", spec.name,
                         stalled_after - stalled_before));
    if (held > BOUND_DESCRIPTORS - 1)
      mismatch($sformatf("%s: HELD advanced by %0d for %0d followers", spec.name, held, BOUND_DESCRIPTORS - 1));
    if (cycles > BOUND_CYCLES)
      mismatch($sformatf("%s: %0d descriptors taken in %0d cycles, bound %0d", spec.name, BOUND_DESCRIPTORS,
                         cycles, BOUND_CYCLES));
    if (spec.unmarked && (held != 0 || cycles != BOUND_DESCRIPTORS))
      mismatch($sformatf("%s: nothing can be marked, yet %0d cycles and HELD +%0d", spec.name, cycles, held));

    // Check the placements against the model, then the window by the replay of the block's own
    reg_check(REG_WINDOW + 16'(flow));
    drain();
    check_bound_window(first, last, flow, spec.window, model.channel_time, horizon_before, members, decided);
    note($sformatf("%s: window took %0d of %0d picks away from the shallowest channel", spec.name, decided,
                   BOUND_DESCRIPTORS));
  endtask

  task automatic run_burstbound();
    bound_case_t cases [$];
    int cycles;
    int held;
    int all_held;
    int channels;

    // Cover spreads of half, one and two windows, the reverse order and equal backlogs, then a window
    // of twice the length, which marks nothing while the backlogs lie within one packet
    cases.push_back('{"spread1200", 1, 1200, 0, 1200, 0});
    cases.push_back('{"spread1200_reversed", 1, 1200, 1, 1200, 0});
    cases.push_back('{"spread600", 1, 600, 0, 1200, 0});
    cases.push_back('{"spread2400", 1, 2400, 0, 1200, 0});
    cases.push_back('{"equal600", 600, 600, 0, 1200, 0});
    cases.push_back('{"window2000_spread1200", 1, 1200, 0, 2000, 0});
    cases.push_back('{"window2000_spread1000", 1, 1000, 0, 2000, 1});
    cases.push_back('{"window2000_equal600", 600, 600, 0, 2000, 1});

    // Put every channel of RF port 1 in one group, with the backlog flow
    bring_up();
    freeze_time(32'h0002_0000);
    channels = model.port_channels;
    note($sformatf("group %0d on the %0d channels of RF port 1", BOUND_GROUP, channels));
    for (int i = 0; i < channels; i++)
      setup_channel(channel(1, i), 255, 65535, 4000, 1);
    write_async(REG_GROUP_MASK + 16'(BOUND_GROUP), 32'((64'd1 << channels) - 1));
    setup_flow(BOUND_BACKLOG_FLOW, BOUND_GROUP, 16'hFFFF, $urandom);
    reg_write(REG_CTRL, 1);

    // Run each case and keep the slowest burst with every follower held
    all_held = -1;
    foreach (cases[k]) begin
      bound_case(k, cases[k], cycles, held);
      if (held == BOUND_DESCRIPTORS - 1 && cycles > all_held)
        all_held = cycles;
    end
    check_counters();
    for (int i = 0; i < channels; i++)
      check_channel(channel(1, i));

    // Check that an all-held burst was measured and still takes the bound
    if (all_held < 0)
      mismatch("no case held every follower, so the bound was not measured");
    else if (all_held != BOUND_CYCLES)
      mismatch($sformatf("an all-held burst took %0d cycles, the bound is %0d", all_held, BOUND_CYCLES));
  endtask

  // ---------------------------------------------------------------------------
  // horizonchannel: a flow's next packet on the channel that holds its horizon

  // Cycles allowed for one case, above the stall behind three 1,000-byte packets at the reset rate
  localparam int HORIZON_LIMIT = 60000;

  // Cycles for P, F and 16 descriptors of another flow: one a cycle, one hold of F and one cycle of margin
  localparam int HORIZON_FOLLOW_CYCLES = 20;

  // Cycles for a burst of one flow on an idle channel
  // Each follower is held at most once, so the 12th descriptor picks at most 4 + 2 x 11 edges after
  // the first offer, and it is accepted at least 4 edges before its pick.
  localparam int HORIZON_BURST = 12;
  localparam int HORIZON_BURST_CYCLES = 23;

  // Offer the descriptors that send has queued from id first on, and time them from the first
  // offer to the last acceptance
  task automatic time_offers(input string name, input int first, input int count, output int cycles);
    longint offer;
    longint start;
    int last;
    last = first + count - 1;
    offer = -1;
    cycles = -1;
    start = cycle;
    while (model.packets.size() <= last && cycle - start < HORIZON_LIMIT) begin
      @(posedge core_clk);
      #1;
      if (offer < 0 && desc_valid === 1'b1)
        offer = cycle + 1;
    end
    if (model.packets.size() <= last) begin
      mismatch($sformatf("%s: %0d of %0d descriptors taken in %0d cycles", name, model.packets.size() - first,
                         count, HORIZON_LIMIT));
      qm_fifo.delete();
      return;
    end
    cycles = accept_cycle_of[last] - offer + 1;
  endtask

  // Wait for a descriptor's header, and give its channel, or -1 when none came
  task automatic wait_served(input int id, input int limit, output int c);
    longint start;
    start = cycle;
    while (!served_channel_of.exists(id) && cycle - start < limit)
      @(posedge core_clk);
    c = served_channel_of.exists(id) ? served_channel_of[id] : -1;
  endtask

  // P and F of flow f (window 0) on channel c alone in its group, behind k packets of h, then 16 of g
  // At the reset rate the allowance is 72 bytes, above F's length plus window, so only the exemption
  // of P's channel lets F follow P at once.
  task automatic follow_case(input int k, input int c, input int flow_f, input int flow_h, input int flow_g);
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] stalled_before;
    logic [31:0] stalled_after;
    string name;
    string wrong;
    int first;
    int cycles;
    int channel_h;
    int channel_f;
    name = $sformatf("h%0d", k);
    note($sformatf("%s: %0d packets of 1000 bytes of h on channel %0d, then P and F of f and 16 of g", name, k, c));

    // Put h's packets on the line
    if (k > 0) begin
      first = model.packets.size();
      repeat (k)
        send(flow_h, 1000, 0, 0);
      wait_sent();
      wait_served(first + k - 1, 2000, channel_h);
      if (channel_h != c)
        mismatch($sformatf("%s: h's last packet served on channel %0d, expected %0d", name, channel_h, c));
    end

    // Offer P, F and the others back to back
    reg_get(REG_HELD, held_before);
    reg_get(REG_STALLED, stalled_before);
    repeat (20) @(posedge ring_clk);
    first = model.packets.size();
    send(flow_f, 64, 0, 0);
    send(flow_f, 64, 0, 0);
    repeat (16)
      send(flow_g, 64, 0, 0);
    time_offers(name, first, 18, cycles);
    repeat (40) @(posedge core_clk);
    reg_get(REG_HELD, held_after);
    reg_get(REG_STALLED, stalled_after);
    wait_served(first + 1, 2000, channel_f);
    $display("FIGURE horizonchannel_%s_cycles %0d", name, cycles);
    $display("FIGURE horizonchannel_%s_stalled %0d", name, stalled_after - stalled_before);
    $display("FIGURE horizonchannel_%s_held %0d", name, held_after - held_before);
    $display("FIGURE horizonchannel_%s_f_channel %0d", name, channel_f);

    // Check the case in one line
    wrong = "";
    if (cycles < 0 || cycles > HORIZON_FOLLOW_CYCLES)
      wrong = {wrong, $sformatf(", %0d cycles for 18 descriptors, bound %0d", cycles, HORIZON_FOLLOW_CYCLES)};
    if (stalled_after != stalled_before)
      wrong = {wrong, $sformatf(", STALLED +%0d", stalled_after - stalled_before)};
    if (held_after - held_before > 1)
      wrong = {wrong, $sformatf(", HELD +%0d", held_after - held_before)};
    if (channel_f != c)
      wrong = {wrong, $sformatf(", F on channel %0d", channel_f)};
    if (wrong != "")
      mismatch($sformatf("%s: F of window 0 behind P on channel %0d%s", name, c, wrong));
  endtask

  // Burst of one flow (window 0) on an idle channel alone in its group
  task automatic burst_on_idle(input int c, input int flow);
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [31:0] stalled_before;
    logic [31:0] stalled_after;
    string wrong;
    int first;
    int cycles;
    note($sformatf("burst of %0d descriptors of 64 bytes on idle channel %0d", HORIZON_BURST, c));
    reg_get(REG_HELD, held_before);
    reg_get(REG_STALLED, stalled_before);
    repeat (20) @(posedge ring_clk);
    first = model.packets.size();
    repeat (HORIZON_BURST)
      send(flow, 64, 0, 0);
    time_offers("burst", first, HORIZON_BURST, cycles);
    repeat (40) @(posedge core_clk);
    reg_get(REG_HELD, held_after);
    reg_get(REG_STALLED, stalled_after);
    $display("FIGURE horizonchannel_burst_cycles %0d", cycles);
    $display("FIGURE horizonchannel_burst_stalled %0d", stalled_after - stalled_before);
    $display("FIGURE horizonchannel_burst_held %0d", held_after - held_before);
    wrong = "";
    if (cycles < 0 || cycles > HORIZON_BURST_CYCLES)
      wrong = {wrong, $sformatf(", %0d cycles, bound %0d", cycles, HORIZON_BURST_CYCLES)};
    if (stalled_after != stalled_before)
      wrong = {wrong, $sformatf(", STALLED +%0d", stalled_after - stalled_before)};
    if (held_after - held_before > HORIZON_BURST - 1)
      wrong = {wrong, $sformatf(", HELD +%0d", held_after - held_before)};
    if (wrong != "")
      mismatch($sformatf("burst of %0d on channel %0d%s", HORIZON_BURST, c, wrong));
  endtask

  // Pairs beside a deep channel whose framer asks for no header
  // P takes the shallow channel, which then holds the flow's horizon, and F must follow it there
  // rather than go behind the deep channel's entries.
  task automatic pair_cases(input string name, input int shallow, input int deep, input int deep_depth,
                            input int flows [$], input int windows [$], input int lengths [$], input int spacing);
    int first;
    int channel_p;
    int channel_f;
    foreach (flows[i]) begin
      repeat (spacing) @(posedge core_clk);
      first = model.packets.size();
      send(flows[i], lengths[2 * i], 0, 0);
      send(flows[i], lengths[2 * i + 1], 0, 0);
      wait_sent();
      wait_served(first, 2000, channel_p);
      wait_served(first + 1, 2000, channel_f);
      note($sformatf("%s%0d: window %0d, P of %0d bytes on channel %0d, F of %0d bytes on channel %0d", name, i,
                     windows[i], lengths[2 * i], channel_p, lengths[2 * i + 1], channel_f));
      $display("FIGURE horizonchannel_%s%0d_f_channel %0d", name, i, channel_f);
      if (channel_p != shallow || channel_f != shallow)
        mismatch($sformatf("%s%0d: P on channel %0d and F on channel %0d (-1: still queued), expected both on %0d",
                           name, i, channel_p, channel_f, shallow));
    end
    check_depth(name, deep, deep_depth);
  endtask

  // Compare a depth that the model does not know before the headers come back
  task automatic check_depth(input string name, input int c, input int expected);
    logic [31:0] depth;
    reg_get(REG_CH_DEPTH + 16'(c), depth);
    if (depth != expected)
      mismatch($sformatf("%s: channel %0d holds %0d entries, expected %0d", name, c, depth, expected));
  endtask

  task automatic run_horizonchannel();
    int port_channels [$] = '{0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11};
    int wide_channels [$] = '{32, 33, 34, 35, 44};
    int deep_flows [$] = '{110, 111, 112, 113};
    int deep_windows [$] = '{0, 0, 4, 4};
    int deep_lengths [$] = '{60, 66, 66, 60, 64, 64, 66, 62};
    int wide_flows [$] = '{115, 115, 115};
    int wide_windows [$] = '{1000, 1000, 1000};
    int wide_lengths [$] = '{40, 40, 40, 40, 40, 40};
    logic [31:0] held_before;
    logic [31:0] held_after;
    longint filled;
    bring_up();
    if (model.port_channels != 16) begin
      mismatch($sformatf("horizonchannel needs CHANNELS = 32, the block has %0d", 2 * model.port_channels));
      return;
    end

    // Check that the sweep left a record at horizon 0 on channel 0
    reg_check(REG_WINDOW + 115);

    // Configure the channels, buckets filling at the highest rate meanwhile
    note("channel 5 alone in group 7, channels 0 to 3 in group 8, cases beside them on RF ports 0 and 1");
    foreach (port_channels[i])
      setup_channel(port_channels[i], 64, 65535, 4000, 1);
    foreach (wide_channels[i])
      setup_channel(wide_channels[i], 64, 65535, 4000, 1);
    sync();
    filled = cycle + 4200;

    // Configure the followers on channels 5 to 8, their others on 0 to 3, and the burst on 9
    write_async(REG_GROUP_MASK + 7, 32'h0000_0020);
    write_async(REG_GROUP_MASK + 8, 32'h0000_000F);
    for (int k = 1; k < 4; k++)
      write_async(REG_GROUP_MASK + 16'(12 + k), 32'd1 << (5 + k));
    write_async(REG_GROUP_MASK + 16, 32'h0000_0200);
    setup_flow(100, 7, 0, $urandom);
    for (int k = 1; k < 4; k++) begin
      setup_flow(100 + k, 12 + k, 0, $urandom);
      setup_flow(104 + k, 12 + k, 16'hFFFF, $urandom);
    end
    setup_flow(108, 8, 16'hFFFF, $urandom);
    setup_flow(109, 16, 0, $urandom);

    // Configure the deep pairs on channels 10 and 11, and the wide pairs on 32 to 35 and 44
    write_async(REG_GROUP_MASK + 17, 32'h0000_0C00);
    write_async(REG_GROUP_MASK + 18, 32'h0000_0800);
    foreach (deep_flows[i])
      setup_flow(deep_flows[i], 17, deep_windows[i], $urandom);
    setup_flow(114, 18, 16'hFFFF, $urandom);
    write_async(REG_GROUP_MASK + 33, 32'h0000_100F);
    write_async(REG_GROUP_MASK + 34, 32'h0000_1000);
    setup_flow(115, 33, 1000, $urandom);
    setup_flow(116, 34, 16'hFFFF, $urandom);
    sync();
    wait_until_cycle(filled);

    // Run RF port 0 at the line rate, with framers that take every header at once
    // The deep channels' framers ask for no header, so that their entries stay queued.
    foreach (port_channels[i])
      write_async(REG_CH_RATE + 16'(port_channels[i]), LINE_UNITS);
    reg_write(REG_CTRL, 1);
    line_framers();
    framer_auto[11] = 0;
    framer_auto[44] = 0;
    wait_requests();

    // Run the followers and the burst at the reset rate (allowance 72 bytes)
    for (int k = 0; k < 4; k++)
      follow_case(k, 5 + k, 100 + k, 104 + k, 108);
    burst_on_idle(9, 109);

    // Run the deep pairs of 60 to 66 bytes beside ten packets of 1,000 bytes queued on channel 11
    note("deep: channels 10 and 11 in group 17, channel 11 holding ten packets of 1000 bytes");
    repeat (10)
      send(114, 1000, 0, 0);
    wait_sent();
    check_depth("deep", 11, 10);
    pair_cases("deep", 10, 11, 10, deep_flows, deep_windows, deep_lengths, 0);

    // Run the wide pairs at the highest line rate (allowance 1,057 bytes) with a window of 1,000
    // No flow with a live horizon sends after the rate write. The bench's copy of the channel time
    // then runs slow, which only delays credit returns. Channel 44 holds 100,002 bytes in seven
    // entries.
    note("wide: line rate 65535, channels 32 to 35 and 44 in group 33, channel 44 holding 100002 bytes");
    reg_write(REG_LINE_RATE, 65535);
    repeat (6)
      send(116, 16383, 0, 0);
    send(116, 1704, 0, 0);
    wait_sent();
    check_depth("wide", 44, 7);
    reg_get(REG_HELD, held_before);
    pair_cases("wide", 32, 44, 7, wide_flows, wide_windows, wide_lengths, 300);
    reg_get(REG_HELD, held_after);
    $display("FIGURE horizonchannel_wide_held %0d", held_after - held_before);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Merged runs: single runs in turn in one simulation, each part from the start of its own run

  // Restore the bench state of time zero, with a new model and new register jobs
  // The framers and the queue manager keep running through the resets, so the core side is cleared
  // again here and the port drivers are set back to their start values.
  function automatic void clear_bench();
    clear_core_side();
    model = new();
    jobs = new(model);
    desc_valid = 0;
    desc_flow = 0;
    desc_length = 0;
    desc_handle = 0;
    hreq_valid = 0;
    hreq_channel = 0;
    hdr_ready = 0;
    credit_valid = 0;
    credit_channel = 0;
    credit_count = 0;
    test_mode = 0;

    // Clear the queue manager and the descriptor records
    exact_mode = 0;
    use_window = 0;
    qm_fifo.delete();
    qm_obey = 1;
    qm_generate = 0;
    qm_min_length = 64;
    qm_max_length = 256;
    qm_busy = 0;
    qm_gap_left = 0;
    handle_counter = 1;
    valid_cycles = 0;
    accept_cycles = 0;
    last_accept_id = -1;
    last_accept_cycle = -1;
    accept_cycle_of.delete();
    timed_credit_trigger = -1;
    timed_credit_edges = 0;
    timed_credit_due = -1;
    for (int g = 0; g < 64; g++)
      qm_weight[g] = 1;

    // Clear the framers, the line model and the header records
    framer_returns = 0;
    framer_speed = 1;
    request_rr = 0;
    credit_rr = 0;
    hdr_stall_pct = 0;
    check_tokens = 1;
    token_slack_cycles = 256;
    line_model = 0;
    window_start = -1;
    window_end = -1;
    served_channel_of.delete();
    arrival_of.delete();
    header_cycle_of.delete();
    header_data_of.delete();
    draining = 0;
    watch_group = -1;
    watch_cycle = -1;
    for (int c = 0; c < 64; c++) begin
      framer_auto[c] = 0;
      framer_limit[c] = 4;
      framer_line[c] = 0;
      credit_returned[c] = 0;
      bytes_on[c] = 0;
      window_bytes[c] = 0;
      window_first[c] = 0;
      window_last[c] = 0;
      window_last_length[c] = 0;
    end

    // Clear the ring master's records
    ring_expect.delete();
    ring_unaligned = 1;
    own_bounced = 0;
    ring_abort = 0;
    response_start = -1;
    frames_forwarded = 0;
    bounces = 0;
    own_start = -1;
    other_start = -1;
    other_pending = 0;
    forward_deltas.delete();
    background_done = 1;
    flow_words.delete();
  endfunction

  // Start the next part from both resets with the model and bench state cleared
  // The part then waits for a whole number of common periods of both clocks and of the drain's
  // 50-edge step, where every edge falls as it does after time zero, and reapplies the seed, so that
  // it repeats its own run edge for edge.
  task automatic next_part(input string name);
    realtime first_edge;
    realtime now;
    longint core_ps;
    longint ring_ps;
    longint divisor;
    longint remainder;
    longint common_ps;
    longint now_ps;
    realtime wait_ns;
    if (ring_tx.size() != 0 || jobs.finished != jobs.tickets || model.outstanding_packets() != 0)
      mismatch($sformatf("%0d ring words, %0d register jobs and %0d descriptors still pending before %s",
                         ring_tx.size(), jobs.tickets - jobs.finished, model.outstanding_packets(), name));
    both_resets(RESET_NS);
    clear_bench();

    // Find the common period by Euclid's algorithm
    @(posedge core_clk);
    first_edge = $realtime;
    @(posedge core_clk);
    now = $realtime;
    core_ps = longint'((now - first_edge) * 1000.0);
    ring_ps = longint'(RING_PERIOD * 1000.0);
    divisor = 50 * core_ps;
    remainder = ring_ps;
    while (remainder != 0) begin
      longint rest;
      rest = divisor % remainder;
      divisor = remainder;
      remainder = rest;
    end
    common_ps = 50 * core_ps / divisor * ring_ps;

    // Wait for the next common period and reseed
    // The time goes through a realtime variable, because the simulator truncates $realtime to whole
    // nanoseconds inside a cast to longint.
    now_ps = longint'(now * 1000.0);
    wait_ns = (common_ps - now_ps % common_ps) / 1000.0;
    #(wait_ns);
    void'($urandom(seed));
    note($sformatf("part %s", name));
  endtask

  task automatic run_resets();
    note("part reset_core");
    run_reset_core();
    next_part("reset_ring");
    run_reset_ring();
    next_part("reset_both");
    run_reset_both();
  endtask

  task automatic run_headers();
    note("part hcs");
    run_hcs();
    next_part("service");
    run_service();
  endtask

  task automatic run_followers();
    note("part follower");
    run_follower();
    next_part("burstbound");
    run_burstbound();
    next_part("horizonchannel");
    run_horizonchannel();
  endtask

  // One process per run
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sameflow") begin
      run_sameflow();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fullqueue") begin
      run_fullqueue();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "masked") begin
      run_masked();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skew") begin
      run_skew();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "overload") begin
      run_overload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wrap") begin
      run_wrap();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      run_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      run_reset_both();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "requests") begin
      run_requests();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "burst") begin
      run_burst();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub") begin
      run_scrub();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "service") begin
      run_service();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hcs") begin
      run_hcs();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "follower") begin
      run_follower();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "burstbound") begin
      run_burstbound();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "horizonchannel") begin
      run_horizonchannel();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      run_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "headers") begin
      run_headers();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "followers") begin
      run_followers();
      test_finished = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    longint limit_ns;
    model = new();
    jobs = new(model);
    for (int c = 0; c < 64; c++) begin
      last_id_on[c] = -1;
      framer_limit[c] = 4;
      model_tokens[c] = 0;
    end
    for (int g = 0; g < 64; g++)
      qm_weight[g] = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("dbd_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    if (!(test_name inside {"workload", "sameflow", "fullqueue", "masked", "skew", "overload", "wrap", "ring",
                            "reset_core", "reset_ring", "reset_both", "resets", "requests", "burst", "scrub",
                            "service", "hcs", "headers", "follower", "burstbound", "horizonchannel", "followers"}))
      mismatch($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1;
      wait (test_finished);
    end
    if (hcs_differences > 1)
      mismatch($sformatf("%0d more headers differ from the model only in the HCS", hcs_differences - 1));
    $display("dbd_tb: %s done at %0t ns, %0d core cycles, %0d headers, %0d mismatches", test_name, $realtime,
             cycle, headers_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $display("MISMATCH watchdog expired at %0t ns in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
