// Baguio-PC reset crossing testbench

`timescale 1ns / 1ps

module reset_tb;
  import baguio_pkg::*;

  localparam int CORE_PERIOD_PS = 8333;
  localparam int RING_PERIOD_PS = 100000;
  localparam real RING_DRIVE_NS = 20.0;
  localparam real RESET_NS = 400.0;
  localparam int CONFIG_BITS = $bits(config_t);
  localparam int HOLDING_BITS = CONFIG_BITS + 2;
  localparam int ERRORS_SHOWN = 10;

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

  // The crossing cases watch registers inside the core and run only on the
  // skewed copies, which make eco2-bench builds with RESET_TB_SKEWED. Without
  // it (sign-off's runs, on netlists without hierarchy) only ring_sdo_reset,
  // which reads the pins alone, is built.
`ifdef RESET_TB_SKEWED
  // Crossing registers, watched inside the core
  wire config_t pending = dut.u_core.u_ring_cdc.config_pending;
  wire          loaded = dut.u_core.u_ring_cdc.config_loaded;
  wire          restart_strobe = dut.u_core.u_ring_cdc.cmd_restart;
  wire          bist_strobe = dut.u_core.u_ring_cdc.cmd_bist_start;
  wire          copy = dut.u_core.u_ring_cdc.copy;
  wire          toggle_seen = dut.u_core.u_ring_cdc.toggle_seen;
  wire          toggle_last = dut.u_core.u_ring_cdc.toggle_last;
  wire config_t active = dut.u_core.config_active;
  wire config_t holding_config = dut.u_core.u_ring.holding_config;
  wire          holding_restart = dut.u_core.u_ring.holding_restart;
  wire          holding_bist_start = dut.u_core.u_ring.holding_bist_start;
  wire          config_toggle = dut.u_core.u_ring.config_toggle;
  wire          refused = dut.u_core.u_ring.refused;
  wire [HOLDING_BITS-1:0] holding = {holding_bist_start, holding_restart, holding_config};
