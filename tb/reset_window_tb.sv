// Rata-BP reset window testbench
`timescale 1ns / 1ps

module reset_window_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BANDS = 12'h00C;
  localparam logic [11:0] REG_COS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5242_0008;
  localparam logic [31:0] BANDS_RESET = 32'h0000_3F00;

  // Run settings
  localparam real CLK_PERIOD = 8.0;
  localparam real WATCHDOG_US = 1000.0;
  int seed = 1;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The APB clock is 17 ps slower than 20 ns and starts at an odd offset, so its
  // phase against clk drifts through every value.
  initial begin
    #3.7;
    forever begin
      #10.008 apb_pclk = 1'b1;
      #10.009 apb_pclk = 1'b0;
    end
  end

  // Idle streams
  wire s_axis_proj_tready;
  wire [63:0] m_axis_pix_tdata;
  wire m_axis_pix_tvalid;
  wire m_axis_pix_tlast;

  // Register port
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Test controls
  wire [7:0] scan_out;

  rata_bp dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .s_axis_proj_tdata(128'b0),
    .s_axis_proj_tvalid(1'b0),
    .s_axis_proj_tready(s_axis_proj_tready),
    .s_axis_proj_tlast(1'b0),
    .m_axis_pix_tdata(m_axis_pix_tdata),
    .m_axis_pix_tvalid(m_axis_pix_tvalid),
    .m_axis_pix_tready(1'b1),
    .m_axis_pix_tlast(m_axis_pix_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // Reporting
  int error_count = 0;

  function automatic void note(string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("%10.1f ns  ERROR %s", $realtime, message);
    if (error_count == 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    $display("%10.1f ns  ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Cosine table
  logic [31:0] cos_words [0:255];

  function automatic void make_cos_words();
    real pi = 4.0 * $atan(1.0);
    for (int i = 0; i < 256; i++) cos_words[i] = 32'(int'(65536.0 * $cos(2.0 * pi * i / 1024.0)));
    if (cos_words[0] !== 32'd65536 || cos_words[128] !== 32'd46341 || cos_words[255] !== 32'd402)
      abort("cosine words are not round(65536 cos(2 pi i / 1024))");
  endfunction

  // APB master
  int apb_resets = 0;
  realtime apb_drive_time = -1.0;

  // Drive inputs 1 ns after a rising edge of apb_pclk and sample outputs at the
  // falling edge, so that no access races the edge at which the block samples it.
  task automatic apb_align();
    if ($realtime != apb_drive_time) begin
      @(posedge apb_pclk);
      #1;
      apb_drive_time = $realtime;
    end
  endtask

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit lost,
                            input bit align = 1'b1);
    int resets;
    read_data = '0;
    error = 1'b0;
    lost = 1'b1;
    if (align) apb_align();
    resets = apb_resets;

    // setup phase
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : $urandom;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_drive_time = $realtime;
    if (apb_resets != resets) return;

    // access phase
    apb_penable = 1'b1;
    for (int waited = 0; ; waited++) begin
      @(negedge apb_pclk);
      if (apb_resets != resets) return;
      if (apb_pready === 1'b1) break;
      if (waited == 1000) abort($sformatf("APB access to %03h got no pready in 1000 cycles", address));
      @(posedge apb_pclk);
      #1;
      apb_drive_time = $realtime;
      if (apb_resets != resets) return;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_drive_time = $realtime;
    if (apb_resets != resets) return;
    lost = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic assert_apb_reset();
    apb_presetn = 1'b0;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit lost;
    apb_access(address, 1'b1, data, read_data, error, lost);
    if (lost) abort($sformatf("write to %03h lost", address));
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit lost;
    apb_access(address, 1'b0, '0, data, error, lost);
    if (lost) abort($sformatf("read of %03h lost", address));
    if (error !== expect_error)
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (error && data !== '0) fail($sformatf("read of %03h with pslverr returned %08h", address, data));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  function automatic logic [11:0] cos_address(int index);
    return REG_COS + 12'(4 * index);
  endfunction

  function automatic logic [31:0] bands_word(int first, int last);
    return {18'b0, 6'(last), 2'b0, 6'(first)};
  endfunction

  task automatic write_cos_table();
    for (int i = 0; i < 256; i++) reg_write(cos_address(i), cos_words[i]);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #1;
    apb_drive_time = $realtime;
  endtask

  // Reset window
  // Each case runs twice from the same state and clock phase, with the reset 5 ps before
  // and 5 ps after the edge that takes the access. A register that this reset does not
  // clear must then hold the same value after both runs.
  localparam int WINDOW_APB = 0;
  localparam int WINDOW_SLAVE = 1;
  localparam int WINDOW_TABLE = 2;
  localparam real WINDOW_OFFSET = 0.005;

  string window_names [3][4] = '{
    '{"u_slave.request", "u_slave.request_address", "u_slave.request_write", "u_slave.request_data"},
    '{"u_slave.state", "apb_pready", "apb_pslverr", "apb_prdata"},
    '{"u_table.request_men", "u_table.request_wen", "u_table.request_addr", "u_table.request_din"}
  };
  realtime apb_period = 20.0;

  function automatic logic [127:0] window_sample(int kind);
    case (kind)
      WINDOW_APB:
        return {32'(dut.u_apb_regs.u_slave.request), 32'(dut.u_apb_regs.u_slave.request_address),
                32'(dut.u_apb_regs.u_slave.request_write), dut.u_apb_regs.u_slave.request_data};
      WINDOW_SLAVE:
        return {32'(dut.u_apb_regs.u_slave.state), 32'(dut.apb_pready), 32'(dut.apb_pslverr), dut.apb_prdata};
      default:
        return {32'(dut.u_index_gen.u_table.request_men), 32'(dut.u_index_gen.u_table.request_wen),
                32'(dut.u_index_gen.u_table.request_addr), dut.u_index_gen.u_table.request_din};
    endcase
  endfunction

  function automatic logic [31:0] table_entry(int index);
    return dut.u_index_gen.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
  endfunction

  // The phase of apb_pclk against clk repeats only every 160 us. Every second apb_pclk
  // edge moves 34 ps, and one lands within 34 ps of 0.6 ns after a clk edge at least
  // every 9.4 us. Runs started there see both clocks' edges in the same order for
  // about 80 cycles.
  task automatic window_align();
    real phase;
    int waited = 0;
    do begin
      @(posedge apb_pclk);
      phase = $realtime - CLK_PERIOD / 2.0;
      phase = phase - CLK_PERIOD * $floor(phase / CLK_PERIOD);
      waited++;
      if (waited == 2000) abort("no apb_pclk edge at the phase of the reset window runs");
    end while (phase < 0.6 || phase >= 0.634);
    #1;
    apb_drive_time = $realtime;
  endtask

  // Leave the master's outputs alone on an APB reset, as a master clocked by
  // apb_pclk would.
  task automatic window_reset(int kind);
    if (kind == WINDOW_APB) begin
      apb_presetn = 1'b0;
      apb_resets++;
    end else begin
      rst_n = 1'b0;
    end
  endtask

  task automatic window_run(input int kind, input logic [11:0] address, input logic [31:0] word,
                            input int timing, input string title, inout int edges,
                            output logic [127:0] sample);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] table_before [256];
    logic [31:0] data;
    bit error;
    bit lost;
    realtime capture;

    old_word = address == REG_BANDS ? BANDS_RESET : address >= REG_COS ? cos_words[(address - REG_COS) / 4] : '0;
    new_word = address == REG_BANDS ? word & 32'h3F3F : address >= REG_COS ? word : '0;

    // Reset both domains
    window_align();
    rst_n = 1'b0;
    assert_apb_reset();
    apb_wait(4);
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    apb_wait(8);

    // Replay the earlier accesses
    if (address >= REG_COS) reg_write(address, old_word);
    if (kind != WINDOW_TABLE) reg_check(REG_ID, ID_VALUE, {title, ": ID"});
    for (int i = 0; i < 256; i++) table_before[i] = table_entry(i);

    // Wait for the handshake to return to zero, so that the slave takes the write
    // in its setup phase.
    apb_wait(8);

    // Move the reset across the capturing edge
    apb_align();
    fork
      apb_access(address, 1'b1, word, data, error, lost, 1'b0);
      begin
        if (kind == WINDOW_TABLE) begin
          @(posedge apb_pclk);
          if (timing == 0) begin
            edges = 0;
            do begin
              @(posedge clk);
              edges++;
              #0.001;
            end while (dut.u_index_gen.u_table.request_wen !== 1'b1 && edges < 100);
            if (edges < 2 || edges == 100) abort($sformatf("%s: the table took the write at clk edge %0d", title, edges));
            capture = $realtime - 0.001;
            note($sformatf("%s: the table takes the write at clk edge %0d after the setup phase", title, edges));
          end else begin
            repeat (edges - 1) @(posedge clk);
            capture = $realtime + CLK_PERIOD;
          end
        end else begin
          capture = $realtime - 1.0 + apb_period;
          #(capture - $realtime - 2.0 * WINDOW_OFFSET);
          if (dut.u_apb_regs.u_slave.state !== 1 || apb_pready !== 1'b0 || dut.u_apb_regs.u_slave.request !== 1'b0
              || dut.u_apb_regs.u_slave.acknowledge_seen !== 1'b0)
            fail($sformatf("%s: slave not idle in the setup phase (state %0d, pready %b, request %b, acknowledge %b)",
                           title, dut.u_apb_regs.u_slave.state, apb_pready, dut.u_apb_regs.u_slave.request,
                           dut.u_apb_regs.u_slave.acknowledge_seen));
        end
        if (timing < 0) begin
          #(capture - $realtime - WINDOW_OFFSET);
          window_reset(kind);
        end
        #(capture - $realtime + WINDOW_OFFSET);
        if (timing > 0) window_reset(kind);
        #(WINDOW_OFFSET);
        sample = window_sample(kind);
      end
    join

    // Release the reset
    if (kind == WINDOW_APB) begin
      if (!lost) fail($sformatf("%s: the access completed through the APB reset", title));
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_wait(2);
      apb_presetn = 1'b1;
    end else begin
      if (lost || error !== (timing != 0))
        fail($sformatf("%s: pslverr %0d, expected %0d", title, error, timing != 0));
      apb_wait(2);
      rst_n = 1'b1;
    end
    apb_wait(8);

    // Check the outcome
    if (kind == WINDOW_APB) begin
      reg_read(address, data);
      if (data !== old_word && data !== new_word)
        fail($sformatf("%s: %03h reads %08h, expected %08h or %08h", title, address, data, old_word, new_word));
      note($sformatf("%s: %03h reads %08h once the slave is back", title, address, data));
    end else if (kind == WINDOW_SLAVE) begin
      reg_check(REG_BANDS, BANDS_RESET, {title, ": BANDS"});
    end else begin
      reg_read(address, data);
      if (timing == 0 ? data !== word : data !== old_word && data !== word)
        fail($sformatf("%s: COS reads %08h, expected %08h or %08h", title, data, old_word, word));
      note($sformatf("%s: COS reads %08h once the core is back", title, data));
      table_before[(address - REG_COS) / 4] = data;
      for (int i = 0; i < 256; i++)
        if (table_entry(i) !== table_before[i])
          fail($sformatf("%s: table entry %0d holds %08h, expected %08h", title, i, table_entry(i), table_before[i]));
    end
    reg_check(REG_STATUS, '0, {title, ": STATUS"});
  endtask

  task automatic window_case(int kind, logic [11:0] address, logic [31:0] word, string title);
    logic [127:0] observed;
    logic [127:0] early;
    logic [127:0] late;
    logic [31:0] early_value;
    logic [31:0] late_value;
    int edges = 0;
    int differ = 0;

    // Find the table's edge without a reset
    if (kind == WINDOW_TABLE) begin
      note({title, ": run without a reset"});
      window_run(kind, address, word, 0, title, edges, observed);
    end

    // Run early and late
    note({title, ": reset 5 ps before the edge"});
    window_run(kind, address, word, -1, title, edges, early);
    note({title, ": reset 5 ps after the edge"});
    window_run(kind, address, word, 1, title, edges, late);

    // Check the late run's capture
    if (kind == WINDOW_APB && late[95:0] !== {22'b0, address[11:2], 32'd1, word})
      fail($sformatf("%s: the late run did not take the access at the edge (%h)", title, late));
    if (kind == WINDOW_SLAVE && late[127:96] === 32'd1)
      fail($sformatf("%s: the slave stayed idle at the edge in the late run", title));
    if (kind == WINDOW_TABLE && late !== observed)
      fail($sformatf("%s: the late run took %h at the edge, the run without a reset %h", title, late, observed));

    // Compare the registers
    for (int i = 0; i < 4; i++) begin
      early_value = early[32 * (3 - i) +: 32];
      late_value = late[32 * (3 - i) +: 32];
      if (early_value !== late_value) begin
        differ++;
        fail($sformatf("%s: %s is %h with the reset 5 ps before the edge and %h with it 5 ps after", title,
                       window_names[kind][i], early_value, late_value));
      end
    end
    if (differ == 0) note({title, ": all four registers agree"});
  endtask

  // Main sequence
  initial begin : main
    realtime rise;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test reset_window, seed %0d, clk period %.3f ns", seed, CLK_PERIOD));
    make_cos_words();

    // Start the watchdog
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        abort($sformatf("watchdog: reset_window still running after %.0f us", WATCHDOG_US));
      end
    join_none

    // Reset both domains from any start state
    #1;
    rst_n = 1'b0;
    assert_apb_reset();
    clk_wait(6);
    #3.1;
    apb_presetn = 1'b1;
    #5.3;
    rst_n = 1'b1;
    apb_wait(6);

    // Measure apb_pclk
    @(posedge apb_pclk);
    rise = $realtime;
    @(posedge apb_pclk);
    apb_period = $realtime - rise;
    note($sformatf("apb_pclk period %.3f ns", apb_period));

    // Load the cosine table
    write_cos_table();
    note("cosine table loaded");

    // Run the cases
    window_case(WINDOW_APB, REG_BANDS, bands_word(5, 9), "APB reset, BANDS write");
    window_case(WINDOW_APB, REG_CTRL, 32'h0, "APB reset, CTRL write");
    window_case(WINDOW_APB, cos_address(200), ~cos_words[200], "APB reset, COS[200] write");
    window_case(WINDOW_SLAVE, REG_BANDS, bands_word(5, 9), "core reset, BANDS write");
    window_case(WINDOW_TABLE, cos_address(17), ~cos_words[17], "core reset, COS[17] write");

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
