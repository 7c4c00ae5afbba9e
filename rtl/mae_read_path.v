// Read path of a slice. Sector reads (for reads, partial writes and the
// overflow walk) and the walker's counter-line fetches are issued to the
// memory controller in one order, which is also the order of their beats on
// mc_rdat. Each sector beat enters the lanes straight from the input
// register with its keystream, pad and stored tag, and its plaintext goes to
// the response queue or the merge buffer at once; the tag check returns four
// cycles later. Line beats go to the walker.
module mae_read_path (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // sector reads to issue
  input  wire         issue_valid,
  output wire         issue_ready,
  input  wire [1:0]   issue_kind,
  input  wire [5:0]   issue_tag,
  input  wire [24:0]  issue_sector,
  input  wire [2:0]   issue_key,
  input  wire [69:0]  issue_counter,
  input  wire [2:0]   issue_slot,

  // counter-line fetches of the walker
  input  wire         line_valid,
  output wire         line_ready,
  input  wire [20:1]  line_address,
  input  wire [69:0]  line_counter,

  // memory read requests
  output wire         rreq_valid,
  input  wire         rreq_ready,
  output wire [25:0]  rreq_addr,

  // writes that the mc_wreq stage held or took in the cycle before
  input  wire [2:0]   write_held_valid,
  input  wire [77:0]  write_held_addr,

  // keystream buffer, reads
  input  wire         read_can_issue,
  output wire         read_issue_valid,
  output wire         read_issue_cipher,
  output wire         read_issue_kind,
  output wire [2:0]   read_issue_key,
  output wire [25:0]  read_issue_addr,
  output wire [69:0]  read_issue_counter,
  input  wire         read_head_valid,
  input  wire [255:0] read_head_keystream,
  input  wire [63:0]  read_head_pad,
  output wire         read_head_pop,

  // memory read data
  input  wire         rdat_valid,
  output wire         rdat_ready,
  input  wire [255:0] rdat_data,
  input  wire         rdat_error,

  // tag-block buffer
  output wire [2:0]   tag_read_slot,
  output wire [1:0]   tag_read_sub,
  input  wire [63:0]  tag_read_tag,
  output wire [2:0]   tag_read_b_slot,
  output wire [1:0]   tag_read_b_sub,
  input  wire [63:0]  tag_read_b_tag,
  input  wire [7:0]   tag_slot_ready,
  input  wire [7:0]   tag_slot_error,
  output wire         tag_release_valid,
  output wire [2:0]   tag_release_slot,

  // key of the next pass, with and without a pop in this cycle
  output wire [2:0]   key_slot_stay,
  output wire [2:0]   key_slot_pop,

  // lanes
  output wire         pass_valid,
  input  wire         pass_ready,
  output wire [63:0]  pass_addend,
  output wire [63:0]  pass_pad,
  output wire [7:0]   pass_tag,
  input  wire         result_valid,
  input  wire [7:0]   result_tag,
  input  wire         result_zero,

  // hazard entries
  input  wire [32*3-1:0] entry_port,
  input  wire [32*8-1:0] entry_id,
  output wire [31:0]  release_vector,

  // response queue
  input  wire         response_space,
  output wire         response_valid,
  output wire [2:0]   response_port,
  output wire [7:0]   response_id,
  output wire [255:0] response_data,
  input  wire [2:0]   response_index,
  output wire         response_result_valid,
  output wire [2:0]   response_result_index,
  output wire [1:0]   response_result_status,

  // merge buffer
  input  wire         merge_ready,
  output wire         merge_valid,
  output wire [5:0]   merge_row,
  output wire [255:0] merge_plain,
  output wire         merge_force,

  // verification results of partial writes and walk children
  output wire         verify_valid,
  output wire [5:0]   verify_tag,
  output wire [1:0]   verify_status,

  // line beats to the walker
  output wire         beat_valid,
  output wire         beat_second,
  output wire [255:0] beat_data,
  output wire         beat_error,
  output wire [63:0]  beat_pad
);

  localparam KIND_READ = 3'd0;
  localparam KIND_CHILD = 3'd2;
  localparam KIND_LINE_FIRST = 3'd3;
  localparam KIND_LINE_SECOND = 3'd4;

  // issue queue of two entries, one clock gate an entry
  wire [1:0]  queue_kind [0:1];
  wire [5:0]  queue_tag [0:1];
  wire [24:0] queue_sector [0:1];
  wire [2:0]  queue_key [0:1];
  wire [69:0] queue_counter [0:1];
  wire [2:0]  queue_slot [0:1];
  reg [1:0]  queue_head;
  reg [1:0]  queue_tail;
  wire [1:0] queue_used = queue_tail - queue_head;
  assign issue_ready = (queue_used != 2'd2);
  wire issue_push = issue_valid & issue_ready;
  wire       head_slot = queue_head[0];

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : g_queue
      reg  [1:0]  kind_q;
      reg  [5:0]  tag_q;
      reg  [24:0] sector_q;
      reg  [2:0]  key_q;
      reg  [69:0] counter_q;
      reg  [2:0]  slot_q;
      wire        entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue_push & (queue_tail[0] == q)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        kind_q <= issue_kind;
        tag_q <= issue_tag;
        sector_q <= issue_sector;
        key_q <= issue_key;
        counter_q <= issue_counter;
        slot_q <= issue_slot;
      end

      assign queue_kind[q] = kind_q;
      assign queue_tag[q] = tag_q;
      assign queue_sector[q] = sector_q;
      assign queue_key[q] = key_q;
      assign queue_counter[q] = counter_q;
      assign queue_slot[q] = slot_q;
    end
  endgenerate

  // A sector read waits while a write of its block is still in the mc_wreq
  // stage, since that write may already be answered and the memory
  // controller orders a read only behind the writes that it has taken. Each
  // queue entry registers whether the writes that the stage held or took in
  // the cycle before include one of its sector, so that no compare lies on
  // the issue path. A read enters the queue held if one of those writes is of
  // the sector that it brings, and is judged by its registered sector from the
  // next cycle on. A read behind a write of its sector therefore leaves in the
  // third cycle after the write has transferred, and a read behind writes of
  // other sectors alone is not delayed. No write of a sector enters the stage
  // while a read of it holds its hazard entry, and the write that released the
  // entry before the read had entered the stage by the time the read reaches
  // the queue.
  wire [1:0]  queue_held;

  wire [25:0] push_address = {1'b0, issue_sector};
  wire        push_held = |(write_held_valid & {write_held_addr[52 +: 26] == push_address,
                                                write_held_addr[26 +: 26] == push_address,
                                                write_held_addr[0 +: 26] == push_address});

  generate
    for (q = 0; q < 2; q = q + 1) begin : g_held
      wire [25:0] address = {1'b0, queue_sector[q]};
      wire        held = |(write_held_valid & {write_held_addr[52 +: 26] == address,
                                               write_held_addr[26 +: 26] == address,
                                               write_held_addr[0 +: 26] == address});
      reg         held_q;

      always @(posedge clk) begin
        if (reset) begin
          held_q <= 1'b0;
        end else if (issue_push & (queue_tail[0] == q)) begin
          held_q <= push_held;
        end else begin
          held_q <= held;
        end
      end

      assign queue_held[q] = held_q;
    end
  endgenerate

  // beat order, one entry per issued read
  wire [2:0] meta_kind [0:31];
  wire [5:0] meta_tag [0:31];
  wire [2:0] meta_key [0:31];
  wire [2:0] meta_slot [0:31];
  wire [1:0] meta_sub [0:31];
  wire [2:0] meta_port [0:31];
  wire [7:0] meta_id [0:31];
  reg [5:0] meta_head;
  reg [5:0] meta_tail;
  wire meta_room = (meta_tail - meta_head) < 6'd32;

  // line fetch: two beats, the cipher request rides on the second
  reg        line_second;
  reg [20:1] line_hold_address;
  reg [69:0] line_hold_counter;
  wire line_active = line_valid | line_second;
  wire can_issue = read_can_issue & rreq_ready & meta_room;
  wire queue_nonempty = (queue_used != 2'd0);
  wire issue_line = line_active & can_issue;
  wire issue_sector_read = ~line_active & queue_nonempty & can_issue & ~queue_held[head_slot];
  assign line_ready = ~line_second & can_issue;
  wire line_first_fire = line_valid & ~line_second & can_issue;

  wire [25:0] sector_address = {1'b0, queue_sector[head_slot]};
  assign rreq_valid = issue_line | issue_sector_read;
  // A counter line lies at an even address between 0x2800000 and 0x2904104,
  // so only bits 20 to 1 of its address vary.
  assign rreq_addr = line_active ? {5'b10100, line_second ? line_hold_address : line_address, line_second} : sector_address;
  assign read_issue_valid = rreq_valid;
  assign read_issue_cipher = line_second | ~line_active;
  assign read_issue_kind = line_active;
  assign read_issue_key = line_active ? 3'd0 : queue_key[head_slot];
  assign read_issue_addr = line_second ? {5'b10100, line_hold_address, 1'b0} : sector_address;
  assign read_issue_counter = line_second ? line_hold_counter : queue_counter[head_slot];

  wire [2:0] issue_meta_kind = line_second ? KIND_LINE_SECOND : (line_active ? KIND_LINE_FIRST : {1'b0, queue_kind[head_slot]});

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      meta_tail <= 6'd0;
      line_second <= 1'b0;
    end else begin
      if (issue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue_sector_read) begin
        queue_head <= queue_head + 2'd1;
      end
      if (rreq_valid) begin
        meta_tail <= meta_tail + 6'd1;
      end
      if (line_first_fire) begin
        line_second <= 1'b1;
      end else if (issue_line) begin
        line_second <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (line_first_fire) begin
      line_hold_address <= line_address;
      line_hold_counter <= line_counter;
    end
  end

  // A read's port and id are taken from its hazard entry as it issues.
  wire [4:0] issue_entry = queue_tag[head_slot][4:0];
  wire [2:0] issue_port = entry_port[3*issue_entry +: 3];
  wire [7:0] issue_id = entry_id[8*issue_entry +: 8];

  genvar m;
  generate
    for (m = 0; m < 32; m = m + 1) begin : g_meta
      reg  [2:0] kind_q;
      reg  [5:0] tag_q;
      reg  [2:0] key_q;
      reg  [2:0] slot_q;
      reg  [1:0] sub_q;
      reg  [2:0] port_q;
      reg  [7:0] id_q;
      wire       entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (rreq_valid & (meta_tail[4:0] == m)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        kind_q <= issue_meta_kind;
        tag_q <= queue_tag[head_slot];
        key_q <= queue_key[head_slot];
        slot_q <= queue_slot[head_slot];
        sub_q <= queue_sector[head_slot][1:0];
        port_q <= issue_port;
        id_q <= issue_id;
      end

      assign meta_kind[m] = kind_q;
      assign meta_tag[m] = tag_q;
      assign meta_key[m] = key_q;
      assign meta_slot[m] = slot_q;
      assign meta_sub[m] = sub_q;
      assign meta_port[m] = port_q;
      assign meta_id[m] = id_q;
    end
  endgenerate

  // The head beat's fields wait in registers of their own, refilled from the
  // entry behind on a pop, so the lanes, the response queue and the merge
  // buffer see no wide mux.
  wire       pop;
  reg        head_valid;
  reg [2:0]  kind;
  reg [5:0]  tag;
  reg [2:0]  slot;
  reg [2:0]  port;
  reg [7:0]  id;
  wire [4:0] head = meta_head[4:0];
  wire [4:0] next = head + 5'd1;
  wire       next_exists = (meta_tail != meta_head) & (meta_tail != meta_head + 6'd1);
  wire       first_exists = (meta_tail != meta_head);
  wire [5:0] next_tag = meta_tag[next];
  wire [5:0] first_tag = meta_tag[head];

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= next_exists;
    end else if (~head_valid) begin
      head_valid <= first_exists;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      kind <= meta_kind[next];
      tag <= next_tag;
      slot <= meta_slot[next];
      port <= meta_port[next];
      id <= meta_id[next];
    end else if (~head_valid) begin
      kind <= meta_kind[head];
      tag <= first_tag;
      slot <= meta_slot[head];
      port <= meta_port[head];
      id <= meta_id[head];
    end
  end

  wire is_line = (kind == KIND_LINE_FIRST) | (kind == KIND_LINE_SECOND);
  wire is_read = (kind == KIND_READ);
  wire sink_ready = is_read ? response_space : merge_ready;
  // The key slot, tag-block place and tag of the entry at the head of the
  // order and of the one behind it wait in registers of their own, which
  // follow the entries' writes at issue, so that the reads below start from
  // flops.
  reg  [2:0] first_key;
  reg  [2:0] second_key;
  reg  [2:0] first_slot;
  reg  [2:0] second_slot;
  reg  [1:0] first_sub;
  reg  [1:0] second_sub;
  wire [4:0] after = head + 5'd2;
  wire [2:0] written_key = queue_key[head_slot];
  wire [2:0] written_slot = queue_slot[head_slot];
  wire [1:0] written_sub = queue_sector[head_slot][1:0];
  wire       written_at_head = rreq_valid & (meta_tail[4:0] == head);
  wire       written_at_next = rreq_valid & (meta_tail[4:0] == next);
  wire       written_at_after = rreq_valid & (meta_tail[4:0] == after);
  always @(posedge clk) begin
    if (pop) begin
      first_key <= written_at_next ? written_key : second_key;
      first_slot <= written_at_next ? written_slot : second_slot;
      first_sub <= written_at_next ? written_sub : second_sub;
      second_key <= written_at_after ? written_key : meta_key[after];
      second_slot <= written_at_after ? written_slot : meta_slot[after];
      second_sub <= written_at_after ? written_sub : meta_sub[after];
    end else begin
      if (written_at_head) begin
        first_key <= written_key;
        first_slot <= written_slot;
        first_sub <= written_sub;
      end
      if (written_at_next) begin
        second_key <= written_key;
        second_slot <= written_slot;
        second_sub <= written_sub;
      end
    end
  end

  // The key table is read a cycle ahead for the beat that will be at the
  // head, so a beat of another key slot does not wait. It reads the keys
  // for both outcomes of this cycle's pop, and the pop picks one. A beat in
  // the memory link's output register therefore always finds its keys
  // loaded, and its pass does not check them.
  assign key_slot_stay = first_key;
  assign key_slot_pop = second_key;

  // The head's tag-block place is known ready from a register, refreshed in
  // every cycle for the entry that will be at the head. The tags of the
  // entries at the head and behind it are read into registers in every
  // cycle, and the pop of the cycle before picks the head's. A block that
  // arrives while the beat waits counts a cycle later, and an entry written
  // in this cycle counts as not ready. A place stays ready, and its tag
  // unchanged, while the head holds it.
  reg        tag_ready;
  reg [63:0] first_tag_value;
  reg [63:0] second_tag_value;
  reg        popped;
  always @(posedge clk) begin
    if (pop) begin
      tag_ready <= ~written_at_next & tag_slot_ready[second_slot];
    end else begin
      tag_ready <= ~written_at_head & tag_slot_ready[first_slot];
    end
    first_tag_value <= tag_read_tag;
    second_tag_value <= tag_read_b_tag;
    popped <= pop;
  end
  wire [63:0] head_tag = popped ? second_tag_value : first_tag_value;
  wire sector_go = rdat_valid & head_valid & ~is_line & read_head_valid & tag_ready & pass_ready & sink_ready;
  wire line_go = rdat_valid & head_valid & is_line & read_head_valid;
  assign pop = sector_go | line_go;

  assign rdat_ready = pop;
  assign read_head_pop = pop;
  assign tag_read_slot = first_slot;
  assign tag_read_sub = first_sub;
  assign tag_read_b_slot = second_slot;
  assign tag_read_b_sub = second_sub;

  always @(posedge clk) begin
    if (reset) begin
      meta_head <= 6'd0;
    end else if (pop) begin
      meta_head <= meta_head + 6'd1;
    end
  end

  // pass
  wire beat_failed = rdat_error | tag_slot_error[slot];
  assign pass_valid = sector_go;
  assign pass_addend = head_tag;
  assign pass_pad = read_head_pad;
  assign pass_tag = is_read ? {2'b00, 3'b000, response_index} : {kind[1:0], tag};
  wire [255:0] plain = rdat_data ^ read_head_keystream;

  // reads release their entry and tag place as they enter the lanes
  wire read_go = sector_go & is_read;
  assign release_vector = ({32{read_go}} & (32'd1 << tag[4:0]));
  assign tag_release_valid = read_go;
  assign tag_release_slot = slot;
  assign response_valid = read_go;
  assign response_port = port;
  assign response_id = id;
  assign response_data = plain;

  // partial writes and walk children merge at once
  assign merge_valid = sector_go & ~is_read;
  assign merge_row = tag;
  assign merge_plain = plain;
  assign merge_force = (kind == KIND_CHILD);

  // errors of the passes in flight
  reg [7:0] error_fifo;
  reg [3:0] error_head;
  reg [3:0] error_tail;
  always @(posedge clk) begin
    if (reset) begin
      error_head <= 4'd0;
      error_tail <= 4'd0;
    end else begin
      if (sector_go) begin
        error_tail <= error_tail + 4'd1;
      end
      if (result_valid & (result_tag[7:6] != 2'b11)) begin
        error_head <= error_head + 4'd1;
      end
    end
  end
  always @(posedge clk) begin
    if (sector_go) begin
      error_fifo[error_tail[2:0]] <= beat_failed;
    end
  end

  // results
  wire primary_result = result_valid & (result_tag[7:6] != 2'b11);
  wire result_error = error_fifo[error_head[2:0]];
  wire [1:0] result_status = result_error ? 2'd3 : (result_zero ? 2'd0 : 2'd1);
  assign response_result_valid = primary_result & (result_tag[7:6] == 2'b00);
  assign response_result_index = result_tag[2:0];
  assign response_result_status = result_status;
  assign verify_valid = primary_result & (result_tag[7:6] != 2'b00);
  assign verify_tag = result_tag[5:0];
  assign verify_status = result_status;

  // line beats
  assign beat_valid = line_go;
  assign beat_second = (kind == KIND_LINE_SECOND);
  assign beat_data = rdat_data;
  assign beat_error = rdat_error;
  assign beat_pad = read_head_pad;

endmodule
