// Testbench records and serial-order checker

package asu_tb_pkg;

  import asu_ref_pkg::*;

  typedef struct {
    int plane;
    logic [3:0] opcode;
    logic [39:0] addr;
    logic [31:0] operand;
    logic [31:0] compare;
    logic [15:0] tag;
    longint earliest;
    longint sent;
    longint answered;
    logic [31:0] old;
    logic [1:0] status;
    bit issued;
    bit done;
    bit lost;
  } request_t;

  class word_history;
    logic [31:0] value;
    int pending[$];
  endclass

  // One serial order per word. Answers wait in pending until a quiet point,
  // where settle() searches for an order that explains every old value.
  class serial_checker;
    request_t log[$];
    word_history words[logic [37:0]];
    int errors = 0;
    int settled_ops = 0;
    int longest_chain = 0;
    int plane_pairs = 0;
    longint search_limit = 4000000;
    bit placed[int];
    int earlier[int];

    function int add_request(int plane, logic [3:0] opcode, logic [39:0] addr,
                             logic [31:0] operand, logic [31:0] compare, longint earliest);
      request_t r;
      r.plane = plane;
      r.opcode = opcode;
      r.addr = {addr[39:2], 2'b00};
      r.operand = operand;
      r.compare = compare;
      r.tag = '0;
      r.earliest = earliest;
      r.sent = -1;
      r.answered = -1;
      r.old = '0;
      r.status = '0;
      r.issued = 0;
      r.done = 0;
      r.lost = 0;
      log.push_back(r);
      return log.size() - 1;
    endfunction

    function bit known(logic [37:0] word);
      return words.exists(word);
    endfunction

    function void touch(logic [37:0] word, logic [31:0] initial_value);
      word_history h;
      if (!words.exists(word)) begin
        h = new;
        h.value = initial_value;
        words[word] = h;
      end
    endfunction

    function logic [31:0] value_of(logic [37:0] word);
      return words[word].value;
    endfunction

    function void rebase(logic [37:0] word, logic [31:0] value);
      if (words.exists(word)) begin
        words[word].value = value;
        words[word].pending.delete();
      end
    endfunction

    function void forget_all();
      words.delete();
    endfunction

    function void answer(int id);
      logic [37:0] word;
      word = log[id].addr[39:2];
      if (log[id].status != 2'd1 && words.exists(word)) begin
        words[word].pending.push_back(id);
      end
    endfunction

    function logic [31:0] new_value(int id, logic [31:0] old);
      return apply(log[id].opcode, old, log[id].operand, log[id].compare);
    endfunction

    // Depth-first search over the answers of one word for an order in which
    // each old value is the value left by the answer before it. With by_plane
    // set, the answers of one plane also keep the order in which they reached
    // its port. An answer whose operation leaves the value unchanged is placed
    // without branching, because moving it earlier never breaks a valid order.
    // Returns 1 with the order in path, 0 when there is none and -1 at the
    // search limit.
    function int search_order(word_history h, bit by_plane, output int path[$]);
      int bucket[logic [31:0]][$];
      int position[$];
      bit forced[$];
      logic [31:0] values[$];
      logic [31:0] value;
      longint steps;
      int count;
      int pick;
      int id;
      bit unchanged;
      int last_on_plane[int];

      path.delete();
      placed.delete();
      earlier.delete();
      count = h.pending.size();

      // pending holds the answers in the order they reached the ports
      foreach (h.pending[i]) begin
        id = h.pending[i];
        bucket[log[id].old].push_back(id);
        earlier[id] = -1;
        if (by_plane && last_on_plane.exists(log[id].plane)) begin
          earlier[id] = last_on_plane[log[id].plane];
        end
        last_on_plane[log[id].plane] = id;
      end

      value = h.value;
      steps = 0;
      while (path.size() < count) begin
        bit resumed;
        steps++;
        if (steps > search_limit) begin
          return -1;
        end

        // choose an answer whose old value is the current value
        pick = -1;
        unchanged = 0;
        if (bucket.exists(value)) begin
          foreach (bucket[value][k]) begin
            if (may_place(bucket[value][k]) && new_value(bucket[value][k], value) == value) begin
              pick = k;
              unchanged = 1;
              break;
            end
          end
          if (pick < 0) begin
            pick = next_placeable(bucket[value], 0);
          end
        end

        if (pick >= 0) begin
          id = bucket[value][pick];
          bucket[value].delete(pick);
          path.push_back(id);
          placed[id] = 1;
          position.push_back(pick);
          forced.push_back(unchanged);
          values.push_back(value);
          value = new_value(id, value);
          continue;
        end

        // step back to the last free choice and try the next answer there.
        // Every answer goes back to its own place in the bucket, so the
        // choices below it are counted the same way again.
        resumed = 0;
        while (path.size() > 0 && !resumed) begin
          logic [31:0] previous;
          int at;
          bit was_forced;
          id = path.pop_back();
          placed.delete(id);
          at = position.pop_back();
          was_forced = forced.pop_back();
          previous = values.pop_back();
          bucket[previous].insert(at, id);
          if (!was_forced) begin
            pick = next_placeable(bucket[previous], at + 1);
            if (pick >= 0) begin
              id = bucket[previous][pick];
              bucket[previous].delete(pick);
              path.push_back(id);
              placed[id] = 1;
              position.push_back(pick);
              forced.push_back(0);
              values.push_back(previous);
              value = new_value(id, previous);
              resumed = 1;
            end
          end
        end
        if (!resumed) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // An answer may be placed once the earlier answer of its plane is placed
    function bit may_place(int id);
      return earlier[id] < 0 || placed.exists(earlier[id]);
    endfunction

    function int next_placeable(int ids[$], int from);
      for (int k = from; k < ids.size(); k++) begin
        if (may_place(ids[k])) begin
          return k;
        end
      end
      return -1;
    endfunction

    // Apply one order and count the answers of one plane that follow another
    function void apply_order(word_history h, int path[$]);
      bit seen[int];
      foreach (path[i]) begin
        h.value = new_value(path[i], h.value);
        if (seen.exists(log[path[i]].plane)) begin
          plane_pairs++;
        end
        seen[log[path[i]].plane] = 1;
      end
      settled_ops += path.size();
      if (path.size() > longest_chain) begin
        longest_chain = path.size();
      end
      h.pending.delete();
    endfunction

    // Name the first answer that reached its plane's port ahead of an answer
    // that the order found for the values puts before it
    function string plane_order_fault(int path[$]);
      int latest[int];
      foreach (path[i]) begin
        int plane;
        int id;
        id = path[i];
        plane = log[id].plane;
        if (latest.exists(plane) && log[latest[plane]].answered > log[id].answered) begin
          return $sformatf("plane %0d received %s before %s, which comes first in the serial order",
                           plane, describe(id), describe(latest[plane]));
        end
        if (!latest.exists(plane) || log[id].answered > log[latest[plane]].answered) begin
          latest[plane] = id;
        end
      end
      return "answers of one plane out of serial order";
    endfunction

    function string describe(int id);
      return $sformatf("[%s %08h old %08h answered %0d]", op_name(log[id].opcode),
                       log[id].operand, log[id].old, log[id].answered);
    endfunction

    // Settle one word. Its answers must have one serial order that explains
    // every old value, and each plane must have received its own answers in
    // that order.
    function bit settle_word(logic [37:0] word, output string reason);
      word_history h;
      int path[$];
      int found;

      reason = "";
      h = words[word];
      if (h.pending.size() == 0) begin
        return 1;
      end

      found = search_order(h, 1, path);
      if (found == 1) begin
        apply_order(h, path);
        return 1;
      end
      if (found < 0) begin
        reason = "search limit reached";
        return 0;
      end

      // tell an order fault at a plane port from a wrong old value
      found = search_order(h, 0, path);
      if (found == 1) begin
        reason = plane_order_fault(path);
        apply_order(h, path);
      end else if (found < 0) begin
        reason = "answers of one plane out of order, search limit reached without it";
      end else begin
        reason = first_unplaced(h);
      end
      return 0;
    endfunction

    // Describe the greedy chain's dead end for the error message
    function string first_unplaced(word_history h);
      logic [31:0] value;
      bit used[int];
      bit progress;
      int placed;
      string text;
      value = h.value;
      placed = 0;
      progress = 1;
      while (progress) begin
        progress = 0;
        foreach (h.pending[i]) begin
          if (!used.exists(i) && log[h.pending[i]].old == value) begin
            used[i] = 1;
            value = new_value(h.pending[i], value);
            placed++;
            progress = 1;
            break;
          end
        end
      end
      text = $sformatf("start %08h, %0d of %0d answers chain up to value %08h; unplaced:",
                       h.value, placed, h.pending.size(), value);
      foreach (h.pending[i]) begin
        if (!used.exists(i)) begin
          request_t r;
          r = log[h.pending[i]];
          text = {text, $sformatf(" [%s %08h cmp %08h old %08h plane %0d sent %0d answered %0d]",
                                  op_name(r.opcode), r.operand, r.compare, r.old, r.plane,
                                  r.sent, r.answered)};
        end
      end
      return text;
    endfunction

    // Settle every word; return the number of words that fail
    function int settle_all();
      int failed;
      string reason;
      failed = 0;
      foreach (words[w]) begin
        if (!settle_word(w, reason)) begin
          failed++;
          if (failed <= 5) begin
            $display("ERROR serial order of word at byte address %010h: %s", {w, 2'b00}, reason);
          end
          words[w].pending.delete();
        end
      end
      errors += failed;
      return failed;
    endfunction

  endclass

  // Bank of a line: XOR fold of byte address bits [39:6] to two bits
  function automatic logic [1:0] bank_of_line(logic [33:0] line);
    logic [1:0] folded;
    folded = 2'b00;
    for (int i = 0; i < 34; i += 2) begin
      folded = folded ^ line[i +: 2];
    end
    return folded;
  endfunction

  // Byte address of a word in the line with the given bank, index and tag
  // seed; the two lowest tag bits are adjusted to reach the bank
  function automatic logic [39:0] line_address(int bank, int index, int seed, int word);
    logic [27:0] tag;
    logic [33:0] line;
    tag = 28'(seed) * 28'd4 + 28'h0100000;
    line = {tag, 6'(index)};
    line[7:6] = line[7:6] ^ bank_of_line(line) ^ 2'(bank);
    return {line, 4'(word), 2'b00};
  endfunction

  // Initial memory contents: a hash of the word address
  function automatic logic [31:0] initial_word(logic [37:0] word);
    logic [63:0] x;
    x = {26'd0, word} * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

endpackage
