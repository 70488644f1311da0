// Lock-step comparison of qrx_dsp with release 1.2's RTL (release12_qrx_dsp) on seeded random traffic
`timescale 1ns/1ps

module lockstep_tb;

  // Run size
  localparam int SHOW_LIMIT = 20;
  localparam int STOP_AFTER = 200;
  localparam int FIRST_TRAFFIC = 2500;

  // Minimum reset lengths of the specification
  localparam int RST_N_CYCLES = 40;
  localparam int PRESETN_CYCLES = 4;

  // Register map
  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] LOOP = 13'h008;
  localparam logic [12:0] PILOT = 13'h00C;
  localparam logic [12:0] SEED = 13'h010;
  localparam logic [12:0] COARSE_FREQ = 13'h014;
  localparam logic [12:0] SNU_SCALE = 13'h018;
  localparam logic [12:0] ALIGN_STATE = 13'h01C;
  localparam logic [12:0] ALIGN_INDEX = 13'h020;
  localparam logic [12:0] COEF = 13'h040;
  localparam logic [12:0] HIST = 13'h1000;

  // Outputs are compared this long after each rising edge, when nothing else moves.
  localparam real CLK_SETTLE = 0.25;
  localparam real PCLK_SETTLE = 1.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Shared inputs
  logic [9:0]  adc_xi = '0;
  logic [9:0]  adc_xq = '0;
  logic [9:0]  adc_yi = '0;
  logic [9:0]  adc_yq = '0;
  logic        adc_valid = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // Outputs of release 1.2
  logic [7:0]  ref_pi_code;
  logic [15:0] ref_sym_xi;
  logic [15:0] ref_sym_xq;
  logic [15:0] ref_sym_yi;
  logic [15:0] ref_sym_yq;
  logic        ref_sym_pilot;
  logic        ref_sym_valid;
  logic [15:0] ref_sym_count;
  logic [31:0] ref_apb_prdata;
  logic        ref_apb_pready;
  logic        ref_apb_pslverr;
  logic [7:0]  ref_scan_out;

  // Outputs of the design under test
  logic [7:0]  dut_pi_code;
  logic [15:0] dut_sym_xi;
  logic [15:0] dut_sym_xq;
  logic [15:0] dut_sym_yi;
  logic [15:0] dut_sym_yq;
  logic        dut_sym_pilot;
  logic        dut_sym_valid;
  logic [15:0] dut_sym_count;
  logic [31:0] dut_apb_prdata;
  logic        dut_apb_pready;
  logic        dut_apb_pslverr;
  logic [7:0]  dut_scan_out;

  release12_qrx_dsp u_reference (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .adc_xi      (adc_xi),
    .adc_xq      (adc_xq),
    .adc_yi      (adc_yi),
    .adc_yq      (adc_yq),
    .adc_valid   (adc_valid),
    .pi_code     (ref_pi_code),
    .sym_xi      (ref_sym_xi),
    .sym_xq      (ref_sym_xq),
    .sym_yi      (ref_sym_yi),
    .sym_yq      (ref_sym_yq),
    .sym_pilot   (ref_sym_pilot),
    .sym_valid   (ref_sym_valid),
    .sym_count   (ref_sym_count),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (ref_apb_prdata),
    .apb_pready  (ref_apb_pready),
    .apb_pslverr (ref_apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out)
  );

  qrx_dsp u_design (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .adc_xi      (adc_xi),
    .adc_xq      (adc_xq),
    .adc_yi      (adc_yi),
    .adc_yq      (adc_yq),
    .adc_valid   (adc_valid),
    .pi_code     (dut_pi_code),
    .sym_xi      (dut_sym_xi),
    .sym_xq      (dut_sym_xq),
    .sym_yi      (dut_sym_yi),
    .sym_yq      (dut_sym_yq),
    .sym_pilot   (dut_sym_pilot),
    .sym_valid   (dut_sym_valid),
    .sym_count   (dut_sym_count),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (dut_apb_prdata),
    .apb_pready  (dut_apb_pready),
    .apb_pslverr (dut_apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

  // Random numbers
  // Each process draws from its own generator, so that the traffic of one seed does not
  // depend on how the simulator orders processes within a time step.
  int unsigned seed = 1;
  logic [63:0] host_state = '0;
  logic [63:0] adc_state = '0;

  localparam logic [63:0] MULTIPLIER = 64'h5851_f42d_4c95_7f2d;
  localparam logic [63:0] INCREMENT = 64'h1405_7b7e_f767_814f;

  function automatic logic [31:0] host_random();
    host_state = host_state * MULTIPLIER + INCREMENT;
    return 32'(host_state >> 29);
  endfunction

  function automatic logic [31:0] adc_random();
    adc_state = adc_state * MULTIPLIER + INCREMENT;
    return 32'(adc_state >> 29);
  endfunction

  function automatic int host_draw(int low, int high);
    return low + int'(host_random() % 32'(high - low + 1));
  endfunction

  function automatic int adc_draw(int low, int high);
    return low + int'(adc_random() % 32'(high - low + 1));
  endfunction

  function automatic bit host_chance(int percent);
    return host_draw(0, 99) < percent;
  endfunction

  // Results
  int mismatches = 0;
  int clk_edges = 0;
  int pclk_edges = 0;
  bit setup_done = 1'b0;
  bit finished = 1'b0;

  // Events
  int symbols = 0;
  int pilot_symbols = 0;
  int runs_started = 0;
  int runs_stopped = 0;
  int clk_resets = 0;
  int pclk_resets = 0;
  int both_resets = 0;
  int settings_changes = 0;
  int align_commands = 0;
  int align_armed = 0;
  int align_dropped = 0;
  int grid_switches = 0;
  int hold_sets = 0;
  int hold_clears = 0;
  int holds_across_clk_reset = 0;
  int holds_across_pclk_reset = 0;
  int hold_starts = 0;
  int hold_lost_in_reset = 0;
  int pilot_updates = 0;
  int pilot_updates_held = 0;
  int frequency_loads = 0;
  int register_reads = 0;
  int history_reads = 0;
  int error_responses = 0;
  int gap_samples = 0;
  int noise_samples = 0;
  int reset_reads = 0;

  // Comparison
  function automatic void compare(string domain, int edge_count, string port, logic [31:0] expected, logic [31:0] seen);
    if (seen !== expected) begin
      mismatches++;
      if (mismatches <= SHOW_LIMIT)
        $display("MISMATCH at %0.3f ns, %s edge %0d: %s release 1.2 0x%0h, design 0x%0h",
                 $realtime, domain, edge_count, port, expected, seen);
    end
  endfunction

  always @(posedge clk) begin
    #(CLK_SETTLE);
    clk_edges++;
    compare("clk", clk_edges, "pi_code", 32'(ref_pi_code), 32'(dut_pi_code));
    compare("clk", clk_edges, "sym_xi", 32'(ref_sym_xi), 32'(dut_sym_xi));
    compare("clk", clk_edges, "sym_xq", 32'(ref_sym_xq), 32'(dut_sym_xq));
    compare("clk", clk_edges, "sym_yi", 32'(ref_sym_yi), 32'(dut_sym_yi));
    compare("clk", clk_edges, "sym_yq", 32'(ref_sym_yq), 32'(dut_sym_yq));
    compare("clk", clk_edges, "sym_pilot", 32'(ref_sym_pilot), 32'(dut_sym_pilot));
    compare("clk", clk_edges, "sym_valid", 32'(ref_sym_valid), 32'(dut_sym_valid));
    compare("clk", clk_edges, "sym_count", 32'(ref_sym_count), 32'(dut_sym_count));
    compare("clk", clk_edges, "scan_out", 32'(ref_scan_out), 32'(dut_scan_out));
    if (ref_sym_valid) begin
      symbols++;
      if (ref_sym_pilot)
        pilot_symbols++;
    end
  end

  always @(posedge pclk) begin
    #(PCLK_SETTLE);
    pclk_edges++;
    compare("pclk", pclk_edges, "apb_prdata", ref_apb_prdata, dut_apb_prdata);
    compare("pclk", pclk_edges, "apb_pready", 32'(ref_apb_pready), 32'(dut_apb_pready));
    compare("pclk", pclk_edges, "apb_pslverr", 32'(ref_apb_pslverr), 32'(dut_apb_pslverr));
    compare("pclk", pclk_edges, "scan_out", 32'(ref_scan_out), 32'(dut_scan_out));
  end

  // Release 1.2's own decisions, counted to show that the traffic reached them
  always @(posedge clk) begin
    if (u_reference.u_datapath.u_pol_equalizer.update_1)
      pilot_updates++;
    if (u_reference.u_datapath.u_pol_equalizer.eq_strobe && u_reference.u_datapath.u_pol_equalizer.eq_pilot
        && u_reference.u_datapath.u_pol_equalizer.eq_slot_valid && u_reference.u_datapath.u_pol_equalizer.cfg_lms_hold
        && !u_reference.u_datapath.u_pol_equalizer.clear)
      pilot_updates_held++;
    if (u_reference.grid_switch)
      grid_switches++;
    if (u_reference.freq_word_load)
      frequency_loads++;
  end

  // Clocks
  // Every pclk edge falls on an odd picosecond and every clk edge on an even one, so the two
  // never meet in one time step, where a gated clock could order them differently in the
  // two designs. The period is slightly off 10 ns so that the phase between them drifts.
  int pclk_half_ps = 5000;
  int pclk_phase_ps = 751;

  initial begin
    wait (setup_done);
    forever #0.5 clk = ~clk;
  end

  initial begin
    wait (setup_done);
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      pclk = ~pclk;
      #(real'(pclk_half_ps) / 1000.0);
    end
  end

  // ADC traffic
  // The lanes carry random symbols at two samples per symbol, every 32nd a stronger QPSK
  // symbol, with a slow carrier rotation, polarization mixing and noise. The host sets
  // episodes of adc_valid gaps and of full-range noise.
  int gap_percent = 0;
  bit noise_burst = 1'b0;
  int gap_left = 0;
  int symbol_index = 0;
  bit sample_phase = 1'b0;
  real carrier = 0.0;
  real carrier_step = 0.0;
  real mixing = 0.0;
  real current [4];
  real previous [4];

  function automatic logic [9:0] adc_code(real value);
    int level;

    level = int'(value) + adc_draw(-12, 12);
    if (level > 511)
      level = 511;
    if (level < -512)
      level = -512;
    return 10'(level);
  endfunction

  function automatic void next_symbol();
    real x_re;
    real x_im;
    real y_re;
    real y_im;
    real c;
    real s;
    real level;

    previous = current;
    symbol_index++;
    if (symbol_index % 32 == 7) begin
      level = 200.0;
      x_re = adc_draw(0, 1) ? level : -level;
      x_im = adc_draw(0, 1) ? level : -level;
      y_re = adc_draw(0, 1) ? level : -level;
      y_im = adc_draw(0, 1) ? level : -level;
    end else begin
      x_re = real'(adc_draw(-90, 90) + adc_draw(-90, 90));
      x_im = real'(adc_draw(-90, 90) + adc_draw(-90, 90));
      y_re = real'(adc_draw(-90, 90) + adc_draw(-90, 90));
      y_im = real'(adc_draw(-90, 90) + adc_draw(-90, 90));
    end

    // carrier rotation, then a fixed polarization mix
    carrier += carrier_step;
    c = $cos(carrier);
    s = $sin(carrier);
    current[0] = x_re * c - x_im * s;
    current[1] = x_re * s + x_im * c;
    current[2] = y_re * c - y_im * s;
    current[3] = y_re * s + y_im * c;
    c = $cos(mixing);
    s = $sin(mixing);
    x_re = current[0];
    x_im = current[1];
    current[0] = c * x_re - s * current[2];
    current[1] = c * x_im - s * current[3];
    current[2] = s * x_re + c * current[2];
    current[3] = s * x_im + c * current[3];
  endfunction

  function automatic void drive_sample();
    real value [4];

    if (!sample_phase)
      next_symbol();
    for (int lane = 0; lane < 4; lane++)
      value[lane] = sample_phase ? current[lane] : 0.5 * (current[lane] + previous[lane]);
    sample_phase = !sample_phase;

    if (noise_burst) begin
      noise_samples++;
      for (int lane = 0; lane < 4; lane++)
        value[lane] = real'(adc_draw(-700, 700));
    end
    adc_xi = adc_code(value[0]);
    adc_xq = adc_code(value[1]);
    adc_yi = adc_code(value[2]);
    adc_yq = adc_code(value[3]);

    if (gap_left == 0 && gap_percent > 0 && adc_draw(0, 999) < gap_percent)
      gap_left = adc_draw(1, 100);
    adc_valid = gap_left == 0;
    if (gap_left > 0) begin
      gap_left--;
      gap_samples++;
    end
  endfunction

  initial begin
    wait (setup_done);
    forever begin
      @(negedge clk);
      drive_sample();
    end
  end

  // Resets
  task automatic pulse_rst_n(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // APB host
  // Every host task starts and ends at a falling pclk edge. The host follows release 1.2's
  // responses, and the comparison flags any response in which the design differs.
  int pclk_count = 0;

  always @(posedge pclk)
    pclk_count++;

  task automatic idle(int cycles);
    apb_psel = 1'b0;
    repeat (cycles) @(negedge pclk);
  endtask

  // One process carries out every transfer, because Verilator copies a task that waits into
  // each of its callers. With the bus cycle in every caller the model took three times as
  // long to compile.
  bit          bus_request = 1'b0;
  bit          bus_write = 1'b0;
  logic [12:0] bus_address = '0;
  logic [31:0] bus_data = '0;
  logic [31:0] bus_read_data = '0;
  bit          bus_error = 1'b0;

  initial begin
    bit ready;

    forever begin
      wait (bus_request);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = bus_write;
      apb_paddr = bus_address | 13'(host_draw(0, 3));
      apb_pwdata = bus_write ? bus_data : host_random();
      @(negedge pclk);
      apb_penable = 1'b1;
      do begin
        #(PCLK_SETTLE);
        ready = ref_apb_pready;
        bus_read_data = ref_apb_prdata;
        bus_error = ref_apb_pslverr;
        @(negedge pclk);
      end while (!ready);
      if (bus_error)
        error_responses++;

      // either a back-to-back transfer follows, or the bus goes idle with stale address and data
      apb_penable = 1'b0;
      if (host_chance(70)) begin
        apb_psel = 1'b0;
        @(negedge pclk);
      end
      bus_request = 1'b0;
    end
  end

  task automatic transfer(bit write, logic [12:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output bit error);
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_request = 1'b1;
    wait (!bus_request);
    read_data = bus_read_data;
    error = bus_error;
  endtask

  task automatic write_register(logic [12:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;

    transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic read_register(logic [12:0] address, output logic [31:0] read_data);
    bit error;

    transfer(1'b0, address, 32'd0, read_data, error);
    register_reads++;
  endtask

  // Settings as written, so that a live change rewrites a register whole
  bit          run = 1'b0;
  bit          parity = 1'b0;
  bit          hold = 1'b0;
  logic [3:0]  ted_kp = 4'd8;
  logic [3:0]  ted_ki = 4'd0;
  logic [3:0]  lms_shift = 4'd6;
  logic [4:0]  pilot_offset = '0;
  logic [11:0] pilot_amplitude = 12'd1024;
  logic [15:0] snu_scale = 16'd256;

  function automatic logic [31:0] ctrl_word();
    return {29'd0, hold, parity, run};
  endfunction

  task automatic write_ctrl();
    write_register(CTRL, ctrl_word());
  endtask

  task automatic write_live_settings();
    write_register(LOOP, {20'd0, lms_shift, ted_ki, ted_kp});
    write_register(PILOT, {4'd0, pilot_amplitude, 11'd0, pilot_offset});
    write_register(SNU_SCALE, {16'd0, snu_scale});
  endtask

  function automatic void draw_live_settings();
    ted_kp = 4'(host_draw(6, 10));
    ted_ki = host_chance(50) ? 4'd0 : 4'(host_draw(11, 15));
    lms_shift = 4'(host_draw(3, 9));
    pilot_amplitude = 12'(host_draw(400, 2047));
    snu_scale = 16'(host_draw(100, 2000));
  endfunction

  // Settings taken at the start: offset, seed, coarse word and initial coefficients
  task automatic write_start_settings();
    int diagonal;

    pilot_offset = 5'(host_draw(0, 31));
    write_register(PILOT, {4'd0, pilot_amplitude, 11'd0, pilot_offset});
    write_register(SEED, 32'(host_draw(0, 65535)));
    write_register(COARSE_FREQ, 32'(24'(host_draw(-16384, 16384))));
    for (int filter = 0; filter < 4; filter++) begin
      diagonal = filter == 0 || filter == 3;
      write_register(COEF + 13'(16 * filter),
                     {4'd0, 12'(host_draw(-60, 60)), 4'd0, 12'(diagonal ? host_draw(900, 1100) : host_draw(-80, 80))});
    end
  endtask

  task automatic configure_and_run();
    draw_live_settings();
    write_live_settings();
    write_start_settings();
    parity = host_chance(50);
    run = 1'b1;
    write_ctrl();
    runs_started++;
  endtask

  // Background host activity for about this many pclk cycles
  task automatic host_traffic(int cycles);
    int last_cycle;
    int choice;
    logic [31:0] data;
    logic [12:0] row_address;

    last_cycle = pclk_count + cycles;
    while (pclk_count < last_cycle) begin
      choice = host_draw(0, 99);
      if (choice < 45) begin
        idle(host_draw(1, 20));
      end else if (choice < 62) begin
        case (host_draw(0, 10))
          0: read_register(CTRL, data);
          1, 2, 3: read_register(STATUS, data);
          4: read_register(LOOP, data);
          5: read_register(PILOT, data);
          6: read_register(SEED, data);
          7: read_register(COARSE_FREQ, data);
          8: read_register(SNU_SCALE, data);
          9: read_register(ALIGN_STATE, data);
          default: read_register(COEF + 13'(4 * host_draw(0, 15)), data);
        endcase
      end else if (choice < 85) begin
        row_address = HIST + 13'(host_draw(0, 511) * 8);
        read_register(row_address, data);
        if (host_chance(20))
          read_register(HIST + 13'(host_draw(0, 511) * 8), data);
        if (host_chance(90))
          read_register(row_address + 13'd4, data);
        history_reads++;
      end else if (choice < 90) begin
        write_register(host_chance(50) ? HIST + 13'(host_draw(0, 1023) * 4) : 13'(host_draw(9, 15) * 4),
                       host_random());
        read_register(13'(host_draw(0, 1023) * 4) | 13'h0800, data);
      end else if (choice < 95) begin
        write_register(STATUS, 32'(host_draw(0, 3)));
      end else begin
        draw_live_settings();
        write_live_settings();
        settings_changes++;
      end
    end
  endtask

  // Reads from 0 to 7 pclk cycles after a reset is asserted meet the reset, wait through it or
  // come in the first cycles after it.
  task automatic reads_around_reset(int gap);
    logic [31:0] data;

    idle(gap);
    reset_reads++;
    read_register(host_chance(50) ? STATUS : HIST + 13'(host_draw(0, 511) * 8), data);
    read_register(HIST + 13'(host_draw(0, 511) * 8), data);
    read_register(CTRL, data);
  endtask

  // Episodes
  task automatic stop_and_restart();
    run = 1'b0;
    write_ctrl();
    runs_stopped++;
    host_traffic(host_draw(2, 40));
    if (host_chance(50))
      write_start_settings();
    parity = host_chance(50);
    run = 1'b1;
    write_ctrl();
    runs_started++;
  endtask

  task automatic clk_reset_alone();
    fork
      pulse_rst_n(RST_N_CYCLES);
    join_none
    clk_resets++;
    reads_around_reset(host_draw(0, 3));
  endtask

  task automatic pclk_reset_alone();
    fork
      pulse_presetn(PRESETN_CYCLES);
    join_none
    pclk_resets++;
    reads_around_reset(host_draw(0, 7));
    run = 1'b0;
    hold = 1'b0;
    host_traffic(host_draw(5, 60));
    configure_and_run();
  endtask

  // Mostly together, otherwise one starts while the other is on
  task automatic resets_together();
    int delay;

    delay = host_chance(50) ? 0 : host_draw(1, 30);
    if (host_chance(50)) begin
      fork
        pulse_rst_n(RST_N_CYCLES);
        begin
          #(real'(delay));
          pulse_presetn(PRESETN_CYCLES);
        end
      join_none
    end else begin
      fork
        pulse_presetn(PRESETN_CYCLES);
        begin
          #(real'(delay));
          pulse_rst_n(RST_N_CYCLES);
        end
      join_none
    end
    both_resets++;
    reads_around_reset(host_draw(0, 7));
    run = 1'b0;
    hold = 1'b0;
    host_traffic(host_draw(5, 60));
    configure_and_run();
  endtask

  task automatic change_settings();
    draw_live_settings();
    write_live_settings();
    settings_changes++;
  endtask

  // The pilot now at the input is about 251 slots past the one at the output. A lead of 5 to
  // 100 pilots arms the command. A lead of 0 or less, or of 140 or more, has it dropped.
  task automatic align_command(int lead);
    logic [7:0] index;
    logic [31:0] status;

    write_register(ALIGN_STATE, {11'd0, 5'(host_draw(0, 31)), 16'(host_draw(0, 65535))});
    index = 8'((int'(ref_sym_count) + 251) / 32 + lead);
    write_register(ALIGN_INDEX, {24'd0, index});
    align_commands++;
    idle(6);
    read_register(STATUS, status);
    if (status[4])
      align_armed++;
    if (status[5])
      align_dropped++;
  endtask

  // An armed command, sometimes replaced by another, is left to fire, then a dropped one
  task automatic alignment();
    int lead;

    lead = host_draw(5, 100);
    align_command(lead);
    if (host_chance(30)) begin
      host_traffic(host_draw(5, 30));
      lead = host_draw(5, 100);
      align_command(lead);
    end
    host_traffic(7 * lead + 50);
    align_command(host_chance(50) ? host_draw(-3, 0) : host_draw(140, 250));
  endtask

  task automatic hold_and_release();
    hold = 1'b1;
    write_ctrl();
    hold_sets++;
    host_traffic(host_draw(150, 450));
    hold = 1'b0;
    write_ctrl();
    hold_clears++;
  endtask

  // The pclk side clears the hold while it sees the clk domain in reset, and a CTRL write
  // that completes then loses its hold bit.
  task automatic hold_across_clk_reset();
    logic [31:0] data;

    hold = 1'b1;
    write_ctrl();
    hold_sets++;
    host_traffic(host_draw(30, 120));
    fork
      pulse_rst_n(RST_N_CYCLES);
    join_none
    clk_resets++;
    holds_across_clk_reset++;
    idle(host_draw(1, 3));
    write_ctrl();
    read_register(CTRL, data);
    if (!data[2])
      hold_lost_in_reset++;
    do
      read_register(STATUS, data);
    while (data[3]);
    write_ctrl();
    host_traffic(host_draw(60, 200));
    hold = 1'b0;
    write_ctrl();
    hold_clears++;
  endtask

  task automatic hold_across_pclk_reset();
    hold = 1'b1;
    write_ctrl();
    hold_sets++;
    host_traffic(host_draw(30, 120));
    holds_across_pclk_reset++;
    if (host_chance(50)) begin
      pclk_reset_alone();
    end else begin
      resets_together();
    end
  endtask

  // A start with the hold set runs the equalizer on its initial coefficients.
  task automatic start_with_hold();
    run = 1'b0;
    write_ctrl();
    runs_stopped++;
    host_traffic(host_draw(15, 40));
    write_start_settings();
    run = 1'b1;
    hold = 1'b1;
    write_ctrl();
    runs_started++;
    hold_sets++;
    hold_starts++;
    host_traffic(host_draw(150, 400));
    hold = 1'b0;
    write_ctrl();
    hold_clears++;
  endtask

  task automatic gaps();
    gap_percent = host_draw(1, 10);
    host_traffic(host_draw(50, 300));
    gap_percent = 0;
  endtask

  task automatic noise();
    $display("%0.3f ns: full-range noise", $realtime);
    noise_burst = 1'b1;
    host_traffic(host_draw(100, 600));
    noise_burst = 1'b0;
  endtask

  task automatic history_sweep();
    logic [31:0] data;
    int row;

    row = host_draw(0, 511);
    repeat (host_draw(16, 64)) begin
      read_register(HIST + 13'(row * 8), data);
      read_register(HIST + 13'(row * 8 + 4), data);
      history_reads++;
      row = (row + 1) % 512;
    end
  endtask

  localparam int EPISODES = 12;

  string episode_names [EPISODES] = '{"stop and restart", "rst_n alone", "presetn alone", "both resets",
                                       "settings change", "alignment", "LMS hold", "LMS hold across rst_n",
                                       "LMS hold across presetn", "start with the LMS hold", "adc_valid gaps",
                                       "history sweep"};

  task automatic episode(int kind);
    $display("%0.3f ns: %s", $realtime, episode_names[kind]);
    case (kind)
      0: stop_and_restart();
      1: clk_reset_alone();
      2: pclk_reset_alone();
      3: resets_together();
      4: change_settings();
      5: alignment();
      6: hold_and_release();
      7: hold_across_clk_reset();
      8: hold_across_pclk_reset();
      9: start_with_hold();
      10: gaps();
      default: history_sweep();
    endcase
  endtask

  // Report
  int missing = 0;

  function automatic void show(string name, int count, bit required);
    $display("  %-40s %0d", name, count);
    if (required && count == 0) begin
      $display("FAIL no %s", name);
      missing++;
    end
  endfunction

  function automatic void report();
    $display("seed %0d: %0d clk and %0d pclk edges compared, %0d mismatches", seed, clk_edges, pclk_edges, mismatches);
    show("symbols compared", symbols, 1'b1);
    show("pilot symbols compared", pilot_symbols, 1'b1);
    show("runs started", runs_started, 1'b1);
    show("runs stopped", runs_stopped, 1'b1);
    show("rst_n alone", clk_resets, 1'b1);
    show("presetn alone", pclk_resets, 1'b1);
    show("both resets together", both_resets, 1'b1);
    show("live settings changes", settings_changes, 1'b1);
    show("alignment commands", align_commands, 1'b1);
    show("alignment commands armed", align_armed, 1'b1);
    show("alignment commands dropped", align_dropped, 1'b1);
    show("grid switches", grid_switches, 1'b1);
    show("LMS hold set", hold_sets, 1'b1);
    show("LMS hold cleared", hold_clears, 1'b1);
    show("LMS hold set across rst_n", holds_across_clk_reset, 1'b1);
    show("LMS hold set across presetn", holds_across_pclk_reset, 1'b1);
    show("starts with the LMS hold set", hold_starts, 1'b1);
    show("LMS hold writes lost in a clk reset", hold_lost_in_reset, 1'b0);
    show("pilot updates made", pilot_updates, 1'b1);
    show("pilot updates held", pilot_updates_held, 1'b1);
    show("frequency word loads", frequency_loads, 1'b1);
    show("register reads", register_reads, 1'b1);
    show("history reads", history_reads, 1'b1);
    show("error responses", error_responses, 1'b1);
    show("reads around a reset", reset_reads, 1'b1);
    show("samples in gaps", gap_samples, 1'b1);
    show("full-range noise samples", noise_samples, 1'b1);
  endfunction

  task automatic finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      $display("error: %s", reason);
    report();
    if (mismatches == 0 && missing == 0 && reason == "") begin
      $display("LOCKSTEP PASS");
      $finish;
    end else begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "lock-step comparison failed");
    end
  endtask

  always @(posedge clk) begin
    if (mismatches >= STOP_AFTER)
      finish_run($sformatf("stopped after %0d mismatches", STOP_AFTER));
  end

  // Scenario
  int episodes = 4 * EPISODES;
  real limit_ns = 0.0;

  initial begin
    int order [];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 4 * EPISODES;
    if (episodes < EPISODES) begin
      $display("note: %0d episodes raised to %0d, one of each kind", episodes, EPISODES);
      episodes = EPISODES;
    end
    host_state = {32'h9e37_79b9, seed};
    adc_state = {32'h7f4a_7c15, seed};
    void'(host_random());
    void'(adc_random());
    pclk_half_ps = 5000 + 2 * host_draw(1, 3) * (host_chance(50) ? 1 : -1);
    pclk_phase_ps = 2 * host_draw(1, 4999) + 1;
    carrier_step = real'(host_draw(-400, 400)) * 1.0e-4;
    mixing = real'(host_draw(-30, 30)) * 1.0e-2;
    foreach (current[lane]) begin
      current[lane] = 0.0;
      previous[lane] = 0.0;
    end
    $display("seed %0d: pclk period %0d ps, first pclk edge at %0d ps, %0d episodes", seed, 2 * pclk_half_ps,
             pclk_phase_ps, episodes);

    // Both resets are asserted just after power-up, before the first edge of either clock.
    setup_done = 1'b1;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RST_N_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESETN_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    @(negedge pclk);
    configure_and_run();
    host_traffic(FIRST_TRAFFIC);

    // Every kind of episode once in a shuffled order, then random ones
    order = new[episodes];
    foreach (order[i])
      order[i] = i < EPISODES ? i : host_draw(0, EPISODES - 1);
    for (int i = EPISODES - 1; i > 0; i--) begin
      int other;
      int kept;

      other = host_draw(0, i);
      kept = order[i];
      order[i] = order[other];
      order[other] = kept;
    end
    foreach (order[i]) begin
      episode(order[i]);
      host_traffic(host_draw(100, 600));
      if (host_chance(15))
        noise();
    end

    // the last symbols reach the east port
    if (noise_samples == 0)
      noise();
    host_traffic(200);
    finish_run("");
  end

  // Watchdog
  initial begin
    wait (setup_done);
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 1.0e5 + 4.0e4 * real'(episodes);
    #(limit_ns);
    finish_run($sformatf("the run did not reach its end within %0.0f ns", limit_ns));
  end

endmodule
