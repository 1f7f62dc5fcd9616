// Clock edge probe

`timescale 1ns/1ps

module clock_edge_write_probe #(
  parameter string NAME = ""
) (
  input wire       clk,
  input wire       macro_clk,
  input wire       men,
  input wire       wen,
  input wire [8:0] addr
);

  real from_ns = 0.0;
  real to_ns = 0.0;
  real period_ns = 8.0;
  longint writes = 0;
  longint lost = 0;
  int window_writes [int];
  bit written = 1'b0;
  bit risen = 1'b0;
  realtime last_rise = 0.0;

  initial begin
    void'($value$plusargs("probe_from_ns=%f", from_ns));
    void'($value$plusargs("probe_to_ns=%f", to_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Count writes at the macro clock's rising edge
  always @(posedge macro_clk) begin
    if ((men & wen) === 1'b1) begin
      writes++;
      written = 1'b1;
      if ($realtime >= from_ns && $realtime <= to_ns) begin
        if (window_writes.exists(addr)) window_writes[addr]++;
        else window_writes[addr] = 1;
        $display("PROBE %.3f ns write %s address %0d", $realtime, NAME, addr);
      end
    end
  end

  // Check the word staged a cycle ago
  // The macro's enables are read before this edge's request registers land, so they
  // still name the write due at the falling edge just passed. A gap of more than
  // 1.5 periods is a stopped clock, whose enables may have moved with test_mode.
  always @(posedge clk) begin
    if (risen && $realtime - last_rise < 1.5 * period_ns && (men & wen) === 1'b1 && !written) begin
      lost++;
      $display("PROBE %.3f ns LOST write %s address %0d, staged at the rising edge of %.3f ns",
               $realtime, NAME, addr, last_rise);
    end
    written = 1'b0;
    risen = 1'b1;
    last_rise = $realtime;
  end

  final begin
    string list;
    list = "";
    foreach (window_writes[address]) list = {list, $sformatf(" %0d:%0d", address, window_writes[address])};
    $display("PROBE writes %s total %0d lost %0d window%s", NAME, writes, lost, list);
  end

endmodule

module clock_edge_probe (
  input wire clk
);

  real from_ns = 0.0;
  real to_ns = 0.0;
  real step_ns = 0.5;
  longint changes = 0;
  longint rises = 0;
  longint falls = 0;
  longint lost_changes = 0;
  longint lost_falls = 0;
  longint sampled_changes = 0;
  longint silent_changes = 0;
  logic last_value = 1'bx;
  realtime last_change = 0.0;
  realtime last_rise = 0.0;
  bit fell = 1'b0;

  // Read the window
  initial begin
    void'($value$plusargs("probe_from_ns=%f", from_ns));
    void'($value$plusargs("probe_to_ns=%f", to_ns));
    void'($value$plusargs("probe_step_ns=%f", step_ns));
    $display("PROBE window %.3f ns to %.3f ns, samples every %.3f ns", from_ns, to_ns, step_ns);
  end

  function automatic bit in_window();
    return $realtime >= from_ns && $realtime <= to_ns;
  endfunction

  // Wake on every change
  // Skip the wake-ups at time 0, where Verilator wakes @(clk) twice on the
  // initial value.
  always @(clk) begin
    changes++;
    if ($realtime > 0.0 && last_value !== 1'bx && clk === last_value) begin
      lost_changes++;
      $display("PROBE %.3f ns LOST change: @(clk) woke with clk %b at %.3f ns and again now with clk %b",
               $realtime, last_value, last_change, clk);
    end
    if (in_window()) $display("PROBE %.3f ns @(clk) woke, clk %b", $realtime, clk);
    if ($realtime > 0.0) last_value = clk;
    last_change = $realtime;
  end

  // Wake on each edge
  always @(negedge clk) begin
    falls++;
    fell = 1'b1;
    if (in_window()) $display("PROBE %.3f ns negedge clk woke", $realtime);
  end

  always @(posedge clk) begin
    rises++;
    if (rises > 1 && !fell) begin
      lost_falls++;
      $display("PROBE %.3f ns LOST falling edge: posedge clk woke at %.3f ns and now, no negedge between",
               $realtime, last_rise);
    end
    fell = 1'b0;
    last_rise = $realtime;
  end

  // Sample clk by delays
  // Samples sit 0.125 ns off the whole and half nanosecond, so that no sample
  // coincides with an edge at the periods of interest (7.5 ns, 7.6 ns).
  initial begin
    logic previous;
    realtime previous_time;
    longint previous_changes;
    #0;
    if (to_ns > from_ns) begin
      #(from_ns + 0.125);
      previous = clk;
      previous_time = $realtime;
      previous_changes = changes;
      while ($realtime + step_ns <= to_ns) begin
        #(step_ns);
        if (clk !== previous) begin
          sampled_changes++;
          $display("PROBE %.3f ns sampled clk %b, at %.3f ns %b, %0d wake-ups of @(clk) between",
                   $realtime, clk, previous_time, previous, changes - previous_changes);
          if (changes == previous_changes) begin
            silent_changes++;
            $display("PROBE %.3f ns LOST wake-up: clk changed from %b to %b after %.3f ns and no process woke",
                     $realtime, previous, clk, previous_time);
          end
        end
        previous = clk;
        previous_time = $realtime;
        previous_changes = changes;
      end
    end
  end

  // Count the view store writes
  clock_edge_write_probe #("u_part0.g_pair[0].u_even") write_part0_pair0_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part0.g_pair[0].u_odd") write_part0_pair0_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part0.u_store.g_pair[0].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part0.g_pair[1].u_even") write_part0_pair1_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part0.g_pair[1].u_odd") write_part0_pair1_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part0.u_store.g_pair[1].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part1.g_pair[0].u_even") write_part1_pair0_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part1.g_pair[0].u_odd") write_part1_pair0_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part1.u_store.g_pair[0].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part1.g_pair[1].u_even") write_part1_pair1_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part1.g_pair[1].u_odd") write_part1_pair1_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part1.u_store.g_pair[1].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part2.g_pair[0].u_even") write_part2_pair0_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part2.g_pair[0].u_odd") write_part2_pair0_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part2.u_store.g_pair[0].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part2.g_pair[1].u_even") write_part2_pair1_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part2.g_pair[1].u_odd") write_part2_pair1_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part2.u_store.g_pair[1].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part3.g_pair[0].u_even") write_part3_pair0_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part3.g_pair[0].u_odd") write_part3_pair0_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part3.u_store.g_pair[0].u_odd.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part3.g_pair[1].u_even") write_part3_pair1_even (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_even.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_even.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_even.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_even.u_macro.A_ADDR));
  clock_edge_write_probe #("u_part3.g_pair[1].u_odd") write_part3_pair1_odd (
    .clk(clk),
    .macro_clk(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_odd.u_macro.A_CLK),
    .men(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_odd.u_macro.A_MEN),
    .wen(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_odd.u_macro.A_WEN),
    .addr(rata_bp_tb.dut.u_part3.u_store.g_pair[1].u_odd.u_macro.A_ADDR));

  // Report once the bench ends
  final begin
    $display("PROBE clock changes %0d rises %0d falls %0d lost_changes %0d lost_falls %0d",
             changes, rises, falls, lost_changes, lost_falls);
    $display("PROBE samples window %.3f %.3f changes %0d silent %0d",
             from_ns, to_ns, sampled_changes, silent_changes);
  end

endmodule

bind rata_bp_tb clock_edge_probe clock_edge_probe (.clk(clk));
