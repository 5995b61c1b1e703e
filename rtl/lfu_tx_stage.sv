// Transmit stage of one channel. The fab_in port register (T1) feeds a
// six-beat send queue whose head is T2, and each beat gets its origin, flit
// and index on the way in, where a request also takes its tracker entry. The
// fab_in credits follow the beats that leave the queue, and a stop bit beside
// the credit register withholds them during a failover.
module lfu_tx_stage
  import lfu_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         fab_in_valid,
  // The fabric leaves the link area at zero, so only the message is kept.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] fab_in_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         fab_in_credit,

  input  logic         any_fault,
  input  logic         stop_release,
  input  logic         all_down,

  output logic         alloc_request,
  input  logic         alloc_ready,
  input  logic [13:0]  alloc_field,
  output logic [63:0]  alloc_info,
  output logic [3:0]   alloc_slot,

  input  logic [15:0]  bank_occupied,
  input  logic [7:0]   bank_write_pointer,
  input  logic         bank_head_room,

  input  logic         pop,
  output logic [127:0] head_beat,
  output logic         head_ready,
  output logic         head_ready_hold,
  output logic         head_ready_next,
  output logic         pending
);

  localparam int DEPTH = FAB_CREDITS;

  logic         arrive_valid_q;
  logic [95:0]  arrive_beat_q;
  logic [8:0]   arrive_count_q;

  logic [95:0]  entry_beat_q [DEPTH];
  logic [DEPTH-1:0] entry_valid_q;
  logic [DEPTH-1:0] entry_ready_q;
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] write_q;
  logic [2:0]   count_q;
  logic [8:0]   head_number;
  logic [95:0]  head_message;
  logic [DEPTH-1:0] head_next_entry;

  logic [2:0]   owed_q;
  logic         stop_q;
  logic         credit_q;

  // T1 port register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= fab_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_beat_q <= fab_in_data[KIND_MSB:0];
  end

  // allocation, the oldest waiting request first
  logic arrive_request;
  logic head_waiting;
  logic any_waiting;
  logic allocate_head;
  logic allocate_arrival;

  // A request takes its entry only once its bank flit slot is free of an
  // older flit, because the retirement of that flit would otherwise
  // acknowledge the new request too. The head always sits at the write
  // pointer, and an arrival shares a slot with it only within one flit. The
  // arrival's check is made a cycle ahead from the bank state of that cycle,
  // which is safe because a slot that is free for a flit stays free for it.
  logic [8:0] arrive_count_next;
  logic       arrive_free_q;
  logic       arrive_slot_free;
  logic       head_slot_free;

  assign arrive_count_next = arrive_count_q + {8'd0, arrive_valid_q};
  // With no module left nothing is sent or retired again, and every request
  // is poisoned, so allocation no longer waits for its slot.
  assign arrive_slot_free = arrive_free_q || all_down;
  assign head_slot_free = bank_head_room || all_down;

  logic arrive_free_next;
  assign arrive_free_next = !bank_occupied[arrive_count_next[7:4]]
                         || (arrive_count_next[7:4] == bank_write_pointer[7:4] && bank_write_pointer[3:0] != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_free_q <= 1'b1;
    end else begin
      arrive_free_q <= arrive_free_next;
    end
  end

  assign arrive_request = (arrive_beat_q[KIND_MSB:KIND_LSB] == KIND_REQUEST);
  assign head_waiting = |(read_q & entry_valid_q & ~entry_ready_q);
  assign any_waiting = |(entry_valid_q & ~entry_ready_q);
  assign allocate_head = head_waiting && head_slot_free && alloc_ready;
  assign allocate_arrival = arrive_valid_q && arrive_request && !any_waiting && arrive_slot_free && alloc_ready;

  assign alloc_request = allocate_head || allocate_arrival;
  assign alloc_info = allocate_head ? head_message[TAG_MSB:ADDRESS_LSB] : arrive_beat_q[TAG_MSB:ADDRESS_LSB];
  assign alloc_slot = allocate_head ? head_number[7:4] : arrive_count_q[7:4];

  // Only the message is queued. The queue holds the beats just before the
  // one in T1, so the head's flit and index follow from the two counts.
  logic [95:0] arrive_stamped;
  logic        arrive_ready;
  always_comb begin
    arrive_stamped = arrive_beat_q;
    if (allocate_arrival) begin
      arrive_stamped[TRACKER_MSB:TRACKER_LSB] = alloc_field;
    end
  end
  assign head_number = arrive_count_q - {6'd0, count_q};
  assign arrive_ready = !arrive_request || allocate_arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_count_q <= '0;
    end else begin
      arrive_count_q <= arrive_count_next;
    end
  end

  // Send queue, a ring with one-hot read and write pointers. A pop only
  // steps the read pointer, which keeps the late take of the egress away
  // from the 96-bit entries.
  //
  // With no module left nothing is taken again, so the head that holds its
  // entry is dropped instead. Each request behind it then becomes the head
  // and takes its entry, which the marking of that state poisons.
  logic drop;
  logic leave;
  assign drop = all_down && |(read_q & entry_valid_q & entry_ready_q);
  assign leave = pop || drop;
  assign head_next_entry = {read_q[DEPTH-2:0], read_q[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      entry_ready_q <= '0;
      read_q <= DEPTH'(1);
      write_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive_valid_q && write_q[i]) begin
          entry_valid_q[i] <= 1'b1;
          entry_ready_q[i] <= arrive_ready;
        end else if (leave && read_q[i]) begin
          entry_valid_q[i] <= 1'b0;
        end else if (allocate_head && read_q[i]) begin
          entry_ready_q[i] <= 1'b1;
        end
      end
      if (arrive_valid_q) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (leave) begin
        read_q <= head_next_entry;
      end
      count_q <= count_q + {2'b00, arrive_valid_q} - {2'b00, leave};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (arrive_valid_q && write_q[i]) begin
        entry_beat_q[i] <= arrive_stamped;
      end else if (allocate_head && read_q[i]) begin
        entry_beat_q[i][TRACKER_MSB:TRACKER_LSB] <= alloc_field;
      end
    end
  end

  always_comb begin
    head_message = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_message = head_message | (entry_beat_q[i] & {96{read_q[i]}});
    end
  end

  // Head in the next cycle, without and with a pop now. An arriving beat is
  // offered from a flop set beside the port register, before the tracker has
  // answered a request, to keep the grant path short. If the request does
  // not get its entry after all, the head is not ready and the grant is
  // refused.
  logic arrive_offer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_offer_q <= 1'b0;
    end else begin
      arrive_offer_q <= fab_in_valid && (fab_in_data[KIND_MSB:KIND_LSB] != KIND_REQUEST || (!any_waiting && arrive_free_next));
    end
  end

  logic head_valid;
  logic head_ready_bit;
  logic second_valid;
  logic second_ready;
  assign head_valid = |(read_q & entry_valid_q);
  assign head_ready_bit = |(read_q & entry_ready_q);
  assign second_valid = |(head_next_entry & entry_valid_q);
  assign second_ready = |(head_next_entry & entry_ready_q);

  assign head_beat = {3'(CHANNEL), 8'd0, head_number, 12'd0, head_message};
  assign head_ready = head_valid && head_ready_bit;
  assign head_ready_hold = head_valid ? head_ready_bit : arrive_offer_q;
  assign head_ready_next = second_valid ? second_ready : arrive_offer_q;
  assign pending = head_valid || arrive_valid_q;

  // fab_in credits with the stop bit copy
  logic credit_next;
  assign credit_next = (owed_q != 3'd0) && !any_fault && !stop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 3'(FAB_CREDITS);
      stop_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + {2'b00, pop} - {2'b00, credit_next};
      stop_q <= any_fault || (stop_q && !stop_release);
      credit_q <= credit_next;
    end
  end

  assign fab_in_credit = credit_q;

endmodule
