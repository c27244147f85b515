// Descriptor store

module tmu_desc_store #(
  parameter  int ENTRIES = 32,
  localparam int IW      = $clog2(ENTRIES)
) (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          wr_en,
  input  logic [IW-1:0] wr_index,
  input  logic [135:0]  wr_data,
  input  logic          rd_en,
  input  logic [IW-1:0] rd_index,
  output logic [135:0]  rd_data,
  output logic          rd_parity_error,

  input  logic          bist_active,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [5:0]    bist_addr,
  input  logic          bist_pattern,
  input  logic          bist_check,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [2:0]    bist_fail
);

  localparam bit WIDE = ENTRIES > 32;

  logic [137:0] write_word;
  logic [137:0] read_word;

  // Add the two parity bits
  assign write_word = {^wr_data[135:68], ^wr_data[67:0], wr_data};

  // Narrow macros, up to 32 entries
  for (genvar m = 0; m < (WIDE ? 0 : 3); m++) begin : gen_macro
    tmu_rf_collar_32x46 u_collar (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (wr_en),
      .write_address (wr_index),
      .write_data    (write_word[46*m +: 46]),
      .read_enable   (rd_en),
      .read_address  (rd_index),
      .read_data     (read_word[46*m +: 46]),
      .bist_active   (bist_active),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m])
    );
  end

  // Wide macros, 33 to 40 entries, upper 18 bits of each word unused
  for (genvar m = 0; m < (WIDE ? 3 : 0); m++) begin : gen_macro_64x64
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    tmu_rf_collar_64x64 u_collar (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (wr_en),
      .write_address (wr_index),
      .write_data    ({18'b0, write_word[46*m +: 46]}),
      .read_enable   (rd_en),
      .read_address  (rd_index),
      .read_data     (macro_read_data),
      .bist_active   (bist_active),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m])
    );

    assign read_word[46*m +: 46] = macro_read_data[45:0];
  end

  // Check parity of the read word
  assign rd_data         = read_word[135:0];
  assign rd_parity_error = (^{read_word[136], read_word[67:0]}) | (^{read_word[137], read_word[135:68]});

endmodule
