// Memory controller of one channel: sector and line links, and tag links

`timescale 1ns / 1ps

module mae_tb_memory
  import mae_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rreq_valid,
  output logic         rreq_ready,
  input  logic [25:0]  rreq_addr,
  input  logic         wreq_valid,
  output logic         wreq_ready,
  input  logic [25:0]  wreq_addr,
  input  logic [255:0] wreq_data,
  output logic         rdat_valid,
  input  logic         rdat_ready,
  output logic [255:0] rdat_data,
  output logic         rdat_error,
  input  logic         trreq_valid,
  output logic         trreq_ready,
  input  logic [25:0]  trreq_addr,
  input  logic         twreq_valid,
  output logic         twreq_ready,
  input  logic [25:0]  twreq_addr,
  input  logic [255:0] twreq_data,
  output logic         trdat_valid,
  input  logic         trdat_ready,
  output logic [255:0] trdat_data,
  output logic         trdat_error
);

  // answers waiting on each read link
  bit [25:0] data_addr[$];
  bit [255:0] data_beat[$];
  bit data_error[$];
  longint data_due[$];
  bit [25:0] tag_addr[$];
  bit [255:0] tag_beat[$];
  bit tag_error[$];
  longint tag_due[$];

  bit [63:0] random_state = 64'h1234_5678_9abc_def1 + 64'(SLICE) * 64'h1_0000_0001;

  // last cycle's requests, for the link rules
  bit was_running = 1'b0;
  bit rreq_waiting = 1'b0;
  bit [25:0] rreq_addr_seen = '0;
  bit wreq_waiting = 1'b0;
  bit [25:0] wreq_addr_seen = '0;
  bit [255:0] wreq_data_seen = '0;
  bit trreq_waiting = 1'b0;
  bit [25:0] trreq_addr_seen = '0;
  bit twreq_waiting = 1'b0;
  bit [25:0] twreq_addr_seen = '0;
  bit [255:0] twreq_data_seen = '0;
  bit idle_request_reported = 1'b0;

  initial begin
    rreq_ready = 1'b0;
    wreq_ready = 1'b0;
    trreq_ready = 1'b0;
    twreq_ready = 1'b0;
    rdat_valid = 1'b0;
    rdat_data = '0;
    rdat_error = 1'b0;
    trdat_valid = 1'b0;
    trdat_data = '0;
    trdat_error = 1'b0;
  end

  function automatic void read_block(bit [25:0] addr, ref bit [255:0] beat, ref bit error);
    bit [28:0] k;
    k = block_key(SLICE, addr);
    beat = memory_read(SLICE, addr);
    error = 1'b0;
    if (error_once.exists(k)) begin
      error_once.delete(k);
      error = 1'b1;
      beat = ~beat;
    end
    if (read_requests.exists(k))
      read_requests[k]++;
    else
      read_requests[k] = 1;
  endfunction

  function automatic void write_block(bit [25:0] addr, bit [255:0] data);
    bit [28:0] k;
    k = block_key(SLICE, addr);
    store[k] = data;
    written_since_reset[k] = 1'b1;
    if (write_requests.exists(k))
      write_requests[k]++;
    else
      write_requests[k] = 1;
  endfunction

  // Each answer comes after the link's latency and up to spread cycles more,
  // still in request order. The random stream is drawn from only with a spread.
  function automatic int latency_spread(int spread);
    if (spread <= 0)
      return 0;
    return int'(next_random(random_state) % (spread + 1));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = 64'h1234_5678_9abc_def1 ^ (64'(bench_seed) << 32) ^ (64'(SLICE) * 64'h1_0000_0001);
      // the controller is reset with the block and drops all it holds
      data_addr.delete();
      data_beat.delete();
      data_error.delete();
      data_due.delete();
      tag_addr.delete();
      tag_beat.delete();
      tag_error.delete();
      tag_due.delete();
      rreq_ready <= 1'b0;
      wreq_ready <= 1'b0;
      trreq_ready <= 1'b0;
      twreq_ready <= 1'b0;
      rdat_valid <= 1'b0;
      trdat_valid <= 1'b0;
      was_running <= 1'b0;
      rreq_waiting <= 1'b0;
      wreq_waiting <= 1'b0;
      trreq_waiting <= 1'b0;
      twreq_waiting <= 1'b0;
      idle_request_reported <= 1'b0;
    end else begin
      bit hold;

      // link rules on the slice's requests
      if (was_running && out_of_reset) begin
        if (rreq_waiting && (rreq_valid !== 1'b1 || rreq_addr !== rreq_addr_seen))
          fail($sformatf("mc_%0d_rreq dropped or changed before its transfer", SLICE));
        if (wreq_waiting && (wreq_valid !== 1'b1 || wreq_addr !== wreq_addr_seen
                             || wreq_data !== wreq_data_seen))
          fail($sformatf("mc_%0d_wreq dropped or changed before its transfer", SLICE));
        if (trreq_waiting && (trreq_valid !== 1'b1 || trreq_addr !== trreq_addr_seen))
          fail($sformatf("mc_%0d_trreq dropped or changed before its transfer", SLICE));
        if (twreq_waiting && (twreq_valid !== 1'b1 || twreq_addr !== twreq_addr_seen
                              || twreq_data !== twreq_data_seen))
          fail($sformatf("mc_%0d_twreq dropped or changed before its transfer", SLICE));
        if ($isunknown({rreq_valid, wreq_valid, trreq_valid, twreq_valid, rdat_ready, trdat_ready}))
          fail($sformatf("mc_%0d control output unknown", SLICE));
        // A slice that has accepted no read or write since the reset has
        // nothing to fetch or write back, refused requests included.
        if (!sealed[SLICE] && !idle_request_reported
            && (rreq_valid === 1'b1 || wreq_valid === 1'b1 || trreq_valid === 1'b1
                || twreq_valid === 1'b1)) begin
          fail($sformatf("mc_%0d request before the slice accepted any read or write since the reset",
                         SLICE));
          idle_request_reported <= 1'b1;
        end
      end
      was_running <= 1'b1;
      rreq_waiting <= rreq_valid === 1'b1 && !rreq_ready;
      rreq_addr_seen <= rreq_addr;
      wreq_waiting <= wreq_valid === 1'b1 && !wreq_ready;
      wreq_addr_seen <= wreq_addr;
      wreq_data_seen <= wreq_data;
      trreq_waiting <= trreq_valid === 1'b1 && !trreq_ready;
      trreq_addr_seen <= trreq_addr;
      twreq_waiting <= twreq_valid === 1'b1 && !twreq_ready;
      twreq_addr_seen <= twreq_addr;
      twreq_data_seen <= twreq_data;

      if (trace_slice == SLICE) begin
        if (wreq_valid === 1'b1 && wreq_ready)
          $display("cycle %0d mc_%0d_wreq 0x%07h %064h", cycle, SLICE, wreq_addr, wreq_data);
        if (twreq_valid === 1'b1 && twreq_ready)
          $display("cycle %0d mc_%0d_twreq 0x%07h %064h", cycle, SLICE, twreq_addr, twreq_data);
        if (rreq_valid === 1'b1 && rreq_ready)
          $display("cycle %0d mc_%0d_rreq 0x%07h", cycle, SLICE, rreq_addr);
        if (trreq_valid === 1'b1 && trreq_ready)
          $display("cycle %0d mc_%0d_trreq 0x%07h", cycle, SLICE, trreq_addr);
      end

      if ((rreq_valid === 1'b1 && rreq_ready && $isunknown(rreq_addr))
          || (wreq_valid === 1'b1 && wreq_ready && $isunknown({wreq_addr, wreq_data}))
          || (trreq_valid === 1'b1 && trreq_ready && $isunknown(trreq_addr))
          || (twreq_valid === 1'b1 && twreq_ready && $isunknown({twreq_addr, twreq_data})))
        fail($sformatf("mc_%0d request with an unknown address or data", SLICE));

      // writes act before reads of the same cycle
      if (wreq_valid === 1'b1 && wreq_ready) begin
        if (wreq_addr < 26'h2000000) begin
          write_block(wreq_addr, wreq_data);
          check_sector_write(SLICE, wreq_addr, wreq_data);
        end else if (is_line_block(wreq_addr)) begin
          bit [28:0] k;
          write_block(wreq_addr, wreq_data);
          k = block_key(SLICE, {wreq_addr[25:1], 1'b0});
          if (!line_halves.exists(k))
            line_halves[k] = 2'b00;
          line_halves[k][wreq_addr[0]] = 1'b1;
          if (line_halves[k] == 2'b11) begin
            line_halves[k] = 2'b00;
            check_line_write(SLICE, wreq_addr);
          end
        end else
          fail($sformatf("mc_%0d_wreq to 0x%07h, outside the sector and line regions", SLICE,
                         wreq_addr));
      end
      if (twreq_valid === 1'b1 && twreq_ready) begin
        if (is_tag_block(twreq_addr)) begin
          check_tag_write(SLICE, twreq_addr, twreq_data, memory_read(SLICE, twreq_addr));
          write_block(twreq_addr, twreq_data);
        end else
          fail($sformatf("mc_%0d_twreq to 0x%07h, outside the tag region", SLICE, twreq_addr));
      end

      // reads take the memory as it is when they are accepted
      if (rreq_valid === 1'b1 && rreq_ready) begin
        bit [255:0] beat;
        bit error;
        if (rreq_addr >= 26'h2000000 && !is_line_block(rreq_addr))
          fail($sformatf("mc_%0d_rreq from 0x%07h, outside the sector and line regions", SLICE,
                         rreq_addr));
        else if (!written_since_reset.exists(block_key(SLICE, rreq_addr)))
          fail($sformatf("mc_%0d_rreq from 0x%07h, a block not written since the reset", SLICE,
                         rreq_addr));
        read_block(rreq_addr, beat, error);
        data_addr.push_back(rreq_addr);
        data_beat.push_back(beat);
        data_error.push_back(error);
        data_due.push_back(cycle + mc_latency[SLICE] + latency_spread(mc_latency_spread[SLICE]));
      end
      if (trreq_valid === 1'b1 && trreq_ready) begin
        bit [255:0] beat;
        bit error;
        if (!is_tag_block(trreq_addr))
          fail($sformatf("mc_%0d_trreq from 0x%07h, outside the tag region", SLICE, trreq_addr));
        read_block(trreq_addr, beat, error);
        tag_addr.push_back(trreq_addr);
        tag_beat.push_back(beat);
        tag_error.push_back(error);
        tag_due.push_back(cycle + mc_tag_latency[SLICE]
                          + latency_spread(mc_tag_latency_spread[SLICE]));
      end

      // answers, in request order on each link
      if (rdat_valid && rdat_ready === 1'b1) begin
        if (data_addr[0] < 26'h2000000)
          data_beat_cycle[block_key(SLICE, data_addr[0])] = cycle;
        void'(data_addr.pop_front());
        void'(data_beat.pop_front());
        void'(data_error.pop_front());
        void'(data_due.pop_front());
      end
      if (trdat_valid && trdat_ready === 1'b1) begin
        void'(tag_addr.pop_front());
        void'(tag_beat.pop_front());
        void'(tag_error.pop_front());
        void'(tag_due.pop_front());
      end
      if (rdat_valid && rdat_ready !== 1'b1) begin
        rdat_valid <= 1'b1;
      end else if (data_addr.size() > 0 && data_due[0] <= cycle + 1
                   && (mc_rdat_every[SLICE] == 0 || (cycle + 1) % mc_rdat_every[SLICE] == 0)
                   && !chance(random_state, mc_gap_percent[SLICE])) begin
        rdat_valid <= 1'b1;
        rdat_data <= data_beat[0];
        rdat_error <= data_error[0];
      end else begin
        rdat_valid <= 1'b0;
        rdat_data <= '0;
        rdat_error <= 1'b0;
      end
      if (trdat_valid && trdat_ready !== 1'b1) begin
        trdat_valid <= 1'b1;
      end else if (tag_addr.size() > 0 && tag_due[0] <= cycle + 1
                   && !chance(random_state, mc_gap_percent[SLICE])) begin
        trdat_valid <= 1'b1;
        trdat_data <= tag_beat[0];
        trdat_error <= tag_error[0];
      end else begin
        trdat_valid <= 1'b0;
        trdat_data <= '0;
        trdat_error <= 1'b0;
      end

      // back-pressure
      hold = cycle + 1 < mc_hold_until[SLICE];
      rreq_ready <= !hold && !chance(random_state, mc_stall_percent[SLICE]);
      wreq_ready <= !hold && cycle + 1 >= mc_wreq_hold_until[SLICE]
                    && !chance(random_state, mc_stall_percent[SLICE]);
      trreq_ready <= !hold && !chance(random_state, mc_stall_percent[SLICE]);
      twreq_ready <= !hold && (mc_twreq_ready_every[SLICE] == 0
                               || (cycle + 1) % mc_twreq_ready_every[SLICE] == 0)
                     && !chance(random_state, mc_stall_percent[SLICE])
                     && !(mc_twreq_stall_percent[SLICE] > 0
                          && chance(random_state, mc_twreq_stall_percent[SLICE]));
    end
  end

endmodule
