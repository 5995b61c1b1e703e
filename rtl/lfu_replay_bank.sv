// Replay bank of one channel. Every beat that leaves the send queue is
// written at its beat number modulo 256, and for each of the 16 flit slots we
// keep the carrier's sequence number of beat 15 once it is sent. An
// acknowledgement on the carrier marks the covered flits, which are then
// retired one per cycle from the oldest, and a fault of the carrier rewinds
// the channel to beat 0 of its oldest flit not yet marked and reads the bank
// one beat per cycle until it catches up.
module lfu_replay_bank
  import lfu_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [5:0]   carrier,
  input  logic         moving,
  input  logic         any_fault,

  // grants of the six egresses
  input  logic [5:0]   go_valid,
  input  logic [35:0]  go_channel,

  // send queue
  input  logic [127:0] head_beat,
  input  logic         head_ready,
  input  logic         head_ready_hold,
  input  logic         head_ready_next,
  input  logic         queue_pending,
  output logic         pop,
  output logic         refuse,
  output logic [15:0]  occupied,
  output logic [7:0]   write_pointer,
  output logic         head_room,

  // beat 15 sent and acknowledgements, one field per egress
  input  logic [5:0]   report_valid,
  input  logic [17:0]  report_channel,
  input  logic [23:0]  report_slot,
  input  logic [47:0]  report_seq,
  input  logic [5:0]   ack_event_valid,
  input  logic [47:0]  ack_event_first,
  input  logic [47:0]  ack_event_span,

  // offer for the next cycle, without and with a take now
  output logic         offer_hold,
  output logic         offer_next,
  output logic         first_hold,
  output logic         bus_mode,
  output logic         pending,
  output logic         has_replay,
  output logic         replaying,

  output logic [127:0] bank_beat,

  // tracker
  output logic         depart_valid,
  output logic [6:0]   depart_index,
  output logic [15:0]  retire_slots
);

  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic        read_last_q;
  logic [3:0]  oldest_q;
  logic [3:0]  start_q;
  logic [15:0] occupied_q;
  logic [15:0] sent_q;
  logic [15:0] acked_q;
  logic [15:0] covered_q;
  logic [7:0]  last_seq_q [16];
  logic        replaying_q;
  logic        first_q;
  logic        room_now_q;
  logic        room_after_q;
  logic        has_replay_q;
  logic        aged_replay_q;
  logic        unsent_q;

  // take of this cycle
  logic go;
  logic take;
  logic queue_take;
  logic bank_take;

  always_comb begin
    go = 1'b0;
    for (int t = 0; t < 6; t++) begin
      go = go || (go_valid[t] && go_channel[6*t + CHANNEL]);
    end
  end

  // No beat leaves the send queue in F0, so that the departed flags read in
  // F1 name exactly the beats that left before F0. A running replay goes on
  // taking beats unless it moves now.
  assign take = go && !any_fault;
  assign queue_take = take && !replaying_q && head_ready;
  assign bank_take = go && replaying_q && !moving;
  assign refuse = take && !replaying_q && !head_ready;
  assign pop = queue_take;

  // pointers
  logic [7:0] write_after;
  logic [7:0] read_after;
  logic       read_last;

  assign write_after = write_pointer_q + 8'd1;
  assign read_after = read_pointer_q + 8'd1;
  assign read_last = read_last_q;

  // RAM port: queue write, replay read or rewind
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic        replaying_next;
  logic [7:0]  read_next;
  logic [7:0]  write_next;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = write_pointer_q;
    replaying_next = replaying_q;
    if (moving) begin
      ram_enable = has_replay_q;
      ram_address = {start_q, 4'd0};
      replaying_next = has_replay_q;
    end else if (replaying_q) begin
      if (bank_take && read_last) begin
        replaying_next = 1'b0;
      end else begin
        ram_enable = 1'b1;
        ram_address = bank_take ? read_after : read_pointer_q;
      end
    end else if (queue_take) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
    end
  end

  // The last replayed beat is known a cycle ahead, to keep the compare off
  // the grant path.
  assign read_next = (ram_enable && !ram_write) ? ram_address : read_pointer_q;
  assign write_next = queue_take ? write_after : write_pointer_q;

  lfu_bank_ram u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (head_beat),
    .rdata (bank_beat)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_last_q <= 1'b0;
      replaying_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      if (queue_take) begin
        write_pointer_q <= write_after;
      end
      if (ram_enable && !ram_write) begin
        read_pointer_q <= ram_address;
      end
      read_last_q <= (read_next + 8'd1) == write_next;
      replaying_q <= replaying_next;
      if (moving) begin
        first_q <= aged_replay_q;
      end else if (bank_take) begin
        first_q <= 1'b0;
      end
    end
  end

  // offer
  logic queue_hold;
  logic queue_next;
  assign queue_hold = head_ready_hold && room_now_q;
  assign queue_next = head_ready_next && room_after_q;

  assign offer_hold = replaying_q || queue_hold;
  assign offer_next = replaying_q ? (!read_last || queue_hold) : queue_next;
  assign first_hold = replaying_q && first_q;
  assign bus_mode = !carrier[CHANNEL] || replaying_q;
  assign pending = replaying_q || queue_pending;
  assign has_replay = aged_replay_q;
  assign replaying = replaying_q;

  // report and acknowledgement of the carrier
  logic       report_hit;
  logic [3:0] report_flit;
  logic [7:0] report_number;
  logic       ack_hit;
  logic [7:0] ack_first;
  logic [7:0] ack_span;

  always_comb begin
    report_hit = 1'b0;
    report_flit = '0;
    report_number = '0;
    ack_hit = 1'b0;
    ack_first = '0;
    ack_span = '0;
    for (int t = 0; t < 6; t++) begin
      report_hit = report_hit | (carrier[t] & report_valid[t] & (report_channel[3*t +: 3] == 3'(CHANNEL)));
      report_flit = report_flit | (report_slot[4*t +: 4] & {4{carrier[t]}});
      report_number = report_number | (report_seq[8*t +: 8] & {8{carrier[t]}});
      ack_hit = ack_hit | (carrier[t] & ack_event_valid[t]);
      ack_first = ack_first | (ack_event_first[8*t +: 8] & {8{carrier[t]}});
      ack_span = ack_span | (ack_event_span[8*t +: 8] & {8{carrier[t]}});
    end
  end

  // flits whose beat 15 the acknowledgement covers
  logic [15:0] covered;
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      covered[s] = ack_hit && sent_q[s] && ((last_seq_q[s] - ack_first) <= ack_span);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || moving) begin
      sent_q <= '0;
      covered_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (report_hit && report_flit == 4'(s)) begin
          sent_q[s] <= 1'b1;
        end else if (covered[s]) begin
          sent_q[s] <= 1'b0;
        end
      end
      covered_q <= covered;
    end
  end

  always_ff @(posedge clk) begin
    if (report_hit) begin
      last_seq_q[report_flit] <= report_number;
    end
  end

  // Covered flits are acknowledged one cycle after the compare, and a rewind
  // in that cycle drops them, so the replay that starts then still holds
  // them. Acknowledged flits form a run from the oldest occupied slot up to
  // the replay start. They leave the bank one per cycle, oldest first, each
  // with its retirement to the tracker, so that a slot is reused only once
  // the tracker has seen it retire.
  logic [15:0] accepted;
  logic        retire_now;
  logic [15:0] retire_bit;
  logic [15:0] acked_next;
  logic [15:0] occupied_next;
  logic [3:0]  start_next;

  assign accepted = covered_q & {16{!moving}};
  assign retire_now = acked_q[oldest_q];
  assign retire_bit = 16'(retire_now) << oldest_q;
  assign acked_next = (acked_q | accepted) & ~retire_bit;

  always_comb begin
    start_next = start_q;
    for (int s = 0; s < 16; s++) begin
      if (accepted[s] && !accepted[(s + 1) % 16]) begin
        start_next = 4'(s + 1);
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (queue_take && write_pointer_q[3:0] == 4'd0 && write_pointer_q[7:4] == 4'(s)) begin
        occupied_next[s] = 1'b1;
      end else begin
        occupied_next[s] = occupied_q[s] && !retire_bit[s];
      end
    end
  end

  // A move replays only where some beat since the rewind point has been on
  // adp_tx by F0, which is a beat taken two cycles earlier. A beat taken in
  // F0-1 is stopped in T4 by the fault. A channel whose beats all left then
  // sends them from the bank as new beats, without first-beat priority, and
  // unsent_q keeps a further move from counting them as a replay until the
  // bank's first take of them is two cycles old.
  logic       has_replay_next;
  logic       fresh_move;
  assign has_replay_next = occupied_next[start_next] && !acked_next[start_next];
  assign fresh_move = moving && has_replay_q && !aged_replay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q <= '0;
      acked_q <= '0;
      oldest_q <= '0;
      start_q <= '0;
      has_replay_q <= 1'b0;
      aged_replay_q <= 1'b0;
      unsent_q <= 1'b0;
    end else begin
      occupied_q <= occupied_next;
      acked_q <= acked_next;
      oldest_q <= oldest_q + 4'(retire_now);
      start_q <= start_next;
      has_replay_q <= has_replay_next;
      aged_replay_q <= has_replay_next && !unsent_q && !fresh_move
                       && (write_pointer_q != {start_next, 4'd0} || write_next == {start_next, 4'd0});
      if (moving) begin
        unsent_q <= fresh_move;
      end else if (bank_take) begin
        unsent_q <= 1'b0;
      end
    end
  end

  // Request beats leaving the send queue, registered here because the
  // tracker flops sit a band further north.
  always_ff @(posedge clk) begin
    if (rst) begin
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= queue_take && head_beat[KIND_MSB:KIND_LSB] == KIND_REQUEST;
    end
    depart_index <= head_beat[TRACKER_MSB -: TRACK_INDEX_BITS];
  end

  // Bank space is freed in whole flits. The room for the head and for the
  // beat behind it is registered from the next state, so that the offer
  // starts from flops.
  logic [7:0] write_next_after;
  assign write_next_after = write_next + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_now_q <= 1'b1;
      room_after_q <= 1'b1;
    end else begin
      room_now_q <= (write_next[3:0] != 4'd0) || !occupied_next[write_next[7:4]];
      room_after_q <= (write_next_after[3:0] != 4'd0) || !occupied_next[write_next_after[7:4]];
    end
  end

  assign retire_slots = retire_bit;
  assign occupied = occupied_q;
  assign write_pointer = write_pointer_q;
  assign head_room = room_now_q;

endmodule
