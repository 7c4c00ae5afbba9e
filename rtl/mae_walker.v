// Tree walker of a slice, which owns the counter-cache SRAMs while the
// lookups are stopped. On a miss it finds the first cached ancestor of the
// missing line and installs the missing lines from the top down, each
// fetched and verified under the counter in its parent (or taken as zeros
// under a zero counter). A cached line always has its parent cached, so only
// leaves are evicted, and where a set holds no leaf that may go, the walker
// first evicts the cached descendants of one of its lines. A dirty victim is
// written back under its parent's incremented counter, after the parent's
// own overflow walk when that minor would pass 63.
module mae_walker (
  input  wire         clk,
  input  wire         reset,

  // walk requests from the counter cache
  input  wire         walk_start,
  input  wire         walk_overflow,
  input  wire [4:0]   walk_tag,
  input  wire [24:0]  walk_sector,
  input  wire [7:0]   walk_row,
  input  wire [2:0]   walk_key,
  output reg          walk_done,
  output reg  [1:0]   walk_status,
  output reg          walk_failed,

  // counter-cache SRAMs
  output reg          tag_enable,
  output reg          tag_write,
  output reg  [3:0]   tag_ways,
  output reg  [5:0]   tag_set,
  output reg  [27:0]  tag_word,
  input  wire [111:0] tag_read_data,
  output reg          data_enable,
  output reg          data_write,
  output reg  [7:0]   data_row,
  output reg  [511:0] data_line,
  input  wire [511:0] data_read_line,
  output reg          dirty_set,
  output reg          dirty_clear,
  output reg  [7:0]   dirty_row,
  output wire [5:0]   dirty_probe_set,
  input  wire [3:0]   dirty_ways,

  // line fetches and their beats
  output reg          fetch_valid,
  input  wire         fetch_ready,
  output wire [20:1]  fetch_address,
  output wire [69:0]  fetch_counter,
  input  wire         beat_valid,
  input  wire         beat_second,
  input  wire [255:0] beat_data,
  input  wire         beat_error,
  input  wire [63:0]  beat_pad,

  // line pads for write-backs
  output reg          pad_request_valid,
  input  wire         pad_request_ready,
  output wire [20:1]  pad_request_addr,
  output wire [69:0]  pad_request_counter,
  input  wire         pad_response_valid,
  input  wire [63:0]  pad_response_pad,
  output wire         pad_response_ready,

  // lanes through the secondary pass register
  output reg          pass_valid,
  input  wire         pass_ready,
  output wire [127:0] pass_c0,
  output wire [127:0] pass_c1,
  output wire [63:0]  pass_addend,
  input  wire         result_valid,
  input  wire [127:0] result,

  // line writes, which a fetch lets reach the memory controller first
  output reg          write_valid,
  input  wire         write_ready,
  output wire [25:0]  write_addr,
  output wire [255:0] write_data,
  input  wire         writes_drained,

  // overflow walk of a level-0 line
  output wire         line_valid,
  output wire [4:0]   line_index,
  input  wire         others_counted,
  output wire         acquire_valid,
  output wire [22:0]  acquire_block,
  input  wire         acquire_ok,
  input  wire [2:0]   acquire_slot,
  output wire         child_valid,
  input  wire         child_ready,
  output wire [5:0]   child_tag,
  output wire [24:0]  child_sector,
  output wire [2:0]   child_key,
  output wire [2:0]   child_slot,
  output wire [69:0]  child_old_counter,
  output wire [69:0]  child_new_counter,
  input  wire         child_done_valid,
  input  wire         child_done_failed
);

  localparam IDLE = 6'd0;
  localparam FIND_READ = 6'd1;
  localparam FIND_CHECK = 6'd2;
  localparam VICTIM_READ = 6'd3;
  localparam VICTIM_HOLD = 6'd4;
  localparam VICTIM_CHOOSE = 6'd5;
  localparam CLEAR_SCAN = 6'd6;
  localparam CLEAR_FOUND = 6'd7;
  localparam CLEAR_NEXT = 6'd8;
  localparam EVICT_PARENT_READ = 6'd10;
  localparam EVICT_PARENT_CHECK = 6'd11;
  localparam EVICT_PARENT_LINE = 6'd12;
  localparam EVICT_PARENT_UPDATE = 6'd13;
  localparam EVICT_LINE_READ = 6'd14;
  localparam EVICT_LINE_TAKE = 6'd15;
  localparam EVICT_INVALIDATE = 6'd16;
  localparam SIBLING_READ = 6'd17;
  localparam SIBLING_CHECK = 6'd18;
  localparam SIBLING_DECIDE = 6'd19;
  localparam SIBLING_NEXT = 6'd20;
  localparam SIBLING_END_READ = 6'd21;
  localparam SIBLING_END_WRITE = 6'd22;
  localparam RETAG = 6'd23;
  localparam PAD = 6'd24;
  localparam PAD_WAIT = 6'd25;
  localparam WRITE_LOW = 6'd26;
  localparam WRITE_HIGH = 6'd27;
  localparam COUNTER_READ = 6'd28;
  localparam COUNTER_TAKE = 6'd29;
  localparam FETCH = 6'd30;
  localparam FETCH_WAIT = 6'd31;
  localparam VERIFY = 6'd32;
  localparam INSTALL = 6'd33;
  localparam INSTALL_PARENT_READ = 6'd34;
  localparam INSTALL_PARENT_UPDATE = 6'd35;
  localparam CALC_FIRST = 6'd36;
  localparam CALC_FIRST_WAIT = 6'd37;
  localparam CALC_SECOND = 6'd38;
  localparam CALC_SECOND_WAIT = 6'd39;
  localparam OVERFLOW_WAIT = 6'd40;
  localparam OVERFLOW_READ = 6'd41;
  localparam OVERFLOW_WRITE = 6'd42;
  localparam CHILD_ACQUIRE = 6'd43;
  localparam CHILD_ISSUE = 6'd44;
  localparam CHILD_WAIT = 6'd45;
  localparam FINISH = 6'd46;
  localparam RETAG_TAKE = 6'd47;
  localparam VICTIM_RANK = 6'd48;
  localparam EVICT_PARENT_TAKE = 6'd49;
  localparam SIBLING_END_TAKE = 6'd50;
  localparam OVERFLOW_TAKE = 6'd51;
  localparam COUNTER_HOLD = 6'd52;
  localparam FIND_HOLD = 6'd53;
  localparam EVICT_PARENT_HOLD = 6'd54;
  localparam SIBLING_TAKE = 6'd55;
  localparam EVICT_PARENT_FORM = 6'd56;
  localparam SIBLING_END_FORM = 6'd57;
  localparam OVERFLOW_FORM = 6'd58;

  reg [5:0]   state;
  reg         calc_verify;
  reg [24:6]  sector;
  reg [1:0]   level;
  reg [7:0]   parent_row;
  reg [7:0]   overflow_row;
  reg [511:0] line_buffer;
  reg [127:0] partial_sum;
  reg [63:0]  pad;
  reg [63:0]  tag_value;
  reg [69:0]  counter;
  reg [20:1]  line_bits;
  reg         beat_failed;
  reg         tag_mismatch;
  reg [18:0]  index;
  reg [3:0]   found_hits;
  reg         parent_found;
  reg [63:0]  parent_major;
  reg         line_zero;
  reg         line_written;
  reg [63:0]  root [0:1];

  // victim and its parent
  reg [1:0]   victim_way;
  reg [1:0]   victim_level;
  reg [18:0]  victim_index;
  reg         victim_dirty;
  reg [1:0]   parent_way;
  reg [27:5]  parent_word;

  // Descendants are evicted depth first. The node at level k is the line at
  // level k on the path of the cursor, and its children still cached are
  // counted at that level.
  reg         clearing;
  reg [1:0]   clear_level;
  reg [1:0]   node_level;
  reg [24:6]  cursor;
  reg [6:0]   remaining_one;
  reg [6:0]   remaining_two;
  reg [6:0]   remaining_three;
  reg         scan_valid;
  reg [5:0]   scan_position;
  reg [6:0]   found_count;
  reg [3:0]   found_dirty;
  reg [1:0]   found_way;

  // overflow walk of the victim's parent over its other child lines
  reg         siblings;
  reg [5:0]   sibling;
  reg         sibling_hit;
  reg [1:0]   sibling_way;

  // line of a level on the path of a sector
  function [18:0] path_index;
    input [24:6] s;
    input [1:0]  l;
    begin
      case (l)
        2'd0: path_index = s[24:6];
        2'd1: path_index = {6'd0, s[24:12]};
        2'd2: path_index = {12'd0, s[24:18]};
        default: path_index = {18'd0, s[24]};
      endcase
    end
  endfunction

  function [25:0] line_address;
    input [1:0]  l;
    input [18:0] i;
    begin
      case (l)
        2'd0: line_address = 26'h2800000 + {6'd0, i, 1'b0};
        2'd1: line_address = 26'h2900000 + {12'd0, i[12:0], 1'b0};
        2'd2: line_address = 26'h2904000 + {18'd0, i[6:0], 1'b0};
        default: line_address = 26'h2904100 + {24'd0, i[0], 1'b0};
      endcase
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function [20:1] line_bits_of;
    input [1:0]  l;
    input [18:0] i;
    reg   [25:0] a;
    begin
      a = line_address(l, i);
      line_bits_of = a[20:1];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [27:0] tag_entry;
    input [1:0]  l;
    input [18:6] i;
    input [6:0]  children;
    begin
      tag_entry = {1'b1, l, i, children, 5'd0};
    end
  endfunction

  // way of the first hit, or 3
  /* verilator lint_off UNUSEDSIGNAL */
  function [1:0] first_way;
    input [3:0] hits;
    begin
      first_way = hits[0] ? 2'd0 : (hits[1] ? 2'd1 : (hits[2] ? 2'd2 : 2'd3));
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the line being installed and its parent
  // The line's index in its level is held in a register, set together with
  // the sector and the level, so the SRAM addresses start from flops.
  wire [1:0]  down_level = level - 2'd1;
  wire [18:0] down_path = path_index(sector[24:6], down_level);
  wire [1:0]  up_level = level + 2'd1;
  wire [18:0] up_path = path_index(sector[24:6], up_level);
  wire [5:0]  up_index = up_path[5:0];
  wire [15:0] index_key = {1'b1, level, index[18:6]};

  // probe of one set
  wire [27:0] word0 = tag_read_data[27:0];
  wire [27:0] word1 = tag_read_data[55:28];
  wire [27:0] word2 = tag_read_data[83:56];
  wire [27:0] word3 = tag_read_data[111:84];
  wire [3:0]  probe_hit = {word3[27:12] == index_key, word2[27:12] == index_key, word1[27:12] == index_key, word0[27:12] == index_key};

  // registered copy of a probed set
  reg  [27:5]  held_word [0:3];
  reg  [3:0]   probe_dirty;

  // The victim is a free way, else a clean leaf, else a dirty leaf, and never
  // the installed line's parent. The ancestors further up are never leaves.
  // Without a leaf, the lowest line that is no ancestor has its descendants
  // evicted first.
  wire [18:0] ancestor_one = path_index(sector[24:6], 2'd1);
  wire [18:0] ancestor_two = path_index(sector[24:6], 2'd2);
  wire [18:0] ancestor_three = path_index(sector[24:6], 2'd3);
  wire [3:0] way_valid;
  wire [3:0] way_leaf;
  wire [3:0] way_pinned;
  wire [3:0] way_ancestor;
  wire [3:0] way_low;
  wire [3:0] way_middle;
  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_way
      wire [1:0]  way_level = held_word[v][26:25];
      wire [18:0] way_index = {held_word[v][24:12], index[5:0]};
      assign way_valid[v] = held_word[v][27];
      assign way_leaf[v] = (held_word[v][11:5] == 7'd0);
      assign way_pinned[v] = (level != 2'd3) & (parent_row == {index[5:0], v[1:0]});
      assign way_ancestor[v] = ((way_level == 2'd1) & (level == 2'd0) & (way_index == ancestor_one))
                             | ((way_level == 2'd2) & ~level[1] & (way_index == ancestor_two))
                             | ((way_level == 2'd3) & (level != 2'd3) & (way_index == ancestor_three));
      assign way_low[v] = (way_level == 2'd1);
      assign way_middle[v] = (way_level == 2'd2);
    end
  endgenerate
  wire [3:0] choice_free = ~way_valid;
  wire [3:0] choice_clean = way_valid & way_leaf & ~way_pinned & ~probe_dirty;
  wire [3:0] choice_dirty = way_valid & way_leaf & ~way_pinned;
  wire [3:0] choice_clear = way_valid & ~way_leaf & ~way_pinned & ~way_ancestor;
  wire [3:0] clear_low = choice_clear & way_low;
  wire [3:0] clear_middle = choice_clear & way_middle;
  wire [3:0] rank_branch = (|clear_low) ? clear_low : ((|clear_middle) ? clear_middle : choice_clear);
  wire [3:0] rank_choice = (|choice_free) ? choice_free : ((|choice_clean) ? choice_clean : choice_dirty);

  // The ranking and the chosen ways' words are registered a cycle before
  // the choice is taken.
  wire [1:0] rank_way = first_way(rank_choice);
  wire [1:0] rank_branch_way = first_way(rank_branch);
  reg        choice_leaf;
  reg  [1:0] choice_way;
  reg  [27:5] choice_word;
  reg  [27:5] branch_word;
  reg        choice_dirty_way;

  // The descendants' walk reads the sets of the node's children one a
  // cycle, from the cursor's position on, and compares each set as it
  // arrives. The children's tags differ only in the set, so one key serves
  // them all.
  wire [1:0]  below_level = node_level - 2'd1;
  wire [18:0] below_path = path_index(cursor, below_level);
  wire [5:0]  below_position = below_path[5:0];
  wire [15:0] below_key = {1'b1, below_level, below_path[18:6]};
  wire [3:0]  below_hit = {word3[27:12] == below_key, word2[27:12] == below_key, word1[27:12] == below_key, word0[27:12] == below_key};
  wire [1:0]  below_way = first_way(below_hit);
  wire        scan_hit = scan_valid & (|below_hit);
  wire        scan_last = scan_valid & (scan_position == 6'd63);
  wire [6:0]  node_remaining = (node_level == 2'd1) ? remaining_one : ((node_level == 2'd2) ? remaining_two : remaining_three);
  wire        node_empty = (node_remaining == 7'd0);
  wire        scan_issue = ~node_empty & ~scan_hit & ~scan_last;

  // victim's parent
  wire [1:0]  victim_up_level = victim_level + 2'd1;
  wire [12:0] victim_up_index = victim_index[18:6];
  wire [15:0] victim_up_key = {1'b1, victim_up_level, 6'd0, victim_up_index[12:6]};
  wire [3:0]  victim_up_hit = {word3[27:12] == victim_up_key, word2[27:12] == victim_up_key, word1[27:12] == victim_up_key, word0[27:12] == victim_up_key};
  wire [1:0]  victim_up_way = first_way(victim_up_hit);
  wire [7:0]  victim_up_row = {victim_up_index[5:0], parent_way};

  // counters in a parent line
  // A parent line that is read is first taken into the line buffer, so that
  // no data SRAM output reaches an SRAM input, a compare or the state in the
  // cycle it leaves the SRAM.
  wire [383:0] held_minors = line_buffer[447:64];
  wire [63:0]  held_major = line_buffer[63:0];
  // one read of a held minor serves the line being installed and the
  // victim, each in its own state
  wire [5:0]   minor_position = (state == COUNTER_TAKE) ? index[5:0] : victim_index[5:0];
  wire [5:0]   held_minor = held_minors[6*minor_position +: 6];
  wire [5:0]   child_minor = held_minor;
  wire [5:0]   sibling_minor = held_minors[6*sibling +: 6];
  wire [5:0]   victim_minor = held_minor;
  wire         parent_overflow = victim_dirty & (victim_minor == 6'd63);

  // A write-back bumps the victim's minor in the parent line and keeps the
  // others. An overflow walk increments the major and clears the minors,
  // but for the victim's, which is 1 after a walk of the parent.
  wire         keep_minors = (state == EVICT_PARENT_FORM);
  wire [5:0]   written_minor = keep_minors ? (victim_minor + 6'd1) : {5'd0, state == SIBLING_END_FORM};
  wire [63:0]  next_major = held_major + 64'd1;
  reg  [383:0] written_minors;
  integer c;
  always @(*) begin
    for (c = 0; c < 64; c = c + 1) begin
      if (victim_index[5:0] == c[5:0]) begin
        written_minors[6*c +: 6] = written_minor;
      end else begin
        written_minors[6*c +: 6] = held_minors[6*c +: 6] & {6{keep_minors}};
      end
    end
  end
  wire [511:0] written_line = {line_buffer[511:448], written_minors, keep_minors ? held_major : next_major};
  // The new line is formed in a register a cycle before it is written, so
  // that the data SRAMs' inputs start from flops.
  reg  [511:0] write_line;
  always @(posedge clk) begin
    if ((state == EVICT_PARENT_FORM) | (state == SIBLING_END_FORM) | (state == OVERFLOW_FORM)) begin
      write_line <= written_line;
    end
  end

  // the parent's child lines, of the victim's level
  wire [15:0] sibling_key = {1'b1, victim_level, victim_up_index};
  wire [3:0]  sibling_hits = {word3[27:12] == sibling_key, word2[27:12] == sibling_key, word1[27:12] == sibling_key, word0[27:12] == sibling_key};

  wire [27:0] install_parent_word = tag_read_data[28*parent_row[1:0] +: 28];

  // line tag in two passes
  wire [447:0] calc_line = line_buffer[447:0];
  assign pass_c0 = (state == CALC_SECOND) ? (partial_sum ^ calc_line[383:256]) : calc_line[127:0];
  assign pass_c1 = (state == CALC_SECOND) ? {64'd0, calc_line[447:384]} : calc_line[255:128];
  assign pass_addend = (state == CALC_SECOND) ? pad : 64'd0;
  assign pad_response_ready = (state == PAD_WAIT);
  assign write_data = (state == WRITE_HIGH) ? {tag_value, line_buffer[447:256]} : line_buffer[255:0];
  // Every counter line lies at an even address between 0x2800000 and
  // 0x2904104, so only bits 20 to 1 of its address vary.
  assign write_addr = {5'b10100, line_bits, state == WRITE_HIGH};
  assign fetch_address = line_bits;
  assign fetch_counter = counter;
  assign pad_request_addr = line_bits;
  assign pad_request_counter = counter;

  // Overflow walk of a level-0 line. Every child is verified under its old
  // counter and rewritten under {major + 1, 0}, at most 32 in flight.
  reg [4:0]  walk_entry;
  reg [2:0]  key;
  reg [6:0]  child;
  reg [5:0]  outstanding;
  reg [2:0]  held_slot;
  reg        mark;
  reg        mark_before;
  wire [383:0] old_minors = line_buffer[447:64];
  // A child's old minor is taken into a register while its tag-block place
  // is acquired, so the dispatch starts from flops.
  reg  [5:0]   old_minor;
  assign line_valid = mark;
  assign line_index = walk_entry;
  // The two states that drive the dispatch and the tag-block buffer have
  // flags of their own, so those wide selects start from a flop.
  reg        acquiring;
  reg        issuing;
  assign acquire_valid = acquiring & ~outstanding[5];
  assign acquire_block = {sector[24:6], child[5:2]};
  assign child_valid = issuing;
  assign child_tag = {1'b1, child[4:0]};
  assign child_sector = {sector[24:6], child[5:0]};
  assign child_key = key;
  assign child_slot = held_slot;
  assign child_old_counter = {line_buffer[63:0], old_minor};
  assign child_new_counter = counter;

  // The children in flight are counted from both neighbours of the count,
  // so that the late issue handshake only picks one.
  wire       child_issued = child_valid & child_ready;
  wire [5:0] outstanding_up = outstanding + 6'd1;
  wire [5:0] outstanding_down = outstanding - 6'd1;
  reg  [5:0] outstanding_next;
  always @(*) begin
    case ({child_issued, child_done_valid})
      2'b10: outstanding_next = outstanding_up;
      2'b01: outstanding_next = outstanding_down;
      default: outstanding_next = outstanding;
    endcase
  end

  // The dirty flags of a set are read for the victim's set, or while
  // clearing for the set just compared, from flops; those of a descendant
  // found are kept with it.
  assign dirty_probe_set = clearing ? scan_position : index[5:0];

  // zero counter at the root
  wire [63:0] root_value = root[sector[24]];

  always @(*) begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_ways = 4'b1111;
    tag_set = index[5:0];
    tag_word = 28'd0;
    data_enable = 1'b0;
    data_write = 1'b0;
    data_row = parent_row;
    data_line = write_line;
    dirty_set = 1'b0;
    dirty_clear = 1'b0;
    dirty_row = {victim_index[5:0], victim_way};
    fetch_valid = 1'b0;
    pad_request_valid = 1'b0;
    pass_valid = 1'b0;
    write_valid = 1'b0;
    case (state)
      FIND_READ: begin
        tag_enable = 1'b1;
      end
      VICTIM_READ: begin
        tag_enable = 1'b1;
      end
      CLEAR_SCAN: begin
        tag_enable = scan_issue;
        tag_set = below_position;
      end
      CLEAR_FOUND: begin
        tag_set = below_position;
      end
      EVICT_PARENT_READ: begin
        tag_enable = 1'b1;
        tag_set = victim_up_index[5:0];
      end
      EVICT_PARENT_LINE: begin
        data_enable = 1'b1;
        data_row = victim_up_row;
      end
      EVICT_PARENT_UPDATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_ways = 4'b0001 << parent_way;
        tag_set = victim_up_index[5:0];
        tag_word = {parent_word[27:12], parent_word[11:5] - 7'd1, 5'd0};
        data_enable = victim_dirty & ~parent_overflow;
        data_write = 1'b1;
        data_row = victim_up_row;
        dirty_set = victim_dirty & ~parent_overflow;
        dirty_row = victim_up_row;
      end
      SIBLING_READ: begin
        tag_enable = (sibling != victim_index[5:0]);
        tag_set = sibling;
        data_enable = (sibling != victim_index[5:0]);
        data_row = victim_up_row;
      end
      SIBLING_DECIDE: begin
        dirty_set = sibling_hit;
        dirty_row = {sibling, sibling_way};
      end
      SIBLING_END_READ: begin
        data_enable = 1'b1;
        data_row = victim_up_row;
      end
      SIBLING_END_WRITE: begin
        data_enable = 1'b1;
        data_write = 1'b1;
        data_row = victim_up_row;
        dirty_set = 1'b1;
        dirty_row = victim_up_row;
      end
      EVICT_LINE_READ: begin
        data_enable = 1'b1;
        data_row = {victim_index[5:0], victim_way};
      end
      PAD: begin
        pad_request_valid = 1'b1;
      end
      WRITE_LOW: begin
        write_valid = 1'b1;
      end
      WRITE_HIGH: begin
        write_valid = 1'b1;
      end
      EVICT_INVALIDATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_ways = 4'b0001 << victim_way;
        tag_set = victim_index[5:0];
        tag_word = 28'd0;
        dirty_clear = 1'b1;
      end
      COUNTER_READ: begin
        data_enable = (level != 2'd3);
      end
      FETCH: begin
        fetch_valid = ~line_written;
      end
      CALC_FIRST: begin
        pass_valid = 1'b1;
      end
      CALC_SECOND: begin
        pass_valid = 1'b1;
      end
      INSTALL: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_ways = 4'b0001 << victim_way;
        tag_word = tag_entry(level, index[18:6], 7'd0);
        data_enable = 1'b1;
        data_write = 1'b1;
        data_row = {index[5:0], victim_way};
        data_line = line_buffer;
        dirty_clear = 1'b1;
        dirty_row = {index[5:0], victim_way};
      end
      INSTALL_PARENT_READ: begin
        tag_enable = 1'b1;
        tag_set = up_index[5:0];
      end
      INSTALL_PARENT_UPDATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_ways = 4'b0001 << parent_row[1:0];
        tag_set = up_index[5:0];
        tag_word = {install_parent_word[27:12], install_parent_word[11:5] + 7'd1, 5'd0};
      end
      OVERFLOW_READ: begin
        data_enable = 1'b1;
        data_row = overflow_row;
      end
      OVERFLOW_WRITE: begin
        data_enable = 1'b1;
        data_write = 1'b1;
        data_row = overflow_row;
        dirty_set = 1'b1;
        dirty_row = overflow_row;
      end
      default: begin
      end
    endcase
  end

  // The low bits of the tag words are spare, and only the set bits of the
  // parent's index address the tag SRAMs.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, word0[4:0], word1[4:0], word2[4:0], word3[4:0], rank_choice[3], choice_word[11:5],
                  branch_word[27], branch_word[24:19], branch_word[11:5], install_parent_word[4:0], up_path[18:6], walk_sector[5:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // line writes still on their way to the memory controller
  always @(posedge clk) begin
    if (reset) begin
      line_written <= 1'b0;
    end else if (write_valid & write_ready) begin
      line_written <= 1'b1;
    end else if (writes_drained) begin
      line_written <= 1'b0;
    end
  end

  // sequence
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      walk_done <= 1'b0;
      walk_status <= 2'd0;
      walk_failed <= 1'b0;
      root[0] <= 64'd0;
      root[1] <= 64'd0;
      mark <= 1'b0;
      mark_before <= 1'b0;
      outstanding <= 6'd0;
      clearing <= 1'b0;
      siblings <= 1'b0;
      acquiring <= 1'b0;
      issuing <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      mark <= 1'b0;
      mark_before <= mark;
      outstanding <= outstanding_next;
      if (child_done_valid & child_done_failed) begin
        walk_failed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (walk_start) begin
            sector <= walk_sector[24:6];
            index <= path_index(walk_sector[24:6], walk_overflow ? level : 2'd1);
            overflow_row <= walk_row;
            walk_status <= 2'd0;
            walk_failed <= 1'b0;
            walk_entry <= walk_tag;
            key <= walk_key;
            if (walk_overflow) begin
              mark <= 1'b1;
              state <= OVERFLOW_WAIT;
            end else begin
              level <= 2'd1;
              state <= FIND_READ;
            end
          end
        end

        // find the first cached ancestor
        FIND_READ: begin
          state <= FIND_HOLD;
        end
        FIND_HOLD: begin
          found_hits <= probe_hit;
          state <= FIND_CHECK;
        end
        FIND_CHECK: begin
          if (|found_hits) begin
            parent_row <= {index[5:0], first_way(found_hits)};
            level <= down_level;
            index <= down_path;
            state <= VICTIM_READ;
          end else if (level == 2'd3) begin
            state <= VICTIM_READ;
          end else begin
            level <= up_level;
            index <= up_path;
            state <= FIND_READ;
          end
        end

        // free a way in the set of the line
        VICTIM_READ: begin
          state <= VICTIM_HOLD;
        end
        VICTIM_HOLD: begin
          held_word[0] <= word0[27:5];
          held_word[1] <= word1[27:5];
          held_word[2] <= word2[27:5];
          held_word[3] <= word3[27:5];
          probe_dirty <= dirty_ways;
          state <= VICTIM_RANK;
        end
        VICTIM_RANK: begin
          choice_leaf <= |(choice_free | choice_dirty);
          choice_way <= rank_way;
          choice_word <= held_word[rank_way];
          branch_word <= held_word[rank_branch_way];
          choice_dirty_way <= probe_dirty[rank_way];
          state <= VICTIM_CHOOSE;
        end
        VICTIM_CHOOSE: begin
          victim_way <= choice_way;
          victim_level <= choice_word[26:25];
          victim_index <= {choice_word[24:12], index[5:0]};
          victim_dirty <= choice_dirty_way;
          if (~choice_leaf) begin
            clearing <= 1'b1;
            clear_level <= branch_word[26:25];
            node_level <= branch_word[26:25];
            scan_valid <= 1'b0;
            case (branch_word[26:25])
              2'd1: begin
                remaining_one <= branch_word[11:5];
                cursor <= {branch_word[18:12], index[5:0], 6'd0};
              end
              2'd2: begin
                remaining_two <= branch_word[11:5];
                cursor <= {branch_word[12], index[5:0], 12'd0};
              end
              default: begin
                remaining_three <= branch_word[11:5];
                cursor <= {index[0], 18'd0};
              end
            endcase
            state <= CLEAR_SCAN;
          end else if (~choice_word[27]) begin
            state <= COUNTER_READ;
          end else if (choice_word[26:25] == 2'd3) begin
            state <= choice_dirty_way ? EVICT_LINE_READ : EVICT_INVALIDATE;
          end else begin
            state <= EVICT_PARENT_READ;
          end
        end

        // evict the cached descendants of a line, leaves first
        CLEAR_SCAN: begin
          scan_valid <= scan_issue;
          scan_position <= below_position;
          if (scan_issue) begin
            case (node_level)
              2'd1: cursor[11:6] <= cursor[11:6] + 6'd1;
              2'd2: cursor[17:12] <= cursor[17:12] + 6'd1;
              default: cursor[23:18] <= cursor[23:18] + 6'd1;
            endcase
          end
          if (scan_hit) begin
            case (node_level)
              2'd1: cursor[11:6] <= scan_position;
              2'd2: cursor[17:12] <= scan_position;
              default: cursor[23:18] <= scan_position;
            endcase
            found_way <= below_way;
            found_dirty <= dirty_ways;
            found_count <= tag_read_data[28*below_way+5 +: 7];
            state <= CLEAR_FOUND;
          end else if (node_empty | scan_last) begin
            if (node_level == clear_level) begin
              clearing <= 1'b0;
              state <= VICTIM_READ;
            end else begin
              // the node is a leaf now and is found again as a child
              node_level <= node_level + 2'd1;
            end
          end
        end
        CLEAR_FOUND: begin
          victim_way <= found_way;
          victim_level <= below_level;
          victim_index <= below_path;
          victim_dirty <= found_dirty[found_way];
          if (found_count == 7'd0) begin
            state <= EVICT_PARENT_READ;
          end else begin
            node_level <= below_level;
            case (below_level)
              2'd1: begin
                remaining_one <= found_count;
                cursor[11:6] <= 6'd0;
              end
              default: begin
                remaining_two <= found_count;
                cursor[17:12] <= 6'd0;
              end
            endcase
            state <= CLEAR_SCAN;
          end
        end
        CLEAR_NEXT: begin
          case (node_level)
            2'd1: remaining_one <= remaining_one - 7'd1;
            2'd2: remaining_two <= remaining_two - 7'd1;
            default: remaining_three <= remaining_three - 7'd1;
          endcase
          if (below_position != 6'd63) begin
            case (node_level)
              2'd1: cursor[11:6] <= cursor[11:6] + 6'd1;
              2'd2: cursor[17:12] <= cursor[17:12] + 6'd1;
              default: cursor[23:18] <= cursor[23:18] + 6'd1;
            endcase
          end
          state <= CLEAR_SCAN;
        end

        // take the victim out of its parent
        EVICT_PARENT_READ: begin
          state <= EVICT_PARENT_HOLD;
        end
        EVICT_PARENT_HOLD: begin
          parent_found <= |victim_up_hit;
          parent_way <= victim_up_way;
          parent_word <= tag_read_data[28*victim_up_way+5 +: 23];
          state <= EVICT_PARENT_CHECK;
        end
        EVICT_PARENT_CHECK: begin
          if (~parent_found) begin
            walk_status <= 2'd1;
            state <= FINISH;
          end else begin
            state <= EVICT_PARENT_LINE;
          end
        end
        EVICT_PARENT_LINE: begin
          state <= EVICT_PARENT_TAKE;
        end
        EVICT_PARENT_TAKE: begin
          line_buffer <= data_read_line;
          state <= EVICT_PARENT_FORM;
        end
        EVICT_PARENT_FORM: begin
          state <= EVICT_PARENT_UPDATE;
        end
        EVICT_PARENT_UPDATE: begin
          counter <= {held_major, victim_minor + 6'd1};
          sibling <= 6'd0;
          if (parent_overflow) begin
            siblings <= 1'b1;
            state <= SIBLING_READ;
          end else begin
            state <= victim_dirty ? EVICT_LINE_READ : EVICT_INVALIDATE;
          end
        end

        // Overflow walk of the parent. A cached sibling is marked dirty, and
        // any other is fetched, verified and written back under
        // {major + 1, 0}.
        SIBLING_READ: begin
          state <= (sibling == victim_index[5:0]) ? SIBLING_NEXT : SIBLING_TAKE;
        end
        SIBLING_TAKE: begin
          sibling_hit <= |sibling_hits;
          sibling_way <= first_way(sibling_hits);
          line_buffer <= data_read_line;
          state <= SIBLING_CHECK;
        end
        SIBLING_CHECK: begin
          counter <= {held_major, sibling_minor};
          parent_major <= held_major;
          line_bits <= line_bits_of(victim_level, {victim_up_index, sibling});
          line_buffer <= 512'd0;
          state <= SIBLING_DECIDE;
        end
        SIBLING_DECIDE: begin
          line_zero <= (counter == 70'd0);
          if (sibling_hit) begin
            state <= SIBLING_NEXT;
          end else if (counter == 70'd0) begin
            state <= RETAG;
          end else begin
            state <= FETCH;
          end
        end
        SIBLING_NEXT: begin
          sibling <= sibling + 6'd1;
          state <= (sibling == 6'd63) ? SIBLING_END_READ : SIBLING_READ;
        end
        SIBLING_END_READ: begin
          state <= SIBLING_END_TAKE;
        end
        SIBLING_END_TAKE: begin
          line_buffer <= data_read_line;
          state <= SIBLING_END_FORM;
        end
        SIBLING_END_FORM: begin
          state <= SIBLING_END_WRITE;
        end
        SIBLING_END_WRITE: begin
          counter <= {next_major, 6'd1};
          siblings <= 1'b0;
          state <= EVICT_LINE_READ;
        end
        // the parent's major was kept when its minor was read
        RETAG: begin
          state <= RETAG_TAKE;
        end
        RETAG_TAKE: begin
          counter <= {parent_major + 64'd1, 6'd0};
          state <= PAD;
        end

        // write back the victim
        EVICT_LINE_READ: begin
          line_bits <= line_bits_of(victim_level, victim_index);
          if (victim_level == 2'd3) begin
            counter <= {root[victim_index[0]] + 64'd1, 6'd0};
            root[victim_index[0]] <= root[victim_index[0]] + 64'd1;
          end
          state <= EVICT_LINE_TAKE;
        end
        EVICT_LINE_TAKE: begin
          line_buffer <= data_read_line;
          line_zero <= 1'b0;
          state <= PAD;
        end

        // tag a line under its new counter and write it
        PAD: begin
          if (pad_request_ready) begin
            state <= PAD_WAIT;
          end
        end
        PAD_WAIT: begin
          // The tag of a line of zeros is its pad.
          if (pad_response_valid) begin
            pad <= pad_response_pad;
            tag_value <= pad_response_pad;
            calc_verify <= 1'b0;
            state <= line_zero ? WRITE_LOW : CALC_FIRST;
          end
        end
        WRITE_LOW: begin
          if (write_ready) begin
            state <= WRITE_HIGH;
          end
        end
        WRITE_HIGH: begin
          if (write_ready) begin
            state <= siblings ? SIBLING_NEXT : EVICT_INVALIDATE;
          end
        end
        EVICT_INVALIDATE: begin
          state <= clearing ? CLEAR_NEXT : COUNTER_READ;
        end

        // counter of the line from its parent or the root
        COUNTER_READ: begin
          state <= COUNTER_HOLD;
        end
        COUNTER_HOLD: begin
          line_buffer <= data_read_line;
          state <= COUNTER_TAKE;
        end
        COUNTER_TAKE: begin
          if (level == 2'd3) begin
            counter <= {root_value, 6'd0};
          end else begin
            counter <= {held_major, child_minor};
          end
          line_bits <= line_bits_of(level, index);
          // The line buffer is cleared either way, since a fetch fills it
          // again; so its clock gate does not wait for the counter compare.
          line_buffer <= 512'd0;
          if ((level == 2'd3) ? (root_value == 64'd0) : ({held_major, child_minor} == 70'd0)) begin
            state <= INSTALL;
          end else begin
            state <= FETCH;
          end
        end

        // fetch and verify, once the line writes have reached the memory
        // controller
        FETCH: begin
          if (fetch_ready & ~line_written) begin
            beat_failed <= 1'b0;
            state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (beat_valid) begin
            if (beat_second) begin
              line_buffer[511:256] <= beat_data;
              pad <= beat_pad;
              calc_verify <= 1'b1;
              state <= CALC_FIRST;
            end else begin
              line_buffer[255:0] <= beat_data;
            end
            if (beat_error) begin
              beat_failed <= 1'b1;
            end
          end
        end
        VERIFY: begin
          if (beat_failed | tag_mismatch) begin
            if (siblings) begin
              state <= SIBLING_NEXT;
            end else begin
              walk_status <= beat_failed ? 2'd3 : 2'd1;
              state <= FINISH;
            end
          end else begin
            state <= siblings ? RETAG : INSTALL;
          end
        end

        // install and count it in its parent
        INSTALL: begin
          if (level == 2'd3) begin
            parent_row <= {index[5:0], victim_way};
            level <= 2'd2;
            index <= path_index(sector[24:6], 2'd2);
            state <= VICTIM_READ;
          end else begin
            state <= INSTALL_PARENT_READ;
          end
        end
        INSTALL_PARENT_READ: begin
          state <= INSTALL_PARENT_UPDATE;
        end
        INSTALL_PARENT_UPDATE: begin
          parent_row <= {index[5:0], victim_way};
          if (level == 2'd0) begin
            state <= FINISH;
          end else begin
            level <= down_level;
            index <= down_path;
            state <= VICTIM_READ;
          end
        end

        // line tag
        CALC_FIRST: begin
          if (pass_ready) begin
            state <= CALC_FIRST_WAIT;
          end
        end
        CALC_FIRST_WAIT: begin
          if (result_valid) begin
            partial_sum <= result;
            state <= CALC_SECOND;
          end
        end
        CALC_SECOND: begin
          if (pass_ready) begin
            state <= CALC_SECOND_WAIT;
          end
        end
        CALC_SECOND_WAIT: begin
          if (result_valid) begin
            tag_value <= result[63:0];
            tag_mismatch <= (result[63:0] != line_buffer[511:448]);
            state <= calc_verify ? VERIFY : WRITE_LOW;
          end
        end

        // overflow of a level-0 line
        OVERFLOW_WAIT: begin
          if (~mark & ~mark_before & ~others_counted) begin
            state <= OVERFLOW_READ;
          end
        end
        OVERFLOW_READ: begin
          state <= OVERFLOW_TAKE;
        end
        OVERFLOW_TAKE: begin
          line_buffer <= data_read_line;
          state <= OVERFLOW_FORM;
        end
        OVERFLOW_FORM: begin
          state <= OVERFLOW_WRITE;
        end
        OVERFLOW_WRITE: begin
          counter <= {next_major, 6'd0};
          child <= 7'd0;
          acquiring <= 1'b1;
          state <= CHILD_ACQUIRE;
        end
        // The child issues in the cycle after its place is taken, so that
        // the state follows a flop.
        CHILD_ACQUIRE: begin
          old_minor <= old_minors[6*child[5:0] +: 6];
          if (~acquiring) begin
            issuing <= 1'b1;
            state <= CHILD_ISSUE;
          end else if (acquire_valid & acquire_ok) begin
            held_slot <= acquire_slot;
            acquiring <= 1'b0;
          end
        end
        CHILD_ISSUE: begin
          if (child_ready) begin
            child <= child + 7'd1;
            acquiring <= (child != 7'd63);
            issuing <= 1'b0;
            state <= (child == 7'd63) ? CHILD_WAIT : CHILD_ACQUIRE;
          end
        end
        CHILD_WAIT: begin
          if (outstanding == 6'd0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          walk_done <= 1'b1;
          clearing <= 1'b0;
          siblings <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
