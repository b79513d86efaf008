// Baguio-PC ADC format testbench

`timescale 1ns / 1ps

module adc_format_tb;

  localparam int CMD_DEPTH = 1 << 15;
  localparam int ADC_DEPTH = 1 << 16;
  localparam int PIN_DEPTH = 1 << 12;
  localparam int EXP_DEPTH = 1 << 16;
  localparam int FRAME_MAX = 512;
  localparam int BEARING_MAX = 8;
  localparam int BIN_MAX = 2048;
  localparam int ADC_FORMAT_BIT = 41;

  localparam int OP_END = 8'h00;
  localparam int OP_AT = 8'h01;
  localparam int OP_MSG = 8'h02;
  localparam int OP_RING_ALIGN = 8'h03;
  localparam int OP_RING_SHIFT = 8'h04;
  localparam int OP_RING_LOAD = 8'h05;
  localparam int OP_RING_CHECK = 8'h06;

  localparam int PIN_TRIGGER = 1;
  localparam int PIN_CORE_RESET = 2;
  localparam int PIN_RING_RESET = 3;

  localparam int FLAG_ALTERNATIVES = 12;
  localparam int FLAG_CUT = 16;
  localparam int FLAG_FAULT = 32;
  localparam int FLAG_SAME = 64;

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

  string test_name;
  real   core_period;
  int    taps;
  int    frame_bits;
  int    frame_words;
  int    adc_period_ps;
  longint adc_first_ps;
  int    adc_samples;
  int    pin_entries;
  int    exp_entries;
  real   end_time;

  // Set these in their declarations, because random starts fill every bench variable
  int errors = 0;
  int ring_checks = 0;
  int format_checks = 0;
  int repeats_checked = 0;
  bit loaded = 1'b0;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%s %s: ERROR %s", stamp(), test_name, text);
    end
  endtask

  task automatic stop(input string text);
    $display("adc_format_tb: FAIL %s, %s", test_name, text);
    $display("BENCH FAIL %s in %s", text, test_name);
    $fatal(1, "adc_format_tb: %s in %s", text, test_name);
  endtask

  // Load the case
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
      test_name = "offset_binary";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end

    $readmemh({"eco/tests/cases/", test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({"eco/tests/cases/", test_name, ".adc.hex"}, adc_mem);
    $readmemh({"eco/tests/cases/", test_name, ".pins.hex"}, pin_mem);
    $readmemh({"eco/tests/cases/", test_name, ".exp.hex"}, exp_mem);
    if (cmd_mem[0] !== 32'hBA610001) begin
      stop("case files missing or unreadable");
    end
    if (cmd_mem[4][2]) begin
      stop("case asks for test_mode, which this testbench does not drive");
    end
    taps = int'(cmd_mem[1]);
    frame_bits = int'(cmd_mem[2]);
    frame_words = (frame_bits + 31) / 32;
    adc_period_ps = int'(cmd_mem[3]);
    core_rst_n = cmd_mem[4][0];
    ring_rst_n = cmd_mem[4][1];
    adc_samples = int'(cmd_mem[5]);
    pin_entries = int'(cmd_mem[6]);
    end_time = real'(cmd_mem[8]);
    exp_entries = int'(cmd_mem[9]);
    adc_first_ps = longint'(cmd_mem[10]);
    for (int p = 0; p < pin_entries; p++) begin
      if (pin_mem[4 * p] > PIN_RING_RESET) begin
        stop($sformatf("pin entry %0d of kind %0d is not driven by this testbench", p, pin_mem[4 * p]));
      end
    end

    // Take each Q launch time from the plan, since a deadline can fall on a sample not yet driven
    for (int i = 0; i < ADC_DEPTH; i++) begin
      sample_time[i] = real'(adc_first_ps + longint'(i) * adc_period_ps + adc_period_ps / 2) / 1000.0
                       + ADC_DRIVE_NS;
    end
    $display("%s %s: core clock %.3f ns, ADC clock %.3f ns, %0d taps, %0d bearings expected",
             stamp(), test_name, core_period, real'(adc_period_ps) / 1000.0, taps, exp_entries);
    loaded = 1;
  end

  // Core clock in whole picoseconds, so that the case generator knows every edge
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

  // Run ring_clk freely, with ring_sdi low between transfers
  initial begin
    #50;
    forever begin
      ring_clk = 1;
      #50;
      ring_clk = 0;
      #50;
    end
  end

  // Drive I after each rising adc_clk edge and Q after each falling edge
  initial begin
    real rise;
    logic [27:0] word;
    wait (loaded);
    for (int i = 0; i < ADC_DEPTH; i++) begin
      rise = real'(adc_first_ps + longint'(i) * adc_period_ps) / 1000.0;
      word = i < adc_samples ? adc_mem[i] : '0;
      #(rise - $realtime);
      adc_clk = 1;
      #(ADC_DRIVE_NS);
      adc_data = word[13:0];
      #(rise + real'(adc_period_ps / 2) / 1000.0 - $realtime);
      adc_clk = 0;
      #(ADC_DRIVE_NS);
      adc_data = word[27:14];
    end
  end

  // Raise each trigger in the middle of the ADC period before its sample 0
  initial begin
    real rise;
    int previous;
    wait (loaded);
    for (int p = 0; p < pin_entries; p++) begin
      if (pin_mem[4 * p] == PIN_TRIGGER) begin
        previous = int'(pin_mem[4 * p + 1]) - 1;
        rise = real'(adc_first_ps + longint'(previous) * adc_period_ps + adc_period_ps / 2) / 1000.0 + 1.0;
        if (rise > $realtime) begin
          #(rise - $realtime);
        end
        trig = 1;
        #(real'(pin_mem[4 * p + 2]) * real'(adc_period_ps) / 1000.0);
        trig = 0;
      end
    end
  end

  // Drive one reset pin
  task automatic drive_resets(input int kind);
    real start;
    for (int p = 0; p < pin_entries; p++) begin
      if (pin_mem[4 * p] == kind) begin
        start = real'(pin_mem[4 * p + 1]);
        if (start > $realtime) begin
          #(start - $realtime);
        end
        if (kind == PIN_CORE_RESET) begin
          $display("%s %s: core_rst_n low for %0d ns", stamp(), test_name, pin_mem[4 * p + 2]);
          core_rst_n = 0;
        end else begin
          $display("%s %s: ring_rst_n low for %0d ns", stamp(), test_name, pin_mem[4 * p + 2]);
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
    if (count == frame_bits && data[0]) begin
      $display("%s %s: write of adc_format %0d shifted in", stamp(), test_name, data[ADC_FORMAT_BIT]);
    end
  endtask

  // Compare a frame read out of the ring, with adc_format reported on its own
  task automatic ring_check(input int pc);
    logic [FRAME_MAX-1:0] expected;
    logic [FRAME_MAX-1:0] care;
    logic [FRAME_MAX-1:0] diff;
    string positions;
    int read;
    expected = '0;
    care = '0;
    for (int w = 0; w < frame_words; w++) begin
      expected[32 * w +: 32] = cmd_mem[pc + 1 + w];
      care[32 * w +: 32] = cmd_mem[pc + 1 + frame_words + w];
    end
    read = int'(cmd_mem[pc][15:0]);
    diff = (captured ^ expected) & care;
    ring_checks++;
    if (care[ADC_FORMAT_BIT]) begin
      format_checks++;
      if (diff[ADC_FORMAT_BIT]) begin
        fail($sformatf("ring read %0d: adc_format (frame bit %0d) expected %0d got %b", read, ADC_FORMAT_BIT,
                       expected[ADC_FORMAT_BIT], captured[ADC_FORMAT_BIT]));
      end else begin
        $display("%s %s: ring read %0d, adc_format reads %0d", stamp(), test_name, read,
                 captured[ADC_FORMAT_BIT]);
      end
    end
    diff[ADC_FORMAT_BIT] = 1'b0;
    if (diff != '0) begin
      positions = "";
      for (int bit_index = 0; bit_index < frame_bits; bit_index++) begin
        if (diff[bit_index] && $countones(diff & ((FRAME_MAX'(1) << bit_index) - 1)) < 8) begin
          positions = {positions, $sformatf(" %0d", bit_index)};
        end
      end
      fail($sformatf("ring read %0d: %0d other frame bits differ, the first at%s", read, $countones(diff),
                     positions));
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
          ring_load = 1;
          ring_step();
          ring_load = 0;
          pc += 1;
        end
        OP_RING_CHECK: begin
          ring_check(pc);
          pc += 1 + 2 * frame_words;
        end
        default: begin
          stop($sformatf("unknown script word %h at %0d", cmd_mem[pc], pc));
        end
      endcase
    end
    finish_run();
  end

  // Display port monitor
  int   exp_pointer = 0;
  int   entries_done = 0;
  bit   in_burst = 1'b0;
  int   low_run = 8;
  int   word_count = 0;
  int   entry_base;
  int   entry_min;
  int   entry_max;
  int   entry_flags;
  int   entry_deadline;
  int   entry_gap;
  int   mismatches;
  int   repeat_of;
  int   repeat_mismatches;
  real  last_word_time;
  logic prev_dsp_clk = 1'b0;
  logic prev_dsp_valid = 1'b0;
  logic [15:0] prev_dsp_data = '0;
  int   cycles_out_of_reset = 0;
  logic [15:0] bearing_words [BEARING_MAX][BIN_MAX];
  int   bearing_count [BEARING_MAX];

  task automatic start_burst();
    entry_gap = low_run;
    word_count = 0;
    mismatches = 0;
    repeat_mismatches = 0;
    if (low_run < 8) begin
      fail($sformatf("bearing %0d: dsp_valid low for only %0d periods before bin 0", entries_done, low_run));
    end
    if (entries_done >= exp_entries) begin
      fail("display sent a bearing that was not expected");
      entry_max = 0;
      entry_min = 0;
      entry_flags = 0;
      return;
    end
    entry_flags = int'(exp_mem[exp_pointer]);
    entry_max = int'(exp_mem[exp_pointer + 1]);
    entry_min = int'(exp_mem[exp_pointer + 2]);
    entry_deadline = int'(exp_mem[exp_pointer + 3]);
    entry_base = exp_pointer + 4;
    exp_pointer += 4 + entry_max;
    if ((entry_flags & (FLAG_ALTERNATIVES | FLAG_FAULT)) != 0) begin
      stop($sformatf("bearing %0d has flags %0h that this testbench does not judge", entries_done, entry_flags));
    end
    repeat_of = (entry_flags & FLAG_SAME) != 0 ? (entry_flags >> 8) & 8'hFF : -1;
  endtask

  task automatic take_word(input logic [15:0] word, input real launch);
    if (entries_done >= exp_entries) begin
      return;
    end
    if (word_count >= entry_max) begin
      fail($sformatf("bearing %0d: more than %0d words", entries_done, entry_max));
    end else begin
      if (exp_mem[entry_base + word_count][15:0] !== word) begin
        mismatches++;
        if (mismatches <= 6) begin
          fail($sformatf("bearing %0d bin %0d: expected %0d got %0d", entries_done, word_count,
                         exp_mem[entry_base + word_count][15:0], word));
        end
      end
      if (entries_done < BEARING_MAX && word_count < BIN_MAX) begin
        bearing_words[entries_done][word_count] = word;
      end
      if (repeat_of >= 0 && bearing_words[repeat_of][word_count] !== word) begin
        repeat_mismatches++;
      end
    end
    word_count++;
    last_word_time = launch;
  endtask

  task automatic end_burst();
    real deadline;
    string detail;
    if (entries_done >= exp_entries) begin
      return;
    end
    if (entries_done < BEARING_MAX) begin
      bearing_count[entries_done] = word_count;
    end
    if (word_count < entry_min || word_count > entry_max) begin
      fail($sformatf("bearing %0d: %0d words, expected %0d to %0d", entries_done, word_count,
                     entry_min, entry_max));
    end else if (mismatches != 0) begin
      fail($sformatf("bearing %0d: %0d of %0d words differ from the model", entries_done, mismatches, word_count));
    end else begin
      detail = (entry_flags & FLAG_CUT) != 0 ? " before the cut" : "";
      $display("%s %s: display bearing %0d, %0d words match the model%s, last word %.0f ns after its sample",
               stamp(), test_name, entries_done, word_count, detail, last_word_time - sample_time[entry_deadline]);
    end

    // Compare with the earlier bearing that had the same samples in the other format
    if (repeat_of >= 0) begin
      repeats_checked++;
      if (repeat_of >= entries_done || bearing_count[repeat_of] != word_count || repeat_mismatches != 0) begin
        fail($sformatf("bearing %0d: %0d of %0d words differ from bearing %0d", entries_done, repeat_mismatches,
                       word_count, repeat_of));
      end else begin
        $display("%s %s: display bearing %0d equals bearing %0d in all %0d words", stamp(), test_name,
                 entries_done, repeat_of, word_count);
      end
    end

    deadline = sample_time[entry_deadline] + DEADLINE_NS;
    if (last_word_time > deadline) begin
      fail($sformatf("bearing %0d: last word at %.1f ns, %.1f ns after the limit", entries_done,
                     last_word_time, last_word_time - deadline));
    end
    entries_done++;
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
        if (cycles_out_of_reset > 1 && (dsp_data !== prev_dsp_data || dsp_valid !== prev_dsp_valid)
            && !(dsp_clk === 1'b1 && prev_dsp_clk === 1'b0)) begin
          fail("dsp_data or dsp_valid changed away from a dsp_clk rising edge");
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
    if (format_checks == 0) begin
      fail("no ring read checked adc_format");
    end
    $display("%s %s: %0d bearings, %0d repeated bearings compared, %0d ring reads checked, %0d of them on adc_format, %0d errors",
             stamp(), test_name, entries_done, repeats_checked, ring_checks, format_checks, errors);
    if (errors != 0) begin
      stop($sformatf("%0d errors", errors));
    end
    $display("adc_format_tb: PASS %s", test_name);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (loaded);
    #(end_time + 100000.0);
    stop($sformatf("watchdog at %.3f us", $realtime / 1000.0));
  end

endmodule
