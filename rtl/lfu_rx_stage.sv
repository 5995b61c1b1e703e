// Receive stage of one channel
//
// Beats of this origin arrive from the receive buses into a check register.
// There a beat that is not ahead of the filter is dropped as a duplicate,
// and a response must match its tracker entry, which it retires, or is
// dropped as stale. Every beat that is ahead moves the filter, stale ones
// included. A beat that passes goes straight to the fab_out register,
// because the bus grant already reserved a fab_out credit for it.
module lfu_rx_stage
  import lfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         hold,
  output logic         in_ready,
  input  logic         in_grant,
  input  logic         in_valid,
  input  logic [104:0] in_beat,

  output logic         response_valid,
  output logic [13:0]  response_field,
  input  logic         response_match,
  output logic         response_take,

  input  logic         poison_valid,
  input  logic [127:0] poison_beat,
  output logic         poison_take,

  output logic         fab_out_valid,
  output logic [127:0] fab_out_data,
  input  logic         fab_out_credit,

  output logic         dup_event,
  output logic         stale_event,
  output logic         poison_event
);

  // The link area of a poisoned response is zero
  logic [31:0] unused_poison_link;
  assign unused_poison_link = poison_beat[127:96];

  // Check register: {flit, index} and the message
  logic check_valid;
  logic [8:0] check_key;
  logic [95:0] check_message;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_key <= in_beat[104:96];
    check_message <= in_beat[95:0];
  end

  // Duplicate filter: ahead means a later index in the same flit, or a flit
  // 1 to 16 ahead modulo 32. A replay reaches back 15 flits at most, so 16
  // ahead is never a duplicate and absorbs beats lost in the adapters. The
  // reset value makes flit 0, index 0 ahead.
  logic [8:0] last_key;
  logic [4:0] flit_step;
  logic ahead;
  logic is_response;
  logic pass;

  assign flit_step = check_key[8:4] - last_key[8:4];
  assign ahead = (flit_step == 5'd0) ? (check_key[3:0] > last_key[3:0]) : (flit_step <= 5'd16);
  assign is_response = check_message[KIND_MSB:KIND_LSB] == KIND_RESPONSE;

  // The tracker takes the field of the beat entering the check register and
  // answers in the next cycle, when the beat is checked. A duplicate never
  // reaches the tracker. A stale response moves the filter like a delivered
  // beat. It belongs to the far stream, and a long run of them would
  // otherwise leave the filter so far behind that the next beat reads as a
  // duplicate.
  assign response_field = in_beat[TRACKER_MSB:TRACKER_LSB];
  assign response_valid = check_valid & ahead & is_response;
  assign response_take = response_valid & response_match;
  assign pass = check_valid & ahead & (~is_response | response_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_key <= 9'h1FF;
      dup_event <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      if (check_valid & ahead) begin
        last_key <= check_key;
      end
      dup_event <= check_valid & ~ahead;
      stale_event <= response_valid & ~response_match;
    end
  end

  // fab_out credits not yet spoken for. A grant or a poisoned response takes
  // one, and a beat dropped in the check register gives its one back a cycle
  // later. The flag is chosen by the grant at the end, to keep the grant path
  // short. No grant is made from the marking until the last orphan has gone,
  // and poison waits until the granted beats have left the bus and the check
  // register, so that once it starts, one poisoned response leaves in every
  // cycle.
  logic credit_in;
  logic [4:0] credit_free;
  logic credit_spare;
  logic dropped;
  logic [4:0] credit_base;

  assign in_ready = credit_spare & ~hold;
  assign poison_take = poison_valid & credit_spare & ~check_valid & ~in_valid;
  assign credit_base = credit_free + 5'(credit_in) + 5'(dropped) - 5'(poison_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credit_free <= '0;
      credit_spare <= 1'b0;
      dropped <= 1'b0;
    end else begin
      credit_in <= fab_out_credit;
      credit_free <= credit_base - 5'(in_grant);
      credit_spare <= in_grant ? (credit_base > 5'd1) : (credit_base != 5'd0);
      dropped <= check_valid & ~pass;
    end
  end

  // fab_out register, link area cleared
  logic [95:0] out_message;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_out_valid <= 1'b0;
      out_message <= '0;
      poison_event <= 1'b0;
    end else begin
      fab_out_valid <= pass | poison_take;
      out_message <= poison_take ? poison_beat[95:0] : check_message;
      poison_event <= poison_take;
    end
  end

  assign fab_out_data = {32'd0, out_message};

endmodule
