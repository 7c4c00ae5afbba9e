// Counter cache of a slice: 64 sets of four ways of 512-bit counter lines, in
// four 64x28 tag SRAMs (one a way) and four 256x128 data SRAMs (one a quarter
// line, row {set, way}). Requests are looked up in allocation order in three
// stages. Stage one compares the four tags as they leave the tag SRAMs and
// sets up the data SRAM address in the same cycle, stage two registers the
// line as it leaves the data SRAMs, and stage three takes it, or the line
// register, which holds the last line used, and increments the minor counter
// of a write there. A partial write is looked up twice: first as a read, and
// again to increment once its old sector is verified. A miss or a minor
// overflow rewinds the lookups, writes the line register back and hands the
// SRAMs to the walker until it is done.
module mae_counter_cache (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  output reg          ready,

  // requests in allocation order
  input  wire         push_valid,
  input  wire         push_fill,
  input  wire [4:0]   push_tag,
  input  wire [24:0]  push_sector,
  input  wire         push_write,

  // second lookup of a partial write, once its old sector is verified; a
  // failed check passes through without an increment and is answered
  input  wire         commit_valid,
  input  wire [4:0]   commit_tag,
  input  wire [24:0]  commit_sector,
  input  wire [1:0]   commit_status,

  // results in allocation order
  output wire         result_valid,
  input  wire         result_ready,
  output wire [5:0]   result_tag,
  output wire [24:0]  result_sector,
  output wire         result_write,
  output wire [63:0]  result_major,
  output wire [5:0]   result_minor,
  output wire [1:0]   result_status,
  output wire         result_walk_failed,
  output wire         result_commit,

  // lookup counted
  output wire         counted_valid,
  output wire [4:0]   counted_tag,
  output wire         counted_commit,
  output wire         counted_failed,

  // walker
  output reg          walk_start,
  output reg          walk_overflow,
  output reg  [4:0]   walk_tag,
  output reg  [24:0]  walk_sector,
  output reg  [7:0]   walk_row,
  input  wire         walk_done,
  input  wire [1:0]   walk_status,
  input  wire         walk_failed,

  // SRAM access for the walker while it runs
  input  wire         walker_tag_enable,
  input  wire         walker_tag_write,
  input  wire [3:0]   walker_tag_ways,
  input  wire [5:0]   walker_tag_set,
  input  wire [27:0]  walker_tag_word,
  output wire [111:0] tag_read_data,
  input  wire         walker_data_enable,
  input  wire         walker_data_write,
  input  wire [7:0]   walker_data_row,
  input  wire [511:0] walker_data_line,
  output wire [511:0] data_read_line,
  input  wire         walker_dirty_set,
  input  wire         walker_dirty_clear,
  input  wire [7:0]   walker_dirty_row,
  input  wire [5:0]   walker_dirty_probe,
  output wire [3:0]   dirty_ways
);

  localparam RUN = 3'd0;
  localparam DRAIN = 3'd1;
  localparam FLUSH = 3'd2;
  localparam WALK = 3'd3;
  localparam INIT = 3'd4;
  localparam RESUME = 3'd5;

  reg [2:0] state;
  // The walker's hold on the SRAMs has a flop of its own, which selects their
  // inputs last.
  reg       walking;
  reg [5:0] init_row;
  reg       pending_overflow;

  // request queue, one clock gate an entry; the entry at the tail is
  // written while a request waits to be pushed
  wire [4:0]  queue_tag [0:31];
  wire [24:0] queue_sector [0:31];
  wire        queue_write [0:31];
  wire        queue_commit_flag [0:31];
  wire [1:0]  queue_status [0:31];
  reg [5:0]  queue_tail;
  reg [5:0]  queue_commit;
  reg [5:0]  queue_issue;

  genvar q;
  generate
    for (q = 0; q < 32; q = q + 1) begin : g_queue
      reg  [4:0]  tag_q;
      reg  [24:0] sector_q;
      reg         write_q;
      reg         commit_q;
      reg  [1:0]  status_q;
      wire        entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push_fill | commit_valid) & (queue_tail[4:0] == q)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag_q <= commit_valid ? commit_tag : push_tag;
        sector_q <= commit_valid ? commit_sector : push_sector;
        write_q <= commit_valid ? (commit_status == 2'd0) : push_write;
        commit_q <= commit_valid;
        status_q <= commit_valid ? commit_status : 2'd0;
      end

      assign queue_tag[q] = tag_q;
      assign queue_sector[q] = sector_q;
      assign queue_write[q] = write_q;
      assign queue_commit_flag[q] = commit_q;
      assign queue_status[q] = status_q;
    end
  endgenerate

  // stage registers
  reg        s1_valid;
  reg [5:0]  s1_position;
  reg [4:0]  s1_tag;
  reg [18:0] s1_line;
  reg [5:0]  s1_child;
  reg        s1_write;
  reg        s1_commit;
  reg [1:0]  s1_status;
  reg [18:0] s1_future_line;
  reg        s1_future_valid;
  reg        s1_busy;
  reg        s2_valid;
  reg [5:0]  s2_position;
  reg [4:0]  s2_tag;
  reg [18:0] s2_line;
  reg [5:0]  s2_child;
  reg        s2_write;
  reg        s2_commit;
  reg [1:0]  s2_status;
  reg        s2_register_hit;
  reg [7:0]  s2_row;
  reg        s3_valid;
  reg [5:0]  s3_position;
  reg [4:0]  s3_tag;
  reg [18:0] s3_line;
  reg [5:0]  s3_child;
  reg        s3_write;
  reg        s3_commit;
  reg [1:0]  s3_status;
  reg        s3_register_hit;
  reg [7:0]  s3_row;

  // line register and its writeback buffer
  reg         line_valid;
  reg [18:0]  line_id;
  reg [7:0]   line_row;
  reg         line_dirty;
  reg [511:0] line_inverted;
  wire [511:0] line_data = ~line_inverted;
  reg         writeback_valid;
  reg [7:0]   writeback_row;
  reg [511:0] writeback_data;
  reg [255:0] dirty;

  // result FIFO
  wire [4:0]  result_fifo_tag [0:7];
  wire [24:0] result_fifo_sector [0:7];
  wire        result_fifo_write [0:7];
  wire [63:0] result_fifo_major [0:7];
  wire [5:0]  result_fifo_minor [0:7];
  wire [1:0]  result_fifo_status [0:7];
  wire        result_fifo_failed [0:7];
  wire        result_fifo_commit [0:7];
  reg [3:0]  result_head;
  reg [3:0]  result_tail;
  // The oldest result waits in an output register, so that the dispatch
  // starts from flops. It is refilled from the FIFO, or straight from the
  // result of the cycle when the FIFO is empty, which then keeps no copy. A
  // result carries its sector, the address of its hazard entry, so that the
  // dispatch selects no entry's address.
  reg         out_valid;
  reg  [4:0]  out_tag;
  reg  [24:0] out_sector;
  reg         out_write;
  reg  [63:0] out_major;
  reg  [5:0]  out_minor;
  reg  [1:0]  out_status;
  reg         out_failed;
  reg         out_commit;
  wire [3:0] result_stored = result_tail - result_head;
  wire [3:0] result_used = result_stored + {3'd0, out_valid};
  wire       result_empty = (result_stored == 4'd0);
  assign result_valid = out_valid;
  assign result_tag = {1'b0, out_tag};
  assign result_sector = out_sector;
  assign result_write = out_write;
  assign result_major = out_major;
  assign result_minor = out_minor;
  assign result_status = out_status;
  assign result_walk_failed = out_failed;
  assign result_commit = out_commit;
  wire result_pop = result_valid & result_ready;
  wire out_load = ~out_valid | result_pop;
  wire result_bypass = out_load & result_empty;
  wire result_load;

  // issue
  wire [4:0]  issue_slot = queue_issue[4:0];
  wire [18:0] issue_line = queue_sector[issue_slot][24:6];
  wire [18:0] future_line = s1_valid ? s1_line : (s2_valid ? s2_line : (s3_valid ? s3_line : line_id));
  wire        future_valid = s1_valid | s2_valid | s3_valid | line_valid;
  wire        line_change_busy = writeback_valid | (s1_valid & ~s1_register_hit) | (s2_valid & ~s2_register_hit) | (s3_valid & ~s3_register_hit);
  wire [3:0]  in_flight = result_used + {3'd0, s1_valid} + {3'd0, s2_valid} + {3'd0, s3_valid};
  wire        room = (in_flight < 4'd8);
  wire        queue_waiting = (state == RUN) & (queue_issue != queue_tail);
  wire        stage1_fault;
  wire        stage3_overflow;
  // A lookup of another line issues even while the line register is about
  // to change, so that the issue does not wait for the line compare. Stage
  // one compares its line with the one that the line register will hold,
  // as both were when it issued, and rewinds it to look it up again.
  // Nor does it wait for a rewind in this cycle, which takes the lookup back
  // out of stage one.
  wire        issue = queue_waiting & room;
  wire        s1_register_hit = s1_future_valid & (s1_line == s1_future_line);
  wire        s1_conflict = ~s1_register_hit & s1_busy;

  // stage one: tag compare into the data SRAM address
  wire [111:0] tag_words;
  wire [15:0]  expected = {1'b1, 2'b00, s1_line[18:6]};
  wire [3:0]   way_hit;
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : compare
      assign way_hit[g] = (tag_words[28*g+12 +: 16] == expected);
    end
  endgenerate
  wire [1:0] hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  wire       any_hit = |way_hit;
  wire       stage1_lookup = s1_valid & ~s1_register_hit & ~s1_conflict;
  wire       stage1_read = stage1_lookup & any_hit;
  assign stage1_fault = s1_valid & ~s1_register_hit & (s1_conflict | ~any_hit);
  // A miss starts the walk only once no older lookup is left but the one in
  // stage three, which completes in the same cycle. With one in stage two it
  // is only rewound and looked up again.
  wire       stage1_miss = stage1_lookup & ~any_hit & ~s2_valid;
  wire       drain_write = writeback_valid & ~stage1_lookup & (state == RUN);

  // stage two: the line leaves the data SRAMs into a register
  wire [511:0] sram_line;
  reg  [511:0] s3_sram_inverted;
  wire         s3_sram_clock;
  mae_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid & ~s2_register_hit),
    .test_enable (test_enable),
    .gated_clk   (s3_sram_clock)
  );
  always @(posedge s3_sram_clock) begin
    s3_sram_inverted <= ~sram_line;
  end

  // The minor counter of a lookup is taken a stage early, in stage two, so
  // that stage three starts from flops. Stage two sees its line as stage
  // three will: in the SRAMs, in the line register, or in stage three's
  // register when that lookup is loading a new line. The lookup in stage
  // three changes another minor, since two lookups in flight never share a
  // sector. The SRAMs' minor goes into a register of its own, with no logic
  // behind the select.
  wire [383:0] sram_minors = sram_line[447:64];
  wire [383:0] line_minors = line_data[447:64];
  wire [383:0] loading_minors = ~s3_sram_inverted[447:64];
  wire [383:0] held_minors = (s3_valid & ~s3_register_hit) ? loading_minors : line_minors;
  reg  [5:0]   s3_minor_sram;
  reg  [5:0]   s3_minor_held;
  always @(posedge clk) begin
    s3_minor_sram <= sram_minors[6*s2_child +: 6];
    s3_minor_held <= held_minors[6*s2_child +: 6];
  end
  wire [5:0]   s3_minor = s3_register_hit ? s3_minor_held : s3_minor_sram;

  // stage three: counter from the line
  wire [511:0] stage3_line = s3_register_hit ? line_data : ~s3_sram_inverted;
  wire [63:0]  stage3_major = stage3_line[63:0];
  wire [383:0] stage3_minors = stage3_line[447:64];
  wire [5:0]   stage3_minor = s3_minor;
  assign stage3_overflow = s3_valid & s3_write & (s3_minor == 6'd63);
  wire stage3_done = s3_valid & ~stage3_overflow;
  wire [2:0] result_slot = result_tail[2:0];

  // SRAM ports
  reg         own_tag_enable;
  reg         own_tag_write;
  reg [5:0]   own_tag_set;
  reg         own_data_enable;
  reg         own_data_write;
  reg [7:0]   own_data_row;
  reg [511:0] own_data_line;
  always @(*) begin
    own_tag_enable = 1'b0;
    own_tag_write = 1'b0;
    own_tag_set = issue_line[5:0];
    own_data_enable = 1'b0;
    own_data_write = 1'b0;
    own_data_row = {s1_line[5:0], hit_way};
    own_data_line = writeback_data;
    if (state == INIT) begin
      own_tag_enable = 1'b1;
      own_tag_write = 1'b1;
      own_tag_set = init_row;
    end else if (state == FLUSH) begin
      own_data_enable = writeback_valid | (line_valid & line_dirty);
      own_data_write = 1'b1;
      own_data_row = writeback_valid ? writeback_row : line_row;
      own_data_line = writeback_valid ? writeback_data : line_data;
    end else if (state != WALK) begin
      own_tag_enable = queue_waiting;
      own_data_enable = stage1_read | drain_write;
      own_data_write = drain_write;
      if (drain_write) begin
        own_data_row = writeback_row;
      end
    end
  end
  wire         tag_enable = walking ? walker_tag_enable : own_tag_enable;
  wire         tag_write = walking ? walker_tag_write : own_tag_write;
  wire [3:0]   tag_ways = walking ? walker_tag_ways : 4'b1111;
  wire [5:0]   tag_set = walking ? walker_tag_set : own_tag_set;
  wire [27:0]  tag_word = walking ? walker_tag_word : 28'd0;
  wire         data_enable = walking ? walker_data_enable : own_data_enable;
  wire         data_write = walking ? walker_data_write : own_data_write;
  wire [7:0]   data_row = walking ? walker_data_row : own_data_row;
  wire [511:0] data_line = walking ? walker_data_line : own_data_line;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      mae_sram_64x28 u_tag (
        .clk        (clk),
        .enable     (tag_enable & tag_ways[w]),
        .write      (tag_write),
        .address    (tag_set),
        .write_data (tag_word),
        .read_data  (tag_words[28*w +: 28])
      );
    end
    for (w = 0; w < 4; w = w + 1) begin : quarter
      mae_sram_256x128 u_data (
        .clk        (clk),
        .enable     (data_enable),
        .write      (data_write),
        .address    (data_row),
        .write_data (data_line[128*w +: 128]),
        .read_data  (sram_line[128*w +: 128])
      );
    end
  endgenerate
  assign tag_read_data = tag_words;
  assign data_read_line = sram_line;

  // stage and queue control
  always @(posedge clk) begin
    if (reset) begin
      state <= INIT;
      walking <= 1'b0;
      ready <= 1'b0;
      init_row <= 6'd0;
      queue_tail <= 6'd0;
      queue_commit <= 6'd0;
      queue_issue <= 6'd0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      result_head <= 4'd0;
      result_tail <= 4'd0;
      out_valid <= 1'b0;
      walk_start <= 1'b0;
      pending_overflow <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      if (push_valid | commit_valid) begin
        queue_tail <= queue_tail + 6'd1;
      end
      if (out_load & ~result_empty) begin
        result_head <= result_head + 4'd1;
      end
      if (result_load & ~result_bypass) begin
        result_tail <= result_tail + 4'd1;
      end
      if (out_load) begin
        out_valid <= ~result_empty | result_load;
      end

      // stage three completes
      if (stage3_done) begin
        queue_commit <= queue_commit + 6'd1;
      end

      // stages one and two move on
      s3_valid <= s2_valid & ~stage3_overflow;
      s2_valid <= s1_valid & ~stage1_fault & ~stage3_overflow;
      s1_valid <= issue & ~stage1_fault & ~stage3_overflow;
      if (issue) begin
        queue_issue <= queue_issue + 6'd1;
      end
      if (stage3_overflow) begin
        queue_issue <= s3_position;
      end else if (stage1_fault) begin
        queue_issue <= s1_position;
      end

      case (state)
        INIT: begin
          init_row <= init_row + 6'd1;
          if (init_row == 6'd63) begin
            state <= RUN;
            ready <= 1'b1;
          end
        end
        RUN: begin
          if (stage3_overflow | stage1_miss) begin
            state <= DRAIN;
            pending_overflow <= stage3_overflow;
            walk_overflow <= stage3_overflow;
            walk_tag <= stage3_overflow ? s3_tag : s1_tag;
            walk_sector <= stage3_overflow ? {s3_line, s3_child} : {s1_line, s1_child};
            walk_row <= s3_register_hit ? line_row : s3_row;
          end
        end
        DRAIN: begin
          state <= FLUSH;
        end
        FLUSH: begin
          if (~writeback_valid & ~(line_valid & line_dirty)) begin
            state <= WALK;
            walking <= 1'b1;
            walk_start <= 1'b1;
          end
        end
        WALK: begin
          if (walk_done) begin
            state <= RESUME;
            walking <= 1'b0;
            pending_overflow <= 1'b0;
            if (walk_status != 2'd0) begin
              queue_commit <= queue_commit + 6'd1;
              queue_issue <= queue_issue + 6'd1;
            end
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // Stage fields load in every cycle and count only with their valid, so the
  // issue decision does not have to reach a clock gate.
  always @(posedge clk) begin
    s1_position <= queue_issue;
    s1_tag <= queue_tag[issue_slot];
    s1_line <= issue_line;
    s1_child <= queue_sector[issue_slot][5:0];
    s1_write <= queue_write[issue_slot];
    s1_commit <= queue_commit_flag[issue_slot];
    s1_status <= queue_status[issue_slot];
    s1_future_line <= future_line;
    s1_future_valid <= future_valid;
    s1_busy <= line_change_busy;
    s2_position <= s1_position;
    s2_tag <= s1_tag;
    s2_line <= s1_line;
    s2_child <= s1_child;
    s2_write <= s1_write;
    s2_commit <= s1_commit;
    s2_status <= s1_status;
    s2_register_hit <= s1_register_hit;
    s2_row <= s1_register_hit ? line_row : {s1_line[5:0], hit_way};
    s3_position <= s2_position;
    s3_tag <= s2_tag;
    s3_line <= s2_line;
    s3_child <= s2_child;
    s3_write <= s2_write;
    s3_commit <= s2_commit;
    s3_status <= s2_status;
    s3_register_hit <= s2_register_hit;
    s3_row <= s2_row;
  end

  // results
  reg walk_failed_hold;
  always @(posedge clk) begin
    if (reset) begin
      walk_failed_hold <= 1'b0;
    end else if ((state == WALK) & walk_done & pending_overflow) begin
      walk_failed_hold <= walk_failed;
    end else if (stage3_done) begin
      walk_failed_hold <= 1'b0;
    end
  end
  // The tail entry is written whenever stage three holds a lookup, so its
  // clock gate does not wait for the minor compare; only a completed lookup
  // moves the tail on. The entry is free, since at most eight lookups are in
  // the stages and the FIFO.
  wire walk_result = (state == WALK) & walk_done & (walk_status != 2'd0);
  assign result_load = stage3_done | walk_result;
  wire [4:0]  in_tag = stage3_done ? s3_tag : walk_tag;
  wire [24:0] in_sector = stage3_done ? {s3_line, s3_child} : walk_sector;
  wire        in_write = stage3_done ? s3_write : queue_write[queue_commit[4:0]];
  wire [63:0] in_major = stage3_done ? stage3_major : 64'd0;
  wire [5:0]  in_minor = stage3_done ? stage3_minor : 6'd0;
  wire [1:0]  in_status = stage3_done ? s3_status : walk_status;
  wire        in_failed = stage3_done & walk_failed_hold;
  wire        in_commit = stage3_done ? s3_commit : queue_commit_flag[queue_commit[4:0]];

  generate
    for (q = 0; q < 8; q = q + 1) begin : g_result
      reg  [4:0]  tag_q;
      reg  [24:0] sector_q;
      reg         write_q;
      reg  [63:0] major_q;
      reg  [5:0]  minor_q;
      reg  [1:0]  status_q;
      reg         failed_q;
      reg         commit_q;
      wire        entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      ((s3_valid | walk_result) & (result_slot == q)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag_q <= in_tag;
        sector_q <= in_sector;
        write_q <= in_write;
        major_q <= in_major;
        minor_q <= in_minor;
        status_q <= in_status;
        failed_q <= in_failed;
        commit_q <= in_commit;
      end

      assign result_fifo_tag[q] = tag_q;
      assign result_fifo_sector[q] = sector_q;
      assign result_fifo_write[q] = write_q;
      assign result_fifo_major[q] = major_q;
      assign result_fifo_minor[q] = minor_q;
      assign result_fifo_status[q] = status_q;
      assign result_fifo_failed[q] = failed_q;
      assign result_fifo_commit[q] = commit_q;
    end
  endgenerate
  // output register
  wire [2:0] result_first = result_head[2:0];
  always @(posedge clk) begin
    if (out_load) begin
      out_tag <= result_empty ? in_tag : result_fifo_tag[result_first];
      out_sector <= result_empty ? in_sector : result_fifo_sector[result_first];
      out_write <= result_empty ? in_write : result_fifo_write[result_first];
      out_major <= result_empty ? in_major : result_fifo_major[result_first];
      out_minor <= result_empty ? in_minor : result_fifo_minor[result_first];
      out_status <= result_empty ? in_status : result_fifo_status[result_first];
      out_failed <= result_empty ? in_failed : result_fifo_failed[result_first];
      out_commit <= result_empty ? in_commit : result_fifo_commit[result_first];
    end
  end

  // A request answered by a failed walk counts as looked up as well, and
  // that lookup is its last, even a partial write's first.
  assign counted_valid = result_load;
  assign counted_tag = s3_valid ? s3_tag : walk_tag;
  assign counted_commit = s3_valid ? s3_commit : queue_commit_flag[queue_commit[4:0]];
  assign counted_failed = ~s3_valid;

  // line register control
  always @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_dirty <= 1'b0;
      writeback_valid <= 1'b0;
      dirty <= 256'd0;
    end else begin
      if (drain_write) begin
        writeback_valid <= 1'b0;
        dirty[writeback_row] <= 1'b1;
      end
      if (state == FLUSH) begin
        if (writeback_valid) begin
          writeback_valid <= 1'b0;
          dirty[writeback_row] <= 1'b1;
        end else begin
          line_valid <= 1'b0;
          if (line_valid & line_dirty) begin
            dirty[line_row] <= 1'b1;
          end
          line_dirty <= 1'b0;
        end
      end
      if (s3_valid & ~s3_register_hit & ~stage3_overflow) begin
        line_valid <= 1'b1;
        line_dirty <= s3_write;
        if (line_valid & line_dirty) begin
          writeback_valid <= 1'b1;
        end
      end else if (stage3_done & s3_write) begin
        line_dirty <= 1'b1;
      end
      if (stage3_overflow) begin
        line_valid <= ~s3_register_hit | line_valid;
        if (~s3_register_hit & line_valid & line_dirty) begin
          writeback_valid <= 1'b1;
        end
        if (~s3_register_hit) begin
          line_dirty <= 1'b0;
        end
      end
      if (walker_dirty_set & (state == WALK)) begin
        dirty[walker_dirty_row] <= 1'b1;
      end
      if (walker_dirty_clear & (state == WALK)) begin
        dirty[walker_dirty_row] <= 1'b0;
      end
    end
  end

  // line register data behind a clock gate, held inverted since the flops
  // drive their loads from an inverting output
  // A write reloads the line register even when its minor overflows, with the
  // line unchanged, so the gate does not wait for the minor compare.
  wire line_load = s3_valid & (~s3_register_hit | s3_write);
  wire line_clock;
  mae_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load | reset),
    .test_enable (test_enable),
    .gated_clk   (line_clock)
  );
  reg [383:0] minors_next;
  integer c;
  always @(*) begin
    minors_next = stage3_minors;
    for (c = 0; c < 64; c = c + 1) begin
      if (stage3_done & s3_write & (s3_child == c[5:0])) begin
        minors_next[6*c +: 6] = stage3_minor + 6'd1;
      end
    end
  end
  always @(posedge line_clock) begin
    if (line_load) begin
      line_inverted <= ~{stage3_line[511:448], minors_next, stage3_major};
    end
    if (s3_valid & ~s3_register_hit) begin
      line_id <= s3_line;
      line_row <= s3_row;
    end
  end

  // writeback buffer behind a clock gate
  wire writeback_load = s3_valid & ~s3_register_hit & line_valid & line_dirty;
  wire writeback_clock;
  mae_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (writeback_load),
    .test_enable (test_enable),
    .gated_clk   (writeback_clock)
  );
  always @(posedge writeback_clock) begin
    writeback_data <= line_data;
    writeback_row <= line_row;
  end

  // dirty flags of the ways of the walker's set
  assign dirty_ways = {dirty[{walker_dirty_probe, 2'd3}], dirty[{walker_dirty_probe, 2'd2}], dirty[{walker_dirty_probe, 2'd1}], dirty[{walker_dirty_probe, 2'd0}]};

endmodule
