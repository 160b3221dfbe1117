// Skew tracker

module dbd_skew_tracker #(
  parameter int CHANNELS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ingress_valid,
  input  logic [9:0]        ingress_flow,
  input  logic              read_valid,
  input  logic [9:0]        read_flow,
  input  logic              result_valid,
  input  logic [9:0]        result_flow,
  input  logic [13:0]       result_length,
  input  logic [23:0]       result_handle,
  input  logic [15:0]       result_sequence,
  input  logic [5:0]        result_group,
  input  logic              result_flow_enabled,
  input  logic [16:0]       result_offset,
  output logic              advance,

  output logic              mask_valid,
  output logic              mask_from_candidate,
  output logic              mask_load,
  output logic [5:0]        mask_group,
  output logic [13:0]       mask_length,
  output logic [16:0]       mask_offset,
  output logic              horizon_enable,
  output logic [20:0]       horizon_limit,
  output logic [5:0]        horizon_channel,
  output logic              forward_hit,
  output logic [31:0]       forward_gap,
  output logic              hold_check,

  output logic              candidate_valid,
  output logic [9:0]        candidate_flow,
  output logic [13:0]       candidate_length,
  output logic [23:0]       candidate_handle,
  output logic [15:0]       candidate_sequence,
  output logic [5:0]        candidate_group,
  output logic              candidate_flow_enabled,
  output logic              candidate_recheck,

  input  logic [1:0]        charge,
  input  logic [1:0]        discard,
  input  logic [1:0]        hold_request,
  input  logic [1:0]        pick_valid,
  input  logic [1:0][9:0]   pick_flow,
  input  logic [1:0][5:0]   pick_channel,
  input  logic [1:0][19:0]  pick_lag_before,

  input  logic [15:0]       cfg_line_rate,
  input  logic              time_load,
  input  logic [31:0]       time_load_value,
  output logic [31:0]       channel_time,
  output logic              time_tick,
  output logic [11:0]       service_allowance,

  input  logic              mem_req_valid,
  input  logic              mem_req_write,
  input  logic [1:0]        mem_req_target,
  input  logic [10:0]       mem_req_addr,
  input  logic [31:0]       mem_req_wdata,
  output logic              skew_tracker_mem_done,
  output logic [31:0]       skew_tracker_mem_rdata,
  output logic              slot_request,

  output logic              hold_event
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_DATA = 2'd1;
  localparam logic [1:0] ACCESS_DONE = 2'd2;

  localparam logic [1:0] SCRUB_READ = 2'd0;
  localparam logic [1:0] SCRUB_CAPTURE = 2'd1;
  localparam logic [1:0] SCRUB_CHECK = 2'd2;
  localparam logic [1:0] SCRUB_WRITE = 2'd3;

  localparam logic [15:0] LINE_RATE_RESET = 16'd4380;
  localparam int SERVICE_SCALE = CHANNELS + 1;

  localparam logic signed [31:0] EXPIRY_DISTANCE = 32'sd524288;
  localparam logic signed [31:0] SCRUB_DISTANCE = 32'sd1048576;

  // Header service allowance in bytes of line time
  // A charged packet starts on its line at most 32 x (CHANNELS + 1) cycles
  // later than its estimate assumes, because the header builder serves each
  // channel at most once in 2 x CHANNELS cycles and the packet may wait
  // behind 15 entries. The allowance is that time at the line rate, rounded
  // up, plus one byte for the whole-byte steps of the channel time.
  function automatic logic [11:0] allowance(input logic [15:0] rate);
    logic [22:0] scaled;
    scaled = 23'(rate) * 23'(SERVICE_SCALE) + 23'd2047;
    return scaled[22:11] + {11'd0, |rate};
  endfunction

  // A horizon is a byte time modulo 2^26, so a difference of byte times is
  // read as a signed 26-bit number.
  function automatic logic [31:0] widen(input logic [25:0] difference);
    return {{6{difference[25]}}, difference};
  endfunction

  // The distance is the relative horizon less the offset. A negative
  // relative value masks nothing, and otherwise the 32-bit difference cannot
  // wrap, so its own sign and upper bits decide the clamp.
  function automatic logic [20:0] clamp_limit(input logic [31:0] relative, input logic [31:0] distance);
    if (relative[31] || distance[31]) begin
      return 21'd0;
    end
    if (|distance[30:20]) begin
      return 21'h100000;
    end
    return {1'b0, distance[19:0]};
  endfunction

  logic [16:0] fraction_sum;
  logic [31:0] charge_extent;

  logic        sweeping;
  logic [9:0]  sweep_count;

  logic        lookup_valid;
  logic [9:0]  lookup_flow;
  logic [31:0] w0_dout0;
  logic [31:0] w1_dout0;
  logic [31:0] w0_dout1;
  logic [31:0] w1_dout1;
  logic [31:0] window_read;

  logic        stage4_valid;
  logic [9:0]  stage4_flow;
  logic [19:0] stage4_lag;
  logic [5:0]  stage4_picked;
  logic [25:0] stage4_horizon;
  logic [5:0]  stage4_channel;
  logic [25:0] stage4_time;
  logic [25:0] stage4_end;
  logic [15:0] stage4_extent;
  logic [31:0] stage4_gap;
  logic [31:0] stage4_lead;
  logic [25:0] candidate_base;
  logic [5:0]  candidate_base_channel;
  logic        own_later;
  logic        merged_hit;
  logic [31:0] merged_margin;
  logic        merged_later;
  logic        merged_expired;
  logic [25:0] arrival;
  logic        stage4_expired;
  logic [25:0] new_horizon;
  logic [5:0]  new_channel;

  logic        stage5_valid;
  logic [9:0]  stage5_flow;
  logic [25:0] stage5_horizon;
  logic [5:0]  stage5_channel;

  logic        last_valid;
  logic [9:0]  last_flow;
  logic [31:0] last_data;

  logic [25:0] result_horizon;
  logic [5:0]  result_channel;

  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [9:0]  skid_flow;
  logic [13:0] skid_length;
  logic [23:0] skid_handle;
  logic [15:0] skid_sequence;
  logic [5:0]  skid_group;
  logic        skid_flow_enabled;
  logic [16:0] skid_offset;
  logic [25:0] skid_horizon;
  logic [5:0]  skid_channel;

  logic        head_valid;
  logic [9:0]  head_flow;
  logic [13:0] head_length;
  logic [23:0] head_handle;
  logic [15:0] head_sequence;
  logic [5:0]  head_group;
  logic        head_flow_enabled;
  logic [16:0] head_offset;
  logic [25:0] head_horizon;
  logic [5:0]  head_channel;

  logic        candidate_stalled;
  logic        candidate_clk;
  logic [16:0] candidate_offset;
  logic [25:0] candidate_horizon;
  logic [5:0]  candidate_channel;
  logic        leave;
  logic        consume;
  logic        charged;

  logic        candidate_entered;
  logic [1:0]  mask_source;
  logic [2:0][9:0]  source_flow;
  logic [2:0][25:0] source_horizon;
  logic [2:0][5:0]  source_channel;
  logic [2:0][5:0]  source_horizon_channel;
  logic [2:0][16:0] source_offset;
  logic [2:0]       source_horizon_enable;
  logic [2:0][20:0] source_horizon_limit;
  logic [2:0]       source_forward_hit;
  logic [31:0] merged_relative;
  logic        merged_stale;

  logic [1:0]  access_state;
  logic        access_read;
  logic        access_bank;
  logic [31:0] access_data;
  logic        access_pending;
  logic        issue_access;

  logic [1:0]  scrub_phase;
  logic [9:0]  scrub_index;
  logic        scrub_cancel;
  logic [12:0] scrub_wait;
  logic        scrub_free;
  logic        scrub_step;
  logic        scrub_hazard;
  logic        scrub_stale;
  logic        scrub_write;
  logic [31:0] scrub_record;
  logic [31:0] scrub_data;
  logic [31:0] scrub_value;

  logic        port_csb;
  logic        port_web;
  logic        port_bank;
  logic [8:0]  port_addr;
  logic [31:0] port_din;

  // Advance the channel time
  // The register holds the fraction already summed with the rate, so the
  // tick that every channel's drain waits on leaves a flop. A LINE_RATE
  // write therefore reaches the tick one cycle later. The reset value is
  // the fraction 0 plus the reset rate.
  assign time_tick = fraction_sum[16] && !time_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_time <= 32'd0;
      fraction_sum <= {1'b0, LINE_RATE_RESET};
    end else begin
      channel_time <= time_load ? time_load_value : channel_time + {31'd0, time_tick};
      if (time_load) begin
        fraction_sum <= {1'b0, cfg_line_rate};
      end else begin
        fraction_sum <= {1'b0, fraction_sum[15:0]} + {1'b0, cfg_line_rate};
      end
    end
  end

  // Follow the line rate with the service allowance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_allowance <= allowance(LINE_RATE_RESET);
    end else begin
      service_allowance <= allowance(cfg_line_rate);
    end
  end

  // Sweep the window macros after reset
  assign sweeping = !sweep_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 10'd0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 10'd1;
    end
  end

  // Read the window record beside the flow context
  assign lookup_valid = advance ? ingress_valid : read_valid;
  assign lookup_flow = advance ? ingress_flow : read_flow;
  assign window_read = read_flow[9] ? w1_dout1 : w0_dout1;

  // Compute the picked descriptor's new horizon
  // A same-flow predecessor one stage ahead has its new horizon in the
  // write-back register. Both maxima are formed and the match selects one,
  // which keeps the flow compare off the adders. A horizon and the arrival
  // are compared as distances from T, never with each other, because a record
  // that the scrub has yet to reach can lie up to 2^25 bytes behind T.
  assign stage4_valid = |pick_valid;
  assign stage4_flow = pick_valid[1] ? pick_flow[1] : pick_flow[0];
  assign stage4_lag = pick_valid[1] ? pick_lag_before[1] : pick_lag_before[0];
  assign stage4_picked = pick_valid[1] ? pick_channel[1] : pick_channel[0];
  assign arrival = stage4_end + {6'd0, stage4_lag};
  assign own_later = $signed(stage4_lead - {12'd0, stage4_lag}) < 32'sd0;
  assign merged_hit = stage5_valid && stage5_flow == stage4_flow;
  assign merged_margin = widen(stage5_horizon - stage4_time) - {16'd0, stage4_extent} - {12'd0, stage4_lag};
  assign merged_later = merged_margin[31];
  assign merged_expired = $signed(widen(stage5_horizon - stage4_time)) > EXPIRY_DISTANCE;

  // Move the horizon to the picked channel when the arrival replaces it
  always_comb begin
    if (merged_hit) begin
      if (merged_expired || merged_later) begin
        new_horizon = arrival;
        new_channel = stage4_picked;
      end else begin
        new_horizon = stage5_horizon;
        new_channel = stage5_channel;
      end
    end else begin
      if (stage4_expired || own_later) begin
        new_horizon = arrival;
        new_channel = stage4_picked;
      end else begin
        new_horizon = stage4_horizon;
        new_channel = stage4_channel;
      end
    end
  end

  // Register the horizon for write-back
  // The write-back leaves from a register one cycle after the queue write,
  // because the maximum does not fit before the macro's input setup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_flow <= stage4_flow;
    stage5_horizon <= new_horizon;
    stage5_channel <= new_channel;
  end

  // Load the flow result horizon
  // The newest copy wins: the horizon written on the coming edge, then the
  // one written on the edge that captured this read, then the macro's data.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (stage5_valid && stage5_flow == read_flow) begin
        result_horizon <= stage5_horizon;
        result_channel <= stage5_channel;
      end else if (last_valid && last_flow == read_flow) begin
        result_horizon <= last_data[25:0];
        result_channel <= last_data[31:26];
      end else begin
        result_horizon <= window_read[25:0];
        result_channel <= window_read[31:26];
      end
    end else if (stage5_valid && stage5_flow == result_flow) begin
      result_horizon <= stage5_horizon;
      result_channel <= stage5_channel;
    end
  end

  // Select the head of the mask stage
  assign head_valid = skid_valid || result_valid;
  assign head_flow = skid_valid ? skid_flow : result_flow;
  assign head_length = skid_valid ? skid_length : result_length;
  assign head_handle = skid_valid ? skid_handle : result_handle;
  assign head_sequence = skid_valid ? skid_sequence : result_sequence;
  assign head_group = skid_valid ? skid_group : result_group;
  assign head_flow_enabled = skid_valid ? skid_flow_enabled : result_flow_enabled;
  assign head_offset = skid_valid ? skid_offset : result_offset;
  assign head_horizon = skid_valid ? skid_horizon : result_horizon;
  assign head_channel = skid_valid ? skid_channel : result_channel;

  // Decide the candidate's move
  assign leave = |charge || |discard;
  assign charged = |charge;
  assign mask_from_candidate = candidate_valid && (candidate_recheck || candidate_stalled);
  assign consume = head_valid && !mask_from_candidate && (!candidate_valid || leave);
  assign mask_load = consume || (mask_from_candidate && !leave);

  // Park an unconsumed result in the skid
  // The stages west of here move on the registered advance, so a result
  // that the mask stage cannot take this cycle is kept here instead.
  assign advance = !skid_valid;
  assign skid_load = advance && result_valid && !consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !consume;
    end else begin
      skid_valid <= skid_load;
    end
  end

  dbd_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_flow <= result_flow;
    skid_length <= result_length;
    skid_handle <= result_handle;
    skid_sequence <= result_sequence;
    skid_group <= result_group;
    skid_flow_enabled <= result_flow_enabled;
    skid_offset <= result_offset;
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_horizon <= (stage5_valid && stage5_flow == result_flow) ? stage5_horizon : result_horizon;
      skid_channel <= (stage5_valid && stage5_flow == result_flow) ? stage5_channel : result_channel;
    end else if (stage5_valid && stage5_flow == skid_flow) begin
      skid_horizon <= stage5_horizon;
      skid_channel <= stage5_channel;
    end
  end

  // Track the candidate in the pick stage
  // The distributors register their hold bits at the consume edge and raise
  // hold_request in the candidate's first cycle. The recheck is decided there
  // from flops, which keeps the compare tree out of the consume logic.
  assign candidate_recheck = candidate_entered && |hold_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_entered <= 1'b0;
      candidate_stalled <= 1'b0;
      hold_event <= 1'b0;
    end else begin
      hold_event <= candidate_recheck;
      if (consume) begin
        candidate_valid <= 1'b1;
        candidate_entered <= 1'b1;
        candidate_stalled <= 1'b0;
      end else if (leave) begin
        candidate_valid <= 1'b0;
        candidate_entered <= 1'b0;
        candidate_stalled <= 1'b0;
      end else if (candidate_valid) begin
        candidate_entered <= 1'b0;
        candidate_stalled <= !candidate_recheck;
      end
    end
  end

  dbd_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_flow <= head_flow;
    candidate_length <= head_length;
    candidate_handle <= head_handle;
    candidate_sequence <= head_sequence;
    candidate_group <= head_group;
    candidate_flow_enabled <= head_flow_enabled;
    candidate_offset <= head_offset;
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      candidate_horizon <= (stage5_valid && stage5_flow == head_flow) ? stage5_horizon : head_horizon;
      candidate_channel <= (stage5_valid && stage5_flow == head_flow) ? stage5_channel : head_channel;
    end else if (stage5_valid && stage5_flow == candidate_flow) begin
      candidate_horizon <= stage5_horizon;
      candidate_channel <= stage5_channel;
    end
  end

  // Capture the charged descriptor
  // The extent is the packet length plus the service allowance, so every
  // arrival that can become a horizon is the latest the line can give. The
  // gap term is the extent less the time step taken on this edge, so the
  // next cycle's forwarded arrival needs a single adder.
  assign candidate_base = (stage5_valid && stage5_flow == candidate_flow) ? stage5_horizon : candidate_horizon;
  assign candidate_base_channel = (stage5_valid && stage5_flow == candidate_flow) ? stage5_channel
                                                                                  : candidate_channel;
  assign charge_extent = {18'd0, candidate_length} + {20'd0, service_allowance};

  always_ff @(posedge clk) begin
    if (charged) begin
      stage4_horizon <= candidate_base;
      stage4_channel <= candidate_base_channel;
      stage4_lead <= widen(candidate_base - channel_time[25:0]) - charge_extent;
      stage4_expired <= $signed(widen(candidate_base - channel_time[25:0])) > EXPIRY_DISTANCE;
      stage4_time <= channel_time[25:0];
      stage4_end <= channel_time[25:0] + charge_extent[25:0];
      stage4_extent <= charge_extent[15:0];
      if (time_load) begin
        stage4_gap <= channel_time + charge_extent - time_load_value;
      end else begin
        stage4_gap <= charge_extent - {31'd0, time_tick};
      end
    end
  end

  // Choose the mask source
  // A stalled or rechecked candidate takes the mask logic for the cycle,
  // and the head waits.
  assign mask_valid = mask_from_candidate || head_valid;
  assign mask_group = mask_from_candidate ? candidate_group : head_group;
  assign mask_length = mask_from_candidate ? candidate_length : head_length;
  assign mask_offset = mask_from_candidate ? candidate_offset : head_offset;

  assign hold_check = !mask_from_candidate && head_valid && candidate_valid && candidate_flow_enabled
                      && candidate_flow == head_flow;

  // Compute the window limits
  // A channel is masked when its lag is below a limit, and the limits are
  // the distances H - T - W - L, one for the stored horizon and one for the
  // arrival of a same-flow descriptor charged on the last edge. Each mask
  // source (candidate, skid, flow result) gets its own horizon limit from its
  // own registers and the source is chosen last, so the selects never wait on
  // the adders. The distributors form the forwarded limit themselves from the
  // gap and the pick registers, because the picked lag is late and its trip
  // here and back would not fit. The channel that holds the horizon travels
  // with it and is never masked by it, because a packet queued behind the one
  // that set the horizon leaves the line after it whatever the allowance.
  assign source_flow = {result_flow, skid_flow, candidate_flow};
  assign source_horizon = {result_horizon, skid_horizon, candidate_horizon};
  assign source_channel = {result_channel, skid_channel, candidate_channel};
  assign source_offset = {result_offset, skid_offset, candidate_offset};

  assign merged_relative = widen(stage5_horizon - channel_time[25:0]);
  assign merged_stale = $signed(merged_relative) > EXPIRY_DISTANCE;

  for (genvar s = 0; s < 3; s++) begin : g_source
    logic        stage5_hit;
    logic        stage4_hit;
    logic [31:0] own_relative;
    logic [31:0] own_distance;
    logic [31:0] merged_distance;
    logic [20:0] own_limit;
    logic [20:0] merged_limit;

    assign stage5_hit = stage5_valid && stage5_flow == source_flow[s];
    assign stage4_hit = stage4_valid && stage4_flow == source_flow[s];

    assign own_relative = widen(source_horizon[s] - channel_time[25:0]);
    assign own_distance = own_relative - {15'd0, source_offset[s]};
    assign merged_distance = merged_relative - {15'd0, source_offset[s]};

    assign own_limit = clamp_limit(own_relative, own_distance);
    assign merged_limit = clamp_limit(merged_relative, merged_distance);

    // Prefer the write-back register to the source's own copy
    always_comb begin
      if (stage5_hit) begin
        source_horizon_enable[s] = !merged_stale;
        source_horizon_limit[s] = merged_limit;
        source_horizon_channel[s] = stage5_channel;
      end else begin
        source_horizon_enable[s] = !($signed(own_relative) > EXPIRY_DISTANCE);
        source_horizon_limit[s] = own_limit;
        source_horizon_channel[s] = source_channel[s];
      end
    end

    assign source_forward_hit[s] = stage4_hit;
  end

  // Select the limits of the mask source
  assign mask_source = mask_from_candidate ? 2'd0 : (skid_valid ? 2'd1 : 2'd2);
  assign horizon_enable = source_horizon_enable[mask_source];
  assign horizon_limit = source_horizon_limit[mask_source];
  assign horizon_channel = source_horizon_channel[mask_source];
  assign forward_hit = source_forward_hit[mask_source];
  assign forward_gap = stage4_gap;

  // Serve register access to the window records
  assign access_pending = mem_req_valid && mem_req_target == 2'd2 && access_state == ACCESS_IDLE;
  assign issue_access = access_pending && !sweeping && !stage5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_read <= 1'b0;
      access_bank <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (issue_access) begin
            access_state <= ACCESS_DATA;
            access_read <= !mem_req_write;
            access_bank <= mem_req_addr[9];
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
      if (access_read) begin
        access_data <= access_bank ? w1_dout0 : w0_dout0;
      end else begin
        access_data <= 32'd0;
      end
    end
  end

  assign skew_tracker_mem_done = access_state == ACCESS_DONE;
  assign skew_tracker_mem_rdata = skew_tracker_mem_done ? access_data : 32'd0;

  // Scrub records far behind the channel time
  // A write-back or register write to the record between the scrub's read
  // and its write cancels the write, so a fresh horizon is never clamped.
  // The record is registered before the compare to keep the macro's late
  // read data off the scrub's state.
  assign scrub_free = !sweeping && !stage5_valid && !issue_access;
  assign scrub_hazard = (stage5_valid && stage5_flow == scrub_index)
                        || (issue_access && mem_req_write && mem_req_addr[9:0] == scrub_index);
  assign scrub_record = scrub_index[9] ? w1_dout0 : w0_dout0;
  assign scrub_stale = $signed(widen(channel_time[25:0] - scrub_data[25:0])) > SCRUB_DISTANCE;
  assign scrub_value = {6'd0, channel_time[25:0] - 26'h010_0000};
  assign scrub_write = scrub_phase == SCRUB_WRITE && scrub_free && !scrub_cancel;

  always_comb begin
    scrub_step = 1'b0;
    case (scrub_phase)
      SCRUB_CHECK: scrub_step = !scrub_stale || scrub_cancel || scrub_hazard;
      SCRUB_WRITE: scrub_step = scrub_free;
      default: scrub_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_phase <= SCRUB_READ;
      scrub_index <= 10'd0;
      scrub_cancel <= 1'b0;
      scrub_wait <= 13'd0;
    end else if (!sweeping) begin
      if (scrub_step) begin
        scrub_phase <= SCRUB_READ;
        scrub_index <= scrub_index + 10'd1;
        scrub_cancel <= 1'b0;
        scrub_wait <= 13'd0;
      end else begin
        if (!scrub_wait[12]) begin
          scrub_wait <= scrub_wait + 13'd1;
        end
        case (scrub_phase)
          SCRUB_READ: begin
            if (scrub_free) begin
              scrub_phase <= SCRUB_CAPTURE;
              scrub_cancel <= 1'b0;
            end
          end
          SCRUB_CAPTURE: begin
            scrub_phase <= SCRUB_CHECK;
            scrub_cancel <= scrub_hazard;
          end
          SCRUB_CHECK: begin
            scrub_phase <= SCRUB_WRITE;
          end
          default: begin
            scrub_cancel <= scrub_cancel || scrub_hazard;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_phase == SCRUB_CAPTURE) begin
      scrub_data <= scrub_record;
    end
  end

  assign slot_request = (access_pending && !issue_access) || scrub_wait[12];

  // Arbitrate port 0 of the window macros
  always_comb begin
    port_csb = 1'b1;
    port_web = 1'b1;
    port_bank = scrub_index[9];
    port_addr = scrub_index[8:0];
    port_din = scrub_value;
    if (stage5_valid) begin
      port_csb = 1'b0;
      port_web = 1'b0;
      port_bank = stage5_flow[9];
      port_addr = stage5_flow[8:0];
      port_din = {stage5_channel, stage5_horizon};
    end else if (issue_access) begin
      port_csb = 1'b0;
      port_web = !mem_req_write;
      port_bank = mem_req_addr[9];
      port_addr = mem_req_addr[8:0];
      port_din = mem_req_wdata;
    end else if (scrub_phase == SCRUB_READ && scrub_free) begin
      port_csb = 1'b0;
    end else if (scrub_write) begin
      port_csb = 1'b0;
      port_web = 1'b0;
    end
  end

  // Remember the last record written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= !sweeping && !port_csb && !port_web;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_csb && !port_web) begin
      last_flow <= {port_bank, port_addr};
      last_data <= port_din;
    end
  end

  // Instantiate the window macros
  dbd_sram_512x32 u_window0 (
    .clk    (clk),
    .csb0   (sweeping ? 1'b0 : (port_csb || port_bank)),
    .web0   (sweeping ? 1'b0 : port_web),
    .wmask0 (4'b1111),
    .addr0  (sweeping ? sweep_count[8:0] : port_addr),
    .din0   (sweeping ? 32'd0 : port_din),
    .dout0  (w0_dout0),
    .csb1   (!(lookup_valid && !lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (w0_dout1)
  );

  dbd_sram_512x32 u_window1 (
    .clk    (clk),
    .csb0   (sweeping ? 1'b0 : (port_csb || !port_bank)),
    .web0   (sweeping ? 1'b0 : port_web),
    .wmask0 (4'b1111),
    .addr0  (sweeping ? sweep_count[8:0] : port_addr),
    .din0   (sweeping ? 32'd0 : port_din),
    .dout0  (w1_dout0),
    .csb1   (!(lookup_valid && lookup_flow[9])),
    .addr1  (lookup_flow[8:0]),
    .dout1  (w1_dout1)
  );

endmodule
