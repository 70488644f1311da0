// Pilot pattern alignment commands. A shadow load whose command count differs from the last one
// taken brings a new command, judged one edge after the load against the slot of the load edge:
// armed when the new grid's pilot with index bits P lies 64 to 4095 slots ahead, otherwise
// dropped. An armed command commits where the grid switches, at the even edge that ends slot
// k_f - 32, and the datapath takes its offset and pattern state there.
module align_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        slot_run,
  input  logic        load_even,

  input  logic [15:0] cfg_state,
  input  logic [4:0]  cfg_offset,
  input  logic [7:0]  cfg_index,
  input  logic [1:0]  cfg_count,

  output logic        align_pending,
  output logic        align_missed,

  output logic        grid_switch,
  output logic [4:0]  switch_offset,
  output logic [15:0] switch_state
);

  // slot of the current edge, k mod 2^13
  logic [12:0] slot_number;
  logic        was_running;

  always_ff @(posedge clk) begin
    if (clear || !slot_run) begin
      slot_number <= 13'd0;
    end else if (load_even) begin
      slot_number <= slot_number + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    was_running <= slot_run;
  end

  // new command
  // The count register follows the shadow, so the two differ only in the cycle after a load
  // that brings a new count, when the slot number still holds k_e. A load at s0 itself finds
  // was_running low, because the datapath runs only from the edge after s0.
  logic [1:0]  count_taken;
  logic        arriving;
  logic        running;
  logic [12:0] distance;
  logic        in_range;
  logic        arm;

  always_ff @(posedge clk) begin
    count_taken <= cfg_count;
  end

  assign arriving = (cfg_count != count_taken);
  assign running = was_running && slot_run && !clear;
  assign distance = {cfg_index, cfg_offset} - slot_number;
  assign in_range = !distance[12] && (distance[11:6] != 6'd0);
  assign arm = arriving && running && in_range;

  // The switch slot k_f - 32 is {P - 1, o} modulo 2^13, and it comes 32 to 4063 slots after
  // the load, so the low 13 bits of the slot number identify it.
  logic [12:0] switch_slot;

  always_ff @(posedge clk) begin
    if (arm) begin
      switch_slot <= {cfg_index - 8'd1, cfg_offset};
      switch_state <= cfg_state;
    end
  end

  assign switch_offset = switch_slot[4:0];

  // The compare is registered, so it holds in both cycles of slot k_f - 32 from its second
  // edge on, and the even edge picks the first of them. It is dropped at the arming edge,
  // where it still refers to the previous command. A command arriving in the switch cycle was
  // loaded before the commit edge and replaces the armed one.
  logic match;

  always_ff @(posedge clk) begin
    if (arm) begin
      match <= 1'b0;
    end else begin
      match <= (slot_number == switch_slot);
    end
  end

  assign grid_switch = align_pending && match && load_even && !arriving && !clear;

  // status levels
  always_ff @(posedge clk) begin
    if (reset) begin
      align_pending <= 1'b0;
      align_missed <= 1'b0;
    end else if (clear) begin
      align_pending <= 1'b0;
    end else if (arriving && running) begin
      align_pending <= in_range;
      align_missed <= !in_range;
    end else if (grid_switch) begin
      align_pending <= 1'b0;
    end
  end

endmodule
