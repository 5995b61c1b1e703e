// Receive path: six module queues, the receive buses and six channel stages
module lfu_rx_path
  import lfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [5:0]   adp_rx_valid,
  input  logic [767:0] adp_rx_data,
  output logic [5:0]   adp_rx_credit,

  output logic [5:0]   fab_out_valid,
  output logic [767:0] fab_out_data,
  input  logic [5:0]   fab_out_credit,

  input  logic [5:0]   faulted,
  input  logic         any_fault,
  input  logic [5:0]   receive_hold,

  output logic [5:0]   response_valid,
  output logic [83:0]  response_field,
  input  logic [5:0]   response_match,
  output logic [5:0]   response_take,
  input  logic [5:0]   poison_valid,
  input  logic [767:0] poison_beat,
  output logic [5:0]   poison_take,

  output logic [5:0]   dup_event,
  output logic [5:0]   stale_event,
  output logic [5:0]   poison_event,
  output logic [5:0]   crc_error_event
);

  logic [35:0] head_origin;
  logic [35:0] faulted_holds;
  logic [5:0] head_pop;
  logic [629:0] pop_beat;
  logic [5:0] stage_valid;
  logic [629:0] stage_beat;
  logic [5:0] stage_ready;
  logic [5:0] stage_grant;

  // The fault state is registered here once more because it feeds the bus
  // grants, which leave little of the cycle for a wire from the sequencer.
  logic [5:0] faulted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      faulted_q <= '0;
    end else begin
      faulted_q <= faulted;
    end
  end

  // Every channel is marked in F1, one cycle before its tracker can hold the
  // received beats, so F1 is held here from the fault registered in F0. A
  // response checked after F2 could otherwise meet the orphan walk.
  logic marking_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      marking_q <= 1'b0;
    end else begin
      marking_q <= any_fault;
    end
  end

  // Module queues
  for (genvar m = 0; m < CHANNELS; m++) begin : g_queue
    lfu_rx_queue u_queue (
      .clk             (clk),
      .rst             (rst),
      .adp_rx_valid    (adp_rx_valid[m]),
      .adp_rx_data     (adp_rx_data[128*m +: 128]),
      .adp_rx_credit   (adp_rx_credit[m]),
      .faulted         (faulted_q[m]),
      .faulted_next    (faulted[m]),
      .head_origin     (head_origin[6*m +: 6]),
      .faulted_holds   (faulted_holds[6*m +: 6]),
      .head_pop        (head_pop[m]),
      .pop_beat        (pop_beat[105*m +: 105]),
      .crc_error_event (crc_error_event[m])
    );
  end

  lfu_rx_bus u_bus (
    .clk          (clk),
    .rst          (rst),
    .head_origin  (head_origin),
    .faulted_holds (faulted_holds),
    .faulted      (faulted_q),
    .faulted_next (faulted),
    .stage_ready  (stage_ready),
    .stage_grant  (stage_grant),
    .head_pop     (head_pop),
    .pop_beat     (pop_beat),
    .stage_valid  (stage_valid),
    .stage_beat   (stage_beat)
  );

  // Channel stages
  for (genvar c = 0; c < CHANNELS; c++) begin : g_stage
    lfu_rx_stage u_stage (
      .clk            (clk),
      .rst            (rst),
      .hold           (marking_q | receive_hold[c]),
      .in_ready       (stage_ready[c]),
      .in_grant       (stage_grant[c]),
      .in_valid       (stage_valid[c]),
      .in_beat        (stage_beat[105*c +: 105]),
      .response_valid (response_valid[c]),
      .response_field (response_field[14*c +: 14]),
      .response_match (response_match[c]),
      .response_take  (response_take[c]),
      .poison_valid   (poison_valid[c]),
      .poison_beat    (poison_beat[128*c +: 128]),
      .poison_take    (poison_take[c]),
      .fab_out_valid  (fab_out_valid[c]),
      .fab_out_data   (fab_out_data[128*c +: 128]),
      .fab_out_credit (fab_out_credit[c]),
      .dup_event      (dup_event[c]),
      .stale_event    (stale_event[c]),
      .poison_event   (poison_event[c])
    );
  end

endmodule
