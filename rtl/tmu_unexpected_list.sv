// Unexpected message list
module tmu_unexpected_list #(
  parameter  int ENTRIES = 32,
  localparam int GROUPS  = (ENTRIES + 7) / 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // stage 1 search
  input  logic               search,
  input  logic [47:0]        search_key,
  input  logic [15:0]        search_mask,
  input  logic               search_wildcard,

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
  input  logic               insert_eager,
  input  logic [4:0]         insert_slot,
  input  logic [3:0]         insert_beats_m1,

  // stage 3 slot of the claimed entry
  input  logic [ENTRIES-1:0] read_select,
  output logic               read_eager,
  output logic [4:0]         read_slot,
  output logic [3:0]         read_beats_m1
);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] entry_eager;
  logic [4:0]         entry_slot     [ENTRIES];
  logic [3:0]         entry_beats_m1 [ENTRIES];

  // Copy the search key once for every eight entries to cut the broadcast load.
  logic [47:0]        search_key_q      [GROUPS];
  logic [15:0]        search_mask_q     [GROUPS];
  logic               search_wildcard_q [GROUPS];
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
      search_key_q[g]      <= search_key;
      search_mask_q[g]     <= search_mask;
      search_wildcard_q[g] <= search_wildcard;
    end
  end

  // Write the free entry's key whenever a header could insert. The entry stays invalid unless the header is
  // inserted, so the write need not wait for the compare.
  assign write_select = free_select & {ENTRIES{write}};

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic        entry_clk;
    logic [47:0] key_q;
    logic        eager_q;
    logic [4:0]  slot_q;
    logic [3:0]  beats_m1_q;
    logic [47:0] key;
    logic [15:0] mask;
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
      eager_q    <= insert_eager;
      slot_q     <= insert_slot;
      beats_m1_q <= insert_beats_m1;
    end

    assign entry_eager[i]    = eager_q;
    assign entry_slot[i]     = slot_q;
    assign entry_beats_m1[i] = beats_m1_q;

    // Compare under the post's mask
    assign key           = search_key_q[i / 8];
    assign mask          = search_mask_q[i / 8];
    assign context_match = key_q[47:32] == key[47:32];
    assign source_match  = search_wildcard_q[i / 8] || (key_q[31:16] == key[31:16]);
    assign tag_match     = ((key_q[15:0] ^ key[15:0]) & mask) == 16'h0000;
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

  // Read the claimed entry's slot
  always_comb begin
    read_eager    = 1'b0;
    read_slot     = '0;
    read_beats_m1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_eager    = read_eager | (read_select[i] & entry_eager[i]);
      read_slot     = read_slot | ({5{read_select[i]}} & entry_slot[i]);
      read_beats_m1 = read_beats_m1 | ({4{read_select[i]}} & entry_beats_m1[i]);
    end
  end

endmodule
