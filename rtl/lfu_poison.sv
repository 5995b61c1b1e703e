// Poison responder of one channel
//
// The walk hands out one orphan per cycle in request order: lap by lap from
// the oldest, and by index within a lap. It searches the current lap above the
// last pick and, in parallel, the next lap that holds live entries, so moving
// to a new lap costs no cycle. Each pick reads its request from the tracker
// RAM and becomes a poisoned response in the beat register. A response that
// retires a picked entry first removes it from the pipeline.
module lfu_poison
  import lfu_pkg::*;
#(
  parameter int TRACK_DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic [TRACK_DEPTH-1:0]   orphan,
  input  logic [TRACK_DEPTH-1:0]   markable,
  input  logic [3*TRACK_DEPTH-1:0] entry_lap,
  input  logic [4*TRACK_DEPTH-1:0] entry_generation,
  input  logic [7:0]               lap_live,
  input  logic [2:0]               newest_lap,
  input  logic                     mark,
  input  logic                     fault_now,
  input  logic                     fault_mark,
  input  logic                     alloc_wrap,
  input  logic [2:0]               alloc_lap,

  input  logic                     kill_valid,
  input  logic [6:0]               kill_index,

  output logic                     read_enable,
  output logic [6:0]               read_index,
  input  logic [63:0]              read_data,

  output logic                     poison_valid,
  output logic [127:0]             poison_beat,
  input  logic                     poison_take,
  output logic [6:0]               poison_index,
  output logic [2:0]               poison_lap,
  output logic [3:0]               poison_generation,
  output logic                     active
);

  localparam int SPAN = 128;

  // Lowest set bit, as {found, index}: a tree of four-way priority picks.
  // A pick of four sees only the lower three bits and gives 3 when they are clear.
  function automatic logic [1:0] pick_of_four(input logic [2:0] lower);
    pick_of_four[1] = ~lower[0] & ~lower[1];
    pick_of_four[0] = ~lower[0] & (lower[1] | ~lower[2]);
  endfunction

  function automatic logic [7:0] first_candidate(input logic [SPAN-1:0] vector);
    logic [15:0] group_any;
    logic [2:0] group_low [16];
    logic [3:0] quarter_any;
    logic [1:0] quarter_group [4];
    logic [2:0] quarter_low [4];
    logic [1:0] quarter;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8*g +: 8];
      if (|vector[8*g +: 4]) begin
        group_low[g] = {1'b0, pick_of_four(vector[8*g +: 3])};
      end else begin
        group_low[g] = {1'b1, pick_of_four(vector[8*g + 4 +: 3])};
      end
    end
    for (int q = 0; q < 4; q++) begin
      quarter_any[q] = |group_any[4*q +: 4];
      quarter_group[q] = pick_of_four(group_any[4*q +: 3]);
      quarter_low[q] = group_low[4*q + 32'(quarter_group[q])];
    end
    quarter = pick_of_four(quarter_any[2:0]);
    first_candidate = {|quarter_any, quarter, quarter_group[quarter], quarter_low[quarter]};
  endfunction

  // Positions above a pick, as three decoded groups of lines. The floor of
  // the walk is kept in this form so that its mask is one gate deep.
  function automatic logic [39:0] floor_lines(input logic [6:0] position);
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [7:0] low_above;
    for (int h = 0; h < 16; h++) begin
      high_above[h] = 4'(h) > position[6:3];
      high_equal[h] = 4'(h) == position[6:3];
    end
    for (int l = 0; l < 8; l++) begin
      low_above[l] = 3'(l) > position[2:0];
    end
    floor_lines = {high_above, high_equal, low_above};
  endfunction

  // First lap after `from`, up to the newest lap, that holds live entries
  function automatic logic [3:0] lap_after(input logic [2:0] from, input logic [2:0] newest, input logic [7:0] live_laps);
    logic [2:0] span;
    logic [2:0] lap;
    span = newest - from;
    lap_after = '0;
    for (int k = 7; k >= 1; k--) begin
      lap = from + 3'(k);
      if ((3'(k) <= span) && live_laps[lap]) begin
        lap_after = {1'b1, lap};
      end
    end
  endfunction

  // Oldest lap with live entries, counting from the lap after the newest
  function automatic logic [2:0] oldest_lap(input logic [2:0] newest, input logic [7:0] live_laps);
    logic [2:0] lap;
    oldest_lap = newest;
    for (int k = 7; k >= 1; k--) begin
      lap = newest + 3'(k);
      if (live_laps[lap]) begin
        oldest_lap = lap;
      end
    end
  endfunction

  // Clock gate, open while there are orphans or poisoned responses in flight
  logic walk_clk;
  logic any_orphan;
  logic busy;
  logic first_valid;
  logic second_valid;
  logic beat_valid;

  assign any_orphan = |orphan;
  assign active = any_orphan | first_valid | second_valid | beat_valid;
  assign busy = rst | mark | active;

  lfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  // Walk position
  logic [2:0] walk_lap;
  logic [15:0] floor_high_above;
  logic [15:0] floor_high_equal;
  logic [7:0] floor_low_above;
  logic [2:0] ahead_lap;
  logic ahead_valid;

  // Entries that a marking takes are candidates already in its F0 and F1,
  // as long as the walk keeps its place, because a burst that is still
  // running would otherwise run dry before F2 shows them as orphans. In F0
  // only a walk that was active in the cycle before looks at them. A pick of
  // an entry whose response wins in F0 or F1 is caught by its kill.
  logic active_q;
  logic early_mark;
  logic [TRACK_DEPTH-1:0] walk_orphan;

  assign early_mark = fault_mark | (fault_now & active_q);
  assign walk_orphan = orphan | (markable & {TRACK_DEPTH{early_mark}});

  // Candidates in the current lap above the last pick, and in the next lap
  logic [SPAN-1:0] current_candidates;
  logic [SPAN-1:0] ahead_candidates;
  logic [SPAN-1:0] current_floor;
  logic [7:0] current_first;
  logic [7:0] ahead_first;

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      current_floor[i] = floor_high_above[i / 8] | (floor_high_equal[i / 8] & floor_low_above[i % 8]);
    end
  end

  always_comb begin
    current_candidates = '0;
    ahead_candidates = '0;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      current_candidates[i] = walk_orphan[i] & (entry_lap[3*i +: 3] == walk_lap) & current_floor[i];
      ahead_candidates[i] = walk_orphan[i] & (entry_lap[3*i +: 3] == ahead_lap) & ahead_valid;
    end
  end

  assign current_first = first_candidate(current_candidates);
  assign ahead_first = first_candidate(ahead_candidates);

  logic pick_valid;
  logic [6:0] pick_index;
  logic [2:0] pick_lap;
  logic first_ready;
  logic pick_accept;

  assign pick_valid = current_first[7] | ahead_first[7];
  assign pick_index = current_first[7] ? current_first[6:0] : ahead_first[6:0];
  assign pick_lap = current_first[7] ? walk_lap : ahead_lap;
  assign pick_accept = pick_valid & first_ready;

  // A marking pulse with no orphan left restarts the walk at the oldest live
  // lap. Marking only ever adds entries newer than every orphan, so an active
  // walk keeps its place, and so does a walk whose last pick came from the
  // early candidates of F0 and is not an orphan yet. A restart drops the pick
  // of its own cycle, which was made from the old place.
  //
  // The lap flags lag a response by two cycles, so a restart can land on a lap
  // that has just emptied, and allocation may then wrap into it. The walk
  // would take its own lap for the newest and never look past it, so it steps
  // on to the next lap instead. The lap it leaves is empty, or the wrap would
  // have waited.
  logic lap_taken;
  logic restart;
  assign lap_taken = alloc_wrap & (alloc_lap == walk_lap);
  assign restart = mark & ~any_orphan & ~first_valid;

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      walk_lap <= '0;
      {floor_high_above, floor_high_equal, floor_low_above} <= {16'hFFFF, 24'd0};
      ahead_lap <= '0;
      ahead_valid <= 1'b0;
    end else if (restart) begin
      walk_lap <= oldest_lap(newest_lap, lap_live);
      {floor_high_above, floor_high_equal, floor_low_above} <= {16'hFFFF, 24'd0};
      ahead_valid <= 1'b0;
    end else begin
      if (pick_accept) begin
        walk_lap <= pick_lap;
        {floor_high_above, floor_high_equal, floor_low_above} <= floor_lines(pick_index);
      end else if (lap_taken) begin
        walk_lap <= walk_lap + 3'd1;
        {floor_high_above, floor_high_equal, floor_low_above} <= {16'hFFFF, 24'd0};
      end
      if (pick_accept & ~current_first[7]) begin
        {ahead_valid, ahead_lap} <= lap_after(ahead_lap, newest_lap, lap_live);
      end else begin
        {ahead_valid, ahead_lap} <= lap_after(walk_lap, newest_lap, lap_live);
      end
    end
  end

  // Pipeline: pick, RAM read, beat register. The RAM output holds while the
  // second stage waits, so the read is issued only as the pick moves on.
  logic [6:0] first_index;
  logic [2:0] first_lap;
  logic [6:0] second_index;
  logic [2:0] second_lap;
  logic [3:0] second_generation;
  logic [6:0] beat_index;
  logic [2:0] beat_lap;
  logic [3:0] beat_generation;
  logic [63:0] beat_info;
  logic kill_last_valid;
  logic [6:0] kill_last_index;

  logic beat_ready;
  logic second_ready;
  logic first_killed;
  logic second_killed;
  logic beat_killed;
  logic [3:0] first_generation;

  assign beat_ready = ~beat_valid | poison_take;
  assign second_ready = ~second_valid | beat_ready;
  assign first_ready = ~first_valid | second_ready;

  // A pick made in the cycle of a retirement is caught one cycle later
  assign first_killed = (kill_valid & (kill_index == first_index)) | (kill_last_valid & (kill_last_index == first_index));
  assign second_killed = kill_valid & (kill_index == second_index);
  assign beat_killed = kill_valid & (kill_index == beat_index);

  assign read_enable = first_valid & second_ready;
  assign read_index = first_index;

  always_comb begin
    first_generation = '0;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      first_generation |= entry_generation[4*i +: 4] & {4{first_index == 7'(i)}};
    end
  end

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      beat_valid <= 1'b0;
      kill_last_valid <= 1'b0;
    end else begin
      if (first_ready) begin
        first_valid <= pick_accept & ~restart;
      end else if (first_killed) begin
        first_valid <= 1'b0;
      end
      if (second_ready) begin
        second_valid <= first_valid & ~first_killed;
      end else if (second_killed) begin
        second_valid <= 1'b0;
      end
      if (beat_ready) begin
        beat_valid <= second_valid & ~second_killed;
      end else if (beat_killed) begin
        beat_valid <= 1'b0;
      end
      kill_last_valid <= kill_valid;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (first_ready) begin
      first_index <= pick_index;
      first_lap <= pick_lap;
    end
    if (second_ready) begin
      second_index <= first_index;
      second_lap <= first_lap;
      second_generation <= first_generation;
    end
    if (beat_ready) begin
      beat_index <= second_index;
      beat_lap <= second_lap;
      beat_generation <= second_generation;
      beat_info <= read_data;
    end
    kill_last_index <= kill_index;
  end

  // A burst that starts at a fault waits in the beat register until F7. Up
  // to F4 a pick can be lost to a response checked in F2 or to a lap that a
  // response emptied and that still counts as live, and the empty slot would
  // reach the output as a gap. Stalled until F7, the later picks close it up.
  //
  // A fault that meets a burst whose first response has not left yet holds
  // it from F0 until at least F3, when the picks of its own F0 can follow
  // without a gap. A burst that has started is never held.
  logic [2:0] settle_count;
  logic started_q;
  logic hold;

  assign hold = (settle_count != '0) | (fault_now & ~started_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (fault_mark & ~active) begin
      settle_count <= 3'd5;
    end else if (fault_now & ~started_q & (settle_count < 3'd3)) begin
      settle_count <= 3'd2;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      active_q <= active;
      started_q <= (started_q | poison_take) & active;
    end
  end

  // Poisoned response: RAM word is {tag, source, opcode, address}
  assign poison_valid = beat_valid & ~hold;
  assign poison_index = beat_index;
  assign poison_lap = beat_lap;
  assign poison_generation = beat_generation;
  assign poison_beat = {32'd0, KIND_RESPONSE, beat_info[63:56], beat_info[55:52], STATUS_POISON, beat_info[47:0], beat_index, beat_lap, beat_generation, beat_info[51:48], 12'd0};

endmodule
