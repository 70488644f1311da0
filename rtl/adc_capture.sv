// ADC input registers and the slot timer.
// The first sample captured with adc_valid = 1 after a clear, once pi_code is back at 128,
// starts the timer, and slot 0 begins on that sample or the next one, as the parity setting
// says. From then on every two cycles make one slot, whether or not adc_valid is high. Each
// slot's validity, pilot flag and counters are registered two edges after its phase-0 capture
// and carried to the equalizer output stage, where they leave with the slot's equalized sample.
module adc_capture (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [9:0]  adc_xi,
  input  logic [9:0]  adc_xq,
  input  logic [9:0]  adc_yi,
  input  logic [9:0]  adc_yq,
  input  logic        adc_valid,
  input  logic        code_centred,

  input  logic        cfg_parity,
  input  logic [4:0]  cfg_pilot_offset,

  input  logic        grid_switch,
  input  logic [4:0]  switch_offset,

  output logic [9:0]  sample_xi,
  output logic [9:0]  sample_xq,
  output logic [9:0]  sample_yi,
  output logic [9:0]  sample_yq,

  output logic        started,
  output logic        slot_run,
  output logic        load_odd,
  output logic        load_even,
  output logic        slot_valid,
  output logic        tap_pilot,

  output logic        eq_strobe,
  output logic        eq_slot_valid,
  output logic        eq_pilot,
  output logic        eq_epoch,
  output logic [15:0] eq_pilot_index,
  output logic [5:0]  eq_count,
  output logic [7:0]  ahead_count
);

  // input registers
  always_ff @(posedge clk) begin
    sample_xi <= adc_xi;
    sample_xq <= adc_xq;
    sample_yi <= adc_yi;
    sample_yq <= adc_yq;
  end

  logic sample_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
    end
  end

  // start
  // The pin adc_valid is used directly here, because the edge that captures the first valid
  // sample must already count as slot 0 when the parity is 0.
  logic start;

  assign start = adc_valid && code_centred;

  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
      slot_run <= 1'b0;
    end else begin
      started <= started | start;
      slot_run <= slot_run | (cfg_parity ? started : start);
    end
  end

  // slot phase of the sample in the input registers
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (clear || !slot_run) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // An edge is odd or even by its distance from s0. Slot-rate registers load on one kind
  // only, and every edge loads while the timer is stopped so that their pipelines empty.
  assign load_odd = !slot_phase;
  assign load_even = slot_phase || !slot_run;

  logic clk_odd;
  logic clk_even;

  clock_gate u_gate_odd (
    .clk       (clk),
    .enable    (load_odd || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  clock_gate u_gate_even (
    .clk       (clk),
    .enable    (load_even || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_even)
  );

  // slot counter: (k - offset) mod 2^21, whose upper 16 bits are the pilot index
  // At a grid switch the count moves by 1 + old offset - new offset instead of 1, and the next
  // pilot slot, which is pilot P, opens a new epoch.
  logic [4:0]  grid_offset;
  logic [20:0] slot_count;
  logic        reached;
  logic        epoch_pending;
  logic [6:0]  jump;
  logic [6:0]  step;

  assign jump = 7'd1 + {2'd0, grid_offset} - {2'd0, switch_offset};
  assign step = grid_switch ? jump : 7'd1;

  always_ff @(posedge clk_even) begin
    if (clear || !slot_run) begin
      grid_offset <= cfg_pilot_offset;
      slot_count <= 21'd0 - {16'd0, cfg_pilot_offset};
      reached <= (cfg_pilot_offset == 5'd0);
    end else begin
      slot_count <= slot_count + {{14{step[6]}}, step};
      reached <= reached || (&slot_count) || grid_switch;
      if (grid_switch) begin
        grid_offset <= switch_offset;
      end
    end
  end

  logic pilot_now;

  assign pilot_now = slot_run && reached && (slot_count[4:0] == 5'd0);

  always_ff @(posedge clk_even) begin
    if (clear || !slot_run) begin
      epoch_pending <= 1'b0;
    end else if (grid_switch) begin
      epoch_pending <= 1'b1;
    end else if (pilot_now) begin
      epoch_pending <= 1'b0;
    end
  end

  // phase-0 validity
  logic phase0_valid;

  always_ff @(posedge clk_odd) begin
    phase0_valid <= sample_valid;
  end

  // slot information at c + 2, then carried to c + 10
  logic        exists_2;
  logic        valid_2;
  logic        pilot_2;
  logic        epoch_2;
  logic [20:0] count_2;
  logic        exists_4;
  logic        valid_4;
  logic        pilot_4;
  logic        epoch_4;
  logic [20:0] count_4;
  logic        exists_6;
  logic        valid_6;
  logic        pilot_6;
  logic        epoch_6;
  logic [20:0] count_6;
  logic        exists_8;
  logic        valid_8;
  logic        pilot_8;
  logic        epoch_8;
  logic [20:0] count_8;

  always_ff @(posedge clk_even) begin
    if (clear) begin
      exists_2 <= 1'b0;
      exists_4 <= 1'b0;
      exists_6 <= 1'b0;
      exists_8 <= 1'b0;
    end else begin
      exists_2 <= slot_run;
      exists_4 <= exists_2;
      exists_6 <= exists_4;
      exists_8 <= exists_6;
    end
  end

  always_ff @(posedge clk_even) begin
    valid_2 <= slot_run && phase0_valid && sample_valid;
    pilot_2 <= pilot_now;
    epoch_2 <= pilot_now && epoch_pending;
    count_2 <= slot_count;
  end

  // The three stages below only align the slot information with the equalizer pipeline.
  always_ff @(posedge clk_even) begin
    valid_4 <= valid_2;
    pilot_4 <= pilot_2;
    epoch_4 <= epoch_2;
    count_4 <= count_2;
    valid_6 <= valid_4;
    pilot_6 <= pilot_4;
    epoch_6 <= epoch_4;
    count_6 <= count_4;
    valid_8 <= valid_6;
    pilot_8 <= pilot_6;
    epoch_8 <= epoch_6;
    count_8 <= count_6;
  end

  assign slot_valid = valid_2;
  assign tap_pilot = pilot_6;

  // While slot k is at the equalizer output, count_6 holds slot k + 2, whose count goes into
  // slot k's buffer row for the read side.
  assign ahead_count = count_6[7:0];

  // equalizer output stage (c + 10)
  always_ff @(posedge clk_even) begin
    if (clear || !exists_8) begin
      eq_slot_valid <= 1'b0;
      eq_pilot <= 1'b0;
      eq_epoch <= 1'b0;
      eq_pilot_index <= 16'd0;
      eq_count <= 6'd0;
    end else begin
      eq_slot_valid <= valid_8;
      eq_pilot <= pilot_8;
      eq_epoch <= epoch_8;
      eq_pilot_index <= count_8[20:5];
      eq_count <= count_8[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      eq_strobe <= 1'b0;
    end else begin
      eq_strobe <= slot_phase && exists_8;
    end
  end

endmodule
