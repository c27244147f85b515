// Posted receive list
module tmu_posted_list #(
  parameter  int ENTRIES = 32,
  localparam int GROUPS  = (ENTRIES + 7) / 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // stage 1 search
  input  logic               search,
  input  logic [47:0]        search_key,

  // stage 2 compare
  output logic [ENTRIES-1:0] hit,
  output logic               any_hit,
  output logic [ENTRIES-1:0] valid,

  // stage 2 update
  input  logic [ENTRIES-1:0] claim,
  input  logic [ENTRIES-1:0] free_select,
  input  logic               write,
  input  logic               insert,
  input  logic [47:0]        insert_key,
  input  logic [15:0]        insert_mask,
  input  logic               insert_wildcard
);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] write_select;

  // Copy the search key once for every eight entries to cut the broadcast load.
  logic [47:0]        search_key_q [GROUPS];
  logic [GROUPS-1:0]  search_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_q <= '0;
    end else begin
      search_q <= {GROUPS{search}};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      search_key_q[g] <= search_key;
    end
  end

  // Write the free entry's key whenever a post could insert. The entry stays invalid unless the post is
  // inserted, so the write need not wait for the compare.
  assign write_select = free_select & {ENTRIES{write}};

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic        entry_clk;
    logic [47:0] key_q;
    logic [15:0] mask_q;
    logic        wildcard_q;
    logic [47:0] key;
    logic        context_match;
    logic        source_match;
    logic        tag_match;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q      <= insert_key;
      mask_q     <= insert_mask;
      wildcard_q <= insert_wildcard;
    end

    // Compare with the header key
    assign key           = search_key_q[i / 8];
    assign context_match = key_q[47:32] == key[47:32];
    assign source_match  = wildcard_q || (key_q[31:16] == key[31:16]);
    assign tag_match     = ((key_q[15:0] ^ key[15:0]) & mask_q) == 16'h0000;
    assign hit[i]        = valid_q[i] && search_q[i / 8] && context_match && source_match && tag_match;
  end

  assign any_hit = |hit;

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~claim) | (free_select & {ENTRIES{insert}});
    end
  end

  assign valid = valid_q;

endmodule
