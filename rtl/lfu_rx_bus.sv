// Receive buses: queue heads to the receive stages of their origin channels
//
// A head whose origin is its own module goes straight to that channel's
// stage, and any other head needs one of three shared buses. A bus belongs to
// one stage at a time. Ownership is settled a cycle ahead and kept until
// another stage needs the bus, so the grant of each cycle only picks a module
// per stage. The popped beats move in the next cycle, through selects
// registered with the grants. Beats that a module holds from its fault on
// go ahead of the same origin's beats on every module that faulted later or
// not at all, until they have left.
module lfu_rx_bus
  import lfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [35:0]  head_origin,
  input  logic [35:0]  faulted_holds,
  input  logic [5:0]   faulted,
  input  logic [5:0]   faulted_next,
  input  logic [5:0]   stage_ready,
  output logic [5:0]   stage_grant,
  output logic [5:0]   head_pop,
  input  logic [629:0] pop_beat,

  output logic [5:0]   stage_valid,
  output logic [629:0] stage_beat
);

  localparam int BEAT_BITS = 105;
  localparam int BUSES = 3;

  // Fault order. A module is holding from its fault until no held beat is
  // left. yield_to[m][k] is set when m's held beats of an origin wait for
  // those on k: a module that is not holding yields to all, and one that
  // starts to hold yields to those already holding and, in the same cycle,
  // to lower modules. The order is kept in registers to leave the grants a
  // single AND-OR level on registers.
  logic [5:0] holding;
  logic [5:0] hold_start;
  logic [5:0] yield_to [CHANNELS];

  always_comb begin
    for (int m = 0; m < CHANNELS; m++) begin
      holding[m] = faulted[m] | (faulted_holds[6*m +: 6] != '0);
    end
    hold_start = faulted_next & ~holding;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < CHANNELS; m++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (k == m) begin
          yield_to[m][k] <= 1'b0;
        end else if (rst) begin
          yield_to[m][k] <= 1'b1;
        end else if (hold_start[m]) begin
          yield_to[m][k] <= holding[k] | (hold_start[k] & (k < m));
        end else if (hold_start[k] | ~holding[m]) begin
          yield_to[m][k] <= ~holding[m];
        end
      end
    end
  end

  // Heads each stage may take, by module
  logic [5:0] permitted [CHANNELS];

  always_comb begin
    for (int m = 0; m < CHANNELS; m++) begin
      logic [5:0] blocked;
      blocked = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        blocked |= faulted_holds[6*k +: 6] & {6{yield_to[m][k]}};
      end
      permitted[m] = head_origin[6*m +: 6] & ~blocked;
    end
  end

  // Bus ownership
  logic [5:0] owner [BUSES];
  logic [5:0] owns;
  logic [5:0] want;
  logic [5:0] needy;
  logic [BUSES-1:0] available;
  logic [5:0] pick [BUSES];

  always_comb begin
    owns = '0;
    for (int b = 0; b < BUSES; b++) begin
      owns |= owner[b];
    end
    want = '0;
    for (int m = 0; m < CHANNELS; m++) begin
      want |= permitted[m] & ~(6'(1) << m);
    end
    needy = want & ~owns;
    for (int b = 0; b < BUSES; b++) begin
      available[b] = ~|(owner[b] & want);
    end
  end

  // Lowest three needy stages
  always_comb begin
    logic [1:0] found;
    found = '0;
    for (int k = 0; k < BUSES; k++) begin
      pick[k] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (needy[c] & (found != 2'd3)) begin
        pick[found] = 6'(1) << c;
        found = found + 2'd1;
      end
    end
  end

  // Available buses take the picks in bus order, the others keep their owner
  logic [5:0] bus_pick [BUSES];

  always_comb begin
    logic [1:0] next_pick;
    next_pick = '0;
    for (int b = 0; b < BUSES; b++) begin
      bus_pick[b] = '0;
      if (available[b]) begin
        bus_pick[b] = pick[next_pick];
        next_pick = next_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUSES; b++) begin
      if (rst) begin
        owner[b] <= '0;
      end else if (bus_pick[b] != '0) begin
        owner[b] <= bus_pick[b];
      end
    end
  end

  // Grants: each ready stage takes the lowest module it may take
  logic [5:0] chosen [CHANNELS];

  always_comb begin
    head_pop = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen[c] = '0;
      for (int m = CHANNELS - 1; m >= 0; m--) begin
        if (permitted[m][c] & stage_ready[c] & ((m == c) | owns[c])) begin
          chosen[c] = 6'(1) << m;
        end
      end
      stage_grant[c] = |chosen[c];
      head_pop |= chosen[c];
    end
  end

  // Selects for the move in the next cycle, all one-hot
  logic [5:0] bus_source [BUSES];
  logic [5:0] stage_own;
  logic [BUSES-1:0] stage_bus [CHANNELS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUSES; b++) begin
      bus_source[b] <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (owner[b][c]) begin
          bus_source[b] <= chosen[c] & ~(6'(1) << c);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stage_own[c] <= chosen[c][c];
      for (int b = 0; b < BUSES; b++) begin
        stage_bus[c][b] <= owner[b][c] & |(chosen[c] & ~(6'(1) << c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_grant;
    end
  end

  // Buses and stage inputs
  logic [BEAT_BITS-1:0] bus_beat [BUSES];

  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      bus_beat[b] = '0;
      for (int m = 0; m < CHANNELS; m++) begin
        bus_beat[b] |= pop_beat[BEAT_BITS*m +: BEAT_BITS] & {BEAT_BITS{bus_source[b][m]}};
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stage_beat[BEAT_BITS*c +: BEAT_BITS] = pop_beat[BEAT_BITS*c +: BEAT_BITS] & {BEAT_BITS{stage_own[c]}};
      for (int b = 0; b < BUSES; b++) begin
        stage_beat[BEAT_BITS*c +: BEAT_BITS] |= bus_beat[b] & {BEAT_BITS{stage_bus[c][b]}};
      end
    end
  end

endmodule
