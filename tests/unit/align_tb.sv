// Unit bench of qrx_dsp for the phase code ramp at a clear and the alignment commands
`timescale 1ns/1ps

module align_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;

  // register words
  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] LOOP = 13'h008;
  localparam logic [12:0] PILOT = 13'h00C;
  localparam logic [12:0] SEED = 13'h010;
  localparam logic [12:0] ALIGN_STATE = 13'h01C;
  localparam logic [12:0] ALIGN_INDEX = 13'h020;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [9:0] adc_xi = '0;
  logic [9:0] adc_xq = '0;
  logic [9:0] adc_yi = '0;
  logic [9:0] adc_yq = '0;
  logic adc_valid = 1'b0;
  logic [7:0] pi_code;
  logic [15:0] sym_xi;
  logic [15:0] sym_xq;
  logic [15:0] sym_yi;
  logic [15:0] sym_yq;
  logic sym_pilot;
  logic sym_valid;
  logic [15:0] sym_count;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  qrx_dsp dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .adc_xi      (adc_xi),
    .adc_xq      (adc_xq),
    .adc_yi      (adc_yi),
    .adc_yq      (adc_yq),
    .adc_valid   (adc_valid),
    .pi_code     (pi_code),
    .sym_xi      (sym_xi),
    .sym_xq      (sym_xq),
    .sym_yi      (sym_yi),
    .sym_yq      (sym_yq),
    .sym_pilot   (sym_pilot),
    .sym_valid   (sym_valid),
    .sym_count   (sym_count),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int errors = 0;
  int checks = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("error at %0t: %s", $realtime, message);
  endfunction

  // ADC stimulus
  // mode 0: random samples; mode 1: a square wave of four cycles on X-I, which gives the same
  // Gardner error in every slot and drives the code into a rail.
  int adc_mode = 0;
  int adc_phase = 0;

  always @(negedge clk) begin
    if (adc_mode == 1) begin
      adc_xi <= (adc_phase < 2) ? 10'sd400 : -10'sd400;
      adc_xq <= '0;
      adc_yi <= '0;
      adc_yq <= '0;
      adc_phase <= (adc_phase + 1) % 4;
    end else begin
      adc_xi <= 10'($urandom);
      adc_xq <= 10'($urandom);
      adc_yi <= 10'($urandom);
      adc_yq <= 10'($urandom);
    end
  end

  // APB master
  task automatic apb_write(logic [12:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    if (apb_pslverr) begin
      fail($sformatf("write of 0x%0h ended with pslverr", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(logic [12:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    data = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("read of 0x%0h ended with pslverr", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(logic [12:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("read 0x%0h gave 0x%0h, expected 0x%0h", address, data, expected));
    end
  endtask

  // STATUS bits 5:4 (missed, pending)
  task automatic expect_status(logic [1:0] levels);
    logic [31:0] data;
    apb_read(STATUS, data);
    checks++;
    if (data[5:4] !== levels || data[31:6] != 0) begin
      fail($sformatf("STATUS 0x%0h, expected levels %b", data, levels));
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // clk edge count and the start edge s0, taken where the slot timer starts
  longint edge_number = 0;
  longint start_edge = -1;
  logic slot_run_before = 1'b0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  always @(posedge clk) begin
    #0.01;
    if (dut.u_datapath.slot_run && !slot_run_before) begin
      start_edge = edge_number;
    end
    if (!dut.u_datapath.slot_run) begin
      start_edge = -1;
    end
    slot_run_before = dut.u_datapath.slot_run;
  end

  function automatic longint current_slot();
    return (edge_number - start_edge) / 2;
  endfunction

  // Phase code rules, checked at every edge: one code per edge outside a clk reset, 128 at
  // the first edge of a clk reset, and no start unless the code was 128 before the start edge.
  logic [7:0] code_before = 8'd128;
  logic       reset_before = 1'b1;
  logic       started_before = 1'b0;

  logic reset_seen = 1'b1;

  always @(negedge clk) begin
    #0.25;
    reset_seen = !dut.rst_sync_n;
  end

  always @(posedge clk) begin
    logic [7:0] code_now;
    logic       in_reset;
    int         step;

    #0.02;
    code_now = pi_code;
    in_reset = reset_seen;
    step = int'(code_now) - int'(code_before);
    if (in_reset) begin
      if (code_now != 8'd128) begin
        fail($sformatf("pi_code %0d during a clk reset", code_now));
      end
    end else if (step > 1 || step < -1) begin
      fail($sformatf("pi_code stepped from %0d to %0d", code_before, code_now));
    end
    if (dut.u_datapath.started && !started_before && code_before != 8'd128) begin
      fail($sformatf("the datapath started with pi_code %0d", code_before));
    end
    code_before = code_now;
    reset_before = in_reset;
    started_before = dut.u_datapath.started;
  end

  // Phase code ramp at a clear
  task automatic test_ramp();
    logic [31:0] status;
    logic [7:0]  code_held;
    int          cycles;

    adc_mode = 1;
    adc_valid = 1'b1;
    reset_both();
    apb_write(CTRL, 32'd1);

    // drive the code into a rail
    cycles = 0;
    while (pi_code != 8'd0 && pi_code != 8'd255 && cycles < 5000) begin
      wait_clk(1);
      cycles++;
    end
    checks++;
    if (pi_code != 8'd0 && pi_code != 8'd255) begin
      fail($sformatf("the code did not reach a rail, at %0d", pi_code));
    end
    wait_clk(100);

    // A short clear: the code walks back to 128, and the start waits for it. adc_valid is
    // high throughout, so the start comes at the first edge with the code at 128 before it.
    apb_write(CTRL, 32'd0);
    while (dut.run) begin
      wait_clk(1);
    end
    apb_write(CTRL, 32'd1);
    while (!dut.run) begin
      wait_clk(1);
    end
    checks++;
    if (pi_code == 8'd128 || dut.u_datapath.started) begin
      fail($sformatf("the clear was too long to test the wait, code %0d", pi_code));
    end
    cycles = 0;
    while (!dut.u_datapath.started && cycles < 300) begin
      code_held = pi_code;
      @(posedge clk);
      #0.05;
      cycles++;
      checks++;
      if (!dut.u_datapath.started && code_held == 8'd128) begin
        fail("no start at the first edge with the code at 128");
      end
    end
    checks++;
    if (!dut.u_datapath.started) begin
      fail("no start after the clear");
    end

    // clk reset at the rail: 128 at its first edge
    cycles = 0;
    while (pi_code != 8'd0 && pi_code != 8'd255 && cycles < 5000) begin
      wait_clk(1);
      cycles++;
    end
    wait_clk(20);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.05;
    checks++;
    if (pi_code != 8'd128) begin
      fail($sformatf("pi_code %0d after the first edge of a clk reset", pi_code));
    end
    wait_clk(40);
    rst_n = 1'b1;
    wait_clk(200);
    apb_read(STATUS, status);
  endtask

  // Register map
  task automatic test_registers();
    reset_both();
    expect_read(ALIGN_STATE, 32'h0000ACE1);
    expect_read(ALIGN_INDEX, 32'h00000000);
    expect_read(STATUS, 32'h00000000);
    apb_write(ALIGN_STATE, 32'hFFFFFFFF);
    apb_write(ALIGN_INDEX, 32'hFFFFFFFF);
    expect_read(ALIGN_STATE, 32'h001FFFFF);
    expect_read(ALIGN_INDEX, 32'h000000FF);
    apb_write(ALIGN_STATE, 32'h00123456);
    apb_write(ALIGN_INDEX, 32'h00005A5A);
    expect_read(ALIGN_STATE, 32'h00123456);
    expect_read(ALIGN_INDEX, 32'h0000005A);
    expect_read(SEED, 32'h0000ACE1);

    // the count steps once per index write and travels with the settings
    checks++;
    if (dut.u_apb_regs.align_count != 2'd2) begin
      fail($sformatf("command count %0d after two index writes", dut.u_apb_regs.align_count));
    end
    wait_clk(80);
    checks++;
    if (dut.align_count != 2'd2 || dut.align_index != 8'h5A || dut.align_state != 16'h3456 || dut.align_offset != 5'h12) begin
      fail("the command did not reach the clk shadows");
    end

    // presetn returns the registers and the count to their reset values
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(ALIGN_STATE, 32'h0000ACE1);
    expect_read(ALIGN_INDEX, 32'h00000000);
    checks++;
    if (dut.u_apb_regs.align_count != 2'd0) begin
      fail("presetn left the command count");
    end
  endtask

  // Command evaluation, checked at every shadow load against the rule
  // D = (32 P + o - k_e) mod 2^13, armed for 64 <= D < 2^12, for loads at edges after s0. The
  // levels follow one edge after the load edge.
  logic        expect_pending = 1'b0;
  logic        expect_missed = 1'b0;
  longint      expect_fire = -1;
  int          armed_count = 0;
  int          dropped_count = 0;
  int          idle_count = 0;
  int          edge_cases [4] = '{0, 0, 0, 0};
  logic [1:0]  count_before = 2'd0;
  logic        judge_now = 1'b0;
  logic        judge_running = 1'b0;
  longint      judge_slot = 0;
  logic [12:0] judge_target = '0;
  int          judge_offset = 0;
  logic [15:0] judge_state = '0;

  // grid events: the start, then each commit
  localparam int MAX_EVENTS = 16;
  localparam int MAX_PILOTS = 4096;

  longint      event_slot [MAX_EVENTS];
  int          event_offset [MAX_EVENTS];
  logic [15:0] event_state [MAX_EVENTS];
  longint      event_fire [MAX_EVENTS];
  int          event_count = 0;
  logic [15:0] armed_state = '0;
  int          armed_offset = 0;

  logic clear_seen = 1'b0;

  always @(posedge clk) begin
    logic [12:0] distance;

    #0.03;
    if (reset_seen) begin
      expect_pending = 1'b0;
      expect_missed = 1'b0;
      judge_now = 1'b0;
    end else begin
      if (judge_now) begin
        if (!judge_running) begin
          idle_count++;
        end else begin
          distance = judge_target - 13'(judge_slot);
          if (distance >= 13'd56 && distance < 13'd64) begin
            edge_cases[0]++;
          end
          if (distance >= 13'd64 && distance < 13'd72) begin
            edge_cases[1]++;
          end
          if (distance >= 13'd4088 && distance < 13'd4096) begin
            edge_cases[2]++;
          end
          if (distance >= 13'd4096 && distance < 13'd4104) begin
            edge_cases[3]++;
          end
          if (distance >= 13'd64 && distance < 13'd4096) begin
            expect_pending = 1'b1;
            expect_missed = 1'b0;
            expect_fire = judge_slot + longint'(distance);
            armed_offset = judge_offset;
            armed_state = judge_state;
            armed_count++;
          end else begin
            expect_pending = 1'b0;
            expect_missed = 1'b1;
            dropped_count++;
          end
        end
      end
      if (clear_seen) begin
        expect_pending = 1'b0;
      end
      clear_seen = !dut.run;
      judge_now = (dut.align_count != count_before);
      judge_running = dut.u_datapath.slot_run && dut.run && start_edge >= 0 && edge_number > start_edge;
      judge_slot = current_slot();
      judge_target = {dut.align_index, dut.align_offset};
      judge_offset = dut.align_offset;
      judge_state = dut.align_state;
    end
    count_before = dut.align_count;
    if (expect_pending && dut.u_datapath.slot_run && current_slot() == expect_fire - 31 && (edge_number - start_edge) % 2 == 0) begin
      expect_pending = 1'b0;
      if (event_count < MAX_EVENTS) begin
        event_slot[event_count] = expect_fire - 31;
        event_offset[event_count] = armed_offset;
        event_state[event_count] = armed_state;
        event_fire[event_count] = expect_fire;
        event_count++;
      end
    end
    checks++;
    if (dut.align_pending !== expect_pending || dut.align_missed !== expect_missed) begin
      fail($sformatf("align levels pending %b missed %b, expected %b %b", dut.align_pending, dut.align_missed, expect_pending, expect_missed));
    end
  end

  // a command for a pilot about lead slots after the current one
  task automatic issue(int lead, logic [4:0] offset);
    longint target;
    apb_write(ALIGN_STATE, {11'd0, offset, 16'($urandom)});
    target = current_slot() + 21 + lead - longint'(offset);
    apb_write(ALIGN_INDEX, {24'd0, 8'(target / 32)});
  endtask

  task automatic test_commands();
    logic [31:0] status;

    adc_mode = 0;
    adc_valid = 1'b1;
    reset_both();

    // not running: taken without effect
    issue(200, 5'd3);
    wait_clk(100);
    expect_read(STATUS, 32'h00000000);
    apb_write(CTRL, 32'd1);
    wait_clk(300);

    // near the lower bound, then far ahead and past
    for (int i = 0; i < 60; i++) begin
      issue(64 + $urandom_range(0, 40) - 20, 5'($urandom));
      wait_clk(60);
    end
    issue(2000, 5'd7);
    wait_clk(80);
    expect_status(2'b01);
    issue(-100, 5'd7);
    wait_clk(80);
    expect_status(2'b10);

    // near the upper bound of 4096 slots
    for (int i = 0; i < 30; i++) begin
      issue(4096 + $urandom_range(0, 40) - 20, 5'($urandom));
      wait_clk(60);
    end

    // a clear cancels an armed command and keeps a miss
    issue(-100, 5'd1);
    wait_clk(80);
    issue(2000, 5'd1);
    wait_clk(80);
    expect_status(2'b01);
    apb_write(CTRL, 32'd0);
    wait_clk(80);
    expect_status(2'b00);
    apb_write(CTRL, 32'd1);
    wait_clk(300);
    issue(-100, 5'd1);
    wait_clk(80);
    apb_write(CTRL, 32'd0);
    wait_clk(80);
    expect_status(2'b10);

    // a clk reset clears both
    apb_write(CTRL, 32'd1);
    wait_clk(300);
    issue(2000, 5'd1);
    wait_clk(80);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(50);
    rst_n = 1'b1;
    wait_clk(100);
    apb_read(STATUS, status);
    checks++;
    if (status[5:4] != 2'b00) begin
      fail($sformatf("STATUS 0x%0h after a clk reset", status));
    end

    // presetn: the count returns to 0 with run = 0, so nothing is armed or missed
    wait_clk(300);
    issue(-100, 5'd2);
    wait_clk(80);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    wait_clk(100);
    expect_status(2'b10);

    $display("near the bounds: %0d at 56..63, %0d at 64..71, %0d at 4088..4095, %0d at 4096..4103", edge_cases[0], edge_cases[1], edge_cases[2], edge_cases[3]);
    checks++;
    if (edge_cases[0] == 0 || edge_cases[1] == 0 || edge_cases[2] == 0 || edge_cases[3] == 0) begin
      fail("a bound of the command window was not reached");
    end
    checks++;
    if (armed_count < 20 || dropped_count < 20 || idle_count < 2) begin
      fail($sformatf("too few cases: %0d armed, %0d dropped, %0d idle", armed_count, dropped_count, idle_count));
    end
    $display("commands: %0d armed, %0d dropped, %0d taken without effect", armed_count, dropped_count, idle_count);
  endtask


  // Alignment firing, checked against the grid that the committed commands give.
  // Each commit at c_{k_f - 31} starts a grid event: from its slot on the new offset holds,
  // and the next pilot slot opens an epoch whose pattern starts from the command's state.
  longint      pilot_slot [MAX_PILOTS];
  int          pilot_epoch_of [MAX_PILOTS];
  longint      pilot_index_of [MAX_PILOTS];
  logic        pilot_valid_of [MAX_PILOTS];
  int          pilot_count = 0;
  int          slots_checked = 0;
  int          blank_count = 0;
  int          pilots_checked = 0;
  int          epochs_checked = 0;
  logic [15:0] start_seed = 16'hACE1;

  function automatic int offset_at(longint slot);
    int offset = event_offset[0];
    for (int i = 1; i < event_count; i++) begin
      if (slot >= event_slot[i]) begin
        offset = event_offset[i];
      end
    end
    return offset;
  endfunction

  // adc_valid as each edge captured it
  bit valid_at_edge [longint];

  always @(posedge clk) begin
    valid_at_edge[edge_number + 1] = adc_valid;
  end

  function automatic logic slot_valid(longint slot);
    longint edge_first;
    edge_first = start_edge + 2 * slot;
    return valid_at_edge.exists(edge_first) && valid_at_edge[edge_first]
        && valid_at_edge.exists(edge_first + 1) && valid_at_edge[edge_first + 1];
  endfunction

  function automatic int epoch_at(longint slot);
    int epoch = 0;
    for (int i = 1; i < event_count; i++) begin
      if (slot >= event_fire[i]) begin
        epoch = i;
      end
    end
    return epoch;
  endfunction

  // pattern bits of the n-th pilot of an epoch
  function automatic logic [3:0] pattern_of(logic [15:0] state, int n);
    logic [3:0] bits;
    for (int i = 0; i <= n; i++) begin
      for (int b = 0; b < 4; b++) begin
        bits[b] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end
    return bits;
  endfunction

  // S[q] is valid when q and its six neighbours either side in capture order are valid and of
  // one epoch
  function automatic logic smoothed_valid(longint index);
    int position = -1;
    for (int i = 0; i < pilot_count; i++) begin
      if (pilot_index_of[i] == index) begin
        position = i;
      end
    end
    if (position < 6 || position + 6 >= pilot_count) begin
      return 1'b0;
    end
    for (int i = position - 6; i <= position + 6; i++) begin
      if (pilot_epoch_of[i] != pilot_epoch_of[position] || !pilot_valid_of[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic checking_grid = 1'b0;
  logic load_seen = 1'b0;
  logic capture_seen = 1'b0;

  always @(negedge clk) begin
    load_seen = dut.u_datapath.u_output_framer.load;
    capture_seen = dut.eq_strobe && dut.eq_pilot;
  end

  // pilots at the equalizer output (c_k + 10), sampled before the capture edge
  always @(negedge clk) begin
    longint slot;
    longint count;
    int     epoch;
    int     first;
    if (checking_grid && dut.eq_strobe && dut.eq_pilot) begin
      slot = (edge_number - start_edge - 10) / 2;
      count = slot - offset_at(slot);
      epoch = epoch_at(slot);
      first = 0;
      for (int i = 0; i < pilot_count; i++) begin
        if (pilot_epoch_of[i] == epoch) begin
          first++;
        end
      end
      pilots_checked++;
      checks++;
      if (count < 0 || count % 32 != 0 || dut.eq_pilot_index != 16'(count / 32)) begin
        fail($sformatf("pilot at slot %0d has index %0d, count %0d", slot, dut.eq_pilot_index, count));
      end
      checks++;
      if (dut.eq_epoch !== (epoch > 0 && first == 0)) begin
        fail($sformatf("pilot at slot %0d epoch flag %b", slot, dut.eq_epoch));
      end
      checks++;
      if (dut.pattern !== pattern_of(epoch == 0 ? start_seed : event_state[epoch], first)) begin
        fail($sformatf("pilot at slot %0d has pattern %b, expected %b", slot, dut.pattern, pattern_of(epoch == 0 ? start_seed : event_state[epoch], first)));
      end
      if (pilot_count < MAX_PILOTS) begin
        pilot_slot[pilot_count] = slot;
        pilot_epoch_of[pilot_count] = epoch;
        pilot_index_of[pilot_count] = count / 32;
        pilot_valid_of[pilot_count] = slot_valid(slot);
        pilot_count++;
      end
    end
  end

  // output slots (c_k + 501): count, pilot flag and validity
  always @(posedge clk) begin
    longint slot;
    longint count;
    logic   pilot;
    logic   valid;
    #0.04;
    if (checking_grid && load_seen) begin
      slot = (edge_number - start_edge - 501) / 2;
      count = slot - offset_at(slot);
      pilot = (count >= 0) && (count % 32 == 0);
      if (count < 0 || !slot_valid(slot)) begin
        valid = 1'b0;
      end else if (count % 32 == 0) begin
        valid = smoothed_valid(count / 32);
      end else begin
        valid = smoothed_valid(count / 32) && smoothed_valid(count / 32 + 1);
      end
      slots_checked++;
      if (!valid && slot_valid(slot) && slot > longint'(event_offset[0]) + 192) begin
        blank_count++;
      end
      checks++;
      if (sym_count !== 16'(count) || sym_pilot !== pilot || sym_valid !== valid) begin
        fail($sformatf("slot %0d: count %0d pilot %b valid %b, expected %0d %b %b", slot, sym_count, sym_pilot, sym_valid, 16'(count), pilot, valid));
      end
    end
  end

  // commits and the edges of each epoch's start
  logic [23:0] word_expected;
  logic [23:0] initial_re [4];
  logic [23:0] initial_im [4];

  always @(posedge clk) begin
    longint edge_offset;
    #0.05;
    if (checking_grid && start_edge >= 0) begin
      for (int i = 1; i < event_count; i++) begin
        edge_offset = edge_number - start_edge - 2 * event_fire[i];
        if (edge_offset == 1) begin
          epochs_checked++;
          checks++;
          if (dut.u_datapath.u_nco.word !== dut.coarse_word || dut.freq_locked !== 1'b0) begin
            fail($sformatf("epoch %0d: word 0x%0h and freq_locked %b after c_kf + 1", i, dut.u_datapath.u_nco.word, dut.freq_locked));
          end
          checks++;
          if (dut.u_lms_reference.theta !== 12'd0) begin
            fail($sformatf("epoch %0d: reference phase %0d at pilot P", i, dut.u_lms_reference.theta));
          end
        end
        if (edge_offset == 11) begin
          checks++;
          if (dut.u_datapath.u_pol_equalizer.g_out[0].g_in[0].g_tap[0].u_lms.acc_re !== {dut.coef_init[11:0], 8'd0}
              || dut.u_datapath.u_pol_equalizer.g_out[1].g_in[1].g_tap[0].u_lms.acc_re !== {dut.coef_init[83:72], 8'd0}
              || dut.u_datapath.u_pol_equalizer.g_out[0].g_in[1].g_tap[0].u_lms.acc_im !== {dut.coef_init[35:24], 8'd0}) begin
            fail($sformatf("epoch %0d: accumulators not reloaded at c_kf + 11", i));
          end
        end
        if (edge_offset == 12) begin
          checks++;
          if (dut.u_freq_estimator.pilot_count !== 16'd1) begin
            fail($sformatf("epoch %0d: pilot count %0d after pilot P", i, dut.u_freq_estimator.pilot_count));
          end
        end
      end
    end
  end

  // a command for the pilot of the new grid about lead slots ahead
  task automatic align(int lead, int offset, logic [15:0] state);
    longint target;
    apb_write(ALIGN_STATE, {11'd0, 5'(offset), state});
    target = current_slot() + 21 + lead - longint'(offset);
    apb_write(ALIGN_INDEX, {24'd0, 8'(target / 32)});
  endtask

  task automatic wait_pilots(int pilots);
    wait_clk(64 * pilots);
  endtask

  task automatic test_firing();
    adc_mode = 0;
    adc_valid = 1'b1;
    reset_both();
    apb_write(PILOT, {4'd0, 12'd1024, 11'd0, 5'd7});
    apb_write(SEED, 32'h0000BEEF);
    start_seed = 16'hBEEF;
    apb_write(CTRL, 32'd1);
    while (start_edge < 0) begin
      wait_clk(1);
    end
    event_slot[0] = 0;
    event_offset[0] = 7;
    event_fire[0] = 0;
    event_count = 1;
    checking_grid = 1'b1;
    apb_write(13'h014, 32'h00001234);

    // lock first, so that the alignment has a word and a lock to undo
    wait_pilots(140);
    checks++;
    if (!dut.freq_locked) begin
      fail("no frequency lock before the alignment");
    end

    // offset up by 5, then down by 9, each about ten pilots ahead
    align(330, 12, 16'h1D2C);
    wait_pilots(40);
    align(330, 3, 16'h0001);
    wait_pilots(40);

    // a retry that lands between the commit and k_f is dropped and leaves the command running
    align(100, 3, 16'h7777);
    while (!dut.align_pending) begin
      wait_clk(1);
    end
    while (dut.align_pending) begin
      wait_clk(1);
    end
    apb_write(ALIGN_INDEX, {24'd0, dut.align_index});
    wait_pilots(20);
    expect_status(2'b10);

    // a command replaced before its commit never fires
    align(3000, 30, 16'h4321);
    wait_clk(100);
    align(200, 0, 16'h8888);
    wait_pilots(120);

    // same offset, with pilot P invalid, which blanks 447 slots
    align(200, 0, 16'hACE1);
    while (!expect_pending) begin
      wait_clk(1);
    end
    while (edge_number < start_edge + 2 * expect_fire - 1) begin
      @(negedge clk);
    end
    adc_valid = 1'b0;
    wait_clk(2);
    @(negedge clk);
    adc_valid = 1'b1;
    wait_pilots(30);

    checks++;
    if (event_count != 6) begin
      fail($sformatf("%0d grid events, expected 6", event_count));
    end
    checks++;
    if (epochs_checked != 5 || pilots_checked < 300 || slots_checked < 10000) begin
      fail($sformatf("too little checked: %0d epochs, %0d pilots, %0d slots", epochs_checked, pilots_checked, slots_checked));
    end
    for (int i = 0; i < event_count; i++) begin
      $display("grid event %0d: slot %0d, offset %0d, state 0x%0h, fires at %0d", i, event_slot[i], event_offset[i], event_state[i], event_fire[i]);
    end
    $display("firing: %0d grid events, %0d epochs, %0d pilots, %0d slots, %0d blanked", event_count, epochs_checked, pilots_checked, slots_checked, blank_count);

    // a clear cancels a committed command
    align(100, 9, 16'h5555);
    while (!dut.align_pending) begin
      wait_clk(1);
    end
    while (dut.align_pending) begin
      wait_clk(1);
    end
    checking_grid = 1'b0;
    apb_write(CTRL, 32'd0);
    wait_clk(200);
    checks++;
    if (dut.u_datapath.u_adc_capture.epoch_pending || dut.u_pilot_timer.epoch_waiting || dut.u_lms_reference.theta_held) begin
      fail("a clear left a committed command in the datapath");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "commands";
    end
    case (test_name)
      "ramp": test_ramp();
      "registers": test_registers();
      "commands": test_commands();
      "firing": test_firing();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
