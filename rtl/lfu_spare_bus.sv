// Three transmit spare buses, bus b shared by channels 2b and 2b+1
module lfu_spare_bus
  import lfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [5:0]   bus_mode,
  input  logic [5:0]   pending,
  input  logic [5:0]   first_hold,
  input  logic [5:0]   replaying,
  input  logic [35:0]  carried,
  input  logic         any_fault,
  input  logic [5:0]   moving,
  input  logic [35:0]  older,
  input  logic [5:0]   room,

  // grants of the six egresses
  input  logic [5:0]   go_bus,
  input  logic [35:0]  go_channel,

  input  logic [767:0] bank_beat,
  input  logic [767:0] queue_beat,

  output logic [5:0]   allowed,
  output logic [383:0] bus_beat
);

  logic [2:0] phase_q;

  // first beats whose carrier can grant them now
  logic [5:0] first_ready;
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic carrier_room;
      carrier_room = 1'b0;
      for (int m = 0; m < 6; m++) begin
        carrier_room = carrier_room | (carried[6*m + c] & room[m]);
      end
      first_ready[c] = first_hold[c] && carrier_room;
    end
  end

  // A bus is contested only when both of its channels need it and different
  // modules carry them. The two then alternate cycle by cycle, except that a
  // first replayed beat goes ahead, the older one if both have one. Bus 1 runs in the opposite phase, so
  // that a module serving odd channels of two buses is not held back on
  // both in the same cycle. One module carrying both channels picks between
  // them itself. In F0 a channel whose partner moves is held back, since the
  // partner's first beat may take the bus in F1.
  //
  // A first beat goes ahead only while its carrier holds an adapter credit
  // and window room. Otherwise the bus would stay with a beat that cannot
  // leave, and its partner, and through the turn of its carrier the other
  // channels there, would wait as long as the credit does.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic shared;
      logic contested;
      logic prefer_low;
      logic prefer_high;
      logic low_turn;
      shared = 1'b0;
      for (int m = 0; m < 6; m++) begin
        shared = shared | (carried[6*m + 2*b] & carried[6*m + 2*b + 1]);
      end
      contested = bus_mode[2*b] && pending[2*b] && bus_mode[2*b+1] && pending[2*b+1] && !shared;
      prefer_low = first_ready[2*b] && (!first_ready[2*b+1] || older[6*(2*b+1) + 2*b]);
      prefer_high = first_ready[2*b+1] && (!first_ready[2*b] || older[6*(2*b) + 2*b+1]);
      low_turn = prefer_low || (!prefer_high && !phase_q[b]);
      allowed[2*b] = (!contested || low_turn)
                   && !(any_fault && moving[2*b+1] && bus_mode[2*b]);
      allowed[2*b+1] = (!contested || !low_turn)
                     && !(any_fault && moving[2*b] && bus_mode[2*b+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 3'b010;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Bus drivers, selected by the grant being taken. Each channel is granted
  // only by its carrier, and a contested bus only to one of its channels.
  logic [5:0] on_bus;
  always_comb begin
    on_bus = '0;
    for (int m = 0; m < 6; m++) begin
      on_bus = on_bus | (go_channel[6*m +: 6] & {6{go_bus[m]}});
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bus_beat[128*b +: 128] = ({128{on_bus[2*b] && replaying[2*b]}} & bank_beat[256*b +: 128])
                             | ({128{on_bus[2*b] && !replaying[2*b]}} & queue_beat[256*b +: 128])
                             | ({128{on_bus[2*b+1] && replaying[2*b+1]}} & bank_beat[256*b + 128 +: 128])
                             | ({128{on_bus[2*b+1] && !replaying[2*b+1]}} & queue_beat[256*b + 128 +: 128]);
    end
  end

endmodule
