// Age matrix and oldest-hit select
module tmu_age_matrix #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0] free_select,
  input  logic               write,
  input  logic [ENTRIES-1:0] hit,
  output logic [ENTRIES-1:0] oldest
);

  // Entry j is older than entry i where older[i][j] is set
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] write_select;

  // Rewrite the free entry's relations whenever it may be inserted. Relations of a free entry are never
  // read, so the write need not wait for the compare.
  assign write_select = free_select & {ENTRIES{write}};

  // Store the upper triangle only. The lower one is its complement.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : gen_column
      logic older_q;

      // Set while entry i is older than entry j
      always_ff @(posedge clk) begin
        if (write_select[j]) begin
          older_q <= valid[i];
        end else if (write_select[i]) begin
          older_q <= !valid[j];
        end
      end

      assign older[j][i] = older_q;
      assign older[i][j] = !older_q;
    end
  end

  // Select the hit with no older hit
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_oldest
    assign oldest[i] = hit[i] && !(|(hit & older[i]));
  end

endmodule
