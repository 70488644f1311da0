// Frequency NCO: a 32-bit phase accumulator that adds the 24-bit word W at every edge after
// s0. The accumulator is the one single-cycle loop of the derotator, so only its 24 fraction
// bits are in the loop, and the 8 turn bits follow one edge later from the registered carry.
// The fraction gives the table index of each sample one edge later, and the value after each
// slot's phase-0 edge is carried along with the slot to the equalizer output stage.
module nco (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic        load_odd,
  input  logic        load_even,

  input  logic [23:0] cfg_coarse_word,
  input  logic [23:0] freq_word,
  input  logic        freq_word_load,
  input  logic        coarse_reload,

  output logic [9:0]  table_index,
  output logic [31:0] eq_nco_phase
);

  // frequency word
  // W follows the coarse word until s0, which loads it at s0 exactly, and takes it again at
  // the start of an alignment's epoch.
  logic clk_word;
  logic [23:0] word;

  clock_gate u_gate_word (
    .clk       (clk),
    .enable    (!slot_run || freq_word_load || coarse_reload || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_word)
  );

  always_ff @(posedge clk_word) begin
    if (clear || !slot_run || coarse_reload) begin
      word <= cfg_coarse_word;
    end else begin
      word <= freq_word;
    end
  end

  // phase accumulator
  // The carry out of the fraction and the sign of the word are registered, and the turn bits
  // take them one edge later, so turns holds the integer part of A from the edge before.
  logic [23:0] phase;
  logic [24:0] phase_next;
  logic        phase_carry;
  logic        word_negative;
  logic [7:0]  turns;

  assign phase_next = {1'b0, phase} + {1'b0, word};

  always_ff @(posedge clk) begin
    if (clear || !slot_run) begin
      phase <= 24'd0;
      phase_carry <= 1'b0;
      word_negative <= 1'b0;
      turns <= 8'd0;
    end else begin
      phase <= phase_next[23:0];
      phase_carry <= phase_next[24];
      word_negative <= word[23];
      turns <= turns + {8{word_negative}} + {7'd0, phase_carry};
    end
  end

  // table index of the sample captured at the same edge: rnd(phase[23:0], 14) mod 1024
  always_ff @(posedge clk) begin
    table_index <= phase[23:14] + {9'd0, phase[13]};
  end

  // phase of each slot's phase-0 edge, carried to c + 10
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

  // The fraction of A after each slot's phase-0 edge is sampled at the odd edge after it,
  // and its turns, which come one edge later, at the even edge after that. The other stages
  // align the value with the equalizer pipeline.
  logic [23:0] slot_fraction;
  logic [7:0]  slot_turns;
  logic [31:0] slot_phase [4];

  always_ff @(posedge clk_odd) begin
    slot_fraction <= phase;
    slot_phase[0] <= {slot_turns, slot_fraction};
    for (int i = 1; i < 4; i++) begin
      slot_phase[i] <= slot_phase[i-1];
    end
  end

  always_ff @(posedge clk_even) begin
    slot_turns <= turns;
  end

  always_ff @(posedge clk_even) begin
    if (clear) begin
      eq_nco_phase <= 32'd0;
    end else begin
      eq_nco_phase <= slot_phase[3];
    end
  end

endmodule
