// Keystream buffer. Reads and writes share sixteen places for keystream and
// pad. Every read beat issued to the memory controller queues its cipher
// request here, and the oldest pending request leaves once a place is free
// for its response; the places of the reads are consumed in read-data order,
// those of the writes in their request order; one read port serves the read
// beat in the input register, and the writes otherwise. Writes may hold all
// places but one, so a read can always go on. Line write-backs keep two pad places of
// their own. A small FIFO of the requests in flight names each response's
// place, so the cipher response is never refused.
module mae_keystream #(
  parameter PLACES = 16,
  parameter PENDING = 12,
  parameter LINE_ENTRIES = 2
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // reads issued to the memory controller
  output reg          read_can_issue,
  input  wire         read_issue_valid,
  input  wire         read_issue_cipher,
  input  wire         read_issue_kind,
  input  wire [2:0]   read_issue_key,
  input  wire [25:0]  read_issue_addr,
  input  wire [69:0]  read_issue_counter,

  // keystream of the oldest unconsumed read
  output wire         read_head_valid,
  output wire [255:0] read_head_keystream,
  output wire [63:0]  read_head_pad,
  input  wire         read_head_pop,

  // sector write keystreams
  input  wire         write_request_valid,
  output wire         write_request_ready,
  input  wire [2:0]   write_request_key,
  input  wire [24:0]  write_request_addr,
  input  wire [69:0]  write_request_counter,
  output wire         write_response_valid,
  output wire [255:0] write_response_keystream,
  output wire [63:0]  write_response_pad,
  input  wire         write_response_ready,

  // line write-back pads
  input  wire         line_request_valid,
  output wire         line_request_ready,
  input  wire [20:1]  line_request_addr,
  input  wire [69:0]  line_request_counter,
  output wire         line_response_valid,
  output wire [63:0]  line_response_pad,
  input  wire         line_response_ready,

  // cipher link
  output wire         cipher_request_valid,
  input  wire         cipher_request_ready,
  output wire         cipher_request_kind,
  output wire [2:0]   cipher_request_key,
  output wire [25:0]  cipher_request_addr,
  output wire [69:0]  cipher_request_counter,
  input  wire         cipher_response_valid,
  input  wire [255:0] cipher_response_keystream,
  input  wire [63:0]  cipher_response_pad
);

  function integer bits_for;
    input integer count;
    integer value;
    begin
      bits_for = 1;
      value = 2;
      while (value < count) begin
        bits_for = bits_for + 1;
        value = value * 2;
      end
    end
  endfunction

  localparam PLACE_BITS = bits_for(PLACES);
  localparam PENDING_BITS = bits_for(PENDING);
  localparam COUNT_BITS = bits_for(PENDING + 1);
  localparam LINE_BITS = bits_for(LINE_ENTRIES);
  localparam FLIGHT_BITS = bits_for(PLACES + LINE_ENTRIES);
  localparam FLIGHT = 1 << FLIGHT_BITS;
  localparam ORDER = 1 << PLACE_BITS;

  // limits at the widths of their counters
  localparam [31:0] PENDING_LAST_WORD = PENDING - 1;
  localparam [31:0] PENDING_WORD = PENDING;
  localparam [31:0] PLACES_WORD = PLACES;
  localparam [31:0] WRITE_LIMIT_WORD = PLACES - 1;
  localparam [31:0] LINE_LAST_WORD = LINE_ENTRIES - 1;
  localparam [31:0] LINE_WORD = LINE_ENTRIES;
  localparam [PENDING_BITS-1:0] PENDING_LAST = PENDING_LAST_WORD[PENDING_BITS-1:0];
  localparam [COUNT_BITS-1:0]   PENDING_FULL = PENDING_WORD[COUNT_BITS-1:0];
  localparam [PLACE_BITS:0]     WINDOW_FULL = PLACES_WORD[PLACE_BITS:0];
  localparam [PLACE_BITS:0]     WRITE_LIMIT = WRITE_LIMIT_WORD[PLACE_BITS:0];
  localparam [LINE_BITS-1:0]    LINE_LAST = LINE_LAST_WORD[LINE_BITS-1:0];
  localparam [LINE_BITS:0]      LINE_FULL = LINE_WORD[LINE_BITS:0];

  localparam SOURCE_READ = 2'd0;
  localparam SOURCE_WRITE = 2'd1;
  localparam SOURCE_LINE = 2'd2;

  // pending read requests, in issue order
  reg  [PENDING_BITS-1:0] pending_tail;
  reg  [COUNT_BITS-1:0]   pending_count;
  wire [100:0]            pending_entry [0:PENDING-1];
  wire [100:0]            issue_entry = {read_issue_cipher, read_issue_kind, read_issue_key, read_issue_addr,
                                         read_issue_counter};

  genvar index;
  generate
    for (index = 0; index < PENDING; index = index + 1) begin : g_pending
      reg  [100:0] entry;
      wire         entry_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_issue_valid & (pending_tail == index)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= issue_entry;
      end

      assign pending_entry[index] = entry;
    end
  endgenerate

  // The oldest pending request waits in a register of its own, so the
  // cipher link sees no wide mux. It is refilled from the entry behind it.
  reg  [PENDING_BITS-1:0] pending_second;
  reg  [100:0]            pending_first;
  wire                    pending_cipher = pending_first[100];

  // free places
  reg  [PLACES-1:0]      free;
  reg  [PLACES-1:0]      filled;
  reg  [PLACE_BITS-1:0]  free_place;
  integer f;
  always @(*) begin
    free_place = {PLACE_BITS{1'b0}};
    for (f = PLACES - 1; f >= 0; f = f - 1) begin
      if (free[f]) begin
        free_place = f[PLACE_BITS-1:0];
      end
    end
  end
  wire free_any = |free;

  // reads in the window, in read-data order
  // Each order's head has its successor in a register of its own, so the
  // filled flag of the next place is read without an adder in its path.
  reg  [PLACE_BITS-1:0] window_place [0:ORDER-1];
  reg  [ORDER-1:0]      window_plain;
  reg  [PLACE_BITS-1:0] window_tail;
  reg  [PLACE_BITS-1:0] window_head;
  reg  [PLACE_BITS-1:0] window_next;
  reg  [PLACE_BITS:0]   window_used;
  reg                   read_waiting;

  // writes holding places, in request order
  reg  [PLACE_BITS-1:0] write_place [0:ORDER-1];
  reg  [PLACE_BITS-1:0] write_tail;
  reg  [PLACE_BITS-1:0] write_head;
  reg  [PLACE_BITS-1:0] write_next;
  reg  [PLACE_BITS:0]   write_used;

  // Write and line requests waiting for the link. A sector write's address
  // has bit 25 clear, and a counter line lies at an even address between
  // 0x2800000 and 0x2904104, so only the bits that vary are held.
  reg                    write_held;
  reg  [97:0]            write_fields;

  reg                    line_held;
  reg  [89:0]            line_fields;
  reg  [LINE_BITS-1:0]   line_place;
  reg  [LINE_BITS-1:0]   line_tail;
  reg  [LINE_BITS-1:0]   line_head;
  reg  [LINE_BITS:0]     line_used;
  reg  [LINE_ENTRIES-1:0] line_filled;

  // round-robin choice of the next request
  reg  [1:0] last;
  wire       read_candidate = read_waiting & (~pending_cipher | free_any);
  wire       write_candidate = write_held & free_any & (write_used != WRITE_LIMIT);
  reg        choose_read;
  reg        choose_write;
  reg        choose_line;

  always @(*) begin
    choose_read = 1'b0;
    choose_write = 1'b0;
    choose_line = 1'b0;
    case (last)
      SOURCE_READ: begin
        if (write_candidate) begin
          choose_write = 1'b1;
        end else if (line_held) begin
          choose_line = 1'b1;
        end else if (read_candidate) begin
          choose_read = 1'b1;
        end
      end
      SOURCE_WRITE: begin
        if (line_held) begin
          choose_line = 1'b1;
        end else if (read_candidate) begin
          choose_read = 1'b1;
        end else if (write_candidate) begin
          choose_write = 1'b1;
        end
      end
      default: begin
        if (read_candidate) begin
          choose_read = 1'b1;
        end else if (write_candidate) begin
          choose_write = 1'b1;
        end else if (line_held) begin
          choose_line = 1'b1;
        end
      end
    endcase
  end

  // A read whose beat needs no keystream joins the window without the link.
  wire   advance_plain = choose_read & ~pending_cipher;
  wire   read_send = choose_read & pending_cipher;

  assign cipher_request_valid = read_send | choose_write | choose_line;
  wire   send = cipher_request_valid & cipher_request_ready;
  wire   send_read = read_send & cipher_request_ready;
  wire   send_write = choose_write & cipher_request_ready;
  wire   send_line = choose_line & cipher_request_ready;
  wire   send_place = send_read | send_write;

  wire [95:0] line_request_fields = {5'b10100, line_fields[89:70], 1'b0, line_fields[69:0]};
  wire [95:0] write_request_fields = {1'b0, write_fields[94:0]};
  assign cipher_request_kind = choose_read ? pending_first[99] : choose_line;
  assign cipher_request_key = choose_read ? pending_first[98:96] : (choose_line ? 3'd0 : write_fields[97:95]);
  assign {cipher_request_addr, cipher_request_counter} =
    choose_read ? pending_first[95:0] : (choose_line ? line_request_fields : write_request_fields);

  wire advance = send_read | advance_plain;
  wire consume = read_head_pop;

  // issue and advance
  wire [COUNT_BITS-1:0]  pending_count_next = pending_count + read_issue_valid - advance;

  always @(posedge clk) begin
    if (reset) begin
      pending_tail <= {PENDING_BITS{1'b0}};
      pending_second <= {{(PENDING_BITS - 1){1'b0}}, 1'b1};
      pending_count <= {COUNT_BITS{1'b0}};
      read_can_issue <= 1'b0;
    end else begin
      if (read_issue_valid) begin
        pending_tail <= (pending_tail == PENDING_LAST) ? {PENDING_BITS{1'b0}} : pending_tail + 1'b1;
      end
      if (advance) begin
        pending_second <= (pending_second == PENDING_LAST) ? {PENDING_BITS{1'b0}} : pending_second + 1'b1;
      end
      pending_count <= pending_count_next;
      read_can_issue <= pending_count_next != PENDING_FULL;
    end
  end

  // A read waits for the link when one is pending and the window has room.
  wire [PLACE_BITS:0] window_used_next = window_used + advance - consume;

  always @(posedge clk) begin
    if (reset) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= (pending_count_next != 0) & (window_used_next != WINDOW_FULL);
    end
  end

  always @(posedge clk) begin
    if (advance & (pending_count > 1)) begin
      pending_first <= pending_entry[pending_second];
    end else if (advance | (pending_count == 0)) begin
      pending_first <= issue_entry;
    end
  end

  // in-flight requests and the places of their responses
  reg  [FLIGHT_BITS-1:0] flight_tail;
  reg  [FLIGHT_BITS-1:0] flight_head;
  reg                    flight_line [0:FLIGHT-1];
  reg  [PLACE_BITS-1:0]  flight_place [0:FLIGHT-1];
  wire                   response_is_line = flight_line[flight_head];
  wire [PLACE_BITS-1:0]  response_place = flight_place[flight_head];

  always @(posedge clk) begin
    if (send) begin
      flight_line[flight_tail] <= choose_line;
      flight_place[flight_tail] <= choose_line ? {{(PLACE_BITS - LINE_BITS){1'b0}}, line_place} : free_place;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      flight_tail <= {FLIGHT_BITS{1'b0}};
      flight_head <= {FLIGHT_BITS{1'b0}};
      last <= SOURCE_LINE;
    end else begin
      if (send) begin
        flight_tail <= flight_tail + 1'b1;
      end
      if (send | advance_plain) begin
        last <= choose_read ? SOURCE_READ : (choose_line ? SOURCE_LINE : SOURCE_WRITE);
      end
      if (cipher_response_valid) begin
        flight_head <= flight_head + 1'b1;
      end
    end
  end

  wire response_pool = cipher_response_valid & ~response_is_line;
  wire response_line = cipher_response_valid & response_is_line;

  // places
  wire [PLACES*320-1:0] place_data;

  generate
    for (index = 0; index < PLACES; index = index + 1) begin : g_place
      reg  [319:0] data;
      wire         data_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (response_pool & (response_place == index)),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= {cipher_response_pad, cipher_response_keystream};
      end

      assign place_data[index*320 +: 320] = data;
    end
  endgenerate

  // window and write orders; the oldest read's place waits in a register of
  // its own, refilled from the entry behind it
  reg                   read_ready;
  reg  [PLACE_BITS-1:0] read_place;
  reg                   read_plain;

  always @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
    end else if (consume) begin
      read_ready <= (window_used > 1);
    end else if (~read_ready) begin
      read_ready <= (window_used != 0);
    end
  end
  // The places of the oldest read and write are also held one-hot, to select
  // the read ports' words without a decoder.
  reg  [PLACES-1:0]     read_select;
  reg  [PLACES-1:0]     write_select;
  always @(posedge clk) begin
    if (consume) begin
      read_place <= window_place[window_next];
      read_plain <= window_plain[window_next];
      read_select <= {{(PLACES - 1){1'b0}}, 1'b1} << window_place[window_next];
    end else if (~read_ready) begin
      read_place <= window_place[window_head];
      read_plain <= window_plain[window_head];
      read_select <= {{(PLACES - 1){1'b0}}, 1'b1} << window_place[window_head];
    end
  end

  wire                  write_pop = write_response_valid & write_response_ready;
  // the oldest write's place, in a register of its own like the read's
  reg                   write_ready;
  reg  [PLACE_BITS-1:0] write_first;

  always @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
    end else if (write_pop) begin
      write_ready <= (write_used > 1);
    end else if (~write_ready) begin
      write_ready <= (write_used != 0);
    end
  end
  always @(posedge clk) begin
    if (write_pop) begin
      write_first <= write_place[write_next];
      write_select <= {{(PLACES - 1){1'b0}}, 1'b1} << write_place[write_next];
    end else if (~write_ready) begin
      write_first <= write_place[write_head];
      write_select <= {{(PLACES - 1){1'b0}}, 1'b1} << write_place[write_head];
    end
  end
  wire                  read_free = consume & ~read_plain;

  always @(posedge clk) begin
    if (advance) begin
      window_place[window_tail] <= free_place;
      window_plain[window_tail] <= advance_plain;
    end
    if (send_write) begin
      write_place[write_tail] <= free_place;
    end
  end

  integer p;
  always @(posedge clk) begin
    if (reset) begin
      free <= {PLACES{1'b1}};
      filled <= {PLACES{1'b0}};
      window_tail <= {PLACE_BITS{1'b0}};
      window_head <= {PLACE_BITS{1'b0}};
      window_next <= {{(PLACE_BITS - 1){1'b0}}, 1'b1};
      window_used <= {(PLACE_BITS + 1){1'b0}};
      write_tail <= {PLACE_BITS{1'b0}};
      write_head <= {PLACE_BITS{1'b0}};
      write_next <= {{(PLACE_BITS - 1){1'b0}}, 1'b1};
      write_used <= {(PLACE_BITS + 1){1'b0}};
    end else begin
      for (p = 0; p < PLACES; p = p + 1) begin
        if (send_place & (free_place == p[PLACE_BITS-1:0])) begin
          free[p] <= 1'b0;
        end else if ((read_free & (read_place == p[PLACE_BITS-1:0])) | (write_pop & (write_first == p[PLACE_BITS-1:0]))) begin
          free[p] <= 1'b1;
        end
        if ((read_free & (read_place == p[PLACE_BITS-1:0])) | (write_pop & (write_first == p[PLACE_BITS-1:0]))) begin
          filled[p] <= 1'b0;
        end else if (response_pool & (response_place == p[PLACE_BITS-1:0])) begin
          filled[p] <= 1'b1;
        end
      end
      if (advance) begin
        window_tail <= window_tail + 1'b1;
      end
      if (consume) begin
        window_head <= window_next;
        window_next <= window_next + 1'b1;
      end
      window_used <= window_used_next;
      if (send_write) begin
        write_tail <= write_tail + 1'b1;
      end
      if (write_pop) begin
        write_head <= write_next;
        write_next <= write_next + 1'b1;
      end
      write_used <= write_used + send_write - write_pop;
    end
  end

  // read ports of the places, one for the oldest read and one for the
  // oldest write, so that neither waits for the other's choice
  reg  [319:0] read_word;
  reg  [319:0] write_word;
  integer r;
  always @(*) begin
    read_word = 320'd0;
    write_word = 320'd0;
    for (r = 0; r < PLACES; r = r + 1) begin
      read_word = read_word | ({320{read_select[r]}} & place_data[r*320 +: 320]);
      write_word = write_word | ({320{write_select[r]}} & place_data[r*320 +: 320]);
    end
  end

  // The filled flags of the oldest read's and write's places wait in
  // registers too, so that their valids come from flops. Each is loaded with
  // the flag that its place will have, a keystream arriving in this cycle
  // included; a place that is not the oldest is not emptied in this cycle.
  // The flag is prepared for both outcomes of this cycle's pop.
  wire [PLACES-1:0] filled_soon = filled | ({PLACES{response_pool}} & ({{(PLACES - 1){1'b0}}, 1'b1} << response_place));
  wire read_filled_kept = read_ready ? |(filled_soon & read_select) : filled_soon[window_place[window_head]];
  wire write_filled_kept = write_ready ? |(filled_soon & write_select) : filled_soon[write_place[write_head]];
  reg read_filled;
  reg write_filled;
  always @(posedge clk) begin
    read_filled <= consume ? filled_soon[window_place[window_next]] : read_filled_kept;
    write_filled <= write_pop ? filled_soon[write_place[write_next]] : write_filled_kept;
  end
  assign read_head_valid = read_ready & (read_plain | read_filled);
  assign read_head_keystream = read_word[255:0];
  assign read_head_pad = read_word[319:256];

  // write requests
  wire write_accept = write_request_valid & write_request_ready;

  assign write_request_ready = ~write_held | send_write;

  always @(posedge clk) begin
    if (reset) begin
      write_held <= 1'b0;
    end else if (write_accept) begin
      write_held <= 1'b1;
    end else if (send_write) begin
      write_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (write_accept) begin
      write_fields <= {write_request_key, write_request_addr, write_request_counter};
    end
  end

  assign write_response_valid = write_ready & write_filled;
  assign write_response_keystream = write_word[255:0];
  assign write_response_pad = write_word[319:256];

  // line requests
  wire line_free = line_used != LINE_FULL;
  wire line_accept = line_request_valid & line_request_ready;
  wire line_pop = line_response_valid & line_response_ready;

  assign line_request_ready = (~line_held | send_line) & line_free;

  always @(posedge clk) begin
    if (reset) begin
      line_held <= 1'b0;
      line_tail <= {LINE_BITS{1'b0}};
      line_head <= {LINE_BITS{1'b0}};
      line_used <= {(LINE_BITS + 1){1'b0}};
    end else begin
      if (line_accept) begin
        line_held <= 1'b1;
        line_tail <= (line_tail == LINE_LAST) ? {LINE_BITS{1'b0}} : line_tail + 1'b1;
      end else if (send_line) begin
        line_held <= 1'b0;
      end
      if (line_pop) begin
        line_head <= (line_head == LINE_LAST) ? {LINE_BITS{1'b0}} : line_head + 1'b1;
      end
      line_used <= line_used + line_accept - line_pop;
    end
  end

  always @(posedge clk) begin
    if (line_accept) begin
      line_fields <= {line_request_addr, line_request_counter};
      line_place <= line_tail;
    end
  end

  wire [63:0] line_data [0:LINE_ENTRIES-1];

  generate
    for (index = 0; index < LINE_ENTRIES; index = index + 1) begin : g_line
      reg  [63:0] pad;
      wire        pad_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (response_line & (response_place == index)),
        .test_enable (test_enable),
        .gated_clk   (pad_clk)
      );

      always @(posedge pad_clk) begin
        pad <= cipher_response_pad;
      end

      assign line_data[index] = pad;

      always @(posedge clk) begin
        if (reset) begin
          line_filled[index] <= 1'b0;
        end else if (response_line & (response_place == index)) begin
          line_filled[index] <= 1'b1;
        end else if (line_pop & (line_head == index)) begin
          line_filled[index] <= 1'b0;
        end
      end
    end
  endgenerate

  assign line_response_valid = line_filled[line_head];
  assign line_response_pad = line_data[line_head];

endmodule
