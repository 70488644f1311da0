// Top level of the receive DSP: the clk datapath, the pilot path beside it and the APB registers on pclk
module qrx_dsp #(
  parameter int EQ_TAPS = 1
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic [9:0]  adc_xi,
  input  logic [9:0]  adc_xq,
  input  logic [9:0]  adc_yi,
  input  logic [9:0]  adc_yq,
  input  logic        adc_valid,
  output logic [7:0]  pi_code,
  output logic [15:0] sym_xi,
  output logic [15:0] sym_xq,
  output logic [15:0] sym_yi,
  output logic [15:0] sym_yq,
  output logic        sym_pilot,
  output logic        sym_valid,
  output logic [15:0] sym_count,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // register reset values
  localparam logic [11:0] LOOP_RESET = {4'd6, 4'd0, 4'd8};
  localparam logic [11:0] AMPLITUDE_RESET = 12'd1024;
  localparam logic [15:0] SEED_RESET = 16'hACE1;
  localparam logic [15:0] SNU_SCALE_RESET = 16'd256;
  localparam logic [15:0] ALIGN_STATE_RESET = 16'hACE1;
  localparam int          COEF_WIDTH = EQ_TAPS * 96;

  // xx and yy start as 1.0 on tap 0, the strobe sample (entries 0 and 3 * EQ_TAPS)
  localparam logic [COEF_WIDTH-1:0] COEF_RESET =
    COEF_WIDTH'(24'd1024) | (COEF_WIDTH'(24'd1024) << (3 * EQ_TAPS * 24));

  // settings as carried into clk, low bit first
  localparam int SETTINGS_WIDTH = COEF_WIDTH + 119;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {
    1'b0, COEF_RESET, 2'd0, 8'd0, 5'd0, ALIGN_STATE_RESET, SNU_SCALE_RESET, 24'd0, SEED_RESET,
    AMPLITUDE_RESET, 5'd0, LOOP_RESET, 1'b0, 1'b0
  };

  // resets
  logic rst_sync_n;
  logic prst_sync_n;

  reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_reset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (prst_sync_n)
  );

  // registers and settings transfer
  logic                      live_run;
  logic                      live_parity;
  logic [3:0]                live_ted_kp;
  logic [3:0]                live_ted_ki;
  logic [3:0]                live_lms_shift;
  logic [4:0]                live_pilot_offset;
  logic [11:0]               live_pilot_amplitude;
  logic [15:0]               live_seed;
  logic [23:0]               live_coarse_word;
  logic [15:0]               live_snu_scale;
  logic [15:0]               live_align_state;
  logic [4:0]                live_align_offset;
  logic [7:0]                live_align_index;
  logic [1:0]                live_align_count;
  logic [COEF_WIDTH-1:0]     live_coef_init;
  logic                      live_lms_hold;
  logic [SETTINGS_WIDTH-1:0] live;
  logic [SETTINGS_WIDTH-1:0] shadow;
  logic                      host_request;
  logic [8:0]                host_address;
  logic                      host_ack;
  logic [63:0]               host_data;
  logic                      freq_locked;
  logic                      rail_low;
  logic                      rail_high;
  logic                      rail_low_held;
  logic                      rail_high_held;
  logic                      align_pending;
  logic                      align_missed;

  apb_regs #(
    .EQ_TAPS           (EQ_TAPS),
    .LOOP_RESET        (LOOP_RESET),
    .AMPLITUDE_RESET   (AMPLITUDE_RESET),
    .SEED_RESET        (SEED_RESET),
    .SNU_SCALE_RESET   (SNU_SCALE_RESET),
    .ALIGN_STATE_RESET (ALIGN_STATE_RESET),
    .COEF_RESET        (COEF_RESET)
  ) u_apb_regs (
    .pclk            (pclk),
    .prst_n          (prst_sync_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_rst_n       (rst_sync_n),
    .freq_locked     (freq_locked),
    .rail_low_held   (rail_low_held),
    .rail_high_held  (rail_high_held),
    .align_pending   (align_pending),
    .align_missed    (align_missed),
    .host_request    (host_request),
    .host_address    (host_address),
    .host_ack        (host_ack),
    .host_data       (host_data),
    .run             (live_run),
    .parity          (live_parity),
    .ted_kp          (live_ted_kp),
    .ted_ki          (live_ted_ki),
    .lms_shift       (live_lms_shift),
    .pilot_offset    (live_pilot_offset),
    .pilot_amplitude (live_pilot_amplitude),
    .seed            (live_seed),
    .coarse_word     (live_coarse_word),
    .snu_scale       (live_snu_scale),
    .align_state     (live_align_state),
    .align_offset    (live_align_offset),
    .align_index     (live_align_index),
    .align_count     (live_align_count),
    .coef_init       (live_coef_init),
    .lms_hold        (live_lms_hold)
  );

  assign live = {
    live_lms_hold, live_coef_init, live_align_count, live_align_index, live_align_offset,
    live_align_state, live_snu_scale, live_coarse_word, live_seed, live_pilot_amplitude,
    live_pilot_offset, live_lms_shift, live_ted_ki, live_ted_kp, live_parity, live_run
  };

  cfg_sync #(
    .WIDTH       (SETTINGS_WIDTH),
    .RESET_VALUE (SETTINGS_RESET)
  ) u_cfg_sync (
    .pclk           (pclk),
    .prst_n         (prst_sync_n),
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .live           (live),
    .shadow         (shadow),
    .rail_low       (rail_low),
    .rail_high      (rail_high),
    .rail_low_held  (rail_low_held),
    .rail_high_held (rail_high_held)
  );

  // shadow settings
  logic                  run;
  logic                  parity;
  logic [3:0]            ted_kp;
  logic [3:0]            ted_ki;
  logic [3:0]            lms_shift;
  logic [4:0]            pilot_offset;
  logic [11:0]           pilot_amplitude;
  logic [15:0]           seed;
  logic [23:0]           coarse_word;
  logic [15:0]           snu_scale;
  logic [15:0]           align_state;
  logic [4:0]            align_offset;
  logic [7:0]            align_index;
  logic [1:0]            align_count;
  logic [COEF_WIDTH-1:0] coef_init;
  logic                  lms_hold;
  logic                  clear;

  assign {
    lms_hold, coef_init, align_count, align_index, align_offset, align_state, snu_scale,
    coarse_word, seed, pilot_amplitude, pilot_offset, lms_shift, ted_ki, ted_kp, parity, run
  } = shadow;

  assign clear = !rst_sync_n || !run;

  // alignment strobes
  logic        grid_switch;
  logic [4:0]  switch_offset;
  logic [15:0] switch_state;
  logic        epoch_start;

  // datapath
  logic        eq_strobe;
  logic        eq_slot_valid;
  logic        eq_pilot;
  logic        eq_epoch;
  logic [15:0] eq_pilot_index;
  logic [11:0] eq_yx_i;
  logic [11:0] eq_yx_q;
  logic [11:0] eq_yy_i;
  logic [11:0] eq_yy_q;
  logic [31:0] eq_nco_phase;
  logic [11:0] lms_ref_x_i;
  logic [11:0] lms_ref_x_q;
  logic [11:0] lms_ref_y_i;
  logic [11:0] lms_ref_y_q;
  logic [23:0] freq_word;
  logic        freq_word_load;
  logic [11:0] phase_x;
  logic [11:0] phase_y;
  logic        phase_valid;
  logic [7:0]  early_count;
  logic        early_filled;
  logic        started;
  logic        slot_run;
  logic        load_even;

  qrx_datapath #(
    .EQ_TAPS (EQ_TAPS)
  ) u_datapath (
    .clk              (clk),
    .reset            (!rst_sync_n),
    .clear            (clear),
    .scan_en          (scan_en),
    .adc_xi           (adc_xi),
    .adc_xq           (adc_xq),
    .adc_yi           (adc_yi),
    .adc_yq           (adc_yq),
    .adc_valid        (adc_valid),
    .pi_code          (pi_code),
    .cfg_parity       (parity),
    .cfg_ted_kp       (ted_kp),
    .cfg_ted_ki       (ted_ki),
    .cfg_lms_shift    (lms_shift),
    .cfg_pilot_offset (pilot_offset),
    .cfg_coarse_word  (coarse_word),
    .cfg_snu_scale    (snu_scale),
    .cfg_coef_init    (coef_init),
    .grid_switch      (grid_switch),
    .switch_offset    (switch_offset),
    .coarse_reload    (epoch_start),
    .eq_strobe        (eq_strobe),
    .eq_slot_valid    (eq_slot_valid),
    .eq_pilot         (eq_pilot),
    .eq_epoch         (eq_epoch),
    .eq_pilot_index   (eq_pilot_index),
    .eq_yx_i          (eq_yx_i),
    .eq_yx_q          (eq_yx_q),
    .eq_yy_i          (eq_yy_i),
    .eq_yy_q          (eq_yy_q),
    .eq_nco_phase     (eq_nco_phase),
    .lms_ref_x_i      (lms_ref_x_i),
    .lms_ref_x_q      (lms_ref_x_q),
    .lms_ref_y_i      (lms_ref_y_i),
    .lms_ref_y_q      (lms_ref_y_q),
    .freq_word        (freq_word),
    .freq_word_load   (freq_word_load),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .phase_valid      (phase_valid),
    .early_count      (early_count),
    .early_filled     (early_filled),
    .rail_low         (rail_low),
    .rail_high        (rail_high),
    .started          (started),
    .slot_run         (slot_run),
    .load_even        (load_even),
    .sym_xi           (sym_xi),
    .sym_xq           (sym_xq),
    .sym_yi           (sym_yi),
    .sym_yq           (sym_yq),
    .sym_pilot        (sym_pilot),
    .sym_valid        (sym_valid),
    .sym_count        (sym_count),
    .cfg_lms_hold     (lms_hold)
  );

  // alignment commands
  align_control u_align_control (
    .clk           (clk),
    .reset         (!rst_sync_n),
    .clear         (clear),
    .slot_run      (slot_run),
    .load_even     (load_even),
    .cfg_state     (align_state),
    .cfg_offset    (align_offset),
    .cfg_index     (align_index),
    .cfg_count     (align_count),
    .align_pending (align_pending),
    .align_missed  (align_missed),
    .grid_switch   (grid_switch),
    .switch_offset (switch_offset),
    .switch_state  (switch_state)
  );

  // pilot grid and pattern
  logic [5:0] position;
  logic       grid_on;
  logic [3:0] pattern;

  pilot_timer u_pilot_timer (
    .clk          (clk),
    .clear        (clear),
    .slot_run     (slot_run),
    .pilot_offset (pilot_offset),
    .grid_switch  (grid_switch),
    .position     (position),
    .grid_on      (grid_on),
    .epoch_start  (epoch_start)
  );

  pilot_pattern u_pilot_pattern (
    .clk          (clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .slot_run     (slot_run),
    .seed         (seed),
    .position     (position),
    .grid_on      (grid_on),
    .grid_switch  (grid_switch),
    .switch_state (switch_state),
    .pattern      (pattern)
  );

  // pilot measurement
  logic        capture_strobe;
  logic        pilot_valid;
  logic        pilot_epoch;
  logic [7:0]  pilot_row;
  logic        phase_strobe;
  logic [11:0] pilot_phase_x;
  logic [11:0] pilot_phase_y;
  logic        joint_strobe;
  logic [11:0] joint_phase;
  logic        entry_strobe;
  logic [19:0] absolute_x;
  logic [19:0] absolute_y;
  logic [63:0] entry_x;
  logic [63:0] entry_y;

  pilot_extract u_pilot_extract (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .eq_strobe      (eq_strobe),
    .eq_slot_valid  (eq_slot_valid),
    .eq_pilot       (eq_pilot),
    .eq_epoch       (eq_epoch),
    .eq_pilot_index (eq_pilot_index),
    .eq_yx_i        (eq_yx_i),
    .eq_yx_q        (eq_yx_q),
    .eq_yy_i        (eq_yy_i),
    .eq_yy_q        (eq_yy_q),
    .eq_nco_phase   (eq_nco_phase),
    .pattern        (pattern),
    .capture_strobe (capture_strobe),
    .pilot_valid    (pilot_valid),
    .pilot_epoch    (pilot_epoch),
    .pilot_row      (pilot_row),
    .phase_strobe   (phase_strobe),
    .phase_x        (pilot_phase_x),
    .phase_y        (pilot_phase_y),
    .joint_strobe   (joint_strobe),
    .joint_phase    (joint_phase),
    .entry_strobe   (entry_strobe),
    .absolute_x     (absolute_x),
    .absolute_y     (absolute_y),
    .entry_x        (entry_x),
    .entry_y        (entry_y)
  );

  lms_reference u_lms_reference (
    .clk          (clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .position     (position),
    .grid_on      (grid_on),
    .grid_switch  (grid_switch),
    .epoch_start  (epoch_start),
    .joint_strobe (joint_strobe),
    .joint_phase  (joint_phase),
    .pilot_valid  (pilot_valid),
    .pattern      (pattern),
    .amplitude    (pilot_amplitude),
    .ref_x_i      (lms_ref_x_i),
    .ref_x_q      (lms_ref_x_q),
    .ref_y_i      (lms_ref_y_i),
    .ref_y_q      (lms_ref_y_q)
  );

  phase_smoother u_phase_smoother (
    .clk              (clk),
    .clear            (clear),
    .scan_en          (scan_en),
    .phase_strobe     (phase_strobe),
    .phase_x          (pilot_phase_x),
    .phase_y          (pilot_phase_y),
    .pilot_valid      (pilot_valid),
    .pilot_epoch      (pilot_epoch),
    .pilot_index      (pilot_row[2:0]),
    .eq_strobe        (eq_strobe),
    .early_count      (early_count),
    .early_filled     (early_filled),
    .slot_phase_x     (phase_x),
    .slot_phase_y     (phase_y),
    .slot_phase_valid (phase_valid)
  );

  // history and frequency estimate
  logic [63:0] history_x;
  logic [63:0] history_y;

  pilot_history u_pilot_history (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .read_request  (capture_strobe),
    .read_row      (pilot_row ^ 8'h80),
    .write_request (entry_strobe),
    .write_row     (pilot_row),
    .entry_x       (entry_x),
    .entry_y       (entry_y),
    .history_x     (history_x),
    .history_y     (history_y),
    .host_request  (host_request),
    .host_address  (host_address),
    .host_ack      (host_ack),
    .host_data     (host_data)
  );

  freq_estimator u_freq_estimator (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .epoch_start    (epoch_start),
    .capture_strobe (capture_strobe),
    .pilot_valid    (pilot_valid),
    .pilot_epoch    (pilot_epoch),
    .pilot_row      (pilot_row),
    .entry_strobe   (entry_strobe),
    .absolute_x     (absolute_x),
    .absolute_y     (absolute_y),
    .history_x      (history_x),
    .history_y      (history_y),
    .freq_word      (freq_word),
    .freq_word_load (freq_word_load),
    .freq_locked    (freq_locked)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
