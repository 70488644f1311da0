// Random stimulus for qrx_datapath alone. Each cycle writes one trace line: the outputs after
// the last edge, then the inputs that the next edge takes. check_datapath.py checks the trace.
// The alignment strobes are driven as align_control and pilot_timer drive them in qrx_dsp.

module datapath_tb;

  localparam int EQ_TAPS = `EQ_TAPS;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  clear = 1'b1;
  logic [9:0]            adc_xi = '0;
  logic [9:0]            adc_xq = '0;
  logic [9:0]            adc_yi = '0;
  logic [9:0]            adc_yq = '0;
  logic                  adc_valid = 1'b0;
  logic                  cfg_parity = 1'b0;
  logic [3:0]            cfg_ted_kp = 4'd4;
  logic [3:0]            cfg_ted_ki = 4'd10;
  logic [3:0]            cfg_lms_shift = 4'd6;
  logic [4:0]            cfg_pilot_offset = '0;
  logic [23:0]           cfg_coarse_word = '0;
  logic [15:0]           cfg_snu_scale = 16'd256;
  logic [EQ_TAPS*96-1:0] cfg_coef_init = '0;
  logic [11:0]           lms_ref_x_i = '0;
  logic [11:0]           lms_ref_x_q = '0;
  logic [11:0]           lms_ref_y_i = '0;
  logic [11:0]           lms_ref_y_q = '0;
  logic [23:0]           freq_word = '0;
  logic                  freq_word_load = 1'b0;
  logic [11:0]           phase_x = '0;
  logic [11:0]           phase_y = '0;
  logic                  phase_valid = 1'b0;
  logic                  grid_switch = 1'b0;
  logic [4:0]            switch_offset = '0;
  logic                  coarse_reload = 1'b0;

  wire [7:0]  pi_code;
  wire        eq_strobe;
  wire        eq_slot_valid;
  wire        eq_pilot;
  wire        eq_epoch;
  wire [15:0] eq_pilot_index;
  wire [11:0] eq_yx_i;
  wire [11:0] eq_yx_q;
  wire [11:0] eq_yy_i;
  wire [11:0] eq_yy_q;
  wire [31:0] eq_nco_phase;
  wire        rail_low;
  wire        rail_high;
  wire        started;
  wire        slot_run;
  wire        load_even;
  wire [7:0]  early_count;
  wire        early_filled;
  wire [15:0] sym_xi;
  wire [15:0] sym_xq;
  wire [15:0] sym_yi;
  wire [15:0] sym_yq;
  wire        sym_pilot;
  wire        sym_valid;
  wire [15:0] sym_count;

  qrx_datapath #(.EQ_TAPS(EQ_TAPS)) dut (
    .scan_en      (1'b0),
    .cfg_lms_hold (1'b0),
    .*
  );

  always #0.5 clk = ~clk;

  int trace;
  string trace_name;
  int seed;
  int cycles;
  int second_run;
  int third_run;
  int amplitude = 300;
  int full_scale = 0;
  int gap = 0;

  function automatic logic [9:0] sample_value();
    if (full_scale != 0) begin
      return $urandom_range(0, 1) != 0 ? 10'sd511 : -10'sd512;
    end
    return 10'(int'($urandom_range(0, 2 * amplitude)) - amplitude);
  endfunction

  function automatic logic [15:0] scale_value();
    if ($urandom_range(0, 3) == 0) begin
      return 16'($urandom);
    end
    return 16'($urandom_range(0, 1024));
  endfunction

  // settings taken at the start
  task automatic start_settings();
    cfg_parity = 1'($urandom_range(0, 1));
    cfg_pilot_offset = 5'($urandom_range(0, 31));
    cfg_coarse_word = 24'($urandom);
    for (int i = 0; i < EQ_TAPS * 8; i++) begin
      cfg_coef_init[i*12 +: 12] = 12'(int'($urandom_range(0, 2800)) - 1400);
    end
  endtask

  // settings used live
  task automatic live_settings();
    cfg_ted_kp = 4'($urandom_range(0, 8));
    cfg_ted_ki = 4'($urandom_range(0, 15));
    cfg_lms_shift = 4'($urandom_range(0, 15));
    cfg_snu_scale = scale_value();
  endtask

  // grid switches
  // Each planned switch has the earliest slot that may end at it and the new offset. The slot
  // that ends at a switch is congruent to the new offset modulo 32, because pilot P of the new
  // grid comes 32 slots later. An earliest slot of -1 asks for the first switch that a command
  // loaded at the last commit can reach, and an offset of -1 keeps the offset in force.
  int plan_slot [$];
  int plan_offset [$];
  int slot_number = 0;
  int grid_offset = 0;
  int switch_slot = -1;
  int switch_to = 0;
  int last_pilot = 0;
  int reload_line = -1;

  task automatic plan(int earliest, int offset);
    plan_slot.push_back(earliest);
    plan_offset.push_back(offset);
  endtask

  // The first run takes the largest forward step of sym_count (offset 31 to 0) and the second
  // the largest backward step (0 to 31). The third switches as early as a command can.
  task automatic plan_alignments(int run);
    plan_slot.delete();
    plan_offset.delete();
    case (run)
      0: begin
        plan(300, 31);
        plan(-1, 0);
        plan(1500, -1);
      end
      1: begin
        plan(600, 0);
        plan(-1, 31);
      end
      default: begin
        plan(32, $urandom_range(0, 31));
        plan(-1, $urandom_range(0, 31));
      end
    endcase
    switch_slot = -1;
  endtask

  task automatic next_switch();
    int earliest;

    earliest = plan_slot[0] < 0 ? last_pilot + 1 : plan_slot[0];
    switch_to = plan_offset[0] < 0 ? grid_offset : plan_offset[0];
    switch_slot = earliest + ((switch_to - earliest) % 32 + 32) % 32;
    void'(plan_slot.pop_front());
    void'(plan_offset.pop_front());
  endtask

  // slot that the next even edge ends, as align_control counts it
  always @(posedge clk) begin
    if (clear || !slot_run) begin
      slot_number <= 0;
    end else if (load_even) begin
      slot_number <= slot_number + 1;
    end
  end

  task automatic write_outputs(int line);
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d ", line, pi_code, rail_low,
            rail_high, started, slot_run, load_even, eq_strobe, eq_slot_valid, eq_pilot, eq_epoch,
            eq_pilot_index);
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d ", $signed(eq_yx_i), $signed(eq_yx_q),
            $signed(eq_yy_i), $signed(eq_yy_q), eq_nco_phase, early_count, early_filled);
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d ", $signed(sym_xi), $signed(sym_xq),
            $signed(sym_yi), $signed(sym_yq), sym_pilot, sym_valid, sym_count);
  endtask

  task automatic write_inputs();
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d %0d ", reset, clear, $signed(adc_xi),
            $signed(adc_xq), $signed(adc_yi), $signed(adc_yq), adc_valid, cfg_parity);
    $fwrite(trace, "%0d %0d %0d %0d %0d %0d ", cfg_ted_kp, cfg_ted_ki, cfg_lms_shift,
            cfg_pilot_offset, cfg_coarse_word, cfg_snu_scale);
    $fwrite(trace, "%0d %0d %0d %0d ", $signed(lms_ref_x_i), $signed(lms_ref_x_q),
            $signed(lms_ref_y_i), $signed(lms_ref_y_q));
    $fwrite(trace, "%0d %0d %0d %0d %0d ", freq_word, freq_word_load, phase_x, phase_y,
            phase_valid);
    $fwrite(trace, "%0d %0d %0d %0d %h\n", grid_switch, switch_offset, coarse_reload, EQ_TAPS,
            cfg_coef_init);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 16000;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "trace.txt";
    end
    second_run = cycles / 2;
    third_run = cycles * 13 / 16;
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_name);
    end
    start_settings();
    live_settings();
    cfg_snu_scale = 16'd256;
    plan_alignments(0);

    for (int line = 0; line < cycles; line++) begin
      @(negedge clk);
      write_outputs(line);

      // Three runs: after a power-up reset, after a clear by the run bit, which walks pi_code
      // back to 128, and after a reset in mid-traffic, which sets it at once. The clears last
      // 26 edges, the shortest that qrx_dsp makes, so the second start can wait for the code.
      reset = (line < 5) || (line >= third_run && line < third_run + 4);
      clear = reset || (line < 40) || (line >= second_run && line < second_run + 26) ||
              (line >= third_run && line < third_run + 26);
      if (line == second_run + 10) begin
        start_settings();
        plan_alignments(1);
      end
      if (line == third_run + 10) begin
        start_settings();
        plan_alignments(2);
      end

      // Samples with gaps of adc_valid. The third run keeps adc_valid through its clear, so it
      // starts at the first edge after it.
      if (line < 60 || (line >= second_run && line < second_run + 26)) begin
        adc_valid = 1'b0;
      end else begin
        if (gap > 0) begin
          gap--;
        end else if ($urandom_range(0, 199) == 0) begin
          gap = $urandom_range(1, 9);
        end
        adc_valid = (gap == 0);
      end
      if ($urandom_range(0, 499) == 0) begin
        full_scale = ($urandom_range(0, 3) == 0);
      end
      if ($urandom_range(0, 999) == 0) begin
        amplitude = $urandom_range(10, 511);
      end
      adc_xi = sample_value();
      adc_xq = sample_value();
      adc_yi = sample_value();
      adc_yq = sample_value();

      // live settings and the pilot path's inputs change at random edges
      if ($urandom_range(0, 299) == 0) begin
        live_settings();
      end
      if ($urandom_range(0, 5) == 0) begin
        lms_ref_x_i = 12'($urandom);
        lms_ref_x_q = 12'($urandom);
        lms_ref_y_i = 12'($urandom);
        lms_ref_y_q = 12'($urandom);
      end
      freq_word_load = ($urandom_range(0, 299) == 0);
      freq_word = 24'($urandom);
      phase_x = 12'($urandom);
      phase_y = 12'($urandom);
      phase_valid = ($urandom_range(0, 7) != 0);

      // grid switch at the even edge that ends slot k_f - 32, and the coarse word reload at
      // c_{k_f} + 1; switch_offset is random where it must be ignored
      if (clear) begin
        reload_line = -1;
      end
      if (!slot_run) begin
        grid_offset = cfg_pilot_offset;
      end
      if (switch_slot < 0 && plan_slot.size() > 0) begin
        next_switch();
      end
      grid_switch = !clear && slot_run && load_even && (slot_number == switch_slot);
      switch_offset = grid_switch ? 5'(switch_to) : 5'($urandom);
      coarse_reload = !clear && (line == reload_line);
      if (grid_switch) begin
        grid_offset = switch_to;
        last_pilot = switch_slot + 32;
        reload_line = line + 63;
        switch_slot = -1;
      end
      write_inputs();
    end
    $fclose(trace);
    $finish;
  end

endmodule
