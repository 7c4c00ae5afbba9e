// Cipher block of one channel: keystream and pad, in request order

`timescale 1ns / 1ps

module mae_tb_cipher
  import mae_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_kind,
  input  logic [2:0]   req_key,
  input  logic         req_epoch,
  input  logic [25:0]  req_addr,
  input  logic [69:0]  req_counter,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_keystream,
  output logic [63:0]  rsp_pad
);

  bit [255:0] stream_queue[$];
  bit [63:0] pad_queue[$];
  longint due_queue[$];
  bit [63:0] random_state = 64'h0fed_cba9_8765_4321 + 64'(SLICE) * 64'h3_0000_0007;
  bit was_running = 1'b0;
  bit waiting = 1'b0;
  bit [101:0] seen = '0;
  int ready_low_reports = 0;
  int epoch_reports = 0;
  bit idle_request_reported = 1'b0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_keystream = '0;
    rsp_pad = '0;
  end

  function automatic void check_request(bit kind, bit [2:0] key, bit epoch, bit [25:0] addr,
                                        bit [69:0] counter);
    checks++;
    if (epoch || counter[69])
      fail($sformatf("cph_%0d request with the epoch set", SLICE));
    if (counter == '0)
      fail($sformatf("cph_%0d request for 0x%07h with a zero counter", SLICE, addr));
    if (kind == 1'b0) begin
      if (addr >= 26'h2000000)
        fail($sformatf("cph_%0d sector request for 0x%07h, outside the sector region", SLICE, addr));
      else begin
        sector_record record;
        bit [27:0] k;
        bit match;
        k = sector_key(SLICE, addr[24:0]);
        if (sectors.exists(k)) begin
          record = sectors[k];
          match = record.cluster.size() == 0 || (record.written && record.write_key == key);
          foreach (record.cluster[i])
            if (record.cluster[i].key == key)
              match = 1'b1;
          if (!match)
            fail($sformatf("cph_%0d sector request for 0x%07h with key %0d, which no request of it uses",
                           SLICE, addr, key));
        end
      end
      // the same keystream after a reset, where the cipher keys stayed
      if (keystream_reuse_check) begin
        bit [101:0] k;
        k = {SLICE[2:0], key, addr, counter};
        if (keystream_requested.exists(k) && keystream_requested[k] < reset_count)
          fail($sformatf("cph_%0d keystream of sector 0x%07h key %0d counter %016h.%02h requested again after a reset",
                         SLICE, addr, key, counter[69:6], counter[5:0]));
        keystream_requested[k] = reset_count;
      end
    end else begin
      if (!is_line_block(addr) || addr[0])
        fail($sformatf("cph_%0d line request for 0x%07h, not the first block of a line", SLICE, addr));
      if (key != 3'd0)
        fail($sformatf("cph_%0d line request for 0x%07h with key %0d, not the tree key", SLICE, addr,
                       key));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = 64'h0fed_cba9_8765_4321 ^ (64'(bench_seed) << 32) ^ (64'(SLICE) * 64'h3_0000_0007);
      // the cipher block is reset with the block and drops all it holds
      stream_queue.delete();
      pad_queue.delete();
      due_queue.delete();
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      was_running <= 1'b0;
      waiting <= 1'b0;
      idle_request_reported <= 1'b0;
    end else begin
      if (was_running && out_of_reset) begin
        if (waiting && (req_valid !== 1'b1
                        || {req_kind, req_key, req_epoch, req_addr, req_counter} !== seen))
          fail($sformatf("cph_%0d_req dropped or changed before its transfer", SLICE));
        if ($isunknown({req_valid, rsp_ready}))
          fail($sformatf("cph_%0d control output unknown", SLICE));
        // the epoch is constant 0 in this revision
        if (req_epoch !== 1'b0) begin
          if (epoch_reports < 5)
            fail($sformatf("cph_%0d_req_epoch is not 0", SLICE));
          epoch_reports++;
        end
        // every cipher request has a place for its answer
        if (rsp_ready !== 1'b1) begin
          if (ready_low_reports < 5)
            fail($sformatf("cph_%0d_rsp_ready low outside reset", SLICE));
          ready_low_reports++;
        end
        // no cipher work before the slice's first accepted read or write
        if (!sealed[SLICE] && !idle_request_reported && req_valid === 1'b1) begin
          fail($sformatf("cph_%0d request before the slice accepted any read or write since the reset",
                         SLICE));
          idle_request_reported <= 1'b1;
        end
      end
      was_running <= 1'b1;
      waiting <= req_valid === 1'b1 && !req_ready;
      seen <= {req_kind, req_key, req_epoch, req_addr, req_counter};

      if (req_valid === 1'b1 && req_ready && $isunknown({req_kind, req_key, req_addr, req_counter}))
        fail($sformatf("cph_%0d request with an unknown field", SLICE));
      if (req_valid === 1'b1 && req_ready) begin
        cipher_request entry;
        cipher_list list;
        bit [28:0] k;
        int latency;
        check_request(req_kind, req_key, req_epoch, req_addr, req_counter);
        if (trace_slice == SLICE)
          $display("cycle %0d cph_%0d_req kind %0d key %0d addr 0x%07h counter %016h.%02h", cycle,
                   SLICE, req_kind, req_key, req_addr, req_counter[69:6], req_counter[5:0]);
        entry = new;
        entry.kind = req_kind;
        entry.key = req_key;
        entry.counter = req_counter;
        entry.when = cycle;
        k = block_key(SLICE, req_addr);
        if (cipher_log.exists(k))
          list = cipher_log[k];
        else
          list.delete();
        list.push_back(entry);
        if (list.size() > 8)
          void'(list.pop_front());
        cipher_log[k] = list;
        stream_queue.push_back(req_kind ? '0 : keystream(1'b0, req_key, req_epoch, req_addr, req_counter));
        pad_queue.push_back(pad_of(req_kind, req_key, req_epoch, req_addr, req_counter));
        latency = 1 + int'(next_random(random_state) % cph_latency_max[SLICE]);
        if (latency < cph_latency_min[SLICE])
          latency = cph_latency_min[SLICE];
        due_queue.push_back(cycle + latency);
      end

      if (rsp_valid && rsp_ready === 1'b1) begin
        void'(stream_queue.pop_front());
        void'(pad_queue.pop_front());
        void'(due_queue.pop_front());
      end
      if (rsp_valid && rsp_ready !== 1'b1) begin
        rsp_valid <= 1'b1;
      end else if (due_queue.size() > 0 && due_queue[0] <= cycle + 1) begin
        rsp_valid <= 1'b1;
        rsp_keystream <= stream_queue[0];
        rsp_pad <= pad_queue[0];
      end else begin
        rsp_valid <= 1'b0;
        rsp_keystream <= '0;
        rsp_pad <= '0;
      end
      req_ready <= !chance(random_state, cph_stall_percent[SLICE]) && cycle + 1 >= cph_hold_until[SLICE];
    end
  end

endmodule
