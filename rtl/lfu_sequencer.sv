// Failover sequencer. It keeps the health of the six modules, the carrier of
// each channel and the credit-stop timer, and takes every fault registered in
// one cycle (F0) as one event. At F0 it moves the channels of each faulted
// module to its target and starts the eight-cycle credit stop, and in F1 it
// asks for the orphan marking of every channel. It also names each target's
// first replayed beat in F0, and a second one where six would wait, and
// keeps the age order of the first beats that wait. It is a Moore machine:
// every output is a register or a decode of registers, and the inputs only
// steer the next state.
module lfu_sequencer
  import lfu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [5:0]  adp_link_up,
  input  logic [5:0]  rearm,
  input  logic [5:0]  has_replay,
  input  logic [5:0]  first_hold,

  // decodes of the state in F0
  output logic [5:0]  fault_now,
  output logic        any_fault,
  output logic [5:0]  moving,
  output logic [5:0]  first_target,
  output logic [35:0] first_channel,
  output logic [35:0] second_channel,

  // state
  output logic [5:0]  healthy,
  output logic [5:0]  faulted,
  output logic        all_down,
  output logic        stop_active,
  output logic        stop_release,
  output logic [17:0] carrier,
  output logic [35:0] carried,
  output logic [5:0]  rearmed,
  output logic [35:0] older,
  output logic [5:0]  orphan_mark,
  output logic        orphan_live,
  output logic        orphan_all,
  output logic        fault_event
);

  logic [5:0]     fault_q;
  logic           any_fault_q;
  logic [5:0]     healthy_now_q;
  logic           none_left_q;
  logic [5:0]     healthy_q;
  logic [5:0]     faulted_q;
  logic [5:0]     carrier_q [6];
  logic [2:0]     stop_count_q;
  logic           all_down_q;
  logic [5:0]     rearmed_q;
  logic [5:0]     older_q [6];
  logic [5:0]     orphan_mark_q;
  logic           fault_event_q;

  // Fault of this cycle and the modules left healthy after it. Each is
  // registered from the adp_link_up port instead of from a plain port
  // register, which takes the detection off the F0 paths that fan out to
  // every channel and module.
  logic [5:0] healthy_after;
  logic       none_left;
  logic [5:0] faulted_next;
  logic [5:0] healthy_next;
  assign fault_now = fault_q;
  assign any_fault = any_fault_q;
  assign healthy_after = healthy_now_q;
  assign none_left = none_left_q;
  assign faulted_next = (faulted_q & ~rearm) | fault_now;
  assign healthy_next = adp_link_up & ~faulted_next;

  // With no module left the channels stay where they are and are not rewound.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      moving[c] = |(fault_now & carrier_q[c]) && !none_left && !all_down_q;
    end
  end

  // Target rule: the k-th faulted module goes to healthy module k mod H. With
  // H of three or more there are at most three faults, so k needs no
  // reduction, and with H of two only its parity counts. The ranks are
  // counted in parallel and the targets kept one-hot, so that the rule fits
  // in the F0 cycle between the port registers and the carrier table.
  logic [2:0] fault_rank [6];
  logic [2:0] healthy_rank [6];
  logic [2:0] healthy_count;
  logic [5:0] rank_zero;
  logic [5:0] rank_one;
  logic [5:0] rank_two;
  logic [5:0] target [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      fault_rank[m] = '0;
      healthy_rank[m] = '0;
      for (int lower = 0; lower < m; lower++) begin
        fault_rank[m] = fault_rank[m] + {2'b00, fault_now[lower]};
        healthy_rank[m] = healthy_rank[m] + {2'b00, healthy_after[lower]};
      end
    end
    healthy_count = healthy_rank[5] + {2'b00, healthy_after[5]};
    for (int h = 0; h < 6; h++) begin
      rank_zero[h] = healthy_after[h] && healthy_rank[h] == 3'd0;
      rank_one[h] = healthy_after[h] && healthy_rank[h] == 3'd1;
      rank_two[h] = healthy_after[h] && healthy_rank[h] == 3'd2;
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (healthy_count == 3'd1) begin
        target[m] = healthy_after;
      end else if (healthy_count == 3'd2) begin
        target[m] = fault_rank[m][0] ? rank_one : rank_zero;
      end else if (fault_rank[m] == 3'd0) begin
        target[m] = rank_zero;
      end else if (fault_rank[m] == 3'd1) begin
        target[m] = rank_one;
      end else begin
        target[m] = rank_two;
      end
    end
  end

  // new carrier of each channel, one-hot
  logic [5:0] carrier_moved [6];
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      carrier_moved[c] = '0;
      for (int m = 0; m < 6; m++) begin
        carrier_moved[c] = carrier_moved[c] | (target[m] & {6{carrier_q[c][m]}});
      end
    end
  end

  // First replayed beat of each target, granted in F0: the lowest channel
  // moving to it with a flit to replay. A spare bus carries one beat per
  // cycle, so a channel is left out when its bus partner replays to another
  // target.
  logic [5:0] split;
  logic [5:0] arriving [6];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      split[c] = moving[c ^ 1] && has_replay[c ^ 1] && carrier_moved[c ^ 1] != carrier_moved[c];
    end
    for (int h = 0; h < 6; h++) begin
      for (int c = 0; c < 6; c++) begin
        arriving[h][c] = moving[c] && has_replay[c] && !split[c] && carrier_moved[c][h];
      end
      first_channel[6*h +: 6] = lowest_bit(arriving[h]);
      first_target[h] = arriving[h] != 6'd0;
    end
  end

  // A target on which all six channels would wait with a first beat also
  // gets a second one on another spare bus, which its egress sends straight
  // into adp_tx, because one beat a cycle would send the sixth at F0+8.
  logic [5:0] waiting [6];
  logic [5:0] first_pair [6];

  always_comb begin
    for (int h = 0; h < 6; h++) begin
      for (int c = 0; c < 6; c++) begin
        waiting[h][c] = (carrier_q[c][h] && first_hold[c]) || arriving[h][c];
        first_pair[h][c] = first_channel[6*h + c] || first_channel[6*h + (c ^ 1)];
      end
      if (waiting[h] == 6'h3F) begin
        second_channel[6*h +: 6] = lowest_bit(arriving[h] & ~first_pair[h]);
      end else begin
        second_channel[6*h +: 6] = 6'd0;
      end
    end
  end

  // Port registers and module health. A module is untrained while neither
  // flag is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_q <= '0;
      any_fault_q <= 1'b0;
      healthy_now_q <= '0;
      none_left_q <= 1'b1;
      healthy_q <= '0;
      faulted_q <= '0;
      rearmed_q <= '0;
    end else begin
      fault_q <= healthy_after & ~adp_link_up;
      any_fault_q <= (healthy_after & ~adp_link_up) != 6'd0;
      healthy_now_q <= healthy_next;
      none_left_q <= (healthy_next == 6'd0);
      healthy_q <= healthy_after;
      faulted_q <= faulted_next;
      rearmed_q <= rearm & faulted_q;
    end
  end

  // carrier table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 6; c++) begin
        carrier_q[c] <= channel_bit(3'(c));
      end
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (moving[c]) begin
          carrier_q[c] <= carrier_moved[c];
        end
      end
    end
  end

  // Credit stop timer and loss of every module. The loss lasts until reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_count_q <= '0;
      all_down_q <= 1'b0;
    end else begin
      if (any_fault) begin
        stop_count_q <= 3'(STOP_CYCLES - 1);
      end else if (stop_count_q != 3'd0) begin
        stop_count_q <= stop_count_q - 3'd1;
      end
      if (any_fault && none_left) begin
        all_down_q <= 1'b1;
      end
    end
  end

  // Orphan marking of every channel in F1. The far unit may register the
  // same faults in other cycles and carry any channel on other modules, so
  // any channel can have lost a response.
  always_ff @(posedge clk) begin
    if (rst) begin
      orphan_mark_q <= '0;
      fault_event_q <= 1'b0;
    end else begin
      orphan_mark_q <= {6{any_fault}};
      fault_event_q <= any_fault;
    end
  end

  // Age order of waiting first beats: row c holds the channels whose first
  // beat has waited since an earlier F0 than that of c. A channel that moves
  // starts behind every first beat already waiting.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (rst) begin
        older_q[c] <= '0;
      end else if (moving[c]) begin
        older_q[c] <= first_hold & ~moving;
      end else begin
        older_q[c] <= older_q[c] & ~moving;
      end
    end
  end

  // outputs
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      carrier[3*c] = carrier_q[c][1] || carrier_q[c][3] || carrier_q[c][5];
      carrier[3*c + 1] = carrier_q[c][2] || carrier_q[c][3];
      carrier[3*c + 2] = carrier_q[c][4] || carrier_q[c][5];
      for (int m = 0; m < 6; m++) begin
        carried[6*m + c] = carrier_q[c][m];
      end
      older[6*c +: 6] = older_q[c];
    end
  end

  assign healthy = healthy_q;
  assign faulted = faulted_q;
  assign all_down = all_down_q;
  assign stop_active = (stop_count_q != 3'd0) || all_down_q;
  assign stop_release = (stop_count_q == 3'd1) && !all_down_q;
  assign rearmed = rearmed_q;
  assign orphan_mark = orphan_mark_q;
  assign orphan_live = all_down_q;
  assign orphan_all = all_down_q || (any_fault && none_left);
  assign fault_event = fault_event_q;

endmodule
