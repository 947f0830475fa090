// Port-to-bank write latency

`timescale 1ns / 1ps

module latency_tb;
  import sfe_model_pkg::*;

  parameter int NUM_BANKS = 8;

  localparam int CLUSTER = 3;
  localparam int WAIT_LIMIT = 40;

  logic clk;
  logic rst_n;
  logic [3:0] lane_valid;
  logic [163:0] lane_data;
  logic lane_ready;
  logic feature_valid;
  logic [71:0] feature_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_ready(lane_ready),
    .feature_valid(feature_valid),
    .feature_data(feature_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  int period_ps;
  int max_latency;
  int edge_count;
  int write_edge [NUM_BANKS];
  int write_address [NUM_BANKS];
  int write_count [NUM_BANKS];

  // Clock and edge count
  initial begin
    clk = 0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      edge_count++;
      #((period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  // Write pins of macro A in every bank
  logic macro_clock [NUM_BANKS];
  logic macro_enable [NUM_BANKS];
  logic [6:0] macro_address [NUM_BANKS];

`ifdef NETLIST
  // Take the flattened instance names, which the script lists from the netlist
  `include "macro_pins.svh"
  localparam string SOURCE = "netlist";
`else
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_pins
    assign macro_clock[b] = dut.gen_bank[b].u_bank.u_regfile_a.u_macro.wclk;
    assign macro_enable[b] = dut.gen_bank[b].u_bank.u_regfile_a.u_macro.wen_in;
    assign macro_address[b] = dut.gen_bank[b].u_bank.u_regfile_a.u_macro.waddr_in;
  end
  localparam string SOURCE = "RTL";
`endif

  // Record the first write of every bank after it is armed
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_probe
    logic sampled_enable;
    logic [6:0] sampled_address;

    // Sample the pins late in the cycle, so the edge sees the settled values
    always @(negedge clk) begin
      #(period_ns / 4);
      sampled_enable = macro_enable[b];
      sampled_address = macro_address[b];
    end

    always @(posedge macro_clock[b]) begin
      if (sampled_enable === 1'b1 && write_edge[b] == 0) begin
        write_count[b]++;
        write_edge[b] = edge_count;
        write_address[b] = int'(sampled_address);
      end
    end
  end

  initial begin
    int latency [NUM_BANKS];
    int failures;
    int farthest;

    rst_n = 0;
    lane_valid = 4'b0000;
    lane_data = '0;
    scan_en = 0;
    scan_in = '0;
    failures = 0;
    farthest = 0;
    if (!$value$plusargs("max_latency=%d", max_latency))
      max_latency = 10;
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_edge[b] = -1;
      write_count[b] = 0;
      latency[b] = -1;
    end

    // Reset, then wait for the initialization pass
    repeat (6) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    while (!lane_ready)
      @(posedge clk);
    $display("lane_ready rose at edge %0d", edge_count);

    for (int b = 0; b < NUM_BANKS; b++) begin
      int send_edge;

      // Show one cell for bank b, row 0, until it transfers
      @(posedge clk);
      #(period_ns * 0.2);
      write_edge[b] = 0;
      lane_valid = 4'b0001;
      lane_data[40:0] = cell_word(CLUSTER, b, 100 + b, 1, 1, -1);
      #(period_ns * 0.55);
      while (!lane_ready) begin
        @(posedge clk);
        #(period_ns * 0.75);
      end
      send_edge = edge_count + 1;
      @(posedge clk);
      #(period_ns * 0.2);
      lane_valid = 4'b0000;

      // Wait for the write of that entry
      repeat (WAIT_LIMIT) @(posedge clk);
      if (write_edge[b] > 0 && write_address[b] == CLUSTER * 4)
        latency[b] = write_edge[b] - send_edge + 1;
      $display("bank %0d: word sampled at edge %0d, macro A write at edge %0d, address %0d",
               b, send_edge, write_edge[b], write_address[b]);
    end

    // Table of results
    $display("");
    $display("Update latency on the %s, limit %0d cycles", SOURCE, max_latency);
    $display("bank  latency (cycles)  result");
    for (int b = 0; b < NUM_BANKS; b++) begin
      bit good;
      good = latency[b] > 0 && latency[b] <= max_latency;
      if (!good)
        failures++;
      if (latency[b] > farthest)
        farthest = latency[b];
      if (latency[b] > 0)
        $display("%4d  %16d  %s", b, latency[b], good ? "pass" : "FAIL");
      else
        $display("%4d  %16s  FAIL", b, "no write");
    end
    $display("farthest bank: %0d cycles", farthest);
    $display("");
    if (failures == 0)
      $display("LATENCY PASS: every bank within %0d cycles", max_latency);
    else
      $display("LATENCY FAIL: %0d of %0d banks above %0d cycles or not written", failures, NUM_BANKS,
               max_latency);
    $finish;
  end

endmodule
