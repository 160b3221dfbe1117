// Channel-bonding distributor top

module dbd_top #(
  parameter int         CHANNELS  = 32,
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_flow,
  input  logic [13:0]  desc_length,
  input  logic [23:0]  desc_handle,
  output logic [63:0]  desc_group_ready,

  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [5:0]   hreq_channel,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  output logic [5:0]   hdr_channel,

  input  logic         credit_valid,
  input  logic [5:0]   credit_channel,
  input  logic [3:0]   credit_count,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout, so the scan ports carry nothing in the RTL.
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  dbd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_reset_n)
  );

  dbd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_reset_n)
  );

  // Register ring
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_busy;
  logic        ring_resp_valid;
  logic [1:0]  ring_resp_status;
  logic [31:0] ring_resp_rdata;

  dbd_ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_req_valid  (ring_req_valid),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_busy       (ring_busy),
    .ring_resp_valid (ring_resp_valid),
    .ring_resp_status(ring_resp_status),
    .ring_resp_rdata (ring_resp_rdata)
  );

  logic        reg_req_valid;
  logic        reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_resp_valid;
  logic [1:0]  reg_resp_status;
  logic [31:0] reg_resp_rdata;

  dbd_ring_cdc u_ring_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_req_valid  (ring_req_valid),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_busy       (ring_busy),
    .ring_resp_valid (ring_resp_valid),
    .ring_resp_status(ring_resp_status),
    .ring_resp_rdata (ring_resp_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_status (reg_resp_status),
    .reg_resp_rdata  (reg_resp_rdata)
  );

  // Registers
  logic            mem_req_valid;
  logic            mem_req_write;
  logic [1:0]      mem_req_target;
  logic [10:0]     mem_req_addr;
  logic [31:0]     mem_req_wdata;
  logic            mem_done;
  logic [31:0]     mem_rdata;

  logic            cfg_enable;
  logic [15:0]     cfg_line_rate;
  logic [63:0]     cfg_ch_enable;
  logic [64*16-1:0] cfg_ch_rate;
  logic [64*16-1:0] cfg_ch_bucket;
  logic [64*32-1:0] cfg_group_mask;
  logic            group_mask_write;
  logic [5:0]      group_mask_write_group;
  logic            credit_load;
  logic [5:0]      credit_load_channel;
  logic [7:0]      credit_load_value;
  logic            time_load;
  logic [31:0]     time_load_value;

  logic            sweep_done;
  logic [31:0]     channel_time;
  logic [64*5-1:0] ch_depth;
  logic [64*20-1:0] ch_backlog;
  logic [64*8-1:0] ch_credit;
  logic [64*32-1:0] ch_tokens;
  logic [64*4-1:0] ch_requests;
  logic            accept_event;
  logic [1:0]      discard_event;
  logic [1:0]      stall_event;
  logic            hold_event;

  dbd_regs #(
    .CHANNELS (CHANNELS),
    .RING_NODE(RING_NODE)
  ) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .reg_req_valid         (reg_req_valid),
    .reg_req_write         (reg_req_write),
    .reg_req_addr          (reg_req_addr),
    .reg_req_wdata         (reg_req_wdata),
    .reg_resp_valid        (reg_resp_valid),
    .reg_resp_status       (reg_resp_status),
    .reg_resp_rdata        (reg_resp_rdata),
    .mem_req_valid         (mem_req_valid),
    .mem_req_write         (mem_req_write),
    .mem_req_target        (mem_req_target),
    .mem_req_addr          (mem_req_addr),
    .mem_req_wdata         (mem_req_wdata),
    .mem_done              (mem_done),
    .mem_rdata             (mem_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_line_rate         (cfg_line_rate),
    .cfg_ch_enable         (cfg_ch_enable),
    .cfg_ch_rate           (cfg_ch_rate),
    .cfg_ch_bucket         (cfg_ch_bucket),
    .cfg_group_mask        (cfg_group_mask),
    .group_mask_write      (group_mask_write),
    .group_mask_write_group(group_mask_write_group),
    .credit_load           (credit_load),
    .credit_load_channel   (credit_load_channel),
    .credit_load_value     (credit_load_value),
    .time_load             (time_load),
    .time_load_value       (time_load_value),
    .sweep_done            (sweep_done),
    .channel_time          (channel_time),
    .ch_depth              (ch_depth),
    .ch_backlog            (ch_backlog),
    .ch_credit             (ch_credit),
    .ch_tokens             (ch_tokens),
    .ch_requests           (ch_requests),
    .accept_event          (accept_event),
    .discard_event         (discard_event),
    .stall_event           (stall_event),
    .hold_event            (hold_event)
  );

  // Merge memory answers
  // Every owner drives zero read data outside its done cycle, so a plain OR is enough.
  logic        flow_stage_mem_done;
  logic [31:0] flow_stage_mem_rdata;
  logic        skew_tracker_mem_done;
  logic [31:0] skew_tracker_mem_rdata;
  logic        queue_mem_done;
  logic [31:0] queue_mem_rdata;

  assign mem_done = flow_stage_mem_done | skew_tracker_mem_done | queue_mem_done;
  assign mem_rdata = flow_stage_mem_rdata | skew_tracker_mem_rdata | queue_mem_rdata;

  // Descriptor front
  logic        flow_slot_request;
  logic        skew_slot_request;
  logic        queue_slot_request;
  logic        slot_request;
  logic        advance;
  logic        ingress_valid;
  logic [9:0]  ingress_flow;
  logic [13:0] ingress_length;
  logic [23:0] ingress_handle;

  assign slot_request = flow_slot_request | skew_slot_request | queue_slot_request;

  dbd_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_flow     (desc_flow),
    .desc_length   (desc_length),
    .desc_handle   (desc_handle),
    .cfg_enable    (cfg_enable),
    .sweep_done    (sweep_done),
    .slot_request  (slot_request),
    .advance       (advance),
    .ingress_valid (ingress_valid),
    .ingress_flow  (ingress_flow),
    .ingress_length(ingress_length),
    .ingress_handle(ingress_handle),
    .accept_event  (accept_event)
  );

  logic        read_valid;
  logic [9:0]  read_flow;
  logic        result_valid;
  logic [9:0]  result_flow;
  logic [13:0] result_length;
  logic [23:0] result_handle;
  logic [15:0] result_sequence;
  logic [5:0]  result_group;
  logic        result_flow_enabled;
  logic [16:0] result_offset;
  logic        hb_flow_read;
  logic [9:0]  hb_flow;
  logic [31:0] hb_flow_data;

  dbd_flow_stage u_flow_stage (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .ingress_valid       (ingress_valid),
    .ingress_flow        (ingress_flow),
    .ingress_length      (ingress_length),
    .ingress_handle      (ingress_handle),
    .advance             (advance),
    .read_valid          (read_valid),
    .read_flow           (read_flow),
    .result_valid        (result_valid),
    .result_flow         (result_flow),
    .result_length       (result_length),
    .result_handle       (result_handle),
    .result_sequence     (result_sequence),
    .result_group        (result_group),
    .result_flow_enabled (result_flow_enabled),
    .result_offset       (result_offset),
    .sweep_done          (sweep_done),
    .mem_req_valid       (mem_req_valid),
    .mem_req_write       (mem_req_write),
    .mem_req_target      (mem_req_target),
    .mem_req_addr        (mem_req_addr),
    .mem_req_wdata       (mem_req_wdata),
    .flow_stage_mem_done (flow_stage_mem_done),
    .flow_stage_mem_rdata(flow_stage_mem_rdata),
    .slot_request        (flow_slot_request),
    .hb_flow_read        (hb_flow_read),
    .hb_flow             (hb_flow),
    .hb_flow_data        (hb_flow_data)
  );

  // Mask stage and channel time
  logic        mask_valid;
  logic        mask_from_candidate;
  logic        mask_load;
  logic [5:0]  mask_group;
  logic [13:0] mask_length;
  logic [16:0] mask_offset;
  logic        horizon_enable;
  logic [20:0] horizon_limit;
  logic [5:0]  horizon_channel;
  logic        forward_hit;
  logic [31:0] forward_gap;
  logic        hold_check;
  logic        candidate_valid;
  logic [9:0]  candidate_flow;
  logic [13:0] candidate_length;
  logic [23:0] candidate_handle;
  logic [15:0] candidate_sequence;
  logic [5:0]  candidate_group;
  logic        candidate_flow_enabled;
  logic        candidate_recheck;
  logic        time_tick;
  logic [11:0] service_allowance;

  logic [1:0]       charge;
  logic [1:0]       discard;
  logic [1:0]       hold_request;
  logic [1:0]       pick_valid;
  logic [1:0][9:0]  pick_flow;
  logic [1:0][5:0]  pick_channel_port;
  logic [1:0][19:0] pick_lag_before;

  dbd_skew_tracker #(
    .CHANNELS(CHANNELS)
  ) u_skew_tracker (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .ingress_valid         (ingress_valid),
    .ingress_flow          (ingress_flow),
    .read_valid            (read_valid),
    .read_flow             (read_flow),
    .result_valid          (result_valid),
    .result_flow           (result_flow),
    .result_length         (result_length),
    .result_handle         (result_handle),
    .result_sequence       (result_sequence),
    .result_group          (result_group),
    .result_flow_enabled   (result_flow_enabled),
    .result_offset         (result_offset),
    .advance               (advance),
    .mask_valid            (mask_valid),
    .mask_from_candidate   (mask_from_candidate),
    .mask_load             (mask_load),
    .mask_group            (mask_group),
    .mask_length           (mask_length),
    .mask_offset           (mask_offset),
    .horizon_enable        (horizon_enable),
    .horizon_limit         (horizon_limit),
    .horizon_channel       (horizon_channel),
    .forward_hit           (forward_hit),
    .forward_gap           (forward_gap),
    .hold_check            (hold_check),
    .candidate_valid       (candidate_valid),
    .candidate_flow        (candidate_flow),
    .candidate_length      (candidate_length),
    .candidate_handle      (candidate_handle),
    .candidate_sequence    (candidate_sequence),
    .candidate_group       (candidate_group),
    .candidate_flow_enabled(candidate_flow_enabled),
    .candidate_recheck     (candidate_recheck),
    .charge                (charge),
    .discard               (discard),
    .hold_request          (hold_request),
    .pick_valid            (pick_valid),
    .pick_flow             (pick_flow),
    .pick_channel          (pick_channel_port),
    .pick_lag_before       (pick_lag_before),
    .cfg_line_rate         (cfg_line_rate),
    .time_load             (time_load),
    .time_load_value       (time_load_value),
    .channel_time          (channel_time),
    .time_tick             (time_tick),
    .service_allowance     (service_allowance),
    .mem_req_valid         (mem_req_valid),
    .mem_req_write         (mem_req_write),
    .mem_req_target        (mem_req_target),
    .mem_req_addr          (mem_req_addr),
    .mem_req_wdata         (mem_req_wdata),
    .skew_tracker_mem_done (skew_tracker_mem_done),
    .skew_tracker_mem_rdata(skew_tracker_mem_rdata),
    .slot_request          (skew_slot_request),
    .hold_event            (hold_event)
  );

  // Select and charge, one distributor per RF port
  logic        deq_valid;
  logic [5:0]  deq_channel;
  logic [13:0] deq_length;

  logic [1:0]        enq_valid_port;
  logic [1:0][5:0]   enq_channel_port;
  logic [1:0][63:0]  enq_entry_port;
  logic [1:0][31:0]  group_ready_port;
  logic [1:0][32*5-1:0]  ch_depth_port;
  logic [1:0][32*20-1:0] ch_backlog_port;
  logic [1:0][32*8-1:0]  ch_credit_port;

  // The skew tracker reads each port's pick through its flow and lag, not its channel or length.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][13:0] pick_length_port;
  /* verilator lint_on UNUSEDSIGNAL */

  dbd_distributor #(
    .CHANNELS(CHANNELS),
    .PORT    (0)
  ) u_distributor0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .cfg_enable            (cfg_enable),
    .sweep_done            (sweep_done),
    .cfg_ch_enable         (cfg_ch_enable),
    .cfg_group_mask        (cfg_group_mask),
    .group_mask_write      (group_mask_write),
    .group_mask_write_group(group_mask_write_group),
    .credit_load           (credit_load),
    .credit_load_channel   (credit_load_channel),
    .credit_load_value     (credit_load_value),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel),
    .credit_count          (credit_count),
    .deq_valid             (deq_valid),
    .deq_channel           (deq_channel),
    .deq_length            (deq_length),
    .time_tick             (time_tick),
    .service_allowance     (service_allowance),
    .mask_valid            (mask_valid),
    .mask_from_candidate   (mask_from_candidate),
    .mask_load             (mask_load),
    .mask_group            (mask_group),
    .mask_length           (mask_length),
    .mask_offset           (mask_offset),
    .horizon_enable        (horizon_enable),
    .horizon_limit         (horizon_limit),
    .horizon_channel       (horizon_channel),
    .forward_hit           (forward_hit),
    .forward_gap           (forward_gap),
    .charged_valid         (pick_valid),
    .charged_lag           (pick_lag_before),
    .hold_check            (hold_check),
    .candidate_valid       (candidate_valid),
    .candidate_flow        (candidate_flow),
    .candidate_length      (candidate_length),
    .candidate_handle      (candidate_handle),
    .candidate_sequence    (candidate_sequence),
    .candidate_group       (candidate_group),
    .candidate_flow_enabled(candidate_flow_enabled),
    .candidate_recheck     (candidate_recheck),
    .charge                (charge[0]),
    .discard               (discard[0]),
    .hold_request          (hold_request[0]),
    .pick_valid            (pick_valid[0]),
    .pick_channel          (pick_channel_port[0]),
    .pick_flow             (pick_flow[0]),
    .pick_length           (pick_length_port[0]),
    .pick_lag_before       (pick_lag_before[0]),
    .enq_valid             (enq_valid_port[0]),
    .enq_channel           (enq_channel_port[0]),
    .enq_entry             (enq_entry_port[0]),
    .group_ready           (group_ready_port[0]),
    .ch_depth              (ch_depth_port[0]),
    .ch_backlog            (ch_backlog_port[0]),
    .ch_credit             (ch_credit_port[0]),
    .discard_event         (discard_event[0]),
    .stall_event           (stall_event[0])
  );

  dbd_distributor #(
    .CHANNELS(CHANNELS),
    .PORT    (1)
  ) u_distributor1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .cfg_enable            (cfg_enable),
    .sweep_done            (sweep_done),
    .cfg_ch_enable         (cfg_ch_enable),
    .cfg_group_mask        (cfg_group_mask),
    .group_mask_write      (group_mask_write),
    .group_mask_write_group(group_mask_write_group),
    .credit_load           (credit_load),
    .credit_load_channel   (credit_load_channel),
    .credit_load_value     (credit_load_value),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel),
    .credit_count          (credit_count),
    .deq_valid             (deq_valid),
    .deq_channel           (deq_channel),
    .deq_length            (deq_length),
    .time_tick             (time_tick),
    .service_allowance     (service_allowance),
    .mask_valid            (mask_valid),
    .mask_from_candidate   (mask_from_candidate),
    .mask_load             (mask_load),
    .mask_group            (mask_group),
    .mask_length           (mask_length),
    .mask_offset           (mask_offset),
    .horizon_enable        (horizon_enable),
    .horizon_limit         (horizon_limit),
    .horizon_channel       (horizon_channel),
    .forward_hit           (forward_hit),
    .forward_gap           (forward_gap),
    .charged_valid         (pick_valid),
    .charged_lag           (pick_lag_before),
    .hold_check            (hold_check),
    .candidate_valid       (candidate_valid),
    .candidate_flow        (candidate_flow),
    .candidate_length      (candidate_length),
    .candidate_handle      (candidate_handle),
    .candidate_sequence    (candidate_sequence),
    .candidate_group       (candidate_group),
    .candidate_flow_enabled(candidate_flow_enabled),
    .candidate_recheck     (candidate_recheck),
    .charge                (charge[1]),
    .discard               (discard[1]),
    .hold_request          (hold_request[1]),
    .pick_valid            (pick_valid[1]),
    .pick_channel          (pick_channel_port[1]),
    .pick_flow             (pick_flow[1]),
    .pick_length           (pick_length_port[1]),
    .pick_lag_before       (pick_lag_before[1]),
    .enq_valid             (enq_valid_port[1]),
    .enq_channel           (enq_channel_port[1]),
    .enq_entry             (enq_entry_port[1]),
    .group_ready           (group_ready_port[1]),
    .ch_depth              (ch_depth_port[1]),
    .ch_backlog            (ch_backlog_port[1]),
    .ch_credit             (ch_credit_port[1]),
    .discard_event         (discard_event[1]),
    .stall_event           (stall_event[1])
  );

  // Merge the two ports
  // Only one port picks a given descriptor, and each clears its queue fields when idle.
  logic        enq_valid;
  logic [5:0]  enq_channel;
  logic [63:0] enq_entry;

  assign enq_valid = enq_valid_port[0] | enq_valid_port[1];
  assign enq_channel = enq_channel_port[0] | enq_channel_port[1];
  assign enq_entry = enq_entry_port[0] | enq_entry_port[1];
  assign desc_group_ready = group_ready_port;
  assign ch_depth = ch_depth_port;
  assign ch_backlog = ch_backlog_port;
  assign ch_credit = ch_credit_port;

  // Queues and header service
  logic [63:0] queue_ready;
  logic        pop_valid;
  logic [5:0]  pop_channel;
  logic [63:0] pop_entry;
  logic [63:0] tokens_ok;

  dbd_queue #(
    .CHANNELS(CHANNELS)
  ) u_queue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_channel    (enq_channel),
    .enq_entry      (enq_entry),
    .queue_ready    (queue_ready),
    .pop_valid      (pop_valid),
    .pop_channel    (pop_channel),
    .pop_entry      (pop_entry),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_target (mem_req_target),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .queue_mem_done (queue_mem_done),
    .queue_mem_rdata(queue_mem_rdata),
    .slot_request   (queue_slot_request)
  );

  dbd_header_builder #(
    .CHANNELS(CHANNELS)
  ) u_header_builder (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .sweep_done  (sweep_done),
    .hreq_valid  (hreq_valid),
    .hreq_ready  (hreq_ready),
    .hreq_channel(hreq_channel),
    .queue_ready (queue_ready),
    .tokens_ok   (tokens_ok),
    .pop_valid   (pop_valid),
    .pop_channel (pop_channel),
    .pop_entry   (pop_entry),
    .hb_flow_read(hb_flow_read),
    .hb_flow     (hb_flow),
    .hb_flow_data(hb_flow_data),
    .deq_valid   (deq_valid),
    .deq_channel (deq_channel),
    .deq_length  (deq_length),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_channel (hdr_channel),
    .ch_requests (ch_requests)
  );

  dbd_token_bucket #(
    .CHANNELS(CHANNELS)
  ) u_token_bucket (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cfg_ch_rate  (cfg_ch_rate),
    .cfg_ch_bucket(cfg_ch_bucket),
    .deq_valid    (deq_valid),
    .deq_channel  (deq_channel),
    .deq_length   (deq_length),
    .tokens_ok    (tokens_ok),
    .ch_tokens    (ch_tokens)
  );

endmodule
