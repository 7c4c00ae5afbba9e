// Tag-block buffer of a slice. Eight 32-byte tag blocks sit in flops, keyed
// by tag-block address, and own every tag of the sectors in flight: reads
// take their tag here and writes update it here. A request takes a user
// count on its block when it is allocated, which fetches the block on a miss;
// a block is replaced only when it has no users, and a dirty block is written
// back before its place fetches the new one. A fetch waits while the same
// block is still being written back from another place or waits in the
// memory link's output stage. A new request may not take the last place that
// holds no request still waiting for a counter lookup, so an overflow walk
// always finds a place for its children.
module mae_tag_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // acquire a place for a tag block
  input  wire         acquire_valid,
  input  wire [22:0]  acquire_block,
  input  wire [22:0]  acquire_request_block,
  input  wire [22:0]  acquire_walker_block,
  input  wire         acquire_request,
  output wire         acquire_request_ok,
  output wire         acquire_walker_ok,
  output wire [2:0]   acquire_slot,

  // a request has taken its last counter lookup
  input  wire         count_valid,
  input  wire [2:0]   count_slot,

  // releases
  input  wire         release_a_valid,
  input  wire [2:0]   release_a_slot,
  input  wire         release_b_valid,
  input  wire [2:0]   release_b_slot,
  input  wire         release_c_valid,
  input  wire [2:0]   release_c_slot,

  // read two tags
  input  wire [2:0]   read_slot,
  input  wire [1:0]   read_sub,
  output wire [63:0]  read_tag,
  input  wire [2:0]   read_b_slot,
  input  wire [1:0]   read_b_sub,
  output wire [63:0]  read_b_tag,
  output wire [7:0]   slot_ready,
  output wire [7:0]   slot_error,

  // update a tag
  input  wire         update_valid,
  input  wire [2:0]   update_slot,
  input  wire [1:0]   update_sub,
  input  wire [63:0]  update_tag,

  // memory links
  output wire         trreq_valid,
  input  wire         trreq_ready,
  output wire [22:0]  trreq_block,
  output wire         twreq_valid,
  input  wire         twreq_ready,
  input  wire         twreq_pending,
  input  wire [22:0]  twreq_pending_block,
  output wire [22:0]  twreq_block,
  output wire [255:0] twreq_data,
  input  wire         trdat_valid,
  input  wire [255:0] trdat_data,
  input  wire         trdat_error
);

  reg [7:0]   used;
  wire [22:0] block [0:7];
  reg [7:0]   ready;
  reg [7:0]   error;
  reg [7:0]   dirty;
  reg [7:0]   need_fetch;
  reg [7:0]   writeback;
  wire [22:0] writeback_block [0:7];
  reg [5:0]   users [0:7];
  wire [8*256-1:0] place_data;
  reg [2:0]   victim_pointer;

  // hit; a block that arrived with an error is fetched again by the next
  // request that needs it, in another place
  // The blocks of both acquirers are compared, and the choice of acquirer
  // only picks a result, so that it does not wait in front of the compare.
  reg [7:0] hit;
  reg [7:0] hit_request;
  reg [7:0] hit_walker;
  integer i;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      hit_request[i] = used[i] & ~error[i] & (block[i] == acquire_request_block);
      hit_walker[i] = used[i] & ~error[i] & (block[i] == acquire_walker_block);
      hit[i] = acquire_request ? hit_request[i] : hit_walker[i];
    end
  end
  reg [2:0] hit_slot;
  integer j;
  always @(*) begin
    hit_slot = 3'd0;
    for (j = 7; j >= 0; j = j - 1) begin
      if (hit[j]) begin
        hit_slot = j[2:0];
      end
    end
  end

  // A take counts in the user counts a cycle later, so the counters do not
  // wait for the block compare; until then the place is not idle.
  reg [7:0] taken;
  reg       taken_request;

  // victim: no users, not moving, first after the rotating pointer
  reg [7:0] idle;
  integer k;
  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      idle[k] = (users[k] == 6'd0) & ~need_fetch[k] & ~writeback[k] & (ready[k] | ~used[k]) & ~taken[k];
    end
  end
  wire [15:0] idle_twice = {idle, idle} >> victim_pointer;
  reg [2:0] victim_offset;
  integer m;
  always @(*) begin
    victim_offset = 3'd0;
    for (m = 7; m >= 0; m = m - 1) begin
      if (idle_twice[m]) begin
        victim_offset = m[2:0];
      end
    end
  end
  // The victim is chosen a cycle ahead, into a register, so that a request
  // starts from flops. A place leaves the idle ones only when it is taken,
  // so the victim is still idle unless it was taken in the cycle before, and
  // a place that became idle counts a cycle later.
  reg  [2:0] victim_slot;
  reg        victim_valid;
  always @(posedge clk) begin
    if (reset) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= |idle;
    end
    victim_slot <= victim_pointer + victim_offset;
  end
  // Requests with a counter lookup still to come, the walk's trigger and
  // partial writes before their commit included, wait behind an overflow
  // walk until it ends, so a place that holds one stays taken during the
  // walk. A new request therefore keeps at least one place free of them,
  // and the walk's children get that place once its users are done.
  reg  [5:0] waiting [0:7];
  reg  [7:0] clear;
  integer w;
  always @(*) begin
    for (w = 0; w < 8; w = w + 1) begin
      clear[w] = (waiting[w] == 6'd0) & ~(taken[w] & taken_request);
    end
  end
  wire two_clear = |(clear & (clear - 8'd1));

  wire any_hit = |hit;
  wire any_idle = victim_valid & ~taken[victim_slot];
  assign acquire_slot = any_hit ? hit_slot : victim_slot;
  wire acquire_ok = (any_hit | any_idle) & (~acquire_request | two_clear | ~clear[acquire_slot]);
  // Each acquirer also gets its answer from its own compare alone, so that
  // the choice between them reaches neither.
  reg [2:0] request_hit_slot;
  integer x;
  always @(*) begin
    request_hit_slot = 3'd0;
    for (x = 7; x >= 0; x = x - 1) begin
      if (hit_request[x]) begin
        request_hit_slot = x[2:0];
      end
    end
  end
  wire [2:0] request_slot = (|hit_request) ? request_hit_slot : victim_slot;
  assign acquire_request_ok = ((|hit_request) | any_idle) & (two_clear | ~clear[request_slot]);
  assign acquire_walker_ok = (|hit_walker) | any_idle;
  wire acquire_take = acquire_valid & acquire_ok;
  wire acquire_miss = acquire_take & ~any_hit;

  always @(posedge clk) begin
    if (reset) begin
      taken <= 8'd0;
      taken_request <= 1'b0;
    end else begin
      taken <= ({8{acquire_take}} & (8'd1 << acquire_slot));
      taken_request <= acquire_take & acquire_request;
    end
  end

  // writeback: lowest pending place
  reg [2:0] writeback_slot;
  integer n;
  always @(*) begin
    writeback_slot = 3'd0;
    for (n = 7; n >= 0; n = n - 1) begin
      if (writeback[n]) begin
        writeback_slot = n[2:0];
      end
    end
  end
  assign twreq_valid = |writeback;
  assign twreq_block = writeback_block[writeback_slot];
  wire writeback_done = twreq_valid & twreq_ready;

  // A place that takes a block still being written back from another place
  // notes that place and fetches once its write-back has left for the memory
  // controller. A place read with an error never takes a tag, so no
  // write-back of a block can start while another place is taking it.
  reg [7:0] behind;
  reg [2:0] behind_place [0:7];
  reg [7:0] leaving;
  integer q;
  always @(*) begin
    for (q = 0; q < 8; q = q + 1) begin
      leaving[q] = writeback[q] & (acquire_request ? (writeback_block[q] == acquire_request_block) : (writeback_block[q] == acquire_walker_block));
    end
  end
  // A write-back that has left its place may still wait in the link's output
  // stage, where the memory controller has not yet taken it.
  wire pending_same = twreq_pending & (acquire_request ? (twreq_pending_block == acquire_request_block) : (twreq_pending_block == acquire_walker_block));
  reg [2:0] leaving_place;
  integer e;
  always @(*) begin
    leaving_place = 3'd0;
    for (e = 7; e >= 0; e = e - 1) begin
      if (leaving[e]) begin
        leaving_place = e[2:0];
      end
    end
  end
  always @(posedge clk) begin
    if (acquire_miss) begin
      behind_place[victim_slot] <= leaving_place;
    end
  end

  // fetch: lowest place whose block is not still being written back
  wire [7:0] fetchable = need_fetch & ~writeback & ~behind;
  reg [2:0] fetch_slot;
  integer r;
  always @(*) begin
    fetch_slot = 3'd0;
    for (r = 7; r >= 0; r = r - 1) begin
      if (fetchable[r]) begin
        fetch_slot = r[2:0];
      end
    end
  end
  wire fetch_fifo_full;
  assign trreq_valid = (|fetchable) & ~fetch_fifo_full;
  assign trreq_block = block[fetch_slot];
  wire fetch_issue = trreq_valid & trreq_ready;

  // places waiting for tag data, in request order
  reg [2:0] fetch_fifo [0:7];
  reg [3:0] fetch_head;
  reg [3:0] fetch_tail;
  assign fetch_fifo_full = (fetch_tail - fetch_head) == 4'd8;
  wire arrive = trdat_valid & (fetch_tail != fetch_head);
  wire [2:0] arrive_slot = fetch_fifo[fetch_head[2:0]];

  always @(posedge clk) begin
    if (fetch_issue) begin
      fetch_fifo[fetch_tail[2:0]] <= fetch_slot;
    end
  end

  // user counts; releases count a cycle later, so the counters do not wait
  // for the units that release, and a place stays taken a cycle longer
  reg [7:0] released_a;
  reg [7:0] released_b;
  reg [7:0] released_c;
  always @(posedge clk) begin
    if (reset) begin
      released_a <= 8'd0;
      released_b <= 8'd0;
      released_c <= 8'd0;
    end else begin
      released_a <= ({8{release_a_valid}} & (8'd1 << release_a_slot));
      released_b <= ({8{release_b_valid}} & (8'd1 << release_b_slot));
      released_c <= ({8{release_c_valid}} & (8'd1 << release_c_slot));
    end
  end
  reg [5:0] users_next [0:7];
  integer u;
  always @(*) begin
    for (u = 0; u < 8; u = u + 1) begin
      users_next[u] = users[u];
      if (taken[u]) begin
        users_next[u] = users_next[u] + 6'd1;
      end
      if (released_a[u]) begin
        users_next[u] = users_next[u] - 6'd1;
      end
      if (released_b[u]) begin
        users_next[u] = users_next[u] - 6'd1;
      end
      if (released_c[u]) begin
        users_next[u] = users_next[u] - 6'd1;
      end
    end
  end

  // requests with a counter lookup still to come, a place
  reg       count_valid_q;
  reg [2:0] count_slot_q;
  integer v;
  always @(posedge clk) begin
    if (reset) begin
      count_valid_q <= 1'b0;
      for (v = 0; v < 8; v = v + 1) begin
        waiting[v] <= 6'd0;
      end
    end else begin
      count_valid_q <= count_valid;
      for (v = 0; v < 8; v = v + 1) begin
        waiting[v] <= waiting[v] + {5'd0, taken[v] & taken_request}
                                 - {5'd0, count_valid_q & (count_slot_q == v[2:0])};
      end
    end
  end
  always @(posedge clk) begin
    count_slot_q <= count_slot;
  end

  // place state
  integer s;
  always @(posedge clk) begin
    if (reset) begin
      used <= 8'd0;
      ready <= 8'd0;
      error <= 8'd0;
      dirty <= 8'd0;
      need_fetch <= 8'd0;
      writeback <= 8'd0;
      behind <= 8'd0;
      fetch_head <= 4'd0;
      fetch_tail <= 4'd0;
      victim_pointer <= 3'd0;
      for (s = 0; s < 8; s = s + 1) begin
        users[s] <= 6'd0;
      end
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        users[s] <= users_next[s];
      end
      if (fetch_issue) begin
        fetch_tail <= fetch_tail + 4'd1;
        need_fetch[fetch_slot] <= 1'b0;
      end
      if (arrive) begin
        fetch_head <= fetch_head + 4'd1;
        ready[arrive_slot] <= 1'b1;
        error[arrive_slot] <= trdat_error;
      end
      if (writeback_done) begin
        writeback[writeback_slot] <= 1'b0;
      end
      for (s = 0; s < 8; s = s + 1) begin
        if (~writeback[behind_place[s]] & ~twreq_pending) begin
          behind[s] <= 1'b0;
        end
      end
      if (update_valid) begin
        dirty[update_slot] <= 1'b1;
      end
      if (acquire_miss) begin
        used[victim_slot] <= 1'b1;
        ready[victim_slot] <= 1'b0;
        error[victim_slot] <= 1'b0;
        dirty[victim_slot] <= 1'b0;
        need_fetch[victim_slot] <= 1'b1;
        behind[victim_slot] <= (|leaving) | pending_same;
        writeback[victim_slot] <= used[victim_slot] & dirty[victim_slot] & ~error[victim_slot];
        victim_pointer <= victim_slot + 3'd1;
      end
    end
  end

  // block addresses, one clock gate a place; the block is held inverted
  // since the flops drive their loads from an inverting output
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : address
      wire        address_clock;
      reg  [22:0] block_inverted;
      reg  [22:0] writeback_q;
      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (acquire_miss & (victim_slot == b)),
        .test_enable (test_enable),
        .gated_clk   (address_clock)
      );
      always @(posedge address_clock) begin
        block_inverted <= ~acquire_block;
        writeback_q <= ~block_inverted;
      end
      assign block[b] = ~block_inverted;
      assign writeback_block[b] = writeback_q;
    end
  endgenerate

  // tag data, one clock gate a tag of a place
  genvar g;
  genvar t;
  generate
    for (g = 0; g < 8; g = g + 1) begin : place
      wire place_arrive = arrive & (arrive_slot == g);
      wire place_update = update_valid & (update_slot == g);
      for (t = 0; t < 4; t = t + 1) begin : tag
        wire       tag_clock;
        reg [63:0] word;
        mae_clock_gate u_gate (
          .clk         (clk),
          .enable      (place_arrive | (place_update & (update_sub == t))),
          .test_enable (test_enable),
          .gated_clk   (tag_clock)
        );
        always @(posedge tag_clock) begin
          word <= place_arrive ? trdat_data[64*t +: 64] : update_tag;
        end
        assign place_data[256*g+64*t +: 64] = word;
      end
    end
  endgenerate

  // read ports of the tag reads and the write-backs
  assign read_tag = place_data[256*read_slot + 64*read_sub +: 64];
  assign read_b_tag = place_data[256*read_b_slot + 64*read_b_sub +: 64];
  assign twreq_data = place_data[256*writeback_slot +: 256];
  assign slot_ready = ready;
  assign slot_error = error;

endmodule
