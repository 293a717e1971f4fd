module arf_model
  import arf_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [3:0]   rx_tvalid,
  input logic [3:0]   rx_tlast,
  input logic [255:0] rx_tdata [4],
  input logic [95:0]  rx_tuser [4],
  input logic [3:0]   vd_valid,
  input logic [31:0]  vd_data [4]
);

  localparam int COMPARATORS = arf_pkg::NUM_COMPARATORS;
  localparam int LATENCY = 9;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_DEPTH = 4;
  localparam int ALARM_DELAY = 5;    // read edge to alarm register
  localparam int MAP_DELAY = 2;      // alarm register to map register
  localparam int LATE_MARGIN = 3;    // a verdict this late is still matched, and reported

  typedef struct {
    longint       last_edge;
    longint       read_edge;
    logic [95:0]  tuser;
    bit           inspected;
    bit           sig_hit;
    logic [3:0]   sig_class;
    bit           port_hit;
    bit           map_hit;
  } packet_state_t;

  // RESET AND EPOCH
  bit          rst_samples [RESET_DEPTH];
  int          edges_seen;
  bit          judged;
  bit          lane_reset;
  bit          lane_reset_before;
  longint      e0;
  longint      reset_edge;
  int          epoch;
  longint      epoch_start;
  logic [31:0] epoch_period;

  // MAP
  bit          map_valid [512];
  logic [2:0]  map_count [512];
  logic [2:0]  map_hold;
  map_event_t  map_events [$];
  longint      last_map_change;

  // LANE CONFIGURATION
  logic [9:0]  src_threshold [4];
  logic [7:0]  dst_fraction [4];
  logic [28:0] dst_min_total [4];
  logic [63:0] cmp_pattern [4][COMPARATORS];
  logic [63:0] cmp_mask [4][COMPARATORS];
  logic [31:0] cmp_control [4][COMPARATORS];

  // LANE COUNTERS
  logic [31:0] pkt_count [4];
  logic [31:0] sig_hit_count [4];
  logic [31:0] drop_count [4];
  logic [31:0] alarm_count [4];
  logic [31:0] framing_count [4];

  // TABLES
  logic [15:0] src_tag [4][4][256][2];
  int          src_stamp [4][4][256][2];
  int          src_value [4][4][256][2];
  int          dst_stamp [4][2][256];
  longint      dst_reflector [4][2][256];
  longint      dst_total [4][2][256];

  // FRAMING AND PIPELINE
  int            frame_state [4];   // 0 beat 0, 1 beat 1, 2 discarding
  logic [255:0]  beat0_data [4];
  logic [95:0]   beat0_user [4];
  longint        beat0_edge [4];
  longint        last_tlast_edge [4];
  packet_state_t pending [4][$];
  verdict_t      verdicts [4][$];
  longint        previous_read [4];
  logic [31:0]   previous_src_hash [4];
  logic [8:0]    previous_dst [4];
  longint        last_activity;
  bit            vd_before [4];

  // CASE FILE EXPECTATIONS
  bit          case_mode;
  verdict_t    case_verdicts [4][$];
  map_event_t  case_alarms [$];

  // STATISTICS
  longint      verdicts_seen [4];
  longint      first_verdict [4];
  longint      last_verdict [4];
  longint      latency_max;

  initial begin
    for (int i = 0; i < RESET_DEPTH; i++)
      rst_samples[i] = 0;
    edges_seen = 0;
    judged = 0;
    lane_reset = 1;
    lane_reset_before = 1;
    e0 = -1;
    reset_edge = -1;
    case_mode = 0;
    latency_max = 0;
    last_activity = 0;
    for (int lane = 0; lane < 4; lane++)
      vd_before[lane] = 0;
    clear_statistics();
    reset_core();
  end

  // RESET
  function automatic void reset_core();
    epoch = 0;
    epoch_start = 0;
    epoch_period = MIN_EPOCH_PERIOD;
    map_hold = 3'd3;
    for (int i = 0; i < 512; i++) begin
      map_valid[i] = 0;
      map_count[i] = 0;
    end
    map_events.delete();
    last_map_change = core_edge;
    for (int lane = 0; lane < 4; lane++) begin
      if (judged && pending[lane].size() + verdicts[lane].size() != 0)
        covered(COV_CANCELLED_VERDICT);
      src_threshold[lane] = 10'h3FF;
      dst_fraction[lane] = 8'h80;
      dst_min_total[lane] = 29'h1FFFFFFF;
      for (int c = 0; c < COMPARATORS; c++) begin
        cmp_pattern[lane][c] = '0;
        cmp_mask[lane][c] = '0;
        cmp_control[lane][c] = '0;
      end
      pkt_count[lane] = 0;
      sig_hit_count[lane] = 0;
      drop_count[lane] = 0;
      alarm_count[lane] = 0;
      framing_count[lane] = 0;
      frame_state[lane] = 0;
      beat0_edge[lane] = -10;
      last_tlast_edge[lane] = -10;
      previous_read[lane] = -10;
      previous_src_hash[lane] = '0;
      previous_dst[lane] = '0;
      pending[lane].delete();
      verdicts[lane].delete();
    end
  endfunction

  function automatic void clear_tables();
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int row = 0; row < 256; row++)
          for (int way = 0; way < 2; way++) begin
            src_tag[lane][bank][row][way] = '0;
            src_stamp[lane][bank][row][way] = 0;
            src_value[lane][bank][row][way] = 0;
          end
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < 256; row++) begin
          dst_stamp[lane][bank][row] = 0;
          dst_reflector[lane][bank][row] = 0;
          dst_total[lane][bank][row] = 0;
        end
    end
  endfunction

  function automatic void clear_statistics();
    for (int lane = 0; lane < 4; lane++) begin
      verdicts_seen[lane] = 0;
      first_verdict[lane] = -1;
      last_verdict[lane] = -1;
    end
  endfunction

  // EDGE
  always @(posedge core_clk) begin
    if (judged)
      check_outputs(core_edge - 1);

    lane_reset_before = lane_reset;
    lane_reset = !rst_samples[RESET_DEPTH - 1];
    for (int i = RESET_DEPTH - 1; i > 0; i--)
      rst_samples[i] = rst_samples[i - 1];
    rst_samples[0] = core_rst_n;
    if (edges_seen <= RESET_DEPTH)
      edges_seen++;

    // The oldest sample is a real one only from the edge after RESET_DEPTH edges, since the lane's reset
    // pipeline holds whatever it powered up with until the first sampled reset reaches its end.
    if (edges_seen > RESET_DEPTH && lane_reset) begin
      if (!lane_reset_before || !judged)
        reset_edge = core_edge;
      judged = 1;
      reset_core();
      e0 = -1;
    end else if (judged) begin
      if (e0 < 0) begin
        e0 = core_edge;
        epoch_start = core_edge;
        clear_tables();
      end
      step(core_edge);
    end
  end

  // OUTPUT CHECK
  // Outputs seen at edge n were registered at edge n-1, which is the edge passed in.
  function automatic void check_outputs(longint at_edge);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_reset)
        check(CK_CORE_RESET_QUIET, vd_valid[lane] == 1'b0,
              $sformatf("lane %0d vd_valid registered at edge %0d while the lane was in reset", lane, at_edge));
      if (vd_valid[lane]) begin
        check(CK_VERDICT_PULSE, !vd_before[lane], $sformatf("lane %0d vd_valid high two cycles at edge %0d", lane, at_edge));
        if (verdicts[lane].size() == 0 || verdicts[lane][0].at_edge > at_edge + LATE_MARGIN) begin
          check(CK_VERDICT_EXPECTED, 0, $sformatf("lane %0d verdict %h at edge %0d belongs to no packet", lane, vd_data[lane], at_edge));
        end else begin
          verdict_t expected;
          expected = verdicts[lane].pop_front();
          check(CK_VERDICT_EXPECTED, 1, "");
          check(CK_VERDICT_EDGE, expected.at_edge == at_edge,
                $sformatf("lane %0d verdict for L=%0d registered at edge %0d, expected %0d",
                          lane, expected.last_edge - e0, at_edge - e0, expected.at_edge - e0));
          check(CK_VERDICT_VALUE, vd_data[lane] === expected.data,
                $sformatf("lane %0d verdict for L=%0d is %h, expected %h", lane, expected.last_edge - e0, vd_data[lane], expected.data));
          if (at_edge - expected.last_edge > latency_max)
            latency_max = at_edge - expected.last_edge;
          verdicts_seen[lane]++;
          if (first_verdict[lane] < 0)
            first_verdict[lane] = at_edge;
          last_verdict[lane] = at_edge;
          last_activity = at_edge;
        end
      end
      while (verdicts[lane].size() != 0 && verdicts[lane][0].at_edge < at_edge - LATE_MARGIN) begin
        check(CK_VERDICT_EDGE, 0, $sformatf("lane %0d verdict for L=%0d missing (due at edge %0d)",
                                            lane, verdicts[lane][0].last_edge - e0, verdicts[lane][0].at_edge - e0));
        void'(verdicts[lane].pop_front());
      end
      vd_before[lane] = vd_valid[lane];
    end
  endfunction

  // MODEL STEP
  function automatic void step(longint at_edge);
    logic [8:0] set_now [$];
    bit boundary;

    while (map_events.size() != 0 && map_events[0].at_edge <= at_edge) begin
      set_now.push_back(map_events[0].dst);
      void'(map_events.pop_front());
    end
    if (set_now.size() > 1)
      covered(COV_ALARM_SAME_EDGE);

    // A set on the boundary edge wins, so the boundary is applied first and the sets after it.
    boundary = at_edge - epoch_start >= longint'(epoch_period);
    if (boundary) begin
      epoch++;
      epoch_start = at_edge;
      covered(COV_EPOCH_BOUNDARY);
      last_map_change = at_edge;
      for (int i = 0; i < 512; i++)
        if (map_valid[i]) begin
          if (map_count[i] == 0) begin
            map_valid[i] = 0;
            if (!contains(set_now, 9'(i)))
              covered(COV_MAP_EXPIRE);
          end else begin
            map_count[i]--;
          end
        end
    end
    foreach (set_now[i]) begin
      if (boundary)
        covered(COV_MAP_SET_AT_BOUNDARY);
      map_valid[set_now[i]] = 1;
      map_count[set_now[i]] = map_hold;
      last_map_change = at_edge;
    end

    for (int lane = 0; lane < 4; lane++)
      take_beat(lane, at_edge);
    for (int lane = 0; lane < 4; lane++)
      while (pending[lane].size() != 0 && pending[lane][0].read_edge == at_edge)
        update_tables(lane, pending[lane].pop_front());
  endfunction

  function automatic bit contains(logic [8:0] list [$], logic [8:0] value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  // FRAMING
  function automatic void take_beat(int lane, longint at_edge);
    if (!rx_tvalid[lane])
      return;
    last_activity = at_edge;
    case (frame_state[lane])
      0: begin
        beat0_data[lane] = rx_tdata[lane];
        beat0_user[lane] = rx_tuser[lane];
        if (last_tlast_edge[lane] == at_edge - 1)
          covered(COV_BACK_TO_BACK);
        beat0_edge[lane] = at_edge;
        if (rx_tlast[lane]) begin
          framing_count[lane]++;
          covered(COV_RUNT);
        end else begin
          frame_state[lane] = 1;
        end
      end
      1: begin
        if (rx_tlast[lane]) begin
          if (at_edge > beat0_edge[lane] + 1)
            covered(COV_BEAT_GAP);
          accept_packet(lane, at_edge, {rx_tdata[lane], beat0_data[lane]}, beat0_user[lane]);
          frame_state[lane] = 0;
        end else begin
          framing_count[lane]++;
          covered(COV_OVERLONG);
          frame_state[lane] = 2;
        end
      end
      default: begin
        if (rx_tlast[lane])
          frame_state[lane] = 0;
      end
    endcase
    if (rx_tlast[lane])
      last_tlast_edge[lane] = at_edge;
  endfunction

  // SIGNATURE AND MAP LOOKUP
  function automatic void accept_packet(int lane, longint last_edge, logic [511:0] payload, logic [95:0] tuser);
    packet_state_t packet;
    logic [15:0] src_port;
    logic [16:0] udp_len;
    int match_count;

    covered(COV_GOOD_PACKET);
    src_port = tuser_src_port(tuser);
    udp_len = {1'b0, tuser_udp_len(tuser)};
    packet.last_edge = last_edge;
    packet.tuser = tuser;
    packet.inspected = last_edge > e0 + CLEAR_CYCLES;
    packet.sig_hit = 0;
    packet.sig_class = 0;
    packet.port_hit = 0;
    match_count = 0;
    for (int c = 0; c < COMPARATORS; c++) begin
      logic [31:0] control;
      int index;
      bit port_match;
      bit data_match;
      bit length_ok;
      control = cmp_control[lane][c];
      index = int'(control[19:16]);
      port_match = control[31] && src_port == control[15:0];
      data_match = index != 15 && ((comparator_field(payload, index % 15) ^ cmp_pattern[lane][c]) & cmp_mask[lane][c]) == 0;
      length_ok = udp_len >= 17'(4 * index + 16);
      if (port_match)
        packet.port_hit = 1;
      if (port_match && data_match && !length_ok)
        covered(COV_SIG_SHORT_UDP);
      if (port_match && data_match && length_ok) begin
        if (match_count == 0)
          packet.sig_class = control[27:24];
        else
          covered(COV_SIG_CLASS_ORDER);
        match_count++;
        packet.sig_hit = 1;
      end
    end
    if (packet.sig_hit)
      covered(COV_SIG_HIT);
    else if (packet.port_hit)
      covered(COV_PORT_HIT_ONLY);
    packet.map_hit = map_valid[tuser_dst(tuser)];
    if (packet.map_hit)
      covered(COV_MAP_HIT);
    if ((last_edge + 1 - e0) % 2 == 0) begin
      packet.read_edge = last_edge + 1;
      covered(COV_EVEN_PHASE);
    end else begin
      packet.read_edge = last_edge + 2;
      covered(COV_ODD_PHASE);
    end
    pending[lane].push_back(packet);
  endfunction

  // TABLE UPDATE
  function automatic int decayed(int value, int elapsed, int width);
    if (elapsed >= width)
      return 0;
    return value >> elapsed;
  endfunction

  function automatic void update_tables(int lane, packet_state_t packet);
    logic [31:0] src_hash;
    logic [15:0] tag;
    int bank;
    int row;
    int count [2];
    int way;
    int updated;
    int dst_bank;
    int dst_row;
    longint reflector;
    longint total;
    longint udp_len;
    bit flag;
    bit halved;
    bit heavy;
    logic [1:0] action;
    logic [31:0] verdict;
    verdict_t entry;

    src_hash = tuser_src_hash(packet.tuser);
    tag = source_tag(src_hash);
    bank = int'(src_hash[9:8]);
    row = int'(src_hash[7:0]);
    dst_bank = int'(packet.tuser[8]);
    dst_row = int'(packet.tuser[7:0]);
    flag = 0;
    heavy = 0;
    updated = 0;

    if (packet.inspected) begin
      if (previous_read[lane] == packet.read_edge - 2 &&
          (previous_src_hash[lane][9:0] == src_hash[9:0] || previous_dst[lane] == packet.tuser[8:0]))
        covered(COV_SET_BYPASS);
      previous_read[lane] = packet.read_edge;
      previous_src_hash[lane] = src_hash;
      previous_dst[lane] = packet.tuser[8:0];

      // source
      for (int w = 0; w < 2; w++) begin
        int elapsed;
        elapsed = epoch - src_stamp[lane][bank][row][w];
        count[w] = decayed(src_value[lane][bank][row][w], elapsed, 10);
        if (elapsed > 0 && src_value[lane][bank][row][w] != 0)
          covered(count[w] == 0 ? COV_SRC_DECAY_ZERO : COV_SRC_DECAY);
      end
      if (src_tag[lane][bank][row][0] == tag) begin
        way = 0;
        updated = count[0] == 1023 ? 1023 : count[0] + 1;
        covered(COV_SRC_HIT);
      end else if (src_tag[lane][bank][row][1] == tag) begin
        way = 1;
        updated = count[1] == 1023 ? 1023 : count[1] + 1;
        covered(COV_SRC_HIT_WAY1);
      end else begin
        way = count[0] <= count[1] ? 0 : 1;
        updated = 1;
        covered(way == 0 ? COV_SRC_REPLACE_WAY0 : COV_SRC_REPLACE_WAY1);
      end
      if (updated == 1023 && count[way] == 1023)
        covered(COV_SRC_SATURATE);
      count[way] = updated;
      src_tag[lane][bank][row][way] = tag;
      for (int w = 0; w < 2; w++) begin
        src_value[lane][bank][row][w] = count[w];
        src_stamp[lane][bank][row][w] = epoch;
      end
      heavy = updated >= int'(src_threshold[lane]);

      // destination
      udp_len = longint'(tuser_udp_len(packet.tuser));
      begin
        int elapsed;
        elapsed = epoch - dst_stamp[lane][dst_bank][dst_row];
        reflector = decayed(int'(dst_reflector[lane][dst_bank][dst_row]), elapsed, 29);
        total = decayed(int'(dst_total[lane][dst_bank][dst_row]), elapsed, 29);
        if (elapsed > 0 && dst_total[lane][dst_bank][dst_row] != 0)
          covered(COV_DST_DECAY);
      end
      halved = total + udp_len > longint'(29'h1FFFFFFF);
      if (halved) begin
        reflector = reflector >> 1;
        total = total >> 1;
        covered(COV_DST_HALVE);
      end
      total += udp_len;
      if (packet.port_hit)
        reflector += udp_len;
      dst_reflector[lane][dst_bank][dst_row] = reflector;
      dst_total[lane][dst_bank][dst_row] = total;
      dst_stamp[lane][dst_bank][dst_row] = epoch;
      flag = reflector * 256 > longint'(dst_fraction[lane]) * total && total >= longint'(dst_min_total[lane]);
      if (reflector * 256 > longint'(dst_fraction[lane]) * total && total < longint'(dst_min_total[lane]))
        covered(COV_DST_MIN_TOTAL);
      if (flag)
        covered(COV_DST_FLAG);
      if (halved)
        covered(flag ? COV_DST_HALVE_FLAG : COV_DST_HALVE_NO_FLAG);

      if (flag)
        raise_alarm(lane, packet.read_edge + ALARM_DELAY, packet.tuser[8:0]);

      if (packet.map_hit && (packet.sig_hit || (packet.port_hit && heavy)))
        action = 2'd2;
      else if (packet.sig_hit || (packet.port_hit && heavy) || flag || (packet.map_hit && packet.port_hit))
        action = 2'd1;
      else
        action = 2'd0;
      covered(action == 2 ? COV_ACTION_DROP : action == 1 ? COV_ACTION_MARK : COV_ACTION_FORWARD);
      action_cases[(packet.sig_hit ? 16 : packet.port_hit ? 8 : 0) + heavy * 4 + flag * 2 + packet.map_hit] = 1;
    end else begin
      action = 2'd3;
      updated = 0;
      covered(COV_NOT_INSPECTED);
    end

    verdict = {tuser_tag(packet.tuser), action, packet.sig_hit, packet.sig_class, packet.port_hit, heavy, flag,
               packet.map_hit, 5'(updated > 31 ? 31 : updated)};
    entry.at_edge = packet.last_edge + LATENCY;
    entry.last_edge = packet.last_edge;
    entry.data = verdict;
    verdicts[lane].push_back(entry);
    pkt_count[lane]++;
    if (packet.sig_hit)
      sig_hit_count[lane]++;
    if (action == 2)
      drop_count[lane]++;
    if (case_mode)
      check_case_verdict(lane, entry);
  endfunction

  function automatic void raise_alarm(int lane, longint alarm_edge, logic [8:0] dst);
    map_event_t event_entry;
    int position;
    alarm_count[lane]++;
    covered(COV_ALARM);
    event_entry.at_edge = alarm_edge + MAP_DELAY;
    event_entry.lane = lane;
    event_entry.dst = dst;
    position = map_events.size();
    while (position > 0 && map_events[position - 1].at_edge > event_entry.at_edge)
      position--;
    map_events.insert(position, event_entry);
    if (case_mode)
      check_case_alarm(lane, alarm_edge, dst);
  endfunction

  // CASE FILE COMPARISON
  function automatic void check_case_verdict(int lane, verdict_t entry);
    if (case_verdicts[lane].size() == 0) begin
      check(CK_CASE_VERDICT, 0, $sformatf("lane %0d verdict at edge %0d is not in the case file", lane, entry.at_edge - e0));
      return;
    end
    check(CK_CASE_VERDICT, case_verdicts[lane][0].at_edge == entry.at_edge - e0 && case_verdicts[lane][0].data == entry.data,
          $sformatf("lane %0d case file has %h at edge %0d, reference has %h at edge %0d", lane,
                    case_verdicts[lane][0].data, case_verdicts[lane][0].at_edge, entry.data, entry.at_edge - e0));
    void'(case_verdicts[lane].pop_front());
  endfunction

  function automatic void check_case_alarm(int lane, longint alarm_edge, logic [8:0] dst);
    for (int i = 0; i < case_alarms.size(); i++)
      if (case_alarms[i].lane == lane && case_alarms[i].at_edge == alarm_edge - e0) begin
        check(CK_CASE_ALARM, case_alarms[i].dst == dst,
              $sformatf("lane %0d alarm at edge %0d: case file dst %0d, reference %0d", lane, alarm_edge - e0, case_alarms[i].dst, dst));
        case_alarms.delete(i);
        return;
      end
    check(CK_CASE_ALARM, 0, $sformatf("lane %0d alarm for dst %0d at edge %0d is not in the case file", lane, dst, alarm_edge - e0));
  endfunction

  function automatic void check_case_leftovers();
    for (int lane = 0; lane < 4; lane++)
      if (case_verdicts[lane].size() != 0)
        check(CK_CASE_VERDICT, 0, $sformatf("lane %0d: %0d case file verdicts never produced, first at edge %0d",
                                            lane, case_verdicts[lane].size(), case_verdicts[lane][0].at_edge));
    if (case_alarms.size() != 0)
      check(CK_CASE_ALARM, 0, $sformatf("%0d case file alarms never raised, first lane %0d edge %0d",
                                        case_alarms.size(), case_alarms[0].lane, case_alarms[0].at_edge));
  endfunction

  // QUERIES
  function automatic bit quiet(int margin);
    for (int lane = 0; lane < 4; lane++)
      if (pending[lane].size() != 0 || verdicts[lane].size() != 0 || frame_state[lane] != 0)
        return 0;
    return core_edge - last_activity > margin && map_events.size() == 0;
  endfunction

  function automatic bit near_boundary(int margin);
    return core_edge - epoch_start < margin || epoch_start + longint'(epoch_period) - core_edge < margin;
  endfunction

  function automatic longint next_boundary();
    return epoch_start + longint'(epoch_period);
  endfunction

  // REGISTERS
  // Returns 0 for ERROR and 1 for a register.
  function automatic int decode(logic [15:0] addr, logic [2:0] size);
    int word;
    if (size != 3'b010 || addr[1:0] != 2'b00)
      return 0;
    if (addr < 16'h1000)
      return addr <= SPINE_MAP_CLEAR || (addr >= SPINE_MAP_VALID && addr < SPINE_MAP_VALID + 64);
    if (addr >= 16'h5000)
      return 0;
    word = int'(addr[11:2]);
    if (word <= DST_MIN_TOTAL || (word >= PKT_COUNT && word <= FRAMING_ERROR_COUNT))
      return 1;
    if (word >= CMP_BASE && word < CMP_BASE + 8 * COMPARATORS && (word - CMP_BASE) % 8 <= CMP_CONTROL)
      return 1;
    return 0;
  endfunction

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data);
    int lane;
    int word;
    if (addr < 16'h1000) begin
      case (addr)
        SPINE_EPOCH_PERIOD: epoch_period = data < MIN_EPOCH_PERIOD ? MIN_EPOCH_PERIOD : data;
        SPINE_MAP_HOLD: map_hold = data[2:0];
        SPINE_MAP_SET: begin
          map_valid[data[8:0]] = 1;
          map_count[data[8:0]] = map_hold;
          last_map_change = core_edge;
        end
        SPINE_MAP_CLEAR: begin
          map_valid[data[8:0]] = 0;
          map_count[data[8:0]] = 0;
          last_map_change = core_edge;
        end
        default: ;
      endcase
      return;
    end
    lane = int'(addr[15:12]) - 1;
    word = int'(addr[11:2]);
    case (word)
      SRC_THRESHOLD: src_threshold[lane] = data[9:0];
      DST_FRACTION: dst_fraction[lane] = data[7:0];
      DST_MIN_TOTAL: dst_min_total[lane] = data[28:0];
      default: begin
        if (word >= CMP_BASE && word < CMP_BASE + 8 * COMPARATORS) begin
          int c;
          c = (word - CMP_BASE) / 8;
          case ((word - CMP_BASE) % 8)
            CMP_PATTERN_LO: cmp_pattern[lane][c][31:0] = data;
            CMP_PATTERN_HI: cmp_pattern[lane][c][63:32] = data;
            CMP_MASK_LO: cmp_mask[lane][c][31:0] = data;
            CMP_MASK_HI: cmp_mask[lane][c][63:32] = data;
            CMP_CONTROL: cmp_control[lane][c] = data & 32'h8F0F_FFFF;
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  // exact is cleared where the value depends on when in the transfer the core side reads it.
  function automatic logic [31:0] read_value(logic [15:0] addr, output bit exact);
    int lane;
    int word;
    exact = 1;
    if (addr < 16'h1000) begin
      if (addr >= SPINE_MAP_VALID && addr < SPINE_MAP_VALID + 64) begin
        logic [31:0] bits;
        for (int i = 0; i < 32; i++)
          bits[i] = map_valid[32 * int'(addr[5:2]) + i];
        exact = map_events.size() == 0 && core_edge - last_map_change > 64 && !near_boundary(64);
        return bits;
      end
      case (addr)
        SPINE_ID: return ID_VALUE;
        SPINE_EPOCH_PERIOD: return epoch_period;
        SPINE_EPOCH_COUNT: begin
          exact = !near_boundary(64);
          return 32'(epoch % 64);
        end
        SPINE_MAP_HOLD: return 32'(map_hold);
        default: return 0;
      endcase
    end
    lane = int'(addr[15:12]) - 1;
    word = int'(addr[11:2]);
    case (word)
      LANE_STATUS: begin
        exact = e0 >= 0 && (core_edge > e0 + CLEAR_CYCLES + 64 || core_edge < e0 + CLEAR_CYCLES - 64);
        return 32'(core_edge <= e0 + CLEAR_CYCLES);
      end
      SRC_THRESHOLD: return 32'(src_threshold[lane]);
      DST_FRACTION: return 32'(dst_fraction[lane]);
      DST_MIN_TOTAL: return 32'(dst_min_total[lane]);
      PKT_COUNT, SIG_HIT_COUNT, DROP_COUNT, ALARM_COUNT, FRAMING_ERROR_COUNT: begin
        exact = quiet(32);
        case (word)
          PKT_COUNT: return pkt_count[lane];
          SIG_HIT_COUNT: return sig_hit_count[lane];
          DROP_COUNT: return drop_count[lane];
          ALARM_COUNT: return alarm_count[lane];
          default: return framing_count[lane];
        endcase
      end
      default: begin
        int c;
        c = (word - CMP_BASE) / 8;
        case ((word - CMP_BASE) % 8)
          CMP_PATTERN_LO: return cmp_pattern[lane][c][31:0];
          CMP_PATTERN_HI: return cmp_pattern[lane][c][63:32];
          CMP_MASK_LO: return cmp_mask[lane][c][31:0];
          CMP_MASK_HI: return cmp_mask[lane][c][63:32];
          default: return cmp_control[lane][c];
        endcase
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    int word;
    if (addr < 16'h1000)
      case (addr)
        SPINE_ID: return ID_VALUE;
        SPINE_EPOCH_PERIOD: return MIN_EPOCH_PERIOD;
        SPINE_MAP_HOLD: return 3;
        default: return 0;
      endcase
    word = int'(addr[11:2]);
    case (word)
      LANE_STATUS: return 32'h1;
      SRC_THRESHOLD: return 32'h3FF;
      DST_FRACTION: return 32'h80;
      DST_MIN_TOTAL: return 32'h1FFFFFFF;
      default: return 0;
    endcase
  endfunction

endmodule
