// Lane channel model

package channel_model;
  import line_format::*;

  typedef struct packed {
    longint   serial;
    int       entry;
    int       byte_index;
    bit [7:0] mask;
  } byte_fault_t;

  class channel;
    localparam int RING_BITS = 8192;

    // Line settings
    bit gen3 = 1;
    bit invert;
    int delay_bits;
    int pending_delay = -1;
    int pending_slip;

    // Block faults waiting to be applied
    int header_faults;
    int header_spacing = 1;
    int header_countdown;
    bit header_one_kind;
    line_kind_t header_kind;
    int skip_adds;
    int skip_drops;
    int seed_faults;
    int seed_bit;
    int set_replacements;
    bit replace_set_end;
    byte_fault_t byte_faults[$];

    // Bytes to invert in every training block of a set, by set kind
    bit [7:0] set_damage[int];

    // What was applied
    int headers_corrupted;
    int skips_added;
    int skips_dropped;
    int seeds_corrupted;
    int sets_replaced;
    longint replaced_serial;
    int sets_damaged;
    int train_delivered;
    int codeword_bytes[longint];
    bit codeword_touched[longint];

    // Line bits by their position in the sent stream
    bit     ring_value[RING_BITS];
    bit     ring_idle[RING_BITS];
    longint written;
    longint sent;
    longint next_out;
    longint last_busy = -1;

    // Last-symbol marks: stream position and block serial
    longint mark_position[$];
    longint mark_serial[$];
    longint seen_serial[$];
    realtime seen_time[$];

    // Last bits of training blocks that a receiver can count, after damage
    longint train_position[$];

    function new(bit gen3_rate);
      gen3 = gen3_rate;
    endfunction

    function bit needs_block();
      return written < sent + 32;
    endfunction

    // Count one corrupted codeword byte of block serial
    function void touch(longint serial, int codeword_index, int position);
      longint key = (serial << 9) | longint'(codeword_index << 8) | longint'(position);
      longint word = (serial << 1) | longint'(codeword_index);
      if (codeword_touched.exists(key)) return;
      codeword_touched[key] = 1;
      if (codeword_bytes.exists(word)) codeword_bytes[word]++;
      else codeword_bytes[word] = 1;
    endfunction

    // 0 clean, 1 correctable, 2 uncorrectable, as sent for block serial
    function int verdict(longint serial, output int corrected);
      int result = 0;
      corrected = 0;
      for (int c = 0; c < 2; c++) begin
        longint word = (serial << 1) | longint'(c);
        if (!codeword_bytes.exists(word)) continue;
        if (codeword_bytes[word] == 1) begin
          corrected++;
          if (result == 0) result = 1;
        end else begin
          result = 2;
        end
      end
      return result;
    endfunction

    function void write_bits(bit [131:0] bits, int count, bit idle);
      for (int i = 0; i < count; i++) begin
        ring_value[written[12:0]] = bits[i];
        ring_idle[written[12:0]] = idle;
        written++;
      end
      if (!idle) last_busy = written - 1;
    endfunction

    // Corrupt one header bit so that the first tag reads 11
    function bit [131:0] break_header(bit [131:0] bits, line_info_t info);
      bits[bits[0] ? 1 : 0] = 1'b1;
      if (info.kind == LINE_FEC) touch(info.serial, ((info.entry / 4) % 2), 96 + (info.entry / 8));
      headers_corrupted++;
      return bits;
    endfunction

    // SLOS2, TS1 and TS2 count towards training, and a header error doesn't hide them
    function bit counted_set(bit [131:0] bits, int index);
      set_kind_t kind = recognize(unpack_entry(bits, index, gen3).data);
      return kind == SET_SLOS2 || kind == SET_TS1 || kind == SET_TS2;
    endfunction

    // Apply the block faults, then queue the block for the line
    function void push_block(bit [131:0] bits, line_info_t info);
      int per_block = gen3 ? 2 : 1;
      bit idle = info.kind == LINE_IDLE;

      // Resize SKIP ordered sets, keeping at least one SKIP
      if (info.kind == LINE_SKIP && info.skip_index == 0 && skip_drops > 0) begin
        skip_drops--;
        skips_dropped++;
        return;
      end

      // Replace the first SKIP block, or the SKIP_END block, of a SKIP ordered set by a control block
      // that is no ordered set, with every data bit of both entries inverted
      if (set_replacements > 0 && (replace_set_end ? info.kind == LINE_SKIP_END : info.kind == LINE_SKIP && info.skip_index == 0)) begin
        for (int index = 0; index < per_block; index++) begin
          for (int b = 0; b < 64; b++) bits[data_offset(index, gen3) + b] = ~bits[data_offset(index, gen3) + b];
        end
        set_replacements--;
        sets_replaced++;
        replaced_serial = info.serial;
      end

      // Flip one seed bit in every entry of the SKIP_END
      if (info.kind == LINE_SKIP_END && seed_faults > 0) begin
        int first = data_offset(0, gen3) + 16 + seed_bit;
        int second = data_offset(1, gen3) + 16 + seed_bit;
        seed_faults--;
        seeds_corrupted++;
        bits[first] = ~bits[first];
        if (gen3) bits[second] = ~bits[second];
      end

      // Damage chosen bytes of both entries of a training block
      if (info.kind == LINE_TRAIN) begin
        int kind = int'(recognize(unpack_entry(bits, 0, gen3).data));
        if (set_damage.exists(kind)) begin
          for (int index = 0; index < per_block; index++) begin
            for (int k = 0; k < 8; k++) begin
              if (set_damage[kind][k]) bits[data_offset(index, gen3) + 8 * k +: 8] = ~bits[data_offset(index, gen3) + 8 * k +: 8];
            end
          end
          sets_damaged++;
        end
      end

      // Flip chosen data bytes of FEC entries
      if (info.kind == LINE_FEC) begin
        foreach (byte_faults[i]) begin
          if (byte_faults[i].serial != info.serial) continue;
          if (byte_faults[i].entry < info.entry || byte_faults[i].entry >= info.entry + per_block) continue;
          for (int b = 0; b < 8; b++) begin
            int at = data_offset(byte_faults[i].entry - info.entry, gen3) + 8 * byte_faults[i].byte_index + b;
            if (byte_faults[i].mask[b]) bits[at] = ~bits[at];
          end
          touch(info.serial, byte_faults[i].byte_index % 2, 4 * byte_faults[i].entry + byte_faults[i].byte_index / 2);
        end
      end

      // Corrupt headers at a spacing
      if (header_faults > 0 && !idle && (!header_one_kind || info.kind == header_kind)) begin
        if (header_countdown > 0) begin
          header_countdown--;
        end else begin
          bits = break_header(bits, info);
          header_faults--;
          header_countdown = header_spacing - 1;
        end
      end

      write_bits(bits, info.bits, idle);
      if (info.kind == LINE_TRAIN && (counted_set(bits, 0) || (gen3 && counted_set(bits, 1)))) train_position.push_back(written - 1);

      // Repeat a SKIP block
      if (info.kind == LINE_SKIP && skip_adds > 0) begin
        skip_adds--;
        skips_added++;
        write_bits(bits, info.bits, idle);
      end

      // Mark the last bit of each FEC block
      if (info.kind == LINE_FEC && info.entry + per_block == BLOCK_ENTRIES) begin
        mark_position.push_back(written - 1);
        mark_serial.push_back(info.serial);
      end
    endfunction

    // Put the next word on the line
    function void pop_word(output bit [31:0] word, output bit idle, input realtime now);
      longint position;
      int busy = 0;

      // Move the read point only while nothing is in flight
      if (pending_delay >= 0 && last_busy < next_out) begin
        next_out = sent - pending_delay;
        delay_bits = pending_delay;
        pending_delay = -1;
      end
      if (pending_slip != 0) begin
        next_out += pending_slip;
        pending_slip = 0;
      end

      for (int i = 0; i < 32; i++) begin
        position = next_out + i;
        if (position < 0 || ring_idle[position[12:0]]) begin
          word[i] = 1'b0;
        end else begin
          word[i] = ring_value[position[12:0]] ^ invert;
          busy++;
        end
      end
      idle = busy == 0;
      next_out += 32;
      sent += 32;

      // Count the countable training blocks delivered since the line was last idle
      if (idle) train_delivered = 0;
      while (train_position.size() > 0 && train_position[0] < next_out) begin
        if (!idle) train_delivered++;
        void'(train_position.pop_front());
      end

      while (mark_position.size() > 0 && mark_position[0] < next_out) begin
        seen_serial.push_back(mark_serial.pop_front());
        seen_time.push_back(now);
        void'(mark_position.pop_front());
      end
    endfunction

  endclass

endpackage
