// Descriptor macro collar, 32 words

module tmu_rf_collar_32x46 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,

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

  logic        test_row;
  logic        test_read_done;
  logic        macro_write_enable;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic        macro_read_enable;
  logic [4:0]  macro_read_address;
  logic        mismatch;

  // Test rows 32 to 63 do not exist here
  assign test_row = ~bist_addr[5];

  // Select functional or test access
  always_comb begin
    if (bist_active) begin
      macro_write_enable  = bist_write & test_row;
      macro_write_address = bist_addr[4:0];
      macro_write_data    = {46{bist_pattern}};
      macro_read_enable   = bist_read & test_row;
      macro_read_address  = bist_addr[4:0];
    end else begin
      macro_write_enable  = write_enable;
      macro_write_address = write_address;
      macro_write_data    = write_data;
      macro_read_enable   = read_enable;
      macro_read_address  = read_address;
    end
  end

  tmu_rf_32x46 u_rf (
    .clk           (clk),
    .write_enable  (macro_write_enable & ~scan_en),
    .write_address (macro_write_address),
    .write_data    (macro_write_data),
    .write_mask    ({46{1'b1}}),
    .read_enable   (macro_read_enable & ~scan_en),
    .read_address  (macro_read_address),
    .read_data     (read_data)
  );

  // Compare test read data
  always_ff @(posedge clk) begin
    test_read_done <= bist_read & test_row;
  end

  // The read word is reduced before the expected bit selects, so that bist_expect drives one gate in each
  // collar rather than every data bit of all fourteen.
  assign mismatch = bist_expect ? ~&read_data : |read_data;

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && test_read_done && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
