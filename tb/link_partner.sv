// Link partner for one port

package link_partner_model;
  import line_format::*;

  typedef enum int {
    STATE_IDLE, STATE_SLOS1, STATE_SLOS2, STATE_TS1, STATE_TS2, STATE_DATA
  } partner_state_t;

  // One FEC block taken from a lane, descrambled
  class received_block;
    longint  number;
    bit      damaged;
    entry_t  entries[BLOCK_ENTRIES];
    realtime first_bit[BLOCK_ENTRIES];
  endclass

  class link_partner;
    // Settings
    int      port;
    bit      gen3 = 1;
    bit      single_lane;
    int      single_phys;
    bit      reversed;
    bit      enabled = 1;
    realtime warm_ns = 241;
    realtime hold_ns = 964;
    realtime timeout_ns = 7710;
    bit      freeze;
    partner_state_t freeze_state;
    int      idle_words_to_drop = 4;

    // Payload source
    bit      source_on;
    int      load_pct = 100;
    int      burst_words = -1;
    int      first_slot;
    longint  next_seq;
    longint  random_state = 64'h9E37_79B9_7F4A_7C15;

    // Words sent, by sequence number from sent_base
    longint  sent_base;
    longint  sent_serial[$];
    int      sent_session[$];

    // Block pairs sent, by serial from block_base
    longint  block_base;
    longint  block_first_seq[$];
    int      block_first_slot[$];
    int      block_words[$];

    // Time the last symbol of each block reached the DUT, over the lanes used
    realtime last_symbol_time[longint];
    int      last_symbol_lanes[longint];
    realtime lane_skew;
    longint  session_first_serial[int];

    // Transmit state, one for the port
    partner_state_t state = STATE_IDLE;
    realtime state_since;
    realtime hold_start = -1;
    bit      retrain_request;
    int      session;
    int      retrains;
    int      pattern_index;
    int      skip_position;
    int      entry_position;
    int      blocks_since_skip;
    longint  serial;
    bit [22:0] tx_lfsr[2];
    entry_t  tx_entries[2][BLOCK_ENTRIES];

    // Line blocks waiting for each physical lane
    bit [131:0] slot_bits[2][$];
    line_info_t slot_info[2][$];

    // Receive side of each physical lane, with the newest word at the top of the history
    bit [263:0] history[2];
    longint  history_base[2];
    realtime word_time[2][1024];
    longint  words_in[2];
    bit      locked[2];
    bit      inverted[2];
    longint  block_start[2];
    int      header_run[2][132];
    bit [63:0] header_window[2];
    int      idle_run[2];
    bit      dut_idle[2];
    bit      quiet_seen[2];
    int      count_train[2];
    int      count_ts[2];
    int      count_ts2[2];
    int      partner_lane[2];
    int      sync_gap[2];
    bit      framed[2];
    bit [22:0] rx_lfsr[2];
    int      rx_entry[2];
    int      rx_skips[2];
    int      rx_blocks_since_skip[2];
    longint  rx_number[2];
    received_block rx_current[2];
    received_block rx_done[2][$];

    // Port words received from the DUT, with the time of their first bit
    bit [63:0] dut_words[$];
    realtime dut_word_time[$];
    int      dut_blocks;

    // Faults seen in the DUT's stream
    int      errors;
    string   first_error;

    // Blocks that the DUT's transmitter may break while it runs dry, counted instead of failed
    bit      damage_allowed;
    int      damaged_blocks[2];
    int      damaged_pairs;

    function new(int port_number, longint seed);
      port = port_number;
      random_state = seed ^ (64'h5851_F42D_4C95_7F2D * (port_number + 1));
      if (random_state == 0) random_state = 1;
      for (int i = 0; i < 2; i++) begin
        partner_lane[i] = -1;
        sync_gap[i] = -1;
        rx_current[i] = new();
        history_base[i] = -264;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= 10) $display("ERROR far end of port %0d: %s (at %0.1f ns)", port, text, $realtime);
    endfunction

    function int random_below(int limit);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return int'((random_state >> 11) % longint'(limit));
    endfunction

    function bit lane_used(int phys);
      if (!enabled) return 0;
      if (single_lane) return phys == single_phys;
      return 1;
    endfunction

    function int logical_lane(int phys);
      return phys ^ int'(reversed);
    endfunction

    function int block_bits();
      return gen3 ? GEN3_BLOCK_BITS : GEN2_BLOCK_BITS;
    endfunction

    function bit all_used(int which);
      for (int i = 0; i < 2; i++) begin
        if (!lane_used(i)) continue;
        case (which)
          0: if (!locked[i]) return 0;
          1: if (count_train[i] < 8) return 0;
          2: if (count_ts[i] < 8) return 0;
          3: if (count_ts2[i] < 8) return 0;
          4: if (!framed[i]) return 0;
          5: if (!quiet_seen[i]) return 0;
          default: ;
        endcase
      end
      return 1;
    endfunction

    function bit lost_dut();
      for (int i = 0; i < 2; i++) begin
        if (lane_used(i) && (dut_idle[i] || !locked[i])) return 1;
      end
      return 0;
    endfunction

    // A frozen state keeps sending its set whatever the DUT does, and never times out
    function bit frozen();
      return freeze && state == freeze_state;
    endfunction

    function void enter(partner_state_t next);
      // A block cut short keeps its serial, so the next session starts a new one
      if (state == STATE_DATA && entry_position != 0) begin
        entry_position = 0;
        serial++;
      end
      if (next == STATE_IDLE) begin
        if (state != STATE_IDLE) retrains++;
        drop_lock(0);
        drop_lock(1);
        quiet_seen[0] = 0;
        quiet_seen[1] = 0;
      end
      state = next;
      state_since = $realtime;
      pattern_index = 0;
      hold_start = -1;
      if (next == STATE_DATA) begin
        session++;
        session_first_serial[session] = serial;
        skip_position = 0;
        entry_position = 0;
        blocks_since_skip = 0;
        tx_lfsr[0] = LFSR_START;
        tx_lfsr[1] = LFSR_START;
      end
    endfunction

    // Advance the training state at a slot boundary
    function void update_state();
      realtime now = $realtime;

      if (state != STATE_IDLE) begin
        if (!enabled || retrain_request) begin
          enter(STATE_IDLE);
        end else if (!frozen() && state != STATE_SLOS1 && lost_dut()) begin
          enter(STATE_IDLE);
        end else if (!frozen() && state != STATE_DATA && now - state_since > timeout_ns) begin
          enter(STATE_IDLE);
        end
      end
      retrain_request = 0;
      if (frozen()) return;

      case (state)
        STATE_IDLE:  if (enabled && now - state_since >= warm_ns && all_used(5)) enter(STATE_SLOS1);
        STATE_SLOS1: if (all_used(0)) enter(STATE_SLOS2);
        STATE_SLOS2: if (all_used(1)) enter(STATE_TS1);
        STATE_TS1:   if (all_used(2)) enter(STATE_TS2);
        STATE_TS2: begin
          if (all_used(3) && hold_start < 0) hold_start = now;
          if (hold_start >= 0 && now - hold_start >= hold_ns && all_used(4)) enter(STATE_DATA);
        end
        default: ;
      endcase
    endfunction

    // Take a payload word from the source, if it has one
    function bit take_word(input int slot, output bit [63:0] word);
      if (!source_on || burst_words == 0 || slot < first_slot) return 0;
      if (load_pct < 100 && random_below(100) >= load_pct) return 0;
      if (burst_words > 0) burst_words--;
      word = payload_word(port, 0, next_seq);
      sent_serial.push_back(serial);
      sent_session.push_back(session);
      if (block_first_seq[serial-block_base] < 0) begin
        block_first_seq[serial-block_base] = next_seq;
        block_first_slot[serial-block_base] = slot;
      end
      block_words[serial-block_base]++;
      next_seq++;
      return 1;
    endfunction

    // Fill the slots of the next block pair and encode both lanes
    function void stripe();
      bit [63:0] word;
      bit taken;
      entry_t idle_entry = '{tag: TAG_CONTROL, data: 64'b0};
      int lanes = single_lane ? 1 : 2;

      block_first_seq.push_back(-1);
      block_first_slot.push_back(-1);
      block_words.push_back(0);
      for (int e = 0; e < BLOCK_ENTRIES - 1; e++) begin
        for (int lane = 0; lane < 2; lane++) begin
          tx_entries[lane][e] = idle_entry;
          if (lane < lanes) begin
            taken = take_word(lanes == 2 ? 2 * e + lane : e, word);
            if (taken) tx_entries[lane][e] = '{tag: TAG_DATA, data: word};
          end
        end
      end

      // Entry 23 carries one word split across both lanes, or nothing
      tx_entries[0][23] = idle_entry;
      tx_entries[1][23] = idle_entry;
      taken = lanes == 2 ? take_word(2 * BLOCK_ENTRIES - 2, word) : 0;
      if (taken) begin
        tx_entries[0][23] = '{tag: TAG_DATA, data: {32'b0, word[31:0]}};
        tx_entries[1][23] = '{tag: TAG_DATA, data: {32'b0, word[63:32]}};
      end

      // Encode through a plain array, since a row of a two-dimensional array does not pass as inout in every simulator
      for (int lane = 0; lane < 2; lane++) begin
        entry_t entries[BLOCK_ENTRIES];
        entries = tx_entries[lane];
        fec_encode(entries);
        tx_entries[lane] = entries;
      end
    endfunction

    function int phys_of(int logical);
      if (single_lane) return single_phys;
      return logical ^ int'(reversed);
    endfunction

    function void push_slot(int phys, bit [131:0] bits, line_info_t info);
      slot_bits[phys].push_back(bits);
      slot_info[phys].push_back(info);
    endfunction

    function line_info_t make_info(line_kind_t kind);
      line_info_t info;
      info.kind = kind;
      info.bits = block_bits();
      info.serial = serial;
      info.entry = entry_position;
      info.skip_index = skip_position;
      return info;
    endfunction

    // One slot of the data state on every used lane
    function void data_slot(output bit [131:0] bits[2], output line_info_t info[2]);
      int per_block = gen3 ? 2 : 1;
      entry_t first, second;

      // SKIP ordered set: two SKIP blocks, then the SKIP_END with the seed
      if (skip_position < 3) begin
        for (int phys = 0; phys < 2; phys++) begin
          set_kind_t kind = skip_position < 2 ? SET_SKIP : SET_SKIP_END;
          first = '{tag: TAG_CONTROL, data: set_data(kind, 0, tx_lfsr[phys])};
          bits[phys] = pack_block(first, first, gen3);
          info[phys] = make_info(skip_position < 2 ? LINE_SKIP : LINE_SKIP_END);
        end
        skip_position++;
        return;
      end

      if (entry_position == 0) stripe();
      for (int logical = 0; logical < 2; logical++) begin
        int phys = phys_of(logical);
        first = tx_entries[logical][entry_position];
        first.data = scramble(tx_lfsr[phys], first.data);
        if (gen3) begin
          second = tx_entries[logical][entry_position+1];
          second.data = scramble(tx_lfsr[phys], second.data);
        end
        bits[phys] = pack_block(first, second, gen3);
        info[phys] = make_info(LINE_FEC);
        if (single_lane) break;
      end

      entry_position += per_block;
      if (entry_position == BLOCK_ENTRIES) begin
        entry_position = 0;
        serial++;
        blocks_since_skip++;
        if (blocks_since_skip == SKIP_INTERVAL) begin
          blocks_since_skip = 0;
          skip_position = 0;
        end
      end
    endfunction

    // Produce the next slot for both physical lanes
    function void make_slot();
      bit [131:0] bits[2];
      line_info_t info[2];
      set_kind_t kind;
      entry_t entry;

      update_state();
      for (int phys = 0; phys < 2; phys++) begin
        bits[phys] = 0;
        info[phys] = make_info(LINE_IDLE);
      end

      case (state)
        STATE_IDLE: ;
        STATE_DATA: data_slot(bits, info);
        default: begin
          case (state)
            STATE_SLOS1: kind = SET_SLOS1;
            STATE_SLOS2: kind = SET_SLOS2;
            STATE_TS1:   kind = SET_TS1;
            default:     kind = SET_TS2;
          endcase
          if (pattern_index == 0) kind = SET_SYNC;
          pattern_index = (pattern_index + 1) % 4;
          for (int phys = 0; phys < 2; phys++) begin
            entry = '{tag: TAG_CONTROL, data: set_data(kind, logical_lane(phys), 0)};
            bits[phys] = pack_block(entry, entry, gen3);
            info[phys] = make_info(LINE_TRAIN);
          end
        end
      endcase

      for (int phys = 0; phys < 2; phys++) begin
        if (!lane_used(phys)) begin
          bits[phys] = 0;
          info[phys] = make_info(LINE_IDLE);
        end
        push_slot(phys, bits[phys], info[phys]);
      end
    endfunction

    // Next line block for a physical lane
    function void next_block(int phys, output bit [131:0] bits, output line_info_t info);
      if (slot_bits[phys].size() == 0) make_slot();
      bits = slot_bits[phys].pop_front();
      info = slot_info[phys].pop_front();
    endfunction

    function bit in_framing_state();
      return state == STATE_TS2 || state == STATE_DATA;
    endfunction

    function void drop_lock(int phys);
      locked[phys] = 0;
      framed[phys] = 0;
      sync_gap[phys] = -1;
      count_train[phys] = 0;
      count_ts[phys] = 0;
      count_ts2[phys] = 0;
      header_window[phys] = 0;
      for (int offset = 0; offset < 132; offset++) header_run[phys][offset] = 0;
      rx_done[phys].delete();
    endfunction

    // Search every bit offset for eight valid headers and then a SYNC
    function void search(int phys);
      int length = block_bits();
      longint first = history_base[phys] + 232 - length + 1;
      int offset = int'(((first % longint'(length)) + longint'(length)) % longint'(length));
      bit [131:0] bits;
      entry_t entry;

      for (int j = 0; j < 32; j++) begin
        int at = 232 - length + 1 + j;
        if (header_valid(history[phys][at +: 4], gen3)) header_run[phys][offset]++;
        else header_run[phys][offset] = 0;
        if (header_run[phys][offset] >= 8) begin
          bits = 132'(history[phys] >> at);
          entry = unpack_entry(bits, 0, gen3);
          if (recognize(entry.data) == SET_SYNC || recognize(~entry.data) == SET_SYNC) begin
            drop_lock(phys);
            locked[phys] = 1;
            sync_gap[phys] = 0;
            inverted[phys] = recognize(entry.data) != SET_SYNC;
            block_start[phys] = first + j + length;
            return;
          end
        end
        offset = offset + 1 == length ? 0 : offset + 1;
      end
    endfunction

    // Check a completed FEC block from the DUT and queue it
    function void finish_block(int phys);
      received_block done = rx_current[phys];

      done.damaged = !fec_clean(done.entries);
      if (done.damaged && !damage_allowed) fail($sformatf("lane %0d block %0d has a nonzero FEC syndrome", phys, rx_number[phys]));
      if (done.damaged) damaged_blocks[phys]++;
      for (int e = 0; e < BLOCK_ENTRIES; e++) begin
        bit [63:0] data = done.entries[e].data;
        if (e == BLOCK_ENTRIES - 1 || done.damaged) data[63:32] = 0;
        if (done.damaged && done.entries[e].tag == TAG_CONTROL && data != 0) begin
          fail($sformatf("lane %0d damaged block %0d entry %0d is a control entry that is not idle", phys, rx_number[phys], e));
        end else if (done.damaged) begin
          continue;
        end else if (done.entries[e].tag != TAG_DATA && done.entries[e].tag != TAG_CONTROL) begin
          fail($sformatf("lane %0d block %0d entry %0d has tag %b", phys, rx_number[phys], e, done.entries[e].tag));
        end else if (done.entries[e].tag == TAG_CONTROL && data != 0) begin
          fail($sformatf("lane %0d block %0d entry %0d is a control entry that is not idle", phys, rx_number[phys], e));
        end
      end
      done.number = rx_number[phys];
      rx_number[phys]++;
      rx_done[phys].push_back(done);
      rx_current[phys] = new();
      unstripe();
    endfunction

    // Take the entries of one line block in framing order
    function void frame(int phys, bit [131:0] bits, longint position);
      int per_block = gen3 ? 2 : 1;
      entry_t entry = unpack_entry(bits, 0, gen3);
      set_kind_t kind = recognize(entry.data);
      longint bit_position;

      if (!framed[phys]) begin
        if (kind == SET_SKIP_END) begin
          framed[phys] = 1;
          rx_lfsr[phys] = entry.data[38:16];
          rx_entry[phys] = 0;
          rx_skips[phys] = 0;
          rx_blocks_since_skip[phys] = 0;
          rx_number[phys] = 0;
          rx_done[phys].delete();
        end
        return;
      end

      // A SKIP inside an FEC block ends it short, as the DUT's own receiver does
      if (rx_entry[phys] != 0 && (kind == SET_SKIP || kind == SET_SKIP_END)) begin
        if (!damage_allowed) fail($sformatf("lane %0d SKIP ordered set after %0d entries of an FEC block", phys, rx_entry[phys]));
        damaged_blocks[phys]++;
        rx_current[phys] = new();
        rx_entry[phys] = 0;
      end

      if (rx_entry[phys] == 0 && (kind == SET_SKIP || kind == SET_SKIP_END)) begin
        if (kind == SET_SKIP) begin
          rx_skips[phys]++;
          return;
        end
        if (entry.data[38:16] != rx_lfsr[phys]) fail($sformatf("lane %0d SKIP_END seed %h, expected %h", phys, entry.data[38:16], rx_lfsr[phys]));
        if (rx_skips[phys] != 2 && !damage_allowed) fail($sformatf("lane %0d SKIP ordered set with %0d SKIP blocks", phys, rx_skips[phys]));
        if (rx_blocks_since_skip[phys] != SKIP_INTERVAL && !damage_allowed) fail($sformatf("lane %0d SKIP ordered set after %0d FEC blocks", phys, rx_blocks_since_skip[phys]));

        // Number blocks by SKIP interval, so that a lane that lost a short block pairs up again
        rx_number[phys] = (rx_number[phys] + SKIP_INTERVAL - 1) / SKIP_INTERVAL * SKIP_INTERVAL;
        rx_skips[phys] = 0;
        rx_blocks_since_skip[phys] = 0;
        return;
      end
      if (rx_entry[phys] == 0 && rx_skips[phys] != 0) begin
        if (!damage_allowed) fail($sformatf("lane %0d SKIP blocks without a SKIP_END", phys));
        rx_skips[phys] = 0;
      end

      for (int index = 0; index < per_block; index++) begin
        entry = unpack_entry(bits, index, gen3);
        entry.data = scramble(rx_lfsr[phys], entry.data);
        bit_position = position + data_offset(index, gen3);
        rx_current[phys].entries[rx_entry[phys]] = entry;
        rx_current[phys].first_bit[rx_entry[phys]] = word_time[phys][bit_position[14:5]];
        rx_entry[phys]++;
      end
      if (rx_entry[phys] == BLOCK_ENTRIES) begin
        rx_entry[phys] = 0;
        rx_blocks_since_skip[phys]++;
        if (rx_blocks_since_skip[phys] > SKIP_INTERVAL && !damage_allowed) fail($sformatf("lane %0d sent no SKIP ordered set after %0d FEC blocks", phys, SKIP_INTERVAL));
        finish_block(phys);
      end
    endfunction

    // Training order of the sets that a lane sends, SYNC aside
    function int training_step(set_kind_t kind);
      case (kind)
        SET_SLOS1:    return 1;
        SET_SLOS2:    return 2;
        SET_TS1:      return 3;
        SET_TS2:      return 4;
        SET_SKIP:     return 5;
        SET_SKIP_END: return 5;
        default:      return 0;
      endcase
    endfunction

    function int training_step_of_state();
      return int'(state);
    endfunction

    // One locked line block
    function void take_block(int phys, bit [131:0] bits, longint position);
      entry_t entry;
      set_kind_t kind;

      header_window[phys] = {header_window[phys][62:0], !header_valid(bits[3:0], gen3)};
      if ($countones(header_window[phys]) >= 16) begin
        drop_lock(phys);
        return;
      end
      if (inverted[phys]) bits = ~bits;

      if (!framed[phys]) begin
        entry = unpack_entry(bits, 0, gen3);
        kind = recognize(entry.data);
        if (training_step(kind) > training_step_of_state() + 1) begin
          fail($sformatf("lane %0d received %s while in %s", phys, kind.name(), state.name()));
        end

        // Each SYNC is followed by exactly three blocks of the state's set
        if (kind == SET_SYNC) begin
          if (sync_gap[phys] >= 0 && sync_gap[phys] != 3) fail($sformatf("lane %0d sent %0d training blocks between two SYNCs", phys, sync_gap[phys]));
          sync_gap[phys] = 0;
        end else if (kind inside {SET_SLOS1, SET_SLOS2, SET_TS1, SET_TS2}) begin
          if (sync_gap[phys] >= 0) sync_gap[phys]++;
          if (sync_gap[phys] > 3) fail($sformatf("lane %0d sent %0d training blocks after a SYNC", phys, sync_gap[phys]));
        end else begin
          sync_gap[phys] = -1;
        end

        if (kind == SET_SLOS2 || kind == SET_TS1 || kind == SET_TS2) count_train[phys]++;
        if (kind == SET_TS1 || kind == SET_TS2) begin
          count_ts[phys]++;
          partner_lane[phys] = int'(entry.data[8]);
        end
        if (kind == SET_TS2) count_ts2[phys]++;
      end
      if (in_framing_state()) frame(phys, bits, position);
      else framed[phys] = 0;
    endfunction

    // A word from the DUT's transmitter, with the time it was launched
    function void receive_word(int phys, bit [31:0] word, bit idle, realtime launched);
      int length = block_bits();

      word_time[phys][words_in[phys][9:0]] = launched;
      words_in[phys]++;
      history[phys] = {word, history[phys][263:32]};
      history_base[phys] += 32;

      if (idle) begin
        quiet_seen[phys] = 1;
        idle_run[phys]++;
        if (idle_run[phys] >= idle_words_to_drop && !dut_idle[phys]) begin
          dut_idle[phys] = 1;
          drop_lock(phys);
        end
        return;
      end
      idle_run[phys] = 0;
      dut_idle[phys] = 0;

      // The receive side stays in reset while the far end is in IDLE
      if (state == STATE_IDLE) return;

      if (!locked[phys]) search(phys);
      while (locked[phys] && block_start[phys] + length <= history_base[phys] + 264) begin
        int at = int'(block_start[phys] - history_base[phys]);
        take_block(phys, 132'(history[phys] >> at), block_start[phys]);
        block_start[phys] += length;
      end
    endfunction

    // Merge block k of both lanes into port words in slot order
    function void unstripe();
      received_block lane_block[2];
      int lanes = single_lane ? 1 : 2;
      int order[2];

      if (single_lane) begin
        order[0] = single_phys;
      end else begin
        if (partner_lane[0] == partner_lane[1] || partner_lane[0] < 0 || partner_lane[1] < 0) begin
          if (rx_done[0].size() > 0 && rx_done[1].size() > 0) fail("the DUT's lanes sent no distinct lane numbers");
          return;
        end
        order[0] = partner_lane[0] == 0 ? 0 : 1;
        order[1] = 1 - order[0];
      end

      forever begin
        for (int lane = 0; lane < lanes; lane++) begin
          if (rx_done[order[lane]].size() == 0) return;
        end
        // Pair the lanes again after a short block by dropping the older head
        if (lanes == 2 && damage_allowed && rx_done[order[0]][0].number != rx_done[order[1]][0].number) begin
          damaged_pairs++;
          void'(rx_done[order[rx_done[order[0]][0].number < rx_done[order[1]][0].number ? 0 : 1]].pop_front());
          continue;
        end
        for (int lane = 0; lane < lanes; lane++) lane_block[lane] = rx_done[order[lane]].pop_front();
        if (lanes == 2 && lane_block[0].number != lane_block[1].number) begin
          fail($sformatf("lanes out of step: blocks %0d and %0d", lane_block[0].number, lane_block[1].number));
        end
        if (lane_block[0].damaged || (lanes == 2 && lane_block[1].damaged)) begin
          damaged_pairs++;
          continue;
        end
        dut_blocks++;
        for (int e = 0; e < BLOCK_ENTRIES - 1; e++) begin
          for (int lane = 0; lane < lanes; lane++) begin
            if (lane_block[lane].entries[e].tag == TAG_DATA) begin
              dut_words.push_back(lane_block[lane].entries[e].data);
              dut_word_time.push_back(lane_block[lane].first_bit[e]);
            end
          end
        end
        if (lanes == 2) begin
          bit first_data = lane_block[0].entries[23].tag == TAG_DATA;
          bit second_data = lane_block[1].entries[23].tag == TAG_DATA;
          if (first_data != second_data) fail("entry 23 carries payload on one lane only");
          if (first_data) begin
            dut_words.push_back({lane_block[1].entries[23].data[31:0], lane_block[0].entries[23].data[31:0]});
            dut_word_time.push_back(lane_block[0].first_bit[23]);
          end
        end else if (lane_block[0].entries[23].tag == TAG_DATA) begin
          fail("entry 23 carries payload in single-lane operation");
        end
      end
    endfunction

    function void note_last_symbol(longint block_serial, realtime seen);
      if (!last_symbol_time.exists(block_serial)) begin
        last_symbol_time[block_serial] = seen;
        last_symbol_lanes[block_serial] = 1;
      end else begin
        realtime spread = seen - last_symbol_time[block_serial];
        if (spread < 0) spread = -spread;
        if (spread > lane_skew) lane_skew = spread;
        if (seen > last_symbol_time[block_serial]) last_symbol_time[block_serial] = seen;
        last_symbol_lanes[block_serial]++;
      end
    endfunction

    function void retrain();
      retrain_request = 1;
    endfunction

    // Forget records of words and blocks before the given points
    function void release_words(longint seq);
      while (sent_base < seq && sent_serial.size() > 0) begin
        void'(sent_serial.pop_front());
        void'(sent_session.pop_front());
        sent_base++;
      end
    endfunction

    function void release_blocks(longint limit);
      while (block_base < limit && block_first_seq.size() > 0) begin
        last_symbol_time.delete(block_base);
        last_symbol_lanes.delete(block_base);
        void'(block_first_seq.pop_front());
        void'(block_first_slot.pop_front());
        void'(block_words.pop_front());
        block_base++;
      end
    endfunction

  endclass

endpackage
