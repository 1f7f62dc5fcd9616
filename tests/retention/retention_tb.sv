// SRAM retention testbench

`timescale 1ns/10ps

module retention_tb;
  import retention_setup::*;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic running = 1'b0;
  logic [7:0] pattern [LOADS * SHIFT_CYCLES];

  retention_dut u_dut (
    .clk(clk),
    .apb_pclk(apb_pclk),
    .rst_n(rst_n),
    .apb_presetn(apb_presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the functional clocks while running is set
  // Each clock finishes its period when running falls, so both stop low.
  initial forever begin
    wait (running);
    #(CORE_PERIOD / 2) clk = 1'b1;
    #(CORE_PERIOD / 2) clk = 1'b0;
  end

  initial forever begin
    wait (running);
    #(APB_PERIOD / 2) apb_pclk = 1'b1;
    #(APB_PERIOD / 2) apb_pclk = 1'b0;
  end

  // Give one tester clock period on both clocks, applying scan_in 5 ns after the rise
  task automatic tester_cycle(input logic [7:0] bits);
    #(TESTER_PERIOD / 2) {clk, apb_pclk} = 2'b11;
    #5 scan_in = bits;
    #(TESTER_PERIOD / 2 - 5) {clk, apb_pclk} = 2'b00;
  endtask

  initial begin
    $readmemb(PATTERN, pattern);
    u_dut.fill_memories();
    $display("retention_tb: %0d macros filled", MACROS);

    // Enter test mode with the clocks stopped low
    #TESTER_PERIOD test_mode = 1'b1;
    #TESTER_PERIOD scan_en = 1'b1;
    #TESTER_PERIOD;
    $display("retention_tb: test mode entered at %0t", $time);

    // Shift each load, with one capture pulse between loads
    for (int load = 0; load < LOADS; load++) begin
      if (load > 0) begin
        scan_en = 1'b0;
        #TESTER_PERIOD tester_cycle(scan_in);
        scan_en = 1'b1;
        #TESTER_PERIOD;
      end
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        tester_cycle(pattern[load * SHIFT_CYCLES + cycle]);
      $display("retention_tb: load %0d shifted, %0d cycles, at %0t", load, SHIFT_CYCLES, $time);
    end

    // Leave test mode: scan_en first, then test_mode under reset
    #TESTER_PERIOD scan_en = 1'b0;
    #TESTER_PERIOD begin
      rst_n = 1'b0;
      apb_presetn = 1'b0;
    end
    #TESTER_PERIOD test_mode = 1'b0;
    #TESTER_PERIOD;
    $display("retention_tb: test mode left at %0t", $time);

    // Restart the clocks and release the resets
    running = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    running = 1'b0;
    #TESTER_PERIOD;
    $display("retention_tb: %0d core cycles run after the reset release, clocks stopped at %0t", RUN_CYCLES, $time);

    u_dut.dump_memories();
    $display("retention_tb: done");
    $finish;
  end
endmodule
