// Request tracker of one channel
//
// Each request takes the next free entry after the one taken last, and the
// entry keeps a 3-bit lap (how often allocation has wrapped), so that
// (lap, index) is request order. Entry state, lap, generation and bank flit slot
// sit in flops, while {tag, source, opcode, address} goes to the tracker RAM for
// the poison responder. Entries turn acknowledged when their flit retires, turn
// orphan on a marking pulse once their request beat has left, and are freed by
// a matching response or when their poisoned response leaves.
module lfu_tracker
  import lfu_pkg::*;
#(
  parameter int TRACK_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         alloc_request,
  output logic         alloc_ready,
  output logic [13:0]  alloc_field,
  input  logic [63:0]  alloc_info,
  input  logic [3:0]   alloc_slot,

  input  logic [15:0]  retire_slots,

  input  logic         depart_valid,
  input  logic [6:0]   depart_index,

  input  logic         fault_now,
  input  logic         orphan_mark,
  input  logic         orphan_live,
  input  logic         orphan_all,

  input  logic         response_valid,
  input  logic [13:0]  response_field,
  output logic         response_match,
  input  logic         response_take,

  output logic         poison_valid,
  output logic [127:0] poison_beat,
  input  logic         poison_take,
  output logic         receive_hold,

  output logic         live
);

  // Searches cover the whole 7-bit index range. Entries past TRACK_DEPTH never
  // read as free and drop out in synthesis.
  localparam int SPAN = 128;

  // entry states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] SENT = 2'd1;
  localparam logic [1:0] ACKNOWLEDGED = 2'd2;
  localparam logic [1:0] ORPHAN = 2'd3;

  // Lowest set bit, as {found, index}: a tree of four-way priority picks.
  // A pick of four sees only the lower three bits and gives 3 when they are clear.
  function automatic logic [1:0] first_of_four(input logic [2:0] lower);
    first_of_four[1] = ~lower[0] & ~lower[1];
    first_of_four[0] = ~lower[0] & (lower[1] | ~lower[2]);
  endfunction

  function automatic logic [7:0] first_set(input logic [SPAN-1:0] vector);
    logic [15:0] group_any;
    logic [2:0] group_low [16];
    logic [3:0] quarter_any;
    logic [1:0] quarter_group [4];
    logic [2:0] quarter_low [4];
    logic [1:0] quarter;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8*g +: 8];
      if (|vector[8*g +: 4]) begin
        group_low[g] = {1'b0, first_of_four(vector[8*g +: 3])};
      end else begin
        group_low[g] = {1'b1, first_of_four(vector[8*g + 4 +: 3])};
      end
    end
    for (int q = 0; q < 4; q++) begin
      quarter_any[q] = |group_any[4*q +: 4];
      quarter_group[q] = first_of_four(group_any[4*q +: 3]);
      quarter_low[q] = group_low[4*q + 32'(quarter_group[q])];
    end
    quarter = first_of_four(quarter_any[2:0]);
    first_set = {|quarter_any, quarter, quarter_group[quarter], quarter_low[quarter]};
  endfunction

  // Index masks of the positions above and below a pointer
  function automatic logic [SPAN-1:0] above(input logic [6:0] position);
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
    for (int i = 0; i < SPAN; i++) begin
      above[i] = high_above[i / 8] | (high_equal[i / 8] & low_above[i % 8]);
    end
  endfunction

  function automatic logic [SPAN-1:0] below(input logic [6:0] position);
    logic [15:0] high_below;
    logic [15:0] high_equal;
    logic [7:0] low_below;
    for (int h = 0; h < 16; h++) begin
      high_below[h] = 4'(h) < position[6:3];
      high_equal[h] = 4'(h) == position[6:3];
    end
    for (int l = 0; l < 8; l++) begin
      low_below[l] = 3'(l) < position[2:0];
    end
    for (int i = 0; i < SPAN; i++) begin
      below[i] = high_below[i / 8] | (high_equal[i / 8] & low_below[i % 8]);
    end
  endfunction

  // entry flops
  logic [1:0] entry_state [TRACK_DEPTH];
  logic [2:0] entry_lap [TRACK_DEPTH];
  logic [3:0] entry_generation [TRACK_DEPTH];
  logic [3:0] entry_slot [TRACK_DEPTH];
  logic       entry_departed [TRACK_DEPTH];

  // allocation pointer and the entry prepared for the next request
  logic [6:0] last_index;
  logic [2:0] last_lap;
  logic [6:0] next_index;
  logic next_valid;
  logic next_wraps;

  // live entries per lap
  logic [7:0] lap_count [8];
  logic [7:0] lap_live;

  // Response presented a cycle ahead of its check
  logic [6:0] response_index;
  logic [2:0] response_lap;
  logic [3:0] response_generation;
  logic [TRACK_DEPTH-1:0] response_select;
  logic [TRACK_DEPTH-1:0] alloc_select;
  logic [TRACK_DEPTH-1:0] poison_select;
  logic [TRACK_DEPTH-1:0] depart_select;

  // poison responder side
  logic poison_free;
  logic [6:0] poison_index;
  logic [2:0] poison_lap;
  logic [3:0] poison_generation;
  logic read_enable;
  logic [6:0] read_index;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    response_index <= response_field[13:7];
    response_lap <= response_field[6:4];
    response_generation <= response_field[3:0];
  end

  assign live = |lap_live;

  // Allocation
  logic alloc_fire;
  logic [2:0] alloc_lap;
  logic [3:0] next_generation;

  assign alloc_lap = last_lap + 3'(next_wraps);
  assign alloc_ready = next_valid & ~(next_wraps & lap_live[alloc_lap]);
  assign alloc_fire = alloc_request & alloc_ready;

  always_comb begin
    next_generation = '0;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      next_generation |= entry_generation[i] & {4{alloc_select[i]}};
    end
  end

  assign alloc_field = {next_index, alloc_lap, next_generation};

  // Next free entry, from the state at the start of this cycle. Both the
  // search after the entry being taken now and the one after the last taken
  // entry are made, and the request picks between them at the end.
  logic [SPAN-1:0] free_vector;
  logic [7:0] after_last;
  logic [7:0] after_next;
  logic [7:0] first_free;
  logic free_below_next;

  always_comb begin
    free_vector = '0;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      free_vector[i] = entry_state[i] == FREE;
    end
  end

  assign after_last = first_set(free_vector & above(last_index));
  assign after_next = first_set(free_vector & above(next_index));
  assign first_free = first_set(free_vector);
  assign free_below_next = |(free_vector & below(next_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= 7'(TRACK_DEPTH - 1);
      last_lap <= 3'd7;
      next_index <= '0;
      next_valid <= 1'b1;
      next_wraps <= 1'b1;
    end else if (alloc_fire) begin
      last_index <= next_index;
      last_lap <= alloc_lap;
      next_index <= after_next[7] ? after_next[6:0] : first_free[6:0];
      next_valid <= after_next[7] | free_below_next;
      next_wraps <= ~after_next[7];
    end else begin
      next_index <= after_last[7] ? after_last[6:0] : first_free[6:0];
      next_valid <= first_free[7];
      next_wraps <= ~after_last[7];
    end
  end

  // Response match
  logic [1:0] match_state;
  logic [2:0] match_lap;
  logic [3:0] match_generation;
  logic poison_leaving;

  always_comb begin
    match_state = FREE;
    match_lap = '0;
    match_generation = '0;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      match_state |= entry_state[i] & {2{response_select[i]}};
      match_lap |= entry_lap[i] & {3{response_select[i]}};
      match_generation |= entry_generation[i] & {4{response_select[i]}};
    end
  end

  // A response for the entry whose poisoned response leaves in this cycle is
  // stale, so that exactly one of the two reaches the fabric.
  assign poison_leaving = poison_free & (poison_index == response_index);

  assign response_match = response_valid & (match_state != FREE) & (match_lap == response_lap) & (match_generation == response_generation) & ~poison_leaving;

  // Entry state
  logic mark;
  assign mark = orphan_mark | orphan_live;
  assign poison_free = poison_valid & poison_take;

  // At most one flit slot retires in a cycle, so the slot is encoded once and
  // compared in every entry.
  logic retire_any;
  logic [3:0] retire_slot;

  always_comb begin
    retire_any = |retire_slots;
    retire_slot = '0;
    for (int s = 0; s < 16; s++) begin
      retire_slot |= 4'(s) & {4{retire_slots[s]}};
    end
  end

  // Entry selects, decoded once
  always_comb begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      alloc_select[i] = next_index == 7'(i);
      response_select[i] = response_index == 7'(i);
      poison_select[i] = poison_index == 7'(i);
      depart_select[i] = depart_index == 7'(i);
    end
  end

  for (genvar i = 0; i < TRACK_DEPTH; i++) begin : g_entry
    logic alloc_hit;
    logic response_hit;
    logic poison_hit;
    logic retire_hit;
    logic depart_hit;

    assign alloc_hit = alloc_fire & alloc_select[i];
    assign response_hit = response_take & response_select[i];
    assign poison_hit = poison_free & poison_select[i];
    // A request of the flit sixteen on shares the slot while it waits in the
    // send queue, so only departed entries retire.
    assign retire_hit = retire_any & (entry_slot[i] == retire_slot) & entry_departed[i];
    assign depart_hit = depart_valid & depart_select[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_state[i] <= FREE;
        entry_generation[i] <= '0;
      end else begin
        case (entry_state[i])
          FREE: begin
            if (alloc_hit) begin
              entry_state[i] <= SENT;
            end
          end
          // A request whose beat is still in the send queue is sent after
          // the fault and keeps its entry. Every flit that can retire has
          // departed requests only, so the marking needs no retirement term.
          SENT: begin
            if (response_hit) begin
              entry_state[i] <= FREE;
            end else if (orphan_live | (orphan_mark & entry_departed[i])) begin
              entry_state[i] <= ORPHAN;
            end else if (retire_hit) begin
              entry_state[i] <= ACKNOWLEDGED;
            end
          end
          ACKNOWLEDGED: begin
            if (response_hit) begin
              entry_state[i] <= FREE;
            end else if (mark) begin
              entry_state[i] <= ORPHAN;
            end
          end
          ORPHAN: begin
            if (response_hit | poison_hit) begin
              entry_state[i] <= FREE;
            end
          end
        endcase
        if (poison_hit) begin
          entry_generation[i] <= poison_generation + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        entry_lap[i] <= alloc_lap;
        entry_slot[i] <= alloc_slot;
      end
    end

    // The departure report of a request comes at least two cycles after its
    // allocation, so the two never meet on one entry.
    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        entry_departed[i] <= 1'b0;
      end else if (depart_hit) begin
        entry_departed[i] <= 1'b1;
      end
    end
  end

  // Live count per lap, with a flag per lap so that no compare of the count
  // stands in front of alloc_ready. Allocations and responses are counted a
  // cycle late, to keep the count off the allocation and response paths. The
  // alias check never looks at the lap of an entry taken in the last cycle,
  // and a freed lap may look live for one cycle more.
  logic allocated_valid;
  logic [2:0] allocated_lap;
  logic retired_valid;
  logic [2:0] retired_lap;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_valid <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      allocated_valid <= alloc_fire;
      retired_valid <= response_take;
    end
    allocated_lap <= alloc_lap;
    retired_lap <= response_lap;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [7:0] count_next;
      count_next = lap_count[l] + 8'(allocated_valid & (allocated_lap == 3'(l))) - 8'(retired_valid & (retired_lap == 3'(l))) - 8'(poison_free & (poison_lap == 3'(l)));
      if (rst) begin
        lap_count[l] <= '0;
        lap_live[l] <= 1'b0;
      end else begin
        lap_count[l] <= count_next;
        lap_live[l] <= count_next != '0;
      end
    end
  end

  // Poison responder
  logic [TRACK_DEPTH-1:0] orphan_vector;
  logic [TRACK_DEPTH-1:0] markable_vector;
  logic [3*TRACK_DEPTH-1:0] lap_vector;
  logic [4*TRACK_DEPTH-1:0] generation_vector;

  // The walk looks at what the marking of F1 will take already in F0. A
  // departure reported in F0 is only in entry_departed from F1, and with no
  // healthy module left the marking takes every sent entry, so both count
  // here too.
  always_comb begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      orphan_vector[i] = entry_state[i] == ORPHAN;
      markable_vector[i] = (entry_state[i] == ACKNOWLEDGED)
                         | ((entry_state[i] == SENT) & (entry_departed[i] | (depart_valid & depart_select[i]) | orphan_all));
      lap_vector[3*i +: 3] = entry_lap[i];
      generation_vector[4*i +: 4] = entry_generation[i];
    end
  end

  logic poison_active;

  lfu_poison #(
    .TRACK_DEPTH       (TRACK_DEPTH)
  ) u_poison (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .orphan            (orphan_vector),
    .markable          (markable_vector),
    .entry_lap         (lap_vector),
    .entry_generation  (generation_vector),
    .lap_live          (lap_live),
    .newest_lap        (last_lap),
    .mark              (mark),
    .fault_now         (fault_now),
    .fault_mark        (orphan_mark),
    .alloc_wrap        (alloc_fire & next_wraps),
    .alloc_lap         (alloc_lap),
    .kill_valid        (response_take),
    .kill_index        (response_index),
    .read_enable       (read_enable),
    .read_index        (read_index),
    .read_data         (read_data),
    .poison_valid      (poison_valid),
    .poison_beat       (poison_beat),
    .poison_take       (poison_take),
    .poison_index      (poison_index),
    .poison_lap        (poison_lap),
    .poison_generation (poison_generation),
    .active            (poison_active)
  );

  // Received beats wait from the marking until the last orphan has gone.
  // A response that retired an orphan in the walk's pipeline would leave an
  // empty slot there and let the next received beat in, and responses every
  // third cycle could then hold the burst off indefinitely.
  always_ff @(posedge clk) begin
    if (rst) begin
      receive_hold <= 1'b0;
    end else begin
      receive_hold <= orphan_mark | poison_active;
    end
  end

  lfu_track_ram u_ram (
    .clk   (clk),
    .wen   (alloc_fire),
    .waddr (next_index),
    .wdata (alloc_info),
    .ren   (read_enable),
    .raddr (read_index),
    .rdata (read_data)
  );

endmodule
