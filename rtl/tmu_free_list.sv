// Entry and eager slot allocators
module tmu_free_list #(
  parameter  int ENTRIES = 32,
  localparam int IW      = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,

  // stage 2 entry select from the registered valid bits
  input  logic [ENTRIES-1:0] posted_valid,
  output logic [ENTRIES-1:0] posted_free,
  output logic [IW-1:0]      posted_free_index,
  output logic               posted_full,
  input  logic [ENTRIES-1:0] unexpected_valid,
  output logic [ENTRIES-1:0] unexpected_free,
  output logic [IW-1:0]      unexpected_free_index,
  output logic               unexpected_full,

  // stage 1 eager slots
  input  logic               slot_take,
  output logic [4:0]         slot_free_id,
  output logic               slot_available,
  input  logic               slot_release,
  input  logic [4:0]         slot_release_id,
  output logic [5:0]         slots_owned
);

  // Find the lowest free entry
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    if (i == 0) begin : gen_first
      assign posted_free[i]     = !posted_valid[i];
      assign unexpected_free[i] = !unexpected_valid[i];
    end else begin : gen_next
      assign posted_free[i]     = !posted_valid[i] && (&posted_valid[i-1:0]);
      assign unexpected_free[i] = !unexpected_valid[i] && (&unexpected_valid[i-1:0]);
    end
  end

  always_comb begin
    posted_free_index     = '0;
    unexpected_free_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      posted_free_index     = posted_free_index | ({IW{posted_free[i]}} & IW'(i));
      unexpected_free_index = unexpected_free_index | ({IW{unexpected_free[i]}} & IW'(i));
    end
  end

  assign posted_full     = &posted_valid;
  assign unexpected_full = &unexpected_valid;

  // Allocate eager slots
  logic [31:0] owned_q;
  logic [31:0] slot_free;
  logic [5:0]  owned_count_q;

  for (genvar s = 0; s < 32; s++) begin : gen_slot
    if (s == 0) begin : gen_first
      assign slot_free[s] = !owned_q[s];
    end else begin : gen_next
      assign slot_free[s] = !owned_q[s] && (&owned_q[s-1:0]);
    end
  end

  always_comb begin
    slot_free_id = '0;
    for (int s = 0; s < 32; s++) begin
      slot_free_id = slot_free_id | ({5{slot_free[s]}} & 5'(s));
    end
  end

  assign slot_available = !(&owned_q);

  // Take and release slots. One slot can be taken and another released in one cycle, since the taken one
  // comes from the registered bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_q       <= '0;
      owned_count_q <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (slot_take && slot_free[s]) begin
          owned_q[s] <= 1'b1;
        end else if (slot_release && (slot_release_id == 5'(s))) begin
          owned_q[s] <= 1'b0;
        end
      end
      owned_count_q <= owned_count_q + {5'd0, slot_take} - {5'd0, slot_release};
    end
  end

  assign slots_owned = owned_count_q;

endmodule
