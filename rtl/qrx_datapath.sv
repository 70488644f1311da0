// West-to-east datapath of qrx_dsp: capture and slot timing, timing recovery, frequency
// derotation, polarization equalizer, symbol buffer, carrier phase derotation, scaling and
// output framing
module qrx_datapath #(
  parameter int EQ_TAPS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic                  scan_en,

  // ADC
  input  logic [9:0]            adc_xi,
  input  logic [9:0]            adc_xq,
  input  logic [9:0]            adc_yi,
  input  logic [9:0]            adc_yq,
  input  logic                  adc_valid,
  output logic [7:0]            pi_code,

  // settings
  input  logic                  cfg_parity,
  input  logic [3:0]            cfg_ted_kp,
  input  logic [3:0]            cfg_ted_ki,
  input  logic [3:0]            cfg_lms_shift,
  input  logic [4:0]            cfg_pilot_offset,
  input  logic [23:0]           cfg_coarse_word,
  input  logic [15:0]           cfg_snu_scale,
  input  logic [EQ_TAPS*96-1:0] cfg_coef_init,

  // alignment
  input  logic                  grid_switch,
  input  logic [4:0]            switch_offset,
  input  logic                  coarse_reload,

  // pilot path
  output logic                  eq_strobe,
  output logic                  eq_slot_valid,
  output logic                  eq_pilot,
  output logic                  eq_epoch,
  output logic [15:0]           eq_pilot_index,
  output logic [11:0]           eq_yx_i,
  output logic [11:0]           eq_yx_q,
  output logic [11:0]           eq_yy_i,
  output logic [11:0]           eq_yy_q,
  output logic [31:0]           eq_nco_phase,
  input  logic [11:0]           lms_ref_x_i,
  input  logic [11:0]           lms_ref_x_q,
  input  logic [11:0]           lms_ref_y_i,
  input  logic [11:0]           lms_ref_y_q,
  input  logic [23:0]           freq_word,
  input  logic                  freq_word_load,
  input  logic [11:0]           phase_x,
  input  logic [11:0]           phase_y,
  input  logic                  phase_valid,
  output logic [7:0]            early_count,
  output logic                  early_filled,

  // status
  output logic                  rail_low,
  output logic                  rail_high,
  output logic                  started,
  output logic                  slot_run,
  output logic                  load_even,

  // symbols
  output logic [15:0]           sym_xi,
  output logic [15:0]           sym_xq,
  output logic [15:0]           sym_yi,
  output logic [15:0]           sym_yq,
  output logic                  sym_pilot,
  output logic                  sym_valid,
  output logic [15:0]           sym_count,

  // settings
  input  logic                  cfg_lms_hold
);

  // capture and slot timer
  logic [9:0] sample_xi;
  logic [9:0] sample_xq;
  logic [9:0] sample_yi;
  logic [9:0] sample_yq;
  logic       load_odd;
  logic       slot_valid;
  logic       tap_pilot;
  logic       code_centred;
  logic [5:0] eq_count;
  logic [7:0] ahead_count;

  adc_capture u_adc_capture (
    .clk              (clk),
    .clear            (clear),
    .scan_en          (scan_en),
    .adc_xi           (adc_xi),
    .adc_xq           (adc_xq),
    .adc_yi           (adc_yi),
    .adc_yq           (adc_yq),
    .adc_valid        (adc_valid),
    .code_centred     (code_centred),
    .cfg_parity       (cfg_parity),
    .cfg_pilot_offset (cfg_pilot_offset),
    .grid_switch      (grid_switch),
    .switch_offset    (switch_offset),
    .sample_xi        (sample_xi),
    .sample_xq        (sample_xq),
    .sample_yi        (sample_yi),
    .sample_yq        (sample_yq),
    .started          (started),
    .slot_run         (slot_run),
    .load_odd         (load_odd),
    .load_even        (load_even),
    .slot_valid       (slot_valid),
    .tap_pilot        (tap_pilot),
    .eq_strobe        (eq_strobe),
    .eq_slot_valid    (eq_slot_valid),
    .eq_pilot         (eq_pilot),
    .eq_epoch         (eq_epoch),
    .eq_pilot_index   (eq_pilot_index),
    .eq_count         (eq_count),
    .ahead_count      (ahead_count)
  );

  // timing loop
  timing_recovery u_timing_recovery (
    .clk          (clk),
    .reset        (reset),
    .clear        (clear),
    .scan_en      (scan_en),
    .slot_run     (slot_run),
    .load_odd     (load_odd),
    .load_even    (load_even),
    .slot_valid   (slot_valid),
    .sample_xi    (sample_xi),
    .sample_xq    (sample_xq),
    .sample_yi    (sample_yi),
    .sample_yq    (sample_yq),
    .cfg_ted_kp   (cfg_ted_kp),
    .cfg_ted_ki   (cfg_ted_ki),
    .pi_code      (pi_code),
    .code_centred (code_centred),
    .rail_low     (rail_low),
    .rail_high    (rail_high)
  );

  // frequency derotation
  logic [9:0]         table_index;
  logic signed [11:0] u_xi;
  logic signed [11:0] u_xq;
  logic signed [11:0] u_yi;
  logic signed [11:0] u_yq;
  logic [17:0]        booth_xi;
  logic [17:0]        booth_xq;
  logic [17:0]        booth_yi;
  logic [17:0]        booth_yq;

  nco u_nco (
    .clk             (clk),
    .clear           (clear),
    .scan_en         (scan_en),
    .slot_run        (slot_run),
    .load_odd        (load_odd),
    .load_even       (load_even),
    .cfg_coarse_word (cfg_coarse_word),
    .freq_word       (freq_word),
    .freq_word_load  (freq_word_load),
    .coarse_reload   (coarse_reload),
    .table_index     (table_index),
    .eq_nco_phase    (eq_nco_phase)
  );

  freq_derotator u_freq_derotator (
    .clk         (clk),
    .clear       (clear),
    .slot_run    (slot_run),
    .table_index (table_index),
    .sample_xi   (sample_xi),
    .sample_xq   (sample_xq),
    .sample_yi   (sample_yi),
    .sample_yq   (sample_yq),
    .u_xi        (u_xi),
    .u_xq        (u_xq),
    .u_yi        (u_yi),
    .u_yq        (u_yq),
    .booth_xi    (booth_xi),
    .booth_xq    (booth_xq),
    .booth_yi    (booth_yi),
    .booth_yq    (booth_yq)
  );

  // equalizer
  pol_equalizer #(.EQ_TAPS(EQ_TAPS)) u_pol_equalizer (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .slot_run      (slot_run),
    .load_odd      (load_odd),
    .load_even     (load_even),
    .tap_pilot     (tap_pilot),
    .eq_strobe     (eq_strobe),
    .eq_pilot      (eq_pilot),
    .eq_epoch      (eq_epoch),
    .eq_slot_valid (eq_slot_valid),
    .u_xi          (u_xi),
    .u_xq          (u_xq),
    .u_yi          (u_yi),
    .u_yq          (u_yq),
    .booth_xi      (booth_xi),
    .booth_xq      (booth_xq),
    .booth_yi      (booth_yi),
    .booth_yq      (booth_yq),
    .cfg_lms_shift (cfg_lms_shift),
    .cfg_coef_init (cfg_coef_init),
    .lms_ref_x_i   (lms_ref_x_i),
    .lms_ref_x_q   (lms_ref_x_q),
    .lms_ref_y_i   (lms_ref_y_i),
    .lms_ref_y_q   (lms_ref_y_q),
    .eq_yx_i       (eq_yx_i),
    .eq_yx_q       (eq_yx_q),
    .eq_yy_i       (eq_yy_i),
    .eq_yy_q       (eq_yy_q),
    .cfg_lms_hold  (cfg_lms_hold)
  );

  // symbol buffer
  logic signed [11:0] read_xi;
  logic signed [11:0] read_xq;
  logic signed [11:0] read_yi;
  logic signed [11:0] read_yq;
  logic               read_valid;
  logic               read_pilot;
  logic               read_filled;
  logic [5:0]         read_count;

  symbol_buffer u_symbol_buffer (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .eq_strobe     (eq_strobe),
    .eq_slot_valid (eq_slot_valid),
    .eq_pilot      (eq_pilot),
    .eq_yx_i       (eq_yx_i),
    .eq_yx_q       (eq_yx_q),
    .eq_yy_i       (eq_yy_i),
    .eq_yy_q       (eq_yy_q),
    .eq_count      (eq_count),
    .ahead_count   (ahead_count),
    .read_xi       (read_xi),
    .read_xq       (read_xq),
    .read_yi       (read_yi),
    .read_yq       (read_yq),
    .read_valid    (read_valid),
    .read_pilot    (read_pilot),
    .read_filled   (read_filled),
    .read_count    (read_count),
    .early_count   (early_count),
    .early_filled  (early_filled)
  );

  // carrier phase, scaling and output
  logic signed [11:0] v_xi;
  logic signed [11:0] v_xq;
  logic signed [11:0] v_yi;
  logic signed [11:0] v_yq;
  logic               v_valid;
  logic               v_pilot;
  logic               v_filled;

  phase_derotator u_phase_derotator (
    .clk         (clk),
    .clear       (clear),
    .scan_en     (scan_en),
    .load_odd    (load_odd),
    .load_even   (load_even),
    .read_xi     (read_xi),
    .read_xq     (read_xq),
    .read_yi     (read_yi),
    .read_yq     (read_yq),
    .read_valid  (read_valid),
    .read_pilot  (read_pilot),
    .read_filled (read_filled),
    .phase_x     (phase_x),
    .phase_y     (phase_y),
    .phase_valid (phase_valid),
    .v_xi        (v_xi),
    .v_xq        (v_xq),
    .v_yi        (v_yi),
    .v_yq        (v_yq),
    .v_valid     (v_valid),
    .v_pilot     (v_pilot),
    .v_filled    (v_filled)
  );

  logic signed [20:0] scaled_xi;
  logic signed [20:0] scaled_xq;
  logic signed [20:0] scaled_yi;
  logic signed [20:0] scaled_yq;
  logic               scaled_valid;
  logic               scaled_pilot;
  logic               scaled_filled;

  snu_scaler u_snu_scaler (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .load_odd      (load_odd),
    .load_even     (load_even),
    .v_xi          (v_xi),
    .v_xq          (v_xq),
    .v_yi          (v_yi),
    .v_yq          (v_yq),
    .v_valid       (v_valid),
    .v_pilot       (v_pilot),
    .v_filled      (v_filled),
    .cfg_snu_scale (cfg_snu_scale),
    .scaled_xi     (scaled_xi),
    .scaled_xq     (scaled_xq),
    .scaled_yi     (scaled_yi),
    .scaled_yq     (scaled_yq),
    .scaled_valid  (scaled_valid),
    .scaled_pilot  (scaled_pilot),
    .scaled_filled (scaled_filled)
  );

  output_framer u_output_framer (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .load_odd      (load_odd),
    .load_even     (load_even),
    .read_count    (read_count),
    .scaled_xi     (scaled_xi),
    .scaled_xq     (scaled_xq),
    .scaled_yi     (scaled_yi),
    .scaled_yq     (scaled_yq),
    .scaled_valid  (scaled_valid),
    .scaled_pilot  (scaled_pilot),
    .scaled_filled (scaled_filled),
    .sym_xi        (sym_xi),
    .sym_xq        (sym_xq),
    .sym_yi        (sym_yi),
    .sym_yq        (sym_yq),
    .sym_pilot     (sym_pilot),
    .sym_valid     (sym_valid),
    .sym_count     (sym_count)
  );

endmodule
