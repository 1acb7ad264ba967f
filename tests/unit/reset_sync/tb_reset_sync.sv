// Unit testbench of ces_reset_sync: asynchronous assertion, release on the
// second clock edge after the input rises, both at the first reset and at a
// later one (when the first stage has held a one), and the scan bypass.
`timescale 1ns/1ps
module tb_reset_sync;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  int   errors = 0;

  always #4.8075 clk = !clk;

  ces_reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  task automatic expect_out(input logic value, input string what);
    if (rst_out_n !== value) begin
      $display("ERROR %s: rst_out_n is %b, expected %b", what, rst_out_n, value);
      errors++;
    end
  endtask

  // Raises the input between two edges and checks the output on each of the
  // next two rising edges.
  task automatic release_and_check(input string what);
    @(negedge clk);
    rst_in_n = 1'b1;
    #1;
    expect_out(1'b0, {what, ": before the first edge"});
    @(posedge clk);
    #1;
    expect_out(1'b0, {what, ": after the first edge"});
    @(posedge clk);
    #1;
    expect_out(1'b1, {what, ": after the second edge"});
  endtask

  initial begin
    // first reset, from power-up
    repeat (3) @(posedge clk);
    #1;
    expect_out(1'b0, "power-up reset held");
    release_and_check("first release");

    // a later reset, with both stages at one: assertion without a clock edge
    repeat (5) @(posedge clk);
    #2;
    rst_in_n = 1'b0;
    #1;
    expect_out(1'b0, "later reset asserted between edges");
    repeat (3) @(posedge clk);
    #1;
    expect_out(1'b0, "later reset held");
    release_and_check("later release");

    // a reset pulse shorter than a clock period still clears both stages
    repeat (4) @(posedge clk);
    #2;
    rst_in_n = 1'b0;
    #2;
    rst_in_n = 1'b1;
    #0.5;
    expect_out(1'b0, "short pulse asserted");
    @(posedge clk);
    #1;
    expect_out(1'b0, "short pulse: after the first edge");
    @(posedge clk);
    #1;
    expect_out(1'b1, "short pulse: after the second edge");

    // scan: the output follows the input with no clock
    test_mode = 1'b1;
    #1;
    expect_out(1'b1, "test mode, input high");
    #2;
    rst_in_n = 1'b0;
    #1;
    expect_out(1'b0, "test mode, input low");
    @(negedge clk);
    rst_in_n = 1'b1;
    #1;
    expect_out(1'b1, "test mode, input raised between edges");
    test_mode = 1'b0;
    #1;
    expect_out(1'b0, "back from test mode: the stages were cleared by the low input");
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_out(1'b1, "back from test mode: released after two edges");

    if (errors == 0) begin
      $display("PASS reset_sync");
    end else begin
      $display("FAIL reset_sync: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $display("FAIL reset_sync: timeout");
    $finish;
  end

endmodule
