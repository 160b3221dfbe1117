// Keelson-DBD reference model

package dbd_model_pkg;

  localparam int FLOWS = 1024;
  localparam int GROUPS = 64;
  localparam int SLOTS = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int LAG_MAX = (1 << 20) - 1;
  localparam int EXPIRY_AHEAD = 1 << 19;
  localparam int SCRUB_BEHIND = 1 << 20;
  localparam logic [7:0] RING_NODE = 8'h10;
  localparam logic [15:0] LINE_RATE_RESET = 16'd4380;

  // Register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_INFO = 16'h0002;
  localparam logic [15:0] REG_CHANNEL_TIME = 16'h0003;
  localparam logic [15:0] REG_ACCEPTED = 16'h0004;
  localparam logic [15:0] REG_DISCARDED = 16'h0005;
  localparam logic [15:0] REG_HELD = 16'h0006;
  localparam logic [15:0] REG_STALLED = 16'h0007;
  localparam logic [15:0] REG_LINE_RATE = 16'h0008;
  localparam logic [15:0] REG_CH_CONFIG = 16'h0100;
  localparam logic [15:0] REG_CH_RATE = 16'h0140;
  localparam logic [15:0] REG_CH_BUCKET = 16'h0180;
  localparam logic [15:0] REG_CH_CREDIT = 16'h01C0;
  localparam logic [15:0] REG_CH_DEPTH = 16'h0200;
  localparam logic [15:0] REG_CH_BACKLOG = 16'h0240;
  localparam logic [15:0] REG_CH_TOKENS = 16'h0280;
  localparam logic [15:0] REG_CH_REQUESTS = 16'h02C0;
  localparam logic [15:0] REG_GROUP_MASK = 16'h0300;
  localparam logic [15:0] REG_FLOW_A = 16'h1000;
  localparam logic [15:0] REG_FLOW_B = 16'h1400;
  localparam logic [15:0] REG_WINDOW = 16'h1800;
  localparam logic [15:0] REG_QUEUE = 16'h2000;

  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_UNMAPPED = 2'b01;

  typedef struct {
    int id;
    logic [9:0] flow;
    logic [13:0] length;
    logic [23:0] handle;
    logic [15:0] sequence_number;
    logic [5:0] group;
    bit discard;
    int channel;
    bit delivered;
    bit lost;
  } packet_t;

  typedef logic [0:3][15:0] frame_t;

  // CRC-16/X-25 over a byte string, first byte first
  function automatic logic [15:0] crc16_x25(input logic [7:0] data [], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {8'h00, data[i]};
      for (int b = 0; b < 8; b++) begin
        if (crc[0])
          crc = (crc >> 1) ^ 16'h8408;
        else
          crc = crc >> 1;
      end
    end
    return crc ^ 16'hFFFF;
  endfunction

  // Build the header word with its HCS, low byte first
  function automatic logic [127:0] build_header(input logic [31:0] word_a, input logic [13:0] length,
                                                input logic [15:0] sequence_number, input logic [23:0] handle);
    logic [127:0] header;
    logic [7:0] bytes [];
    logic [15:0] hcs;
    header = '0;
    header[127:120] = 8'h01;
    header[119:112] = 8'h06;
    header[111:96] = {2'b00, length} + 16'd6;
    header[95:88] = 8'h85;
    header[87:85] = word_a[22:20];
    header[84] = word_a[29];
    header[83:64] = word_a[19:0];
    header[63:48] = sequence_number;
    bytes = new[10];
    for (int i = 0; i < 10; i++)
      bytes[i] = header[127 - 8 * i -: 8];
    hcs = crc16_x25(bytes, 10);
    header[47:40] = hcs[7:0];
    header[39:32] = hcs[15:8];
    header[23:0] = handle;
    return header;
  endfunction

  // Window record: the channel that holds the horizon above a 26-bit horizon
  function automatic logic [31:0] window_record(input int channel, input logic [31:0] horizon);
    return {6'(channel), horizon[25:0]};
  endfunction

  // Distance of a record's horizon ahead of the channel time, modulo 2^26 and signed
  function automatic int horizon_ahead(input logic [31:0] record, input logic [31:0] time_value);
    logic [25:0] difference;
    difference = record[25:0] - time_value[25:0];
    return int'($signed(difference));
  endfunction

  // Register request and response frames
  function automatic frame_t request_frame(input bit write, input logic [15:0] address,
                                           input logic [31:0] data, input logic [7:0] node);
    frame_t frame;
    frame[0] = {1'b0, write, 2'b00, 4'h0, node};
    frame[1] = address;
    frame[2] = data[31:16];
    frame[3] = data[15:0];
    return frame;
  endfunction

  function automatic string frame_text(input frame_t frame);
    return $sformatf("%04h %04h %04h %04h", frame[0], frame[1], frame[2], frame[3]);
  endfunction

  class dbd_model;
    int port_channels = 32;
    bit channels_known = 0;

    // Configuration shadow
    bit enable;
    logic [15:0] line_rate;
    logic [31:0] channel_time;
    bit ch_enable [SLOTS];
    logic [15:0] ch_rate [SLOTS];
    logic [15:0] ch_bucket [SLOTS];
    logic [31:0] group_mask [GROUPS];
    logic [31:0] flow_a [FLOWS];
    logic [31:0] flow_b [FLOWS];
    logic [31:0] window [FLOWS];
    bit rw_unknown [logic [15:0]];

    // Channel state
    int depth [SLOTS];
    int credit [SLOTS];
    int lag [SLOTS];
    int unsent [SLOTS];
    int requests [SLOTS];
    int enqueued [SLOTS];
    int queue [SLOTS][$];
    logic [63:0] queue_entry [SLOTS][16];
    bit entry_written [SLOTS][16];

    // Packets and counters
    packet_t packets [$];
    int waiting [$];
    int handle_to_id [logic [23:0]];
    logic [31:0] accepted;
    logic [31:0] discarded;
    int delivered_count;

    function new();
      reset_core();
    endfunction

    function bit exists(input int channel);
      return channel >= 0 && channel < SLOTS && (channel % 32) < port_channels;
    endfunction

    function bit in_group(input int channel, input logic [5:0] group);
      return exists(channel) && (channel / 32) == group[5] && group_mask[group][channel % 32];
    endfunction

    // Core reset
    function void reset_core();
      enable = 0;
      line_rate = LINE_RATE_RESET;
      channel_time = 0;
      rw_unknown.delete();
      for (int c = 0; c < SLOTS; c++) begin
        ch_enable[c] = 0;
        ch_rate[c] = 0;
        ch_bucket[c] = 0;
        depth[c] = 0;
        credit[c] = 0;
        lag[c] = 0;
        unsent[c] = 0;
        requests[c] = 0;
        enqueued[c] = 0;
        queue[c].delete();
      end
      foreach (group_mask[g])
        group_mask[g] = 0;
      for (int f = 0; f < FLOWS; f++) begin
        flow_a[f] = 0;
        flow_b[f] = 0;
        window[f] = 0;
      end
      foreach (packets[i])
        if (!packets[i].delivered && !packets[i].discard)
          packets[i].lost = 1;
      waiting.delete();
      accepted = 0;
      discarded = 0;
    endfunction

    // Register write, returns the response status
    function logic [1:0] write_register(input logic [15:0] address, input logic [31:0] data);
      int index;
      index = address[5:0];
      rw_unknown.delete(address);
      if (address == REG_CTRL) begin
        enable = data[0];
        return STATUS_DONE;
      end
      if (address == REG_CHANNEL_TIME) begin
        channel_time = data;
        return STATUS_DONE;
      end
      if (address == REG_LINE_RATE) begin
        line_rate = data[15:0];
        return STATUS_DONE;
      end
      if (address inside {REG_STATUS, REG_INFO, REG_ACCEPTED, REG_DISCARDED, REG_HELD, REG_STALLED})
        return STATUS_DONE;
      if (address >= REG_CH_CONFIG && address < REG_GROUP_MASK) begin
        if (!exists(index))
          return STATUS_UNMAPPED;
        case (address & 16'hFFC0)
          REG_CH_CONFIG: ch_enable[index] = data[0];
          REG_CH_RATE: ch_rate[index] = data[15:0];
          REG_CH_BUCKET: ch_bucket[index] = data[15:0];
          REG_CH_CREDIT: credit[index] = data[7:0];
          default: ;
        endcase
        return STATUS_DONE;
      end
      if (address >= REG_GROUP_MASK && address < REG_GROUP_MASK + 64) begin
        group_mask[index] = port_channels == 32 ? data : data & ((32'd1 << port_channels) - 1);
        return STATUS_DONE;
      end
      if (address >= REG_FLOW_A && address < REG_FLOW_A + 16'h0400) begin
        flow_a[address[9:0]] = data;
        return STATUS_DONE;
      end
      if (address >= REG_FLOW_B && address < REG_FLOW_B + 16'h0400) begin
        flow_b[address[9:0]] = data;
        return STATUS_DONE;
      end
      if (address >= REG_WINDOW && address < REG_WINDOW + 16'h0400) begin
        window[address[9:0]] = data;
        return STATUS_DONE;
      end
      if (address >= REG_QUEUE && address < REG_QUEUE + 16'h0800) begin
        if (!exists(queue_channel(address[10:0])))
          return STATUS_UNMAPPED;
        queue_word_write(address[10:0], data);
        return STATUS_DONE;
      end
      return STATUS_UNMAPPED;
    endfunction

    // Queue word address of a channel slot: bank is index bit 0, the rest of the index leads the macro address
    function logic [10:0] queue_address(input int channel, input int slot, input int word);
      logic [5:0] c;
      logic [3:0] s;
      c = channel;
      s = slot;
      return {c[5], c[0], word[0], c[4:1], s};
    endfunction

    function int queue_channel(input logic [10:0] q);
      return int'({q[10], q[7:4], q[9]});
    endfunction

    function void queue_word_write(input logic [10:0] q, input logic [31:0] data);
      int channel;
      int slot;
      channel = queue_channel(q);
      slot = q[3:0];
      if (q[8])
        queue_entry[channel][slot][63:32] = data;
      else
        queue_entry[channel][slot][31:0] = data;
    endfunction

    // Expected read data: returns 0 when only the bench's invariants apply
    function bit expected_read(input logic [15:0] address, output logic [31:0] data,
                               output logic [1:0] status);
      int index;
      index = address[5:0];
      data = 0;
      status = STATUS_DONE;
      if (rw_unknown.exists(address))
        return 0;
      if (address == REG_CTRL) begin
        data = {31'b0, enable};
        return 1;
      end
      if (address == REG_INFO) begin
        data = {16'h0000, RING_NODE, 8'(2 * port_channels)};
        return channels_known;
      end
      if (address == REG_LINE_RATE) begin
        data = {16'h0000, line_rate};
        return 1;
      end
      if (address == REG_ACCEPTED) begin
        data = accepted;
        return 1;
      end
      if (address == REG_DISCARDED) begin
        data = discarded;
        return 1;
      end
      if (address inside {REG_STATUS, REG_CHANNEL_TIME, REG_HELD, REG_STALLED})
        return 0;
      if (address >= REG_CH_CONFIG && address < REG_GROUP_MASK) begin
        if (!exists(index)) begin
          status = STATUS_UNMAPPED;
          return 1;
        end
        case (address & 16'hFFC0)
          REG_CH_CONFIG: data = {31'b0, ch_enable[index]};
          REG_CH_RATE: data = {16'h0000, ch_rate[index]};
          REG_CH_BUCKET: data = {16'h0000, ch_bucket[index]};
          REG_CH_CREDIT: data = credit[index];
          REG_CH_DEPTH: data = depth[index];
          REG_CH_BACKLOG: data = lag[index];
          REG_CH_REQUESTS: data = requests[index];
          default: return 0;
        endcase
        return 1;
      end
      if (address >= REG_GROUP_MASK && address < REG_GROUP_MASK + 64) begin
        data = group_mask[index];
        return 1;
      end
      if (address >= REG_FLOW_A && address < REG_FLOW_A + 16'h0400) begin
        data = flow_a[address[9:0]];
        return 1;
      end
      if (address >= REG_FLOW_B && address < REG_FLOW_B + 16'h0400) begin
        data = flow_b[address[9:0]];
        return 1;
      end
      if (address >= REG_WINDOW && address < REG_WINDOW + 16'h0400) begin
        data = window[address[9:0]];
        return 1;
      end
      if (address >= REG_QUEUE && address < REG_QUEUE + 16'h0800) begin
        int channel;
        int slot;
        channel = queue_channel(address[10:0]);
        slot = address[3:0];
        if (!exists(channel)) begin
          status = STATUS_UNMAPPED;
          return 1;
        end
        if (!entry_written[channel][slot])
          return 0;
        data = address[8] ? queue_entry[channel][slot][63:32] : queue_entry[channel][slot][31:0];
        return 1;
      end
      status = STATUS_UNMAPPED;
      return 1;
    endfunction

    // Descriptor acceptance: sequence_number number in acceptance order
    function int accept(input logic [9:0] flow, input logic [13:0] length, input logic [23:0] handle);
      packet_t packet;
      packet.id = packets.size();
      packet.flow = flow;
      packet.length = length;
      packet.handle = handle;
      packet.sequence_number = flow_b[flow][15:0];
      packet.group = flow_a[flow][28:23];
      packet.discard = !flow_a[flow][30];
      packet.channel = -1;
      packet.delivered = 0;
      packet.lost = 0;
      flow_b[flow][15:0] = flow_b[flow][15:0] + 16'd1;
      accepted = accepted + 1;
      if (packet.discard)
        discarded = discarded + 1;
      packets.push_back(packet);
      handle_to_id[handle] = packet.id;
      return packet.id;
    endfunction

    // Window mask of one channel for a packet of a flow
    // The channel that holds the horizon is never masked by it
    function bit window_masked(input int channel, input logic [9:0] flow, input int length);
      int ahead;
      longint limit;
      ahead = horizon_ahead(window[flow], channel_time);
      if (ahead > EXPIRY_AHEAD || channel == int'(window[flow][31:26]))
        return 0;
      limit = longint'(ahead) - longint'(flow_b[flow][31:16]) - longint'(length);
      return longint'(lag[channel]) < limit;
    endfunction

    function bit eligible(input int channel, input packet_t packet, input bit use_window);
      if (!in_group(channel, packet.group) || !ch_enable[channel])
        return 0;
      if (credit[channel] == 0 || depth[channel] >= QUEUE_DEPTH)
        return 0;
      if (use_window && window_masked(channel, packet.flow, packet.length))
        return 0;
      return 1;
    endfunction

    // Shallowest eligible channel, lowest index on a tie; -1 when none
    function int pick(input packet_t packet, input bit use_window);
      int best;
      best = -1;
      for (int c = 0; c < SLOTS; c++)
        if (eligible(c, packet, use_window))
          if (best < 0 || depth[c] < depth[best])
            best = c;
      return best;
    endfunction

    // Header service allowance in bytes of line time
    // A charged packet can start on its line up to 32 x (CHANNELS + 1) cycles after its estimate
    // assumes, so every horizon carries that time at the line rate, rounded up, plus one byte.
    function int service_allowance();
      longint scaled;
      if (line_rate == 0)
        return 0;
      scaled = longint'(line_rate) * (2 * port_channels + 1);
      return int'((scaled + 2047) / 2048) + 1;
    endfunction

    // Charge a channel and queue the packet on it
    // A later horizon, or any after an expired one, takes the record with the charged channel
    function void place(input int id, input int channel);
      int ahead;
      logic [31:0] arrival;
      logic [31:0] horizon;
      logic [9:0] flow;
      logic [3:0] slot;
      flow = packets[id].flow;
      arrival = channel_time + lag[channel] + packets[id].length;
      horizon = arrival + service_allowance();
      ahead = horizon_ahead(window[flow], channel_time);
      if (ahead > EXPIRY_AHEAD || horizon_ahead(horizon, channel_time) > ahead)
        window[flow] = window_record(channel, horizon);
      packets[id].channel = channel;
      depth[channel] = depth[channel] + 1;
      credit[channel] = credit[channel] - 1;
      lag[channel] = lag[channel] + packets[id].length;
      if (lag[channel] > LAG_MAX)
        lag[channel] = LAG_MAX;
      slot = enqueued[channel];
      queue_entry[channel][slot] = {packets[id].handle, packets[id].length, packets[id].sequence_number,
                                    packets[id].flow};
      entry_written[channel][slot] = 1;
      enqueued[channel] = enqueued[channel] + 1;
      queue[channel].push_back(id);
    endfunction

    // Scrub of one record at the current channel time
    function void scrub(input logic [9:0] flow);
      if (horizon_ahead(window[flow], channel_time) < -SCRUB_BEHIND)
        window[flow] = window_record(0, channel_time - SCRUB_BEHIND);
    endfunction

    // Dequeue at header service
    function void dequeue(input int channel, input int id);
      for (int i = 0; i < queue[channel].size(); i++)
        if (queue[channel][i] == id) begin
          queue[channel].delete(i);
          break;
        end
      depth[channel] = depth[channel] - 1;
      unsent[channel] = unsent[channel] + packets[id].length;
      if (unsent[channel] > LAG_MAX)
        unsent[channel] = LAG_MAX;
      packets[id].delivered = 1;
      delivered_count++;
    endfunction

    // Line drain by whole bytes, used when channel time runs
    function void drain(input int channel, input int bytes);
      int amount;
      amount = bytes < unsent[channel] ? bytes : unsent[channel];
      unsent[channel] = unsent[channel] - amount;
      lag[channel] = lag[channel] - amount;
    endfunction

    function void credit_return(input int channel, input int count);
      if (!exists(channel) || !ch_enable[channel])
        return;
      credit[channel] = credit[channel] + count;
      if (credit[channel] > 255)
        credit[channel] = 255;
    endfunction

    function void header_request(input int channel);
      if (exists(channel) && requests[channel] < 15)
        requests[channel]++;
    endfunction

    // Place waiting packets in order while the head has an eligible channel
    function void settle(input bit use_window);
      while (waiting.size() > 0) begin
        int id;
        int channel;
        id = waiting[0];
        if (packets[id].discard || packets[id].lost) begin
          void'(waiting.pop_front());
          continue;
        end
        channel = pick(packets[id], use_window);
        if (channel < 0)
          break;
        place(id, channel);
        void'(waiting.pop_front());
      end
    endfunction

    function bit group_ready(input int group);
      if (!enable)
        return 0;
      for (int c = 0; c < SLOTS; c++)
        if (in_group(c, group) && ch_enable[c] && credit[c] >= 8 && QUEUE_DEPTH - depth[c] >= 8)
          return 1;
      return 0;
    endfunction

    function logic [63:0] group_ready_vector();
      logic [63:0] vector;
      for (int g = 0; g < GROUPS; g++)
        vector[g] = group_ready(g);
      return vector;
    endfunction

    function logic [127:0] expected_header(input int id);
      return build_header(flow_a[packets[id].flow], packets[id].length, packets[id].sequence_number,
                          packets[id].handle);
    endfunction

    function int outstanding_packets();
      int count;
      count = 0;
      foreach (packets[i])
        if (!packets[i].delivered && !packets[i].discard && !packets[i].lost)
          count++;
      return count;
    endfunction
  endclass

endpackage
