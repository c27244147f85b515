// Matching unit reference model

`timescale 1ns/1ps

package tmu_ref_pkg;

  localparam int KIND_HEADER_MATCH = 0;
  localparam int KIND_POST_MATCH = 1;
  localparam int KIND_PAIR_MATCH = 2;
  localparam int KIND_HEADER_FULL = 3;
  localparam int KIND_POST_FULL = 4;
  localparam int KIND_HEADER_LENGTH = 5;
  localparam int KINDS = 6;

  localparam int MAX_LENGTH = 512;
  localparam int BEAT_BYTES = 32;
  localparam int UNEXPECTED_SLOT_LIMIT = 31;
  localparam int SLOTS = 32;
  localparam int LIST_POSTED = 0;
  localparam int LIST_UNEXPECTED = 1;
  localparam int INDEX_HISTORY = 4;

  // Search pipeline: a command accepted at edge A sits in the port register after A and in stages 2 to 4
  // after A+1 to A+3, so an inserted command that never waits has left after edge A+4
  localparam int PIPELINE_EDGES = 4;
  localparam int RESULT_PLACES = 12;
  localparam int HOLD_SLACK = 6;

  // Predictions of STATUS.drained and STATUS.idle
  localparam int STATE_CLEAR = 0;
  localparam int STATE_SET = 1;
  localparam int STATE_EITHER = 2;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_HEADER_MATCH: return "HEADER_MATCH";
      KIND_POST_MATCH: return "POST_MATCH";
      KIND_PAIR_MATCH: return "PAIR_MATCH";
      KIND_HEADER_FULL: return "HEADER_FULL";
      KIND_POST_FULL: return "POST_FULL";
      KIND_HEADER_LENGTH: return "HEADER_LENGTH";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // Match rule of one list entry or command against a key
  function automatic bit key_match(logic [47:0] rule_key, logic [15:0] mask, logic any_source, logic [47:0] key);
    bit context_equal;
    bit source_equal;
    bit tag_equal;
    context_equal = (rule_key[47:32] == key[47:32]);
    source_equal = (any_source == 1'b1) || (rule_key[31:16] == key[31:16]);
    tag_equal = (((rule_key[15:0] ^ key[15:0]) & mask) == 16'h0000);
    return context_equal && source_equal && tag_equal;
  endfunction

  function automatic int beats_of_length(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // One eager payload, from its payload-in beats to its payload-out stream
  class tmu_payload;
    int id;
    int beats;
    bit drop;
    logic [255:0] data[$];
    longint arrival[$];
    int received;
    bit ended;
    longint end_edge;
    int sent;
    int slot;
    logic [7:0] header_seq;

    function new(int id, int beats, bit drop, logic [7:0] header_seq);
      this.id = id;
      this.beats = beats;
      this.drop = drop;
      this.received = 0;
      this.ended = 0;
      this.end_edge = -1;
      this.sent = 0;
      this.slot = -1;
      this.header_seq = header_seq;
    endfunction
  endclass

  // One held list entry
  class tmu_entry;
    int id;
    int list;
    logic [47:0] key;
    logic [15:0] mask;
    logic any_source;
    logic [127:0] descriptor;
    logic [7:0] seq;
    tmu_payload payload;
    longint insert_position;
    longint claim_position;
  endclass

  // One inserted command, which gives no result, on its way through the search pipeline
  class tmu_inflight;
    longint accepted;
    longint released;
    bit eager;
    bit held;
  endclass

  function automatic string state_name(int state);
    case (state)
      STATE_CLEAR: return "0";
      STATE_SET: return "1";
      default: return "either";
    endcase
  endfunction

  // One predicted result
  class tmu_expected;
    int kind;
    logic [127:0] descriptor;
    logic [7:0] command_seq;
    logic [7:0] entry_seq;
    tmu_payload payload;
    tmu_entry entry;
    longint header_edge;
    longint post_edge;
    longint position;
  endclass

  // One result as taken from the port
  class tmu_taken;
    int kind;
    logic [127:0] descriptor;
    logic [7:0] command_seq;
    logic [7:0] entry_seq;
    int index;
    int slot;
    bit eager;
    longint at_edge;
  endclass

  class tmu_ref_model;
    int entries;

    // lists, oldest entry first
    tmu_entry posted[$];
    tmu_entry unexpected[$];

    // predictions not yet seen at the ports
    tmu_expected results[$];
    tmu_payload streams[$];
    tmu_payload owners[$];
    tmu_payload receiving;
    tmu_inflight inflight[$];

    logic [7:0] header_seq;
    logic [7:0] post_seq;
    bit overflow;
    longint overflow_return_edge;
    longint position;
    int next_id;
    longint now;
    longint beat_in_edge;

    // status seen through the registers
    int mismatch_certain;
    int mismatch_open;
    bit parity_seen;

    // entry indices seen at the result port, for the overlap check
    longint index_insert[2][64][INDEX_HISTORY];
    longint index_claim[2][64][INDEX_HISTORY];
    int index_fill[2][64];

    // figures and scenario counts
    int errors;
    int kind_count[KINDS];
    int wildcard_claims;
    int mask_claims;
    int pair_blocked;
    int eager_limit_returns;
    int full_list_returns;
    longint header_latency_max;
    longint post_latency_max;
    longint results_taken;
    longint beats_out;
    longint beats_in;
    tmu_taken taken_log[$];
    bit log_taken;
    bit verbose;

    // Descriptor macros that invert bit 0 of every read of one address, one a list at most
    bit fault_on[2];
    int fault_index[2];
    int fault_bit[2];
    int parity_results;

    function new(int entries);
      this.entries = entries;
      this.errors = 0;
      this.next_id = 0;
      this.position = 0;
      this.now = 0;
      this.verbose = 0;
      this.log_taken = 0;
      for (int list = 0; list < 2; list++) begin
        this.fault_on[list] = 0;
        this.fault_index[list] = -1;
        this.fault_bit[list] = 0;
      end
      this.parity_results = 0;
      clear_counts();
      reset();
    endfunction

    function void clear_counts();
      for (int kind = 0; kind < KINDS; kind++) begin
        kind_count[kind] = 0;
      end
      wildcard_claims = 0;
      mask_claims = 0;
      pair_blocked = 0;
      eager_limit_returns = 0;
      full_list_returns = 0;
      header_latency_max = 0;
      post_latency_max = 0;
      results_taken = 0;
      beats_out = 0;
      beats_in = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR at edge %0d: %s", now, message);
    endfunction

    // Reset empties everything, the sticky status included
    function void reset();
      posted.delete();
      unexpected.delete();
      results.delete();
      streams.delete();
      owners.delete();
      receiving = null;
      beat_in_edge = -1;
      inflight.delete();
      header_seq = 8'd0;
      post_seq = 8'd0;
      overflow = 0;
      overflow_return_edge = -1;
      mismatch_certain = 0;
      mismatch_open = 0;
      parity_seen = 0;
      clear_index_history();
    endfunction

    // A BIST run leaves the unit as after reset but keeps the sticky status
    function void bist_reset();
      if (!idle()) begin
        fail($sformatf("BIST ran while the unit held work: %s", describe()));
      end
      reset_keep_status();
    endfunction

    function void reset_keep_status();
      int certain;
      int open;
      bit parity;
      certain = mismatch_certain;
      open = mismatch_open;
      parity = parity_seen;
      reset();
      mismatch_certain = certain;
      mismatch_open = open;
      parity_seen = parity;
    endfunction

    function void clear_index_history();
      for (int list = 0; list < 2; list++) begin
        for (int index = 0; index < 64; index++) begin
          index_fill[list][index] = 0;
        end
      end
    endfunction

    function void clear_overflow();
      overflow = 0;
      overflow_return_edge = -1;
    endfunction

    function void clear_status();
      mismatch_certain = 0;
      mismatch_open = 0;
      parity_seen = 0;
    endfunction

    function bit drained();
      return results.size() == 0 && streams.size() == 0 && owners.size() == 0 && receiving == null;
    endfunction

    // An inserted command leaves the search pipeline without a result
    function void note_insert(longint at_edge, bit eager);
      tmu_inflight command;
      command = new();
      command.accepted = at_edge;
      command.released = -1;
      command.eager = eager;
      command.held = 0;
      inflight.push_back(command);
    endfunction

    // Once per edge, after its transfers. A command waits in its skid buffer only for a result place, an
    // eager slot or a payload-owner place, or while a BIST start lowers the readies, and every command
    // accepted after it waits too. Where such a wait is possible the model cannot tell the edge at which the
    // command leaves, so it counts as undecided from edge A+4 until HOLD_SLACK edges after the wait has
    // surely ended.
    function void advance(longint at_edge, bit start_wait);
      int reserved;
      bit blocked;
      bit slots_short;
      bit behind_held;
      tmu_inflight command;

      // Inserts hold a result place from their release until they leave the search pipeline; waiting ones
      // hold none
      reserved = results.size();
      foreach (inflight[i]) begin
        reserved += inflight[i].released >= 0 && at_edge < inflight[i].released + PIPELINE_EDGES;
      end
      blocked = start_wait || reserved + 2 > RESULT_PLACES;
      slots_short = eager_unexpected() + streams.size() >= SLOTS || owners.size() + (receiving != null) >= SLOTS;

      // Release in order
      behind_held = 0;
      foreach (inflight[i]) begin
        command = inflight[i];
        if (behind_held) begin
          command.held = 1;
        end
        if (command.released < 0) begin
          if (blocked || (command.eager && slots_short)) begin
            command.held = 1;
          end else begin
            command.released = at_edge;
          end
        end
        if (command.held) begin
          behind_held = 1;
        end
      end

      // Forget those that have surely left
      while (inflight.size() != 0 && inflight[0].released >= 0 &&
             at_edge >= inflight[0].released + PIPELINE_EDGES + (inflight[0].held ? HOLD_SLACK : 0)) begin
        void'(inflight.pop_front());
      end
    endfunction

    // STATUS.drained as it stands after an edge
    function int drained_state(longint at_edge);
      if (results.size() != 0) begin
        return STATE_CLEAR;
      end
      foreach (inflight[i]) begin
        if (at_edge < inflight[i].accepted + PIPELINE_EDGES) begin
          return STATE_CLEAR;
        end
      end
      return inflight.size() != 0 ? STATE_EITHER : STATE_SET;
    endfunction

    // STATUS.idle: drained, both lists empty, and no payload expected, coming in or going out. A slot is
    // freed before the last beat of its stream leaves the port, so an owned slot always has a stream due.
    // A beat sits in the payload-in port register after the edge that takes it, so a payload is still
    // coming in there, its last beat included.
    function int idle_state(longint at_edge);
      int drained;
      drained = drained_state(at_edge);
      if (drained == STATE_CLEAR || posted.size() != 0 || unexpected.size() != 0 || owners.size() != 0 ||
          receiving != null || at_edge == beat_in_edge || streams.size() != 0) begin
        return STATE_CLEAR;
      end
      return drained;
    endfunction

    function bit idle();
      return drained() && posted.size() == 0 && unexpected.size() == 0;
    endfunction

    function int eager_unexpected();
      int count;
      count = 0;
      foreach (unexpected[i]) begin
        if (unexpected[i].payload != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function string describe();
      string text;
      text = $sformatf("posted %0d, unexpected %0d, results due %0d, streams due %0d, payloads owed %0d", posted.size(),
                       unexpected.size(), results.size(), streams.size(), owners.size());
      if (receiving != null) begin
        text = {text, ", payload in progress"};
      end

      // Inserts in flight as the edges that accepted and released them, marked where a wait was possible
      foreach (inflight[i]) begin
        text = {text, $sformatf("%s %0d/%0d", i == 0 ? ", inserts in flight" : "", inflight[i].accepted,
                                inflight[i].released)};
        if (inflight[i].held) begin
          text = {text, " held"};
        end
      end
      return text;
    endfunction

    function int find_posted(logic [47:0] key);
      foreach (posted[i]) begin
        if (key_match(posted[i].key, posted[i].mask, posted[i].any_source, key)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int find_unexpected(logic [47:0] key, logic [15:0] mask, logic any_source);
      foreach (unexpected[i]) begin
        if (key_match(key, mask, any_source, unexpected[i].key)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void note_claim_rule(logic [47:0] rule_key, logic [15:0] mask, logic any_source, logic [47:0] key);
      if (any_source && rule_key[31:16] != key[31:16]) begin
        wildcard_claims++;
      end
      if (rule_key[15:0] != key[15:0]) begin
        mask_claims++;
      end
    endfunction

    function void push_result(int kind, logic [127:0] descriptor, logic [7:0] command_seq, logic [7:0] entry_seq,
                              tmu_payload payload, tmu_entry entry, longint header_edge, longint post_edge);
      tmu_expected expected;
      expected = new();
      expected.kind = kind;
      expected.descriptor = descriptor;
      expected.command_seq = command_seq;
      expected.entry_seq = entry_seq;
      expected.payload = payload;
      expected.entry = entry;
      expected.header_edge = header_edge;
      expected.post_edge = post_edge;
      expected.position = position;
      results.push_back(expected);
      if (payload != null) begin
        streams.push_back(payload);
      end
      kind_count[kind]++;
      if (verbose) begin
        $display("model: edge %0d predicts %s command_seq %0d entry_seq %0d%s", now, kind_name(kind), command_seq,
                 entry_seq, payload != null ? $sformatf(" with payload %0d (%0d beats)", payload.id, payload.beats) : "");
      end
    endfunction

    // Take the id here, because one simulator mishandles an incremented argument of new
    function tmu_payload new_payload(int beats, bit drop, logic [7:0] seq);
      tmu_payload payload;
      payload = new(next_id, beats, drop, seq);
      next_id++;
      return payload;
    endfunction

    function tmu_entry new_entry(int list, logic [47:0] key, logic [15:0] mask, logic any_source,
                                 logic [127:0] descriptor, logic [7:0] seq, tmu_payload payload);
      tmu_entry entry;
      entry = new();
      entry.id = next_id;
      next_id++;
      entry.list = list;
      entry.key = key;
      entry.mask = mask;
      entry.any_source = any_source;
      entry.descriptor = descriptor;
      entry.seq = seq;
      entry.payload = payload;
      entry.insert_position = position;
      entry.claim_position = -1;
      return entry;
    endfunction

    // Commands accepted at one edge, searched header first
    function void accept(longint at_edge, bit has_header, logic [127:0] header, bit has_post, logic [199:0] post);
      bit header_open;
      bit post_open;
      tmu_payload header_payload;
      logic [7:0] this_header_seq;
      logic [7:0] this_post_seq;
      int length;
      int found;
      tmu_entry entry;
      logic [47:0] post_key;
      logic [15:0] post_mask;
      logic post_wildcard;
      int posted_held;
      int unexpected_held;
      int eager_held;
      tmu_entry post_claim;
      bit overflow_before;

      now = at_edge;
      header_open = 0;
      post_open = 0;
      header_payload = null;

      // A claim frees its entry for the next edge's insert, not for this one. A return sets overflow for
      // the next edge, so the other command of this edge is handled as before it.
      overflow_before = overflow;
      posted_held = posted.size();
      unexpected_held = unexpected.size();
      eager_held = eager_unexpected();
      post_claim = null;

      // Search the header
      if (has_header) begin
        this_header_seq = header_seq;
        header_seq = header_seq + 8'd1;
        position++;
        length = int'(header[57:48]);
        if (header[58] && (length == 0 || length > MAX_LENGTH)) begin
          if (length > MAX_LENGTH) begin
            header_payload = new_payload(0, 1, this_header_seq);
            owners.push_back(header_payload);
            header_payload = null;
          end
          push_result(KIND_HEADER_LENGTH, header, this_header_seq, 8'd0, null, null, at_edge, -1);
        end else begin
          if (header[58]) begin
            header_payload = new_payload(beats_of_length(length), 0, this_header_seq);
            owners.push_back(header_payload);
          end
          found = find_posted(header[47:0]);
          if (found >= 0) begin
            entry = posted[found];
            posted.delete(found);
            entry.claim_position = position;
            note_claim_rule(entry.key, entry.mask, entry.any_source, header[47:0]);
            push_result(KIND_HEADER_MATCH, entry.descriptor, this_header_seq, entry.seq, header_payload, entry, at_edge, -1);
          end else begin
            header_open = 1;
          end
        end
      end

      // Search the post, then the pair check
      if (has_post) begin
        this_post_seq = post_seq;
        post_seq = post_seq + 8'd1;
        position++;
        post_key = post[47:0];
        post_mask = post[63:48];
        post_wildcard = post[64];
        found = find_unexpected(post_key, post_mask, post_wildcard);
        if (found >= 0) begin
          post_claim = unexpected[found];
          unexpected.delete(found);
          post_claim.claim_position = position;
          note_claim_rule(post_key, post_mask, post_wildcard, post_claim.key);
        end else if (header_open && key_match(post_key, post_mask, post_wildcard, header[47:0])) begin
          if (overflow_before) begin
            pair_blocked++;
            post_open = 1;
          end else begin
            header_open = 0;
            note_claim_rule(post_key, post_mask, post_wildcard, header[47:0]);
            push_result(KIND_PAIR_MATCH, header, this_post_seq, this_header_seq, header_payload, null, at_edge, at_edge);
          end
        end else begin
          post_open = 1;
        end
      end

      // Insert or return the header, then the post; the header's result goes first
      if (header_open) begin
        if (overflow_before) begin
          push_result(KIND_HEADER_FULL, header, this_header_seq, 8'd0, header_payload, null, at_edge, -1);
        end else if (unexpected_held >= entries) begin
          full_list_returns++;
          overflow = 1;
          push_result(KIND_HEADER_FULL, header, this_header_seq, 8'd0, header_payload, null, at_edge, -1);
        end else if (header_payload != null && eager_held >= UNEXPECTED_SLOT_LIMIT) begin
          eager_limit_returns++;
          overflow = 1;
          push_result(KIND_HEADER_FULL, header, this_header_seq, 8'd0, header_payload, null, at_edge, -1);
        end else begin
          unexpected.push_back(new_entry(LIST_UNEXPECTED, header[47:0], 16'hffff, 1'b0, header, this_header_seq,
                                         header_payload));
          note_insert(at_edge, header_payload != null);
        end
      end
      if (post_claim != null) begin
        push_result(KIND_POST_MATCH, post_claim.descriptor, this_post_seq, post_claim.seq, post_claim.payload, post_claim,
                    -1, at_edge);
      end
      if (post_open) begin
        if (overflow_before) begin
          push_result(KIND_POST_FULL, post[199:72], this_post_seq, 8'd0, null, null, -1, at_edge);
        end else if (posted_held >= entries) begin
          full_list_returns++;
          overflow = 1;
          push_result(KIND_POST_FULL, post[199:72], this_post_seq, 8'd0, null, null, -1, at_edge);
        end else begin
          posted.push_back(new_entry(LIST_POSTED, post_key, post_mask, post_wildcard, post[199:72], this_post_seq, null));
          note_insert(at_edge, 1'b0);
        end
      end
    endfunction

    // One beat taken on payload-in
    function void payload_in(longint at_edge, logic [255:0] data, logic last);
      tmu_payload payload;
      now = at_edge;
      beat_in_edge = at_edge;
      if (receiving == null) begin
        if (owners.size() == 0) begin
          fail("payload-in beat taken while no accepted eager header owns a payload");
          return;
        end
        receiving = owners.pop_front();
      end
      payload = receiving;
      if (!payload.drop && payload.received < payload.beats) begin
        payload.data.push_back(data);
        payload.arrival.push_back(at_edge);
      end
      if (verbose) begin
        $display("model: edge %0d payload_in payload %0d beat %0d slot %0d bank %0d", at_edge, payload.id, payload.received,
                 payload.slot, payload.slot < 0 ? -1 : (payload.slot + payload.received) % 8);
      end
      payload.received++;
      beats_in++;
      if (last === 1'b1) begin
        if (payload.drop) begin
          mismatch_open++;
        end else if (payload.received != payload.beats) begin
          mismatch_certain++;
        end
        payload.ended = 1;
        payload.end_edge = at_edge;
        receiving = null;
      end
    endfunction

    // Entries that were held at the same time must have had different indices
    function void check_index(tmu_entry entry, int index);
      int list;
      list = entry.list;
      for (int i = 0; i < index_fill[list][index] && i < INDEX_HISTORY; i++) begin
        if (entry.insert_position < index_claim[list][index][i] && index_insert[list][index][i] < entry.claim_position) begin
          fail($sformatf("%s entry index %0d reported for two entries held at the same time",
                         list == LIST_POSTED ? "posted" : "unexpected", index));
        end
      end
      for (int i = INDEX_HISTORY - 1; i > 0; i--) begin
        index_insert[list][index][i] = index_insert[list][index][i - 1];
        index_claim[list][index][i] = index_claim[list][index][i - 1];
      end
      index_insert[list][index][0] = entry.insert_position;
      index_claim[list][index][0] = entry.claim_position;
      if (index_fill[list][index] < INDEX_HISTORY) begin
        index_fill[list][index]++;
      end
    endfunction

    // One result taken at the port
    function void check_result(longint at_edge, logic [159:0] data);
      tmu_expected expected;
      tmu_taken taken;
      int kind;
      int index;
      int slot;
      logic eager;
      logic parity;
      logic [7:0] command_seq;
      logic [7:0] entry_seq;
      bit expected_eager;
      bit expected_parity;
      logic [127:0] expected_descriptor;
      string where;

      now = at_edge;
      results_taken++;
      if ($isunknown(data)) begin
        fail($sformatf("result has unknown bits: %h", data));
      end
      kind = int'(data[130:128]);
      index = int'(data[136:131]);
      slot = int'(data[141:137]);
      eager = data[142];
      parity = data[143];
      command_seq = data[151:144];
      entry_seq = data[159:152];
      if (results.size() == 0) begin
        fail($sformatf("result %s command_seq %0d taken while none is due", kind_name(kind), command_seq));
        return;
      end
      expected = results.pop_front();
      where = $sformatf("result %0d (%s, command_seq %0d)", results_taken, kind_name(expected.kind), expected.command_seq);
      expected_eager = (expected.payload != null);
      expected_parity = 0;
      expected_descriptor = expected.descriptor;
      if (expected.entry != null && fault_on[expected.entry.list] && index == fault_index[expected.entry.list]) begin
        expected_parity = 1;
        expected_descriptor[fault_bit[expected.entry.list]] = ~expected_descriptor[fault_bit[expected.entry.list]];
      end

      if (kind != expected.kind) begin
        fail($sformatf("%s: kind is %s", where, kind_name(kind)));
      end
      if (command_seq !== expected.command_seq) begin
        fail($sformatf("%s: command_seq is %0d", where, command_seq));
      end
      if (entry_seq !== expected.entry_seq) begin
        fail($sformatf("%s: entry_seq is %0d, expected %0d", where, entry_seq, expected.entry_seq));
      end
      if (data[127:0] !== expected_descriptor) begin
        fail($sformatf("%s: descriptor is %h, expected %h", where, data[127:0], expected_descriptor));
      end
      if (eager !== expected_eager) begin
        fail($sformatf("%s: eager is %b, expected %b", where, eager, expected_eager));
      end
      if (parity !== expected_parity) begin
        fail($sformatf("%s: parity_error is %b, expected %b", where, parity, expected_parity));
      end
      if (parity === 1'b1) begin
        parity_seen = 1;
        parity_results++;
      end
      if (!expected_eager && slot != 0) begin
        fail($sformatf("%s: slot is %0d without a payload", where, slot));
      end
      if (expected.entry != null) begin
        if (index >= entries) begin
          fail($sformatf("%s: index %0d is beyond the list", where, index));
        end else begin
          check_index(expected.entry, index);
        end
      end else if (index != 0) begin
        fail($sformatf("%s: index is %0d, expected 0", where, index));
      end
      if (expected_eager) begin
        expected.payload.slot = slot;
      end

      // Latency from acceptance to the taking edge
      if (expected.header_edge >= 0 && at_edge - expected.header_edge > header_latency_max) begin
        header_latency_max = at_edge - expected.header_edge;
      end
      if (expected.post_edge >= 0 && at_edge - expected.post_edge > post_latency_max) begin
        post_latency_max = at_edge - expected.post_edge;
      end

      // Returns from the overflow state
      if ((expected.kind == KIND_HEADER_FULL || expected.kind == KIND_POST_FULL) && overflow_return_edge < 0) begin
        overflow_return_edge = at_edge;
      end

      if (log_taken) begin
        taken = new();
        taken.kind = kind;
        taken.descriptor = data[127:0];
        taken.command_seq = command_seq;
        taken.entry_seq = entry_seq;
        taken.index = index;
        taken.slot = slot;
        taken.eager = eager;
        taken.at_edge = at_edge;
        taken_log.push_back(taken);
      end
    endfunction

    // One beat taken on payload-out
    function void check_payload_out(longint at_edge, logic [255:0] data, logic last);
      tmu_payload payload;
      int beat;
      bit expected_last;
      now = at_edge;
      beats_out++;
      if (streams.size() == 0) begin
        fail("payload-out beat taken while no stream is due");
        return;
      end
      payload = streams[0];
      beat = payload.sent;
      if (verbose) begin
        $display("model: edge %0d payload_out payload %0d beat %0d slot %0d bank %0d", at_edge, payload.id, beat, payload.slot,
                 (payload.slot + beat) % 8);
      end
      if (beat < payload.data.size()) begin
        if (payload.arrival[beat] >= at_edge) begin
          fail($sformatf("payload %0d beat %0d left on payload-out at the edge it arrived", payload.id, beat));
        end
        if (data !== payload.data[beat]) begin
          fail($sformatf("payload %0d (header_seq %0d, slot %0d) beat %0d of %0d: data %h, expected %h", payload.id,
                         payload.header_seq, payload.slot, beat, payload.beats, data, payload.data[beat]));
        end
      end else if (!payload.ended || payload.end_edge >= at_edge) begin
        fail($sformatf("payload %0d beat %0d left on payload-out before it arrived on payload-in", payload.id, beat));
      end
      expected_last = (beat == payload.beats - 1);
      if (last !== expected_last) begin
        fail($sformatf("payload %0d beat %0d of %0d: last is %b", payload.id, beat, payload.beats, last));
      end
      payload.sent++;
      if (payload.sent >= payload.beats) begin
        void'(streams.pop_front());
      end
    endfunction
  endclass

endpackage
