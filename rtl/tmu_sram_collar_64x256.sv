// Payload macro collar

module tmu_sram_collar_64x256 (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_chip_enable;
  logic         macro_write_enable;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic         mismatch;

  // Select functional or test access
  always_comb begin
    if (bist_active) begin
      macro_chip_enable  = bist_write | bist_read;
      macro_write_enable = bist_write;
      macro_address      = bist_addr;
      macro_write_data   = {256{bist_pattern}};
    end else begin
      macro_chip_enable  = chip_enable;
      macro_write_enable = write_enable;
      macro_address      = address;
      macro_write_data   = write_data;
    end
  end

  tmu_sram_64x256 u_sram (
    .clk          (clk),
    .chip_enable  (macro_chip_enable & ~scan_en),
    .write_enable (macro_write_enable & ~scan_en),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (read_data)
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