`endif

  string test_name;
  int    step_ps;
  int    points;
  int    point;
  int    errors = 0;
  int    failing_points = 0;
  int    restarts = 0;
  int    bist_starts = 0;
  int    unknown_strobes = 0;
  int    writes_taken = 0;
  int    writes_lost = 0;
  bit    point_failed;
  int    kind_errors [string];

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  // Show the first errors of each kind, so that rare ones are not hidden
  task automatic fail(input string kind, input string text);
    errors++;
    point_failed = 1;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= ERRORS_SHOWN) begin
      $display("%s %s: ERROR %s", stamp(), test_name, text);
    end
  endtask

  task automatic stop(input string text);
    $display("reset_tb: FAIL %s, %s", test_name, text);
    $display("BENCH FAIL %s in %s", text, test_name);
    $fatal(1, "reset_tb: %s in %s", text, test_name);
  endtask

  // Configurations that differ in every bit
  function automatic config_t config_first();
    config_t value;
    value = default_config();
    value.code_a = default_config().code_b;
    value.code_b = default_config().code_a;
    value.dsp_select = 1'b1;
    value.adc_format = 1'b1;
    return value;
  endfunction

  function automatic config_t config_second();
    return ~config_first();
  endfunction

  // Encode a write frame
  function automatic logic [FRAME-1:0] write_frame(input config_t value, input bit restart, input bit bist_start);
    logic [FRAME-1:0] frame;
    frame = '0;
    frame[0] = 1'b1;
    frame[1] = restart;
    frame[2] = bist_start;
    frame[10:4] = value.code_length;
    frame[13:11] = value.correlator_shift;
    frame[17:14] = value.dc_shift;
    frame[22:18] = value.loop_shift;
    frame[34:23] = value.bin_count;
    frame[36:35] = value.pair_count;
    frame[39:37] = value.dsp_shift;
    frame[40] = value.dsp_select;
    frame[41] = value.adc_format;
    frame[48 +: TAPS] = value.code_a;
    frame[48 + TAPS +: TAPS] = value.code_b;
    return frame;
  endfunction

  // Clocks
  initial begin
    core_clk = 0;
    #(1.3);
    forever begin
      core_clk = 1;
      #(real'(CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 0;
      #(real'(CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    ring_clk = 0;
    #(real'(RING_PERIOD_PS / 2) / 1000.0);
    forever begin
      ring_clk = 1;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
      ring_clk = 0;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    adc_clk = 0;
    #(7.1);
    forever begin
      adc_clk = 1;
      #(12.5);
      adc_clk = 0;
      #(12.5);
    end
  end

`ifdef RESET_TB_SKEWED
  // Count command strobes once per core cycle
  always @(negedge core_clk) begin
    if (restart_strobe === 1'b1) begin
      restarts++;
    end
    if (bist_strobe === 1'b1) begin
      bist_starts++;
    end
    if ($isunknown({restart_strobe, bist_strobe})) begin
      unknown_strobes++;
    end
  end

  task automatic clear_strobes();
    restarts = 0;
    bist_starts = 0;
    unknown_strobes = 0;
  endtask
`endif

  // Ring transfers
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_shift(input logic [FRAME-1:0] data, input int count);
    for (int i = 0; i < count; i++) begin
      ring_sdi = data[i];
      ring_step();
    end
    ring_sdi = 0;
  endtask

  task automatic ring_load_step();
    ring_load = 1;
    ring_step();
    ring_load = 0;
  endtask

  // Wait for a transfer to be accepted after a ring reset, and for the core
  task automatic settle();
    repeat (3) ring_step();
    repeat (8) @(posedge core_clk);
  endtask

  // Write and let the core copy
  task automatic write_config(input config_t value, input bit restart);
    ring_shift(write_frame(value, restart, 1'b0), FRAME);
    ring_load_step();
    repeat (8) @(posedge core_clk);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;
    settle();
  endtask

  // Report progress and the end of a sweep point
  task automatic end_point();
    if (point_failed) begin
      failing_points++;
    end
    if ((point + 1) % (points / 8 + 1) == 0 || point + 1 == points) begin
      $display("%s %s: %0d of %0d points, %0d failing", stamp(), test_name, point + 1, points, failing_points);
    end
  endtask

`ifdef RESET_TB_SKEWED
  function automatic int bits_of_new(input logic [HOLDING_BITS-1:0] value, input logic [HOLDING_BITS-1:0] old,
                                     input logic [HOLDING_BITS-1:0] new_value);
    return $countones((value ~^ new_value) & (old ^ new_value));
  endfunction

  // Ring reset across a core period, with the toggles resting at 1
  // A zero-delay model clears both flops of the toggle pair at once, so this
  // case finds a repeated command only with the toggle_last skew of
  // skew_crossing.py.
  task automatic ring_reset_repeat();
    config_t pending_before;
    logic    loaded_before;
    int      offset_ps;
    int      lead_ps;
    points = (CORE_PERIOD_PS - 2 + step_ps - 1) / step_ps;
    $display("%s %s: ring reset at %0d points %0d ps apart across a core period", stamp(), test_name, points,
             step_ps);
    for (point = 0; point < points; point++) begin
      point_failed = 0;
      offset_ps = 2 + point * step_ps;
      lead_ps = CORE_PERIOD_PS - offset_ps;

      // Write with restart until the toggles rest at 1
      if ({config_toggle, toggle_seen, toggle_last} !== 3'b111 || holding_restart !== 1'b1) begin
        write_config(config_first(), 1'b1);
      end
      if ({config_toggle, toggle_seen, toggle_last, copy} !== 4'b1110) begin
        stop($sformatf("toggles at %b%b%b after a write, not resting at 1", config_toggle, toggle_seen,
                       toggle_last));
      end
      pending_before = pending;
      loaded_before = loaded;
      clear_strobes();

      // Reset the ring alone
      @(posedge core_clk);
      #(real'(offset_ps) / 1000.0);
      ring_rst_n = 0;
      #(RESET_NS);
      ring_rst_n = 1;
      settle();

      if (restarts != 0 || bist_starts != 0 || unknown_strobes != 0) begin
        fail("strobes", $sformatf(
          "ring reset %0d ps before a core edge: %0d restart and %0d BIST strobes, %0d unknown",
          lead_ps, restarts, bist_starts, unknown_strobes));
      end
      if (pending !== pending_before || loaded !== loaded_before) begin
        fail("pending", $sformatf(
          "ring reset %0d ps before a core edge: config_pending changed in %0d bits, config_loaded %b to %b",
          lead_ps, $countones(pending ^ pending_before), loaded_before, loaded));
      end
      end_point();
    end
  endtask

  // Ring reset across the core period in which copy is due
  // A write accepted by the ring before its reset must reach the core whole.
  // Only the copy skew of skew_crossing.py can tear the copy itself.
  task automatic ring_reset_copy();
    config_t old_value;
    config_t new_value;
    int      offset_ps;
    int      lead_ps;
    int      new_bits;
    bit      found;
    points = (CORE_PERIOD_PS - 2 + step_ps - 1) / step_ps;
    $display("%s %s: ring reset at %0d points %0d ps apart across the period before the copy edge", stamp(),
             test_name, points, step_ps);
    for (point = 0; point < points; point++) begin
      point_failed = 0;
      offset_ps = 2 + point * step_ps;
      lead_ps = CORE_PERIOD_PS - offset_ps;

      // Start from a whole configuration, also after a torn copy
      if ((pending !== config_first() && pending !== config_second()) || loaded !== 1'b1) begin
        write_config(config_first(), 1'b0);
      end
      old_value = pending;
      new_value = pending === config_first() ? config_second() : config_first();
      clear_strobes();

      // Load a write with restart
      ring_shift(write_frame(new_value, 1'b1, 1'b0), FRAME);
      ring_load = 1;
      @(posedge ring_clk);
      fork
        begin
          #(RING_DRIVE_NS);
          ring_load = 0;
        end
      join_none

      // Find the core edge after which copy is due, then reset the ring
      found = 0;
      repeat (8) begin
        @(posedge core_clk);
        #(0.001);
        if (copy === 1'b1) begin
          found = 1;
          break;
        end
      end
      if (!found) begin
        stop("copy never rose after an accepted write");
      end
      #(real'(offset_ps - 1) / 1000.0);
      ring_rst_n = 0;
      #(RESET_NS);
      ring_rst_n = 1;
      settle();

      // Check whole old or whole new, and the restart with the new only
      new_bits = $countones((pending ~^ new_value) & (old_value ^ new_value));
      if (pending === new_value && loaded === 1'b1) begin
        writes_taken++;
        if (restarts != 1 || bist_starts != 0) begin
          fail("strobes", $sformatf(
            "ring reset %0d ps before the copy edge: %0d restart and %0d BIST strobes with the new configuration",
            lead_ps, restarts, bist_starts));
        end
      end else if (pending === old_value && loaded === 1'b1) begin
        writes_lost++;
        fail("lost", $sformatf(
          "ring reset %0d ps before the copy edge: config_pending kept the old configuration", lead_ps));
        if (restarts != 0 || bist_starts != 0) begin
          fail("strobes", $sformatf(
            "ring reset %0d ps before the copy edge: %0d restart and %0d BIST strobes with the old configuration",
            lead_ps, restarts, bist_starts));
        end
      end else begin
        fail("torn", $sformatf(
          "ring reset %0d ps before the copy edge: config_pending torn, %0d of %0d bits new, config_loaded %b, %0d restarts",
          lead_ps, new_bits, CONFIG_BITS, loaded, restarts));
      end
      end_point();
    end
    $display("%s %s: the core took %0d writes whole and kept the old configuration at %0d", stamp(), test_name,
             writes_taken, writes_lost);
  endtask

  // Ring or core reset across the ring period that ends in a load edge
  // A zero-delay model drops accept at every holding bit at once, so this
  // case finds a torn holding register only with the accept skew of
  // skew_crossing.py.
  task automatic reset_load(input bit core_reset);
    logic [HOLDING_BITS-1:0] old_holding;
    logic [HOLDING_BITS-1:0] new_holding;
    config_t old_pending;
    config_t new_value;
    bit      new_restart;
    int      offset_ps;
    int      lead_ps;
    int      new_bits;
    string   reset_name;
    reset_name = core_reset ? "core reset" : "ring reset";
    points = (RING_PERIOD_PS - step_ps / 2 + step_ps - 1) / step_ps;
    $display("%s %s: %s at %0d points %0d ps apart across the period before the load edge", stamp(), test_name,
             reset_name, points, step_ps);
    for (point = 0; point < points; point++) begin
      point_failed = 0;
      offset_ps = step_ps / 2 + point * step_ps;
      lead_ps = RING_PERIOD_PS - offset_ps;

      // Start from a whole write, also after a torn one
      if (holding !== {1'b0, 1'b1, config_first()} && holding !== {1'b0, 1'b0, config_second()}) begin
        write_config(config_second(), 1'b0);
      end

      // Alternate the configuration and the restart bit
      new_value = holding_config === config_first() ? config_second() : config_first();
      new_restart = new_value === config_first();
      old_holding = holding;
      new_holding = {1'b0, new_restart, new_value};
      old_pending = pending;
      clear_strobes();

      // Shift the write, then load it while the reset falls
      ring_shift(write_frame(new_value, new_restart, 1'b0), FRAME - 1);
      ring_sdi = write_frame(new_value, new_restart, 1'b0)[FRAME - 1];
      @(posedge ring_clk);
      fork
        begin
          #(real'(offset_ps) / 1000.0);
          if (core_reset) begin
            core_rst_n = 0;
          end else begin
            ring_rst_n = 0;
          end
          #(RESET_NS);
          core_rst_n = 1;
          ring_rst_n = 1;
        end
        begin
          #(RING_DRIVE_NS);
          ring_sdi = 0;
          ring_load_step();
        end
      join
      settle();

      // Check the holding register
      new_bits = bits_of_new(holding, old_holding, new_holding);
      if (holding === new_holding) begin
        writes_taken++;
      end else if (holding === old_holding) begin
        writes_lost++;
      end else begin
        fail("holding", $sformatf(
          "%s %0d ps before the load edge: holding register neither old nor new, %0d of %0d bits as written",
          reset_name, lead_ps, new_bits, HOLDING_BITS));
      end

      if (core_reset) begin
        // Refused only when the holding register kept the old write
        if (refused !== (holding === old_holding)) begin
          fail("refused", $sformatf(
            "core reset %0d ps before the load edge: refused %b with %0d of %0d holding bits as written",
            lead_ps, refused, new_bits, HOLDING_BITS));
        end
        if (pending !== default_config() || loaded !== 1'b0 || active !== default_config()) begin
          fail("defaults", $sformatf(
            "core reset %0d ps before the load edge: core not on the defaults after the reset, config_loaded %b",
            lead_ps, loaded));
        end
        if (restarts != 0 || bist_starts != 0 || unknown_strobes != 0) begin
          fail("strobes", $sformatf(
            "core reset %0d ps before the load edge: %0d restart and %0d BIST strobes, %0d unknown",
            lead_ps, restarts, bist_starts, unknown_strobes));
        end
      end else begin
        // Copied whole with its strobe, or not at all
        if (pending === new_value && loaded === 1'b1 && holding === new_holding) begin
          if (restarts != int'(new_restart) || bist_starts != 0) begin
            fail("strobes", $sformatf(
              "ring reset %0d ps before the load edge: %0d restart and %0d BIST strobes with the new write",
              lead_ps, restarts, bist_starts));
          end
        end else if (pending === old_pending) begin
          if (restarts != 0 || bist_starts != 0 || unknown_strobes != 0) begin
            fail("strobes", $sformatf(
              "ring reset %0d ps before the load edge: %0d restart and %0d BIST strobes without the new write",
              lead_ps, restarts, bist_starts));
          end
        end else begin
          fail("torn", $sformatf(
            "ring reset %0d ps before the load edge: config_pending has %0d of %0d bits of the new write",
            lead_ps, $countones((pending ~^ new_value) & (old_pending ^ new_value)), CONFIG_BITS));
        end
      end
      end_point();
    end
    $display("%s %s: the holding register took %0d writes whole and kept %0d", stamp(), test_name, writes_taken,
             writes_lost);
  endtask
`endif

  // Ring reset across a ring period, with frame bit 0 at 1
  // ring_sdo must read 0 from the assertion of ring_rst_n to its release,
  // also before the first ring_clk edge of the reset, which clears the frame.
  task automatic ring_sdo_reset();
    int   offset_ps;
    int   low_ps;
    logic seen;
    points = RING_PERIOD_PS / step_ps;
    for (point = 0; point < points; point++) begin
      offset_ps = point * step_ps;
      point_failed = 0;
      ring_sdi = 1;
      repeat (FRAME) ring_step();
      if (ring_sdo !== 1'b1) begin
        stop($sformatf("ring_sdo reads %b after %0d ones were shifted in", ring_sdo, FRAME));
      end
      @(posedge ring_clk);
      #(real'(offset_ps) / 1000.0);
      ring_rst_n = 0;
      // Sample from the assertion on, each 100 ps, for the whole reset
      for (low_ps = 0; low_ps < int'(RESET_NS * 1000.0); low_ps += 100) begin
        #0.1;
        seen = ring_sdo;
        if (seen !== 1'b0) begin
          fail("sdo", $sformatf("ring reset %0d ps after a ring edge: ring_sdo %b %0d ps after the assertion",
                                offset_ps, seen, low_ps + 100));
          break;
        end
      end
      #(RESET_NS - real'(low_ps) / 1000.0);
      ring_rst_n = 1;
      ring_sdi = 0;
      settle();
      end_point();
    end
  endtask

  // Run the case
  initial begin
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
      test_name = "ring_reset_repeat";
    end
    // Report the assumed arrival differences of the skewed copies
`ifdef RESET_TB_SKEWED
    $display("%s %s: clear of toggle_last %.0f ps late, copy %.0f ps late, accept %.0f ps late", stamp(),
             test_name, dut.u_core.u_ring_cdc.TOGGLE_CLEAR_LAG * 1000.0, dut.u_core.u_ring_cdc.COPY_LAG * 1000.0,
             dut.u_core.u_ring.ACCEPT_LAG * 1000.0);
`else
    $display("%s %s: no skewed copies, every clear, copy and accept arrives at once", stamp(), test_name);
`endif
    power_up();

    // Take the sweep step, 5 ps across a core period and 50 ps across a ring
    // period, 1 ns for ring_sdo across a ring period
    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = test_name == "ring_sdo_reset" ? 1000
              : test_name == "ring_reset_load" || test_name == "core_reset_load" ? 50 : 5;
    end
    if (step_ps <= 0) begin
      stop($sformatf("sweep step of %0d ps", step_ps));
    end

    case (test_name)
`ifdef RESET_TB_SKEWED
      "ring_reset_repeat": ring_reset_repeat();
      "ring_reset_copy": ring_reset_copy();
      "ring_reset_load": reset_load(1'b0);
      "core_reset_load": reset_load(1'b1);
`endif
      "ring_sdo_reset": ring_sdo_reset();
      default: stop($sformatf("no case named %s in this build", test_name));
    endcase

    foreach (kind_errors[kind]) begin
      $display("%s %s: %0d errors of kind %s", stamp(), test_name, kind_errors[kind], kind);
    end
    $display("%s %s: %0d points, %0d failing, %0d errors", stamp(), test_name, points, failing_points, errors);
    if (errors != 0) begin
      $display("reset_tb: FAIL %s, %0d of %0d points failing", test_name, failing_points, points);
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end else begin
      $display("reset_tb: PASS %s, %0d points", test_name, points);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
