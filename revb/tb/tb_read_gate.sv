// Read-port clock gates of revision B (design review rows P1 and P3), on the round store alone.
//
// Each macro's port 1 clock must rise at a clock edge exactly when that macro is selected for a
// read, in the edge after a read (which closes the row), while rst_n is low, and at every edge
// while scan_en is 1. The expectation comes from the store's ports, as the specification's
// section *Set ownership* describes them: a take swaps the sets, and the engine reads the set
// that is not filling. Random reads, writes, takes, resets and scan phases drive the store; the
// bench prints the first differing edges and the counts it saw, and ends with $error on any
// difference.
`timescale 1ns/1ps
module tb_read_gate;

  localparam int CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        take = 1'b0;
  logic        fill_wr_en = 1'b0;
  logic [1:0]  fill_wr_bank = '0;
  logic [8:0]  fill_wr_addr = '0;
  logic [31:0] fill_wr_data = '0;
  logic        rd_en = 1'b0;
  logic [1:0]  rd_bank = '0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        wr_en = 1'b0;
  logic [1:0]  wr_bank = '0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  rre_store dut (.*);

  always #10 clk = ~clk;

  // port 1 clock of each macro, by set and bank
  logic [7:0] port_clock;
  assign port_clock = {dut.u_set1_bank3.u_macro.clk1, dut.u_set1_bank2.u_macro.clk1,
                       dut.u_set1_bank1.u_macro.clk1, dut.u_set1_bank0.u_macro.clk1,
                       dut.u_set0_bank3.u_macro.clk1, dut.u_set0_bank2.u_macro.clk1,
                       dut.u_set0_bank1.u_macro.clk1, dut.u_set0_bank0.u_macro.clk1};

  // the bench's own account of the store's state
  logic       fill_set = 1'b0;
  logic [7:0] selected_before = '0;

  function automatic logic [7:0] read_selects(logic set_filling, logic enable, logic [1:0] bank);
    logic [7:0] selects = '0;
    if (enable) selects[4 * (set_filling ? 0 : 1) + bank] = 1'b1;
    return selects;
  endfunction

  int edges_expected = 0;
  int edges_seen = 0;
  int edges_gated = 0;
  int errors = 0;

  initial begin
    logic [7:0] selected;
    logic [7:0] expected;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // inputs change at the falling edge, the gate's latch takes them while the clock is low
      @(negedge clk);
      rst_n   <= !(cycle < 3 || (cycle % 997 >= 500 && cycle % 997 < 503));
      scan_en <= (cycle % 1301 >= 900 && cycle % 1301 < 940);
      take    <= ($urandom_range(99) < 2);
      rd_en   <= ($urandom_range(99) < 20);
      rd_bank <= 2'($urandom_range(3));
      rd_addr <= 9'($urandom_range(511));
      fill_wr_en <= ($urandom_range(99) < 10);
      fill_wr_bank <= 2'($urandom_range(3));
      fill_wr_addr <= 9'($urandom_range(511));
      fill_wr_data <= $urandom;
      wr_en   <= ($urandom_range(99) < 5);
      wr_bank <= 2'($urandom_range(3));
      wr_addr <= 9'($urandom_range(511));
      wr_data <= $urandom;
      #1;
      selected = read_selects(fill_set, rd_en, rd_bank);
      expected = selected | selected_before | {8{!rst_n}} | {8{scan_en}};
      // the rising edge, and the gated clocks one cell delay and more after it
      @(posedge clk);
      #5;
      for (int macro = 0; macro < 8; macro++) begin
        if (expected[macro]) edges_expected++;
        if (port_clock[macro]) edges_seen++;
        if (!expected[macro] && !port_clock[macro]) edges_gated++;
        if (port_clock[macro] !== expected[macro]) begin
          errors++;
          if (errors <= 5) begin
            $display("cycle %0d macro %0d: port 1 clock %b, expected %b (selected %b, selected before %b, rst_n %b, scan_en %b)",
                     cycle, macro, port_clock[macro], expected[macro], selected[macro],
                     selected_before[macro], rst_n, scan_en);
          end
        end
      end
      // state after this edge
      if (!rst_n) begin
        fill_set = 1'b0;
        selected_before = '0;
      end else begin
        if (take) fill_set = !fill_set;
        selected_before = selected;
      end
    end
    $display("read_gate: %0d cycles, %0d port edges expected, %0d seen, %0d gated, %0d mismatches",
             CYCLES, edges_expected, edges_seen, edges_gated, errors);
    if (errors != 0 || edges_gated == 0 || edges_expected == 0) begin
      $error("read_gate: FAIL");
    end else begin
      $display("read_gate: PASS");
    end
    $finish;
  end

endmodule
