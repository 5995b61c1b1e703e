// Register block of the link failover unit.
// A register access is taken on reg_clk and crosses to core_clk as a
// four-phase handshake (request_q out, acknowledge_q back, each through a
// two-flop synchronizer). The core side performs it outside core reset, once
// more after a core reset that withdrew its acknowledge, and holds the read
// word until the next access. Counters and interrupt registers sit behind one
// clock gate that opens for an event or an access, and the interrupt and
// degraded levels cross back for sts_irq and sts_degraded.
module lfu_regs
  import lfu_pkg::CHANNELS;
#(
  parameter int TRACK_DEPTH = 64
) (
  input  logic                  reg_clk,
  input  logic                  reg_rst,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  test_enable,

  input  logic                  reg_req,
  input  logic                  reg_write,
  // Address bits [1:0] and write data above bit 5 are unused by the map.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  sts_irq,
  output logic                  sts_degraded,

  input  logic [CHANNELS-1:0]   healthy,
  input  logic [CHANNELS-1:0]   faulted,
  input  logic                  all_down,
  input  logic                  stop_active,
  input  logic [3*CHANNELS-1:0] carrier,

  input  logic                  fault_event,
  input  logic [CHANNELS-1:0]   ack_drop_event,
  input  logic [CHANNELS-1:0]   stale_event,
  input  logic [CHANNELS-1:0]   dup_event,
  input  logic [CHANNELS-1:0]   crc_error_event,
  input  logic [CHANNELS-1:0]   poison_event,

  output logic [CHANNELS-1:0]   rearm
);

  // word addresses, reg_addr[11:2]
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CARRIER = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_REARM = 10'h006;

  // counter groups at 0x020, 0x040, ... 0x0A0, one word per channel
  localparam int GROUPS = 5;
  localparam int COUNTERS = GROUPS * CHANNELS;
  localparam int GROUP_ACK_DROP = 0;
  localparam int GROUP_STALE = 1;
  localparam int GROUP_DUP = 2;
  localparam int GROUP_CRC_ERR = 3;
  localparam int GROUP_POISON = 4;

  localparam logic [31:0] ID_VALUE = 32'h4C46_5501;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(CHANNELS), 8'(TRACK_DEPTH)};

  localparam int IRQ_BITS = 5;
  localparam int WRITE_BITS = CHANNELS;

  // longer than the register reset's path into core_clk (two reg_clk and
  // three core_clk cycles)
  localparam int RESUME_CYCLES = 32;

  logic        request_q;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        done;
  logic        take;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic [31:0] read_data_q;
  logic [1:0]  status_q;
  logic [1:0]  status_sync;
  logic        sts_irq_q;
  logic        sts_degraded_q;

  // Register port side

  lfu_sync u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // A new request waits until the core has dropped the acknowledge of the
  // previous one. A request still high when a register reset ends is taken
  // as a new access.
  assign take = reg_req & ~request_q & ~reg_ack_q & ~acknowledge_sync;
  assign done = request_q & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end
  end

  // read_data_q is held from the core's access until the next request, which
  // cannot start before acknowledge_q has fallen, so it is stable whenever
  // acknowledge_sync is high (qualified crossing).
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else if (done) begin
      reg_ack_q <= 1'b1;
      reg_rdata_q <= read_data_q;
    end else if (!reg_req) begin
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end
  end

  // status toward reg_clk
  lfu_sync #(.WIDTH(2)) u_status_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (status_q),
    .q   (status_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      sts_irq_q <= 1'b0;
      sts_degraded_q <= 1'b0;
    end else begin
      sts_irq_q <= status_sync[0];
      sts_degraded_q <= status_sync[1];
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign sts_irq = sts_irq_q;
  assign sts_degraded = sts_degraded_q;

  // Core side of the handshake

  logic       port_rst;
  logic       request_sync;
  logic       pending_q;
  logic       answer_q;
  logic [5:0] resume_count_q;
  logic       paused;
  logic       start;
  logic       perform;
  logic [9:0] address_q;
  logic       write_q;
  logic [WRITE_BITS-1:0] write_data_q;

  // The handshake flops on core_clk take the register reset, brought over by
  // its own synchronizer, and not the core reset, because they must carry an
  // access across a core reset.
  lfu_sync u_port_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (reg_rst),
    .q   (port_rst)
  );

  lfu_sync u_request_sync (
    .clk (core_clk),
    .rst (port_rst),
    .d   (request_q),
    .q   (request_sync)
  );

  // The handshake pauses for RESUME_CYCLES after a core reset. A register
  // reset asserted at power-up before the core reset is released thus
  // reaches core_clk and clears what the handshake held at power-up before
  // anything is performed. The pause also holds read_data_q until reg_clk has
  // let go of an acknowledge that the reset withdrew.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resume_count_q <= 6'(RESUME_CYCLES);
    end else if (resume_count_q != '0) begin
      resume_count_q <= resume_count_q - 6'd1;
    end
  end

  assign paused = core_rst | (resume_count_q != '0);
  assign start = request_sync & ~acknowledge_q & ~pending_q & ~paused;
  assign perform = pending_q & ~paused;

  // A core reset withdraws the acknowledge, and an access that it meets
  // after the core performed it but before reg_clk dropped the request is
  // pending again. It is performed once more after the pause, with the
  // acknowledge only if the same request still stands (answer_q). reg_clk
  // may have taken the withdrawn acknowledge, and then the access is
  // repeated without one.
  always_ff @(posedge core_clk) begin
    if (port_rst) begin
      acknowledge_q <= 1'b0;
      pending_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync & ~core_rst & (acknowledge_q | (perform & answer_q));
      pending_q <= start | (pending_q & ~perform) | (core_rst & acknowledge_q & request_sync);
      answer_q <= request_sync & (start | answer_q);
    end
  end

  // Gated core registers

  logic                gate_enable;
  logic                gated_clk;
  logic                fault_q;
  logic                down_q;
  logic                down_event_q;
  logic [COUNTERS-1:0] count_event_q;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                write_rearm;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_status_q;
  logic [IRQ_BITS-1:0] irq_enable_q;
  logic [15:0]         count_q [COUNTERS];
  logic [31:0]         read_word;
  logic [CHANNELS-1:0] rearm_q;

  assign gate_enable = core_rst | port_rst | start | pending_q | fault_q | down_event_q | (|count_event_q);

  lfu_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Request fields are held by the initiator while reg_req is high, and
  // request_sync rises only after that, so they are taken straight from the
  // ports (qualified crossing).
  always_ff @(posedge gated_clk) begin
    if (port_rst) begin
      address_q <= '0;
      write_q <= 1'b0;
      write_data_q <= '0;
    end else if (start) begin
      address_q <= reg_addr[11:2];
      write_q <= reg_write;
      write_data_q <= reg_wdata[WRITE_BITS-1:0];
    end
  end

  // event registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fault_q <= 1'b0;
      down_q <= 1'b1;
      down_event_q <= 1'b0;
      count_event_q <= '0;
    end else begin
      fault_q <= fault_event;
      down_q <= all_down;
      down_event_q <= all_down & ~down_q;
      count_event_q[GROUP_ACK_DROP*CHANNELS +: CHANNELS] <= ack_drop_event;
      count_event_q[GROUP_STALE*CHANNELS +: CHANNELS] <= stale_event;
      count_event_q[GROUP_DUP*CHANNELS +: CHANNELS] <= dup_event;
      count_event_q[GROUP_CRC_ERR*CHANNELS +: CHANNELS] <= crc_error_event;
      count_event_q[GROUP_POISON*CHANNELS +: CHANNELS] <= poison_event;
    end
  end

  assign write_irq_status = perform & write_q & (address_q == WORD_IRQ_STATUS);
  assign write_irq_enable = perform & write_q & (address_q == WORD_IRQ_ENABLE);
  assign write_rearm = perform & write_q & (address_q == WORD_REARM);

  assign irq_set[0] = fault_q;
  assign irq_set[1] = down_event_q;
  assign irq_set[2] = |count_event_q[GROUP_ACK_DROP*CHANNELS +: CHANNELS];
  assign irq_set[3] = |count_event_q[GROUP_CRC_ERR*CHANNELS +: CHANNELS];
  assign irq_set[4] = |count_event_q[GROUP_STALE*CHANNELS +: CHANNELS];

  // A new event wins over a write-one-to-clear of the same bit
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      irq_status_q <= '0;
    end else if (write_irq_status) begin
      irq_status_q <= (irq_status_q & ~write_data_q[IRQ_BITS-1:0]) | irq_set;
    end else begin
      irq_status_q <= irq_status_q | irq_set;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      irq_enable_q <= '0;
    end else if (write_irq_enable) begin
      irq_enable_q <= write_data_q[IRQ_BITS-1:0];
    end
  end

  // saturating event counters
  always_ff @(posedge gated_clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (core_rst) begin
        count_q[counter] <= '0;
      end else if (count_event_q[counter] && count_q[counter] != 16'hFFFF) begin
        count_q[counter] <= count_q[counter] + 16'd1;
      end
    end
  end

  // read multiplexer, one-hot so that it stays a flat OR
  always_comb begin
    read_word = '0;
    if (address_q == WORD_ID) begin
      read_word = read_word | ID_VALUE;
    end
    if (address_q == WORD_CONFIG) begin
      read_word = read_word | CONFIG_VALUE;
    end
    if (address_q == WORD_STATUS) begin
      read_word = read_word | {6'd0, stop_active, all_down, 10'd0, faulted, 2'd0, healthy};
    end
    if (address_q == WORD_CARRIER) begin
      read_word = read_word | {14'd0, carrier};
    end
    if (address_q == WORD_IRQ_STATUS) begin
      read_word = read_word | {27'd0, irq_status_q};
    end
    if (address_q == WORD_IRQ_ENABLE) begin
      read_word = read_word | {27'd0, irq_enable_q};
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (address_q == 10'(8 * (group + 1) + channel)) begin
          read_word = read_word | {16'd0, count_q[group*CHANNELS+channel]};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_rst) begin
      read_data_q <= '0;
    end else if (perform) begin
      read_data_q <= write_q ? '0 : read_word;
    end
  end

  // re-arm pulse and status sources, on the free-running clock
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rearm_q <= '0;
      status_q <= '0;
    end else begin
      rearm_q <= write_rearm ? write_data_q[CHANNELS-1:0] : '0;
      status_q[0] <= |(irq_status_q & irq_enable_q);
      status_q[1] <= |faulted;
    end
  end

  assign rearm = rearm_q;

endmodule
