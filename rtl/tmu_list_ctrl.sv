// List controller
module tmu_list_ctrl
  import tmu_pkg::*;
#(
  parameter  int ENTRIES = 32,
  localparam int IW      = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // register block
  input  logic                           clear_overflow,
  input  logic                           bist_begin,
  output logic                           overflow,
  output logic                           parity_error_seen,
  output logic [7:0]                     posted_level,
  output logic [7:0]                     unexpected_level,
  output logic                           command_idle,
  output logic                           unit_idle,
  input  logic                           eager_idle,
  input  logic                           payload_out_idle,
  input  logic [5:0]                     slots_owned,

  // arrival order
  input  logic                           header_arrival,
  input  logic                           post_arrival,
  output logic [STAMP_WIDTH-1:0]         arrival_stamp,

  // stage 1 heads
  input  logic                           header_head_valid,
  input  logic [STAMP_WIDTH+HEADER_WIDTH-1:0]    header_head_data,
  output logic                           header_pop,
  input  logic                           post_head_valid,
  input  logic [STAMP_WIDTH+POST_KEPT_WIDTH-1:0] post_head_data,
  output logic                           post_pop,

  // eager slots and payload owners
  input  logic                           slot_available,
  input  logic [4:0]                     slot_free_id,
  output logic                           slot_take,
  input  logic                           owner_full,
  output logic                           owner_push,
  output logic [4:0]                     owner_slot,
  output logic [3:0]                     owner_beats_m1,
  output logic                           owner_drop,

  // stage 1 searches
  output logic                           posted_search,
  output logic [KEY_WIDTH-1:0]           posted_search_key,
  output logic                           unexpected_search,
  output logic [KEY_WIDTH-1:0]           unexpected_search_key,
  output logic [15:0]                    unexpected_search_mask,
  output logic                           unexpected_search_wildcard,

  // stage 2 list state
  input  logic                           posted_any_hit,
  input  logic                           unexpected_any_hit,
  input  logic [ENTRIES-1:0]             posted_claim,
  input  logic [ENTRIES-1:0]             unexpected_claim,
  input  logic                           posted_full,
  input  logic                           unexpected_full,
  input  logic [IW-1:0]                  posted_free_index,
  input  logic [IW-1:0]                  unexpected_free_index,

  // stage 2 list updates
  output logic                           posted_write,
  output logic                           posted_insert,
  output logic [KEY_WIDTH-1:0]           posted_insert_key,
  output logic [15:0]                    posted_insert_mask,
  output logic                           posted_insert_wildcard,
  output logic                           unexpected_write,
  output logic                           unexpected_insert,
  output logic [KEY_WIDTH-1:0]           unexpected_insert_key,
  output logic                           unexpected_insert_eager,
  output logic [4:0]                     unexpected_insert_slot,
  output logic [3:0]                     unexpected_insert_beats_m1,

  // stage 3 claimed unexpected entry
  output logic [ENTRIES-1:0]             unexpected_read_select,
  input  logic                           unexpected_read_eager,
  input  logic [4:0]                     unexpected_read_slot,
  input  logic [3:0]                     unexpected_read_beats_m1,

  // descriptor stores
  output logic                           posted_desc_wr_en,
  output logic [IW-1:0]                  posted_desc_wr_index,
  output logic [135:0]                   posted_desc_wr_data,
  output logic                           posted_desc_rd_en,
  output logic [IW-1:0]                  posted_desc_rd_index,
  input  logic [135:0]                   posted_desc_rd_data,
  input  logic                           posted_desc_rd_parity_error,
  output logic                           unexpected_desc_wr_en,
  output logic [IW-1:0]                  unexpected_desc_wr_index,
  output logic [135:0]                   unexpected_desc_wr_data,
  output logic                           unexpected_desc_rd_en,
  output logic [IW-1:0]                  unexpected_desc_rd_index,
  input  logic [135:0]                   unexpected_desc_rd_data,
  input  logic                           unexpected_desc_rd_parity_error,

  // result queue
  output logic [1:0]                     result_write,
  output logic [RESULT_WIDTH-1:0]        result_write_data0,
  output logic [RESULT_WIDTH-1:0]        result_write_data1,
  input  logic                           result_taken,
  input  logic                           result_queue_empty,

  // payload-out streams
  output logic [1:0]                     stream_push,
  output logic [4:0]                     stream_slot0,
  output logic [4:0]                     stream_slot1,
  output logic [3:0]                     stream_beats_m1_0,
  output logic [3:0]                     stream_beats_m1_1
);

  localparam int HW = HEADER_WIDTH;
  localparam int PW = POST_KEPT_WIDTH;

  // ---------------------------------------------------------------------------
  // Stamp each arrival edge

  logic [STAMP_WIDTH-1:0] stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else if (header_arrival || post_arrival) begin
      stamp_q <= stamp_q + 1'b1;
    end
  end

  assign arrival_stamp = stamp_q;

  // ---------------------------------------------------------------------------
  // Stage 1

  logic [HW-1:0]          header_head;
  logic [PW-1:0]          post_head;
  logic [STAMP_WIDTH-1:0] header_stamp;
  logic [STAMP_WIDTH-1:0] post_stamp;
  logic [STAMP_WIDTH-1:0] stamp_distance;
  logic                   same_edge;
  logic                   header_older;
  logic                   header_next;
  logic                   post_next;
  logic [3:0]             places_q;
  logic [3:0]             places_needed;
  logic                   places_free;
  logic [9:0]             header_length;
  logic                   header_eager;
  logic                   length_zero;
  logic                   length_over;
  logic                   header_owns_slot;
  logic                   header_drops;
  logic                   header_length_error;
  logic [3:0]             header_beats_m1;
  logic                   header_resources;
  logic                   issue;
  logic                   issue_header;
  logic                   issue_post;
  logic [7:0]             header_seq_q;
  logic [7:0]             post_seq_q;

  assign header_head  = header_head_data[HW-1:0];
  assign header_stamp = header_head_data[HW+:STAMP_WIDTH];
  assign post_head    = post_head_data[PW-1:0];
  assign post_stamp   = post_head_data[PW+:STAMP_WIDTH];

  // Compare the stamps modulo eight. The heads never lie more than three arrivals apart.
  assign stamp_distance = post_stamp - header_stamp;
  assign same_edge      = stamp_distance == '0;
  assign header_older   = !stamp_distance[2];

  assign header_next = header_head_valid && (!post_head_valid || header_older);
  assign post_next   = post_head_valid && (!header_head_valid || same_edge || !header_older);

  // Reserve result places
  assign places_needed = {3'b000, header_next} + {3'b000, post_next};
  assign places_free   = {1'b0, places_q} + {1'b0, places_needed} <= 5'(RESULT_PLACES);

  // Check eager headers
  assign header_length       = header_head[HEADER_LENGTH_LSB+:10];
  assign header_eager        = header_head[HEADER_EAGER_BIT];
  assign length_zero         = header_length == '0;
  assign length_over         = header_length[9] && (header_length[8:0] != '0);
  assign header_owns_slot    = header_eager && !length_zero && !length_over;
  assign header_drops        = header_eager && length_over;
  assign header_length_error = header_eager && (length_zero || length_over);
  assign header_beats_m1     = 4'((header_length - 10'd1) >> 5);

  always_comb begin
    header_resources = 1'b1;
    if (header_owns_slot) begin
      header_resources = slot_available && !owner_full;
    end else if (header_drops) begin
      header_resources = !owner_full;
    end
  end

  // Issue a pair of one edge together, or hold both.
  assign issue        = places_free && (!header_next || header_resources);
  assign issue_header = header_next && issue;
  assign issue_post   = post_next && issue;

  assign header_pop = issue_header;
  assign post_pop   = issue_post;

  assign slot_take      = issue_header && header_owns_slot;
  assign owner_push     = issue_header && (header_owns_slot || header_drops);
  assign owner_slot     = slot_free_id;
  assign owner_beats_m1 = header_beats_m1;
  assign owner_drop     = header_drops;

  // Start the searches
  assign posted_search              = issue_header && !header_length_error;
  assign posted_search_key          = header_head[KEY_WIDTH-1:0];
  assign unexpected_search          = issue_post;
  assign unexpected_search_key      = post_head[KEY_WIDTH-1:0];
  assign unexpected_search_mask     = post_head[POST_MASK_LSB+:16];
  assign unexpected_search_wildcard = post_head[POST_WILDCARD_BIT];

  // Count sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n || bist_begin) begin
      header_seq_q <= '0;
      post_seq_q   <= '0;
    end else begin
      if (issue_header) begin
        header_seq_q <= header_seq_q + 8'd1;
      end
      if (issue_post) begin
        post_seq_q <= post_seq_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register the issued commands

  logic                 header2_valid_q;
  logic                 header2_search_q;
  logic                 header2_eager_q;
  logic [4:0]           header2_slot_q;
  logic [3:0]           header2_beats_m1_q;
  logic [7:0]           header2_seq_q;
  logic [HW-1:0]        header2_data_q;
  logic                 post2_valid_q;
  logic [7:0]           post2_seq_q;
  logic [PW-1:0]        post2_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header2_valid_q        <= 1'b0;
      header2_search_q       <= 1'b0;
      header2_eager_q        <= 1'b0;
      post2_valid_q          <= 1'b0;
    end else begin
      header2_valid_q        <= issue_header;
      header2_search_q       <= issue_header && !header_length_error;
      header2_eager_q        <= issue_header && header_owns_slot;
      post2_valid_q          <= issue_post;
    end
  end

  always_ff @(posedge clk) begin
    header2_slot_q     <= slot_free_id;
    header2_beats_m1_q <= header_beats_m1;
    header2_seq_q      <= header_seq_q;
    header2_data_q     <= header_head;
    post2_seq_q        <= post_seq_q;
    post2_data_q       <= post_head;
  end

  // ---------------------------------------------------------------------------
  // Stage 2

  logic [KEY_WIDTH-1:0] header2_key;
  logic [KEY_WIDTH-1:0] post2_key;
  logic [15:0]          post2_mask;
  logic                 post2_wildcard;
  logic                 pair_key_match;
  logic                 overflow_q;
  logic                 header_claims;
  logic                 post_claims;
  logic                 pair;
  logic                 pair_ready;
  logic [5:0]           kept_slots_q;
  logic                 kept_release;
  logic                 kept_insert;
  logic [5:0]           kept_slots;
  logic                 kept_room;
  logic                 header_may_insert;
  logic                 header_insert_if_post_hits;
  logic                 header_insert_if_post_misses;
  logic                 header_full_if_post_hits;
  logic                 header_full_if_post_misses;
  logic                 post_insert_if_header_hits;
  logic                 post_insert_if_header_misses;
  logic                 post_full_if_header_hits;
  logic                 post_full_if_header_misses;
  logic                 header_inserts;
  logic                 header_full;
  logic                 post_inserts;
  logic                 post_full;
  logic [2:0]           header_kind;
  logic                 header_result;

  assign header2_key    = header2_data_q[KEY_WIDTH-1:0];
  assign post2_key      = post2_data_q[KEY_WIDTH-1:0];
  assign post2_mask     = post2_data_q[POST_MASK_LSB+:16];
  assign post2_wildcard = post2_data_q[POST_WILDCARD_BIT];

  // Compare the pair under the post's mask
  assign pair_key_match =
    (header2_key[CONTEXT_LSB+:16] == post2_key[CONTEXT_LSB+:16]) &&
    (post2_wildcard || (header2_key[SOURCE_LSB+:16] == post2_key[SOURCE_LSB+:16])) &&
    (((header2_key[TAG_LSB+:16] ^ post2_key[TAG_LSB+:16]) & post2_mask) == 16'h0000);

  // Decide before the hit flags
  assign pair_ready        = header2_search_q && post2_valid_q && !overflow_q && pair_key_match;
  assign header_may_insert = !overflow_q && !unexpected_full &&
                             (!header2_eager_q || kept_room);

  assign header_insert_if_post_hits   = header2_search_q && header_may_insert;
  assign header_insert_if_post_misses = header_insert_if_post_hits && !pair_ready;
  assign header_full_if_post_hits     = header2_search_q && !header_may_insert;
  assign header_full_if_post_misses   = header_full_if_post_hits && !pair_ready;

  // Insert a post that misses beside a returned header. It cannot be claimed ahead of that header,
  // since a post that matched the header would have paired with it.
  assign post_insert_if_header_hits   = post2_valid_q && !overflow_q && !posted_full;
  assign post_insert_if_header_misses = post_insert_if_header_hits && !pair_ready;
  assign post_full_if_header_hits     = post2_valid_q && !post_insert_if_header_hits;
  assign post_full_if_header_misses   = post2_valid_q && !pair_ready && !post_insert_if_header_misses;

  // Apply the hit flags last, because they arrive late in the cycle.
  assign header_claims  = header2_search_q && posted_any_hit;
  assign post_claims    = post2_valid_q && unexpected_any_hit;
  assign pair           = pair_ready && !posted_any_hit && !unexpected_any_hit;
  assign header_inserts = !posted_any_hit &&
                          (unexpected_any_hit ? header_insert_if_post_hits : header_insert_if_post_misses);
  assign header_full    = !posted_any_hit &&
                          (unexpected_any_hit ? header_full_if_post_hits : header_full_if_post_misses);
  assign post_inserts   = !unexpected_any_hit &&
                          (posted_any_hit ? post_insert_if_header_hits : post_insert_if_header_misses);
  assign post_full      = !unexpected_any_hit &&
                          (posted_any_hit ? post_full_if_header_hits : post_full_if_header_misses);

  always_comb begin
    header_kind = KIND_HEADER_LENGTH;
    if (header_claims) begin
      header_kind = KIND_HEADER_MATCH;
    end else if (pair) begin
      header_kind = KIND_PAIR_MATCH;
    end else if (header_full) begin
      header_kind = KIND_HEADER_FULL;
    end
  end

  assign header_result = header2_valid_q && !header_inserts;

  // Update the lists
  assign posted_write               = post2_valid_q;
  assign posted_insert              = post_inserts;
  assign posted_insert_key          = post2_key;
  assign posted_insert_mask         = post2_mask;
  assign posted_insert_wildcard     = post2_wildcard;
  assign unexpected_write           = header2_valid_q;
  assign unexpected_insert          = header_inserts;
  assign unexpected_insert_key      = header2_key;
  assign unexpected_insert_eager    = header2_eager_q;
  assign unexpected_insert_slot     = header2_slot_q;
  assign unexpected_insert_beats_m1 = header2_beats_m1_q;

  // Track overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (header_full || post_full) begin
      overflow_q <= 1'b1;
    end else if (clear_overflow || bist_begin) begin
      overflow_q <= 1'b0;
    end
  end

  assign overflow = overflow_q;

  // ---------------------------------------------------------------------------
  // Register the outcomes

  logic                 header3_valid_q;
  logic                 header3_result_q;
  logic                 header3_claims_q;
  logic                 header3_inserts_q;
  logic [2:0]           header3_kind_q;
  logic [ENTRIES-1:0]   header3_claim_q;
  logic [IW-1:0]        header3_insert_index_q;
  logic                 header3_eager_q;
  logic [4:0]           header3_slot_q;
  logic [3:0]           header3_beats_m1_q;
  logic [7:0]           header3_seq_q;
  logic [HW-1:0]        header3_data_q;
  logic                 post3_valid_q;
  logic                 post3_result_q;
  logic                 post3_claims_q;
  logic                 post3_inserts_q;
  logic [ENTRIES-1:0]   post3_claim_q;
  logic [IW-1:0]        post3_insert_index_q;
  logic [7:0]           post3_seq_q;
  logic [127:0]         post3_desc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header3_valid_q   <= 1'b0;
      header3_result_q  <= 1'b0;
      header3_claims_q  <= 1'b0;
      header3_inserts_q <= 1'b0;
      header3_eager_q   <= 1'b0;
      post3_valid_q     <= 1'b0;
      post3_result_q    <= 1'b0;
      post3_claims_q    <= 1'b0;
      post3_inserts_q   <= 1'b0;
    end else begin
      header3_valid_q   <= header2_valid_q;
      header3_result_q  <= header_result;
      header3_claims_q  <= header_claims;
      header3_inserts_q <= header_inserts;
      header3_eager_q   <= header2_eager_q;
      post3_valid_q     <= post2_valid_q;
      post3_result_q    <= post_claims || post_full;
      post3_claims_q    <= post_claims;
      post3_inserts_q   <= post_inserts;
    end
  end

  always_ff @(posedge clk) begin
    header3_kind_q         <= header_kind;
    header3_claim_q        <= posted_claim;
    header3_insert_index_q <= unexpected_free_index;
    header3_slot_q         <= header2_slot_q;
    header3_beats_m1_q     <= header2_beats_m1_q;
    header3_seq_q          <= header2_seq_q;
    header3_data_q         <= header2_data_q;
    post3_claim_q          <= unexpected_claim;
    post3_insert_index_q   <= posted_free_index;
    post3_seq_q            <= post2_seq_q;
    post3_desc_q           <= post2_data_q[PW-1-:128];
  end

  // ---------------------------------------------------------------------------
  // Stage 3

  logic [IW-1:0] header3_claim_index;
  logic [IW-1:0] post3_claim_index;

  always_comb begin
    header3_claim_index = '0;
    post3_claim_index   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      header3_claim_index = header3_claim_index | ({IW{header3_claim_q[i]}} & IW'(i));
      post3_claim_index   = post3_claim_index | ({IW{post3_claim_q[i]}} & IW'(i));
    end
  end

  assign posted_desc_wr_en        = post3_inserts_q;
  assign posted_desc_wr_index     = post3_insert_index_q;
  assign posted_desc_wr_data      = {post3_seq_q, post3_desc_q};
  assign posted_desc_rd_en        = header3_claims_q;
  assign posted_desc_rd_index     = header3_claim_index;
  assign unexpected_desc_wr_en    = header3_inserts_q;
  assign unexpected_desc_wr_index = header3_insert_index_q;
  assign unexpected_desc_wr_data  = {header3_seq_q, header3_data_q};
  assign unexpected_desc_rd_en    = post3_claims_q;
  assign unexpected_desc_rd_index = post3_claim_index;

  // Read the claimed entry's slot now. Its flops keep their value until the end of this cycle, even if the
  // entry is written again.
  assign unexpected_read_select = post3_claim_q;

  // Count the slots kept by unexpected entries. The count trails the list by the commands in stage 3, so
  // correct it by them.
  assign kept_release = post3_claims_q && unexpected_read_eager;
  assign kept_insert  = header3_inserts_q && header3_eager_q;
  assign kept_slots   = kept_slots_q + {5'd0, kept_insert} - {5'd0, kept_release};

  // Compare the registered count for each correction, so that the late release only selects a result.
  always_comb begin
    case ({kept_insert, kept_release})
      2'b10:   kept_room = kept_slots_q < 6'(KEPT_SLOTS_MAX - 1);
      2'b01:   kept_room = kept_slots_q < 6'(KEPT_SLOTS_MAX + 1);
      default: kept_room = kept_slots_q < 6'(KEPT_SLOTS_MAX);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_slots_q <= '0;
    end else begin
      kept_slots_q <= kept_slots;
    end
  end

  // ---------------------------------------------------------------------------
  // Register the accesses

  logic                 header4_valid_q;
  logic                 header4_result_q;
  logic [2:0]           header4_kind_q;
  logic [IW-1:0]        header4_index_q;
  logic                 header4_eager_q;
  logic [4:0]           header4_slot_q;
  logic [3:0]           header4_beats_m1_q;
  logic [7:0]           header4_seq_q;
  logic [HW-1:0]        header4_data_q;
  logic                 post4_valid_q;
  logic                 post4_result_q;
  logic                 post4_claims_q;
  logic [IW-1:0]        post4_index_q;
  logic                 post4_eager_q;
  logic [4:0]           post4_slot_q;
  logic [3:0]           post4_beats_m1_q;
  logic [7:0]           post4_seq_q;
  logic [127:0]         post4_desc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header4_valid_q  <= 1'b0;
      header4_result_q <= 1'b0;
      header4_eager_q  <= 1'b0;
      post4_valid_q    <= 1'b0;
      post4_result_q   <= 1'b0;
      post4_claims_q   <= 1'b0;
      post4_eager_q    <= 1'b0;
    end else begin
      header4_valid_q  <= header3_valid_q;
      header4_result_q <= header3_result_q;
      header4_eager_q  <= header3_result_q && header3_eager_q;
      post4_valid_q    <= post3_valid_q;
      post4_result_q   <= post3_result_q;
      post4_claims_q   <= post3_claims_q;
      post4_eager_q    <= post3_claims_q && unexpected_read_eager;
    end
  end

  always_ff @(posedge clk) begin
    header4_kind_q     <= header3_kind_q;
    header4_index_q    <= header3_claim_index;
    header4_slot_q     <= header3_slot_q;
    header4_beats_m1_q <= header3_beats_m1_q;
    header4_seq_q      <= header3_seq_q;
    header4_data_q     <= header3_data_q;
    post4_index_q      <= post3_claim_index;
    post4_slot_q       <= unexpected_read_slot;
    post4_beats_m1_q   <= unexpected_read_beats_m1;
    post4_seq_q        <= post3_seq_q;
    post4_desc_q       <= post3_desc_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 4

  logic                    header_matched;
  logic                    header_paired;
  logic [RESULT_WIDTH-1:0] header_result_data;
  logic [RESULT_WIDTH-1:0] post_result_data;
  logic                    header_parity;
  logic                    post_parity;

  assign header_matched = header4_kind_q == KIND_HEADER_MATCH;
  assign header_paired  = header4_kind_q == KIND_PAIR_MATCH;
  assign header_parity  = header_matched && posted_desc_rd_parity_error;
  assign post_parity    = post4_claims_q && unexpected_desc_rd_parity_error;

  // Format the header's result
  always_comb begin
    header_result_data = '0;
    header_result_data[127:0] = header_matched ? posted_desc_rd_data[127:0] : header4_data_q;
    header_result_data[RESULT_KIND_LSB+:3] = header4_kind_q;
    header_result_data[RESULT_INDEX_LSB+:6] = header_matched ? 6'(header4_index_q) : 6'd0;
    header_result_data[RESULT_SLOT_LSB+:5] = header4_eager_q ? header4_slot_q : 5'd0;
    header_result_data[RESULT_EAGER_BIT] = header4_eager_q;
    header_result_data[RESULT_PARITY_BIT] = header_parity;
    header_result_data[RESULT_COMMAND_LSB+:8] = header_paired ? post4_seq_q : header4_seq_q;
    if (header_matched) begin
      header_result_data[RESULT_ENTRY_LSB+:8] = posted_desc_rd_data[135:128];
    end else if (header_paired) begin
      header_result_data[RESULT_ENTRY_LSB+:8] = header4_seq_q;
    end
  end

  // Format the post's result
  always_comb begin
    post_result_data = '0;
    post_result_data[127:0] = post4_claims_q ? unexpected_desc_rd_data[127:0] : post4_desc_q;
    post_result_data[RESULT_KIND_LSB+:3] = post4_claims_q ? KIND_POST_MATCH : KIND_POST_FULL;
    post_result_data[RESULT_INDEX_LSB+:6] = post4_claims_q ? 6'(post4_index_q) : 6'd0;
    post_result_data[RESULT_SLOT_LSB+:5] = post4_eager_q ? post4_slot_q : 5'd0;
    post_result_data[RESULT_EAGER_BIT] = post4_eager_q;
    post_result_data[RESULT_PARITY_BIT] = post_parity;
    post_result_data[RESULT_COMMAND_LSB+:8] = post4_seq_q;
    if (post4_claims_q) begin
      post_result_data[RESULT_ENTRY_LSB+:8] = unexpected_desc_rd_data[135:128];
    end
  end

  // Pack the header's result ahead of the post's
  assign result_write[0]    = header4_result_q || post4_result_q;
  assign result_write[1]    = header4_result_q && post4_result_q;
  assign result_write_data0 = header4_result_q ? header_result_data : post_result_data;
  assign result_write_data1 = post_result_data;

  assign stream_push[0]    = header4_eager_q || post4_eager_q;
  assign stream_push[1]    = header4_eager_q && post4_eager_q;
  assign stream_slot0      = header4_eager_q ? header4_slot_q : post4_slot_q;
  assign stream_beats_m1_0 = header4_eager_q ? header4_beats_m1_q : post4_beats_m1_q;
  assign stream_slot1      = post4_slot_q;
  assign stream_beats_m1_1 = post4_beats_m1_q;

  assign parity_error_seen = header_parity || post_parity;

  // ---------------------------------------------------------------------------
  // Count reserved result places

  logic [1:0] places_returned;
  logic [3:0] places_next;

  assign places_returned = {1'b0, header4_valid_q && !header4_result_q} +
                           {1'b0, post4_valid_q && !post4_result_q};

  always_comb begin
    places_next = places_q;
    places_next = places_next + {2'b00, issue_header} + {2'b00, issue_post};
    places_next = places_next - {2'b00, places_returned} - {3'b000, result_taken};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_q <= '0;
    end else begin
      places_q <= places_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Count levels from the stage 3 flags, to keep them off the stage 2 path.

  logic [7:0] posted_level_q;
  logic [7:0] unexpected_level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_level_q     <= '0;
      unexpected_level_q <= '0;
    end else begin
      posted_level_q     <= posted_level_q + {7'd0, post3_inserts_q} - {7'd0, header3_claims_q};
      unexpected_level_q <= unexpected_level_q + {7'd0, header3_inserts_q} - {7'd0, post3_claims_q};
    end
  end

  assign posted_level     = posted_level_q;
  assign unexpected_level = unexpected_level_q;

  // ---------------------------------------------------------------------------
  // Check for idle

  assign command_idle = !header_head_valid && !post_head_valid &&
                        !header2_valid_q && !post2_valid_q &&
                        !header3_valid_q && !post3_valid_q &&
                        !header4_valid_q && !post4_valid_q &&
                        result_queue_empty;

  assign unit_idle = command_idle && (posted_level_q == '0) && (unexpected_level_q == '0) &&
                     (slots_owned == '0) && eager_idle && payload_out_idle;

endmodule
