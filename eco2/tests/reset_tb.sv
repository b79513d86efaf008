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
  localparam int STATUS_LSB = 48 + 2 * TAPS;
  localparam int STATUS_BITS = $bits(status_t);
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
  // skewed copies, which make eco2-bench and eco3-bench build with
  // RESET_TB_SKEWED. Without it (sign-off's runs, on netlists without
  // hierarchy) only the cases that read the pins alone are built:
  // ring_sdo_reset, core_reset_first_write and core_reset_stopped_write.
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
  wire status_t status_copy = dut.u_core.u_ring_cdc.status_copy;
`endif

  // Stopped ring_clk
  bit ring_clk_stopped = 0;
  int ring_edges = 0;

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

  // Decode a read frame
  function automatic config_t read_config(input logic [FRAME-1:0] frame);
    config_t value;
    value.code_length = frame[10:4];
    value.correlator_shift = frame[13:11];
    value.dc_shift = frame[17:14];
    value.loop_shift = frame[22:18];
    value.bin_count = frame[34:23];
    value.pair_count = frame[36:35];
    value.dsp_shift = frame[39:37];
    value.dsp_select = frame[40];
    value.adc_format = frame[41];
    value.code_a = frame[48 +: TAPS];
    value.code_b = frame[48 + TAPS +: TAPS];
    return value;
  endfunction

  function automatic status_t read_status(input logic [FRAME-1:0] frame);
    return frame[STATUS_LSB +: STATUS_BITS];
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

  // ring_clk stops low while ring_clk_stopped is set, and restarts with a
  // rising edge at once when it is cleared
  initial begin
    ring_clk = 0;
    #(real'(RING_PERIOD_PS / 2) / 1000.0);
    forever begin
      wait (!ring_clk_stopped);
      ring_clk = 1;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
      ring_clk = 0;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  // Count ring_clk edges
  always @(posedge ring_clk) begin
    ring_edges++;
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

  // Shift the first count bits of a frame in, and take the bits that leave
  task automatic ring_exchange(input logic [FRAME-1:0] data, input int count, output logic [FRAME-1:0] seen);
    seen = 'x;
    for (int i = 0; i < count; i++) begin
      seen[i] = ring_sdo;
      ring_sdi = data[i];
      ring_step();
    end
    ring_sdi = 0;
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
`ifdef RESET_TB_REFUSE_AT_FALL
        // Release 1.6 refuses a write from the fall of core_rst_n on, and the
        // holding register still takes the write at the first edge after it
        if (refused !== 1'b1 || holding !== new_holding) begin
`else
        // Refused only when the holding register kept the old write
        if (refused !== (holding === old_holding)) begin
`endif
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

  // Write a configuration and read back that the core took it
  task automatic write_and_confirm(input config_t value);
    logic [FRAME-1:0] seen;
    status_t status;
    ring_exchange(write_frame(value, 1'b0, 1'b0), FRAME, seen);
    ring_load_step();
    ring_exchange('0, FRAME, seen);
    ring_load_step();
    ring_exchange('0, FRAME, seen);
    status = read_status(seen);
    if (status.loaded !== 1'b1 || status.refused !== 1'b0 || read_config(seen) !== value) begin
      stop($sformatf("a write outside any reset read back with loaded %b, refused %b and %0d configuration bits off",
                     status.loaded, status.refused, $countones(read_config(seen) ^ value)));
    end
  endtask

  // Check the frame reloaded at a write's load and a later read
  // A cleared reload is the frame after a ring reset, all zeros. Otherwise
  // both frames carry the expected refused bit and configuration field, and
  // the later read shows whether the core took the write.
  task automatic check_write(input string label, input logic [FRAME-1:0] reloaded, input logic [FRAME-1:0] later,
                             input bit reload_cleared, input config_t expected, input string expected_name,
                             input bit refused_expected, input bit taken);
    status_t reloaded_status;
    status_t later_status;
    config_t core_expected;
    string   core_name;
    reloaded_status = read_status(reloaded);
    later_status = read_status(later);

    // Frame reloaded at the load
    if (reload_cleared) begin
      if (reloaded !== '0) begin
        fail("frame", $sformatf("%s: frame reloaded at the load still holds %0d ones after the ring reset", label,
                                $countones(reloaded)));
      end
    end else begin
      if (reloaded_status.refused !== refused_expected) begin
        fail("refused", $sformatf("%s: refused %b in the frame reloaded at the load", label,
                                  reloaded_status.refused));
      end
      if (read_config(reloaded) !== expected) begin
        fail("holding", $sformatf("%s: frame reloaded at the load differs from the %s in %0d of %0d bits", label,
                                  expected_name, $countones(read_config(reloaded) ^ expected), CONFIG_BITS));
      end
    end

    // Later read
    if (later_status.refused !== refused_expected) begin
      fail("refused", $sformatf("%s: refused %b in a later read", label, later_status.refused));
    end
    if (read_config(later) !== expected) begin
      fail("holding", $sformatf("%s: holding register differs from the %s in %0d of %0d bits in a later read", label,
                                expected_name, $countones(read_config(later) ^ expected), CONFIG_BITS));
    end
    if (later_status.loaded !== taken) begin
      fail("loaded", $sformatf("%s: loaded %b in a later read", label, later_status.loaded));
    end

    // Core configuration, where the build reaches inside the core
`ifdef RESET_TB_SKEWED
    core_expected = default_config();
    core_name = "defaults";
    if (taken) begin
      core_expected = expected;
      core_name = expected_name;
    end
    if (pending !== core_expected || loaded !== taken || active !== default_config()) begin
      fail("core", $sformatf("%s: config_pending %0d bits off the %s, config_loaded %b, config_active %0d bits off the defaults",
                             label, $countones(pending ^ core_expected), core_name, loaded,
                             $countones(active ^ default_config())));
    end
`endif
  endtask

  // Write with core_rst_n falling in the ring period before the load edge
  // The load edge is the first ring_clk edge after the fall, and the write
  // must be refused. The last point drops ring_rst_n with core_rst_n. A ring
  // reset clears the frame and refused just after that same edge, since the
  // edge still loads the frame (Baguio-PC interface, Register ring, Protocol
  // and Resets), so this point expects the reloaded frame cleared and refused
  // at 0 in the later read. Only loaded at 0 shows that the write was lost.
  task automatic core_reset_first_write();
    localparam int FIRST_LEAD_PS = 95000;
    localparam int LAST_LEAD_PS = 10000;
    localparam int BOTH_LEAD_PS = 50000;
    logic [FRAME-1:0] frame;
    logic [FRAME-1:0] reloaded;
    logic [FRAME-1:0] later;
    int    lead_ps;
    bit    ring_reset;
    string reset_name;
    string label;
    frame = write_frame(config_second(), 1'b0, 1'b0);
    points = (FIRST_LEAD_PS - LAST_LEAD_PS) / step_ps + 2;
    $display("%s %s: core reset from %0d to %0d ps before the load edge at %0d points %0d ps apart, then both resets %0d ps before it",
             stamp(), test_name, FIRST_LEAD_PS, LAST_LEAD_PS, points - 1, step_ps, BOTH_LEAD_PS);
`ifdef RESET_TB_SKEWED
    $display("%s %s: the core's configuration is read from config_pending, config_loaded and config_active", stamp(),
             test_name);
`else
    $display("%s %s: the core's configuration is seen through loaded alone, as this build reads only the pins", stamp(),
             test_name);
`endif
    for (point = 0; point < points; point++) begin
      point_failed = 0;
      ring_reset = point == points - 1;
      lead_ps = ring_reset ? BOTH_LEAD_PS : FIRST_LEAD_PS - point * step_ps;
      reset_name = "core reset";
      if (ring_reset) begin
        reset_name = "core and ring reset";
      end
      label = $sformatf("%s %0d ps before the load edge", reset_name, lead_ps);

      // Start from a write that the core took
      write_and_confirm(config_first());

      // Shift the new write, then load it while the reset falls
      ring_exchange(frame, FRAME - 1, later);
      ring_sdi = frame[FRAME - 1];
      @(posedge ring_clk);
      fork
        begin
          #(real'(RING_PERIOD_PS - lead_ps) / 1000.0);
          core_rst_n = 0;
          if (ring_reset) begin
            ring_rst_n = 0;
          end
          #(RESET_NS);
          core_rst_n = 1;
          ring_rst_n = 1;
        end
      join_none
      #(RING_DRIVE_NS);
      ring_sdi = 0;
      ring_load_step();

      // Read back, well after the fourth edge after the release
      ring_exchange('0, FRAME, reloaded);
      ring_load_step();
      ring_exchange('0, FRAME, later);

      check_write(label, reloaded, later, ring_reset, config_second(), "new write", !ring_reset, 1'b0);
      end_point();
    end
  endtask

  // Write loaded at an edge after ring_clk restarts, when it was stopped
  // through the whole core reset
  // The ring's core reset register keeps its value while ring_clk is stopped.
  // Edges 1 to 3 must refuse, and the holding register takes the write only
  // at edge 1. Edge 4 accepts the write, as it would with ring_clk running.
  task automatic core_reset_stopped_write();
    localparam int LAST_EDGE = 4;
    logic [FRAME-1:0] frame;
    logic [FRAME-1:0] reloaded;
    logic [FRAME-1:0] later;
    int    edge_number;
    int    edges_before;
    bit    taken;
    string label;
    frame = write_frame(config_second(), 1'b0, 1'b0);
    points = LAST_EDGE;
    $display("%s %s: ring_clk stopped through a core reset, load at restart edges 1 to %0d", stamp(), test_name,
             LAST_EDGE);
    for (point = 0; point < points; point++) begin
      point_failed = 0;
      edge_number = point + 1;
      taken = edge_number == LAST_EDGE;
      label = $sformatf("load at restart edge %0d after a core reset with ring_clk stopped", edge_number);

      // Start from a write that the core took
      write_and_confirm(config_first());

      // Shift all but the bits that the first edges after the restart take
      ring_exchange(frame, FRAME - (edge_number - 1), later);

      // Stop ring_clk low and pulse the core reset behind it
      ring_clk_stopped = 1;
      edges_before = ring_edges;
      #(real'(RING_PERIOD_PS) / 1000.0);
      core_rst_n = 0;
      #(RESET_NS);
      core_rst_n = 1;
      #(real'(RING_PERIOD_PS) / 1000.0);
      if (ring_edges != edges_before) begin
        stop($sformatf("ring_clk rose %0d times while stopped", ring_edges - edges_before));
      end

      // Restart, shift the last bits and load at the chosen edge
      for (int restart_edge = 1; restart_edge <= edge_number; restart_edge++) begin
        if (restart_edge == edge_number) begin
          ring_load = 1;
        end else begin
          ring_sdi = frame[FRAME - edge_number + restart_edge];
        end
        if (restart_edge == 1) begin
          #(RING_DRIVE_NS);
          ring_clk_stopped = 0;
          wait (ring_clk === 1'b1);
          #(RING_DRIVE_NS);
        end else begin
          ring_step();
        end
      end
      ring_load = 0;
      ring_sdi = 0;

      // Read back
      ring_exchange('0, FRAME, reloaded);
      ring_load_step();
      ring_exchange('0, FRAME, later);
      $display("%s %s: restart edge %0d, status %016h in the frame reloaded at the load, %016h in a later read",
               stamp(), test_name, edge_number, read_status(reloaded), read_status(later));

      if (edge_number == 2 || edge_number == 3) begin
        check_write(label, reloaded, later, 1'b0, config_first(), "old write", 1'b1, 1'b0);
      end else begin
        check_write(label, reloaded, later, 1'b0, config_second(), "new write", !taken, taken);
      end
      end_point();
    end
  endtask

`ifdef RESET_TB_SKEWED
  // Pulse trig for four adc_clk periods, moving it between rising edges
  task automatic pulse_trigger();
    @(negedge adc_clk);
    trig = 1;
    repeat (4) @(negedge adc_clk);
    trig = 0;
  endtask

  // Core reset across a ring period around the load edge of a read
  // The read must show the ring's status copy whole, old or cleared. A zero
  // delay model clears every bit of the copy at once, so only the status clear
  // skew of skew_crossing.py can tear it.
  task automatic core_reset_status_read();
    localparam int FINE_PS = 200;
    localparam int COARSE_STEP_PS = 1000;
    localparam logic [STATUS_BITS-1:0] REFUSED_MASK = STATUS_BITS'(2);
    logic [FRAME-1:0] seen;
    logic [STATUS_BITS-1:0] old_word;
    logic [STATUS_BITS-1:0] word;
    status_t old_status;
    int    offsets [$];
    int    offset_ps;
    int    old_reads = 0;
    int    cleared_reads = 0;
    string label;

    // Take coarse steps across the period and fine ones around the edge
    for (int offset = -RING_PERIOD_PS / 2; offset < -FINE_PS; offset += COARSE_STEP_PS) begin
      offsets.push_back(offset);
    end
    for (int offset = -FINE_PS; offset <= FINE_PS; offset += step_ps) begin
      offsets.push_back(offset);
    end
    for (int offset = COARSE_STEP_PS; offset < RING_PERIOD_PS / 2; offset += COARSE_STEP_PS) begin
      offsets.push_back(offset);
    end
    points = offsets.size();
    $display("%s %s: core reset at %0d points, %0d ps apart within %0d ps of the load edge and %0d ps apart elsewhere",
             stamp(), test_name, points, step_ps, FINE_PS, COARSE_STEP_PS);

    for (point = 0; point < points; point++) begin
      point_failed = 0;
      offset_ps = offsets[point];
      if (offset_ps < 0) begin
        label = $sformatf("core reset %0d ps before the load edge", -offset_ps);
      end else begin
        label = $sformatf("core reset %0d ps after the load edge", offset_ps);
      end

      // Set loaded and sweeps in the lower half and aborted in the upper half
      write_config(config_first(), 1'b0);
      pulse_trigger();
      #(1000);
      pulse_trigger();

      // Shift a read in while the status word reaches the ring
      ring_shift('0, FRAME - 1);
      @(posedge ring_clk);
      old_status = status_copy;
      old_word = old_status & ~REFUSED_MASK;
      if (old_status.loaded !== 1'b1 || old_status.sweeps == 0 || old_status.aborted == 0 || $isunknown(old_word)) begin
        stop($sformatf("status copy %016h before the reset lacks loaded, sweeps or aborted", old_status));
      end
      if (point == 0) begin
        $display("%s %s: status copy %016h before each reset", stamp(), test_name, old_status);
      end

      // Load the read while the reset falls
      fork
        begin
          #(real'(RING_PERIOD_PS + offset_ps) / 1000.0);
          core_rst_n = 0;
          #(RESET_NS);
          core_rst_n = 1;
        end
      join_none
      #(RING_DRIVE_NS);
      ring_load_step();
      ring_exchange('0, FRAME, seen);

      // Check the old word or 0, refused aside
      word = read_status(seen) & ~REFUSED_MASK;
      if (word === old_word) begin
        old_reads++;
      end else if (word === '0) begin
        cleared_reads++;
      end else begin
        fail("status", $sformatf("%s: status field neither the old word nor 0, %0d of %0d set bits cleared", label,
                                 $countones(old_word & ~word), $countones(old_word)));
      end
      settle();
      end_point();
    end
    $display("%s %s: the read showed the old word at %0d points and 0 at %0d", stamp(), test_name, old_reads,
             cleared_reads);
  endtask
`endif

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
    $display("%s %s: clear of toggle_last %.0f ps late, copy %.0f ps late, accept %.0f ps late, clear of status_copy[63:32] %.0f ps late",
             stamp(), test_name, dut.u_core.u_ring_cdc.TOGGLE_CLEAR_LAG * 1000.0,
             dut.u_core.u_ring_cdc.COPY_LAG * 1000.0, dut.u_core.u_ring.ACCEPT_LAG * 1000.0,
             dut.u_core.u_ring_cdc.STATUS_CLEAR_LAG * 1000.0);
`else
    $display("%s %s: no skewed copies, every clear, copy and accept arrives at once", stamp(), test_name);
`endif
    power_up();

    // Take the sweep step, 5 ps across a core period and 50 ps across a ring
    // period, 1 ns for ring_sdo across a ring period, 5 ns for a write at the
    // first edge after the core reset, and 5 ps around the load edge of a read
    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = test_name == "ring_sdo_reset" ? 1000
              : test_name == "ring_reset_load" || test_name == "core_reset_load" ? 50
              : test_name == "core_reset_first_write" ? 5000 : 5;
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
      "core_reset_status_read": core_reset_status_read();
`endif
      "ring_sdo_reset": ring_sdo_reset();
      "core_reset_first_write": core_reset_first_write();
      "core_reset_stopped_write": core_reset_stopped_write();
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
