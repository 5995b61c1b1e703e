// Egress of one adapter module. Each cycle it grants one of the channels it
// carries for the next cycle (T3), checking the adapter credit and the
// 256-beat window first, so a grant is always taken. The first beat of each
// replay goes ahead of everything else, oldest F0 first, and the other beats
// are granted round robin, one beat at a time, so no channel waits behind a
// long replay.
// T4 stamps the sequence number and the CRC of the origin channel into
// adp_tx and processes the cumulative acknowledgement. When six first beats
// wait and none is granted, a second one from another spare bus goes from
// the bus straight into adp_tx in F1, a cycle ahead of the first.
module lfu_egress
  import lfu_pkg::*;
#(
  parameter int MODULE = 0
) (
  input  logic         clk,
  input  logic         rst,

  output logic         adp_tx_valid,
  output logic [127:0] adp_tx_data,
  input  logic         adp_tx_credit,
  input  logic         adp_ack_valid,
  input  logic [7:0]   adp_ack_seq,

  // module state
  input  logic         fault_now,
  input  logic         any_fault,
  input  logic         faulted,
  input  logic         all_down,
  input  logic         rearmed,
  input  logic [5:0]   carried,
  input  logic         first_target,
  input  logic [5:0]   first_channel,
  input  logic [5:0]   second_channel,
  input  logic [35:0]  older,

  // channel offers
  input  logic [5:0]   offer_hold,
  input  logic [5:0]   offer_next,
  input  logic [5:0]   first_hold,
  input  logic [5:0]   bus_mode,
  input  logic [5:0]   allowed,
  input  logic [5:0]   refuse,
  input  logic [5:0]   replaying,

  input  logic [127:0] own_beat,
  input  logic [383:0] bus_beat,

  output logic         room,
  output logic         go_valid,
  output logic         go_bus,
  output logic [5:0]   go_channel,

  output logic         report_valid,
  output logic [2:0]   report_channel,
  output logic [3:0]   report_slot,
  output logic [7:0]   report_seq,
  output logic         ack_event_valid,
  output logic [7:0]   ack_event_first,
  output logic [7:0]   ack_event_span,
  output logic         ack_drop_event
);

  logic         go_valid_q;
  logic         first_spec_q;
  logic [5:0]   go_channel_q;
  logic [5:0]   turn_q;
  logic [3:0]   select_q;
  logic         bypass_q;
  logic [2:0]   bypass_select_q;
  logic         bypass_sent_q;

  logic         stage_valid_q;
  logic [127:0] stage_beat_q;

  logic         tx_valid_q;
  logic [127:0] tx_beat_q;
  logic [11:0]  crc_state_q [6];

  logic [4:0]   credits_q;
  logic [8:0]   inflight_q;
  logic [8:0]   next_seq_q;
  logic [8:0]   previous_seq_q;
  logic [8:0]   first_unacked_q;
  logic [8:0]   step_q;

  logic         credit_in_q;
  logic         ack_valid_q;
  logic [7:0]   ack_seq_q;

  logic blocked;
  assign blocked = faulted || all_down;

  // adapter port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= 1'b0;
      ack_valid_q <= 1'b0;
      ack_seq_q <= '0;
    end else begin
      credit_in_q <= adp_tx_credit;
      ack_valid_q <= adp_ack_valid;
      ack_seq_q <= adp_ack_seq;
    end
  end

  // The first replayed beat is granted in F0 even without a credit in hand,
  // and dropped in F1 if none has arrived by then. A credit that reaches the
  // port in F0 can therefore carry it, which keeps the replay latency at
  // three. In F0 only a running replay takes its grant and nothing is
  // refused, so that take is known from flops. The F0 grant counts as backed
  // only by a credit left over from it, and needs window room beside it,
  // because the take may be the first beat of an F0 in the cycle before.
  logic credit_now;
  logic live;
  logic replay_grant;
  logic first_take;
  logic first_backed;
  logic first_window;
  assign credit_now = credits_q != 5'd0 || credit_in_q;
  assign live = go_valid_q && !(first_spec_q && !credit_in_q);
  assign replay_grant = (go_channel_q & replaying) != 6'd0;
  assign first_take = live && replay_grant;
  assign first_backed = first_take ? (credits_q[4:1] != 4'd0 || (credits_q[0] && credit_in_q)) : credit_now;
  assign first_window = !inflight_q[8] && !(first_take && inflight_q[7:0] == 8'hFF);

  // Channels ready in the next cycle. The turn pointer steps through the
  // six channels, one step per cycle unless the channel it names has a beat
  // that cannot go yet, and that channel is taken whenever it is ready. The
  // lowest ready channel fills the cycles in between. A channel with a beat
  // therefore waits only a few grants, and a spare bus that alternates
  // between two modules cannot starve either of them.
  logic [5:0] granted_bit;
  logic [5:0] offer;
  logic [5:0] wanting;
  logic [5:0] ready;
  logic [5:0] first;
  logic       turn_wanting;
  logic       turn_free;
  logic [5:0] choice;

  // Only a live grant counts: a first beat whose F0 grant is dropped for
  // want of a credit keeps its offer and its place among the first beats.
  assign granted_bit = go_channel_q & {6{live}};
  assign offer = (granted_bit & offer_next) | (~granted_bit & offer_hold);
  assign wanting = carried & offer;
  assign ready = wanting & allowed;
  assign first = ready & first_hold & ~granted_bit;
  assign turn_wanting = (turn_q & wanting) != 6'd0;
  assign turn_free = (turn_q & ready) != 6'd0;

  // first beats that wait behind none of the others
  logic [5:0] oldest_first;
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      oldest_first[c] = first[c] && (older[6*c +: 6] & first) == 6'd0;
    end
  end

  always_comb begin
    if (first != 6'd0) begin
      choice = lowest_bit(oldest_first);
    end else if (turn_free) begin
      choice = turn_q;
    end else begin
      choice = lowest_bit(ready);
    end
  end

  // In F0 a faulting module grants nothing, and a target whose older first
  // beats are all out grants the first beat of its new replays. Every other
  // module grants as usual, since replays keep taking beats in F0 and only
  // the send queues wait. A refused grant keeps the state and idles one
  // cycle.
  logic refused;
  logic credit_room;
  logic window_room;
  logic go_normal;
  logic go_first;
  logic grant_none;
  logic grant_first;

  assign room = credit_room && window_room && !blocked;
  assign go_normal = (ready != 6'd0) && room;
  assign go_first = first_target && first_window && !blocked;
  assign grant_none = any_fault && fault_now;
  assign grant_first = any_fault && go_first && first == 6'd0;
  assign refused = live && (go_channel_q & refuse) != 6'd0;

  // The second first beat is granted only with no grant in flight, so the
  // T4 stage is empty in F1, and with room for both beats before the check
  // of the grant made in F1, which counts one take.
  logic credits_three;
  logic grant_second;
  assign credits_three = credits_q[4:2] != 3'd0 || credits_q[1:0] == 2'b11;
  assign grant_second = grant_first && second_channel != 6'd0 && !go_valid_q && credits_three && inflight_q < 9'd254;

  // T3 input: own queue or one of the spare buses
  logic [3:0] select_normal;
  logic [3:0] select_first;
  assign select_normal[3] = choice[MODULE] && !bus_mode[MODULE];
  assign select_normal[0] = !select_normal[3] && (choice[0] || choice[1]);
  assign select_normal[1] = !select_normal[3] && (choice[2] || choice[3]);
  assign select_normal[2] = !select_normal[3] && (choice[4] || choice[5]);
  assign select_first = {1'b0, first_channel[4] || first_channel[5], first_channel[2] || first_channel[3], first_channel[0] || first_channel[1]};

  always_ff @(posedge clk) begin
    if (rst || rearmed) begin
      go_valid_q <= 1'b0;
      first_spec_q <= 1'b0;
      go_channel_q <= channel_bit(3'(MODULE));
      turn_q <= channel_bit(3'(MODULE));
      select_q <= 4'b1000;
      bypass_q <= 1'b0;
      bypass_select_q <= '0;
    end else if (grant_none) begin
      go_valid_q <= 1'b0;
      first_spec_q <= 1'b0;
      bypass_q <= 1'b0;
      bypass_select_q <= '0;
    end else if (grant_first) begin
      go_valid_q <= 1'b1;
      first_spec_q <= !first_backed;
      go_channel_q <= first_channel | (second_channel & {6{grant_second}});
      select_q <= select_first;
      bypass_q <= grant_second;
      bypass_select_q[0] <= grant_second && (second_channel[0] || second_channel[1]);
      bypass_select_q[1] <= grant_second && (second_channel[2] || second_channel[3]);
      bypass_select_q[2] <= grant_second && (second_channel[4] || second_channel[5]);
    end else if (refused) begin
      go_valid_q <= 1'b0;
      first_spec_q <= 1'b0;
      bypass_q <= 1'b0;
      bypass_select_q <= '0;
    end else begin
      go_valid_q <= go_normal;
      first_spec_q <= 1'b0;
      bypass_q <= 1'b0;
      bypass_select_q <= '0;
      go_channel_q <= choice;
      select_q <= select_normal;
      if (!turn_wanting || (go_normal && turn_free && first == 6'd0)) begin
        turn_q <= {turn_q[4:0], turn_q[5]};
      end
    end
  end

  assign go_valid = live;
  assign go_bus = live && !select_q[3];
  assign go_channel = go_channel_q;

  // A grant is taken unless refused, and in F0 only from a running replay on
  // a module that is not faulting.
  logic taken;
  assign taken = live && !refused && (!any_fault || (replay_grant && !fault_now));

  // second first beat, taken with the first
  logic bypass_taken;
  logic bypass_send;
  logic [2:0] bypass_pick;
  assign bypass_taken = taken && bypass_q;
  assign bypass_send = bypass_taken && !blocked && !fault_now;
  assign bypass_pick = bypass_select_q & {3{bypass_send}};

  // T3 select register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat_q <= ({128{select_q[0]}} & bus_beat[127:0])
                  | ({128{select_q[1]}} & bus_beat[255:128])
                  | ({128{select_q[2]}} & bus_beat[383:256])
                  | ({128{select_q[3]}} & own_beat);
  end

  // T4 stamp and CRC
  logic [2:0]  stage_origin;
  logic [3:0]  stage_index;
  logic        send;
  logic [11:0] crc_start;
  logic [11:0] crc_end;

  assign stage_origin = stage_beat_q[ORIGIN_MSB:ORIGIN_LSB];
  assign stage_index = stage_beat_q[INDEX_MSB:INDEX_LSB];
  assign send = stage_valid_q && !blocked && !fault_now && !rst;

  always_comb begin
    crc_start = CRC_INIT;
    if (stage_index != 4'd0) begin
      for (int o = 0; o < 6; o++) begin
        if (stage_origin == 3'(o)) begin
          crc_start = crc_state_q[o];
        end
      end
    end
  end

  lfu_crc12 u_crc (
    .crc_in  (crc_start),
    .word    (crc_word(stage_beat_q)),
    .crc_out (crc_end)
  );

  // The data register is cleared whenever nothing is sent, which also covers
  // reset, so each bit needs one gate instead of an enable and a reset.
  logic [127:0] stamped;
  always_comb begin
    stamped = stage_beat_q;
    stamped[SEQ_MSB:SEQ_LSB] = next_seq_q[7:0];
    stamped[CRC_MSB:CRC_LSB] = (stage_index == 4'd15) ? crc_end : 12'd0;
  end

  // A replay starts at beat 0 of a flit, so the second first beat carries
  // no CRC field and goes into adp_tx without the CRC tree. T4 is empty in
  // that cycle.
  logic [127:0] bypass_beat;
  always_comb begin
    bypass_beat = ({128{bypass_pick[0]}} & bus_beat[127:0])
                | ({128{bypass_pick[1]}} & bus_beat[255:128])
                | ({128{bypass_pick[2]}} & bus_beat[383:256]);
    bypass_beat[SEQ_MSB:SEQ_LSB] = next_seq_q[7:0] & {8{bypass_send}};
    bypass_beat[CRC_MSB:CRC_LSB] = 12'd0;
  end

  always_ff @(posedge clk) begin
    tx_valid_q <= send || bypass_send;
    tx_beat_q <= (stamped & {128{send}}) | bypass_beat;
  end

  // The CRC state of the second first beat's origin is found a cycle later
  // from adp_tx. Its next beat reaches T4 in F3 at the earliest, and the
  // beat in T4 in F2 is of another origin.
  logic [2:0]  sent_origin;
  logic [11:0] crc_sent;
  assign sent_origin = tx_beat_q[ORIGIN_MSB:ORIGIN_LSB];

  lfu_crc12 u_crc_bypass (
    .crc_in  (CRC_INIT),
    .word    (crc_word(tx_beat_q)),
    .crc_out (crc_sent)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_sent_q <= 1'b0;
    end else begin
      bypass_sent_q <= bypass_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 6; o++) begin
      if (send && stage_origin == 3'(o)) begin
        crc_state_q[o] <= crc_end;
      end else if (bypass_sent_q && sent_origin == 3'(o)) begin
        crc_state_q[o] <= crc_sent;
      end
    end
  end

  assign adp_tx_valid = tx_valid_q;
  assign adp_tx_data = tx_beat_q;

  // beat 15 sent, reported to the bank of its origin
  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      report_channel <= '0;
      report_slot <= '0;
      report_seq <= '0;
    end else begin
      report_valid <= send && stage_index == 4'd15;
      report_channel <= stage_origin;
      report_slot <= stage_beat_q[FLIT_LSB +: 4];
      report_seq <= next_seq_q[7:0];
    end
  end

  // Acknowledgement check. Sequence numbers run 9 bits wide inside, so 256
  // beats in flight and none can be told apart. The window is the beats
  // visible on adp_tx before this cycle.
  logic [7:0] ack_distance;
  logic [8:0] visible;
  logic       ack_live;
  logic       ack_accept;

  assign ack_distance = ack_seq_q - first_unacked_q[7:0];
  assign visible = previous_seq_q - first_unacked_q;
  assign ack_live = ack_valid_q && !faulted && !fault_now;
  assign ack_accept = ack_live && ({1'b0, ack_distance} < visible);

  always_ff @(posedge clk) begin
    if (rst || rearmed) begin
      next_seq_q <= '0;
      previous_seq_q <= '0;
      first_unacked_q <= '0;
      step_q <= '0;
    end else begin
      next_seq_q <= next_seq_q + {8'd0, send || bypass_send};
      previous_seq_q <= next_seq_q;
      if (ack_accept) begin
        first_unacked_q <= first_unacked_q + {1'b0, ack_distance} + 9'd1;
        step_q <= {1'b0, ack_distance} + 9'd1;
      end else begin
        step_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_event_valid <= 1'b0;
      ack_event_first <= '0;
      ack_event_span <= '0;
      ack_drop_event <= 1'b0;
    end else begin
      ack_event_valid <= ack_accept;
      ack_event_first <= first_unacked_q[7:0];
      ack_event_span <= ack_distance;
      ack_drop_event <= ack_live && !ack_accept;
    end
  end

  // Adapter credits and window room are counted when a grant is taken, one
  // cycle after it is made, and the grant of this cycle is held back from
  // both when the next one is checked. The late fault and refusal therefore
  // reach only the counters, and the grant path starts from flops.
  logic [5:0] credit_sum;
  assign credit_sum = {1'b0, credits_q} + {5'd0, credit_in_q} - {5'd0, taken} - {5'd0, bypass_taken};
  // The credit in the port register already counts for the grant. A first
  // grant that is dropped in F1 still holds its credit back for that cycle,
  // which keeps the late drop off the grant path.
  logic credits_two;
  assign credits_two = credits_q[4:1] != 4'd0;
  assign credit_room = go_valid_q ? (credits_two || (credits_q[0] && credit_in_q)) : credit_now;
  assign window_room = ({1'b0, inflight_q} + {9'd0, go_valid_q}) < 10'd256;

  always_ff @(posedge clk) begin
    if (rst || rearmed) begin
      credits_q <= '0;
      inflight_q <= '0;
    end else begin
      credits_q <= credit_sum[5] ? 5'd31 : credit_sum[4:0];
      inflight_q <= inflight_q + {8'd0, taken} + {8'd0, bypass_taken} - step_q;
    end
  end

endmodule
