// Self-checking top-level testbench of qrx_dsp, replaying tests/cases/NAME vectors (+test=NAME,
// or +test=NAME,NAME,... to replay several in turn)
`timescale 1ns/1ps

module qrx_dsp_tb;

  // Run size
  localparam int MAX_CLK_LINES = 262144;
  localparam int MAX_PCLK_LINES = MAX_CLK_LINES / 10;
  localparam int SHOW_LIMIT = 10;

  // A start is taken as known only when adc_valid stayed low this many clk cycles after the
  // run bit was written (or rst_n was released). The run bit reaches the clk domain up to 37
  // edges later, and the start cycle itself is not visible at the ports.
  localparam int START_MARGIN = 150;

  // Timing loop step: samples held and pi_code at rest this many cycles before the step
  localparam int HOLD_LINES = 32;
  localparam int LOOP_WINDOW = 64;

  // Only a clk-domain reset may step pi_code, straight to this value. A clear ramps it.
  localparam logic [7:0] PI_CODE_RESET = 8'd128;

  // Register map
  localparam logic [10:0] CTRL_WORD = 11'h000;
  localparam logic [10:0] PILOT_WORD = 11'h003;
  localparam logic [10:0] ALIGN_STATE_WORD = 11'h007;
  localparam int MAX_SEGMENTS = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ADC side
  logic [9:0] adc_xi = '0;
  logic [9:0] adc_xq = '0;
  logic [9:0] adc_yi = '0;
  logic [9:0] adc_yq = '0;
  logic adc_valid = 1'b0;
  logic [7:0] pi_code;

  // Symbol side
  logic [15:0] sym_xi;
  logic [15:0] sym_xq;
  logic [15:0] sym_yi;
  logic [15:0] sym_yq;
  logic sym_pilot;
  logic sym_valid;
  logic [15:0] sym_count;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan, held off
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  qrx_dsp dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .adc_xi(adc_xi),
    .adc_xq(adc_xq),
    .adc_yi(adc_yi),
    .adc_yq(adc_yq),
    .adc_valid(adc_valid),
    .pi_code(pi_code),
    .sym_xi(sym_xi),
    .sym_xq(sym_xq),
    .sym_yi(sym_yi),
    .sym_yq(sym_yq),
    .sym_pilot(sym_pilot),
    .sym_valid(sym_valid),
    .sym_count(sym_count),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [135:0] clk_lines [MAX_CLK_LINES];
  logic [95:0] pclk_lines [MAX_PCLK_LINES];
  string test_name = "";
  real period = 1.0;
  int ratio = 10;
  int clk_count = 0;
  int pclk_count = 0;

  // Each vector set after the first starts from the state that the one before left, so the
  // first line of each domain is not compared: it still shows that state.
  int segments = 0;
  int segment_clk_start [MAX_SEGMENTS];
  int segment_pclk_start [MAX_SEGMENTS];

  // Results
  int mismatches = 0;
  int violations = 0;
  int clk_compared = 0;
  int pclk_compared = 0;
  bit setup_failed = 1'b0;
  bit clk_done = 1'b0;
  bit pclk_done = 1'b0;
  bit finished = 1'b0;

  // APB settings as written, and the start they arm
  bit run_written = 1'b0;
  bit parity_written = 1'b0;
  logic [4:0] offset_written = '0;
  bit armed = 1'b0;
  real arm_time = 0.0;
  real settings_time = 0.0;

  // Offsets that alignment commands may have moved the grid to since the start
  logic [31:0] align_offsets = '0;

  // Current start
  bit start_known = 1'b0;
  int start_line = 0;
  bit start_parity = 1'b0;
  logic [4:0] start_offset = '0;

  // Latency and window
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int unmeasured_symbols = 0;
  int symbol_count = 0;
  int first_symbol_line = 0;
  int last_symbol_line = 0;

  // Timing loop
  int loop_count = 0;
  int loop_max = 0;
  int hold_lines = 0;
  int steady_lines = 0;
  bit loop_measuring = 1'b0;
  int loop_from = 0;

  // Previous clk line
  bit previous_valid = 1'b0;
  logic [39:0] previous_sample = '0;
  logic [7:0] previous_pi_code = '0;
  bit previous_sym_valid = 1'b0;
  bit previous_rst_n = 1'b0;
  bit clk_reset_seen = 1'b0;
  bit pclk_reset_seen = 1'b0;
  bit clk_rules_on = 1'b0;
  bit pclk_rules_on = 1'b0;

  function automatic void mismatch(string domain, int cycle, string port, logic [31:0] expected, logic [31:0] seen);
    mismatches++;
    if (mismatches <= SHOW_LIMIT)
      $display("mismatch at %s cycle %0d: %s expected 0x%0h seen 0x%0h", domain, cycle, port, expected, seen);
  endfunction

  function automatic void broken(string domain, int cycle, string rule);
    violations++;
    if (violations <= SHOW_LIMIT)
      $display("rule error at %s cycle %0d: %s", domain, cycle, rule);
  endfunction

  function automatic void compare(string domain, int cycle, string port, logic [31:0] expected, logic [31:0] seen);
    if (seen !== expected)
      mismatch(domain, cycle, port, expected, seen);
  endfunction

  // Clock generation
  task automatic run_clk();
    forever #(period / 2.0) clk = ~clk;
  endtask

  task automatic run_pclk();
    #(0.75 * period) pclk = 1'b1;
    forever #(ratio / 2.0 * period) pclk = ~pclk;
  endtask

  // Vector files
  function automatic void load_segment(string name);
    string base;
    int file;
    int scanned;
    int lines;

    base = {"tests/cases/", name};
    if (ratio != 10)
      base = $sformatf("tests/cases/ratio_%0d/%s", ratio, name);
    if (segments == MAX_SEGMENTS) begin
      $display("error: more than %0d vector sets in one run", MAX_SEGMENTS);
      setup_failed = 1'b1;
      return;
    end
    file = $fopen({base, ".len"}, "r");
    if (file == 0) begin
      $display("error: cannot read %s.len", base);
      setup_failed = 1'b1;
      return;
    end
    scanned = $fscanf(file, "%d", lines);
    $fclose(file);
    if (scanned != 1 || lines < ratio || lines % ratio != 0 || clk_count + lines > MAX_CLK_LINES
        || pclk_count + lines / ratio > MAX_PCLK_LINES) begin
      $display("error: %s.len gives no line count that is a multiple of %0d between %0d and %0d",
               base, ratio, ratio, MAX_CLK_LINES - clk_count);
      setup_failed = 1'b1;
      return;
    end
    segment_clk_start[segments] = clk_count;
    segment_pclk_start[segments] = pclk_count;
    segments++;

    $readmemh({base, ".clk.hex"}, clk_lines, clk_count);
    $readmemh({base, ".pclk.hex"}, pclk_lines, pclk_count);
    for (int i = clk_count; i < clk_count + lines; i++) begin
      if (clk_lines[i][2:0] != 3'd0) begin
        $display("error: %s.clk.hex has no valid line %0d", base, i - clk_count);
        setup_failed = 1'b1;
        return;
      end
    end
    for (int j = pclk_count; j < pclk_count + lines / ratio; j++) begin
      if (pclk_lines[j][11:0] != 12'd0) begin
        $display("error: %s.pclk.hex has no valid line %0d", base, j - pclk_count);
        setup_failed = 1'b1;
        return;
      end
    end
    clk_count += lines;
    pclk_count += lines / ratio;
  endfunction

  function automatic void load_vectors();
    int from;

    // Every real line has its low bits at zero, so a line left at all ones was not in a file.
    foreach (clk_lines[i]) clk_lines[i] = '1;
    foreach (pclk_lines[i]) pclk_lines[i] = '1;
    from = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        if (k == from) begin
          $display("error: empty name in +test=%s", test_name);
          setup_failed = 1'b1;
          return;
        end
        load_segment(test_name.substr(from, k - 1));
        if (setup_failed)
          return;
        from = k + 1;
      end
    end
  endfunction

  function automatic bit segment_start(int line, bit pclk_domain);
    for (int k = 1; k < segments; k++)
      if (line == (pclk_domain ? segment_pclk_start[k] : segment_clk_start[k]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Start rule: the first sample with adc_valid = 1 after the run bit has taken effect, taken
  // while pi_code stands at 128
  function automatic void track_start(int i, logic [135:0] line);
    real capture_time;

    capture_time = $realtime + period / 2.0;
    if (!line[134]) begin
      start_known = 1'b0;
      armed = 1'b0;
    end else if (!previous_rst_n && run_written) begin
      armed = 1'b1;
      arm_time = capture_time;
    end
    if (line[134] && line[133] && armed && capture_time > arm_time
        && pi_code == PI_CODE_RESET) begin
      armed = 1'b0;
      start_line = i;
      start_parity = parity_written;
      start_offset = offset_written;
      align_offsets = '0;
      start_known = capture_time - arm_time >= START_MARGIN * period
                    && capture_time - settings_time >= START_MARGIN * period;
      if (!start_known)
        $display("note: start at clk cycle %0d too soon after the run bit, not measured", i);
    end
  endfunction

  // Latency from the cycle in which a slot's first sample is at the pins to its symbol, or -1
  // when the slot would come after the symbol
  function automatic int latency_with(int i, logic [4:0] offset);
    longint first_line;
    longint slot;

    first_line = longint'(start_line) + start_parity;
    slot = (longint'(sym_count) + offset) % 65536;
    if (first_line + 2 * slot > i)
      return -1;
    while (first_line + 2 * (slot + 65536) <= i)
      slot += 65536;
    return int'(i - first_line - 2 * slot);
  endfunction

  // After an alignment the count follows the new offset, which must be one that a command
  // carried and must give the same latency.
  function automatic void measure_symbol(int i);
    int latency;
    logic [31:0] offsets;
    int o;

    if (!sym_valid)
      return;
    if (symbol_count == 0)
      first_symbol_line = i;
    symbol_count++;
    last_symbol_line = i;
    if (!start_known || i <= start_line) begin
      unmeasured_symbols++;
      return;
    end

    latency = latency_with(i, start_offset);
    offsets = latency_count > 0 && latency != latency_min ? align_offsets : '0;
    o = 0;
    while (offsets != 0) begin
      if (offsets[0] && latency_with(i, 5'(o)) == latency_min) begin
        start_offset = 5'(o);
        latency = latency_min;
      end
      offsets = offsets >> 1;
      o++;
    end
    if (latency < 0) begin
      broken("clk", i, $sformatf("valid symbol with count %0d comes before its slot", sym_count));
      return;
    end
    if (latency_count == 0 || latency < latency_min)
      latency_min = latency;
    if (latency_count == 0 || latency > latency_max)
      latency_max = latency;
    latency_count++;
  endfunction

  // Timing loop: from the first sample that differs after a hold to the first pi_code step
  function automatic void measure_loop(int i, logic [135:0] line);
    logic [39:0] sample;
    bit valid;

    sample = line[132:93];
    valid = line[133] && line[134];
    steady_lines = pi_code == previous_pi_code ? steady_lines + 1 : 0;

    if (loop_measuring) begin
      if (pi_code != previous_pi_code) begin
        loop_measuring = 1'b0;
        loop_count++;
        if (i - loop_from > loop_max)
          loop_max = i - loop_from;
      end else if (i - loop_from > LOOP_WINDOW) begin
        loop_measuring = 1'b0;
        $display("note: pi_code did not move within %0d cycles of the step at clk cycle %0d", LOOP_WINDOW, loop_from);
      end
    end

    // Either phase counts, because the middle sample also enters the Gardner error.
    if (!loop_measuring && valid && previous_valid && sample != previous_sample
        && hold_lines >= HOLD_LINES && steady_lines >= HOLD_LINES && start_known) begin
      loop_measuring = 1'b1;
      loop_from = i;
    end

    hold_lines = valid && previous_valid && sample == previous_sample ? hold_lines + 1 : int'(valid);
    previous_valid = valid;
    previous_sample = sample;
  endfunction

  // Port rules of the clk domain
  function automatic void check_clk_rules(int i);
    int step;

    if (sym_valid && previous_sym_valid)
      broken("clk", i, "sym_valid high in two consecutive cycles");
    if (!sym_valid && (sym_xi != 0 || sym_xq != 0 || sym_yi != 0 || sym_yq != 0))
      broken("clk", i, "symbol data nonzero while sym_valid is low");
    step = int'(pi_code) - int'(previous_pi_code);
    if ((step > 1 || step < -1) && !(pi_code == PI_CODE_RESET && !previous_rst_n))
      broken("clk", i, $sformatf("pi_code moved from %0d to %0d in one cycle", previous_pi_code, pi_code));
  endfunction

  // Each line is driven by its domain's process and checked 1 ps later by a separate block
  event clk_driven;
  event pclk_driven;
  int clk_at = 0;
  int pclk_at = 0;

  task automatic drive_clk_domain();
    logic [135:0] line;

    for (int i = 0; i < clk_count; i++) begin
      @(negedge clk);
      line = clk_lines[i];
      rst_n = line[134];
      adc_valid = line[133];
      adc_xi = line[132:123];
      adc_xq = line[122:113];
      adc_yi = line[112:103];
      adc_yq = line[102:93];
      #0.001;
      clk_at = i;
      -> clk_driven;
    end
    #(period / 4.0);
  endtask

  function automatic void check_clk_line(int i);
    logic [135:0] line;

    line = clk_lines[i];
    if (line[135] && !segment_start(i, 1'b0)) begin
      clk_compared++;
      compare("clk", i, "pi_code", 32'(line[92:85]), 32'(pi_code));
      compare("clk", i, "sym_valid", 32'(line[84]), 32'(sym_valid));
      compare("clk", i, "sym_pilot", 32'(line[83]), 32'(sym_pilot));
      compare("clk", i, "sym_count", 32'(line[82:67]), 32'(sym_count));
      compare("clk", i, "sym_xi", 32'(line[66:51]), 32'(sym_xi));
      compare("clk", i, "sym_xq", 32'(line[50:35]), 32'(sym_xq));
      compare("clk", i, "sym_yi", 32'(line[34:19]), 32'(sym_yi));
      compare("clk", i, "sym_yq", 32'(line[18:3]), 32'(sym_yq));
    end

    // Outputs are judged from the first release of rst_n, once the reset has acted.
    if (!line[134])
      clk_reset_seen = 1'b1;
    else if (clk_reset_seen)
      clk_rules_on = 1'b1;
    if (clk_rules_on) begin
      check_clk_rules(i);
      measure_symbol(i);
    end

    // The outputs of this line precede its inputs, so the start is tracked last.
    measure_loop(i, line);
    track_start(i, line);

    previous_pi_code = pi_code;
    previous_sym_valid = sym_valid;
    previous_rst_n = line[134];
  endfunction

  task automatic drive_pclk_domain();
    logic [95:0] line;

    for (int j = 0; j < pclk_count; j++) begin
      @(negedge pclk);
      line = pclk_lines[j];
      presetn = line[94];
      apb_psel = line[93];
      apb_penable = line[92];
      apb_pwrite = line[91];
      apb_paddr = line[90:78];
      apb_pwdata = line[77:46];
      #0.001;
      pclk_at = j;
      -> pclk_driven;
    end
    #(period / 4.0);
  endtask

  function automatic void check_pclk_line(int j);
    logic [95:0] line;
    bit completing;

    line = pclk_lines[j];
    if (line[95] && !segment_start(j, 1'b1)) begin
      pclk_compared++;
      compare("pclk", j, "apb_prdata", line[45:14], apb_prdata);
      compare("pclk", j, "apb_pready", 32'(line[13]), 32'(apb_pready));
      compare("pclk", j, "apb_pslverr", 32'(line[12]), 32'(apb_pslverr));
    end

    completing = apb_psel && apb_penable && apb_pready;
    if (!presetn)
      pclk_reset_seen = 1'b1;
    else if (pclk_reset_seen)
      pclk_rules_on = 1'b1;
    if (pclk_rules_on) begin
      if (apb_prdata != 0 && !(completing && !apb_pwrite))
        broken("pclk", j, $sformatf("apb_prdata 0x%0h outside a completing read", apb_prdata));
      if (apb_pslverr && !completing)
        broken("pclk", j, "apb_pslverr outside a completing transfer");
    end

    // Settings that place the start, taking effect at the next pclk edge
    if (!presetn) begin
      run_written = 1'b0;
      parity_written = 1'b0;
      offset_written = '0;
      armed = 1'b0;
      settings_time = $realtime;
    end else if (completing && apb_pwrite && !apb_pslverr) begin
      if (apb_paddr[12:2] == CTRL_WORD) begin
        if (apb_pwdata[0] && !run_written) begin
          armed = 1'b1;
          arm_time = $realtime + ratio / 2.0 * period;
        end
        if (!apb_pwdata[0])
          armed = 1'b0;
        run_written = apb_pwdata[0];
        parity_written = apb_pwdata[1];
        settings_time = $realtime + ratio / 2.0 * period;
      end
      if (apb_paddr[12:2] == PILOT_WORD) begin
        offset_written = apb_pwdata[4:0];
        settings_time = $realtime + ratio / 2.0 * period;
      end
      if (apb_paddr[12:2] == ALIGN_STATE_WORD)
        align_offsets[apb_pwdata[20:16]] = 1'b1;
    end
  endfunction

  always @(clk_driven)
    check_clk_line(clk_at);

  always @(pclk_driven)
    check_pclk_line(pclk_at);

  function automatic void report();
    bit failed;

    failed = mismatches != 0 || violations != 0;
    $display("test %s: %0d clk and %0d pclk cycles, %0d and %0d compared, %0d mismatches, %0d rule errors",
             test_name, clk_count, pclk_count, clk_compared, pclk_compared, mismatches, violations);
    if (clk_compared + pclk_compared == 0) begin
      $display("error: no line of the vectors is marked for comparison");
      failed = 1'b1;
    end
    if (!clk_rules_on || !pclk_rules_on) begin
      $display("error: rst_n or presetn was never released after a reset, so the port rules were not checked");
      failed = 1'b1;
    end

    // Only the workload carries sustained traffic, so only its window stands for throughput.
    if (test_name == "workload" && symbol_count > 0) begin
      $display("FIGURE window_symbols %0d", symbol_count);
      $display("FIGURE window_cycles %0d", last_symbol_line - first_symbol_line + 2);
    end
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) begin
        $display("error: latency not constant, %0d to %0d cycles", latency_min, latency_max);
        failed = 1'b1;
      end
    end
    if (unmeasured_symbols > 0)
      $display("note: %0d of %0d valid symbols had no known start", unmeasured_symbols, symbol_count);
    if (loop_count > 0)
      $display("FIGURE timing_loop_cycles %0d", loop_max);

    if (test_name == "workload") begin
      if (symbol_count == 0 || latency_count == 0) begin
        $display("error: the workload measured no window or latency");
        failed = 1'b1;
      end
      if (loop_count == 0) begin
        $display("error: the workload measured no timing loop step");
        failed = 1'b1;
      end
    end

    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
  endfunction

  // Setup, then one process per domain. They stay separate processes to keep each one's
  // generated code small.
  bit loaded = 1'b0;

  initial begin
    // The first +period_ns counts, so a run's own period wins over the one that sign-off
    // appends at the end
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("ratio=%d", ratio))
      ratio = 10;
    if (ratio < 1) begin
      $display("error: +ratio=%0d is not a pclk-to-clk ratio", ratio);
      setup_failed = 1'b1;
    end else if (!$value$plusargs("test=%s", test_name)) begin
      $display("error: no +test=NAME");
      setup_failed = 1'b1;
    end else begin
      load_vectors();
    end
    if (setup_failed) begin
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
  end

  initial begin
    wait (loaded);
    run_clk();
  end

  initial begin
    wait (loaded);
    run_pclk();
  end

  initial begin
    wait (loaded);
    drive_pclk_domain();
    pclk_done = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((clk_count + 200) * period);
    if (!finished) begin
      $display("error: timed out after %0d clk cycles", clk_count + 200);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    wait (loaded);
    drive_clk_domain();
    clk_done = 1'b1;
  end

  initial begin
    wait (clk_done && pclk_done);
    finished = 1'b1;
    report();
    $finish;
  end

endmodule
