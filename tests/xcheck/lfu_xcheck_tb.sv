`timescale 1ns/1ps
// Four-state check of lfu after both resets: every output known, IRQ_ENABLE 0 and sts_irq low after a fault
module lfu_xcheck_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int PORTS = 11;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [5:0]   fab_in_valid = '0;
  logic [767:0] fab_in_data = '0;
  logic [5:0]   fab_out_credit = '0;
  logic [5:0]   adp_tx_credit = '0;
  logic [5:0]   adp_rx_valid = '0;
  logic [767:0] adp_rx_data = '0;
  logic [5:0]   adp_ack_valid = '0;
  logic [47:0]  adp_ack_seq = '0;
  logic [5:0]   adp_link_up = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire  [5:0]   fab_in_credit;
  wire  [5:0]   fab_out_valid;
  wire  [767:0] fab_out_data;
  wire  [5:0]   adp_tx_valid;
  wire  [767:0] adp_tx_data;
  wire  [5:0]   adp_rx_credit;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          sts_irq;
  wire          sts_degraded;
  wire  [15:0]  scan_out;

  lfu dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .fab_in_valid   (fab_in_valid),
    .fab_in_data    (fab_in_data),
    .fab_in_credit  (fab_in_credit),
    .fab_out_valid  (fab_out_valid),
    .fab_out_data   (fab_out_data),
    .fab_out_credit (fab_out_credit),
    .adp_tx_valid   (adp_tx_valid),
    .adp_tx_data    (adp_tx_data),
    .adp_tx_credit  (adp_tx_credit),
    .adp_rx_valid   (adp_rx_valid),
    .adp_rx_data    (adp_rx_data),
    .adp_rx_credit  (adp_rx_credit),
    .adp_ack_valid  (adp_ack_valid),
    .adp_ack_seq    (adp_ack_seq),
    .adp_link_up    (adp_link_up),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sts_irq        (sts_irq),
    .sts_degraded   (sts_degraded),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // Both resets at the specification's minimum, four edges of their own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1 core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  // per-port record
  string port_name [PORTS];
  int    bad_cycles [PORTS];
  real   first_bad [PORTS];

  initial begin
    port_name[0] = "fab_in_credit";
    port_name[1] = "fab_out_valid";
    port_name[2] = "fab_out_data";
    port_name[3] = "adp_tx_valid";
    port_name[4] = "adp_tx_data";
    port_name[5] = "adp_rx_credit";
    port_name[6] = "scan_out";
    port_name[7] = "reg_ack";
    port_name[8] = "reg_rdata";
    port_name[9] = "sts_irq";
    port_name[10] = "sts_degraded";
    for (int port = 0; port < PORTS; port++) begin
      bad_cycles[port] = 0;
      first_bad[port] = 0.0;
    end
  end

  // A reduction XOR is X when any bit is X or Z. It is used instead of
  // $isunknown, which Icarus evaluates wrongly on a concatenation.
  task automatic note(input int port, input logic parity);
    if (parity === 1'bx) begin
      if (bad_cycles[port] == 0) begin
        first_bad[port] = $realtime;
      end
      bad_cycles[port]++;
    end
  endtask

  // Outputs are sampled at the falling edge, from the first one after the
  // port reset has risen until the end of the run.
  int core_cycles = 0;
  int reg_cycles = 0;
  bit done = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n && !done) begin
      note(0, ^fab_in_credit);
      note(1, ^fab_out_valid);
      note(2, ^fab_out_data);
      note(3, ^adp_tx_valid);
      note(4, ^adp_tx_data);
      note(5, ^adp_rx_credit);
      note(6, ^scan_out);
      core_cycles++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n && !done) begin
      note(7, ^reg_ack);
      note(8, ^reg_rdata);
      note(9, ^sts_irq);
      note(10, ^sts_degraded);
      reg_cycles++;
    end
  end

  // Module 5 trains and faults while the register reset has not yet reached
  // core_clk, and module 0 faults after both resets with every interrupt
  // disabled. IRQ_ENABLE is then read through the register port.
  logic [31:0] irq_enable;
  logic        irq_enable_acknowledged;
  real         fault_time;
  int          sts_irq_high = 0;

  always @(negedge reg_clk) begin
    if (reg_rst_n && !done && sts_irq === 1'b1) begin
      sts_irq_high++;
    end
  end

  initial begin
    int failed;
    wait (core_rst_n);
    repeat (2) @(negedge core_clk);
    adp_link_up[5] = 1'b1;
    repeat (2) @(negedge core_clk);
    adp_link_up[5] = 1'b0;

    wait (core_rst_n && reg_rst_n);
    repeat (10) @(negedge reg_clk);
    @(negedge core_clk);
    adp_link_up[4:0] = 5'h1F;
    repeat (40) @(negedge core_clk);
    adp_link_up[0] = 1'b0;
    fault_time = $realtime;
    repeat (5) @(negedge reg_clk);

    // read IRQ_ENABLE
    reg_addr = 12'h014;
    reg_write = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && $realtime < fault_time + 40 * REG_PERIOD) begin
      @(negedge reg_clk);
    end
    irq_enable_acknowledged = reg_ack;
    irq_enable = reg_rdata;
    reg_req = 1'b0;
    repeat (5) @(negedge reg_clk);
    done = 1'b1;

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (bad_cycles[port] != 0) begin
        $display("XCHECK FAIL %s is X or Z in %0d of %0d cycles after reset, first at %0.3f ns",
                 port_name[port], bad_cycles[port], port < 7 ? core_cycles : reg_cycles, first_bad[port]);
        failed++;
      end
    end
    if (irq_enable_acknowledged !== 1'b1) begin
      $display("XCHECK FAIL read of IRQ_ENABLE not acknowledged");
      failed++;
    end else if (irq_enable !== 32'h0) begin
      $display("XCHECK FAIL IRQ_ENABLE reads %h after both resets, expected 0", irq_enable);
      failed++;
    end
    if (sts_irq_high != 0) begin
      $display("XCHECK FAIL sts_irq high in %0d reg_clk cycles with every interrupt disabled", sts_irq_high);
      failed++;
    end
    $display("checked %0d outputs for %0d core_clk and %0d reg_clk cycles after both resets of %0d cycles, IRQ_ENABLE and sts_irq after a fault at %0.3f ns",
             PORTS, core_cycles, reg_cycles, RESET_CYCLES, fault_time);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d checks", failed);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
