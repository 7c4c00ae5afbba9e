// Dispatch of looked-up requests. Each counter-cache result, or a child of an
// overflow walk from the walker, is sent on in one cycle once every unit it
// needs can take it: a read goes to the read path, a write asks for its
// keystream and joins the write order, a child reads its old sector and
// writes, and a partial write reads its old sector on its first look and
// writes on its commit. A sector never written is answered or merged as
// zeros.
module mae_lookup_dispatch (
  // counter-cache result
  input  wire         result_valid,
  output wire         result_ready,
  input  wire [5:0]   result_tag,
  input  wire [24:0]  result_sector,
  input  wire         result_write,
  input  wire [63:0]  result_major,
  input  wire [5:0]   result_minor,
  input  wire [1:0]   result_status,
  input  wire         result_walk_failed,
  input  wire         result_commit,

  // walk child from the walker
  input  wire         child_valid,
  output wire         child_ready,
  input  wire [5:0]   child_tag,
  input  wire [24:0]  child_sector,
  input  wire [2:0]   child_key,
  input  wire [2:0]   child_slot,
  input  wire [69:0]  child_old_counter,
  input  wire [69:0]  child_new_counter,

  // hazard entries
  input  wire [32*3-1:0]  entry_key,
  input  wire [32*3-1:0]  entry_port,
  input  wire [32*8-1:0]  entry_id,
  input  wire [31:0]      entry_partial,
  input  wire [32*3-1:0]  entry_slot,
  output wire [31:0]  release_vector,

  // read path
  output wire         read_valid,
  input  wire         read_ready,
  output wire [1:0]   read_kind,
  output wire [5:0]   read_tag,
  output wire [24:0]  read_sector,
  output wire [2:0]   read_key,
  output wire [69:0]  read_counter,
  output wire [2:0]   read_slot,

  // keystream of a write
  output wire         write_request_valid,
  input  wire         write_request_ready,
  output wire [2:0]   write_request_key,
  output wire [24:0]  write_request_addr,
  output wire [69:0]  write_request_counter,

  // write order
  output wire         order_valid,
  input  wire         order_ready,
  output wire [5:0]   order_tag,
  output wire [1:0]   order_kind,
  output wire [24:0]  order_sector,
  output wire [2:0]   order_key,
  output wire [2:0]   order_slot,
  output wire         order_failed,

  // zeros merged for a sector never written
  output wire         merge_valid,
  input  wire         merge_ready,
  output wire [5:0]   merge_row,
  output wire         merge_force,

  // responses without data
  output wire         response_valid,
  input  wire         response_ready,
  output wire [2:0]   response_port,
  output wire [7:0]   response_id,
  output wire [1:0]   response_status,

  // tag place of a request answered here
  output wire         tag_release_valid,
  output wire [2:0]   tag_release_slot
);

  localparam KIND_READ = 2'd0;
  localparam KIND_PARTIAL = 2'd1;
  localparam KIND_CHILD = 2'd2;
  localparam KIND_FULL = 2'd3;

  // job
  wire        job_child = child_valid;
  wire        job_valid = child_valid | result_valid;
  wire [4:0]  entry = result_tag[4:0];
  wire [5:0]  tag = job_child ? child_tag : result_tag;
  wire [24:0] sector = job_child ? child_sector : result_sector;
  wire [2:0]  key = job_child ? child_key : entry_key[3*entry +: 3];
  wire [2:0]  slot = job_child ? child_slot : entry_slot[3*entry +: 3];
  // A partial write comes twice: first as a read of its old counter (the
  // first look), then as the commit that advances it.
  wire        partial_first = ~result_commit & ~result_write & entry_partial[entry];
  wire [1:0]  kind = job_child ? KIND_CHILD : ((result_commit | partial_first) ? KIND_PARTIAL : (result_write ? KIND_FULL : KIND_READ));
  wire [69:0] old_counter = job_child ? child_old_counter : {result_major, result_minor};
  wire [69:0] new_counter = job_child ? child_new_counter : {result_major, result_minor + 6'd1};
  wire [1:0]  status = job_child ? 2'd0 : result_status;
  wire        result_zero = ({result_major, result_minor} == 70'd0);
  wire        child_zero = (child_old_counter == 70'd0);
  wire        old_zero = job_child ? child_zero : result_zero;

  // needs; a child is never answered here, so the answer depends on the
  // counter-cache result alone
  wire result_answer = (result_status != 2'd0) | (~result_write & ~result_commit & ~partial_first & result_zero);
  wire answer = ~job_child & result_answer;
  wire job_first = job_child | partial_first;
  wire job_write = job_child | result_commit | (kind == KIND_FULL);
  wire need_read = ~answer & ~old_zero & (job_first | (kind == KIND_READ));
  wire need_write = ~answer & job_write;
  wire need_merge = ~answer & old_zero & job_first;

  // A full write answered here still frees its data in the write order.
  wire skip = answer & (kind == KIND_FULL);

  wire go = job_valid & (~answer | response_ready) & (~need_read | read_ready) & (~need_write | (write_request_ready & order_ready)) & (~need_merge | merge_ready) & (~skip | order_ready);
  assign child_ready = go;
  assign result_ready = go & ~job_child;

  assign read_valid = go & need_read;
  assign read_kind = kind;
  assign read_tag = tag;
  assign read_sector = sector;
  assign read_key = key;
  assign read_counter = old_counter;
  assign read_slot = slot;

  assign write_request_valid = go & need_write;
  assign write_request_key = key;
  assign write_request_addr = sector;
  assign write_request_counter = new_counter;

  assign order_valid = go & (need_write | skip);
  assign order_tag = tag;
  // the write order counts full writes as 0 and skipped ones as 3
  assign order_kind = skip ? 2'd3 : ((kind == KIND_FULL) ? 2'd0 : kind);
  assign order_sector = sector;
  assign order_key = key;
  assign order_slot = slot;
  assign order_failed = ~job_child & result_walk_failed;

  assign merge_valid = go & need_merge;
  assign merge_row = tag;
  assign merge_force = (kind == KIND_CHILD);

  assign response_valid = result_valid & ~child_valid & result_answer;
  assign response_port = entry_port[3*entry +: 3];
  assign response_id = entry_id[8*entry +: 8];
  assign response_status = status;

  assign release_vector = ({32{go & answer & ~job_child}} & (32'd1 << entry));
  assign tag_release_valid = go & answer;
  assign tag_release_slot = slot;

endmodule
