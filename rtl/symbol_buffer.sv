// Symbol buffer: a 240-slot delay of the equalized symbols in one 256x32 SRAM per
// polarization. Slot k is written at c + 12 into row k mod 240, and the next edge reads the
// row that slot k + 1 is about to overwrite, which holds slot k - 239. So writes and reads
// alternate, a row is read one cycle before it is rewritten, and the buffer delay is 479
// cycles. A fill counter marks the reads of rows not yet written since the start. The spare
// bits carry the low bits of each slot's count and of the count of the slot two later, so
// that the read side follows the pilot grid across grid switches, and knows each slot's
// place in it one slot before its data arrives.
module symbol_buffer (
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,

  input  logic              eq_strobe,
  input  logic              eq_slot_valid,
  input  logic              eq_pilot,
  input  logic signed [11:0] eq_yx_i,
  input  logic signed [11:0] eq_yx_q,
  input  logic signed [11:0] eq_yy_i,
  input  logic signed [11:0] eq_yy_q,
  input  logic [5:0]        eq_count,
  input  logic [7:0]        ahead_count,

  output logic signed [11:0] read_xi,
  output logic signed [11:0] read_xq,
  output logic signed [11:0] read_yi,
  output logic signed [11:0] read_yq,
  output logic              read_valid,
  output logic              read_pilot,
  output logic              read_filled,
  output logic [5:0]        read_count,
  output logic [7:0]        early_count,
  output logic              early_filled
);

  localparam int ROWS = 240;

  // macro inputs
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data_x;
  logic [31:0] write_data_y;
  logic [7:0]  row;
  logic [7:0]  fill;
  logic        issue;
  logic        issue_filled;
  logic        pending;
  logic        pending_filled;

  always_ff @(posedge clk) begin
    if (clear) begin
      enable <= 1'b0;
      write <= 1'b0;
      row <= 8'd0;
      fill <= 8'd0;
      issue <= 1'b0;
    end else begin
      enable <= eq_strobe || write;
      write <= eq_strobe;
      issue <= write;
      if (eq_strobe) begin
        row <= (row == 8'(ROWS - 1)) ? 8'd0 : row + 8'd1;
      end
      if (eq_strobe && fill != 8'(ROWS)) begin
        fill <= fill + 8'd1;
      end
    end
  end

  // The address takes the row at the write edge and again, after the row has advanced, at
  // the read edge.
  always_ff @(posedge clk) begin
    if (eq_strobe || write) begin
      address <= row;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      issue_filled <= (fill == 8'(ROWS));
    end
  end

  logic clk_write;

  clock_gate u_gate_write (
    .clk       (clk),
    .enable    (eq_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_data_x <= {eq_count, eq_pilot, eq_slot_valid, eq_yx_i, eq_yx_q};
    write_data_y <= {ahead_count, eq_yy_i, eq_yy_q};
  end

  // macros
  logic [31:0] read_data_x;
  logic [31:0] read_data_y;

  sram_256x32 u_symbuf_x (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data_x),
    .read_data  (read_data_x)
  );

  sram_256x32 u_symbuf_y (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data_y),
    .read_data  (read_data_y)
  );

  // read registers (c + 492 of the slot read)
  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
      pending_filled <= 1'b0;
    end else begin
      pending <= issue;
      pending_filled <= issue && issue_filled;
    end
  end

  logic clk_read;

  clock_gate u_gate_read (
    .clk       (clk),
    .enable    (pending || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_xi <= read_data_x[23:12];
    read_xq <= read_data_x[11:0];
    read_yi <= read_data_y[23:12];
    read_yq <= read_data_y[11:0];
    read_valid <= read_data_x[24];
    read_pilot <= read_data_x[25];
    read_count <= read_data_x[31:26];
  end

  // Count of slot j, from row j - 2: it holds from c_j + 490, where the row j - 1 read lands,
  // to c_j + 492, so the phase smoother reads it at c_j + 491. Slots 0 and 1 find rows not
  // yet written, which early_filled marks.
  logic [7:0] read_ahead;

  always_ff @(posedge clk_read) begin
    read_ahead <= read_data_y[31:24];
    early_count <= read_ahead;
  end

  always_ff @(posedge clk_read) begin
    if (clear) begin
      early_filled <= 1'b0;
    end else begin
      early_filled <= read_filled;
    end
  end

  always_ff @(posedge clk_read) begin
    if (clear) begin
      read_filled <= 1'b0;
    end else begin
      read_filled <= pending_filled;
    end
  end

endmodule
