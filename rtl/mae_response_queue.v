// Response queue of a slice. Every response takes a place in an eight-entry
// ring when it is announced, and the ring order is the order in which
// responses leave. A read is announced as it enters the lanes, with its
// plaintext in a six-entry data ring of its own, and is completed four cycles
// later with its status; every other response is announced complete. The
// request to the crossbar names the oldest ungranted response once it will be
// complete by the time its grant can come back, and a response leaves in the
// cycle of its grant.
module mae_response_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // read announced as it enters the lanes
  output wire         read_space,
  input  wire         read_valid,
  input  wire [2:0]   read_port,
  input  wire [7:0]   read_id,
  input  wire [255:0] read_data,
  output wire [2:0]   read_index,

  // read result
  input  wire         result_valid,
  input  wire [2:0]   result_index,
  input  wire [1:0]   result_status,

  // complete responses without data
  input  wire         other_valid,
  output wire         other_ready,
  input  wire [2:0]   other_port,
  input  wire [7:0]   other_id,
  input  wire [1:0]   other_status,

  // answers of the request input (configuration writes, reserved operations)
  input  wire         input_valid,
  output wire         input_ready,
  input  wire [2:0]   input_port,
  input  wire [7:0]   input_id,
  input  wire         input_refused,

  // crossbar side
  output reg          xb_rsp_req,
  output reg  [2:0]   xb_rsp_req_port,
  input  wire         xb_rsp_grant,
  output reg          xb_rsp_valid,
  output wire [2:0]   xb_rsp_port,
  output wire [7:0]   xb_rsp_id,
  output wire [1:0]   xb_rsp_status,
  output wire [255:0] xb_rsp_data
);

  localparam DATA_ENTRIES = 6;

  reg [2:0]   port [0:7];
  reg [7:0]   id [0:7];
  reg [1:0]   status [0:7];
  reg [7:0]   done;
  reg [7:0]   has_data;
  wire [DATA_ENTRIES*256-1:0] data;

  reg [3:0] tail;
  reg [3:0] tail_before;
  reg [3:0] request_pointer;
  reg [3:0] out_pointer;
  reg [2:0] data_tail;
  reg [2:0] data_out;
  reg [2:0] data_used;

  wire full = (tail - out_pointer) == 4'd8;

  wire data_full = (data_used == DATA_ENTRIES[2:0]);

  assign read_space = ~full & ~data_full;
  assign read_index = tail[2:0];
  wire read_take = read_valid & read_space;

  // Responses without data wait in a two-entry FIFO, so their sources see a
  // ready from flops; a read announced in the same cycle goes first.
  reg  [12:0] other_fifo [0:1];
  reg         other_head;
  reg         other_tail;
  reg  [1:0]  other_count;
  assign other_ready = (other_count != 2'd2);
  wire other_push = other_valid & other_ready;
  wire [12:0] other_first = other_fifo[other_head];
  wire other_take = (other_count != 2'd0) & ~full & ~read_valid;

  // An answer of the request input waits in a register of its own, so the
  // request input sees a ready from a flop; it goes when nothing else does.
  reg         input_held;
  reg  [11:0] input_fields;
  assign input_ready = ~input_held;
  wire input_take = input_held & ~full & ~read_valid & (other_count == 2'd0);
  always @(posedge clk) begin
    if (reset) begin
      input_held <= 1'b0;
    end else if (input_valid & ~input_held) begin
      input_held <= 1'b1;
    end else if (input_take) begin
      input_held <= 1'b0;
    end
  end
  always @(posedge clk) begin
    if (input_valid & ~input_held) begin
      input_fields <= {input_port, input_id, input_refused};
    end
  end
  // The request input answers OKAY or DECODE_ERROR.
  wire [12:0] quiet_first = input_take ? {input_fields, 1'b0} : other_first;
  wire quiet_take = other_take | input_take;
  wire take = read_take | quiet_take;

  always @(posedge clk) begin
    if (reset) begin
      other_head <= 1'b0;
      other_tail <= 1'b0;
      other_count <= 2'd0;
    end else begin
      if (other_push) begin
        other_tail <= ~other_tail;
      end
      if (other_take) begin
        other_head <= ~other_head;
      end
      other_count <= other_count + {1'b0, other_push} - {1'b0, other_take};
    end
  end
  always @(posedge clk) begin
    if (other_push) begin
      other_fifo[other_tail] <= {other_port, other_id, other_status};
    end
  end

  // Request. A read's result comes four cycles after it is announced, so an
  // entry may be requested from the second cycle after its announcement (it
  // is then complete when the earliest grant arrives); tail_before marks the
  // entries announced that early. While a request is shown, a grant may come
  // in the next cycle, so the next request must hold for the entry after
  // that grant as well: it is shown only when both entries are ready in this
  // sense and go to one port. Both outcomes of a grant in this cycle are
  // prepared from flops, so the grant only selects between them.
  wire [3:0] pointer_one = request_pointer + 4'd1;
  wire [3:0] pointer_two = request_pointer + 4'd2;
  wire ready_zero = (tail_before != request_pointer);
  wire ready_one = ready_zero & (tail_before != pointer_one);
  wire ready_two = ready_one & (tail_before != pointer_two);
  wire [2:0] port_zero = port[request_pointer[2:0]];
  wire [2:0] port_one = port[pointer_one[2:0]];
  wire [2:0] port_two = port[pointer_two[2:0]];
  wire request_idle = xb_rsp_req ? (ready_one & (port_zero == port_one)) : ready_zero;
  wire request_granted = xb_rsp_req ? (ready_two & (port_one == port_two)) : ready_one;

  // A granted response leaves in the cycle of its grant at the earliest.
  wire [2:0] out_slot = out_pointer[2:0];
  wire granted = (out_pointer != request_pointer) | xb_rsp_grant;
  wire result_here = result_valid & (result_index == out_slot);
  wire candidate = (out_pointer != tail) & (done[out_slot] | result_here);
  wire leave = granted & candidate;
  wire leave_data = leave & has_data[out_slot];
  // The count of read data is prepared for both outcomes of the grant.
  wire [2:0] data_used_more = data_used + {2'd0, read_take};
  wire [2:0] data_used_less = data_used_more - 3'd1;

  // control
  always @(posedge clk) begin
    if (reset) begin
      tail <= 4'd0;
      tail_before <= 4'd0;
      request_pointer <= 4'd0;
      out_pointer <= 4'd0;
      data_tail <= 3'd0;
      data_out <= 3'd0;
      data_used <= 3'd0;
      done <= 8'd0;
      xb_rsp_req <= 1'b0;
      xb_rsp_req_port <= 3'd0;
      xb_rsp_valid <= 1'b0;
    end else begin
      tail <= tail + {3'd0, take};
      tail_before <= tail;
      request_pointer <= xb_rsp_grant ? pointer_one : request_pointer;
      if (leave) begin
        out_pointer <= out_pointer + 4'd1;
      end
      if (read_take) begin
        data_tail <= (data_tail == DATA_ENTRIES[2:0] - 3'd1) ? 3'd0 : data_tail + 3'd1;
      end
      if (leave_data) begin
        data_out <= (data_out == DATA_ENTRIES[2:0] - 3'd1) ? 3'd0 : data_out + 3'd1;
      end
      data_used <= leave_data ? data_used_less : data_used_more;
      if (take) begin
        done[tail[2:0]] <= quiet_take;
      end
      if (result_valid) begin
        done[result_index] <= 1'b1;
      end
      xb_rsp_req <= xb_rsp_grant ? request_granted : request_idle;
      xb_rsp_req_port <= xb_rsp_grant ? port_one : port_zero;
      xb_rsp_valid <= leave;
    end
  end

  // entry fields
  always @(posedge clk) begin
    if (take) begin
      port[tail[2:0]] <= read_take ? read_port : quiet_first[12:10];
      id[tail[2:0]] <= read_take ? read_id : quiet_first[9:2];
      has_data[tail[2:0]] <= read_take;
      if (quiet_take) begin
        status[tail[2:0]] <= quiet_first[1:0];
      end
    end
    if (result_valid) begin
      status[result_index] <= result_status;
    end
  end

  // read data, one clock gate an entry
  genvar index;
  generate
    for (index = 0; index < DATA_ENTRIES; index = index + 1) begin : g_data
      reg  [255:0] word;
      wire         word_clk;

      mae_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_take & (data_tail == index)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= read_data;
      end

      assign data[index*256 +: 256] = word;
    end
  endgenerate

  // oldest read's data
  reg [255:0] out_data;
  integer i;
  always @(*) begin
    out_data = 256'd0;
    for (i = 0; i < DATA_ENTRIES; i = i + 1) begin
      out_data = out_data | ({256{data_out == i[2:0]}} & data[i*256 +: 256]);
    end
  end

  // The output registers follow the oldest entry in every cycle, so the
  // grant only decides xb_rsp_valid. They hold the inverted fields, because
  // the registers drive the ports from their inverting output.
  wire [1:0] out_status = result_here ? result_status : status[out_slot];
  wire okay_data = has_data[out_slot] & (out_status == 2'd0);
  reg [268:0] fields_inverted;
  always @(posedge clk) begin
    fields_inverted <= ~{port[out_slot], id[out_slot], out_status, okay_data ? out_data : 256'd0};
  end
  assign {xb_rsp_port, xb_rsp_id, xb_rsp_status, xb_rsp_data} = ~fields_inverted;

endmodule
