// LMS hold logic of revision 1.2, between nets of the released netlist. The ECO stage maps it
// onto spare cells and connects each port to the net its query finds.
module lms_hold_patch (
  // CTRL.lms_hold on pclk
  input  logic ctrl_select_n,
  input  logic file_enable,
  input  logic pwdata_2,
  input  logic prst_n,
  input  logic clk_running,
  input  logic hold_n,
  output logic hold_next,

  // read-back at bit 2
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic ready_n,
  input  logic waiting_n,
  input  logic read_next_old,
  output logic read_next,

  // transfer copy and shadow
  input  logic transfer_n,
  input  logic shadow_clear,
  output logic transfer_next,
  output logic shadow_next,

  // pilot update decision
  input  logic shadow_n,
  input  logic update_next_old,
  output logic update_next
);

  logic write;
  logic read;

  // A write takes the bit, and a clk-domain reset seen on pclk clears it.
  assign write = file_enable && !ctrl_select_n;
  assign hold_next = prst_n && clk_running && (write ? pwdata_2 : !hold_n);

  assign read = prst_n && psel && (!penable || ready_n) && waiting_n && !pwrite && !ctrl_select_n;
  assign read_next = read_next_old || (read && !hold_n);

  assign transfer_next = !hold_n;
  assign shadow_next = !shadow_clear && !transfer_n;

  assign update_next = update_next_old && shadow_n;

endmodule
