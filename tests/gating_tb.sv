// Baguio-PC clock gate testbench

`timescale 1ns / 1ps

module gating_tb;

  localparam int CMD_DEPTH = 1 << 12;
  localparam int ADC_DEPTH = 1 << 16;
  localparam int PIN_DEPTH = 1 << 10;
  localparam int EXP_DEPTH = 1 << 15;
  localparam int FRAME_MAX = 512;

  localparam int OP_END = 8'h00;
  localparam int OP_AT = 8'h01;
  localparam int OP_MSG = 8'h02;
  localparam int OP_RING_ALIGN = 8'h03;
  localparam int OP_RING_SHIFT = 8'h04;
  localparam int OP_RING_LOAD = 8'h05;
  localparam int OP_RING_CHECK = 8'h06;
  localparam int OP_WINDOW = 8'h07;

  localparam int WINDOW_END = 0;
  localparam int NO_BOUND = 32'h7fffffff;

  localparam int PIN_TRIGGER = 1;
  localparam int PIN_CORE_RESET = 2;
  localparam int PIN_RING_RESET = 3;

  localparam int FLAG_PHASE = 64;

  localparam real ADC_DRIVE_NS = 3.0;
  localparam real RING_DRIVE_NS = 20.0;
  localparam real DEADLINE_NS = 1000.0;

  // Pins
  logic        core_clk;
  logic        core_rst_n;
  logic        adc_clk;
  logic [13:0] adc_data;
  wire         dsp_clk;
  wire         dsp_valid;
  wire  [15:0] dsp_data;
  logic        ring_clk;
  logic        ring_sdi;
  wire         ring_sdo;
  logic        ring_load;
  logic        ring_rst_n;
  logic        trig;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  // Drive the inputs through nets, since the pads model them as inout
  wire        core_clk_pin = core_clk;
  wire        core_rst_n_pin = core_rst_n;
  wire        adc_clk_pin = adc_clk;
  wire [13:0] adc_data_pin = adc_data;
  wire        ring_clk_pin = ring_clk;
  wire        ring_sdi_pin = ring_sdi;
  wire        ring_load_pin = ring_load;
  wire        ring_rst_n_pin = ring_rst_n;
  wire        trig_pin = trig;
  wire        scan_en_pin = scan_en;
  wire        test_mode_pin = test_mode;
  wire [3:0]  scan_in_pin = scan_in;

  baguio dut (
    .core_clk   (core_clk_pin),
    .core_rst_n (core_rst_n_pin),
    .adc_clk    (adc_clk_pin),
    .adc_data   (adc_data_pin),
    .dsp_clk    (dsp_clk),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .ring_clk   (ring_clk_pin),
    .ring_sdi   (ring_sdi_pin),
    .ring_sdo   (ring_sdo),
    .ring_load  (ring_load_pin),
    .ring_rst_n (ring_rst_n_pin),
    .trig       (trig_pin),
    .scan_en    (scan_en_pin),
    .test_mode  (test_mode_pin),
    .scan_in    (scan_in_pin),
    .scan_out   (scan_out)
  );

  // Case files
  logic [31:0] cmd_mem [CMD_DEPTH];
  logic [27:0] adc_mem [ADC_DEPTH];
  logic [31:0] pin_mem [PIN_DEPTH];
  logic [31:0] exp_mem [EXP_DEPTH];
  real         sample_time [ADC_DEPTH];
  longint      edge_ps [ADC_DEPTH];

  string test_name;
  real   core_period;
  int    taps;
  int    frame_bits;
  int    frame_words;
  int    adc_period_ps;
  int    adc_samples;
  int    pin_entries;
  int    exp_words;
  int    exp_entries;
  real   end_time;
  real   sweep_lag;
  real   sweep_spread;

  // Results
  int errors = 0;
  int ring_checks = 0;
  int windows_checked = 0;
  int bearings_seen = 0;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  bit loaded = 1'b0;

  // Commands on their way into the core
  logic [2:0] frame_commands = 3'b000;
  string      command_name = "read";
  int         loads = 0;
  int         arrivals = 0;
  real        arrival_time = 0.0;

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%s %s: ERROR %s", stamp(), test_name, text);
    end
  endtask

  initial begin
    core_clk = 0;
    adc_clk = 0;
    ring_clk = 0;
    adc_data = '0;
    ring_sdi = 0;
    ring_load = 0;
    trig = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    ring_rst_n = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gates_restart";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end

    // Load the case
    $readmemh({"tests/gating/", test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({"tests/gating/", test_name, ".adc.hex"}, adc_mem);
    $readmemh({"tests/gating/", test_name, ".pins.hex"}, pin_mem);
    $readmemh({"tests/gating/", test_name, ".exp.hex"}, exp_mem);
    if (cmd_mem[0] !== 32'hBA610001) begin
      $display("BENCH FAIL case files for %s missing or unreadable", test_name);
      $finish;
    end
    taps = int'(cmd_mem[1]);
    frame_bits = int'(cmd_mem[2]);
    frame_words = (frame_bits + 31) / 32;
    adc_period_ps = int'(cmd_mem[3]);
    core_rst_n = cmd_mem[4][0];
    ring_rst_n = cmd_mem[4][1];
    adc_samples = int'(cmd_mem[5]);
    pin_entries = int'(cmd_mem[6]);
    exp_words = int'(cmd_mem[7]);
    end_time = real'(cmd_mem[8]);
    exp_entries = int'(cmd_mem[9]);
    sweep_lag = real'(cmd_mem[11]);
    sweep_spread = real'(cmd_mem[12]);
    if (adc_samples > ADC_DEPTH || exp_words > EXP_DEPTH) begin
      $display("BENCH FAIL case %s is larger than the bench's memories", test_name);
      $finish;
    end
    if (sweep_lag <= 0.0 || sweep_spread <= 0.0) begin
      $display("BENCH FAIL case %s gives no sweep timing for its command windows", test_name);
      $finish;
    end
    $display("%s %s: core clock %.3f ns, ADC clock %.3f ns, %0d taps, %0d bearings expected",
             stamp(), test_name, core_period, real'(adc_period_ps) / 1000.0, taps, exp_entries);
    $display("%s %s: a sweep reads each sample %.0f ns after its adc_clk edge, to within %.0f ns",
             stamp(), test_name, sweep_lag, sweep_spread);

    // Place every ADC rising edge, and the Q launch that bounds a bearing's deadline
    for (int i = 0; i < ADC_DEPTH; i++) begin
      edge_ps[i] = longint'(cmd_mem[10]) + longint'(i) * longint'(adc_period_ps);
      sample_time[i] = real'(edge_ps[i] + longint'(adc_period_ps / 2)) / 1000.0 + ADC_DRIVE_NS;
    end
    loaded = 1;
  end

  // Clocks
  // Split the period into whole picoseconds, as the case generator does
  initial begin
    longint period_ps;
    real core_high;
    real core_low;
    wait (loaded);
    period_ps = longint'(core_period * 1000.0 + 0.5);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low = real'(period_ps - period_ps / 2) / 1000.0;
    #(1.3);
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_low);
    end
  end

  initial begin
    #50;
    forever begin
      ring_clk = 1;
      #50;
      ring_clk = 0;
      #50;
    end
  end

  // ADC clock and samples, I after the rising edge and Q after the falling edge
  initial begin
    logic [27:0] word;
    wait (loaded);
    for (int i = 0; i < ADC_DEPTH; i++) begin
      word = i < adc_samples ? adc_mem[i] : '0;
      #(real'(edge_ps[i]) / 1000.0 - $realtime);
      adc_clk = 1;
      #(ADC_DRIVE_NS);
      adc_data = word[13:0];
      #(real'(edge_ps[i] + longint'(adc_period_ps / 2)) / 1000.0 - $realtime);
      adc_clk = 0;
      #(ADC_DRIVE_NS);
      adc_data = word[27:14];
    end
  end

  // Triggers, each rising in the middle of the ADC period before its sample 0
  initial begin
    real rise;
    int previous;
    wait (loaded);
    for (int p = 0; p < pin_entries; p++) begin
      if (pin_mem[4 * p] == PIN_TRIGGER) begin
        previous = int'(pin_mem[4 * p + 1]) - 1;
        rise = real'(edge_ps[previous] + longint'(adc_period_ps / 2)) / 1000.0 + 1.0;
        if (rise > $realtime) begin
          #(rise - $realtime);
        end
        trig = 1;
        #(real'(pin_mem[4 * p + 2]) * real'(adc_period_ps) / 1000.0);
        trig = 0;
      end
    end
  end

  // Resets, one thread per pin
  task automatic drive_resets(input int kind);
    real start;
    for (int p = 0; p < pin_entries; p++) begin
      if (pin_mem[4 * p] == kind) begin
        start = real'(pin_mem[4 * p + 1]);
        if (start > $realtime) begin
          #(start - $realtime);
        end
        if (kind == PIN_CORE_RESET) begin
          core_rst_n = 0;
        end else begin
          ring_rst_n = 0;
        end
        #(real'(pin_mem[4 * p + 2]));
        if (kind == PIN_CORE_RESET) begin
          core_rst_n = 1;
          monitor_on = 1;
        end else begin
          ring_rst_n = 1;
        end
      end
    end
  endtask

  initial begin
    wait (loaded);
    drive_resets(PIN_CORE_RESET);
  end

  initial begin
    wait (loaded);
    drive_resets(PIN_RING_RESET);
  end

  // Ring transfers
  logic [FRAME_MAX-1:0] captured;

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_shift(input int pc, input int count);
    logic [FRAME_MAX-1:0] data;
    data = '0;
    for (int w = 0; w < (count + 31) / 32; w++) begin
      data[32 * w +: 32] = cmd_mem[pc + 1 + w];
    end
    for (int i = 0; i < count; i++) begin
      captured[i] = ring_sdo;
      ring_sdi = data[i];
      ring_step();
    end
    ring_sdi = 0;
    if (count == frame_bits) begin
      frame_commands = data[2:0];
    end
  endtask

  // Load the frame and follow the write to the core
  // The core copies a write at the third core_clk edge after the load edge,
  // and sweep control acts on its commands at the next edge.
  task automatic ring_load_frame();
    if (!frame_commands[0]) begin
      command_name = "read";
    end else if (frame_commands[2]) begin
      command_name = "bist_start";
    end else if (frame_commands[1]) begin
      command_name = "restart";
    end else begin
      command_name = "configuration write";
    end
    frame_commands = 3'b000;
    ring_load = 1;
    @(posedge ring_clk);
    loads++;
    fork
      begin
        repeat (3) @(posedge core_clk);
        arrival_time = $realtime;
        arrivals++;
      end
    join_none
    #(RING_DRIVE_NS);
    ring_load = 0;
  endtask

  function automatic string bist_text(input logic [1:0] state);
    case (state)
      2'd0: return "not run";
      2'd1: return "running";
      2'd2: return "passed";
      default: return "failed";
    endcase
  endfunction

  task automatic ring_check(input int pc);
    logic [FRAME_MAX-1:0] expected;
    logic [FRAME_MAX-1:0] care;
    logic [FRAME_MAX-1:0] diff;
    logic [63:0] status_expected;
    logic [63:0] status_got;
    logic [63:0] status_care;
    int base;
    expected = '0;
    care = '0;
    for (int w = 0; w < frame_words; w++) begin
      expected[32 * w +: 32] = cmd_mem[pc + 1 + w];
      care[32 * w +: 32] = cmd_mem[pc + 1 + frame_words + w];
    end
    diff = (captured ^ expected) & care;
    base = 48 + 2 * taps;
    status_expected = expected[base +: 64];
    status_got = captured[base +: 64];
    status_care = care[base +: 64];
    ring_checks++;
    if (diff == '0) begin
      $display("%s %s: ring read %0d matches, BIST %s with fail bits %08b, %0d sweeps, %0d aborted, %0d dropped",
               stamp(), test_name, cmd_mem[pc][15:0], bist_text(status_got[3:2]), status_got[11:4],
               status_got[31:16], status_got[47:32], status_got[63:48]);
      return;
    end
    fail($sformatf("ring read %0d: frame differs in %0d bits", cmd_mem[pc][15:0], $countones(diff)));
    if (diff[base +: 64] != '0) begin
      $display("    status expected loaded=%0d refused=%0d bist=%0d fail=%02h fifo=%0d bearing=%0d pair=%0d sweeps=%0d aborted=%0d dropped=%0d (care %016h)",
               status_expected[0], status_expected[1], status_expected[3:2], status_expected[11:4],
               status_expected[12], status_expected[13], status_expected[15:14], status_expected[31:16],
               status_expected[47:32], status_expected[63:48], status_care);
      $display("    status got      loaded=%0d refused=%0d bist=%0d fail=%02h fifo=%0d bearing=%0d pair=%0d sweeps=%0d aborted=%0d dropped=%0d",
               status_got[0], status_got[1], status_got[3:2], status_got[11:4], status_got[12],
               status_got[13], status_got[15:14], status_got[31:16], status_got[47:32], status_got[63:48]);
    end
    if ((diff & ~({FRAME_MAX{1'b1}} << base)) != '0) begin
      $display("    configuration bits differ: expected %h got %h",
               expected[47:0] & care[47:0], captured[47:0] & care[47:0]);
    end
  endtask

  function automatic string signed_text(input real value);
    if (value < 0.0) begin
      return $sformatf("%.1f", value);
    end
    return $sformatf("+%.1f", value);
  endfunction

  function automatic string bound_text(input int low, input int high);
    if (low == -NO_BOUND) begin
      return $sformatf("up to %0d ns", high);
    end
    if (high == NO_BOUND) begin
      return $sformatf("from %0d ns on", low);
    end
    return $sformatf("%0d to %0d ns", low, high);
  endfunction

  // Check where the last command reached the core
  // The reference is the read of one sample by sweep control, estimated from
  // its adc_clk edge, so the window is narrowed by the spread of that estimate.
  task automatic check_window(input int kind, input int sample, input int low, input int high);
    real reference;
    real offset;
    string place;
    wait (arrivals == loads);
    reference = real'(edge_ps[sample]) / 1000.0 + sweep_lag;
    offset = arrival_time - reference;
    place = kind == WINDOW_END ? "end" : "start";
    windows_checked++;
    $display("%s %s: %s reached the core at %.3f us, %s ns (%s cycles) from the %s of the sweep at sample %0d, window %s",
             stamp(), test_name, command_name, arrival_time / 1000.0, signed_text(offset),
             signed_text(offset / core_period), place, sample, bound_text(low, high));
    if ((low != -NO_BOUND && offset < real'(low) + sweep_spread)
        || (high != NO_BOUND && offset > real'(high) - sweep_spread)) begin
      fail($sformatf("%s reached the core outside its window around the %s of the sweep at sample %0d",
                     command_name, place, sample));
    end
  endtask

  // Command script
  initial begin
    int pc;
    int op;
    int arg;
    real target;
    string text;
    logic [31:0] chunk;
    wait (loaded);
    pc = 16;
    forever begin
      op = int'(cmd_mem[pc][31:24]);
      arg = int'(cmd_mem[pc][23:0]);
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_AT: begin
          target = real'(cmd_mem[pc + 1]);
          if ($realtime > target + 0.001) begin
            fail($sformatf("script late at %.3f ns for %.3f ns", $realtime, target));
          end else begin
            #(target - $realtime);
          end
          pc += 2;
        end
        OP_MSG: begin
          text = "";
          for (int c = 0; c < arg; c++) begin
            chunk = cmd_mem[pc + 1 + c / 4];
            text = {text, $sformatf("%c", chunk[8 * (c % 4) +: 8])};
          end
          $display("%s %s", stamp(), text);
          pc += 1 + (arg + 3) / 4;
        end
        OP_RING_ALIGN: begin
          ring_step();
          pc += 1;
        end
        OP_RING_SHIFT: begin
          ring_shift(pc, arg);
          pc += 1 + (arg + 31) / 32;
        end
        OP_RING_LOAD: begin
          ring_load_frame();
          pc += 1;
        end
        OP_RING_CHECK: begin
          ring_check(pc);
          pc += 1 + 2 * frame_words;
        end
        OP_WINDOW: begin
          check_window(arg, int'(cmd_mem[pc + 1]), $signed(cmd_mem[pc + 2]), $signed(cmd_mem[pc + 3]));
          pc += 4;
        end
        default: begin
          $display("BENCH FAIL unknown script word %h at %0d", cmd_mem[pc], pc);
          $finish;
        end
      endcase
    end
    finish_run();
  end

  // Display port monitor
  int   exp_pointer = 0;
  int   entries_done = 0;
  bit   in_burst = 0;
  int   low_run = 8;
  int   word_count = 0;
  int   entry_base = 0;
  int   entry_min = 0;
  int   entry_max = 0;
  int   entry_flags = 0;
  int   entry_deadline = 0;
  int   entry_gap = 0;
  bit   entry_open = 0;
  int   mismatches = 0;
  real  last_word_time = 0.0;
  logic prev_dsp_clk = 0;
  logic prev_dsp_valid = 0;
  logic [15:0] prev_dsp_data = '0;
  int   cycles_out_of_reset = 0;

  task automatic start_burst();
    entry_gap = low_run;
    if (low_run < 8) begin
      fail($sformatf("bearing %0d: dsp_valid low for only %0d periods before bin 0", entries_done, low_run));
    end
    word_count = 0;
    mismatches = 0;
    if (entries_done >= exp_entries) begin
      fail("display sent a bearing that was not expected");
      entry_open = 0;
      return;
    end
    entry_open = 1;
    entry_flags = int'(exp_mem[exp_pointer]);
    entry_max = int'(exp_mem[exp_pointer + 1]);
    entry_min = int'(exp_mem[exp_pointer + 2]);
    entry_deadline = int'(exp_mem[exp_pointer + 3]);
    entry_base = exp_pointer + 4;
    exp_pointer += 4 + entry_max;
  endtask

  task automatic take_word(input logic [15:0] word, input real launch);
    if (!entry_open) begin
      return;
    end
    if (word_count >= entry_max) begin
      mismatches++;
      if (word_count == entry_max) begin
        fail($sformatf("bearing %0d: more than %0d words", entries_done, entry_max));
      end
    end else if (exp_mem[entry_base + word_count][15:0] !== word) begin
      mismatches++;
      if (mismatches <= 6) begin
        fail($sformatf("bearing %0d bin %0d: expected %0d got %0d", entries_done, word_count,
                       exp_mem[entry_base + word_count][15:0], word));
      end
    end
    word_count++;
    last_word_time = launch;
  endtask

  task automatic end_burst();
    real deadline;
    string kind;
    if (!entry_open) begin
      return;
    end
    kind = (entry_flags & FLAG_PHASE) != 0 ? "tracker phases" : "magnitudes";
    deadline = sample_time[entry_deadline] + DEADLINE_NS;
    if (word_count < entry_min || word_count > entry_max) begin
      fail($sformatf("bearing %0d: %0d words, expected %0d to %0d", entries_done, word_count,
                     entry_min, entry_max));
    end else if (mismatches != 0) begin
      fail($sformatf("bearing %0d: %0d of %0d %s differ", entries_done, mismatches, word_count, kind));
    end else if (last_word_time > deadline) begin
      fail($sformatf("bearing %0d: last word at %.1f ns, %.1f ns after the limit", entries_done,
                     last_word_time, last_word_time - deadline));
    end else begin
      $display("%s %s: display bearing %0d, %0d %s match, last word %.0f ns after its sample, %0d idle periods before it",
               stamp(), test_name, entries_done, word_count, kind, last_word_time - sample_time[entry_deadline],
               entry_gap);
    end
    entry_open = 0;
    entries_done++;
    bearings_seen++;
  endtask

  // Sample once per display period while dsp_clk is high
  always @(negedge core_clk) begin
    if (monitor_on && !finished) begin
      if (!core_rst_n) begin
        cycles_out_of_reset = 0;
        if (dsp_clk !== 1'b0 || dsp_valid !== 1'b0 || dsp_data !== '0) begin
          fail("display outputs not low during core reset");
        end
      end else begin
        cycles_out_of_reset++;
        if (cycles_out_of_reset > 1 && (dsp_data !== prev_dsp_data || dsp_valid !== prev_dsp_valid)) begin
          if (!(dsp_clk === 1'b1 && prev_dsp_clk === 1'b0)) begin
            fail("display pins changed away from a dsp_clk rising edge");
          end
        end
        if (cycles_out_of_reset > 8 && dsp_clk === prev_dsp_clk) begin
          fail("dsp_clk stopped while the core is out of reset");
        end
        if (scan_out !== 4'b0000) begin
          fail("scan_out not low outside test mode");
        end
        if (dsp_clk === 1'b1) begin
          if (dsp_valid === 1'b1) begin
            if (!in_burst) begin
              in_burst = 1;
              start_burst();
            end else if (low_run >= 2) begin
              fail($sformatf("bearing %0d: dsp_valid low for %0d periods inside the bearing",
                             entries_done, low_run));
            end
            low_run = 0;
            take_word(dsp_data, $realtime - core_period / 2.0);
          end else begin
            if (dsp_valid !== 1'b0) begin
              fail("dsp_valid unknown");
            end
            low_run++;
            if (in_burst && low_run == 8) begin
              in_burst = 0;
              end_burst();
            end
          end
        end
      end
      prev_dsp_clk = dsp_clk;
      prev_dsp_valid = dsp_valid;
      prev_dsp_data = dsp_data;
    end
  end

  // Finish
  task automatic finish_run();
    real limit;
    limit = $realtime + 20000.0;
    while ((entries_done < exp_entries || in_burst) && $realtime < limit) begin
      @(posedge core_clk);
    end
    finished = 1;
    if (entries_done < exp_entries) begin
      fail($sformatf("%0d of %0d expected bearings never reached the display", exp_entries - entries_done,
                     exp_entries));
    end
    $display("%s %s: %0d bearings, %0d ring reads, %0d command windows checked, %0d errors", stamp(), test_name,
             bearings_seen, ring_checks, windows_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (loaded);
    #(end_time + 100000.0);
    $display("BENCH FAIL watchdog at %.3f us in %s", $realtime / 1000.0, test_name);
    $finish;
  end

endmodule
