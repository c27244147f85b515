// Eager payload buffer

module tmu_eager_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         payload_in_valid,
  input  logic [255:0] payload_in_data,
  input  logic         payload_in_last,
  output logic         payload_in_ready,

  input  logic         owner_push,
  input  logic [4:0]   owner_slot,
  input  logic [3:0]   owner_beats_m1,
  input  logic         owner_drop,
  output logic         owner_full,

  output logic         mismatch_pulse,
  output logic         idle,

  input  logic         read_enable,
  input  logic [7:0]   read_bank,
  input  logic [5:0]   read_row,
  output logic [255:0] read_data,

  output logic [31:0]  slot_written,
  output logic         fill_valid,
  output logic [4:0]   fill_slot,
  output logic [4:0]   fill_count,

  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  localparam int SLOTS       = 32;
  localparam int BANKS       = 8;
  localparam int QUEUE_DEPTH = 32;

  // Port register
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_last;

  // Owner record of the payload at the port register
  logic         record_valid;
  logic [4:0]   record_slot;
  logic [3:0]   record_beats_m1;
  logic         record_drop;
  logic [3:0]   record_index;
  logic         record_full;
  logic [7:0]   record_bank;

  // Owner queue, {drop, beats_m1, slot}
  logic [9:0]   owner_queue [QUEUE_DEPTH];
  logic [4:0]   queue_head;
  logic [4:0]   queue_tail;
  logic [5:0]   queue_count;

  // Holding buffer
  logic         held_valid [2];
  logic [255:0] held_data [2];
  logic [7:0]   held_bank [2];
  logic [4:0]   held_slot [2];
  logic [3:0]   held_index [2];
  logic         held_old;

  logic [31:0]  slot_finished;
  logic [7:0]   read_bank_q;
  logic [255:0] bank_read_data [BANKS];

  logic [7:0]   read_hit;
  logic         older;
  logic         younger;
  logic         grant_older;
  logic         grant_younger;
  logic [7:0]   taken_older;
  logic [7:0]   taken_held;
  logic         held_grant [2];
  logic         held_keep [2];
  logic         port_store;
  logic         port_write;
  logic         port_wait;
  logic         port_to_held [2];
  logic         port_stuck;
  logic         port_taken;
  logic         finish_now;

  logic         record_end;
  logic         record_free;
  logic         record_valid_next;
  logic [9:0]   next_record;
  logic         queue_pop;
  logic         queue_push;
  logic [5:0]   queue_count_next;
  logic [6:0]   records_next;
  logic         held_full_next;
  logic         port_last_next;
  logic         held_match [2];

  // Arbitrate banks, read first, then held beats by age, then the port beat
  assign read_hit = read_enable ? read_bank : 8'b0;
  assign older    = held_old;
  assign younger  = ~held_old;

  assign grant_older   = held_valid[older] & ~|(held_bank[older] & read_hit);
  assign taken_older   = grant_older ? held_bank[older] : 8'b0;
  assign grant_younger = held_valid[younger] & ~|(held_bank[younger] & (read_hit | taken_older));
  assign taken_held    = taken_older | (grant_younger ? held_bank[younger] : 8'b0);

  assign held_grant[0] = held_old ? grant_younger : grant_older;
  assign held_grant[1] = held_old ? grant_older : grant_younger;

  assign port_store = port_valid & record_valid & ~record_drop & ~record_full;
  assign port_write = port_store & ~|(record_bank & (read_hit | taken_held));

  // Park a blocked port beat in a free place of the holding buffer, else keep it in the port register.
  // Ready is registered, so one more beat can arrive after the second place fills.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      held_keep[k] = held_valid[k] & ~held_grant[k];
    end
  end

  assign port_wait       = port_store & ~port_write;
  assign port_to_held[0] = port_wait & ~held_keep[0];
  assign port_to_held[1] = port_wait & held_keep[0] & ~held_keep[1];
  assign port_stuck      = port_wait & held_keep[0] & held_keep[1];
  assign port_taken      = port_valid & ~port_stuck;

  // Drive the banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic         bank_read;
    logic [2:0]   bank_write;
    logic         chip_enable;
    logic         write_enable;
    logic [5:0]   address;
    logic [255:0] write_data;
    logic [3:0]   bank_access;

    assign bank_read     = read_hit[b];
    assign bank_write[0] = held_grant[0] & held_bank[0][b];
    assign bank_write[1] = held_grant[1] & held_bank[1][b];
    assign bank_write[2] = port_write & record_bank[b];
    assign chip_enable   = bank_read | (|bank_write);
    assign write_enable  = |bank_write;
    assign bank_access   = {bank_read, bank_write};

    assign address = ({6{bank_read}} & read_row)
                   | ({6{bank_write[0]}} & {held_slot[0], held_index[0][3]})
                   | ({6{bank_write[1]}} & {held_slot[1], held_index[1][3]})
                   | ({6{bank_write[2]}} & {record_slot, record_index[3]});

    assign write_data = ({256{bank_write[0]}} & held_data[0])
                      | ({256{bank_write[1]}} & held_data[1])
                      | ({256{bank_write[2]}} & port_data);

    tmu_sram_collar_64x256 u_collar (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_read_data[b]),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );

    // One access a bank a cycle
    assert property (@(posedge clk) disable iff (!rst_n) ((bank_access & (bank_access - 4'd1)) == 4'd0));
  end

  // Select the bank read one cycle earlier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 8'b0;
    end else begin
      read_bank_q <= read_hit;
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_data = read_data | ({256{read_bank_q[b]}} & bank_read_data[b]);
    end
  end

  // Capture the payload-in port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (payload_in_ready) begin
      port_valid <= payload_in_valid;
    end else if (port_taken) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_in_ready) begin
      port_data <= payload_in_data;
      port_last <= payload_in_last;
    end
  end

  // Update the holding buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      held_old      <= 1'b0;
    end else begin
      held_valid[0] <= held_keep[0] | port_to_held[0];
      held_valid[1] <= held_keep[1] | port_to_held[1];
      if (port_to_held[0]) begin
        held_old <= held_keep[1];
      end else if (port_to_held[1]) begin
        held_old <= 1'b0;
      end else if (held_keep[0] ^ held_keep[1]) begin
        held_old <= held_keep[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (port_to_held[k]) begin
        held_data[k]  <= port_data;
        held_bank[k]  <= record_bank;
        held_slot[k]  <= record_slot;
        held_index[k] <= record_index;
      end
    end
  end

  // Take the next owner record when the current payload ends
  assign record_end        = port_taken & port_last;
  assign record_free       = ~record_valid | record_end;
  assign queue_pop         = record_free & (queue_count != 6'd0);
  assign queue_push        = owner_push & ~(record_free & (queue_count == 6'd0));
  assign next_record       = queue_pop ? owner_queue[queue_head] : {owner_drop, owner_beats_m1, owner_slot};
  assign record_valid_next = record_free ? (queue_count != 6'd0) | owner_push : record_valid;
  assign queue_count_next  = queue_count + 6'(queue_push) - 6'(queue_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      owner_queue[queue_tail] <= {owner_drop, owner_beats_m1, owner_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 5'd0;
      queue_tail  <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_valid_next;
    end
  end

  // Step through the beats of the record
  always_ff @(posedge clk) begin
    if (record_free) begin
      record_slot     <= next_record[4:0];
      record_beats_m1 <= next_record[8:5];
      record_drop     <= next_record[9];
      record_index    <= 4'd0;
      record_full     <= 1'b0;
      record_bank     <= 8'b1 << next_record[2:0];
    end else if (port_taken && port_store) begin
      record_index <= record_index + 4'd1;
      record_bank  <= {record_bank[6:0], record_bank[7]};
      if (record_index == record_beats_m1) begin
        record_full <= 1'b1;
      end
    end
  end

  // Flag a payload whose last beat disagrees with its beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_pulse <= 1'b0;
    end else begin
      mismatch_pulse <= record_end & ~record_drop & (record_full | (record_index != record_beats_m1));
    end
  end

  // Mark a slot finished at its last stored beat or at an early last
  assign finish_now = port_taken & port_store & ((record_index == record_beats_m1) | port_last);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_finished[s] <= 1'b0;
      end else if (finish_now && record_slot == 5'(s)) begin
        slot_finished[s] <= 1'b1;
      end else if (owner_push && !owner_drop && owner_slot == 5'(s)) begin
        slot_finished[s] <= 1'b0;
      end
    end
  end

  // Report write progress to the read stream
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_written[s] = slot_finished[s]
                      & ~(held_valid[0] & (held_slot[0] == 5'(s)))
                      & ~(held_valid[1] & (held_slot[1] == 5'(s)));
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      held_match[k] = held_valid[k] & (held_slot[k] == record_slot);
    end
  end

  assign fill_valid = record_valid & ~record_drop;
  assign fill_slot  = record_slot;

  // The older held beat of a slot has the lower index
  always_comb begin
    if (held_match[older]) begin
      fill_count = {1'b0, held_index[older]};
    end else if (held_match[younger]) begin
      fill_count = {1'b0, held_index[younger]};
    end else if (record_full) begin
      fill_count = 5'd16;
    end else begin
      fill_count = {1'b0, record_index};
    end
  end

  // Raise ready while at most one beat waits and a record owns the next beat.
  // The last flag of a beat taken in this cycle comes from the port, so a record boundary costs no cycle.
  assign held_full_next = (held_keep[0] | port_to_held[0]) & (held_keep[1] | port_to_held[1]);
  assign port_last_next = payload_in_ready ? payload_in_valid & payload_in_last : port_stuck & port_last;
  assign records_next   = 7'(record_valid_next) + 7'(queue_count_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_in_ready <= 1'b0;
    end else begin
      payload_in_ready <= ~hold & ~held_full_next & (records_next > 7'(port_last_next));
    end
  end

  assign owner_full = queue_count == 6'(QUEUE_DEPTH);
  assign idle       = ~record_valid & (queue_count == 6'd0) & ~held_valid[0] & ~held_valid[1] & ~port_valid;

  // Port beats always have an owner record and are never overwritten
  assert property (@(posedge clk) disable iff (!rst_n) !port_valid || record_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(payload_in_ready && port_valid) || port_taken);
  assert property (@(posedge clk) disable iff (!rst_n) !owner_push || !owner_full);

endmodule
