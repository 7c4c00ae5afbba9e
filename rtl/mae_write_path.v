// Write path of a slice. Writes take their keystream in the order of their
// cipher requests: full writes bring their data from a nineteen-entry queue,
// partial writes and walk children load their merged sector once it is
// verified. The ciphertext is formed as it enters the secondary pass
// register, which the walker also uses for counter-line passes, and enters
// the lanes in the cycle its sector goes to the memory controller. The tag waits in the completion
// queue until its tag block has arrived, is written into the tag-block buffer
// and the write is answered.
module mae_write_path #(
  parameter DATA_ENTRIES = 19
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // full-write data in allocation order
  input  wire         data_push,
  input  wire [255:0] data_push_data,
  output wire         data_space,

  // writes in cipher-request order
  input  wire         order_valid,
  output wire         order_ready,
  input  wire [5:0]   order_tag,
  input  wire [1:0]   order_kind,
  input  wire [24:0]  order_sector,
  input  wire [2:0]   order_key,
  input  wire [2:0]   order_slot,
  input  wire         order_failed,

  // keystream of the oldest write
  input  wire         keystream_valid,
  input  wire [255:0] keystream,
  input  wire [63:0]  keystream_pad,
  output wire         keystream_pop,

  // verification of partial writes and walk children
  input  wire         verify_valid,
  input  wire [5:0]   verify_tag,
  input  wire [1:0]   verify_status,
  input  wire         merged_valid,
  input  wire [5:0]   merged_row,
  input  wire         merged_zero,

  // commit lookups of verified partial writes, and of failed ones to answer
  output wire         commit_valid,
  output wire [4:0]   commit_tag,
  output wire [1:0]   commit_status,

  // merge buffer load
  output wire         load_valid,
  input  wire         load_ready,
  output wire [5:0]   load_row,
  input  wire [255:0] load_data,

  // walker passes and line writes
  input  wire         walker_pass_valid,
  output wire         walker_pass_ready,
  input  wire [127:0] walker_pass_c0,
  input  wire [127:0] walker_pass_c1,
  input  wire [63:0]  walker_pass_addend,
  input  wire         walker_write_valid,
  output wire         walker_write_ready,
  input  wire [25:0]  walker_write_addr,
  input  wire [255:0] walker_write_data,

  // key of the secondary pass, and the key read for this cycle
  output wire [2:0]   key_slot_stay,
  output wire [2:0]   key_slot_fire,
  input  wire [2:0]   key_loaded,

  // lanes, secondary source
  output wire         pass_valid,
  input  wire         pass_accept,
  output wire [127:0] pass_c0,
  output wire [127:0] pass_c1,
  output wire [63:0]  pass_addend,
  output wire [7:0]   pass_tag,
  input  wire         result_valid,
  input  wire [7:0]   result_tag,
  input  wire [127:0] result,
  output wire         walker_result_valid,

  // memory write requests
  output wire         wreq_valid,
  input  wire         wreq_ready,
  output wire [25:0]  wreq_addr,
  output wire [255:0] wreq_data,

  // tag-block buffer
  input  wire [7:0]   tag_slot_ready,
  input  wire [7:0]   tag_slot_error,
  output wire         tag_update_valid,
  output wire [2:0]   tag_update_slot,
  output wire [1:0]   tag_update_sub,
  output wire [63:0]  tag_update_tag,
  output wire         tag_release_valid,
  output wire [2:0]   tag_release_slot,

  // hazard entries
  input  wire [32*3-1:0] entry_port,
  input  wire [32*8-1:0] entry_id,
  output wire [31:0]  release_vector,

  // responses
  output wire         response_valid,
  input  wire         response_ready,
  output wire [2:0]   response_port,
  output wire [7:0]   response_id,
  output wire [1:0]   response_status,

  // walk children done
  output wire         child_done_valid,
  output wire         child_done_failed
);

  localparam KIND_FULL = 2'd0;
  localparam KIND_CHILD = 2'd2;
  localparam KIND_SKIP = 2'd3;

  // full-write data queue, one clock gate an entry
  reg [4:0]   data_tail;
  reg [4:0]   data_used;
  assign data_space = (data_used != DATA_ENTRIES[4:0]);
  wire [DATA_ENTRIES*256-1:0] data_queue;

  genvar entry;
  generate
    for (entry = 0; entry < DATA_ENTRIES; entry = entry + 1) begin : g_data
      reg  [255:0] word;
      wire         word_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_push & (data_tail == entry)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= data_push_data;
      end

      assign data_queue[entry*256 +: 256] = word;
    end
  endgenerate

  // The head's data also waits in a register of its own, so that the pass
  // register sees no wide mux. A pop refills it from the entry behind, or
  // from the data pushed in the same cycle when that entry is only arriving;
  // an empty queue takes the pushed data.
  wire         data_pop;
  reg  [4:0]   data_after;
  reg  [255:0] data_behind;
  reg  [255:0] data_first;
  integer d;
  always @(*) begin
    data_behind = 256'd0;
    for (d = 0; d < DATA_ENTRIES; d = d + 1) begin
      data_behind = data_behind | ({256{data_after == d[4:0]}} & data_queue[d*256 +: 256]);
    end
  end
  always @(posedge clk) begin
    if (data_pop) begin
      data_first <= (data_used == 5'd1) ? data_push_data : data_behind;
    end else if (data_used == 5'd0) begin
      data_first <= data_push_data;
    end
  end

  // write order, one clock gate an entry
  wire [5:0]  order_tag_q [0:15];
  wire [1:0]  order_kind_q [0:15];
  wire [24:0] order_sector_q [0:15];
  wire [2:0]  order_key_q [0:15];
  wire [2:0]  order_slot_q [0:15];
  wire        order_failed_q [0:15];
  reg [4:0]  order_head;
  reg [4:0]  order_tail;
  assign order_ready = (order_tail - order_head) != 5'd16;
  wire order_push = order_valid & order_ready;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_order
      reg  [5:0]  tag_q;
      reg  [1:0]  kind_q;
      reg  [24:0] sector_q;
      reg  [2:0]  key_q;
      reg  [2:0]  slot_q;
      reg         failed_q;
      wire        entry_clk;

      // The key slot is reset, since the key table reads the empty head's
      // slot while the walker uses the pass register.
      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      ((order_push & (order_tail[3:0] == entry)) | reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag_q <= order_tag;
        kind_q <= order_kind;
        sector_q <= order_sector;
        key_q <= reset ? 3'd0 : order_key;
        slot_q <= order_slot;
        failed_q <= order_failed;
      end

      assign order_tag_q[entry] = tag_q;
      assign order_kind_q[entry] = kind_q;
      assign order_sector_q[entry] = sector_q;
      assign order_key_q[entry] = key_q;
      assign order_slot_q[entry] = slot_q;
      assign order_failed_q[entry] = failed_q;
    end
  endgenerate

  // verification state of partial writes and children
  reg [63:0] verified_okay;
  reg [63:0] verified_failed;
  reg [1:0]  verified_status [0:63];

  // head of the write order
  wire [3:0]  head = order_head[3:0];
  wire        head_valid = (order_tail != order_head);
  // The fields of the entry at the head of the order and of the one behind
  // it wait in registers of their own, which follow the entries' writes, so
  // that the write path's decisions start from flops. The key slot is reset
  // with the entries.
  wire        order_pop;
  wire [3:0]  order_next = head + 4'd1;
  wire [3:0]  order_after = head + 4'd2;
  wire [39:0] order_written = {order_tag, order_kind, order_sector, order_key, order_slot, order_failed};
  wire        written_at_head = order_push & (order_tail[3:0] == head);
  wire        written_at_next = order_push & (order_tail[3:0] == order_next);
  wire        written_at_after = order_push & (order_tail[3:0] == order_after);
  wire [39:0] order_behind = {order_tag_q[order_after], order_kind_q[order_after], order_sector_q[order_after],
                              order_key_q[order_after], order_slot_q[order_after], order_failed_q[order_after]};
  reg  [39:0] first_order;
  reg  [39:0] second_order;
  always @(posedge clk) begin
    if (reset) begin
      first_order[6:4] <= 3'd0;
      second_order[6:4] <= 3'd0;
    end else if (order_pop) begin
      first_order[6:4] <= written_at_next ? order_written[6:4] : second_order[6:4];
      second_order[6:4] <= written_at_after ? order_written[6:4] : order_behind[6:4];
    end else begin
      if (written_at_head) begin
        first_order[6:4] <= order_written[6:4];
      end
      if (written_at_next) begin
        second_order[6:4] <= order_written[6:4];
      end
    end
  end
  always @(posedge clk) begin
    if (order_pop) begin
      {first_order[39:7], first_order[3:0]} <= written_at_next ? {order_written[39:7], order_written[3:0]}
                                                               : {second_order[39:7], second_order[3:0]};
      {second_order[39:7], second_order[3:0]} <= written_at_after ? {order_written[39:7], order_written[3:0]}
                                                                  : {order_behind[39:7], order_behind[3:0]};
    end else begin
      if (written_at_head) begin
        {first_order[39:7], first_order[3:0]} <= {order_written[39:7], order_written[3:0]};
      end
      if (written_at_next) begin
        {second_order[39:7], second_order[3:0]} <= {order_written[39:7], order_written[3:0]};
      end
    end
  end
  wire [5:0]  head_tag = first_order[39:34];
  wire [1:0]  head_kind = first_order[33:32];
  wire [24:0] head_sector = first_order[31:7];
  wire [2:0]  head_key = first_order[6:4];
  wire [2:0]  head_slot = first_order[3:1];
  wire        head_failed = first_order[0];
  wire        head_merged = head_kind[0] ^ head_kind[1];
  // A full write that was answered without a counter only frees its data.
  wire        head_skip = head_valid & (head_kind == KIND_SKIP);
  wire        head_okay = ~head_merged | verified_okay[head_tag];
  wire        head_bad = head_merged & verified_failed[head_tag];

  // completion queue and passes in flight
  wire [5:0]  done_tag [0:7];
  wire [1:0]  done_status [0:7];
  wire [2:0]  done_slot [0:7];
  wire [1:0]  done_sub [0:7];
  wire [63:0] done_value [0:7];
  wire        done_update [0:7];
  wire        done_child [0:7];
  wire [2:0]  done_port [0:7];
  wire [7:0]  done_id [0:7];
  reg [3:0] done_head;
  reg [3:0] done_tail;
  reg [2:0] flight;
  // Room for two more completions is known from a register, which holds the
  // room of the next cycle, so the head's decisions start from flops.
  reg  done_room;

  // secondary pass register
  reg         pass_full;
  reg         pass_walker;
  reg [255:0] pass_text;
  reg [63:0]  pass_pad;
  reg [5:0]   pass_entry;
  reg [24:0]  pass_sector;
  reg [2:0]   pass_key;
  reg [2:0]   pass_slot;
  reg         pass_failed;
  reg         pass_child;

  wire secondary_result = result_valid & (result_tag[7:6] == 2'b11);
  wire sector_result = secondary_result & ~result_tag[5];

  // A full write goes from the head of the order straight into the pass
  // register. A merged write first reads its row from the merge buffer, and
  // only while the pass register is empty, so the row is taken two cycles
  // later from the merge buffer's output register; its keystream stays at
  // the head until then.
  reg  load_wait;
  reg  loading;
  wire pass_fire = pass_valid & pass_accept;
  wire pass_free = ~pass_full | pass_fire;
  wire head_ready = head_valid & keystream_valid & done_room & ~load_wait & ~loading;
  wire data_available = (data_used != 5'd0);
  wire full_go = head_ready & (head_kind == KIND_FULL) & pass_free & data_available;
  wire skip_go = head_skip & data_available & ~load_wait & ~loading;
  assign order_pop = keystream_pop | skip_go;
  assign data_pop = full_go | skip_go;
  assign load_valid = head_ready & head_merged & head_okay & ~head_bad & ~pass_full;
  assign load_row = head_tag;
  wire load_go = load_valid & load_ready;
  // A dropped write and a pass result share the completion queue's one
  // write port, so the drop waits for a cycle without a result.
  wire head_drop = head_valid & keystream_valid & head_bad & done_room & ~load_wait & ~loading & ~sector_result;
  // The keystream is read in the cycle the pass register loads.
  wire pass_load = full_go | (loading & keystream_valid);
  assign keystream_pop = pass_load | head_drop;
  // A full write that goes in the same cycle takes the register first.
  assign walker_pass_ready = pass_free & ~load_wait & ~loading & ~load_valid & ~full_go;
  wire walker_load = walker_pass_valid & walker_pass_ready;

  wire [255:0] head_data = loading ? load_data : data_first;

  // secondary pass register, loaded by the write path or the walker; its
  // fields follow whenever it is free, so the clock gate waits only for that

  always @(posedge clk) begin
    if (pass_free) begin
      if (pass_load) begin
        pass_text <= head_data ^ keystream;
        pass_pad <= keystream_pad;
        pass_entry <= head_tag;
        pass_sector <= head_sector;
        pass_key <= head_key;
        pass_slot <= head_slot;
        pass_failed <= head_failed;
        pass_child <= (head_kind == KIND_CHILD);
      end else begin
        pass_text <= {walker_pass_c1, walker_pass_c0};
        pass_pad <= walker_pass_addend;
        pass_key <= 3'd0;
      end
    end
  end
  // The key table is read for the pass register a cycle ahead, for both
  // outcomes of this cycle's pass; a pass whose key slot differs from the
  // one read waits a cycle for its own.
  assign key_slot_stay = pass_full ? pass_key : head_key;
  assign key_slot_fire = head_key;
  wire key_ready = (key_loaded == pass_key);

  // a sector pass goes with its memory write
  wire sector_pass = pass_full & ~pass_walker;
  assign walker_write_ready = wreq_ready;
  assign pass_valid = pass_full & key_ready & (pass_walker | (wreq_ready & ~walker_write_valid));
  assign pass_c0 = pass_text[127:0];
  assign pass_c1 = pass_text[255:128];
  assign pass_addend = pass_pad;
  assign pass_tag = {2'b11, pass_walker, 5'd0};
  assign wreq_valid = walker_write_valid | (sector_pass & pass_accept);
  assign wreq_addr = walker_write_valid ? walker_write_addr : {1'b0, pass_sector};
  assign wreq_data = walker_write_valid ? walker_write_data : pass_text;

  // tags of sector passes in flight
  reg [5:0]  flight_entry [0:3];
  reg [2:0]  flight_slot [0:3];
  reg [1:0]  flight_sub [0:3];
  reg        flight_failed [0:3];
  reg        flight_child [0:3];
  reg [1:0]  flight_head;
  reg [1:0]  flight_tail;
  always @(posedge clk) begin
    if (pass_fire & sector_pass) begin
      flight_entry[flight_tail] <= pass_entry;
      flight_slot[flight_tail] <= pass_slot;
      flight_sub[flight_tail] <= pass_sector[1:0];
      flight_failed[flight_tail] <= pass_failed;
      flight_child[flight_tail] <= pass_child;
    end
  end

  assign walker_result_valid = secondary_result & result_tag[5];

  // completions: written sectors from the lanes, dropped ones from the head
  wire        done_push_result = sector_result;
  wire        done_push_drop = head_drop;
  wire [5:0]  done_in_tag = done_push_result ? flight_entry[flight_head] : head_tag;
  wire [1:0]  done_in_status = done_push_result ? (flight_failed[flight_head] ? 2'd1 : 2'd0) : verified_status[head_tag];
  wire [2:0]  done_in_slot = done_push_result ? flight_slot[flight_head] : head_slot;
  wire        done_in_child = done_push_result ? flight_child[flight_head] : (head_kind == KIND_CHILD);
  // A write's port and id are taken from its hazard entry as it completes.
  wire [2:0]  done_in_port = entry_port[3*done_in_tag[4:0] +: 3];
  wire [7:0]  done_in_id = entry_id[8*done_in_tag[4:0] +: 8];

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_done
      reg  [5:0]  tag_q;
      reg  [1:0]  status_q;
      reg  [2:0]  slot_q;
      reg  [1:0]  sub_q;
      reg  [63:0] value_q;
      reg         update_q;
      reg         child_q;
      reg  [2:0]  port_q;
      reg  [7:0]  id_q;
      wire        entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      ((done_push_result | done_push_drop) & (done_tail[2:0] == entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag_q <= done_in_tag;
        status_q <= done_in_status;
        slot_q <= done_in_slot;
        sub_q <= flight_sub[flight_head];
        value_q <= result[63:0];
        update_q <= done_push_result;
        child_q <= done_in_child;
        port_q <= done_in_port;
        id_q <= done_in_id;
      end

      assign done_tag[entry] = tag_q;
      assign done_status[entry] = status_q;
      assign done_slot[entry] = slot_q;
      assign done_sub[entry] = sub_q;
      assign done_value[entry] = value_q;
      assign done_update[entry] = update_q;
      assign done_child[entry] = child_q;
      assign done_port[entry] = port_q;
      assign done_id[entry] = id_q;
    end
  endgenerate

  wire [2:0] done_index = done_head[2:0];
  wire       done_valid = (done_head != done_tail);
  wire [5:0] completed_tag = done_tag[done_index];
  wire       completed_child = done_child[done_index];
  wire       completed_update = done_update[done_index];
  wire       completed_slot_ready = tag_slot_ready[done_slot[done_index]];
  // A tag block that was read with an error takes no tag, so it never
  // holds a tag that must be written back over three unknown ones.
  wire       completed_slot_error = completed_update & tag_slot_error[done_slot[done_index]];
  wire       done_pop = done_valid & (completed_child | response_ready) & (~completed_update | completed_slot_ready);
  wire [3:0] done_used_kept = (done_tail + {3'd0, done_push_result | done_push_drop}) - done_head;
  wire [2:0] flight_next = flight + {2'd0, pass_load} - {2'd0, done_push_result};
  wire [4:0] done_need = {1'b0, done_used_kept} + {2'd0, flight_next} + 5'd2;
  assign tag_update_valid = done_pop & completed_update & ~completed_slot_error;
  assign tag_update_slot = done_slot[done_index];
  assign tag_update_sub = done_sub[done_index];
  assign tag_update_tag = done_value[done_index];
  assign response_valid = done_valid & ~completed_child & (~completed_update | completed_slot_ready);
  assign response_port = done_port[done_index];
  assign response_id = done_id[done_index];
  assign response_status = completed_slot_error ? 2'd3 : done_status[done_index];
  assign release_vector = ({32{done_pop & ~completed_child}} & (32'd1 << completed_tag[4:0]));
  assign tag_release_valid = done_pop;
  assign tag_release_slot = done_slot[done_index];
  assign child_done_valid = done_pop & completed_child;
  assign child_done_failed = completed_slot_error | (done_status[done_index] != 2'd0);

  // A partial write's verification, or the zeros merged for a sector never
  // written, sends its commit lookup; a failed check goes as well, so the
  // lookup answers it without advancing the counter. The oldest-numbered
  // waiting entry goes first, one a cycle.
  reg  [31:0] commit_pending;
  reg  [1:0]  commit_code [0:31];
  reg  [4:0]  commit_entry;
  integer c;
  always @(*) begin
    commit_entry = 5'd0;
    for (c = 31; c >= 0; c = c - 1) begin
      if (commit_pending[c]) begin
        commit_entry = c[4:0];
      end
    end
  end
  assign commit_valid = |commit_pending;
  assign commit_tag = commit_entry;
  assign commit_status = commit_code[commit_entry];
  wire verify_partial = verify_valid & ~verify_tag[5];
  wire zero_partial = merged_valid & merged_zero & ~merged_row[5];

  always @(posedge clk) begin
    if (reset) begin
      commit_pending <= 32'd0;
    end else begin
      commit_pending <= (commit_pending & ~({32{commit_valid}} & (32'd1 << commit_entry)))
                      | ({32{verify_partial}} & (32'd1 << verify_tag[4:0]))
                      | ({32{zero_partial}} & (32'd1 << merged_row[4:0]));
    end
  end
  always @(posedge clk) begin
    if (verify_partial) begin
      commit_code[verify_tag[4:0]] <= verify_status;
    end
    if (zero_partial) begin
      commit_code[merged_row[4:0]] <= 2'd0;
    end
  end

  // Only the tag bits of a result are used and the secondary passes share one tag
  // pattern.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, result_tag[4:0], result[127:64], completed_tag[5]};
  /* verilator lint_on UNUSEDSIGNAL */

  // control
  always @(posedge clk) begin
    if (reset) begin
      data_after <= 5'd1;
      data_tail <= 5'd0;
      data_used <= 5'd0;
      order_head <= 5'd0;
      order_tail <= 5'd0;
      verified_okay <= 64'd0;
      verified_failed <= 64'd0;
      done_head <= 4'd0;
      done_tail <= 4'd0;
      flight <= 3'd0;
      done_room <= 1'b1;
      flight_head <= 2'd0;
      flight_tail <= 2'd0;
      load_wait <= 1'b0;
      loading <= 1'b0;
      pass_full <= 1'b0;
      pass_walker <= 1'b0;
    end else begin
      if (data_push) begin
        data_tail <= (data_tail == DATA_ENTRIES[4:0] - 5'd1) ? 5'd0 : data_tail + 5'd1;
      end
      if (data_pop) begin
        data_after <= (data_after == DATA_ENTRIES[4:0] - 5'd1) ? 5'd0 : data_after + 5'd1;
      end
      data_used <= data_used + {4'd0, data_push} - {4'd0, full_go | skip_go};
      if (order_push) begin
        order_tail <= order_tail + 5'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 5'd1;
      end
      if (verify_valid) begin
        if (verify_status == 2'd0) begin
          verified_okay[verify_tag] <= 1'b1;
        end else if (verify_tag[5]) begin
          verified_failed[verify_tag] <= 1'b1;
        end
      end
      if (merged_valid & merged_zero) begin
        verified_okay[merged_row] <= 1'b1;
      end
      if (keystream_pop & head_merged) begin
        verified_okay[head_tag] <= 1'b0;
        verified_failed[head_tag] <= 1'b0;
      end
      if (done_push_result | done_push_drop) begin
        done_tail <= done_tail + 4'd1;
      end
      if (done_pop) begin
        done_head <= done_head + 4'd1;
      end
      flight <= flight_next;
      done_room <= done_pop ? (done_need <= 5'd9) : (done_need <= 5'd8);
      if (pass_fire & sector_pass) begin
        flight_tail <= flight_tail + 2'd1;
      end
      if (sector_result) begin
        flight_head <= flight_head + 2'd1;
      end
      load_wait <= load_go;
      loading <= load_wait;
      if (pass_load | walker_load) begin
        pass_full <= 1'b1;
        pass_walker <= walker_load & ~pass_load;
      end else if (pass_fire) begin
        pass_full <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (verify_valid) begin
      verified_status[verify_tag] <= verify_status;
    end
  end

endmodule
