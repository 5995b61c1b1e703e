// Link failover unit
module lfu
  import lfu_pkg::*;
#(
  parameter int TRACK_DEPTH = 64
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic [5:0]   fab_in_valid,
  input  logic [767:0] fab_in_data,
  output logic [5:0]   fab_in_credit,
  output logic [5:0]   fab_out_valid,
  output logic [767:0] fab_out_data,
  input  logic [5:0]   fab_out_credit,

  output logic [5:0]   adp_tx_valid,
  output logic [767:0] adp_tx_data,
  input  logic [5:0]   adp_tx_credit,
  input  logic [5:0]   adp_rx_valid,
  input  logic [767:0] adp_rx_data,
  output logic [5:0]   adp_rx_credit,
  input  logic [5:0]   adp_ack_valid,
  input  logic [47:0]  adp_ack_seq,
  input  logic [5:0]   adp_link_up,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         sts_irq,
  output logic         sts_degraded,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched in the layout flow, so the RTL leaves them open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // resets and test
  logic core_rst;
  logic reg_rst;
  logic test_enable;

  lfu_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  lfu_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  assign test_enable = scan_en | scan_mode;
  assign scan_out = '0;

  // sequencer
  logic [5:0]  fault_now;
  logic        any_fault;
  logic [5:0]  moving;
  logic [5:0]  first_target;
  logic [35:0] first_channel;
  logic [35:0] second_channel;
  logic [35:0] older;
  logic [5:0]  healthy;
  logic [5:0]  faulted;
  logic        all_down;
  logic        stop_active;
  logic        stop_release;
  logic [17:0] carrier;
  logic [35:0] carried;
  logic [5:0]  rearmed;
  logic [5:0]  orphan_mark;
  logic        orphan_live;
  logic        orphan_all;
  logic        fault_event;
  logic [5:0]  rearm;
  // per channel, read by the sequencer (declared ahead of its ports)
  logic [5:0]  first_hold;
  logic [5:0]  has_replay;

  lfu_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .adp_link_up         (adp_link_up),
    .rearm               (rearm),
    .has_replay          (has_replay),
    .first_hold          (first_hold),
    .fault_now           (fault_now),
    .any_fault           (any_fault),
    .moving              (moving),
    .first_target        (first_target),
    .first_channel       (first_channel),
    .second_channel      (second_channel),
    .healthy             (healthy),
    .faulted             (faulted),
    .all_down            (all_down),
    .stop_active         (stop_active),
    .stop_release        (stop_release),
    .carrier             (carrier),
    .carried             (carried),
    .rearmed             (rearmed),
    .older               (older),
    .orphan_mark         (orphan_mark),
    .orphan_live         (orphan_live),
    .orphan_all          (orphan_all),
    .fault_event         (fault_event)
  );

  // per channel: transmit stage, replay bank and tracker
  logic [767:0] head_beat;
  logic [767:0] bank_beat;
  logic [5:0]   offer_hold;
  logic [5:0]   offer_next;
  logic [5:0]   bus_mode;
  logic [5:0]   pending;
  logic [5:0]   replaying;
  logic [5:0]   refuse;

  logic [5:0]   go_valid;
  logic [5:0]   go_bus;
  logic [35:0]  go_channel;
  logic [5:0]   report_valid;
  logic [17:0]  report_channel;
  logic [23:0]  report_slot;
  logic [47:0]  report_seq;
  logic [5:0]   ack_event_valid;
  logic [47:0]  ack_event_first;
  logic [47:0]  ack_event_span;
  logic [5:0]   ack_drop_event;

  logic [5:0]   response_valid;
  logic [83:0]  response_field;
  logic [5:0]   response_match;
  logic [5:0]   response_take;
  logic [5:0]   poison_valid;
  logic [767:0] poison_beat;
  logic [5:0]   poison_take;
  logic [5:0]   receive_hold;
  // The tracker's live flag has no user at this level.
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]   tracker_live;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar c = 0; c < 6; c++) begin : g_channel
    logic         alloc_request;
    logic         alloc_ready;
    logic [13:0]  alloc_field;
    logic [63:0]  alloc_info;
    logic [3:0]   alloc_slot;
    logic         pop;
    logic         head_ready;
    logic         head_ready_hold;
    logic         head_ready_next;
    logic         queue_pending;
    logic [15:0]  retire_slots;
    logic [5:0]   carrier_onehot;
    logic         depart_valid;
    logic [6:0]   depart_index;
    logic [15:0]  bank_occupied;
    logic [7:0]   bank_write_pointer;
    logic         bank_head_room;

    lfu_tx_stage #(
      .CHANNEL (c)
    ) u_tx_stage (
      .clk                (core_clk),
      .rst                (core_rst),
      .fab_in_valid       (fab_in_valid[c]),
      .fab_in_data        (fab_in_data[128*c +: 128]),
      .fab_in_credit      (fab_in_credit[c]),
      .any_fault          (any_fault),
      .stop_release       (stop_release),
      .all_down           (all_down),
      .alloc_request      (alloc_request),
      .alloc_ready        (alloc_ready),
      .alloc_field        (alloc_field),
      .alloc_info         (alloc_info),
      .alloc_slot         (alloc_slot),
      .bank_occupied      (bank_occupied),
      .bank_write_pointer (bank_write_pointer),
      .bank_head_room     (bank_head_room),
      .pop                (pop),
      .head_beat          (head_beat[128*c +: 128]),
      .head_ready         (head_ready),
      .head_ready_hold    (head_ready_hold),
      .head_ready_next    (head_ready_next),
      .pending            (queue_pending)
    );

    for (genvar m = 0; m < 6; m++) begin : g_carrier
      assign carrier_onehot[m] = carried[6*m + c];
    end

    lfu_replay_bank #(
      .CHANNEL (c)
    ) u_replay_bank (
      .clk              (core_clk),
      .rst              (core_rst),
      .carrier          (carrier_onehot),
      .moving           (moving[c]),
      .any_fault        (any_fault),
      .go_valid         (go_valid),
      .go_channel       (go_channel),
      .head_beat        (head_beat[128*c +: 128]),
      .head_ready       (head_ready),
      .head_ready_hold  (head_ready_hold),
      .head_ready_next  (head_ready_next),
      .queue_pending    (queue_pending),
      .pop              (pop),
      .refuse           (refuse[c]),
      .occupied         (bank_occupied),
      .write_pointer    (bank_write_pointer),
      .head_room        (bank_head_room),
      .report_valid     (report_valid),
      .report_channel   (report_channel),
      .report_slot      (report_slot),
      .report_seq       (report_seq),
      .ack_event_valid  (ack_event_valid),
      .ack_event_first  (ack_event_first),
      .ack_event_span   (ack_event_span),
      .offer_hold       (offer_hold[c]),
      .offer_next       (offer_next[c]),
      .first_hold       (first_hold[c]),
      .bus_mode         (bus_mode[c]),
      .pending          (pending[c]),
      .has_replay       (has_replay[c]),
      .replaying        (replaying[c]),
      .bank_beat        (bank_beat[128*c +: 128]),
      .depart_valid     (depart_valid),
      .depart_index     (depart_index),
      .retire_slots     (retire_slots)
    );

    lfu_tracker #(
      .TRACK_DEPTH (TRACK_DEPTH)
    ) u_tracker (
      .clk                 (core_clk),
      .rst                 (core_rst),
      .test_enable         (test_enable),
      .alloc_request       (alloc_request),
      .alloc_ready         (alloc_ready),
      .alloc_field         (alloc_field),
      .alloc_info          (alloc_info),
      .alloc_slot          (alloc_slot),
      .retire_slots        (retire_slots),
      .depart_valid        (depart_valid),
      .depart_index        (depart_index),
      .fault_now           (any_fault),
      .orphan_mark         (orphan_mark[c]),
      .orphan_live         (orphan_live),
      .orphan_all          (orphan_all),
      .response_valid      (response_valid[c]),
      .response_field      (response_field[14*c +: 14]),
      .response_match      (response_match[c]),
      .response_take       (response_take[c]),
      .poison_valid        (poison_valid[c]),
      .poison_beat         (poison_beat[128*c +: 128]),
      .poison_take         (poison_take[c]),
      .receive_hold        (receive_hold[c]),
      .live                (tracker_live[c])
    );
  end

  // spare buses
  logic [5:0]   allowed;
  logic [5:0]   room;
  logic [383:0] bus_beat;

  lfu_spare_bus u_spare_bus (
    .clk              (core_clk),
    .rst              (core_rst),
    .bus_mode         (bus_mode),
    .pending          (pending),
    .first_hold       (first_hold),
    .replaying        (replaying),
    .carried          (carried),
    .any_fault        (any_fault),
    .moving           (moving),
    .older            (older),
    .room             (room),
    .go_bus           (go_bus),
    .go_channel       (go_channel),
    .bank_beat        (bank_beat),
    .queue_beat       (head_beat),
    .allowed          (allowed),
    .bus_beat         (bus_beat)
  );

  // per module: egress
  for (genvar m = 0; m < 6; m++) begin : g_module
    lfu_egress #(
      .MODULE (m)
    ) u_egress (
      .clk             (core_clk),
      .rst             (core_rst),
      .adp_tx_valid    (adp_tx_valid[m]),
      .adp_tx_data     (adp_tx_data[128*m +: 128]),
      .adp_tx_credit   (adp_tx_credit[m]),
      .adp_ack_valid   (adp_ack_valid[m]),
      .adp_ack_seq     (adp_ack_seq[8*m +: 8]),
      .fault_now       (fault_now[m]),
      .any_fault       (any_fault),
      .faulted         (faulted[m]),
      .all_down        (all_down),
      .rearmed         (rearmed[m]),
      .carried         (carried[6*m +: 6]),
      .first_target    (first_target[m]),
      .first_channel   (first_channel[6*m +: 6]),
      .second_channel  (second_channel[6*m +: 6]),
      .older           (older),
      .offer_hold      (offer_hold),
      .offer_next      (offer_next),
      .first_hold      (first_hold),
      .bus_mode        (bus_mode),
      .allowed         (allowed),
      .refuse          (refuse),
      .replaying       (replaying),
      .own_beat        (head_beat[128*m +: 128]),
      .bus_beat        (bus_beat),
      .room            (room[m]),
      .go_valid        (go_valid[m]),
      .go_bus          (go_bus[m]),
      .go_channel      (go_channel[6*m +: 6]),
      .report_valid    (report_valid[m]),
      .report_channel  (report_channel[3*m +: 3]),
      .report_slot     (report_slot[4*m +: 4]),
      .report_seq      (report_seq[8*m +: 8]),
      .ack_event_valid (ack_event_valid[m]),
      .ack_event_first (ack_event_first[8*m +: 8]),
      .ack_event_span  (ack_event_span[8*m +: 8]),
      .ack_drop_event  (ack_drop_event[m])
    );
  end

  // receive side
  logic [5:0] dup_event;
  logic [5:0] stale_event;
  logic [5:0] poison_event;
  logic [5:0] crc_error_event;

  lfu_rx_path u_rx_path (
    .clk             (core_clk),
    .rst             (core_rst),
    .adp_rx_valid    (adp_rx_valid),
    .adp_rx_data     (adp_rx_data),
    .adp_rx_credit   (adp_rx_credit),
    .fab_out_valid   (fab_out_valid),
    .fab_out_data    (fab_out_data),
    .fab_out_credit  (fab_out_credit),
    .faulted         (faulted),
    .any_fault       (any_fault),
    .receive_hold    (receive_hold),
    .response_valid  (response_valid),
    .response_field  (response_field),
    .response_match  (response_match),
    .response_take   (response_take),
    .poison_valid    (poison_valid),
    .poison_beat     (poison_beat),
    .poison_take     (poison_take),
    .dup_event       (dup_event),
    .stale_event     (stale_event),
    .poison_event    (poison_event),
    .crc_error_event (crc_error_event)
  );

  // register block
  lfu_regs #(
    .TRACK_DEPTH (TRACK_DEPTH)
  ) u_regs (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_enable     (test_enable),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sts_irq         (sts_irq),
    .sts_degraded    (sts_degraded),
    .healthy         (healthy),
    .faulted         (faulted),
    .all_down        (all_down),
    .stop_active     (stop_active),
    .carrier         (carrier),
    .fault_event     (fault_event),
    .ack_drop_event  (ack_drop_event),
    .stale_event     (stale_event),
    .dup_event       (dup_event),
    .crc_error_event (crc_error_event),
    .poison_event    (poison_event),
    .rearm           (rearm)
  );

endmodule
