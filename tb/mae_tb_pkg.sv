// Reference model, common state and checks of the Tupiza-MAE testbench

`timescale 1ns / 1ps

package mae_tb_pkg;

  // encodings
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CONFIG = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] AUTH_FAIL = 2'd1;
  localparam bit [1:0] DECODE_ERROR = 2'd2;
  localparam bit [1:0] MEM_ERROR = 2'd3;

  localparam int SLICES = 6;
  localparam int PORTS = 6;

  // memory map in 32-byte blocks
  localparam bit [25:0] TAG_BASE = 26'h2000000;
  localparam bit [25:0] LINE0_BASE = 26'h2800000;
  localparam bit [25:0] LINE1_BASE = 26'h2900000;
  localparam bit [25:0] LINE2_BASE = 26'h2904000;
  localparam bit [25:0] LINE3_BASE = 26'h2904100;
  localparam bit [25:0] LINE_END = 26'h2904104;

  // bench clock, read by every model
  longint cycle = 0;
  int failures = 0;
  int checks = 0;
  int bench_seed = 1;
  int groups_ordered = 0;
  bit out_of_reset = 1'b0;

  // ------------------------------------------------------------------
  // neighbour settings, changed by tests at run time
  int mc_latency[SLICES] = '{16, 16, 16, 16, 16, 16};
  int mc_tag_latency[SLICES] = '{16, 16, 16, 16, 16, 16};
  int mc_stall_percent[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_gap_percent[SLICES] = '{0, 0, 0, 0, 0, 0};
  longint mc_hold_until[SLICES] = '{0, 0, 0, 0, 0, 0};
  longint mc_wreq_hold_until[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_latency_spread[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_tag_latency_spread[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_rdat_every[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_twreq_stall_percent[SLICES] = '{0, 0, 0, 0, 0, 0};
  int mc_twreq_ready_every[SLICES] = '{0, 0, 0, 0, 0, 0};
  int cph_latency_min[SLICES] = '{1, 1, 1, 1, 1, 1};
  int cph_latency_max[SLICES] = '{8, 8, 8, 8, 8, 8};
  int cph_stall_percent[SLICES] = '{0, 0, 0, 0, 0, 0};
  longint cph_hold_until[SLICES] = '{0, 0, 0, 0, 0, 0};
  int trace_slice = -1;
  int req_gap_percent[PORTS] = '{0, 0, 0, 0, 0, 0};
  int rsp_stall_percent[PORTS] = '{0, 0, 0, 0, 0, 0};

  // ------------------------------------------------------------------
  // memory controllers' store, errors and traffic counts
  bit [255:0] store[bit [28:0]];
  bit written_since_reset[bit [28:0]];
  bit error_once[bit [28:0]];
  longint data_beat_cycle[bit [28:0]];
  int read_requests[bit [28:0]];
  int write_requests[bit [28:0]];

  // ------------------------------------------------------------------
  // cipher requests seen on each slice, newest last
  class cipher_request;
    bit kind;
    bit [2:0] key;
    bit [69:0] counter;
    longint when;
  endclass

  typedef cipher_request cipher_list[$];
  cipher_list cipher_log[bit [28:0]];

  // Sector keystreams requested since the run began, with the number of the
  // reset they followed. A reset keeps them, since the cipher block's keys
  // stay as they were.
  bit keystream_reuse_check = 1'b0;
  int reset_count = 0;
  int keystream_requested[bit [101:0]];

  // ------------------------------------------------------------------
  // transactions at the L2 ports
  class request;
    int number;
    int port;
    bit [1:0] op;
    bit [7:0] id;
    bit [2:0] slice;
    bit [24:0] addr;
    bit [2:0] key;
    bit [31:0] mask;
    bit [255:0] data;
    longint t_accept;
    longint t_response;
    bit [1:0] status;
    bit [255:0] rdata;
    bit [127:0] h;
    bit [127:0] h2;
    int expect_status = -1;
    bit measure_latency;
    bit applies;
    bit answered;
    bit sealed_at_accept;
    bit before_tree_key;
  endclass

  // sector state of the model
  class sector_record;
    bit [255:0] values[$];
    request cluster[$];
    int open;
    bit written;
    bit [2:0] write_key;
    bit [127:0] write_h;
    bit [127:0] write_h2;
    bit tampered;
    // what the memory holds
    bit [255:0] history_cipher[$];
    bit [2:0] history_key[$];
    bit [69:0] history_counter[$];
    bit [127:0] history_h[$];
    bit [127:0] history_h2[$];
    bit have_counter;
    bit [69:0] last_counter;
  endclass

  // level-0 line state of the model
  class line_record;
    bit [63:0] major;
    int minor[64];
  endclass

  sector_record sectors[bit [27:0]];
  // A tag block may be written back before the memory accepts the sector
  // whose tag it holds, so an unknown tag waits for that sector's write.
  bit [63:0] tag_waiting[bit [27:0]];
  line_record lines0[bit [27:0]];
  bit bad_lines[bit [31:0]];
  bit [127:0] subkey_h[SLICES][8];
  bit [127:0] subkey_h2[SLICES][8];
  bit sealed[SLICES];
  // subkeys of slot 0 written since the reset, H in bit 0 and H^2 in bit 1
  bit [1:0] tree_key_written[SLICES];
  bit [69:0] line_last_counter[bit [28:0]];
  bit [1:0] line_halves[bit [28:0]];
  int retagged_lines[SLICES] = '{0, 0, 0, 0, 0, 0};
  int reencrypted_sectors[SLICES] = '{0, 0, 0, 0, 0, 0};

  request outstanding[bit [10:0]];

  // requests waiting at each port
  class request_queue;
    request items[$];
  endclass

  request_queue port_queues[int];
  int requests_total = 0;
  int responses_total = 0;
  int completed[SLICES] = '{0, 0, 0, 0, 0, 0};
  int max_latency = 0;
  int latency_samples = 0;
  // Responses of one slice at one port, one after the other, both reads
  // whose mc_rdat beats transferred two cycles apart: the beat cycle of
  // each slice's last response at each port (-1 where it was no read).
  longint last_read_beat[SLICES][PORTS] = '{default: '{default: -1}};
  int read_pairs_two_apart = 0;
  bit [7:0] next_id[PORTS] = '{0, 0, 0, 0, 0, 0};

  // ------------------------------------------------------------------
  // The model's procedures are static methods, which the simulator compiles
  // once rather than at every call. The functions after the class call them.
  class reference;

    // messages
    static function void fail(string message);
      failures++;
      $display("FAIL cycle %0d: %s", cycle, message);
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // bench random numbers
    // Each model keeps its own xorshift state, so that the order in which
    // simulators run the models of one edge does not change any stream.
    static function bit [31:0] next_random(ref bit [63:0] state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    static function bit chance(ref bit [63:0] state, int percent);
      return (next_random(state) % 100) < percent;
    endfunction

    // GF(2^128), bit i is the coefficient of x^i
    static function bit [127:0] gf_multiply(bit [127:0] a, bit [127:0] b);
      bit [127:0] product;
      bit [127:0] shifted;
      product = '0;
      shifted = a;
      for (int i = 0; i < 128; i++) begin
        if (b[i])
          product ^= shifted;
        shifted = {shifted[126:0], 1'b0} ^ (shifted[127] ? 128'h87 : 128'h0);
      end
      return product;
    endfunction

    static function bit [63:0] sector_tag(bit [255:0] ciphertext, bit [127:0] h, bit [127:0] h2,
                                             bit [63:0] pad);
      bit [127:0] sum;
      sum = gf_multiply(ciphertext[127:0], h2) ^ gf_multiply(ciphertext[255:128], h) ^ {64'b0, pad};
      return sum[63:0];
    endfunction

    static function bit [63:0] line_tag(bit [511:0] line, bit [127:0] h, bit [127:0] h2,
                                           bit [63:0] pad);
      bit [127:0] partial;
      bit [127:0] sum;
      partial = gf_multiply(line[127:0], h2) ^ gf_multiply(line[255:128], h);
      sum = gf_multiply(partial ^ line[383:256], h2) ^ gf_multiply({64'b0, line[447:384]}, h)
            ^ {64'b0, pad};
      return sum[63:0];
    endfunction

    // cipher block function
    static function bit [63:0] mix64(bit [63:0] z);
      z = z + 64'h9e3779b97f4a7c15;
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      return z ^ (z >> 31);
    endfunction

    static function bit [63:0] cipher_word(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                              bit [69:0] counter, int word);
      bit [63:0] z;
      z = mix64({27'b0, word[3:0], kind, key, epoch, addr, 2'b01});
      z = mix64(z ^ counter[63:0]);
      z = mix64(z ^ {58'b0, counter[69:64]});
      return z;
    endfunction

    static function bit [255:0] keystream(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                             bit [69:0] counter);
      bit [255:0] stream;
      for (int w = 0; w < 4; w++)
        stream[64*w +: 64] = cipher_word(kind, key, epoch, addr, counter, w);
      return stream;
    endfunction

    static function bit [63:0] pad_of(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                         bit [69:0] counter);
      return cipher_word(kind, key, epoch, addr, counter, 4);
    endfunction

    // contents of memory never written: fixed garbage
    static function bit [255:0] unwritten_block(int slice, bit [25:0] addr);
      bit [255:0] block;
      for (int w = 0; w < 4; w++)
        block[64*w +: 64] = mix64({32'h5eed0000 | slice, 6'b0, addr} ^ (64'(w) << 40));
      return block;
    endfunction

    static function bit [255:0] merge_bytes(bit [255:0] old, bit [255:0] data, bit [31:0] mask);
      bit [255:0] merged;
      merged = old;
      for (int b = 0; b < 32; b++)
        if (mask[b])
          merged[8*b +: 8] = data[8*b +: 8];
      return merged;
    endfunction

    static function bit [27:0] sector_key(int slice, bit [24:0] sector);
      return {slice[2:0], sector};
    endfunction

    static function bit [28:0] block_key(int slice, bit [25:0] addr);
      return {slice[2:0], addr};
    endfunction

    // line address helpers: level k line of sector s
    static function bit [25:0] line_index(int level, bit [24:0] sector);
      return 26'(sector >> (6 * (level + 1)));
    endfunction

    static function bit [25:0] line_address(int level, bit [25:0] index);
      case (level)
        0: return LINE0_BASE + 2 * index;
        1: return LINE1_BASE + 2 * index;
        2: return LINE2_BASE + 2 * index;
        default: return LINE3_BASE + 2 * index;
      endcase
    endfunction

    static function bit is_line_block(bit [25:0] addr);
      return addr >= LINE0_BASE && addr < LINE_END;
    endfunction

    static function bit is_tag_block(bit [25:0] addr);
      return addr >= TAG_BASE && addr < LINE0_BASE;
    endfunction

    static function string status_name(bit [1:0] status);
      case (status)
        OKAY: return "OKAY";
        AUTH_FAIL: return "AUTH_FAIL";
        DECODE_ERROR: return "DECODE_ERROR";
        default: return "MEM_ERROR";
      endcase
    endfunction

    static function bit [255:0] memory_read(int slice, bit [25:0] addr);
      bit [28:0] k;
      k = block_key(slice, addr);
      if (store.exists(k))
        return store[k];
      return unwritten_block(slice, addr);
    endfunction

    static function request_queue queue_of(int port);
      request_queue queue;
      if (!port_queues.exists(port)) begin
        queue = new;
        port_queues[port] = queue;
      end
      return port_queues[port];
    endfunction

    static function int waiting(int port);
      request_queue queue;
      queue = queue_of(port);
      return queue.items.size();
    endfunction

    static function request head_of(int port);
      request_queue queue;
      queue = queue_of(port);
      return queue.items[0];
    endfunction

    static function request pop_request(int port);
      request_queue queue;
      queue = queue_of(port);
      return queue.items.pop_front();
    endfunction

    static function sector_record get_sector(int slice, bit [24:0] sector);
      bit [27:0] k;
      sector_record record;
      k = sector_key(slice, sector);
      if (!sectors.exists(k)) begin
        record = new;
        record.values.push_back('0);
        sectors[k] = record;
      end
      return sectors[k];
    endfunction

    static function line_record get_line0(int slice, bit [24:0] sector);
      bit [27:0] k;
      line_record record;
      k = {slice[2:0], 25'(sector >> 6)};
      if (!lines0.exists(k)) begin
        record = new;
        record.major = 0;
        foreach (record.minor[c])
          record.minor[c] = 0;
        lines0[k] = record;
      end
      return lines0[k];
    endfunction

    static function bit [31:0] bad_line_key(int slice, int level, bit [25:0] index);
      return {slice[2:0], level[2:0], index};
    endfunction

    static function bit under_bad_line(int slice, bit [24:0] sector);
      for (int level = 0; level < 4; level++)
        if (bad_lines.exists(bad_line_key(slice, level, line_index(level, sector))))
          return 1'b1;
      return 1'b0;
    endfunction

    // reset erases the protected region and the subkeys
    static function void model_reset();
      reset_count++;
      sectors.delete();
      lines0.delete();
      written_since_reset.delete();
      error_once.delete();
      tag_waiting.delete();
      bad_lines.delete();
      line_last_counter.delete();
      line_halves.delete();
      cipher_log.delete();
      for (int s = 0; s < SLICES; s++) begin
        sealed[s] = 1'b0;
        tree_key_written[s] = 2'b00;
        for (int p = 0; p < PORTS; p++)
          last_read_beat[s][p] = -1;
        for (int k = 0; k < 8; k++) begin
          subkey_h[s][k] = '0;
          subkey_h2[s][k] = '0;
        end
      end
      foreach (outstanding[k])
        outstanding[k].answered = 1'b1;
      outstanding.delete();
      for (int p = 0; p < PORTS; p++) begin
        request_queue queue;
        queue = queue_of(p);
        queue.items.delete();
      end
    endfunction

    // ------------------------------------------------------------------
    // request life: issue, accept, answer
    static function request new_request(int port, bit [1:0] op, int slice, bit [24:0] addr,
                                           bit [2:0] key, bit [31:0] mask, bit [255:0] data);
      request r;
      request_queue queue;
      r = new;
      r.number = requests_total;
      requests_total++;
      r.port = port;
      r.op = op;
      r.slice = slice[2:0];
      r.addr = addr;
      r.key = key;
      r.mask = mask;
      r.data = data;
      r.id = 0;
      queue = queue_of(port);
      queue.items.push_back(r);
      return r;
    endfunction

    static function bit id_free(int port, bit [7:0] id);
      if (outstanding.exists({port[2:0], id}))
        return 1'b0;
      return 1'b1;
    endfunction

    static function bit sector_op(request r);
      return (r.op == OP_READ || r.op == OP_WRITE) && r.slice < SLICES;
    endfunction

    static function string describe(request r);
      return $sformatf("%s port %0d id %0d slice %0d addr 0x%07h key %0d mask %08h",
                       r.op == OP_READ ? "read" : r.op == OP_WRITE ? "write" :
                       r.op == OP_CONFIG ? "config" : "op3", r.port, r.id, r.slice, r.addr, r.key,
                       r.mask);
    endfunction

    static function void accept_request(request r);
      sector_record record;
      r.t_accept = cycle;
      outstanding[{r.port[2:0], r.id}] = r;
      if (r.slice < SLICES) begin
        r.h = subkey_h[r.slice][r.key];
        r.h2 = subkey_h2[r.slice][r.key];
        r.sealed_at_accept = sealed[r.slice];
      end
      // a configuration packet is decided when it is accepted, and requests
      // behind it on its port are checked under its subkeys
      if (r.op == OP_CONFIG && r.slice < SLICES) begin
        r.expect_status = expected_status(r);
        if (r.expect_status == OKAY) begin
          if (r.addr[0])
            subkey_h2[r.slice][r.addr[4:2]] = r.data[127:0];
          else
            subkey_h[r.slice][r.addr[4:2]] = r.data[127:0];
          if (r.addr[4:2] == 3'd0)
            tree_key_written[r.slice][r.addr[0]] = 1'b1;
        end
      end
      // Until both subkeys of slot 0 are written, a read or write is refused
      // and leaves the sector and the seal as they were.
      if (sector_op(r) && tree_key_written[r.slice] != 2'b11) begin
        r.before_tree_key = 1'b1;
        r.expect_status = DECODE_ERROR;
        return;
      end
      if (sector_op(r)) begin
        sealed[r.slice] = 1'b1;
        record = get_sector(r.slice, r.addr);
        record.cluster.push_back(r);
        record.open++;
      end
    endfunction

    // status of verifying the stored sector, for reads and partial writes
    static function bit [1:0] verify_status(request r, sector_record record);
      if (under_bad_line(r.slice, r.addr))
        return AUTH_FAIL;
      if (!record.written)
        return OKAY;
      if (record.tampered)
        return AUTH_FAIL;
      if (r.key != record.write_key || r.h != record.write_h || r.h2 != record.write_h2)
        return AUTH_FAIL;
      return OKAY;
    endfunction

    // The overflow walk of a level-0 line: every other written sector is
    // verified and rewritten under the new major, a failing one stays as it was.
    static function bit overflow_walk(request r, line_record line);
      bit unwritten;
      sector_record child;
      bit [24:0] first;
      unwritten = 1'b0;
      first = {r.addr[24:6], 6'b0};
      line.major++;
      foreach (line.minor[c])
        line.minor[c] = 0;
      line.minor[r.addr[5:0]] = 1;
      for (int c = 0; c < 64; c++) begin
        if (c == r.addr[5:0])
          continue;
        child = get_sector(r.slice, first + 25'(c));
        // a child left unwritten keeps its old counter's tag and fails from now on
        if (child.written && verify_status(r, child) != OKAY) begin
          unwritten = 1'b1;
          child.tampered = 1'b1;
          continue;
        end
        child.written = 1'b1;
        child.write_key = r.key;
        child.write_h = r.h;
        child.write_h2 = r.h2;
      end
      return unwritten;
    endfunction

    static function bit [1:0] expected_status(request r);
      sector_record record;
      line_record line;
      if (r.op == OP_RESERVED || r.slice >= SLICES)
        return DECODE_ERROR;
      if (r.op == OP_CONFIG) begin
        if (r.expect_status >= 0)
          return 2'(r.expect_status);
        if (r.addr[1] || r.addr[5])
          return DECODE_ERROR;
        if (r.addr[4:2] == 3'd0 && r.sealed_at_accept)
          return DECODE_ERROR;
        return OKAY;
      end
      record = get_sector(r.slice, r.addr);
      if (r.expect_status >= 0)
        return 2'(r.expect_status);
      if (r.op == OP_READ)
        return verify_status(r, record);
      if (r.mask != '1)
        return verify_status(r, record);
      if (under_bad_line(r.slice, r.addr))
        return AUTH_FAIL;
      return OKAY;
    endfunction

    // Settles a cluster of overlapping requests of one sector: searches for an
    // order that meets real time and each port's order, and in which every
    // read returns the value left by the writes before it.
    static function void settle(int slice, bit [24:0] sector, sector_record record);
      int n;
      bit [63:0] earlier[];
      bit [255:0] finals[$];
      bit [63:0] stack_mask[$];
      bit [255:0] stack_value[$];
      int steps;
      bit seen[longint];
      string dump;
      n = record.cluster.size();
      if (n > 64) begin
        fail($sformatf("scoreboard: %0d overlapping requests on slice %0d sector 0x%07h, more than it can order",
                       n, slice, sector));
        record.cluster.delete();
        return;
      end
      earlier = new[n];
      for (int i = 0; i < n; i++) begin
        earlier[i] = '0;
        for (int j = 0; j < n; j++) begin
          if (i == j)
            continue;
          if (record.cluster[j].t_response < record.cluster[i].t_accept)
            earlier[i][j] = 1'b1;
          else if (record.cluster[j].port == record.cluster[i].port
                   && record.cluster[j].t_accept < record.cluster[i].t_accept)
            earlier[i][j] = 1'b1;
        end
      end
      foreach (record.values[v]) begin
        stack_mask.push_back('0);
        stack_value.push_back(record.values[v]);
      end
      steps = 0;
      while (stack_mask.size() > 0 && steps < 200000 && finals.size() < 16) begin
        bit [63:0] mask;
        bit [255:0] value;
        longint memo;
        mask = stack_mask.pop_back();
        value = stack_value.pop_back();
        steps++;
        memo = longint'(mix64(mask ^ mix64(value[63:0] ^ mix64(value[127:64]
                                  ^ mix64(value[191:128] ^ mix64(value[255:192]))))));
        if (seen.exists(memo))
          continue;
        seen[memo] = 1'b1;
        if (mask == (64'(1) << n) - 1) begin
          bit known;
          known = 1'b0;
          foreach (finals[f])
            if (finals[f] == value)
              known = 1'b1;
          if (!known)
            finals.push_back(value);
          continue;
        end
        for (int i = 0; i < n; i++) begin
          request r;
          if (mask[i] || (earlier[i] & ~mask) != 0)
            continue;
          r = record.cluster[i];
          if (r.op == OP_READ) begin
            if (r.status == OKAY && r.rdata != value)
              continue;
            stack_mask.push_back(mask | (64'(1) << i));
            stack_value.push_back(value);
          end else begin
            stack_mask.push_back(mask | (64'(1) << i));
            stack_value.push_back(r.applies ? merge_bytes(value, r.data, r.mask) : value);
          end
        end
      end
      if (finals.size() == 0 && steps >= 200000) begin
        fail($sformatf("scoreboard: slice %0d sector 0x%07h, %0d overlapping requests too many to order",
                       slice, sector, n));
        record.cluster.delete();
        return;
      end
      if (finals.size() == 0) begin
        dump = "";
        foreach (record.cluster[i])
          dump = {dump, $sformatf("\n    %s accepted %0d answered %0d %s data %064h",
                                  describe(record.cluster[i]), record.cluster[i].t_accept,
                                  record.cluster[i].t_response,
                                  status_name(record.cluster[i].status),
                                  record.cluster[i].op == OP_READ ? record.cluster[i].rdata
                                  : record.cluster[i].data)};
        if (n == 1 && record.cluster[0].op == OP_READ)
          fail($sformatf("%s: read data %064h, expected %064h", describe(record.cluster[0]),
                         record.cluster[0].rdata, record.values[0]));
        else
          fail($sformatf("slice %0d sector 0x%07h: no order of these requests explains the data:%s",
                         slice, sector, dump));
        record.cluster.delete();
        return;
      end
      if (n > 1)
        groups_ordered++;
      record.values = finals;
      record.cluster.delete();
    endfunction

    static function void answer_request(request r, bit [1:0] status, bit [255:0] rdata);
      bit [1:0] expected;
      sector_record record;
      line_record line;
      bit walk_unwritten;
      r.t_response = cycle;
      r.status = status;
      r.rdata = rdata;
      r.answered = 1'b1;
      outstanding.delete({r.port[2:0], r.id});
      responses_total++;
      if (r.slice < SLICES && r.port >= 0 && r.port < PORTS) begin
        longint beat;
        bit [28:0] block;
        beat = -1;
        block = block_key(r.slice, {1'b0, r.addr});
        if (r.op == OP_READ && data_beat_cycle.exists(block)
            && data_beat_cycle[block] >= r.t_accept)
          beat = data_beat_cycle[block];
        if (beat >= 0 && last_read_beat[r.slice][r.port] >= 0
            && beat - last_read_beat[r.slice][r.port] == 2)
          read_pairs_two_apart++;
        last_read_beat[r.slice][r.port] = beat;
      end
      checks++;
      expected = expected_status(r);
      r.applies = 1'b0;
      walk_unwritten = 1'b0;

      if (rdata != '0 && !(r.op == OP_READ && status == OKAY))
        fail($sformatf("%s: status %s with data that is not zero", describe(r), status_name(status)));

      // config packets
      if (r.op == OP_CONFIG && r.slice < SLICES) begin
        if (status != expected)
          fail($sformatf("%s: status %s, expected %s", describe(r), status_name(status),
                         status_name(expected)));
        return;
      end
      if (!sector_op(r)) begin
        if (status != expected)
          fail($sformatf("%s: status %s, expected %s", describe(r), status_name(status),
                         status_name(expected)));
        return;
      end

      if (r.before_tree_key) begin
        if (status != DECODE_ERROR)
          fail($sformatf("%s: status %s before both subkeys of slot 0 were written, expected DECODE_ERROR",
                         describe(r), status_name(status)));
        return;
      end

      record = get_sector(r.slice, r.addr);
      line = get_line0(r.slice, r.addr);
      completed[r.slice]++;

      // a full write at minor 63 runs the overflow walk first
      if (r.op == OP_WRITE && expected == OKAY && line.minor[r.addr[5:0]] == 63) begin
        walk_unwritten = overflow_walk(r, line);
        if (walk_unwritten && r.expect_status < 0)
          expected = AUTH_FAIL;
        r.applies = 1'b1;
      end else if (r.op == OP_WRITE && expected == OKAY) begin
        line.minor[r.addr[5:0]]++;
        r.applies = 1'b1;
      end

      if (status != expected)
        fail($sformatf("%s: status %s, expected %s", describe(r), status_name(status),
                       status_name(expected)));
      if (status != OKAY)
        r.applies = r.applies && r.mask == '1 && walk_unwritten;
      if (r.applies) begin
        record.written = 1'b1;
        record.tampered = 1'b0;
        record.write_key = r.key;
        record.write_h = r.h;
        record.write_h2 = r.h2;
      end
      if (r.op == OP_READ && r.measure_latency) begin
        bit [28:0] k;
        k = block_key(r.slice, {1'b0, r.addr});
        if (data_beat_cycle.exists(k)) begin
          int latency;
          latency = int'(cycle - data_beat_cycle[k]);
          latency_samples++;
          if (latency > max_latency)
            max_latency = latency;
        end
      end
      record.open--;
      if (record.open == 0)
        settle(r.slice, r.addr, record);
    endfunction

    // ------------------------------------------------------------------
    // checks of what the slices write to memory

    // values that a sector may hold once its open requests are done
    static function void plausible_values(sector_record record, ref bit [255:0] values[$]);
      values = record.values;
      foreach (record.cluster[i])
        if (record.cluster[i].op == OP_WRITE && record.cluster[i].mask == '1)
          values.push_back(record.cluster[i].data);
      for (int round = 0; round < 2; round++)
        foreach (record.cluster[i])
          if (record.cluster[i].op == OP_WRITE && record.cluster[i].mask != '1) begin
            int count;
            count = values.size();
            for (int v = 0; v < count && values.size() < 64; v++)
              values.push_back(merge_bytes(values[v], record.cluster[i].data, record.cluster[i].mask));
          end
    endfunction

    static function bit counter_greater(bit [69:0] a, bit [69:0] b);
      return a > b;
    endfunction

    // a sector written on mc_wreq: it must decrypt, under the keystream of one
    // of the slice's cipher requests for it, to a value the sector may hold,
    // and its counter must be new
    static function void check_sector_write(int slice, bit [25:0] addr, bit [255:0] data);
      sector_record record;
      cipher_list list;
      bit [255:0] values[$];
      bit found;
      bit [127:0] h;
      bit [127:0] h2;
      record = get_sector(slice, addr[24:0]);
      if (!cipher_log.exists(block_key(slice, addr))) begin
        fail($sformatf("slice %0d wrote sector 0x%07h without any cipher request for it", slice, addr));
        return;
      end
      list = cipher_log[block_key(slice, addr)];
      plausible_values(record, values);
      found = 1'b0;
      checks++;
      for (int i = list.size() - 1; i >= 0 && i >= list.size() - 6 && !found; i--) begin
        bit [255:0] plain;
        if (list[i].kind != 1'b0)
          continue;
        plain = data ^ keystream(1'b0, list[i].key, 1'b0, addr, list[i].counter);
        foreach (values[v])
          if (values[v] == plain)
            found = 1'b1;
        if (found) begin
          // the same ciphertext again under the same counter leaks nothing
          if (record.have_counter && !counter_greater(list[i].counter, record.last_counter)
              && !(list[i].counter == record.last_counter && record.history_cipher.size() > 0
                   && record.history_cipher[record.history_cipher.size() - 1] == data))
            fail($sformatf("slice %0d sector 0x%07h written again under counter %018h (last %018h): keystream reused",
                           slice, addr, list[i].counter, record.last_counter));
          record.have_counter = 1'b1;
          record.last_counter = list[i].counter;
          if (list[i].counter[69:6] != 0 && list[i].counter[5:0] == 0)
            reencrypted_sectors[slice]++;
          record.history_cipher.push_back(data);
          record.history_key.push_back(list[i].key);
          record.history_counter.push_back(list[i].counter);
          // the subkeys of the write that caused it, else those in force
          h = subkey_h[slice][list[i].key];
          h2 = subkey_h2[slice][list[i].key];
          foreach (record.cluster[c])
            if (record.cluster[c].op == OP_WRITE && record.cluster[c].key == list[i].key) begin
              h = record.cluster[c].h;
              h2 = record.cluster[c].h2;
            end
          record.history_h.push_back(h);
          record.history_h2.push_back(h2);
          if (tag_waiting.exists(sector_key(slice, addr[24:0]))
              && tag_of_version(slice, addr[24:0], record, record.history_cipher.size() - 1,
                                tag_waiting[sector_key(slice, addr[24:0])]))
            tag_waiting.delete(sector_key(slice, addr[24:0]));
          if (record.history_cipher.size() > 4) begin
            void'(record.history_cipher.pop_front());
            void'(record.history_key.pop_front());
            void'(record.history_counter.pop_front());
            void'(record.history_h.pop_front());
            void'(record.history_h2.pop_front());
          end
        end
      end
      if (!found)
        fail($sformatf("slice %0d sector 0x%07h written with data that decrypts to no value it may hold",
                       slice, addr));
    endfunction

    // a tag block written on mc_twreq: each tag is unchanged or is the tag of
    // a version of its sector that was written
    static function void check_tag_write(int slice, bit [25:0] addr, bit [255:0] data,
                                            bit [255:0] old);
      for (int i = 0; i < 4; i++) begin
        bit [24:0] sector;
        sector_record record;
        bit [63:0] tag;
        bit found;
        sector = {addr[22:0], i[1:0]};
        tag = data[64*i +: 64];
        checks++;
        if (tag == old[64*i +: 64])
          continue;
        record = get_sector(slice, sector);
        found = 1'b0;
        if (!record.written)
          found = 1'b1;
        foreach (record.history_cipher[h]) begin
          bit [63:0] pad;
          pad = pad_of(1'b0, record.history_key[h], 1'b0, {1'b0, sector}, record.history_counter[h]);
          if (sector_tag(record.history_cipher[h], record.history_h[h], record.history_h2[h], pad) == tag)
            found = 1'b1;
        end
        if (!found)
          tag_waiting[sector_key(slice, sector)] = tag;
        else if (tag_waiting.exists(sector_key(slice, sector)))
          tag_waiting.delete(sector_key(slice, sector));
      end
    endfunction

    static function bit tag_of_version(int slice, bit [24:0] sector, sector_record record, int h,
                                          bit [63:0] tag);
      bit [63:0] pad;
      pad = pad_of(1'b0, record.history_key[h], 1'b0, {1'b0, sector}, record.history_counter[h]);
      return sector_tag(record.history_cipher[h], record.history_h[h], record.history_h2[h], pad) == tag;
    endfunction

    // tags written back that no sector write has explained yet
    static function void check_waiting_tags();
      foreach (tag_waiting[k])
        fail($sformatf("slice %0d tag %016h of sector 0x%07h, written back in its tag block, matches no version written",
                       k[27:25], tag_waiting[k], k[24:0]));
      tag_waiting.delete();
    endfunction

    // a counter line written back: its tag must hold under the tree key and
    // one of its recent pads, with a counter newer than the last one used
    static function void check_line_write(int slice, bit [25:0] addr);
      bit [25:0] first;
      bit [511:0] line;
      cipher_list list;
      bit found;
      bit [28:0] k;
      first = {addr[25:1], 1'b0};
      k = block_key(slice, first);
      line = {memory_read(slice, first + 1), memory_read(slice, first)};
      checks++;
      if (line[63])
        fail($sformatf("slice %0d line 0x%07h written with the epoch bit set", slice, first));
      if (!cipher_log.exists(k)) begin
        fail($sformatf("slice %0d wrote line 0x%07h without a pad request for it", slice, first));
        return;
      end
      list = cipher_log[k];
      found = 1'b0;
      for (int i = list.size() - 1; i >= 0 && i >= list.size() - 6 && !found; i--) begin
        bit [63:0] pad;
        if (list[i].kind != 1'b1)
          continue;
        pad = pad_of(1'b1, 3'd0, 1'b0, first, list[i].counter);
        if (line_tag(line, subkey_h[slice][0], subkey_h2[slice][0], pad) == line[511:448]) begin
          found = 1'b1;
          if (line_last_counter.exists(k) && !counter_greater(list[i].counter, line_last_counter[k]))
            fail($sformatf("slice %0d line 0x%07h written back under counter %018h, not newer than %018h",
                           slice, first, list[i].counter, line_last_counter[k]));
          line_last_counter[k] = list[i].counter;
          if (list[i].counter[69:6] != 0 && list[i].counter[5:0] == 0)
            retagged_lines[slice]++;
        end
      end
      if (!found)
        fail($sformatf("slice %0d line 0x%07h written back with a tag that no pad of it explains",
                       slice, first));
    endfunction

    // ------------------------------------------------------------------
    // tampering with what the memory holds
    static function void tamper_block(int slice, bit [25:0] addr, int bit_index);
      bit [28:0] k;
      if (bit_index < 0 || bit_index > 255)
        fail($sformatf("bench: bit %0d is outside a block", bit_index));
      k = block_key(slice, addr);
      store[k] = memory_read(slice, addr);
      store[k][bit_index] = ~store[k][bit_index];
    endfunction

    // ------------------------------------------------------------------
    // requests of the tests, and what the memory saw

    static function bit [255:0] pattern(int a, int b);
      bit [255:0] value;
      for (int w = 0; w < 4; w++)
        value[64*w +: 64] = mix64({8'(w), 8'(bench_seed), 16'(a), 32'(b)});
      return value;
    endfunction

    static function bit [127:0] subkey(int slice, int slot, int generation);
      return {mix64({16'h4b31, 8'(slice), 8'(slot), 32'(generation)}),
              mix64({16'h4b32, 8'(slice), 8'(slot), 32'(generation)})};
    endfunction

    static function bit [2:0] key_of(bit [24:0] sector);
      return 3'(1 + (sector >> 6) % 7);
    endfunction

    static function request rd(int port, int slice, bit [24:0] sector);
      return new_request(port, OP_READ, slice, sector, key_of(sector), '0, '0);
    endfunction

    static function request wr(int port, int slice, bit [24:0] sector, bit [255:0] data);
      return new_request(port, OP_WRITE, slice, sector, key_of(sector), '1, data);
    endfunction

    static function request pw(int port, int slice, bit [24:0] sector, bit [31:0] mask,
                                  bit [255:0] data);
      return new_request(port, OP_WRITE, slice, sector, key_of(sector), mask, data);
    endfunction

    static function request cfg(int port, int slice, int slot, int index, bit [127:0] value,
                                   int set = 0);
      return new_request(port, OP_CONFIG, slice, {19'b0, set[0], slot[2:0], index[1:0]}, 3'd0,
                         '0, {128'b0, value});
    endfunction

    static function bit busy();
      if (outstanding.size() != 0)
        return 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (waiting(p) != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    static function void show_waiting();
      int shown;
      shown = 0;
      foreach (outstanding[k]) begin
        if (shown < 8)
          $display("    unanswered: %s accepted at %0d", describe(outstanding[k]),
                   outstanding[k].t_accept);
        shown++;
      end
      for (int p = 0; p < PORTS; p++)
        if (waiting(p) != 0)
          $display("    port %0d has %0d requests not accepted", p, waiting(p));
    endfunction

    static function int line_writes(int slice, bit [24:0] line, int level = 0);
      bit [28:0] k;
      k = block_key(slice, line_address(level, 26'(line)));
      return write_requests.exists(k) ? write_requests[k] : 0;
    endfunction

    static function void mark_tampered(int slice, bit [24:0] sector);
      sector_record record;
      record = get_sector(slice, sector);
      record.tampered = 1'b1;
    endfunction

    // an injected error must have been met by a read
    static function void check_error_used(int slice, bit [25:0] addr);
      if (error_once.exists(block_key(slice, addr))) begin
        fail($sformatf("bench: the error injected on block 0x%07h of slice %0d was never read", addr,
                       slice));
        error_once.delete(block_key(slice, addr));
      end
    endfunction

    static function int reads_of(int slice, bit [25:0] addr);
      bit [28:0] k;
      k = block_key(slice, addr);
      return read_requests.exists(k) ? read_requests[k] : 0;
    endfunction
  endclass

  function automatic void fail(string message);
    reference::fail(message);
  endfunction

  function automatic void note(string message);
    reference::note(message);
  endfunction

  function automatic bit [31:0] next_random(ref bit [63:0] state);
    return reference::next_random(state);
  endfunction

  function automatic bit chance(ref bit [63:0] state, int percent);
    return reference::chance(state, percent);
  endfunction

  function automatic bit [127:0] gf_multiply(bit [127:0] a, bit [127:0] b);
    return reference::gf_multiply(a, b);
  endfunction

  function automatic bit [63:0] sector_tag(bit [255:0] ciphertext, bit [127:0] h, bit [127:0] h2,
                                           bit [63:0] pad);
    return reference::sector_tag(ciphertext, h, h2, pad);
  endfunction

  function automatic bit [63:0] line_tag(bit [511:0] line, bit [127:0] h, bit [127:0] h2,
                                         bit [63:0] pad);
    return reference::line_tag(line, h, h2, pad);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] z);
    return reference::mix64(z);
  endfunction

  function automatic bit [63:0] cipher_word(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                            bit [69:0] counter, int word);
    return reference::cipher_word(kind, key, epoch, addr, counter, word);
  endfunction

  function automatic bit [255:0] keystream(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                           bit [69:0] counter);
    return reference::keystream(kind, key, epoch, addr, counter);
  endfunction

  function automatic bit [63:0] pad_of(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                       bit [69:0] counter);
    return reference::pad_of(kind, key, epoch, addr, counter);
  endfunction

  function automatic bit [255:0] unwritten_block(int slice, bit [25:0] addr);
    return reference::unwritten_block(slice, addr);
  endfunction

  function automatic bit [255:0] merge_bytes(bit [255:0] old, bit [255:0] data, bit [31:0] mask);
    return reference::merge_bytes(old, data, mask);
  endfunction

  function automatic bit [27:0] sector_key(int slice, bit [24:0] sector);
    return reference::sector_key(slice, sector);
  endfunction

  function automatic bit [28:0] block_key(int slice, bit [25:0] addr);
    return reference::block_key(slice, addr);
  endfunction

  function automatic bit [25:0] line_index(int level, bit [24:0] sector);
    return reference::line_index(level, sector);
  endfunction

  function automatic bit [25:0] line_address(int level, bit [25:0] index);
    return reference::line_address(level, index);
  endfunction

  function automatic bit is_line_block(bit [25:0] addr);
    return reference::is_line_block(addr);
  endfunction

  function automatic bit is_tag_block(bit [25:0] addr);
    return reference::is_tag_block(addr);
  endfunction

  function automatic string status_name(bit [1:0] status);
    return reference::status_name(status);
  endfunction

  function automatic bit [255:0] memory_read(int slice, bit [25:0] addr);
    return reference::memory_read(slice, addr);
  endfunction

  function automatic request_queue queue_of(int port);
    return reference::queue_of(port);
  endfunction

  function automatic int waiting(int port);
    return reference::waiting(port);
  endfunction

  function automatic request head_of(int port);
    return reference::head_of(port);
  endfunction

  function automatic request pop_request(int port);
    return reference::pop_request(port);
  endfunction

  function automatic sector_record get_sector(int slice, bit [24:0] sector);
    return reference::get_sector(slice, sector);
  endfunction

  function automatic line_record get_line0(int slice, bit [24:0] sector);
    return reference::get_line0(slice, sector);
  endfunction

  function automatic bit [31:0] bad_line_key(int slice, int level, bit [25:0] index);
    return reference::bad_line_key(slice, level, index);
  endfunction

  function automatic bit under_bad_line(int slice, bit [24:0] sector);
    return reference::under_bad_line(slice, sector);
  endfunction

  function automatic void model_reset();
    reference::model_reset();
  endfunction

  function automatic request new_request(int port, bit [1:0] op, int slice, bit [24:0] addr,
                                         bit [2:0] key, bit [31:0] mask, bit [255:0] data);
    return reference::new_request(port, op, slice, addr, key, mask, data);
  endfunction

  function automatic bit id_free(int port, bit [7:0] id);
    return reference::id_free(port, id);
  endfunction

  function automatic bit sector_op(request r);
    return reference::sector_op(r);
  endfunction

  function automatic string describe(request r);
    return reference::describe(r);
  endfunction

  function automatic void accept_request(request r);
    reference::accept_request(r);
  endfunction

  function automatic bit [1:0] verify_status(request r, sector_record record);
    return reference::verify_status(r, record);
  endfunction

  function automatic bit overflow_walk(request r, line_record line);
    return reference::overflow_walk(r, line);
  endfunction

  function automatic bit [1:0] expected_status(request r);
    return reference::expected_status(r);
  endfunction

  function automatic void settle(int slice, bit [24:0] sector, sector_record record);
    reference::settle(slice, sector, record);
  endfunction

  function automatic void answer_request(request r, bit [1:0] status, bit [255:0] rdata);
    reference::answer_request(r, status, rdata);
  endfunction

  function automatic void plausible_values(sector_record record, ref bit [255:0] values[$]);
    reference::plausible_values(record, values);
  endfunction

  function automatic bit counter_greater(bit [69:0] a, bit [69:0] b);
    return reference::counter_greater(a, b);
  endfunction

  function automatic void check_sector_write(int slice, bit [25:0] addr, bit [255:0] data);
    reference::check_sector_write(slice, addr, data);
  endfunction

  function automatic void check_tag_write(int slice, bit [25:0] addr, bit [255:0] data,
                                          bit [255:0] old);
    reference::check_tag_write(slice, addr, data, old);
  endfunction

  function automatic bit tag_of_version(int slice, bit [24:0] sector, sector_record record, int h,
                                        bit [63:0] tag);
    return reference::tag_of_version(slice, sector, record, h, tag);
  endfunction

  function automatic void check_waiting_tags();
    reference::check_waiting_tags();
  endfunction

  function automatic void check_line_write(int slice, bit [25:0] addr);
    reference::check_line_write(slice, addr);
  endfunction

  function automatic void tamper_block(int slice, bit [25:0] addr, int bit_index);
    reference::tamper_block(slice, addr, bit_index);
  endfunction

  function automatic bit [255:0] pattern(int a, int b);
    return reference::pattern(a, b);
  endfunction

  function automatic bit [127:0] subkey(int slice, int slot, int generation);
    return reference::subkey(slice, slot, generation);
  endfunction

  function automatic bit [2:0] key_of(bit [24:0] sector);
    return reference::key_of(sector);
  endfunction

  function automatic request rd(int port, int slice, bit [24:0] sector);
    return reference::rd(port, slice, sector);
  endfunction

  function automatic request wr(int port, int slice, bit [24:0] sector, bit [255:0] data);
    return reference::wr(port, slice, sector, data);
  endfunction

  function automatic request pw(int port, int slice, bit [24:0] sector, bit [31:0] mask,
                                bit [255:0] data);
    return reference::pw(port, slice, sector, mask, data);
  endfunction

  function automatic request cfg(int port, int slice, int slot, int index, bit [127:0] value,
                                 int set = 0);
    return reference::cfg(port, slice, slot, index, value, set);
  endfunction

  function automatic bit busy();
    return reference::busy();
  endfunction

  function automatic void show_waiting();
    reference::show_waiting();
  endfunction

  function automatic int line_writes(int slice, bit [24:0] line, int level = 0);
    return reference::line_writes(slice, line, level);
  endfunction

  function automatic void mark_tampered(int slice, bit [24:0] sector);
    reference::mark_tampered(slice, sector);
  endfunction

  function automatic void check_error_used(int slice, bit [25:0] addr);
    reference::check_error_used(slice, addr);
  endfunction

  function automatic int reads_of(int slice, bit [25:0] addr);
    return reference::reads_of(slice, addr);
  endfunction
endpackage
