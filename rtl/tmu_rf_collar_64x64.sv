// Descriptor macro collar, 64 words

module tmu_rf_collar_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        mismatch;

  // Select functional or test access
  always_comb begin
    if (bist_active) begin
      macro_write_enable  = bist_write;
      macro_write_address = bist_addr;
      macro_write_data    = {64{bist_pattern}};
      macro_read_enable   = bist_read;
      macro_read_address  = bist_addr;
    end else begin
      macro_write_enable  = write_enable;
      macro_write_address = write_address;
      macro_write_data    = write_data;
      macro_read_enable   = read_enable;
      macro_read_address  = read_address;
    end
  end

  tmu_rf_64x64 u_rf (
    .clk           (clk),
    .write_enable  (macro_write_enable & ~scan_en),
    .write_address (macro_write_address),
    .write_data    (macro_write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (macro_read_enable & ~scan_en),
    .read_address  (macro_read_address),
    .read_data     (read_data)
  );

  // Compare test read data. The read word is reduced before the expected bit selects, so that bist_expect
  // drives one gate in each collar rather than every data bit of all fourteen.
  assign mismatch = bist_expect ? ~&read_data : |read_data;

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
