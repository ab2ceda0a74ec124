// Almond-WCD reference model

package wcd_ref_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int BUCKETS = 512;
  localparam int WAYS = 2;
  localparam int COMMIT_DEPTH = 128;
  localparam int LOG_DEPTH = 64;

  // operations
  localparam bit [1:0] OP_NONE = 2'd0;
  localparam bit [1:0] OP_INSERT = 2'd1;
  localparam bit [1:0] OP_MODIFY = 2'd2;
  localparam bit [1:0] OP_INVALIDATE = 2'd3;

  // response statuses
  localparam bit [3:0] ST_STORED = 4'd0;
  localparam bit [3:0] ST_UPDATED = 4'd1;
  localparam bit [3:0] ST_REMOVED = 4'd2;
  localparam bit [3:0] ST_ABSENT = 4'd3;
  localparam bit [3:0] ST_FULL = 4'd4;
  localparam bit [3:0] ST_MALFORMED = 4'd5;
  localparam bit [3:0] ST_PEER_RESET = 4'd6;

  // flit kinds
  localparam bit [1:0] KIND_IDLE = 2'd0;
  localparam bit [1:0] KIND_RECORD = 2'd1;
  localparam bit [1:0] KIND_RESEND = 2'd2;
  localparam bit [1:0] KIND_START = 2'd3;

  localparam bit [63:0] RESTORE_END = 64'hFFFF_FFFF_FFFF_FFF0;

  // link states
  localparam int LINK_DOWN = 0;
  localparam int LINK_SEEN = 1;
  localparam int LINK_UP = 2;
  localparam int LINK_MAINTENANCE = 3;

  typedef struct packed {
    bit [1:0]  kind;
    bit [1:0]  op;
    bit [31:0] seq;
    bit [63:0] entry;
    bit [11:0] ack;
    bit [31:0] crc;
  } flit_t;

  typedef struct {
    bit [1:0]  op;
    bit [63:0] entry;
  } record_t;

  // CRC-32, byte table, most significant byte first
  bit [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      bit [31:0] remainder;
      remainder = 32'(value) << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (remainder[31]) begin
          remainder = (remainder << 1) ^ 32'h04C1_1DB7;
        end else begin
          remainder = remainder << 1;
        end
      end
      crc_table[value] = remainder;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc32_bytes(bit [7:0] bytes[$]);
    bit [31:0] crc;
    if (!crc_table_ready) build_crc_table();
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = (crc << 8) ^ crc_table[crc[31:24] ^ bytes[i]];
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] body_crc(bit [111:0] body);
    bit [7:0] bytes[$];
    for (int i = 13; i >= 0; i--) begin
      bytes.push_back(body[i*8 +: 8]);
    end
    return crc32_bytes(bytes);
  endfunction

  // check the CRC against the CRC-32/BZIP2 check value
  function automatic bit crc_self_test();
    bit [7:0] text[$];
    string digits = "123456789";
    for (int i = 0; i < digits.len(); i++) begin
      text.push_back(digits[i]);
    end
    if (crc32_bytes(text) != 32'hFC89_1918) return 0;
    if (body_crc(112'h0) != 32'hE39E_DD8B) return 0;
    return body_crc({2'b11, 110'h0}) == 32'h383A_5BB5;
  endfunction

  // entry fields
  function automatic bit [45:0] key_of(bit [63:0] entry);
    return entry[63:18];
  endfunction

  function automatic bit [3:0] state_of(bit [63:0] entry);
    return entry[3:0];
  endfunction

  function automatic bit [11:0] hash_of_key(bit [45:0] key);
    bit [11:0] folded;
    folded = key[11:0];
    folded ^= key[23:12];
    folded ^= key[35:24];
    folded ^= {2'b00, key[45:36]};
    return folded;
  endfunction

  function automatic int slice_of(bit [63:0] entry);
    bit [11:0] hash = hash_of_key(key_of(entry));
    return int'(hash[2:0]);
  endfunction

  function automatic int bucket_of(bit [63:0] entry);
    bit [11:0] hash = hash_of_key(key_of(entry));
    return int'(hash[11:3]);
  endfunction

  // Make a key that hashes to the given slice and bucket by fixing its low twelve bits.
  function automatic bit [45:0] key_for(bit [45:0] seed, int slice, int bucket);
    bit [11:0] wanted;
    bit [45:0] key;
    wanted = {bucket[8:0], slice[2:0]};
    key = seed;
    key[11:0] = wanted ^ key[23:12] ^ key[35:24] ^ {2'b00, key[45:36]};
    return key;
  endfunction

  function automatic bit [63:0] make_entry(bit [45:0] key, bit [13:0] slot, bit [3:0] state);
    return {key, slot, state};
  endfunction

  // host command fields
  function automatic bit [127:0] make_command(bit [1:0] op, bit [15:0] tag, bit [45:0] reserved, bit [63:0] entry);
    return {op, tag, reserved, entry};
  endfunction

  function automatic bit command_malformed(bit [127:0] command);
    bit [1:0] op = command[127:126];
    if (op == OP_NONE) return 1;
    if (command[109:64] != 0) return 1;
    if ((op == OP_INSERT || op == OP_MODIFY) && command[3:0] == 0) return 1;
    return 0;
  endfunction

  // flits
  function automatic flit_t make_flit(bit [1:0] kind, bit [1:0] op, bit [31:0] seq, bit [63:0] entry, bit [11:0] ack);
    flit_t flit;
    flit.kind = kind;
    flit.op = op;
    flit.seq = seq;
    flit.entry = entry;
    flit.ack = ack;
    flit.crc = body_crc({kind, op, seq, entry, ack});
    return flit;
  endfunction

  function automatic bit flit_crc_ok(flit_t flit);
    return flit.crc == body_crc({flit.kind, flit.op, flit.seq, flit.entry, flit.ack});
  endfunction

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      KIND_IDLE: return "idle";
      KIND_RECORD: return "record";
      KIND_RESEND: return "resend";
      default: return "start";
    endcase
  endfunction

  function automatic string flit_text(flit_t flit);
    return $sformatf("%s op %0d seq %0d entry %016h ack %03h crc %08h", kind_name(flit.kind), flit.op, flit.seq,
                     flit.entry, flit.ack, flit.crc);
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_STORED: return "stored";
      ST_UPDATED: return "updated";
      ST_REMOVED: return "removed";
      ST_ABSENT: return "absent";
      ST_FULL: return "full";
      ST_MALFORMED: return "malformed";
      ST_PEER_RESET: return "peer-reset";
      default: return $sformatf("status-%0d", status);
    endcase
  endfunction

  // Signed distance a - b of two sequence numbers modulo 2^32.
  function automatic int seq_distance(bit [31:0] a, bit [31:0] b);
    return int'(a - b);
  endfunction

  // An ack value covers sequence s when (ack - s) mod 4096 is below the commit depth.
  function automatic bit ack_covers(bit [11:0] ack, bit [31:0] seq);
    bit [11:0] distance = ack - seq[11:0];
    return int'(distance) < COMMIT_DEPTH;
  endfunction

  // One side's directory: two-way buckets, eight slices
  class wcd_directory;
    bit [63:0] ways [SLICES*BUCKETS][WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (ways[index, way]) ways[index][way] = 0;
    endfunction

    function void clear_slice(int slice);
      for (int index = slice * BUCKETS; index < (slice + 1) * BUCKETS; index++) begin
        for (int way = 0; way < WAYS; way++) ways[index][way] = 0;
      end
    endfunction

    static function int index_of(bit [63:0] entry);
      return slice_of(entry) * BUCKETS + bucket_of(entry);
    endfunction

    function int find(bit [63:0] entry);
      int index = index_of(entry);
      for (int way = 0; way < WAYS; way++) begin
        if (ways[index][way][3:0] != 0 && ways[index][way][63:18] == entry[63:18]) return way;
      end
      return -1;
    endfunction

    // Apply one update and return its status.
    function bit [3:0] apply(bit [1:0] op, bit [63:0] entry);
      int index = index_of(entry);
      int match = find(entry);
      case (op)
        OP_INSERT: begin
          if (match >= 0) begin
            ways[index][match] = entry;
            return ST_UPDATED;
          end
          for (int way = 0; way < WAYS; way++) begin
            if (ways[index][way][3:0] == 0) begin
              ways[index][way] = entry;
              return ST_STORED;
            end
          end
          return ST_FULL;
        end
        OP_MODIFY: begin
          if (match < 0) return ST_ABSENT;
          ways[index][match] = entry;
          return ST_UPDATED;
        end
        OP_INVALIDATE: begin
          if (match < 0) return ST_ABSENT;
          ways[index][match] = 0;
          return ST_REMOVED;
        end
        default: return ST_MALFORMED;
      endcase
    endfunction

    function bit holds(bit [63:0] entry);
      int match = find(entry);
      return match >= 0 && ways[index_of(entry)][match] == entry;
    endfunction

    function bit [63:0] lookup(bit [63:0] entry);
      int match = find(entry);
      return match >= 0 ? ways[index_of(entry)][match] : 64'h0;
    endfunction

    function int count();
      int total = 0;
      foreach (ways[index, way]) if (ways[index][way][3:0] != 0) total++;
      return total;
    endfunction

    function int count_slice(int slice);
      int total = 0;
      for (int index = slice * BUCKETS; index < (slice + 1) * BUCKETS; index++) begin
        for (int way = 0; way < WAYS; way++) if (ways[index][way][3:0] != 0) total++;
      end
      return total;
    endfunction

    // valid ways in slice, bucket and way order
    function void list(ref bit [63:0] entries[$]);
      entries.delete();
      foreach (ways[index, way]) if (ways[index][way][3:0] != 0) entries.push_back(ways[index][way]);
    endfunction

    function void copy_from(wcd_directory other);
      ways = other.ways;
    endfunction

    // Compare bucket contents as sets, since a restore may place a key in the other way.
    function int differences(wcd_directory other, output string first);
      int total = 0;
      first = "";
      for (int index = 0; index < SLICES * BUCKETS; index++) begin
        bit [63:0] mine[$];
        bit [63:0] theirs[$];
        for (int way = 0; way < WAYS; way++) begin
          if (ways[index][way][3:0] != 0) mine.push_back(ways[index][way]);
          if (other.ways[index][way][3:0] != 0) theirs.push_back(other.ways[index][way]);
        end
        mine.sort();
        theirs.sort();
        if (mine != theirs) begin
          if (total == 0) begin
            first = $sformatf("slice %0d bucket %0d: %p against %p", index / BUCKETS, index % BUCKETS, mine, theirs);
          end
          total++;
        end
      end
      return total;
    endfunction
  endclass

  typedef struct {
    bit [15:0] tag;
    bit [1:0]  op;
    bit [63:0] entry;
    bit [3:0]  status;
    bit        malformed;
    bit        may_peer_reset;
    bit        restarted;
    longint    accepted;
  } command_t;

  typedef struct {
    bit [15:0] tag;
    bit [3:0]  status;
    bit [31:0] seq;
    bit        may_peer_reset;
    bit        must_peer_reset;
    bit        acked;
    longint    accepted;
  } response_t;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_RESTORE = 1;
  localparam int PHASE_RESYNC = 2;
  localparam int PHASE_SERVICE = 3;

  // Expected behaviour of one controller, seen at its ports: it takes host commands and the
  // partner's flits, and predicts responses, records and acks.
  class wcd_ref_model;
    wcd_directory local_dir;
    wcd_directory applied_dir;
    wcd_directory mirror_dir;
    string errors[$];

    // receiver
    int        link_state;
    bit        start_received;
    bit [31:0] rx_expected;
    bit        gap_open;
    longint    gap_closed;
    longint    duplicate_seen;
    bit [11:0] last_ack;
    bit        ack_sent;
    bit        partner_restore_done;
    bit        directory_lost;
    bit [7:0]  mirror_cleared;
    bit        kept;
    longint    kept_cycle;
    bit [31:0] start_seq;
    longint    down_start;
    int        resend_interval = 256;
    int        crc_errors;
    int        partner_restarts;
    longint    restart_cycle;
    bit        restart_kept;
    longint    peer_reset_cycle;
    longint    now;
    int        records_accepted;

    // transmitter
    bit [31:0] next_seq;
    record_t   sent [bit [31:0]];
    bit        unsent_walk [bit [31:0]];
    bit        in_replay;
    bit [31:0] last_record_seq;
    bit        any_record;
    int        replays;
    int        replayed_records;
    command_t  pending[$];
    response_t responses[$];

    // restore and resync phases
    wcd_directory restore_source;
    int           phase;
    int           cut_phase;
    bit           restore_allowed [bit [63:0]];
    bit           restore_required [bit [63:0]];
    bit           restore_sent [bit [63:0]];
    bit           resync_sent [bit [63:0]];
    int           restore_records;
    int           resync_records;
    int           service_entries;

    function new();
      local_dir = new();
      applied_dir = new();
      mirror_dir = new();
      restore_source = new();
      core_reset();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // core reset clears the directory, the sequence numbers and every outstanding command
    function void core_reset();
      local_dir.clear();
      applied_dir.clear();
      mirror_dir.clear();
      link_state = LINK_DOWN;
      down_start = -1;
      ack_sent = 0;
      duplicate_seen = -1000;
      gap_closed = -1000;
      start_received = 0;
      rx_expected = 0;
      gap_open = 0;
      partner_restore_done = 0;
      directory_lost = 1;
      mirror_cleared = 8'hFF;
      kept = 0;
      next_seq = 0;
      sent.delete();
      unsent_walk.delete();
      in_replay = 0;
      any_record = 0;
      pending.delete();
      responses.delete();
      phase = PHASE_NONE;
      cut_phase = PHASE_NONE;
    endfunction

    // BIST erases both directories of the slices tested and marks the directory lost. The kept flag
    // and the expected sequence survive, so the partner replays what was dropped in maintenance. A
    // mask of 0 runs no BIST and changes nothing.
    function void erase_directories(bit [7:0] mask);
      if (mask == 0) return;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (mask[slice]) begin
          local_dir.clear_slice(slice);
          applied_dir.clear_slice(slice);
          mirror_dir.clear_slice(slice);
        end
      end
      directory_lost = 1;
      mirror_cleared |= mask;
    endfunction

    // Maintenance takes the link down silently. Every flit is dropped until the first link start after it.
    function void enter_maintenance();
      link_state = LINK_MAINTENANCE;
      start_received = 0;
      gap_open = 0;
      partner_restore_done = 0;
      phase = PHASE_NONE;
    endfunction

    // The design learns of a partner restart a few cycles after the link start reaches its port.
    function bit in_service(int lag);
      if (lag > 0 && partner_restarts != 0 && now - restart_cycle <= lag) return 1;
      return link_state == LINK_UP && partner_restore_done;
    endfunction

    // host command accepted at the port
    function void accept_command(bit [127:0] command, longint cycle);
      command_t item;
      item.tag = command[125:110];
      item.malformed = command_malformed(command);
      item.op = item.malformed ? OP_NONE : command[127:126];
      item.entry = item.malformed ? 64'h0 : command[63:0];
      item.status = item.malformed ? ST_MALFORMED : local_dir.apply(command[127:126], command[63:0]);
      item.may_peer_reset = 0;
      item.restarted = 0;
      item.accepted = cycle;
      pending.push_back(item);
    endfunction

    // partner flit taken at peer_rx
    function void receive(flit_t flit);
      if (!flit_crc_ok(flit)) begin
        crc_errors++;
        return;
      end
      case (link_state)
        LINK_MAINTENANCE: ;
        LINK_DOWN: begin
          // A seen link start in the first interval of DOWN can only be an answer from before the restart.
          if (flit.kind == KIND_START && down_start >= 0 && !(flit.op[0] && now - down_start < resend_interval)) begin
            take_start(flit);
            start_received = 1;
            if (flit.op[0]) begin
              enter_up();
            end else begin
              link_state = LINK_SEEN;
            end
          end
        end
        LINK_SEEN: begin
          if (flit.kind == KIND_START && !flit.op[0]) begin
            if (!flit.op[1]) mark_peer_reset();
            take_start(flit);
          end else begin
            enter_up();
            receive_up(flit);
          end
        end
        default: receive_up(flit);
      endcase
    endfunction

    function void receive_up(flit_t flit);
      if (flit.kind != KIND_START) take_ack(flit.ack);
      case (flit.kind)
        KIND_START: begin
          if (!flit.op[0]) partner_restart(flit);
        end
        KIND_RECORD: begin
          int distance = seq_distance(flit.seq, rx_expected);
          if (distance == 0) begin
            accept_record(flit.op, flit.entry, flit.seq);
            rx_expected++;
            if (gap_open) gap_closed = now;
            gap_open = 0;
          end else if (distance > 0) begin
            gap_open = 1;
          end else begin
            duplicate_seen = now;
          end
        end
        default: ;
      endcase
    endfunction

    // A link start is taken in DOWN or SEEN, or as a partner restart. When both sides kept their
    // state the expected sequence stays, because the partner replays the records that were dropped.
    function void take_start(flit_t flit);
      start_seq = flit.seq;
      if (!(flit.op[1] && kept)) rx_expected = flit.seq;
      gap_open = 0;
    endfunction

    function void accept_record(bit [1:0] op, bit [63:0] entry, bit [31:0] seq);
      records_accepted++;
      if (op != OP_NONE) begin
        // Drop updates to an emptied mirror slice until the partner's end marker. The resync after
        // it rewrites the slice, and a replayed insert stored now could hold a way the resync needs.
        if (mirror_cleared[slice_of(entry)]) return;

        // Replays after a kept restart can change the mirror while the restore walks it.
        if (phase == PHASE_RESTORE && mirror_dir.find(entry) >= 0) restore_required.delete(mirror_dir.lookup(entry));
        void'(mirror_dir.apply(op, entry));
        if (op != OP_INVALIDATE) restore_allowed[entry] = 1;
      end else if (entry == RESTORE_END) begin
        // An end marker from before the last link start was replayed after a kept restart.
        if (seq_distance(seq, start_seq) >= 0) begin
          partner_restore_done = 1;
          directory_lost = 0;
          mirror_cleared = 8'h00;
        end
      end else if (entry[3:0] != 0) begin
        if (directory_lost) begin
          void'(local_dir.apply(OP_INSERT, entry));
          void'(applied_dir.apply(OP_INSERT, entry));
        end
      end else if (entry != 0) begin
        error($sformatf("partner record with op 0 and entry %016h is neither a restore, an end marker nor a placeholder", entry));
      end
    endfunction

    // Acks are cumulative, so mark every response whose record the ack covers.
    function void take_ack(bit [11:0] ack);
      foreach (responses[i]) begin
        if (!responses[i].acked && ack_covers(ack, responses[i].seq)) responses[i].acked = 1;
      end
    endfunction

    // A link start with the seen bit clear while up: the partner restarted. Outstanding records
    // stay open when the partner kept its state, and are replayed and answered normally.
    function void partner_restart(flit_t flit);
      partner_restarts++;
      restart_cycle = now;
      restart_kept = flit.op[1];
      link_state = LINK_SEEN;
      take_start(flit);
      partner_restore_done = 0;
      cut_phase = phase == PHASE_RESTORE || phase == PHASE_RESYNC ? phase : PHASE_NONE;
      phase = PHASE_NONE;
      foreach (pending[i]) pending[i].restarted = 1;
      if (!restart_kept) mark_peer_reset();
    endfunction

    // The partner lost its state: every update that it had not acknowledged may answer peer reset.
    function void mark_peer_reset();
      peer_reset_cycle = now;
      foreach (responses[i]) begin
        if (responses[i].acked) continue;
        responses[i].may_peer_reset = 1;
        responses[i].must_peer_reset = 1;
      end
      foreach (pending[i]) pending[i].may_peer_reset = 1;
    endfunction

    function void enter_up();
      bit [63:0] entries[$];
      link_state = LINK_UP;
      kept = 1;
      kept_cycle = now;
      phase = PHASE_RESTORE;
      cut_phase = PHASE_NONE;
      restore_allowed.delete();
      restore_required.delete();
      restore_sent.delete();
      resync_sent.delete();
      restore_records = 0;
      resync_records = 0;
      restore_source.copy_from(mirror_dir);
      mirror_dir.list(entries);
      foreach (entries[i]) begin
        restore_allowed[entries[i]] = 1;
        restore_required[entries[i]] = 1;
      end
    endfunction

    // one flit leaving peer_tx
    function void transmit(flit_t flit, longint cycle);
      transmit_checks(flit, cycle);
      if (flit.kind != KIND_START) begin
        last_ack = flit.ack;
        ack_sent = 1;
      end
    endfunction

    function void transmit_checks(flit_t flit, longint cycle);
      if (!flit_crc_ok(flit)) error($sformatf("flit with a bad CRC at peer_tx: %s", flit_text(flit)));
      // The design takes a few cycles to act on a link start, so acks of the old sequence may follow a restart.
      if (start_received && link_state != LINK_DOWN && flit.kind != KIND_START && !(partner_restarts != 0 && now - restart_cycle < 32)) begin
        bit [11:0] newest = rx_expected[11:0] - 12'd1;
        bit [11:0] ahead = flit.ack - newest;
        if (ahead != 0 && int'(ahead) < 2048) begin
          error($sformatf("ack %03h is ahead of the partner sequence accepted (%0d)", flit.ack, rx_expected - 1));
        end
      end
      case (flit.kind)
        KIND_IDLE: begin
          if (flit.op != 0 || flit.seq != 0 || flit.entry != 0) begin
            error($sformatf("idle flit with fields set: %s", flit_text(flit)));
          end
          if (ack_sent && flit.ack == last_ack && now - duplicate_seen > 32) begin
            error($sformatf("ack-only flit with the unchanged ack %03h and no duplicate received", flit.ack));
          end
        end
        KIND_START: begin
          if (!flit.op[0] && (link_state == LINK_MAINTENANCE || link_state == LINK_DOWN && down_start < 0)) begin
            link_state = LINK_DOWN;
            down_start = now;
          end
          if (flit.seq != next_seq) drop_unsent(flit.seq);
          cut_phase = PHASE_NONE;
          if (flit.entry != 0 || flit.ack != 0) error($sformatf("link start with fields set: %s", flit_text(flit)));
          // A link start already on its way when the design entered UP may still carry kept 0.
          if (flit.op[1] != kept && !(kept && now - kept_cycle < 32)) begin
            error($sformatf("link start with kept %0d, expected %0d: %s", flit.op[1], kept, flit_text(flit)));
          end
          if (flit.op[0] && !start_received) error("link start with the seen bit set before a partner link start was taken");
        end
        KIND_RESEND: begin
          int behind = seq_distance(rx_expected, flit.seq);
          if (!gap_open && now - gap_closed > 16) error($sformatf("resend request for %0d with no gap open", flit.seq));
          if (flit.op != 0 || flit.entry != 0) error($sformatf("resend request with fields set: %s", flit_text(flit)));
          if (behind < 0 || behind > 64) begin
            error($sformatf("resend request for %0d while the next partner sequence accepted is %0d", flit.seq, rx_expected));
          end
        end
        default: transmit_record(flit, cycle);
      endcase
    endfunction

    // After a partner restart the design may drop records that it had not sent yet. Their
    // sequence numbers reappear only in its link start. Their commands answer peer reset when the
    // partner lost its state. After a kept restart the records are still owed, and go by replay.
    // Host commands wait behind a walk, so what a walk cut short drops are its own records.
    function void drop_unsent(bit [31:0] link_seq);
      int skipped = seq_distance(link_seq, next_seq);
      if (cut_phase != PHASE_NONE && skipped > 0) begin
        if (restart_kept) for (bit [31:0] seq = next_seq; seq != link_seq; seq++) unsent_walk[seq] = 1;
        next_seq = link_seq;
        return;
      end
      if (skipped < 0 || skipped > pending.size() || link_state == LINK_UP && phase != PHASE_NONE) begin
        error($sformatf("link start carries sequence %0d, expected %0d", link_seq, next_seq));
        return;
      end
      for (int i = 0; i < skipped; i++) begin
        command_t item = pending.pop_front();
        response_t response;
        if (!item.restarted) error($sformatf("the record of the command tagged %04h was never sent", item.tag));
        response.tag = item.tag;
        response.status = item.may_peer_reset ? ST_PEER_RESET : item.status;
        response.seq = next_seq;
        response.may_peer_reset = item.may_peer_reset;
        response.must_peer_reset = item.may_peer_reset;
        response.acked = 0;
        response.accepted = item.accepted;
        responses.push_back(response);
        sent[next_seq] = '{op: item.op, entry: item.entry};
        if (item.op != OP_NONE) void'(applied_dir.apply(item.op, item.entry));
        next_seq++;
      end
    endfunction

    function void transmit_record(flit_t flit, longint cycle);
      int distance = seq_distance(flit.seq, next_seq);
      if (distance > 0) begin
        error($sformatf("record %0d skips ahead of the next sequence %0d", flit.seq, next_seq));
        return;
      end
      if (distance < 0) begin
        // a walk record dropped unsent at a kept restart goes out first as a replay
        if (!sent.exists(flit.seq) && unsent_walk.exists(flit.seq) && (flit.op == OP_NONE || flit.op == OP_INSERT)) begin
          sent[flit.seq] = '{op: flit.op, entry: flit.entry};
          unsent_walk.delete(flit.seq);
        end
        if (!sent.exists(flit.seq)) begin
          error($sformatf("replay of record %0d that was never sent", flit.seq));
        end else if (sent[flit.seq].op != flit.op || sent[flit.seq].entry != flit.entry) begin
          error($sformatf("replay of record %0d sends op %0d entry %016h, first sent as op %0d entry %016h",
                          flit.seq, flit.op, flit.entry, sent[flit.seq].op, sent[flit.seq].entry));
        end
        if (!in_replay || flit.seq != last_record_seq + 1) replays++;
        replayed_records++;
        in_replay = (flit.seq + 1 != next_seq);
        last_record_seq = flit.seq;
        return;
      end
      if (in_replay) begin
        error($sformatf("new record %0d sent while the replay stopped at %0d", flit.seq, last_record_seq));
        in_replay = 0;
      end
      classify_record(flit);
      sent[flit.seq] = '{op: flit.op, entry: flit.entry};
      if (sent.exists(flit.seq - 4 * COMMIT_DEPTH)) sent.delete(flit.seq - 4 * COMMIT_DEPTH);
      next_seq++;
      last_record_seq = flit.seq;
      any_record = 1;
    endfunction

    function void classify_record(flit_t flit);
      bit cut_restore = phase == PHASE_NONE && cut_phase == PHASE_RESTORE;
      bit cut_resync = phase == PHASE_NONE && cut_phase == PHASE_RESYNC;
      // Records of a walk that a partner restart cut short may still leave until the next link start.
      if (cut_restore && flit.op == OP_NONE && flit.entry == RESTORE_END) return;
      if (cut_resync && flit.op == OP_INSERT && !resync_sent.exists(flit.entry) && applied_dir.holds(flit.entry)) begin
        resync_sent[flit.entry] = 1;
        return;
      end
      if (flit.op == OP_NONE && flit.entry == RESTORE_END) begin
        if (phase != PHASE_RESTORE) error($sformatf("restore end marker %0d outside a restore", flit.seq));
        foreach (restore_required[entry]) begin
          if (!restore_sent.exists(entry)) begin
            error($sformatf("restore ended without mirror entry %016h", entry));
            break;
          end
        end
        phase = PHASE_RESYNC;
        return;
      end
      if (flit.op == OP_NONE && flit.entry[3:0] != 0) begin
        if (phase != PHASE_RESTORE && !cut_restore) error($sformatf("restore record %0d outside a restore", flit.seq));
        if (!restore_allowed.exists(flit.entry)) error($sformatf("restore record %0d sends %016h, not in the mirror", flit.seq, flit.entry));
        if (restore_sent.exists(flit.entry)) error($sformatf("restore record %0d sends %016h twice", flit.seq, flit.entry));
        restore_sent[flit.entry] = 1;
        restore_records++;
        return;
      end
      // Host commands wait behind the resync, so the walk sees exactly the updates already sent.
      if (phase == PHASE_RESYNC && flit.op == OP_INSERT && !resync_sent.exists(flit.entry) && applied_dir.holds(flit.entry)) begin
        if (!partner_restore_done) error($sformatf("resync record %0d sent before the partner's restore end marker was accepted", flit.seq));
        resync_sent[flit.entry] = 1;
        resync_records++;
        return;
      end
      if (phase == PHASE_RESYNC) finish_resync();
      if (phase == PHASE_RESTORE && pending.size() != 0 && !pending[0].restarted) begin
        error($sformatf("host record %0d sent during the restore", flit.seq));
      end
      host_record(flit);
    endfunction

    function void finish_resync();
      int expected = applied_dir.count();
      if (resync_records != expected) begin
        error($sformatf("resync sent %0d records for %0d local entries", resync_records, expected));
      end
      phase = PHASE_SERVICE;
      service_entries++;
    endfunction

    function void host_record(flit_t flit);
      command_t item;
      response_t response;
      if (pending.size() == 0) begin
        error($sformatf("record %0d (op %0d entry %016h) matches no host command", flit.seq, flit.op, flit.entry));
        return;
      end
      item = pending.pop_front();
      if (item.op != OP_NONE) void'(applied_dir.apply(item.op, item.entry));
      if (flit.op != item.op || flit.entry != item.entry) begin
        error($sformatf("record %0d sends op %0d entry %016h for the command tagged %04h (op %0d entry %016h)",
                        flit.seq, flit.op, flit.entry, item.tag, item.op, item.entry));
      end
      response.tag = item.tag;
      response.status = item.status;
      response.seq = flit.seq;
      response.may_peer_reset = item.may_peer_reset;
      response.must_peer_reset = 0;
      response.acked = 0;
      response.accepted = item.accepted;
      responses.push_back(response);
    endfunction

    // one host response taken; partner_accepted is the partner's next expected sequence
    function void respond(bit [31:0] data, bit [31:0] partner_accepted, bit partner_known);
      response_t expected;
      bit [3:0] status = data[15:12];
      if (responses.size() == 0) begin
        if (pending.size() != 0) begin
          error($sformatf("response %08h (tag %04h) before the record of the command tagged %04h", data, data[31:16], pending[0].tag));
          void'(pending.pop_front());
        end else begin
          error($sformatf("response %08h with no command outstanding", data));
        end
        return;
      end
      expected = responses.pop_front();
      if (data[31:16] != expected.tag || data[11:0] != expected.seq[11:0]) begin
        error($sformatf("response tag %04h sequence %03h, expected tag %04h sequence %03h",
                        data[31:16], data[11:0], expected.tag, expected.seq[11:0]));
      end
      if (status == ST_PEER_RESET && expected.may_peer_reset) return;
      if (expected.must_peer_reset && now - peer_reset_cycle > 16 && status != ST_PEER_RESET) begin
        error($sformatf("response for sequence %0d, outstanding when the partner lost its state, has status %s and not peer reset",
                        expected.seq, status_name(status)));
      end
      if (status != expected.status) begin
        error($sformatf("response for tag %04h sequence %0d has status %s, expected %s", expected.tag, expected.seq,
                        status_name(status), status_name(expected.status)));
      end
      if (partner_known && seq_distance(partner_accepted, expected.seq) <= 0) begin
        error($sformatf("response for sequence %0d before the partner accepted it", expected.seq));
      end
    endfunction

    function int outstanding();
      return pending.size() + responses.size();
    endfunction
  endclass

endpackage
