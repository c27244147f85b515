// Hunedoara-TMU top

// Entries per list
// A derivative sets TMU_ENTRIES in its own design file. Above 32 the descriptors move to 64x64 macros.
`ifndef TMU_ENTRIES
`define TMU_ENTRIES 39
`endif

module tmu
  import tmu_pkg::*;
#(
  parameter  int ENTRIES = `TMU_ENTRIES,
  localparam int IW      = $clog2(ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,

  // post command
  input  logic         post_valid,
  input  logic [199:0] post_data,
  output logic         post_ready,

  // header
  input  logic         header_valid,
  input  logic [127:0] header_data,
  output logic         header_ready,

  // payload in
  input  logic         payload_in_valid,
  input  logic [255:0] payload_in_data,
  input  logic         payload_in_last,
  output logic         payload_in_ready,

  // match result
  output logic         result_valid,
  output logic [159:0] result_data,
  input  logic         result_ready,

  // payload out
  output logic         payload_out_valid,
  output logic [255:0] payload_out_data,
  output logic         payload_out_last,
  input  logic         payload_out_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Register the reset

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // Tie the scan outputs low. The chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Capture the command ports

  logic                       post_port_valid_q;
  logic [POST_KEPT_WIDTH-1:0] post_port_data_q;
  logic                       header_port_valid_q;
  logic [HEADER_WIDTH-1:0]    header_port_data_q;

  // Leave out the reserved post bits 71:65, which no unit reads.
  always_ff @(posedge clk) begin
    post_port_valid_q   <= post_valid;
    post_port_data_q    <= {post_data[POST_DESC_LSB+:128], post_data[POST_WILDCARD_BIT:0]};
    header_port_valid_q <= header_valid;
    header_port_data_q  <= header_data;
  end

  // ---------------------------------------------------------------------------
  // Buffer the commands

  logic                                   hold;
  logic [STAMP_WIDTH-1:0]                 arrival_stamp;
  logic                                   header_arrival;
  logic                                   header_head_valid;
  logic [STAMP_WIDTH+HEADER_WIDTH-1:0]    header_head_data;
  logic                                   header_pop;
  logic                                   post_arrival;
  logic                                   post_head_valid;
  logic [STAMP_WIDTH+POST_KEPT_WIDTH-1:0] post_head_data;
  logic                                   post_pop;

  // Lower the readies at the edge that first samples the reset. The register above acts one edge
  // later, and no port may accept a transfer in a cycle in which the logic behind it is being reset.
  logic port_hold;

  assign port_hold = hold | !rst_n;

  tmu_skid_buffer #(
    .WIDTH (STAMP_WIDTH + HEADER_WIDTH)
  ) u_header_skid (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .hold       (port_hold),
    .port_valid (header_port_valid_q),
    .port_data  ({arrival_stamp, header_port_data_q}),
    .port_ready (header_ready),
    .arrival    (header_arrival),
    .head_valid (header_head_valid),
    .head_data  (header_head_data),
    .head_pop   (header_pop)
  );

  tmu_skid_buffer #(
    .WIDTH (STAMP_WIDTH + POST_KEPT_WIDTH)
  ) u_post_skid (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .hold       (port_hold),
    .port_valid (post_port_valid_q),
    .port_data  ({arrival_stamp, post_port_data_q}),
    .port_ready (post_ready),
    .arrival    (post_arrival),
    .head_valid (post_head_valid),
    .head_data  (post_head_data),
    .head_pop   (post_pop)
  );

  // ---------------------------------------------------------------------------
  // Control the lists

  logic                    clear_overflow;
  logic                    bist_start;
  logic                    overflow;
  logic                    parity_error_seen;
  logic [7:0]              posted_level;
  logic [7:0]              unexpected_level;
  logic                    command_idle;
  logic                    unit_idle;
  logic                    eager_idle;
  logic                    payload_out_idle;
  logic [5:0]              slots_owned;

  logic                    slot_available;
  logic [4:0]              slot_free_id;
  logic                    slot_take;
  logic                    slot_release;
  logic [4:0]              slot_release_id;
  logic                    owner_full;
  logic                    owner_push;
  logic [4:0]              owner_slot;
  logic [3:0]              owner_beats_m1;
  logic                    owner_drop;

  logic                    posted_search;
  logic [KEY_WIDTH-1:0]    posted_search_key;
  logic                    unexpected_search;
  logic [KEY_WIDTH-1:0]    unexpected_search_key;
  logic [15:0]             unexpected_search_mask;
  logic                    unexpected_search_wildcard;

  logic [ENTRIES-1:0]      posted_hit;
  logic                    posted_any_hit;
  logic [ENTRIES-1:0]      posted_valid;
  logic [ENTRIES-1:0]      posted_claim;
  logic [ENTRIES-1:0]      posted_free;
  logic [IW-1:0]           posted_free_index;
  logic                    posted_full;
  logic                    posted_write;
  logic                    posted_insert;
  logic [KEY_WIDTH-1:0]    posted_insert_key;
  logic [15:0]             posted_insert_mask;
  logic                    posted_insert_wildcard;

  logic [ENTRIES-1:0]      unexpected_hit;
  logic                    unexpected_any_hit;
  logic [ENTRIES-1:0]      unexpected_valid;
  logic [ENTRIES-1:0]      unexpected_claim;
  logic [ENTRIES-1:0]      unexpected_free;
  logic [IW-1:0]           unexpected_free_index;
  logic                    unexpected_full;
  logic                    unexpected_write;
  logic                    unexpected_insert;
  logic [KEY_WIDTH-1:0]    unexpected_insert_key;
  logic                    unexpected_insert_eager;
  logic [4:0]              unexpected_insert_slot;
  logic [3:0]              unexpected_insert_beats_m1;
  logic [ENTRIES-1:0]      unexpected_read_select;
  logic                    unexpected_read_eager;
  logic [4:0]              unexpected_read_slot;
  logic [3:0]              unexpected_read_beats_m1;

  logic                    posted_desc_wr_en;
  logic [IW-1:0]           posted_desc_wr_index;
  logic [135:0]            posted_desc_wr_data;
  logic                    posted_desc_rd_en;
  logic [IW-1:0]           posted_desc_rd_index;
  logic [135:0]            posted_desc_rd_data;
  logic                    posted_desc_rd_parity_error;
  logic                    unexpected_desc_wr_en;
  logic [IW-1:0]           unexpected_desc_wr_index;
  logic [135:0]            unexpected_desc_wr_data;
  logic                    unexpected_desc_rd_en;
  logic [IW-1:0]           unexpected_desc_rd_index;
  logic [135:0]            unexpected_desc_rd_data;
  logic                    unexpected_desc_rd_parity_error;

  logic [1:0]              result_write;
  logic [RESULT_WIDTH-1:0] result_write_data0;
  logic [RESULT_WIDTH-1:0] result_write_data1;
  logic                    result_taken;
  logic                    result_queue_empty;

  logic [1:0]              stream_push;
  logic [4:0]              stream_slot0;
  logic [4:0]              stream_slot1;
  logic [3:0]              stream_beats_m1_0;
  logic [3:0]              stream_beats_m1_1;

  tmu_list_ctrl #(
    .ENTRIES (ENTRIES)
  ) u_list_ctrl (
    .clk                             (clk),
    .rst_n                           (rst_q_n),
    .clear_overflow                  (clear_overflow),
    .bist_begin                      (bist_start),
    .overflow                        (overflow),
    .parity_error_seen               (parity_error_seen),
    .posted_level                    (posted_level),
    .unexpected_level                (unexpected_level),
    .command_idle                    (command_idle),
    .unit_idle                       (unit_idle),
    .eager_idle                      (eager_idle),
    .payload_out_idle                (payload_out_idle),
    .slots_owned                     (slots_owned),
    .header_arrival                  (header_arrival),
    .post_arrival                    (post_arrival),
    .arrival_stamp                   (arrival_stamp),
    .header_head_valid               (header_head_valid),
    .header_head_data                (header_head_data),
    .header_pop                      (header_pop),
    .post_head_valid                 (post_head_valid),
    .post_head_data                  (post_head_data),
    .post_pop                        (post_pop),
    .slot_available                  (slot_available),
    .slot_free_id                    (slot_free_id),
    .slot_take                       (slot_take),
    .owner_full                      (owner_full),
    .owner_push                      (owner_push),
    .owner_slot                      (owner_slot),
    .owner_beats_m1                  (owner_beats_m1),
    .owner_drop                      (owner_drop),
    .posted_search                   (posted_search),
    .posted_search_key               (posted_search_key),
    .unexpected_search               (unexpected_search),
    .unexpected_search_key           (unexpected_search_key),
    .unexpected_search_mask          (unexpected_search_mask),
    .unexpected_search_wildcard      (unexpected_search_wildcard),
    .posted_any_hit                  (posted_any_hit),
    .unexpected_any_hit              (unexpected_any_hit),
    .posted_claim                    (posted_claim),
    .unexpected_claim                (unexpected_claim),
    .posted_full                     (posted_full),
    .unexpected_full                 (unexpected_full),
    .posted_free_index               (posted_free_index),
    .unexpected_free_index           (unexpected_free_index),
    .posted_write                    (posted_write),
    .posted_insert                   (posted_insert),
    .posted_insert_key               (posted_insert_key),
    .posted_insert_mask              (posted_insert_mask),
    .posted_insert_wildcard          (posted_insert_wildcard),
    .unexpected_write                (unexpected_write),
    .unexpected_insert               (unexpected_insert),
    .unexpected_insert_key           (unexpected_insert_key),
    .unexpected_insert_eager         (unexpected_insert_eager),
    .unexpected_insert_slot          (unexpected_insert_slot),
    .unexpected_insert_beats_m1      (unexpected_insert_beats_m1),
    .unexpected_read_select          (unexpected_read_select),
    .unexpected_read_eager           (unexpected_read_eager),
    .unexpected_read_slot            (unexpected_read_slot),
    .unexpected_read_beats_m1        (unexpected_read_beats_m1),
    .posted_desc_wr_en               (posted_desc_wr_en),
    .posted_desc_wr_index            (posted_desc_wr_index),
    .posted_desc_wr_data             (posted_desc_wr_data),
    .posted_desc_rd_en               (posted_desc_rd_en),
    .posted_desc_rd_index            (posted_desc_rd_index),
    .posted_desc_rd_data             (posted_desc_rd_data),
    .posted_desc_rd_parity_error     (posted_desc_rd_parity_error),
    .unexpected_desc_wr_en           (unexpected_desc_wr_en),
    .unexpected_desc_wr_index        (unexpected_desc_wr_index),
    .unexpected_desc_wr_data         (unexpected_desc_wr_data),
    .unexpected_desc_rd_en           (unexpected_desc_rd_en),
    .unexpected_desc_rd_index        (unexpected_desc_rd_index),
    .unexpected_desc_rd_data         (unexpected_desc_rd_data),
    .unexpected_desc_rd_parity_error (unexpected_desc_rd_parity_error),
    .result_write                    (result_write),
    .result_write_data0              (result_write_data0),
    .result_write_data1              (result_write_data1),
    .result_taken                    (result_taken),
    .result_queue_empty              (result_queue_empty),
    .stream_push                     (stream_push),
    .stream_slot0                    (stream_slot0),
    .stream_slot1                    (stream_slot1),
    .stream_beats_m1_0               (stream_beats_m1_0),
    .stream_beats_m1_1               (stream_beats_m1_1)
  );

  // ---------------------------------------------------------------------------
  // Hold and search the lists

  tmu_posted_list #(
    .ENTRIES (ENTRIES)
  ) u_posted_list (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .search          (posted_search),
    .search_key      (posted_search_key),
    .hit             (posted_hit),
    .any_hit         (posted_any_hit),
    .valid           (posted_valid),
    .claim           (posted_claim),
    .free_select     (posted_free),
    .write           (posted_write),
    .insert          (posted_insert),
    .insert_key      (posted_insert_key),
    .insert_mask     (posted_insert_mask),
    .insert_wildcard (posted_insert_wildcard)
  );

  tmu_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_posted_age (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (posted_valid),
    .free_select (posted_free),
    .write       (posted_write),
    .hit         (posted_hit),
    .oldest      (posted_claim)
  );

  tmu_unexpected_list #(
    .ENTRIES (ENTRIES)
  ) u_unexpected_list (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .search          (unexpected_search),
    .search_key      (unexpected_search_key),
    .search_mask     (unexpected_search_mask),
    .search_wildcard (unexpected_search_wildcard),
    .hit             (unexpected_hit),
    .any_hit         (unexpected_any_hit),
    .valid           (unexpected_valid),
    .claim           (unexpected_claim),
    .free_select     (unexpected_free),
    .write           (unexpected_write),
    .insert          (unexpected_insert),
    .insert_key      (unexpected_insert_key),
    .insert_eager    (unexpected_insert_eager),
    .insert_slot     (unexpected_insert_slot),
    .insert_beats_m1 (unexpected_insert_beats_m1),
    .read_select     (unexpected_read_select),
    .read_eager      (unexpected_read_eager),
    .read_slot       (unexpected_read_slot),
    .read_beats_m1   (unexpected_read_beats_m1)
  );

  tmu_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_unexpected_age (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (unexpected_valid),
    .free_select (unexpected_free),
    .write       (unexpected_write),
    .hit         (unexpected_hit),
    .oldest      (unexpected_claim)
  );

  // ---------------------------------------------------------------------------
  // Allocate entries and slots

  tmu_free_list #(
    .ENTRIES (ENTRIES)
  ) u_free_list (
    .clk                   (clk),
    .rst_n                 (rst_q_n),
    .posted_valid          (posted_valid),
    .posted_free           (posted_free),
    .posted_free_index     (posted_free_index),
    .posted_full           (posted_full),
    .unexpected_valid      (unexpected_valid),
    .unexpected_free       (unexpected_free),
    .unexpected_free_index (unexpected_free_index),
    .unexpected_full       (unexpected_full),
    .slot_take             (slot_take),
    .slot_free_id          (slot_free_id),
    .slot_available        (slot_available),
    .slot_release          (slot_release),
    .slot_release_id       (slot_release_id),
    .slots_owned           (slots_owned)
  );

  // ---------------------------------------------------------------------------
  // Test the macros

  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic [5:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_running;
  logic        bist_done;
  logic [7:0]  eager_bist_fail;
  logic [2:0]  posted_bist_fail;
  logic [2:0]  unexpected_bist_fail;

  tmu_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // ---------------------------------------------------------------------------
  // Store the descriptors

  tmu_desc_store #(
    .ENTRIES (ENTRIES)
  ) u_posted_desc (
    .clk             (clk),
    .scan_en         (scan_en),
    .wr_en           (posted_desc_wr_en),
    .wr_index        (posted_desc_wr_index),
    .wr_data         (posted_desc_wr_data),
    .rd_en           (posted_desc_rd_en),
    .rd_index        (posted_desc_rd_index),
    .rd_data         (posted_desc_rd_data),
    .rd_parity_error (posted_desc_rd_parity_error),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (posted_bist_fail)
  );

  tmu_desc_store #(
    .ENTRIES (ENTRIES)
  ) u_unexpected_desc (
    .clk             (clk),
    .scan_en         (scan_en),
    .wr_en           (unexpected_desc_wr_en),
    .wr_index        (unexpected_desc_wr_index),
    .wr_data         (unexpected_desc_wr_data),
    .rd_en           (unexpected_desc_rd_en),
    .rd_index        (unexpected_desc_rd_index),
    .rd_data         (unexpected_desc_rd_data),
    .rd_parity_error (unexpected_desc_rd_parity_error),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (unexpected_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Buffer and send payloads

  logic         mismatch_pulse;
  logic         read_enable;
  logic [7:0]   read_bank;
  logic [5:0]   read_row;
  logic [255:0] read_data;
  logic [31:0]  slot_written;
  logic         fill_valid;
  logic [4:0]   fill_slot;
  logic [4:0]   fill_count;

  tmu_eager_buffer u_eager_buffer (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .scan_en          (scan_en),
    .hold             (port_hold),
    .payload_in_valid (payload_in_valid),
    .payload_in_data  (payload_in_data),
    .payload_in_last  (payload_in_last),
    .payload_in_ready (payload_in_ready),
    .owner_push       (owner_push),
    .owner_slot       (owner_slot),
    .owner_beats_m1   (owner_beats_m1),
    .owner_drop       (owner_drop),
    .owner_full       (owner_full),
    .mismatch_pulse   (mismatch_pulse),
    .idle             (eager_idle),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_data        (read_data),
    .slot_written     (slot_written),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_count       (fill_count),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (eager_bist_fail)
  );

  tmu_payload_out u_payload_out (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .stream_push       (stream_push),
    .stream_slot0      (stream_slot0),
    .stream_slot1      (stream_slot1),
    .stream_beats_m1_0 (stream_beats_m1_0),
    .stream_beats_m1_1 (stream_beats_m1_1),
    .payload_out_valid (payload_out_valid),
    .payload_out_data  (payload_out_data),
    .payload_out_last  (payload_out_last),
    .payload_out_ready (payload_out_ready),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .idle              (payload_out_idle),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_data         (read_data),
    .slot_written      (slot_written),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_count        (fill_count)
  );

  // ---------------------------------------------------------------------------
  // Queue the results

  tmu_result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .write        (result_write),
    .write_data0  (result_write_data0),
    .write_data1  (result_write_data1),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .taken        (result_taken),
    .empty        (result_queue_empty)
  );

  // ---------------------------------------------------------------------------
  // Serve the register port

  tmu_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .overflow          (overflow),
    .parity_error_seen (parity_error_seen),
    .mismatch_pulse    (mismatch_pulse),
    .posted_level      (posted_level),
    .unexpected_level  (unexpected_level),
    .slots_owned       (slots_owned),
    .command_idle      (command_idle),
    .unit_idle         (unit_idle),
    .bist_fail         ({unexpected_bist_fail, posted_bist_fail, eager_bist_fail}),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_start        (bist_start),
    .clear_overflow    (clear_overflow),
    .hold              (hold)
  );

endmodule
