// Receive queue of one adapter module
//
// Beats from adp_rx are written straight into a four-beat queue, and every
// beat that leaves the queue returns one adp_rx credit. The CRC of each flit is
// checked per origin on the port side as the beats arrive. The origin of the
// head is kept one-hot in a register for the bus grants, which pop the head,
// and the popped beat is read out of its slot in the following cycle.
module lfu_rx_queue
  import lfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         adp_rx_valid,
  input  logic [127:0] adp_rx_data,
  output logic         adp_rx_credit,
  input  logic         faulted,
  input  logic         faulted_next,

  output logic [5:0]   head_origin,
  output logic [5:0]   faulted_holds,
  input  logic         head_pop,
  output logic [104:0] pop_beat,

  output logic         crc_error_event
);

  // The receive side has no use for the sequence number
  logic [7:0] unused_seq;
  assign unused_seq = adp_rx_data[SEQ_MSB:SEQ_LSB];

  logic [2:0] rx_origin;
  logic [8:0] rx_key;

  assign rx_origin = adp_rx_data[ORIGIN_MSB:ORIGIN_LSB];
  assign rx_key = adp_rx_data[FLIT_MSB:INDEX_LSB];

  // CRC per origin, restarted at beat index 0. The check of beat 15 keeps
  // only the difference to the received CRC and is reduced in the next cycle,
  // because the port leaves no time for the compare behind the CRC tree.
  logic [11:0] crc_state [CHANNELS];
  logic [11:0] crc_previous;
  logic [11:0] crc_in;
  logic [11:0] crc_out;

  always_comb begin
    crc_previous = '0;
    for (int o = 0; o < CHANNELS; o++) begin
      crc_previous |= crc_state[o] & {12{rx_origin == 3'(o)}};
    end
  end

  assign crc_in = (rx_key[3:0] == 4'd0) ? CRC_INIT : crc_previous;

  lfu_crc12 u_crc (
    .crc_in  (crc_in),
    .word    (crc_word(adp_rx_data)),
    .crc_out (crc_out)
  );

  always_ff @(posedge clk) begin
    for (int o = 0; o < CHANNELS; o++) begin
      if (rst) begin
        crc_state[o] <= CRC_INIT;
      end else if (adp_rx_valid & (rx_origin == 3'(o))) begin
        crc_state[o] <= crc_out;
      end
    end
  end

  logic check_valid;
  logic [11:0] check_difference;

  always_ff @(posedge clk) begin
    check_difference <= crc_out ^ adp_rx_data[CRC_MSB:CRC_LSB];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      crc_error_event <= 1'b0;
    end else begin
      check_valid <= adp_rx_valid & (rx_key[3:0] == 4'd15);
      crc_error_event <= check_valid & (check_difference != '0);
    end
  end

  // Queue of four beats
  logic [3:0] slot_valid;
  logic [2:0] slot_origin [4];
  logic [104:0] slot_beat [4];
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] pop_slot;
  logic head_drop;
  logic pop;

  // A beat whose origin names no channel has nowhere to go, so it is dropped
  // at the head rather than block the queue.
  assign pop = head_pop | head_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (adp_rx_valid & (write_slot == 2'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (pop & (read_slot == 2'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (adp_rx_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (adp_rx_valid & (write_slot == 2'(s))) begin
        slot_origin[s] <= rx_origin;
        slot_beat[s] <= {rx_key, adp_rx_data[KIND_MSB:0]};
      end
    end
    if (pop) begin
      pop_slot <= read_slot;
    end
  end

  // A popped slot is not written again before the next cycle, because its
  // credit leaves only then.
  assign pop_beat = slot_beat[pop_slot];

  // Next head, for the case of a pop and for the case without, both taken
  // from the slots as they will be after this cycle's write
  logic [6:0] head_stay;
  logic [6:0] head_next;

  function automatic logic [6:0] head_code(input logic present, input logic [2:0] origin);
    head_code = '0;
    if (present & (origin >= 3'(CHANNELS))) begin
      head_code = 7'h40;
    end else if (present) begin
      head_code = 7'(1) << origin;
    end
  endfunction

  always_comb begin
    logic written_stay;
    logic written_next;
    written_stay = adp_rx_valid & (write_slot == read_slot);
    written_next = adp_rx_valid & (write_slot == read_slot + 2'd1);
    head_stay = head_code(slot_valid[read_slot] | written_stay, written_stay ? rx_origin : slot_origin[read_slot]);
    head_next = head_code(slot_valid[read_slot + 2'd1] | written_next, written_next ? rx_origin : slot_origin[read_slot + 2'd1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_origin <= '0;
      head_drop <= 1'b0;
    end else if (pop) begin
      head_origin <= head_next[5:0];
      head_drop <= head_next[6];
    end else begin
      head_origin <= head_stay[5:0];
      head_drop <= head_stay[6];
    end
  end

  // Origins held in the queue after this cycle from the module's fault on,
  // kept in a register like the head. The fault is taken a cycle early, from
  // ahead of the port register in the receive path, so that the register
  // lines up with the module's registered fault. The holds outlast a re-arm
  // until the queue is empty, because those beats must still go ahead of the
  // replay on another module. A re-armed module grants no credit before it
  // has drained, so no new beat joins them.
  logic [5:0] holds_stay;
  logic [5:0] holds_pop;
  logic keep_holds;

  always_comb begin
    holds_stay = '0;
    holds_pop = '0;
    for (int s = 0; s < 4; s++) begin
      logic written;
      logic [5:0] held;
      written = adp_rx_valid & (write_slot == 2'(s));
      held = '0;
      for (int o = 0; o < CHANNELS; o++) begin
        held[o] = (slot_valid[s] | written) & ((written ? rx_origin : slot_origin[s]) == 3'(o));
      end
      holds_stay |= held;
      if (read_slot != 2'(s)) begin
        holds_pop |= held;
      end
    end
  end

  assign keep_holds = faulted_next | (faulted_holds != '0);

  always_ff @(posedge clk) begin
    if (rst | ~keep_holds) begin
      faulted_holds <= '0;
    end else if (pop) begin
      faulted_holds <= holds_pop;
    end else begin
      faulted_holds <= holds_stay;
    end
  end

  // Credits: RX_CREDITS after reset, then one for each beat that leaves. A
  // pop returns its credit in the next cycle, which the four-beat queue needs
  // for full rate. Only a collision with the reset credits waits in the count.
  // A faulted module returns nothing, and after its re-arm the count restarts
  // at RX_CREDITS once the queue has drained, as after reset.
  logic [2:0] credits_owed;
  logic credit_send;
  logic faulted_last;
  logic restart;
  logic drained;

  assign drained = (slot_valid == '0) & ~adp_rx_valid;
  assign credit_send = ((credits_owed != '0) | pop) & ~faulted & ~faulted_last & ~restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      faulted_last <= 1'b0;
      restart <= 1'b0;
      credits_owed <= 3'(RX_CREDITS);
      adp_rx_credit <= 1'b0;
    end else begin
      faulted_last <= faulted;
      if (faulted_last & ~faulted) begin
        restart <= 1'b1;
      end else if (drained) begin
        restart <= 1'b0;
      end
      if (restart & drained) begin
        credits_owed <= 3'(RX_CREDITS);
      end else begin
        credits_owed <= credits_owed + 3'(pop) - 3'(credit_send);
      end
      adp_rx_credit <= credit_send;
    end
  end

endmodule
