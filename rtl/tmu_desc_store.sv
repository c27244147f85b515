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

  // Parity trees: write bits 67:0, write bits 135:68, then the read checks, each with its parity bit
  localparam int TREES        = 4;
  localparam int TREE_INPUTS  = 69;
  localparam int TREE_LEVELS  = 7;

  logic [137:0]           write_word;
  logic [137:0]           read_word;
  logic [TREE_INPUTS-1:0] tree_bits [TREES];
  logic [TREES-1:0]       tree_parity;

  function automatic int tree_width(int tree, int level);
    int width;
    width = tree < 2 ? TREE_INPUTS - 1 : TREE_INPUTS;
    for (int k = 0; k < level; k++) begin
      width = (width + 1) / 2;
    end
    return width;
  endfunction

  assign tree_bits[0] = {1'b0, wr_data[67:0]};
  assign tree_bits[1] = {1'b0, wr_data[135:68]};
  assign tree_bits[2] = {read_word[136], read_word[67:0]};
  assign tree_bits[3] = {read_word[137], read_word[135:68]};

  // Keep every gate of the trees, so that synthesis builds them seven gates deep. Left free, it folds them
  // into slower chains of full adders wherever the path has slack, and all four sit on macro paths.
  for (genvar tree = 0; tree < TREES; tree++) begin : gen_tree
    for (genvar level = 1; level <= TREE_LEVELS; level++) begin : gen_level
      for (genvar i = 0; i < tree_width(tree, level); i++) begin : gen_node
        if (level == 1 && 2 * i + 1 < tree_width(tree, 0)) begin : gen_value
          (* keep *) logic value;
          assign value = tree_bits[tree][2 * i] ^ tree_bits[tree][2 * i + 1];
        end else if (level == 1) begin : gen_value
          logic value;
          assign value = tree_bits[tree][2 * i];
        end else if (2 * i + 1 < tree_width(tree, level - 1)) begin : gen_value
          (* keep *) logic value;
          assign value = gen_level[level - 1].gen_node[2 * i].gen_value.value
                       ^ gen_level[level - 1].gen_node[2 * i + 1].gen_value.value;
        end else begin : gen_value
          logic value;
          assign value = gen_level[level - 1].gen_node[2 * i].gen_value.value;
        end
      end
    end

    assign tree_parity[tree] = gen_level[TREE_LEVELS].gen_node[0].gen_value.value;
  end

  // Add the two parity bits
  assign write_word = {tree_parity[1:0], wr_data};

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
  assign rd_parity_error = |tree_parity[3:2];

endmodule
