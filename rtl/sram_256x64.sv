// Pilot history RAM with registered inputs and a registered read port
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending;
  logic [63:0] macro_data;
  logic        write_clk;
  logic        read_clk;

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (request & write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Gated macro clock
  // Release 1.2's power report (run 19) has each pilot history macro at 2.7 mW, drawn on its
  // clock pin at every edge, enabled or not, while ce_in is high at 3% of the edges. The gate
  // passes every edge with ce_in high and every edge of the reset.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (enable_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // read register at the macro pins
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
