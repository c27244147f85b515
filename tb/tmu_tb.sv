// Hunedoara-TMU testbench

`timescale 1ns/1ps

module tmu_tb;
  import tmu_ref_pkg::*;

  localparam logic [15:0] ID_TAG = 16'h544d;
  localparam logic [7:0] ID_VERSION = 8'h02;
  localparam int ERROR_LIMIT = 20;
  localparam int STUCK_LIMIT = 3000;

  // reg_ack may rise at most this many edges after the edge that first samples reg_req high
  localparam int REG_ACK_LIMIT = 4;

  // BIST_STATUS.done rises this many edges after the edge that ends the start write's reg_ack cycle
  localparam int BIST_DONE_EDGE = 642;

  // A BIST start first sampled at edge E takes STATUS.idle as it stands after edge E+3
  localparam int START_IDLE_EDGE = 3;

  // A command accepted at edge A is in the port register after A and in stages 2 to 4 after A+1 to A+3.
  // Its result is on the port after A+5, so a high result_ready takes it at A+6.
  localparam int RESULT_EDGES = 6;

  // Payload throughput of the requirement, 217 Gb/s at 850 MHz, which the bench scales to its own clock
  localparam real REQUIRED_GBPS = 217.0;
  localparam real REQUIRED_PERIOD_NS = 1.176;

  // Predictions of STATUS.drained and STATUS.idle are kept for this many edges
  localparam int PREDICTION_EDGES = 64;

  // MISMATCH_COUNT is held to its lower bound only once the last payload-in beat is this many edges old. The
  // interface gives no edge at which a mismatch is counted, so this margin is the bench's own.
  localparam int MISMATCH_SETTLE = 4;

  // MISMATCH_COUNT saturates here
  localparam int MISMATCH_COUNT_MAX = 16'hffff;

  // Both lists full: misses at the head of each stream, more than the command groups that the unit accepts
  // before software sees the first return
  localparam int FULL_CASE_MISSES = 12;

  // Sustained arrivals: edges in which a header and a post reach the message engine
  localparam int ARRIVAL_EDGES = 3000;

  // Sequences of the message engine in overflow: the one that the bench follows, and two that fail
  localparam int SOFTWARE_NOTED_THEN_CLEAR = 0;
  localparam int SOFTWARE_STOP_AT_FIRST_RETURN = 1;
  localparam int SOFTWARE_CLEAR_WHEN_NOTHING_LEFT = 2;

  // What became of a command of the cases with software in overflow
  localparam int COMMAND_NEW = 0;
  localparam int COMMAND_SENT = 1;
  localparam int COMMAND_RETURNED = 2;
  localparam int COMMAND_RETURNED_BEFORE_CLEAR = 3;
  localparam int COMMAND_MATCHED = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h03;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h04;
  localparam logic [7:0] ADDR_MISMATCH_COUNT = 8'h05;
  localparam logic [7:0] ADDR_LEVELS = 8'h06;

  localparam logic [31:0] CONTROL_CLEAR_OVERFLOW = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR_STATUS = 32'h2;

  // Ports
  logic clk;
  logic rst_n;
  logic post_valid;
  logic [199:0] post_data;
  logic post_ready;
  logic header_valid;
  logic [127:0] header_data;
  logic header_ready;
  logic payload_in_valid;
  logic [255:0] payload_in_data;
  logic payload_in_last;
  logic payload_in_ready;
  logic result_valid;
  logic [159:0] result_data;
  logic result_ready;
  logic payload_out_valid;
  logic [255:0] payload_out_data;
  logic payload_out_last;
  logic payload_out_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .post_valid(post_valid),
    .post_data(post_data),
    .post_ready(post_ready),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_ready(header_ready),
    .payload_in_valid(payload_in_valid),
    .payload_in_data(payload_in_data),
    .payload_in_last(payload_in_last),
    .payload_in_ready(payload_in_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .payload_out_valid(payload_out_valid),
    .payload_out_data(payload_out_data),
    .payload_out_last(payload_out_last),
    .payload_out_ready(payload_out_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [127:0] data;
    longint not_before;
  } header_item_t;

  typedef struct packed {
    logic [199:0] data;
    longint not_before;
  } post_item_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
    longint not_before;
  } beat_item_t;

  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic background;
    longint not_before;
  } reg_op_t;

  // Messages of a fill that a held-beat case claims, by their place in the fill, and the slot that C takes
  typedef struct packed {
    int message_a;
    int message_b;
    int message_c;
    int read_1;
    int read_2;
    int read_3;
    int slot_c;
  } held_beat_case_t;

  tmu_ref_model model;
  string test_name;

  // Entries per list, as the ID register gives them
  int entries;
  real period_ns;
  longint edge_count;
  longint max_edges;
  int bench_errors;
  bit verbose;
  bit trace;
  event tick;

  // Random source, the same in every simulator
  logic [31:0] prng;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    return {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // Driven inputs and their queues
  header_item_t header_queue[$];
  header_item_t header_current;
  bit header_busy;
  int header_rate;

  post_item_t post_queue[$];
  post_item_t post_current;
  bit post_busy;
  int post_rate;

  beat_item_t beat_queue[$];
  beat_item_t beat_current;
  bit beat_busy;
  int beat_rate;

  int result_ready_rate;
  longint result_ready_from;
  int payload_out_ready_rate;
  bit rst_target;

  // Register port state: 0 idle, 1 request waiting for reg_ack, 2 request just acknowledged
  reg_op_t reg_queue[$];
  reg_op_t reg_current;
  int reg_state;
  longint reg_request_edge;
  int background_read_rate;
  bit foreground_done;
  logic [31:0] foreground_data;
  longint foreground_request_edge;
  longint foreground_ack_edge;

  // STATUS.drained and STATUS.idle as the model predicts them after each edge
  int drained_expected[PREDICTION_EDGES];
  int idle_expected[PREDICTION_EDGES];

  // LEVELS as the model predicts it after each edge, with the slots that held streams may still own
  logic [23:0] levels_expected[PREDICTION_EDGES];
  bit levels_decided[PREDICTION_EDGES];
  int levels_stream_slots[PREDICTION_EDGES];
  longint levels_reads;
  longint levels_judged;
  longint unlisted_reads;
  longint rdata_zero_cycles;
  longint write_acks;
  longint status_reads;
  longint status_undecided;
  longint drained_read[2];
  longint idle_read[2];
  int last_clear_drained;
  longint last_clear_edge;
  longint clears_honoured;
  longint clears_refused;
  longint clears_ignored;
  bit bist_writes_ignored;

  // Expected register state kept by the bench
  bit expect_clear_refused;
  bit expect_bist_refused;
  bit expect_bist_done;
  logic [13:0] expect_bist_fail;

  // Monitor state
  logic rst_seen0;
  logic rst_seen1;
  logic rst_seen2;
  longint judge_from;
  bit result_held;
  logic [159:0] result_held_data;
  bit out_held;
  logic [256:0] out_held_data;
  longint last_transfer_edge;
  longint last_accept_edge;
  longint header_accepts;
  longint post_accepts;
  bit accept_logging;
  longint header_accept_log[$];
  longint post_accept_log[$];
  longint header_accept_edge;
  longint post_accept_edge;
  longint beat_accept_edge;
  longint reset_ready_checks;
  longint reg_ack_worst;

  // Accepted commands by their sequence counts, so that a test can tie results to them
  logic [127:0] header_by_seq[256];
  logic [199:0] post_by_seq[256];

  // Figures over a window of edges
  longint window_from;
  longint window_to;
  longint window_headers;
  longint window_posts;
  longint window_beats_in;
  longint window_beats_out;
  longint window_results;

  // Stall observation
  bit header_stall_seen;
  bit post_stall_seen;
  bit ready_high_at[4096];
  bit commands_ready_at[4096];
  longint payload_in_stalls;
  longint meeting_stalls;

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH ERROR at edge %0d: %s", edge_count + 1, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic void end_run();
    if (total_errors() == 0) begin
      $display("%s: %0d edges, %0d results, %0d beats in, %0d beats out", test_name, edge_count, model.results_taken,
               model.beats_in, model.beats_out);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total_errors(), test_name);
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void phase(string name);
    $display("[%0d] %s: %s", edge_count, test_name, name);
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive the inputs a quarter period after the rising edge
  function automatic void drive_inputs();
    longint next_edge;
    next_edge = edge_count + 1;
    rst_n = rst_target;

    // Post and header
    if (!post_busy && post_queue.size() != 0 && post_queue[0].not_before <= next_edge && chance(post_rate)) begin
      post_current = post_queue.pop_front();
      post_busy = 1;
    end
    post_valid = post_busy;
    post_data = post_busy ? post_current.data : 200'(random256());

    if (!header_busy && header_queue.size() != 0 && header_queue[0].not_before <= next_edge && chance(header_rate)) begin
      header_current = header_queue.pop_front();
      header_busy = 1;
    end
    header_valid = header_busy;
    header_data = header_busy ? header_current.data : 128'(random256());

    // Payload in
    if (!beat_busy && beat_queue.size() != 0 && beat_queue[0].not_before <= next_edge && chance(beat_rate)) begin
      beat_current = beat_queue.pop_front();
      beat_busy = 1;
    end
    payload_in_valid = beat_busy;
    payload_in_data = beat_busy ? beat_current.data : random256();
    payload_in_last = beat_busy ? beat_current.last : 1'(random32());

    // Output readies
    result_ready = chance(result_ready_rate) || (result_ready_from >= 0 && next_edge >= result_ready_from);
    payload_out_ready = chance(payload_out_ready_rate);

    // Register port
    if (reg_state == 2) begin
      reg_state = 0;
      reg_req = 1'b0;
    end else if (reg_state == 0) begin
      if (reg_queue.size() != 0) begin
        if (reg_queue[0].not_before <= next_edge) begin
          reg_current = reg_queue.pop_front();
          reg_state = 1;
        end
      end else if (background_read_rate > 0 && chance(background_read_rate)) begin
        reg_current.write = 1'b0;
        reg_current.background = 1'b1;
        reg_current.wdata = random32();
        case (random32() % 10)
          0, 1: reg_current.addr = ADDR_STATUS;
          2, 3: reg_current.addr = ADDR_LEVELS;
          4: reg_current.addr = ADDR_ID;
          5: reg_current.addr = ADDR_BIST_STATUS;
          6: reg_current.addr = ADDR_MISMATCH_COUNT;
          7: reg_current.addr = (random32() % 2) ? ADDR_CONTROL : ADDR_BIST_CONTROL;
          default: reg_current.addr = 8'(range(7, 255));
        endcase
        reg_state = 1;
      end
      if (reg_state == 1) begin
        reg_request_edge = next_edge;
        if (!reg_current.background) begin
          foreground_request_edge = next_edge;
        end
      end
    end
    if (reg_state == 1) begin
      reg_req = 1'b1;
      reg_write = reg_current.write;
      reg_addr = reg_current.addr;
      reg_wdata = reg_current.wdata;
    end else begin
      reg_req = 1'b0;
      reg_write = 1'(random32());
      reg_addr = 8'(random32());
      reg_wdata = random32();
    end
  endfunction

  // Every register read is checked against what the model allows at the edge that first sampled it. The
  // tests judge their own reads of ID, STATUS and BIST_STATUS, because they learn ENTRIES and follow the
  // BIST and the clears.
  function automatic void check_read(logic [7:0] addr, logic [31:0] data, longint request_edge, bit background);
    logic [31:0] expected;
    if (!background && (addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_BIST_STATUS)) begin
      return;
    end
    case (addr)
      ADDR_ID: begin
        if (data !== {ID_TAG, 8'(entries), ID_VERSION}) begin
          bench_fail($sformatf("ID read %h", data));
        end
      end
      ADDR_STATUS: begin
        if (data[31:6] !== 26'h0 || (!model.fault_on[0] && !model.fault_on[1] && data[3] !== 1'b0)) begin
          bench_fail($sformatf("STATUS read %h has bits that nothing set", data));
        end
        if (!model.overflow && data[0] !== 1'b0) begin
          bench_fail("STATUS.overflow set before any command could set it");
        end
        if (model.overflow_return_edge >= 0 && model.overflow_return_edge < request_edge && data[0] !== 1'b1) begin
          bench_fail("STATUS.overflow clear after a returned command was taken");
        end
        if (model.mismatch_certain == 0 && model.mismatch_open == 0 && data[1] !== 1'b0) begin
          bench_fail("STATUS.payload_mismatch set with no mismatched payload");
        end
        if (data[2] !== expect_clear_refused) begin
          bench_fail($sformatf("STATUS.clear_refused is %b, expected %b", data[2], expect_clear_refused));
        end
      end
      ADDR_BIST_STATUS: begin
        expected = {13'h0, expect_bist_refused, 1'b0, expect_bist_done, 2'b00, expect_bist_fail};
        if (data !== expected) begin
          bench_fail($sformatf("BIST_STATUS read %h, expected %h", data, expected));
        end
      end
      ADDR_MISMATCH_COUNT: begin
        if (data[31:16] !== 16'h0 || data[15:0] > count_most()) begin
          bench_fail($sformatf("MISMATCH_COUNT read %h, at most %0d expected", data, count_most()));
        end
        if (model.beat_in_edge + MISMATCH_SETTLE <= request_edge && data[15:0] < count_least()) begin
          bench_fail($sformatf("MISMATCH_COUNT read %0d, at least %0d expected", data[15:0], count_least()));
        end
      end
      ADDR_LEVELS: begin
        check_levels(data, request_edge);
      end
      default: begin
        unlisted_reads += addr > ADDR_LEVELS;
        if (data !== 32'h0) begin
          bench_fail($sformatf("read of address %h gave %h, expected 0", addr, data));
        end
      end
    endcase
  endfunction

  // MISMATCH_COUNT bounds from the model's mismatches, saturated
  function automatic int count_least();
    return model.mismatch_certain < MISMATCH_COUNT_MAX ? model.mismatch_certain : MISMATCH_COUNT_MAX;
  endfunction

  function automatic int count_most();
    int most = model.mismatch_certain + model.mismatch_open;
    return most < MISMATCH_COUNT_MAX ? most : MISMATCH_COUNT_MAX;
  endfunction

  // Keep the model's LEVELS as it stands after this edge. The lists are settled only once nothing is in
  // flight (drained stands at 1), and a slot stays owned until its stream has been read out of the buffer.
  function automatic void predict_levels(longint at_edge);
    int place = at_edge % PREDICTION_EDGES;
    levels_expected[place] = {8'(model.eager_unexpected()), 8'(model.unexpected.size()), 8'(model.posted.size())};
    levels_decided[place] = drained_expected[place] == STATE_SET;
    levels_stream_slots[place] = model.streams.size();
  endfunction

  function automatic void check_levels(logic [31:0] data, longint request_edge);
    logic [23:0] expected;
    int place = request_edge % PREDICTION_EDGES;
    expected = levels_expected[place];
    levels_reads++;
    if (data[31:24] !== 8'h0 || data[7:0] > entries || data[15:8] > entries || data[23:16] > 32) begin
      bench_fail($sformatf("LEVELS read %h is out of range", data));
    end
    if (!levels_decided[place]) begin
      return;
    end
    levels_judged++;
    if (data[15:0] !== expected[15:0] || data[23:16] < expected[23:16] ||
        data[23:16] > expected[23:16] + levels_stream_slots[place]) begin
      bench_fail($sformatf("LEVELS read %h for edge %0d, expected %h with up to %0d more slots for held streams",
                           data, request_edge, expected, levels_stream_slots[place]));
    end
  endfunction

  // A BIST start that waits for its idle check holds commands in their skid buffers
  function automatic bit start_waiting();
    return reg_state == 1 && reg_current.write === 1'b1 && reg_current.addr == ADDR_BIST_CONTROL &&
           reg_current.wdata[0] === 1'b1;
  endfunction

  // Keep the model's prediction of both bits as they stand after this edge
  function automatic void predict_status(longint at_edge);
    model.advance(at_edge, start_waiting());
    drained_expected[at_edge % PREDICTION_EDGES] = model.drained_state(at_edge);
    idle_expected[at_edge % PREDICTION_EDGES] = model.idle_state(at_edge);
    predict_levels(at_edge);
  endfunction

  // Every read of STATUS: drained and idle as they stood after the edge that first sampled the request
  function automatic void check_status_bits(logic [31:0] data, longint request_edge);
    int drained;
    int idle;
    drained = drained_expected[request_edge % PREDICTION_EDGES];
    idle = idle_expected[request_edge % PREDICTION_EDGES];
    status_reads++;
    drained_read[data[4] === 1'b1]++;
    idle_read[data[5] === 1'b1]++;
    if (drained == STATE_EITHER || idle == STATE_EITHER) begin
      status_undecided++;
    end
    if (drained != STATE_EITHER && data[4] !== (drained == STATE_SET)) begin
      bench_fail($sformatf("STATUS.drained read %b for edge %0d, expected %s (now %s)", data[4], request_edge,
                           state_name(drained), model.describe()));
    end
    if (idle != STATE_EITHER && data[5] !== (idle == STATE_SET)) begin
      bench_fail($sformatf("STATUS.idle read %b for edge %0d, expected %s (now %s)", data[5], request_edge,
                           state_name(idle), model.describe()));
    end
  endfunction

  // A clear of overflow is honoured exactly when drained stood at 1 after the edge that first sampled it
  function automatic void clear_written(longint request_edge);
    if (bist_writes_ignored) begin
      last_clear_drained = STATE_EITHER;
      clears_ignored++;
      return;
    end
    last_clear_drained = drained_expected[request_edge % PREDICTION_EDGES];
    case (last_clear_drained)
      STATE_SET: begin
        model.clear_overflow();
        last_clear_edge = request_edge;
        clears_honoured++;
      end
      STATE_CLEAR: begin
        expect_clear_refused = 1;
        clears_refused++;
      end
      default: begin
        bench_fail($sformatf("overflow clear first sampled at edge %0d, where the model cannot tell drained (now %s)",
                             request_edge, model.describe()));
      end
    endcase
  endfunction

  // Sample the ports three quarters of a period after the rising edge, for the next edge
  function automatic void sample_outputs();
    longint at_edge;
    bit ready_window;
    bit in_window;
    bit reset_acts;
    bit header_fire;
    bit post_fire;
    bit beat_fire;
    bit result_fire;
    bit out_fire;

    at_edge = edge_count + 1;
    rst_seen2 = rst_seen1;
    rst_seen1 = rst_seen0;
    rst_seen0 = rst_n;
    if (at_edge < judge_from) begin
      drained_expected[at_edge % PREDICTION_EDGES] = STATE_EITHER;
      idle_expected[at_edge % PREDICTION_EDGES] = STATE_EITHER;
      levels_decided[at_edge % PREDICTION_EDGES] = 0;
      return;
    end

    // Edge e first samples rst_n low and edge f samples it high again. Readies are low after edges e to f,
    // the valid outputs and reg_ack after edges e+1 to f, and the unit is reset at edges e+1 to f.
    ready_window = (rst_seen1 !== 1'b1) || (rst_seen2 !== 1'b1);
    in_window = (rst_seen2 !== 1'b1);
    reset_acts = (rst_seen1 !== 1'b1);
    ready_high_at[at_edge % 4096] = header_ready === 1'b1 || post_ready === 1'b1 || payload_in_ready === 1'b1;
    commands_ready_at[at_edge % 4096] = header_ready === 1'b1 && post_ready === 1'b1;

    if ($isunknown({header_ready, post_ready, payload_in_ready, result_valid, payload_out_valid, reg_ack})) begin
      bench_fail($sformatf("control output unknown: ready %b%b%b valid %b%b ack %b", header_ready, post_ready,
                           payload_in_ready, result_valid, payload_out_valid, reg_ack));
    end
    if (ready_window && (header_ready !== 1'b0 || post_ready !== 1'b0 || payload_in_ready !== 1'b0)) begin
      bench_fail($sformatf("ready high after an edge that sampled rst_n low or the one after: header %b post %b payload_in %b",
                           header_ready, post_ready, payload_in_ready));
    end
    if (ready_window) begin
      reset_ready_checks++;
    end

    // Reset acting
    if (in_window) begin
      if (result_valid !== 1'b0 || payload_out_valid !== 1'b0 || reg_ack !== 1'b0) begin
        bench_fail($sformatf("output valid in reset: result %b payload_out %b reg_ack %b", result_valid,
                             payload_out_valid, reg_ack));
      end
      if (reset_acts) begin
        reset_expectations();
      end
      predict_status(at_edge);

      // A request held through reset counts from the last edge of reset
      if (reg_state == 1 && reg_request_edge < at_edge - 1) begin
        reg_request_edge = at_edge - 1;
      end
      result_held = 0;
      out_held = 0;
      return;
    end

    // reg_rdata carries data only in a read's reg_ack cycle, and reads 0 in every other cycle out of reset
    if (reg_ack !== 1'b1 || reg_state != 1 || reg_current.write !== 1'b0) begin
      rdata_zero_cycles++;
      write_acks += reg_ack === 1'b1 && reg_state == 1 && reg_current.write === 1'b1;
      if (reg_rdata !== 32'h0) begin
        bench_fail($sformatf("reg_rdata read %h outside a read's reg_ack cycle (reg_ack %b, %s)", reg_rdata, reg_ack,
                             reg_state == 1 ? (reg_current.write ? "write waiting" : "read waiting") : "no request"));
      end
    end

    header_fire = header_busy && header_ready === 1'b1;
    post_fire = post_busy && post_ready === 1'b1;
    beat_fire = beat_busy && payload_in_ready === 1'b1;
    result_fire = result_valid === 1'b1 && result_ready === 1'b1;
    out_fire = payload_out_valid === 1'b1 && payload_out_ready === 1'b1;
    if (header_busy && header_ready !== 1'b1) begin
      header_stall_seen = 1;
    end
    if (post_busy && post_ready !== 1'b1) begin
      post_stall_seen = 1;
    end
    if (beat_busy && payload_in_ready !== 1'b1 && model.owners.size() + (model.receiving != null) > 0) begin
      payload_in_stalls++;
    end

    // Valid outputs hold until taken
    if (result_held && (result_valid !== 1'b1 || result_data !== result_held_data)) begin
      bench_fail("result_valid fell or result_data changed before the result was taken");
    end
    result_held = result_valid === 1'b1 && !result_fire;
    result_held_data = result_data;
    if (out_held && (payload_out_valid !== 1'b1 || {payload_out_last, payload_out_data} !== out_held_data)) begin
      bench_fail("payload_out_valid fell or its beat changed before it was taken");
    end
    out_held = payload_out_valid === 1'b1 && !out_fire;
    out_held_data = {payload_out_last, payload_out_data};

    if (trace) begin
      if (header_fire) $display("trace %0d: header %h", at_edge, header_current.data);
      if (post_fire) $display("trace %0d: post %h", at_edge, post_current.data);
      if (beat_fire) $display("trace %0d: payload_in last %b %h", at_edge, beat_current.last, beat_current.data[31:0]);
      if (result_fire) $display("trace %0d: result %h", at_edge, result_data);
      if (out_fire) $display("trace %0d: payload_out last %b %h", at_edge, payload_out_last, payload_out_data[31:0]);
    end

    // Payload in, then the commands, then the outputs
    if (beat_fire) begin
      model.payload_in(at_edge, beat_current.data, beat_current.last);
      beat_busy = 0;
      beat_accept_edge = at_edge;
    end
    if (header_fire) begin
      header_by_seq[model.header_seq] = header_current.data;
    end
    if (post_fire) begin
      post_by_seq[model.post_seq] = post_current.data;
    end
    if (header_fire || post_fire) begin
      model.accept(at_edge, header_fire, header_current.data, post_fire, post_current.data);
      last_accept_edge = at_edge;
    end
    if (header_fire) begin
      header_busy = 0;
      header_accepts++;
      header_accept_edge = at_edge;
      if (accept_logging) begin
        header_accept_log.push_back(at_edge);
      end
    end
    if (post_fire) begin
      post_busy = 0;
      post_accepts++;
      post_accept_edge = at_edge;
      if (accept_logging) begin
        post_accept_log.push_back(at_edge);
      end
    end
    if (beat_fire) begin
      last_accept_edge = at_edge;
    end
    if (result_fire) begin
      model.check_result(at_edge, result_data);
    end
    if (out_fire) begin
      model.check_payload_out(at_edge, payload_out_data, payload_out_last);
    end
    if (header_fire || post_fire || beat_fire || result_fire || out_fire) begin
      last_transfer_edge = at_edge;
    end
    if (at_edge >= window_from && at_edge < window_to) begin
      window_headers += header_fire;
      window_posts += post_fire;
      window_beats_in += beat_fire;
      window_beats_out += out_fire;
      window_results += result_fire;
    end

    // Register acknowledge
    if (reg_ack === 1'b1) begin
      if (reg_state == 1 && at_edge > reg_request_edge) begin
        if (at_edge - reg_request_edge - 1 > reg_ack_worst) begin
          reg_ack_worst = at_edge - reg_request_edge - 1;
        end
        if (!reg_current.write && $isunknown(reg_rdata)) begin
          bench_fail($sformatf("read of address %h returned unknown bits", reg_current.addr));
        end
        if (!reg_current.write && reg_current.addr == ADDR_STATUS) begin
          check_status_bits(reg_rdata, reg_request_edge);
        end
        if (reg_current.write && reg_current.addr == ADDR_CONTROL && reg_current.wdata[0]) begin
          clear_written(reg_request_edge);
        end
        if (!reg_current.write) begin
          check_read(reg_current.addr, reg_rdata, reg_request_edge, reg_current.background);
        end
        if (!reg_current.background) begin
          foreground_data = reg_rdata;
          foreground_ack_edge = at_edge;
          foreground_done = 1;
        end
        reg_state = 2;
      end else begin
        bench_fail("reg_ack high with no request waiting for it");
      end
    end else if (reg_state == 1 && at_edge - reg_request_edge > REG_ACK_LIMIT + 1) begin
      bench_fail($sformatf("no reg_ack within %0d cycles of edge %0d, which first sampled the request to address %h",
                           REG_ACK_LIMIT, reg_request_edge, reg_current.addr));
      reg_state = 2;
      if (!reg_current.background) begin
        foreground_data = 32'hdead_dead;
        foreground_ack_edge = at_edge;
        foreground_done = 1;
      end
    end

    if (reset_acts) begin
      reset_expectations();
      result_held = 0;
      out_held = 0;
    end
    predict_status(at_edge);
  endfunction

  function automatic void reset_expectations();
    model.reset();
    expect_clear_refused = 0;
    expect_bist_refused = 0;
    expect_bist_done = 0;
    expect_bist_fail = 14'h0;
  endfunction

  function automatic bit stimulus_empty();
    return header_queue.size() == 0 && !header_busy && post_queue.size() == 0 && !post_busy && beat_queue.size() == 0 &&
           !beat_busy;
  endfunction

  function automatic string pending_work();
    return $sformatf("%s; headers waiting %0d%s, posts waiting %0d%s, beats waiting %0d%s", model.describe(),
                     header_queue.size(), header_busy ? " (one on the pins)" : "", post_queue.size(),
                     post_busy ? " (one on the pins)" : "", beat_queue.size(), beat_busy ? " (one on the pins)" : "");
  endfunction

  // Cycle loop: drive, sample, then let the test step
  initial begin
    edge_count = 0;
    forever begin
      @(posedge clk);
      edge_count++;
      #(period_ns * 0.25);
      drive_inputs();
      #(period_ns * 0.5);
      sample_outputs();
      if (total_errors() >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", total_errors());
        end_run();
      end
      if (edge_count >= max_edges) begin
        bench_fail($sformatf("watchdog: %s still running after %0d edges; %s", test_name, edge_count, pending_work()));
        end_run();
      end
      if ((!stimulus_empty() || !model.drained()) && edge_count - last_transfer_edge > STUCK_LIMIT) begin
        bench_fail($sformatf("watchdog: no transfer for %0d edges; %s", STUCK_LIMIT, pending_work()));
        end_run();
      end
      ->tick;
    end
  end

  // One command stream of the message engine in overflow, in order of arrival, headers in the low bits
  class software_stream;
    logic [199:0] commands[$];
    longint arrival[$];
    int state[$];
    int partner[$];
    int of_key[logic [47:0]];

    // Commands before `fresh` have been sent, those before `arrived` have reached the software, and those
    // before `noted` were held at the first return since the last clear
    int fresh;
    int arrived;
    int noted;

    // Returned before the last clear, oldest first, and returned since it
    int resend[$];
    int returned[$];

    function void add(logic [199:0] command, longint arrival_offset);
      of_key[command[47:0]] = commands.size();
      commands.push_back(command);
      arrival.push_back(arrival_offset);
      state.push_back(COMMAND_NEW);
      partner.push_back(-1);
    endfunction

    function void arrive_until(longint offset);
      while (arrived < commands.size() && arrival[arrived] <= offset) begin
        arrived++;
      end
    endfunction

    function int next(int rule, bit overflow_seen);
      if (overflow_seen && rule == SOFTWARE_STOP_AT_FIRST_RETURN) begin
        return -1;
      end
      if (resend.size() != 0) begin
        return resend[0];
      end
      if (fresh < arrived && !(overflow_seen && rule == SOFTWARE_NOTED_THEN_CLEAR && fresh >= noted)) begin
        return fresh;
      end
      return -1;
    endfunction

    function void sent(int i);
      if (resend.size() != 0 && resend[0] == i) begin
        void'(resend.pop_front());
      end else begin
        fresh++;
      end
      state[i] = COMMAND_SENT;
    endfunction

    // Arrived and not yet sent, and returned and waiting
    function int held();
      return arrived - fresh + resend.size() + returned.size();
    endfunction

    function void take_return(int i);
      state[i] = COMMAND_RETURNED;
      returned.push_back(i);
    endfunction

    function void cleared();
      foreach (returned[i]) begin
        state[returned[i]] = COMMAND_RETURNED_BEFORE_CLEAR;
        resend.push_back(returned[i]);
      end
      returned.delete();
      resend.sort();
    endfunction
  endclass

  // The message engine's software in overflow, for the cases that keep both streams busy. Each stream sends
  // its commands returned before the last clear, oldest first, and then its new ones, also while overflow is
  // set. Commands returned since the last clear wait for the next clear. At the first return since the last
  // clear or reset, the software notes the commands that it holds and has still to send, sends them and holds
  // back those that reach it later. Once the noted ones are sent, it takes every result, polls
  // STATUS.drained until it reads 1 and clears, and the held-back commands follow the returned ones.
  class overflow_software;
    int rule;
    software_stream headers;
    software_stream posts;

    // Pairs of a matcher with unbounded lists, in the order of first sending
    int open_headers[$];
    int open_posts[$];

    longint edge_a;
    longint header_accepts_at_a;
    int log_next;
    bit overflow_seen;
    longint first_return_edge;
    int headers_before_return;
    int matched;
    int returns;
    int round_returns;
    int held_peak;
    longint done_edge;
    bit held_over;
    bit clear_late;
    longint return_edges[$];
    longint clear_edges[$];

    function new(int rule);
      this.rule = rule;
      headers = new();
      posts = new();
      first_return_edge = -1;
      headers_before_return = -1;
    endfunction

    function void add_header(logic [127:0] header, longint arrival);
      headers.add(200'(header), arrival);
    endfunction

    // Name each post by its key in its descriptor, as a returned post carries only that
    function void add_post(logic [199:0] post, longint arrival);
      post[119:72] = post[47:0];
      posts.add(post, arrival);
    endfunction

    function logic [127:0] header(int h);
      return headers.commands[h][127:0];
    endfunction

    function logic [199:0] post(int p);
      return posts.commands[p];
    endfunction

    function int messages();
      return headers.commands.size();
    endfunction

    function bit done();
      return matched == messages();
    endfunction

    function int held();
      return headers.held() + posts.held();
    endfunction

    function longint last_arrival();
      longint header_last;
      longint post_last;
      header_last = headers.arrival.size() != 0 ? headers.arrival[headers.arrival.size() - 1] : 0;
      post_last = posts.arrival.size() != 0 ? posts.arrival[posts.arrival.size() - 1] : 0;
      return header_last > post_last ? header_last : post_last;
    endfunction

    // A command arriving at an edge may be on the pins at that edge
    function void arrive_until(longint offset);
      headers.arrive_until(offset);
      posts.arrive_until(offset);
    endfunction

    // At its first sending a header takes the oldest open post that matches it, and a post the oldest open
    // header that it matches
    function void header_sent(int h);
      int p;
      if (headers.state[h] == COMMAND_NEW) begin
        for (int i = 0; i < open_posts.size(); i++) begin
          p = open_posts[i];
          if (key_match(posts.commands[p][47:0], posts.commands[p][63:48], posts.commands[p][64],
                        headers.commands[h][47:0])) begin
            headers.partner[h] = p;
            posts.partner[p] = h;
            open_posts.delete(i);
            break;
          end
        end
        if (headers.partner[h] < 0) begin
          open_headers.push_back(h);
        end
      end
      headers.sent(h);
    endfunction

    function void post_sent(int p);
      int h;
      if (posts.state[p] == COMMAND_NEW) begin
        for (int i = 0; i < open_headers.size(); i++) begin
          h = open_headers[i];
          if (key_match(posts.commands[p][47:0], posts.commands[p][63:48], posts.commands[p][64],
                        headers.commands[h][47:0])) begin
            headers.partner[h] = p;
            posts.partner[p] = h;
            open_headers.delete(i);
            break;
          end
        end
        if (posts.partner[p] < 0) begin
          open_posts.push_back(p);
        end
      end
      posts.sent(p);
    endfunction

    // Note the commands held and still to send
    function void first_return(longint at_edge);
      overflow_seen = 1;
      first_return_edge = at_edge;
      return_edges.push_back(at_edge - edge_a);
      headers.noted = headers.arrived;
      posts.noted = posts.arrived;
      if (headers_before_return < 0) begin
        headers_before_return = int'(header_accepts - header_accepts_at_a);
      end
    endfunction

    // Returns wait; matches must be the pairs of the unbounded matcher
    function void take_results();
      tmu_taken taken;
      int h;
      int p;
      while (log_next < model.taken_log.size()) begin
        taken = model.taken_log[log_next];
        log_next++;
        case (taken.kind)
          KIND_HEADER_FULL, KIND_POST_FULL: begin
            if (!overflow_seen) begin
              first_return(taken.at_edge);
            end
            returns++;
            round_returns++;
            if (taken.kind == KIND_HEADER_FULL) begin
              headers.take_return(headers.of_key[taken.descriptor[47:0]]);
            end else begin
              posts.take_return(posts.of_key[taken.descriptor[47:0]]);
            end
          end
          KIND_HEADER_MATCH, KIND_POST_MATCH, KIND_PAIR_MATCH: begin
            if (taken.kind == KIND_HEADER_MATCH) begin
              h = headers.of_key[header_by_seq[taken.command_seq][47:0]];
              p = posts.of_key[taken.descriptor[47:0]];
            end else begin
              h = headers.of_key[taken.descriptor[47:0]];
              p = posts.of_key[post_by_seq[taken.command_seq][47:0]];
            end
            if (headers.partner[h] != p || headers.state[h] == COMMAND_MATCHED || posts.state[p] == COMMAND_MATCHED) begin
              bench_fail($sformatf("%s paired header %0d with post %0d, out of MPI order (header %0d expects post %0d)",
                                   kind_name(taken.kind), h, p, h, headers.partner[h]));
            end
            headers.state[h] = COMMAND_MATCHED;
            posts.state[p] = COMMAND_MATCHED;
            matched++;
            if (done()) begin
              done_edge = taken.at_edge;
            end
          end
          default: begin
            bench_fail($sformatf("unexpected %s with software in overflow", kind_name(taken.kind)));
          end
        endcase
      end
    endfunction

    function void cleared(longint at_edge);
      clear_edges.push_back(at_edge - edge_a);
      overflow_seen = 0;
      headers.cleared();
      posts.cleared();
    endfunction
  endclass

  // Test steps, kept in a class so that each compiles as a function of its own
  class tmu_steps;

    task automatic wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    function automatic longint soon(int delay);
      return edge_count + 2 + delay;
    endfunction

    task automatic wait_quiet(int settle = 16);
      int calm;
      calm = 0;
      while (calm < settle) begin
        @(tick);
        if (stimulus_empty() && model.drained() && reg_state == 0 && reg_queue.size() == 0) begin
          calm++;
        end else begin
          calm = 0;
        end
      end
    endtask

    task automatic wait_quiet_results(int settle = 16);
      int calm;
      calm = 0;
      while (calm < settle) begin
        @(tick);
        if (stimulus_empty() && model.results.size() == 0 && model.owners.size() == 0 && model.receiving == null &&
            reg_state == 0 && reg_queue.size() == 0) begin
          calm++;
        end else begin
          calm = 0;
        end
      end
    endtask

    task automatic wait_stimulus_sent();
      while (!stimulus_empty()) begin
        @(tick);
      end
    endtask

    function automatic void reg_issue(logic write, logic [7:0] addr, logic [31:0] wdata);
      reg_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.background = 1'b0;
      op.not_before = 0;
      foreground_done = 0;
      reg_queue.push_back(op);
    endfunction

    // A request whose reg_req is first sampled at a given edge
    function automatic void reg_issue_at(logic write, logic [7:0] addr, logic [31:0] wdata, longint at_edge);
      reg_issue(write, addr, wdata);
      reg_queue[reg_queue.size() - 1].not_before = at_edge;
    endfunction

    task automatic reg_wait(output logic [31:0] data);
      while (!foreground_done) begin
        @(tick);
      end
      data = foreground_data;
    endtask

    task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
      reg_issue(1'b0, addr, 32'h0);
      reg_wait(data);
    endtask

    task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
      logic [31:0] ignored;
      reg_issue(1'b1, addr, wdata);
      reg_wait(ignored);
    endtask

    // Read STATUS with its request first sampled at a given edge
    task automatic status_at(longint at_edge, output logic [31:0] data);
      while (reg_state == 2) begin
        @(tick);
      end
      if (reg_state != 0 || reg_queue.size() != 0 || at_edge < edge_count + 2) begin
        bench_fail($sformatf("STATUS read planned for edge %0d cannot be sampled there", at_edge));
      end
      reg_issue_at(1'b0, ADDR_STATUS, 32'h0, at_edge);
      reg_wait(data);
      if (foreground_request_edge != at_edge) begin
        bench_fail($sformatf("STATUS read planned for edge %0d was first sampled at edge %0d", at_edge,
                             foreground_request_edge));
      end
    endtask

    task automatic read_status(output logic [31:0] data);
      reg_read(ADDR_STATUS, data);
    endtask

    // Require drained and idle as a directed case sets them up
    function automatic void expect_status(logic [31:0] data, bit drained, bit idle, string where);
      if (data[4] !== drained || data[5] !== idle) begin
        bench_fail($sformatf("%s: STATUS read %h, drained %b and idle %b expected", where, data, drained, idle));
      end
    endfunction

    // Hold the result of a header of length error on the port, and let result_ready take it at edge `take`,
    // which the caller plans at least eight edges ahead
    task automatic hold_result(int context_id, output longint take);
      result_ready_rate = 0;
      send_header(make_header(make_key(context_id, 0, 0), 1'b1, 0));
      while (result_valid !== 1'b1) begin
        @(tick);
      end
      wait_cycles(2);
      take = edge_count + 8;
      result_ready_from = take;
    endtask

    function automatic void release_result(longint take);
      require(model.results.size() == 0 && model.taken_log.size() != 0 &&
              model.taken_log[model.taken_log.size() - 1].at_edge == take, "held result taken at the planned edge");
      result_ready_from = -1;
      result_ready_rate = 100;
    endfunction

    task automatic check_register(logic [7:0] addr, logic [31:0] expected, string name);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected) begin
        bench_fail($sformatf("%s read %h, expected %h", name, data, expected));
      end
    endtask

    // Register checks that hold exactly once the unit is quiet
    task automatic check_idle_registers();
      logic [31:0] data;
      logic [31:0] expected;

      // A slot stays owned until its stream has been read out, so held streams may still own theirs
      expected = {8'h0, 8'(model.eager_unexpected()), 8'(model.unexpected.size()), 8'(model.posted.size())};
      reg_read(ADDR_LEVELS, data);
      if (data[31:24] !== 8'h0 || data[15:0] !== expected[15:0] || data[23:16] < expected[23:16] ||
          data[23:16] > expected[23:16] + model.streams.size()) begin
        bench_fail($sformatf("LEVELS read %h, expected %h with up to %0d more slots for held streams", data, expected,
                             model.streams.size()));
      end

      reg_read(ADDR_STATUS, data);
      if (data[31:6] !== 26'h0 || data[0] !== model.overflow || data[2] !== expect_clear_refused ||
          data[3] !== model.parity_seen) begin
        bench_fail($sformatf("STATUS read %h, expected overflow %b, clear_refused %b, parity_error %b", data,
                             model.overflow, expect_clear_refused, model.parity_seen));
      end
      if (model.mismatch_certain > 0 && data[1] !== 1'b1) begin
        bench_fail("STATUS.payload_mismatch clear after a mismatched payload");
      end
      if (model.mismatch_certain == 0 && model.mismatch_open == 0 && data[1] !== 1'b0) begin
        bench_fail("STATUS.payload_mismatch set with no mismatched payload");
      end

      reg_read(ADDR_MISMATCH_COUNT, data);
      if (data[31:16] !== 16'h0 || data[15:0] < count_least() || data[15:0] > count_most()) begin
        bench_fail($sformatf("MISMATCH_COUNT read %0d, expected %0d to %0d", data, count_least(), count_most()));
      end

      expected = {13'h0, expect_bist_refused, 1'b0, expect_bist_done, 2'b00, expect_bist_fail};
      check_register(ADDR_BIST_STATUS, expected, "BIST_STATUS");
    endtask

    // Poll drained as software does, then clear with the inputs quiet in between
    task automatic clear_overflow_when_quiet();
      logic [31:0] data;
      wait_quiet();
      read_status(data);
      require(data[4] === 1'b1, "drained read 1 before the clear");
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW);
      require(last_clear_drained == STATE_SET, "clear honoured after drained read 1");
      check_idle_registers();
      if (model.overflow || expect_clear_refused) begin
        bench_fail("overflow clear written after drained read 1 was not honoured");
      end
    endtask

    task automatic clear_status_when_quiet();
      wait_quiet();
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_STATUS);
      model.clear_status();
      expect_clear_refused = 0;
      expect_bist_refused = 0;
      check_idle_registers();
    endtask

    // Stimulus builders

    function automatic logic [47:0] make_key(int context_id, int source, int tag);
      return {16'(context_id), 16'(source), 16'(tag)};
    endfunction

    function automatic logic [127:0] make_header(logic [47:0] key, bit eager, int length);
      logic [127:0] header;
      header = {random32(), random32(), random32(), random32()};
      header[47:0] = key;
      header[57:48] = 10'(length);
      header[58] = eager;
      return header;
    endfunction

    function automatic logic [199:0] make_post(logic [47:0] key, logic [15:0] mask, bit any_source);
      logic [199:0] post;
      post = 200'(random256());
      post[47:0] = key;
      post[63:48] = mask;
      post[64] = any_source;
      return post;
    endfunction

    function automatic void push_header(logic [127:0] header, longint not_before);
      header_item_t item;
      item.data = header;
      item.not_before = not_before;
      header_queue.push_back(item);
    endfunction

    function automatic void push_post(logic [199:0] post, longint not_before);
      post_item_t item;
      item.data = post;
      item.not_before = not_before;
      post_queue.push_back(item);
    endfunction

    function automatic void push_beats(int beats, longint not_before);
      beat_item_t item;
      for (int beat = 0; beat < beats; beat++) begin
        item.data = random256();
        item.last = (beat == beats - 1);
        item.not_before = not_before + beat;
        beat_queue.push_back(item);
      end
    endfunction

    // A header and the payload that its length asks for
    function automatic void send_header(logic [127:0] header, longint not_before = 0);
      int length;
      push_header(header, not_before);
      length = int'(header[57:48]);
      if (header[58] && length > 0) begin
        push_beats(beats_of_length(length), 0);
      end
    endfunction

    function automatic void send_post(logic [199:0] post, longint not_before = 0);
      push_post(post, not_before);
    endfunction

    function automatic void require(bit condition, string what);
      if (!condition) begin
        bench_fail($sformatf("scenario not reached: %s", what));
      end
    endfunction

    function automatic void flush_stimulus();
      header_queue.delete();
      post_queue.delete();
      beat_queue.delete();
      header_busy = 0;
      post_busy = 0;
      beat_busy = 0;

      // A register request on the pins stays until its reg_ack
      reg_queue.delete();
      if (reg_state != 1) begin
        reg_state = 0;
        foreground_done = 1;
      end
    endfunction

    function automatic void all_rates(int percent);
      header_rate = percent;
      post_rate = percent;
      beat_rate = percent;
      result_ready_rate = percent;
      payload_out_ready_rate = percent;
    endfunction

    // A step that walks every entry index once
    function automatic int coprime(int step);
      int a;
      int b;
      int t;
      forever begin
        a = step;
        b = entries;
        while (b != 0) begin
          t = a % b;
          a = b;
          b = t;
        end
        if (a == 1) begin
          return step;
        end
        step++;
      end
    endfunction

    // Take the list size from the ID register; every fill of a list checks it afterwards
    task automatic learn_entries();
      logic [31:0] data;
      reg_read(ADDR_ID, data);
      if (data[31:16] !== ID_TAG || data[7:0] !== ID_VERSION || data[15:8] < 24 || data[15:8] > 40) begin
        bench_fail($sformatf("ID read %h", data));
      end else begin
        entries = int'(data[15:8]);
        model.entries = entries;
      end
      phase($sformatf("%0d entries a list", entries));
    endtask

    task automatic start_run();
      rst_target = 1'b0;
      wait_cycles(6);
      rst_target = 1'b1;
      wait_cycles(4);
      expect_clear_refused = 0;
      expect_bist_refused = 0;
      expect_bist_done = 0;
      expect_bist_fail = 14'h0;
      learn_entries();
      check_register(ADDR_STATUS, 32'h30, "STATUS after reset");
      check_register(ADDR_CONTROL, 32'h0, "CONTROL");
      check_register(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL");
      check_idle_registers();
    endtask

    task automatic finish_run();
      wait_quiet();
      check_idle_registers();
      $display("%s: kinds HEADER_MATCH %0d POST_MATCH %0d PAIR_MATCH %0d HEADER_FULL %0d POST_FULL %0d HEADER_LENGTH %0d",
               test_name, model.kind_count[KIND_HEADER_MATCH], model.kind_count[KIND_POST_MATCH],
               model.kind_count[KIND_PAIR_MATCH], model.kind_count[KIND_HEADER_FULL], model.kind_count[KIND_POST_FULL],
               model.kind_count[KIND_HEADER_LENGTH]);
      $display("%s: wildcard claims %0d, masked-tag claims %0d, pair checks blocked by overflow %0d", test_name,
               model.wildcard_claims, model.mask_claims, model.pair_blocked);
      $display("%s: returns from a full list %0d, from the eager slot limit %0d, parity errors %0d", test_name,
               model.full_list_returns, model.eager_limit_returns, model.parity_results);
      $display("%s: STATUS reads %0d, drained 1/0 %0d/%0d, idle 1/0 %0d/%0d, %0d undecided", test_name, status_reads,
               drained_read[1], drained_read[0], idle_read[1], idle_read[0], status_undecided);
      $display("%s: overflow clears honoured %0d, refused %0d, ignored during BIST %0d", test_name, clears_honoured,
               clears_refused, clears_ignored);
      $display("%s: LEVELS reads %0d, %0d judged against the model; reads of unlisted addresses %0d", test_name,
               levels_reads, levels_judged, unlisted_reads);
      $display("%s: reg_rdata 0 in %0d cycles outside a read's reg_ack, %0d of them write acknowledges", test_name,
               rdata_zero_cycles, write_acks);
      end_run();
    endtask

    // Shared traffic pieces

    function automatic logic [199:0] matching_post(logic [47:0] key);
      logic [47:0] post_key;
      logic [15:0] mask;
      bit any_source;
      post_key = key;
      mask = 16'hffff;
      any_source = 0;
      if (chance(25)) begin
        any_source = 1;
        post_key[31:16] = random32();
      end
      if (chance(25)) begin
        mask = random32();
        post_key[15:0] = key[15:0] ^ (16'(random32()) & ~mask);
      end
      return make_post(post_key, mask, any_source);
    endfunction

    function automatic int random_length(int max_beats);
      int beats;
      beats = range(1, max_beats);
      return range((beats - 1) * BEAT_BYTES + 1, beats * BEAT_BYTES);
    endfunction

    // Messages whose header and post meet in either order or at one edge
    function automatic void send_matched(int count, int context_id, int eager_percent, int max_beats);
      longint base;
      logic [47:0] key;
      logic [127:0] header;
      int order;
      base = soon(2);
      for (int i = 0; i < count; i++) begin
        key = make_key(context_id, range(0, 65535), range(0, 65535));
        key[47:32] = 16'(context_id + i);
        header = make_header(key, chance(eager_percent), random_length(max_beats));
        order = range(0, 2);
        send_header(header, base + 2 * i + (order == 1 ? 1 : 0));
        send_post(matching_post(key), base + 2 * i + (order == 2 ? 1 : 0));
      end
    endfunction

    task automatic fill_unexpected(int count, int context_id, bit eager);
      for (int i = 0; i < count; i++) begin
        send_header(make_header(make_key(context_id, 0, i), eager, eager ? random_length(3) : range(0, 1023)));
      end
      wait_quiet();
    endtask

    task automatic fill_posted(int count, int context_id);
      for (int i = 0; i < count; i++) begin
        send_post(make_post(make_key(context_id, 0, i), 16'hffff, 1'b0));
      end
      wait_quiet();
    endtask

    // Unexpected entries keep at most 31 slots, or one for each entry of a shorter list
    function automatic int kept_slots();
      return entries < UNEXPECTED_SLOT_LIMIT ? entries : UNEXPECTED_SLOT_LIMIT;
    endfunction

    // Above 31 entries an eager miss meets the slot limit while the list has room. At 31 entries or fewer the
    // list is full first, and the full list returns the miss.
    function automatic bit slot_limit_apart();
      return entries > UNEXPECTED_SLOT_LIMIT;
    endfunction

    function automatic string eager_return_cause();
      return slot_limit_apart() ? "the slot limit" : "a full list of eager messages";
    endfunction

    function automatic int eager_returns();
      return slot_limit_apart() ? model.eager_limit_returns : model.full_list_returns;
    endfunction

    // Claim every held entry with a command of its own key
    task automatic drain_lists();
      for (int round = 0; round < 4 && (model.posted.size() != 0 || model.unexpected.size() != 0); round++) begin
        foreach (model.posted[i]) begin
          send_header(make_header(model.posted[i].key, 1'b0, 0));
        end
        foreach (model.unexpected[i]) begin
          send_post(make_post(model.unexpected[i].key, 16'hffff, 1'b0));
        end
        wait_quiet();
      end
      require(model.posted.size() == 0 && model.unexpected.size() == 0, "lists drained");
    endtask

    function automatic int kind_total(int kind);
      return model.kind_count[kind];
    endfunction

    // Sustained workload

    // The requirement's 217 Gb/s is a beat in 99.7% of the cycles at 850 MHz; the bench asks for the same
    // share of cycles at the period it runs at, so the 1 GHz grade must show at least 255 Gb/s
    function automatic real required_gbps();
      return REQUIRED_GBPS * REQUIRED_PERIOD_NS / period_ns;
    endfunction

    task automatic run_workload();
      int messages;
      int window_length;
      int window_start;
      longint base;
      int budget;
      int beats;
      int length;
      bit eager;
      int target;
      int offset[4];
      logic [47:0] keys[];
      bit post_sent[];
      real cycles;
      real payload_in_gbps;
      real payload_out_gbps;
      real searches_per_cycle;
      int out_hold;

      window_length = 2400;
      void'($value$plusargs("window=%d", window_length));
      window_start = 300;
      messages = window_length + 2 * window_start;
      offset[0] = 0;
      offset[1] = -4;
      offset[2] = 4;
      offset[3] = -8;
      keys = new[messages];
      post_sent = new[messages];

      start_run();
      phase($sformatf("%0d messages, a header and a post offered every cycle", messages));
      background_read_rate = 100;

      // Hold payload-out for the first cycles, so that its stream stays behind the write stream
      out_hold = 48;
      void'($value$plusargs("out_hold=%d", out_hold));
      payload_out_ready_rate = 0;

      // Headers in order. Every fourth one may carry a payload, and the budget of one beat a cycle keeps the
      // payload-in bus full while few slots are owned at a time.
      base = soon(4);
      budget = 64;
      for (int k = 0; k < messages; k++) begin
        keys[k] = make_key(k * 5 + 3, range(0, 65535), range(0, 65535));
        eager = 0;
        length = range(0, 1023);
        if (k % 4 == 0) begin
          budget += 4;
          beats = range(4, 16);
          if (budget >= beats) begin
            eager = 1;
            length = range((beats - 1) * BEAT_BYTES + 1, beats * BEAT_BYTES);
            budget -= beats;
          end
        end
        send_header(make_header(keys[k], eager, length), base + k);
        post_sent[k] = 0;
      end

      // Posts: with the header, four or eight edges after it, or four edges ahead of it
      for (int k = 0; k < messages; k++) begin
        target = k + offset[k % 4];
        if (target >= 0 && target < messages && !post_sent[target]) begin
          send_post(matching_post(keys[target]), base + k);
          post_sent[target] = 1;
        end
      end
      for (int k = 0; k < messages; k++) begin
        if (!post_sent[k]) begin
          send_post(matching_post(keys[k]), 0);
        end
      end

      window_from = base + window_start;
      window_to = window_from + window_length;
      while (edge_count < base + out_hold) begin
        @(tick);
      end
      payload_out_ready_rate = 100;
      while (edge_count < window_from) begin
        @(tick);
      end
      phase($sformatf("measuring over edges %0d to %0d", window_from, window_to - 1));
      while (edge_count < window_to) begin
        @(tick);
      end
      cycles = window_length;
      payload_in_gbps = window_beats_in * 256.0 / (cycles * period_ns);
      payload_out_gbps = window_beats_out * 256.0 / (cycles * period_ns);
      searches_per_cycle = (window_headers + window_posts) / cycles;
      $display("workload window: %0d headers, %0d posts, %0d beats in, %0d beats out, %0d results over %0d cycles",
               window_headers, window_posts, window_beats_in, window_beats_out, window_results, window_length);
      $display("FIGURE payload_in_gbps %0.2f", payload_in_gbps);
      $display("FIGURE payload_out_gbps %0.2f", payload_out_gbps);
      $display("FIGURE searches_per_cycle %0.3f", searches_per_cycle);
      if (window_headers != window_length || window_posts != window_length) begin
        bench_fail($sformatf("the unit did not take a header and a post in every cycle of the window (%0d, %0d of %0d)",
                             window_headers, window_posts, window_length));
      end
      if (payload_in_gbps < required_gbps() || payload_out_gbps < required_gbps()) begin
        bench_fail($sformatf("a payload bus carried less than %0.2f Gb/s over the window", required_gbps()));
      end

      phase("draining");
      background_read_rate = 0;
      wait_quiet();
      finish_run();
    endtask

    // Payload-out chasing the write stream

    // One stretch of eager messages that keeps payload-in busy every cycle, with payload_out_ready high. The first
    // receive is posted a given number of edges after its header, and every later one ahead of its header,
    // so that each read of the stretch trails its write by about the same distance.
    task automatic chase_stretch(int delay, int beats_wanted, int context_id, inout longint beats_total,
                                 inout longint cycles_total, inout int long_payloads, inout int chased);
      int chase_beats[7];
      int leads[6];
      logic [47:0] keys[$];
      longint header_at[$];
      bit chase_seen[int];
      logic [47:0] key;
      int beats;
      int lead;
      int total;
      int messages;
      int long_here;
      longint at;
      longint seen_out;
      longint first_out;
      longint last_out;
      longint out_count;

      chase_beats = '{1, 2, 7, 8, 9, 15, 16};
      leads = '{8, 24, 48, 80, 120, 160};

      // Headers go out by the beats ahead of them, at one beat a cycle, and some way ahead of their payloads
      at = soon(4);
      total = 0;
      long_here = 0;
      while (total < beats_wanted) begin
        messages = keys.size();
        beats = chase_beats[range(0, 6)];
        lead = messages == 0 ? 4 : leads[(messages / 8) % 6];
        key = make_key(context_id + messages, range(0, 65535), range(0, 65535));
        keys.push_back(key);
        header_at.push_back(at - lead);
        push_header(make_header(key, 1'b1, range((beats - 1) * BEAT_BYTES + 1, beats * BEAT_BYTES)), at - lead);
        push_beats(beats, 0);
        at += beats;
        total += beats;
        long_here += beats == 16;
      end

      // Post the first receive late by the distance wanted, and the others ahead of their headers
      foreach (keys[i]) begin
        send_post(make_post(keys[i], 16'hffff, 1'b0), i == 0 ? header_at[0] + delay : header_at[i] - 1);
      end

      // Count payload-out from its first beat to its last, and note each payload of 16 beats whose first beat
      // leaves no later than its last beat arrives
      seen_out = model.beats_out;
      first_out = -1;
      last_out = -1;
      out_count = 0;
      while (!stimulus_empty() || !model.drained()) begin
        @(tick);
        if (model.beats_out != seen_out) begin
          if (first_out < 0) begin
            first_out = edge_count;
          end
          last_out = edge_count;
          out_count += model.beats_out - seen_out;
          seen_out = model.beats_out;
        end
        if (model.streams.size() != 0 && model.streams[0].beats == 16 && model.streams[0].sent == 1 &&
            (!model.streams[0].ended || model.streams[0].end_edge > edge_count)) begin
          chase_seen[model.streams[0].id] = 1;
        end
      end
      wait_quiet();
      phase($sformatf("first receive %0d edges late: %0d messages, %0d beats out over %0d cycles, %0d of %0d payloads of 16 beats chased",
                      delay, keys.size(), out_count, last_out - first_out + 1, chase_seen.num(), long_here));
      require(out_count == total, "every beat of the stretch out");
      require(out_count == last_out - first_out + 1, $sformatf("a beat out every cycle of the stretch, first receive %0d edges late", delay));
      require(chase_seen.num() > 0, $sformatf("a payload of 16 beats read while written, first receive %0d edges late", delay));
      beats_total += out_count;
      cycles_total += last_out - first_out + 1;
      long_payloads += long_here;
      chased += chase_seen.num();
    endtask

    task automatic run_chase();
      int beats_wanted;
      int long_payloads;
      int chased;
      int first_banks;
      bit bank_seen[8];
      longint beats_total;
      longint cycles_total;
      real payload_out_gbps;
      logic [47:0] keys[32];
      int slot[32];
      bit probed;
      bit built_one;
      int built;
      logic [31:0] planned;
      int messages;
      held_beat_case_t picked;
      int wanted;

      beats_wanted = 300;
      void'($value$plusargs("beats=%d", beats_wanted));
      start_run();
      model.log_taken = 1;
      model.taken_log.delete();
      beats_total = 0;
      cycles_total = 0;
      long_payloads = 0;
      chased = 0;

      // Step the distance of the reads behind the writes over a whole bank rotation
      for (int delay = 0; delay < 8; delay++) begin
        chase_stretch(delay, beats_wanted, 7000 + 100 * delay, beats_total, cycles_total, long_payloads, chased);
      end
      model.log_taken = 0;

      foreach (model.taken_log[i]) begin
        bank_seen[model.taken_log[i].slot % 8] = 1;
      end
      first_banks = 0;
      foreach (bank_seen[i]) begin
        first_banks += bank_seen[i];
      end
      payload_out_gbps = beats_total * 256.0 / (cycles_total * period_ns);
      $display("chase: %0d beats out over %0d cycles, %0d of %0d payloads of 16 beats chased, streams from %0d first banks",
               beats_total, cycles_total, chased, long_payloads, first_banks);
      $display("FIGURE payload_out_chase_gbps %0.2f", payload_out_gbps);
      if (payload_out_gbps < required_gbps()) begin
        bench_fail($sformatf("payload-out carried less than %0.2f Gb/s while chasing the write stream", required_gbps()));
      end
      require(first_banks == 8, "streams starting in every bank");

      phase("a read reaching its own beat in the second holding place, with B in each slot");
      for (int i = 0; i < 32; i++) begin
        keys[i] = make_key(170 + i, i, i);
      end
      planned = lowest_slots();
      messages = $countones(planned);

      // Count the cases that the planned slots give, 30 where the list keeps 31 messages
      planned_slots(planned, slot);
      wanted = 0;
      for (int target = 0; target < 32; target++) begin
        wanted += held_beat_case(target, slot, messages, picked);
      end

      bank_probe(keys, planned, slot, probed);
      built = 0;
      for (int target = 0; target < 32 && probed; target++) begin
        held_beat_meeting(target, keys, planned, slot, built_one);
        if (built_one) begin
          built++;
        end else begin
          phase($sformatf("no held-beat case with B in slot %0d", target));
        end
      end
      phase($sformatf("held-beat cases with B in %0d slots, %0d of them given by the planned slots", built, wanted));
      require(built >= wanted, $sformatf("held-beat cases for the %0d slots that the fill gives", wanted));
      finish_run();
    endtask

    // Latency without contention

    task automatic measure_case(inout longint header_worst, inout longint post_worst);
      wait_quiet(12);
      if (model.header_latency_max > header_worst) begin
        header_worst = model.header_latency_max;
      end
      if (model.post_latency_max > post_worst) begin
        post_worst = model.post_latency_max;
      end
      model.header_latency_max = 0;
      model.post_latency_max = 0;
    endtask

    task automatic run_latency();
      longint header_worst;
      longint post_worst;
      logic [47:0] key;
      longint at;

      header_worst = 0;
      post_worst = 0;
      start_run();

      for (int eager = 0; eager < 2; eager++) begin
        phase(eager ? "eager commands, one at a time" : "commands without payload, one at a time");
        key = make_key(100 + eager, 7, 9);
        send_post(make_post(key, 16'hffff, 1'b0));
        wait_quiet(12);
        model.header_latency_max = 0;
        model.post_latency_max = 0;
        send_header(make_header(key, eager, 64));
        measure_case(header_worst, post_worst);

        key = make_key(200 + eager, 1, 2);
        send_header(make_header(key, eager, 96));
        wait_quiet(12);
        model.header_latency_max = 0;
        model.post_latency_max = 0;
        send_post(make_post(key, 16'hfff0, 1'b1));
        measure_case(header_worst, post_worst);

        key = make_key(300 + eager, 3, 4);
        at = soon(2);
        send_header(make_header(key, eager, 480), at);
        send_post(make_post(key, 16'hffff, 1'b0), at);
        measure_case(header_worst, post_worst);

        at = soon(2);
        send_header(make_header(make_key(400 + eager, 1, 1), eager, 32), at);
        send_post(make_post(make_key(500 + eager, 1, 1), 16'hffff, 1'b0), at);
        wait_quiet(12);
        drain_lists();
        model.header_latency_max = 0;
        model.post_latency_max = 0;
      end

      phase("length error");
      send_header(make_header(make_key(600, 0, 0), 1'b1, 0));
      measure_case(header_worst, post_worst);

      phase("returns from full lists");
      fill_unexpected(entries, 700, 1'b0);
      model.header_latency_max = 0;
      model.post_latency_max = 0;
      send_header(make_header(make_key(701, 0, 0), 1'b0, 0));
      measure_case(header_worst, post_worst);
      send_post(make_post(make_key(702, 0, 0), 16'hffff, 1'b0));
      measure_case(header_worst, post_worst);
      drain_lists();
      clear_overflow_when_quiet();
      fill_posted(entries, 710);
      model.header_latency_max = 0;
      model.post_latency_max = 0;
      send_post(make_post(make_key(711, 0, 0), 16'hffff, 1'b0));
      measure_case(header_worst, post_worst);
      drain_lists();
      clear_overflow_when_quiet();

      $display("FIGURE header_latency_cycles %0d", header_worst);
      $display("FIGURE post_latency_cycles %0d", post_worst);
      if (header_worst > 6 || post_worst > 6 || header_worst == 0 || post_worst == 0) begin
        bench_fail($sformatf("latency from acceptance to result outside 1 to 6 cycles: header %0d, post %0d",
                             header_worst, post_worst));
      end

      status_cases();
      finish_run();
    endtask

    // STATUS.drained and STATUS.idle along the way of single commands

    // Read STATUS `offset` edges after the edge that accepts one command. Kinds: 0 a post that is inserted,
    // 1 a header that is inserted, 2 a header that claims a posted receive, 3 a header and a post of one
    // edge that pair.
    task automatic stage_read(int kind, int offset, int context_id);
      string names[4];
      logic [47:0] key;
      logic [31:0] data;
      longint at;
      bit drained;
      bit idle;

      names = '{"inserted post", "inserted header", "claiming header", "pair"};
      key = make_key(context_id, kind, offset + 1);
      if (kind == 2) begin
        send_post(make_post(key, 16'hffff, 1'b0));
      end
      wait_quiet();
      at = soon(4);
      if (kind == 0 || kind == 3) begin
        send_post(make_post(key, 16'hffff, 1'b0), at);
      end
      if (kind != 0) begin
        send_header(make_header(key, 1'b0, 0), at);
      end
      status_at(at + offset, data);
      wait_quiet();
      require((kind == 0 || header_accept_edge == at) && ((kind != 0 && kind != 3) || post_accept_edge == at),
              $sformatf("%s accepted at the planned edge", names[kind]));

      // Idle also needs both lists empty: a claimed receive is held until the claim, an inserted entry after it
      drained = offset < 0 || offset >= (kind >= 2 ? RESULT_EDGES : PIPELINE_EDGES);
      idle = drained && (kind == 3 || (kind == 2 ? offset >= 0 : offset < 0));
      expect_status(data, drained, idle, $sformatf("%s, read %0d edges after its acceptance", names[kind], offset));
      drain_lists();
    endtask

    // Read STATUS around the last payload-in beat of a payload that is dropped (kind 0, a header over 512
    // bytes) or that runs two beats past its header's length (kind 1, a claimed header of 64 bytes, whose
    // stream has left before the extra beats arrive). The last beat is in the payload-in port register
    // after the edge that takes it, so idle rises one edge later.
    task automatic payload_end_read(int kind, int offset);
      logic [47:0] key;
      logic [31:0] data;
      longint at;
      longint last;
      beat_item_t beat_item;
      string what;

      key = make_key(1040 + kind, 1, offset + 1);
      if (kind == 1) begin
        send_post(make_post(key, 16'hffff, 1'b0));
      end
      wait_quiet();
      at = soon(4);
      push_header(make_header(key, 1'b1, kind == 0 ? 600 : 64), at);
      last = at + 30;
      for (int b = 0; b < 4; b++) begin
        beat_item.data = random256();
        beat_item.last = b == 3;
        beat_item.not_before = b < 2 ? at + 8 + b : last - 3 + b;
        beat_queue.push_back(beat_item);
      end
      status_at(last + offset, data);
      wait_quiet();
      require(beat_accept_edge == last, "last payload beat taken at the planned edge");
      what = "payload longer than its header";
      if (kind == 0) begin
        what = "dropped payload";
      end
      expect_status(data, 1'b1, offset >= 1, $sformatf("%s, read %0d edges after its last beat", what, offset));
    endtask

    task automatic status_cases();
      logic [47:0] key;
      logic [31:0] data;
      longint at;
      longint accepted;
      beat_item_t beat_item;
      int messages;

      phase("STATUS read at every edge of a single command's way: port register, stages 2 to 4, result");
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = -1; offset <= RESULT_EDGES + 1; offset++) begin
          stage_read(kind, offset, 1000 + kind);
        end
      end

      phase("STATUS with results in the queue and on the port, result_ready low");
      result_ready_rate = 0;
      at = soon(4);
      for (int i = 0; i < 3; i++) begin
        send_header(make_header(make_key(1010, 0, i), 1'b1, 0), at + i);
      end
      status_at(at + RESULT_EDGES, data);
      expect_status(data, 1'b0, 1'b0, "one result on the port and two in the queue");
      status_at(edge_count + 20, data);
      require(result_valid === 1'b1 && model.results.size() == 3, "three results held with result_ready low");
      expect_status(data, 1'b0, 1'b0, "results held with result_ready low");
      result_ready_rate = 100;
      wait_quiet();
      read_status(data);
      expect_status(data, 1'b1, 1'b1, "every result taken");

      phase("STATUS with an eager payload expected, coming in and held on payload-out");
      key = make_key(1020, 1, 1);
      send_post(make_post(key, 16'hffff, 1'b0));
      wait_quiet();
      payload_out_ready_rate = 0;
      at = soon(4);
      push_header(make_header(key, 1'b1, 96), at);
      for (int b = 0; b < 3; b++) begin
        beat_item.data = random256();
        beat_item.last = b == 2;
        beat_item.not_before = at + 14 + 6 * b;
        beat_queue.push_back(beat_item);
      end
      status_at(at + RESULT_EDGES + 2, data);
      require(model.results.size() == 0 && model.owners.size() == 1, "result taken, payload not yet in");
      expect_status(data, 1'b1, 1'b0, "eager header's result taken, its payload expected");
      status_at(at + 16, data);
      require(model.receiving != null && model.receiving.received == 1, "first beat of three in");
      expect_status(data, 1'b1, 1'b0, "payload coming in");
      wait_stimulus_sent();
      while (model.receiving != null) begin
        @(tick);
      end
      wait_cycles(8);
      read_status(data);
      require(model.streams.size() == 1, "stream held on payload-out");
      expect_status(data, 1'b1, 1'b0, "payload in, its stream held by payload_out_ready");
      payload_out_ready_rate = 100;
      wait_quiet();
      read_status(data);
      expect_status(data, 1'b1, 1'b1, "stream sent");

      phase("STATUS around the last beat of a dropped payload and of a payload longer than its header");
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = -1; offset <= 2; offset++) begin
          payload_end_read(kind, offset);
        end
      end
      clear_status_when_quiet();

      // Eager messages and held streams own every slot, so an eager header that misses waits in its port
      // register with no result due, and the commands after it wait behind it. Up to 30 messages are held,
      // leaving room in the list for the three headers.
      phase("STATUS with commands waiting for a slot in the port registers and skid buffers");
      messages = entries - 3 < 30 ? entries - 3 : 30;
      fill_unexpected(messages, 1030, 1'b1);
      payload_out_ready_rate = 0;
      for (int i = 0; i < SLOTS - messages; i++) begin
        key = make_key(1031, 0, i);
        send_post(make_post(key, 16'hffff, 1'b0));
        send_header(make_header(key, 1'b1, 512));
      end
      wait_quiet_results();
      accepted = header_accepts + post_accepts;
      at = soon(4);
      send_header(make_header(make_key(1032, 0, 0), 1'b1, 64), at);
      send_header(make_header(make_key(1032, 0, 1), 1'b0, 0), at + 1);
      send_header(make_header(make_key(1032, 0, 2), 1'b0, 0), at + 2);
      send_post(make_post(make_key(1033, 0, 0), 16'hffff, 1'b0), at + 2);
      wait_cycles(20);
      require(header_accepts + post_accepts == accepted + 3 && header_ready === 1'b0 && model.results.size() == 0,
              "two headers and a post accepted, the third header on the pins and no result due");
      read_status(data);
      expect_status(data, 1'b0, 1'b0, "commands waiting for a slot in the port registers and skid buffers");
      payload_out_ready_rate = 100;
      wait_quiet();
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "waiting commands inserted");
      require(!model.overflow && model.unexpected.size() == messages + 3, "waiting commands inserted");
      drain_lists();
      read_status(data);
      expect_status(data, 1'b1, 1'b1, "lists drained");
    endtask

    // Where requests meet, oldest-hit order, wildcards and masks

    task automatic run_match();
      logic [47:0] key;
      longint at;
      int kinds_before[KINDS];

      start_run();

      phase("a header and a post of one edge both claim");
      send_post(make_post(make_key(1, 1, 1), 16'hffff, 1'b0));
      send_header(make_header(make_key(2, 2, 2), 1'b1, 40));
      wait_quiet();
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(1, 1, 1), 1'b1, 300), at);
      send_post(make_post(make_key(2, 9, 2), 16'hffff, 1'b1), at);
      wait_quiet();
      require(kind_total(KIND_HEADER_MATCH) == kinds_before[KIND_HEADER_MATCH] + 1 &&
              kind_total(KIND_POST_MATCH) == kinds_before[KIND_POST_MATCH] + 1, "both claims at one edge");

      phase("a header and a post of one edge match each other");
      kinds_before = model.kind_count;
      for (int i = 0; i < 6; i++) begin
        key = make_key(3, i, 16'h1234);
        at = soon(2);
        send_header(make_header(key, i % 2, 32 * i + 5), at);
        send_post(make_post({key[47:16], 16'h1230}, 16'hfff0, i >= 3), at);
        wait_quiet(4);
      end
      wait_quiet();
      require(kind_total(KIND_PAIR_MATCH) == kinds_before[KIND_PAIR_MATCH] + 6, "pair matches");

      phase("a post claims an older message over the header of its edge");
      send_header(make_header(make_key(4, 1, 16'h10), 1'b1, 64));
      wait_quiet();
      at = soon(2);
      send_header(make_header(make_key(4, 2, 16'h11), 1'b0, 0), at);
      send_post(make_post(make_key(4, 7, 16'h10), 16'hfff0, 1'b1), at);
      wait_quiet();
      require(model.unexpected.size() == 1 && model.unexpected[0].key == make_key(4, 2, 16'h11),
              "header inserted beside the older claim");
      drain_lists();

      phase("two headers in consecutive edges match one receive");
      send_post(make_post(make_key(5, 5, 5), 16'hffff, 1'b0));
      wait_quiet();
      at = soon(2);
      send_header(make_header(make_key(5, 5, 5), 1'b1, 128), at);
      send_header(make_header(make_key(5, 5, 5), 1'b1, 160), at + 1);
      wait_quiet();
      require(model.unexpected.size() == 1 && model.posted.size() == 0, "second header inserted");
      drain_lists();

      phase("a header one edge before the post that matches it");
      kinds_before = model.kind_count;
      for (int i = 0; i < 4; i++) begin
        at = soon(2);
        send_header(make_header(make_key(6, i, 6), i % 2, 200), at);
        send_post(make_post(make_key(6, i, 6), 16'hffff, 1'b0), at + 1);
        wait_quiet(4);
      end
      wait_quiet();
      require(kind_total(KIND_POST_MATCH) == kinds_before[KIND_POST_MATCH] + 4, "post claims the header of the edge before");

      phase("a post one edge before the header that matches it");
      kinds_before = model.kind_count;
      for (int i = 0; i < 4; i++) begin
        at = soon(2);
        send_post(make_post(make_key(7, i, 7), 16'hffff, 1'b0), at);
        send_header(make_header(make_key(7, i, 7), i % 2, 200), at + 1);
        wait_quiet(4);
      end
      wait_quiet();
      require(kind_total(KIND_HEADER_MATCH) == kinds_before[KIND_HEADER_MATCH] + 4, "header claims the post of the edge before");

      phase("oldest of several matching receives and messages");
      send_post(make_post(make_key(8, 0, 5), 16'hffff, 1'b1));
      send_post(make_post(make_key(8, 3, 5), 16'hffff, 1'b0));
      send_post(make_post(make_key(8, 3, 4), 16'hfffe, 1'b0));
      send_header(make_header(make_key(9, 1, 16'h20), 1'b1, 33));
      send_header(make_header(make_key(9, 2, 16'h21), 1'b0, 0));
      send_header(make_header(make_key(9, 1, 16'h22), 1'b1, 512));
      wait_quiet();
      model.log_taken = 1;
      model.taken_log.delete();
      send_header(make_header(make_key(8, 9, 5), 1'b0, 0));
      send_header(make_header(make_key(8, 3, 5), 1'b0, 0));
      send_header(make_header(make_key(8, 3, 5), 1'b0, 0));
      send_post(make_post(make_key(9, 5, 16'h2f), 16'hfff0, 1'b1));
      send_post(make_post(make_key(9, 1, 16'h22), 16'hffff, 1'b0));
      send_post(make_post(make_key(9, 4, 16'h00), 16'h0000, 1'b1));
      wait_quiet();
      require(model.taken_log.size() == 6 && model.posted.size() == 0 && model.unexpected.size() == 0,
              "every receive and message claimed in age order");
      model.log_taken = 0;

      phase("eager payloads of 1, 8, 9 and 16 beats through every kind of claim");
      for (int beats = 1; beats <= 16; beats++) begin
        send_post(make_post(make_key(10, beats, 0), 16'hffff, 1'b0));
        send_header(make_header(make_key(10, beats, 0), 1'b1, beats * BEAT_BYTES));
        send_header(make_header(make_key(11, beats, 0), 1'b1, beats * BEAT_BYTES - 7));
        send_post(make_post(make_key(11, beats, 0), 16'hffff, 1'b0));
      end
      wait_quiet();

      phase("misses on context, source and tag");
      send_header(make_header(make_key(12, 1, 1), 1'b0, 0));
      wait_quiet();
      send_post(make_post(make_key(13, 1, 1), 16'hffff, 1'b1));
      send_post(make_post(make_key(12, 2, 1), 16'hffff, 1'b0));
      send_post(make_post(make_key(12, 1, 3), 16'hfffe, 1'b0));
      wait_quiet();
      require(model.unexpected.size() == 1 && model.posted.size() == 3, "three misses");
      drain_lists();

      phase("DR-4: back-to-back misses into the last free unexpected entry");
      fill_unexpected(entries - 1, 20, 1'b0);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(21, 0, 1), 1'b0, 0), at);
      send_header(make_header(make_key(21, 0, 2), 1'b0, 0), at + 1);
      wait_quiet();
      require(kind_total(KIND_HEADER_FULL) == kinds_before[KIND_HEADER_FULL] + 1 && model.unexpected.size() == entries,
              "first miss inserted, second returned");
      check_idle_registers();
      drain_lists();
      clear_overflow_when_quiet();

      phase("DR-4: back-to-back misses into the last free posted entry");
      fill_posted(entries - 1, 22);
      kinds_before = model.kind_count;
      at = soon(2);
      send_post(make_post(make_key(23, 0, 1), 16'hffff, 1'b0), at);
      send_post(make_post(make_key(23, 0, 2), 16'hffff, 1'b0), at + 1);
      wait_quiet();
      require(kind_total(KIND_POST_FULL) == kinds_before[KIND_POST_FULL] + 1 && model.posted.size() == entries,
              "first post inserted, second returned");
      check_idle_registers();
      drain_lists();
      clear_overflow_when_quiet();

      phase("DR-4: a miss in the cycle after the last unexpected entry is claimed");
      fill_unexpected(entries, 24, 1'b0);
      at = soon(2);
      send_post(make_post(make_key(24, 0, 17), 16'hffff, 1'b0), at);
      send_header(make_header(make_key(25, 0, 0), 1'b0, 0), at + 1);
      wait_quiet();
      require(!model.overflow && model.unexpected.size() == entries, "miss inserted into the freed entry");
      check_idle_registers();
      drain_lists();

      phase("DR-4: a miss in the cycle after the last posted entry is claimed");
      fill_posted(entries, 26);
      at = soon(2);
      send_header(make_header(make_key(26, 0, 9), 1'b1, 70), at);
      send_post(make_post(make_key(27, 0, 0), 16'hffff, 1'b0), at + 1);
      wait_quiet();
      require(!model.overflow && model.posted.size() == entries, "post inserted into the freed entry");
      check_idle_registers();

      phase("a full posted list: a header claims and the post of its edge misses");
      at = soon(2);
      send_header(make_header(make_key(26, 0, 3), 1'b0, 0), at);
      send_post(make_post(make_key(28, 0, 0), 16'hffff, 1'b0), at);
      wait_quiet();
      check_idle_registers();
      drain_lists();
      if (model.overflow) begin
        clear_overflow_when_quiet();
      end

      phase("age order scattered over the posted entries");
      age_order(LIST_POSTED, 600);
      phase("age order scattered over the unexpected entries");
      age_order(LIST_UNEXPECTED, 610);
      age_pairs(LIST_POSTED, 620);
      age_pairs(LIST_UNEXPECTED, 630);

      phase("each tag mask bit of a receive and of a post, set and clear");
      mask_bits(900);

      phase("mixed traffic from a small key space");
      for (int i = 0; i < 300; i++) begin
        key = make_key(range(30, 31), range(0, 3), range(0, 7));
        if (chance(50)) begin
          send_header(make_header(key, chance(30), random_length(4)));
        end else begin
          send_post(make_post(key, chance(70) ? 16'hffff : 16'hfffc, chance(20)));
        end
      end
      wait_quiet();
      drain_lists();
      if (model.overflow) begin
        clear_overflow_when_quiet();
      end
      finish_run();
    endtask

    // For each tag bit, a command whose tag differs from a held entry's in that bit alone must miss where the
    // mask bit is set and claim where it is clear. Receives and headers of earlier bits stay held while the
    // lists have room for the next bit, so that the cases land on different entries.
    task automatic mask_bits(int context_id);
      logic [15:0] tag;
      logic [15:0] flip;
      int claims_before;
      int posted_before;
      int unexpected_before;

      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        // A bit holds two more receives before its claim. Its post half holds three more messages before
        // its claim, the header that the receive half left unmatched and its own two headers.
        if (model.posted.size() + 2 > entries || model.unexpected.size() + 3 > entries) begin
          drain_lists();
        end
        tag = 16'(random32());
        flip = 16'h1 << bit_index;

        // The mask held in a posted receive
        send_post(make_post(make_key(context_id, 1, tag), 16'hffff, 1'b0));
        send_post(make_post(make_key(context_id, 2, tag), ~flip, 1'b0));
        wait_quiet();
        claims_before = kind_total(KIND_HEADER_MATCH);
        posted_before = model.posted.size();
        unexpected_before = model.unexpected.size();
        send_header(make_header(make_key(context_id, 1, tag ^ flip), 1'b0, 0));
        send_header(make_header(make_key(context_id, 2, tag ^ flip), 1'b0, 0));
        wait_quiet();
        require(kind_total(KIND_HEADER_MATCH) == claims_before + 1 && model.posted.size() == posted_before - 1 &&
                model.unexpected.size() == unexpected_before + 1,
                $sformatf("receive with mask bit %0d set missed and with it clear claimed", bit_index));

        // The mask of a post searching the unexpected list
        send_header(make_header(make_key(context_id + 1, 1, tag), 1'b0, 0));
        send_header(make_header(make_key(context_id + 1, 2, tag), 1'b0, 0));
        wait_quiet();
        claims_before = kind_total(KIND_POST_MATCH);
        posted_before = model.posted.size();
        unexpected_before = model.unexpected.size();
        send_post(make_post(make_key(context_id + 1, 1, tag ^ flip), 16'hffff, 1'b0));
        send_post(make_post(make_key(context_id + 1, 2, tag ^ flip), ~flip, 1'b0));
        wait_quiet();
        require(kind_total(KIND_POST_MATCH) == claims_before + 1 && model.posted.size() == posted_before + 1 &&
                model.unexpected.size() == unexpected_before - 1,
                $sformatf("post with mask bit %0d set missed and with it clear claimed", bit_index));
        context_id += 2;
      end
      drain_lists();
    endtask

    // Every ordered pair of entry indices as the only two hits of a search, with the younger one just inserted.
    // The walk over the free index follows an Euler circuit of the complete directed graph on the indices.
    task automatic age_pairs(int list, int context_id);
      logic [47:0] key_at[];
      int index_of[];
      int circuit[$];
      int stack[$];
      int used[];
      int v;
      int u;
      int steps;
      longint base;
      int mismatched;

      key_at = new[entries];
      index_of = new[entries];
      used = new[entries];

      // Learn the index that each insert takes in an empty list
      model.log_taken = 1;
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < entries; i++) begin
          if (list == LIST_POSTED) begin
            send_post(make_post(make_key(context_id, 0, i), 16'hffff, 1'b0));
          end else begin
            send_header(make_header(make_key(context_id, 0, i), 1'b0, 0));
          end
        end
        wait_quiet();
        if (pass == 1) begin
          break;
        end
        model.taken_log.delete();
        for (int i = 0; i < entries; i++) begin
          if (list == LIST_POSTED) begin
            send_header(make_header(make_key(context_id, 0, i), 1'b0, 0));
          end else begin
            send_post(make_post(make_key(context_id, 0, i), 16'hffff, 1'b0));
          end
        end
        wait_quiet();
        require(model.taken_log.size() == entries, "every entry claimed once");
        foreach (model.taken_log[i]) begin
          index_of[i] = model.taken_log[i].index;
          key_at[index_of[i]] = make_key(context_id, 0, i);
        end
      end

      // Build the circuit
      for (int i = 0; i < entries; i++) begin
        used[i] = 0;
      end
      stack.push_back(index_of[0]);
      while (stack.size() != 0) begin
        v = stack[stack.size() - 1];
        if (used[v] < entries - 1) begin
          u = (v + 1 + used[v]) % entries;
          used[v]++;
          stack.push_back(u);
        end else begin
          circuit.push_front(v);
          void'(stack.pop_back());
        end
      end
      steps = circuit.size() - 1;
      phase($sformatf("%0d pairs of %0s entries, each searched as the only two hits", steps,
                      list == LIST_POSTED ? "posted" : "unexpected"));

      // Free the first index, then insert a copy of the next key and claim the older of the two. The search
      // follows the insert in the next cycle on the first walk and one cycle later on the second, so that an
      // age bit that goes wrong after its write is also seen.
      for (int gap = 1; gap <= 2; gap++) begin
        model.taken_log.delete();
        base = soon(2);
        if (list == LIST_POSTED) begin
          send_header(make_header(key_at[circuit[0]], 1'b0, 0), base);
        end else begin
          send_post(make_post(key_at[circuit[0]], 16'hffff, 1'b0), base);
        end
        for (int k = 0; k < steps; k++) begin
          if (list == LIST_POSTED) begin
            send_post(make_post(key_at[circuit[k + 1]], 16'hffff, 1'b0), base + 2 + (gap + 1) * k);
            send_header(make_header(key_at[circuit[k + 1]], 1'b0, 0), base + 2 + gap + (gap + 1) * k);
          end else begin
            send_header(make_header(key_at[circuit[k + 1]], 1'b0, 0), base + 2 + (gap + 1) * k);
            send_post(make_post(key_at[circuit[k + 1]], 16'hffff, 1'b0), base + 2 + gap + (gap + 1) * k);
          end
          key_at[circuit[k]] = key_at[circuit[k + 1]];
        end
        wait_quiet();
        mismatched = 0;
        if (model.taken_log.size() != steps + 1) begin
          bench_fail($sformatf("age pairs: %0d results, expected %0d", model.taken_log.size(), steps + 1));
        end else begin
          for (int k = 0; k <= steps; k++) begin
            if (model.taken_log[k].index != circuit[k]) begin
              mismatched++;
            end
          end
        end
        require(mismatched == 0, "every claim took the older entry at the planned index");

        // Fill the freed index with a new key, so that the second walk starts from a full list
        key_at[circuit[steps]] = make_key(context_id + 1, 0, gap);
        if (list == LIST_POSTED) begin
          send_post(make_post(key_at[circuit[steps]], 16'hffff, 1'b0));
        end else begin
          send_header(make_header(key_at[circuit[steps]], 1'b0, 0));
        end
        wait_quiet();
      end
      model.log_taken = 0;
      drain_lists();
    endtask

    // Ages scattered over the entry indices, then every entry claimed in age order
    task automatic age_order(int list, int context_id);
      int order[$];
      int pick;
      logic [47:0] common;

      common = make_key(context_id + 1, 7, 7);
      for (int i = 0; i < entries; i++) begin
        order.push_back(i);
        if (list == LIST_POSTED) begin
          send_post(make_post(make_key(context_id, 0, i), 16'hffff, 1'b0));
        end else begin
          send_header(make_header(make_key(context_id, 0, i), 1'b0, 0));
        end
      end
      wait_quiet();

      // Free one entry at a time in a random order and refill it with the common key
      for (int i = entries - 1; i >= 0; i--) begin
        pick = range(0, i);
        if (list == LIST_POSTED) begin
          send_header(make_header(make_key(context_id, 0, order[pick]), 1'b0, 0), soon(2));
          send_post(make_post(common, chance(50) ? 16'hffff : 16'hff00, chance(30)), soon(3));
        end else begin
          send_post(make_post(make_key(context_id, 0, order[pick]), 16'hffff, 1'b0), soon(2));
          send_header(make_header(common, 1'b0, 0), soon(3));
        end
        order.delete(pick);
        wait_quiet(4);
      end
      wait_quiet();
      require(!model.overflow && (list == LIST_POSTED ? model.posted.size() : model.unexpected.size()) == entries,
              "list refilled with one key");

      // Claim them all; the model checks that each claim takes the oldest
      for (int i = 0; i < entries; i++) begin
        if (list == LIST_POSTED) begin
          send_header(make_header(common, 1'b0, 0));
        end else begin
          send_post(make_post(common, 16'hffff, 1'b0));
        end
      end
      wait_quiet();
      require(model.posted.size() == 0 && model.unexpected.size() == 0, "every entry claimed");
    endtask

    // Full lists and the overflow state

    task automatic run_overflow();
      logic [31:0] data;
      logic [127:0] returned_headers[$];
      logic [199:0] returned_posts[$];
      logic [127:0] header;
      logic [199:0] post;
      longint at;
      longint started;
      int kinds_before[KINDS];
      int returns_before;
      int length;
      int eager_headers;
      int eager_beats;
      int bound;
      bit stop_at_first_return;
      bit new_ahead_of_returns;
      bit clear_when_nothing_left;

      stop_at_first_return = $test$plusargs("stop_at_first_return");
      new_ahead_of_returns = $test$plusargs("new_ahead_of_returns");
      clear_when_nothing_left = $test$plusargs("clear_when_nothing_left");
      start_run();

      phase("DR-1: unexpected list full, then a header, a post and a header of one key");
      fill_unexpected(entries, 40, 1'b0);
      kinds_before = model.kind_count;
      header = make_header(make_key(41, 5, 5), 1'b0, 0);
      returned_headers.push_back(header);
      send_header(header);
      wait_quiet();
      require(model.overflow, "overflow set by a header into a full list");
      check_idle_registers();
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "overflow set, unexpected list full, nothing in flight");
      post = make_post(make_key(41, 5, 5), 16'hffff, 1'b0);
      returned_posts.push_back(post);
      send_post(post);
      wait_quiet();
      header = make_header(make_key(41, 5, 5), 1'b1, 64);
      returned_headers.push_back(header);
      send_header(header);
      wait_quiet();
      require(kind_total(KIND_HEADER_FULL) == kinds_before[KIND_HEADER_FULL] + 2 &&
              kind_total(KIND_POST_FULL) == kinds_before[KIND_POST_FULL] + 1 && model.posted.size() == 0,
              "header, post and header all returned");

      phase("pair check off in overflow: both returned, header first");
      kinds_before = model.kind_count;
      at = soon(2);
      header = make_header(make_key(42, 1, 1), 1'b1, 100);
      post = make_post(make_key(42, 1, 1), 16'hffff, 1'b0);
      send_header(header, at);
      send_post(post, at);
      wait_quiet();
      require(model.pair_blocked == 1 && kind_total(KIND_PAIR_MATCH) == kinds_before[KIND_PAIR_MATCH], "pair check blocked");

      phase("matches against held entries go on in overflow");
      send_post(make_post(make_key(40, 0, 7), 16'hffff, 1'b0));
      send_post(make_post(make_key(40, 0, 8), 16'h0000, 1'b1));
      wait_quiet();

      phase("overflow clear written while a result waits");
      result_ready_rate = 0;
      header = make_header(make_key(43, 0, 0), 1'b0, 0);
      send_header(header);
      while (result_valid !== 1'b1) begin
        @(tick);
      end
      wait_cycles(4);
      read_status(data);
      expect_status(data, 1'b0, 1'b0, "a returned header's result held on the port");
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW);
      require(last_clear_drained == STATE_CLEAR, "clear refused after drained read 0");
      read_status(data);
      if (data[2:0] !== 3'b101) begin
        bench_fail($sformatf("STATUS read %h after a clear written when drained read 0, expected overflow and clear_refused",
                             data));
      end
      result_ready_rate = 100;
      wait_quiet();
      check_idle_registers();
      send_header(make_header(make_key(43, 0, 1), 1'b0, 0));
      wait_quiet();
      require(model.overflow && model.unexpected.size() == entries - 2, "refused clear left overflow set");

      phase("overflow clear written while commands wait behind the readies");
      header_stall_seen = 0;
      result_ready_rate = 0;
      for (int i = 0; i < 20; i++) begin
        send_header(make_header(make_key(44, 0, i), 1'b0, 0));
      end
      while (!header_stall_seen) begin
        @(tick);
      end
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW);
      require(last_clear_drained == STATE_CLEAR, "clear refused with commands behind the readies");
      result_ready_rate = 100;
      wait_quiet();
      check_idle_registers();

      phase("leaving overflow: drain, clear, send the returned commands again");
      drain_lists();
      clear_status_when_quiet();
      read_status(data);
      if (data !== 32'h31) begin
        bench_fail($sformatf("STATUS read %h with overflow set and the unit idle, expected 31", data));
      end
      clear_overflow_when_quiet();
      kinds_before = model.kind_count;
      foreach (returned_headers[i]) begin
        send_header(returned_headers[i]);
      end
      wait_quiet();
      foreach (returned_posts[i]) begin
        send_post(returned_posts[i]);
      end
      wait_quiet();
      require(kind_total(KIND_POST_MATCH) == kinds_before[KIND_POST_MATCH] + 1 && !model.overflow, "returned post now claims");
      drain_lists();

      phase("DR-1: posted list full, then a post, a header and a post of one key");
      fill_posted(entries, 50);
      kinds_before = model.kind_count;
      send_post(make_post(make_key(51, 5, 5), 16'hffff, 1'b0));
      wait_quiet();
      send_header(make_header(make_key(51, 5, 5), 1'b1, 256));
      wait_quiet();
      send_post(make_post(make_key(51, 6, 5), 16'hffff, 1'b1));
      wait_quiet();
      require(kind_total(KIND_POST_FULL) == kinds_before[KIND_POST_FULL] + 2 &&
              kind_total(KIND_HEADER_FULL) == kinds_before[KIND_HEADER_FULL] + 1 && model.unexpected.size() == 0,
              "post, header and post all returned");
      send_header(make_header(make_key(50, 0, 3), 1'b1, 64));
      at = soon(2);
      send_header(make_header(make_key(52, 1, 1), 1'b0, 0), at);
      send_post(make_post(make_key(52, 1, 1), 16'hffff, 1'b0), at);
      wait_quiet();
      drain_lists();
      clear_overflow_when_quiet();

      phase($sformatf("DR-2: %0d unexpected eager messages, then eager headers and no posts", kept_slots()));
      fill_unexpected(kept_slots(), 60, 1'b1);
      require(model.eager_unexpected() == kept_slots(),
              $sformatf("%0d slots owned by unexpected messages", kept_slots()));
      check_idle_registers();
      kinds_before = model.kind_count;
      returns_before = eager_returns();
      started = edge_count;
      eager_headers = 0;
      eager_beats = 0;
      for (int i = 0; i < 40; i++) begin
        length = random_length(4);
        send_header(make_header(make_key(61, 0, i), i % 8 != 7, length));
        if (i % 8 != 7) begin
          eager_headers++;
          eager_beats += beats_of_length(length);
        end
      end
      wait_quiet();
      phase($sformatf("40 returned headers with %0d payload beats in %0d cycles", eager_beats, edge_count - started));
      require(eager_returns() > returns_before && kind_total(KIND_HEADER_FULL) == kinds_before[KIND_HEADER_FULL] + 40,
              $sformatf("every later header returned, the first by %s", eager_return_cause()));

      // Where one slot is free, the eager headers take it in turn, so allow eight cycles for each of them, one
      // for each beat of their payloads and 40 more, the settle included
      bound = 8 * eager_headers + eager_beats + 40;
      if (edge_count - started > bound) begin
        bench_fail($sformatf("40 returned eager headers took %0d cycles, more than the %0d allowed for %0d beats",
                             edge_count - started, bound, eager_beats));
      end
      check_idle_registers();
      drain_lists();
      clear_overflow_when_quiet();

      // A pair's stream keeps its slot once the four beats of the output buffer are taken, so five pairs more
      // than the free slots leave one waiting
      phase("eager headers while every slot is owned");
      fill_unexpected(kept_slots(), 62, 1'b1);
      payload_out_ready_rate = 0;
      for (int i = 0; i < 6 + UNEXPECTED_SLOT_LIMIT - kept_slots(); i++) begin
        send_header(make_header(make_key(63, 0, i), 1'b1, random_length(2)));
        send_post(make_post(make_key(63, 0, i), 16'hffff, 1'b0));
      end
      wait_cycles(80);
      require(model.results.size() != 0 && result_valid !== 1'b1, "a pair waits for a slot with no result out");
      payload_out_ready_rate = 100;
      wait_quiet();
      drain_lists();
      if (model.overflow) begin
        clear_overflow_when_quiet();
      end

      phase("overflow clear and STATUS read first sampled around the edge that takes the last result");
      clear_status_when_quiet();
      model.log_taken = 1;
      for (int offset = -2; offset <= 1; offset++) begin
        clear_against_result(offset, 1'b0);
        clear_against_result(offset, 1'b1);
      end
      model.log_taken = 0;

      protocol_cases();
      both_lists_full(stop_at_first_return);
      return_before_clear(new_ahead_of_returns);
      sustained_arrivals(clear_when_nothing_left);
      finish_run();
    endtask

    // A clear or a STATUS read first sampled `offset` edges after the edge that takes the only result. Both
    // take drained as it stands after their first edge, so from offset 0 on the read shows 1 and the clear is
    // honoured, and before it the read shows 0 and the clear is refused.
    task automatic clear_against_result(int offset, bit write);
      logic [31:0] data;
      longint take;
      string what;

      wait_quiet();
      model.taken_log.delete();
      hold_result(240 + 2 * offset + write, take);
      if (write) begin
        reg_issue_at(1'b1, ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW, take + offset);
      end else begin
        reg_issue_at(1'b0, ADDR_STATUS, 32'h0, take + offset);
      end
      reg_wait(data);
      wait_quiet();
      release_result(take);
      require(foreground_request_edge == take + offset, "request first sampled at the planned edge");
      if (write) begin
        what = "refused";
        if (offset >= 0) begin
          what = "honoured";
        end
        require(last_clear_drained == (offset >= 0 ? STATE_SET : STATE_CLEAR),
                $sformatf("clear first sampled %0d edges after the result is taken %s", offset, what));
        check_idle_registers();
        clear_status_when_quiet();
      end else begin
        expect_status(data, offset >= 0, offset >= 0,
                      $sformatf("read first sampled %0d edges after the last result is taken", offset));
      end
    endtask

    // Counterexamples of the protocol models and the overflow rules that they settled

    function automatic bit accepted_at(longint accept_log[$], longint at_edge);
      foreach (accept_log[i]) begin
        if (accept_log[i] == at_edge) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic bit kinds_added(int previous[KINDS], int header_match, int post_match, int pair_match,
                                       int header_full, int post_full);
      return kind_total(KIND_HEADER_MATCH) == previous[KIND_HEADER_MATCH] + header_match &&
             kind_total(KIND_POST_MATCH) == previous[KIND_POST_MATCH] + post_match &&
             kind_total(KIND_PAIR_MATCH) == previous[KIND_PAIR_MATCH] + pair_match &&
             kind_total(KIND_HEADER_FULL) == previous[KIND_HEADER_FULL] + header_full &&
             kind_total(KIND_POST_FULL) == previous[KIND_POST_FULL] + post_full;
    endfunction

    // Eager headers of 32 bytes that match nothing: context 1, source 2, tags 1 up
    task automatic fill_eager(int count);
      for (int tag = 1; tag <= count; tag++) begin
        send_header(make_header(make_key(1, 2, tag), 1'b1, 32));
      end
      wait_quiet();
    endtask

    task automatic leave_overflow();
      wait_quiet();
      drain_lists();
      clear_status_when_quiet();
      if (model.overflow) begin
        clear_overflow_when_quiet();
      end
    endtask

    task automatic protocol_cases();
      logic [47:0] key_a;
      logic [47:0] key_b;
      logic [127:0] header;
      longint at;
      longint taken;
      int kinds_before[KINDS];
      int returns_before;
      logic [31:0] data;

      key_a = make_key(1, 1, 7);
      key_b = make_key(3, 4, 5);
      accept_logging = 1;

      phase($sformatf("pair check in the cycle after a return by %s", eager_return_cause()));
      fill_eager(kept_slots() - 1);
      kinds_before = model.kind_count;
      returns_before = eager_returns();
      header_accept_log.delete();
      post_accept_log.delete();
      at = soon(2);
      send_header(make_header(make_key(1, 2, kept_slots()), 1'b1, 32), at);
      send_header(make_header(key_a, 1'b1, 32), at + 1);
      send_header(make_header(key_a, 1'b0, 0), at + 2);
      send_post(make_post(key_a, 16'hffff, 1'b0), at + 2);
      wait_quiet();
      require(accepted_at(header_accept_log, at) && accepted_at(header_accept_log, at + 1) &&
              accepted_at(header_accept_log, at + 2) && accepted_at(post_accept_log, at + 2),
              "last fill, H1, then H2 with P3 at consecutive edges");
      require(eager_returns() > returns_before && kinds_added(kinds_before, 0, 0, 0, 2, 1) && model.posted.size() == 0,
              "H1 and H2 returned, P3 returned");
      check_idle_registers();
      leave_overflow();

      phase("overflow clear written while a pair waits for a slot");
      fill_eager(kept_slots());
      check_idle_registers();
      kinds_before = model.kind_count;
      // Take a payload longer than the output and prefetch registers, so that H1's slot stays owned. Where the
      // list keeps fewer than 31 slots, headers returned after H1 own the others in the same way.
      payload_out_ready_rate = 0;
      send_header(make_header(key_a, 1'b1, 512));
      for (int i = kept_slots(); i < UNEXPECTED_SLOT_LIMIT; i++) begin
        send_header(make_header(make_key(1, 4, i), 1'b1, 512));
      end
      wait_quiet_results();
      require(model.overflow && model.streams.size() == SLOTS - kept_slots(),
              $sformatf("H1 and %0d headers after it returned with their streams held",
                        UNEXPECTED_SLOT_LIMIT - kept_slots()));
      at = soon(2);
      send_header(make_header(key_a, 1'b1, 32), at);
      send_post(make_post(key_a, 16'hffff, 1'b0), at);
      wait_cycles(20);
      require(model.results.size() == 2 && result_valid !== 1'b1, "H2 and P3 wait for a slot with no result out");
      taken = model.results_taken;
      read_status(data);
      expect_status(data, 1'b0, 1'b0, "a pair waiting for a slot in its skid buffers");
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW);
      require(last_clear_drained == STATE_CLEAR, "clear refused while the pair waits");
      reg_read(ADDR_STATUS, data);
      if (data[2:0] !== 3'b101) begin
        bench_fail($sformatf("STATUS read %h after the refused clear, expected overflow and clear_refused", data));
      end
      require(model.results_taken == taken, "no result while the pair waits");
      payload_out_ready_rate = 100;
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 0, 2 + UNEXPECTED_SLOT_LIMIT - kept_slots(), 1),
              "H2 and P3 returned after the refused clear");
      check_idle_registers();

      phase("overflow clear written while only a payload stream is held");
      clear_status_when_quiet();
      payload_out_ready_rate = 0;
      send_header(make_header(make_key(1, 1, 8), 1'b1, 512));
      wait_quiet_results();
      require(model.streams.size() == 1 && model.owners.size() == 0 && model.receiving == null,
              "a returned eager header whose stream is held");
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "only a returned header's payload stream held");
      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW);
      require(last_clear_drained == STATE_SET && !model.overflow, "clear honoured beside a held stream");
      send_post(make_post(make_key(1, 1, 9), 16'hffff, 1'b0));
      wait_quiet_results();
      check_idle_registers();
      require(model.posted.size() == 1, "clear honoured beside the stream, the next miss inserted");
      payload_out_ready_rate = 100;
      leave_overflow();

      phase("overflow is sticky: header, post and header of one key");
      fill_eager(kept_slots());
      kinds_before = model.kind_count;
      send_header(make_header(key_a, 1'b1, 32));
      wait_quiet();
      send_post(make_post(key_a, 16'hffff, 1'b0));
      wait_quiet();
      send_header(make_header(key_a, 1'b0, 0));
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 0, 2, 1) && model.posted.size() == 0, "H1, P2 and H3 all returned");
      check_idle_registers();
      leave_overflow();

      phase($sformatf("return by %s with receives already posted", eager_return_cause()));
      send_post(make_post(key_a, 16'hffff, 1'b0));
      send_post(make_post(key_a, 16'hffff, 1'b0));
      wait_quiet();
      kinds_before = model.kind_count;
      returns_before = eager_returns();
      fill_eager(kept_slots() + 1);
      require(kinds_added(kinds_before, 0, 0, 0, 1, 0) && eager_returns() > returns_before,
              $sformatf("eager header %0d returned", kept_slots() + 1));
      send_header(make_header(key_a, 1'b1, 64));
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        send_header(make_header(make_key(1, 3, i), 1'b1, 100));
      end
      send_header(make_header(key_a, 1'b1, 300));
      wait_quiet();
      require(kinds_added(kinds_before, 2, 0, 0, 5, 0) && model.posted.size() == 0,
              "both receives claimed in overflow, misses returned");
      check_idle_registers();
      leave_overflow();

      phase("free entry from the registered valid bits");
      quiet_reset();
      model.log_taken = 1;
      model.taken_log.delete();
      at = soon(2);
      send_header(make_header(key_b, 1'b0, 0), at);
      send_header(make_header(key_b, 1'b1, 64), at + 1);
      wait_quiet();
      check_idle_registers();
      require(model.unexpected.size() == 2, "two messages held");
      send_post(make_post(key_b, 16'hffff, 1'b0));
      send_post(make_post(key_b, 16'hffff, 1'b0));
      wait_quiet();
      require(model.taken_log.size() == 2 && model.taken_log[0].kind == KIND_POST_MATCH &&
              model.taken_log[0].entry_seq == 0 && model.taken_log[1].kind == KIND_POST_MATCH &&
              model.taken_log[1].entry_seq == 1 && model.taken_log[0].index != model.taken_log[1].index,
              "first and second message claimed in order from two entries");
      model.log_taken = 0;

      phase("a return acts from the next cycle: the post beside a returned header is inserted");
      fill_unexpected(entries, 200, 1'b0);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(201, 0, 0), 1'b0, 0), at);
      send_post(make_post(make_key(202, 0, 0), 16'hffff, 1'b0), at);
      send_post(make_post(make_key(203, 0, 0), 16'hffff, 1'b0), at + 1);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 0, 1, 1) && model.posted.size() == 1, "post of the return's edge inserted");
      check_idle_registers();
      leave_overflow();

      phase("a return acts from the next cycle: the header beside a returned post is inserted");
      fill_posted(entries, 204);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(205, 0, 0), 1'b0, 0), at);
      send_post(make_post(make_key(206, 0, 0), 16'hffff, 1'b0), at);
      send_header(make_header(make_key(207, 0, 0), 1'b0, 0), at + 1);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 0, 1, 1) && model.unexpected.size() == 1,
              "header of the return's edge inserted");
      check_idle_registers();
      leave_overflow();

      phase($sformatf("a pair wins over a return for a full list and for %s", eager_return_cause()));
      fill_unexpected(entries, 208, 1'b0);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(209, 0, 0), 1'b1, 40), at);
      send_post(make_post(make_key(209, 0, 0), 16'hffff, 1'b0), at);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 1, 0, 0) && !model.overflow, "pair against a full unexpected list");
      drain_lists();
      fill_eager(kept_slots());
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(210, 0, 0), 1'b1, 40), at);
      send_post(make_post(make_key(210, 0, 0), 16'h0000, 1'b1), at);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 0, 1, 0, 0) && !model.overflow,
              $sformatf("pair against %s", eager_return_cause()));
      check_idle_registers();
      leave_overflow();

      phase("full lists and kept slots judged at the start of the cycle");
      fill_unexpected(entries, 211, 1'b0);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(212, 0, 0), 1'b0, 0), at);
      send_post(make_post(make_key(211, 0, 4), 16'hffff, 1'b0), at);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 1, 0, 1, 0), "claim of the cycle makes no room for its header");
      leave_overflow();
      fill_eager(kept_slots());
      kinds_before = model.kind_count;
      at = soon(2);
      send_post(make_post(make_key(1, 2, 5), 16'hffff, 1'b0), at);
      send_header(make_header(make_key(213, 0, 0), 1'b1, 70), at + 1);
      wait_quiet();
      require(kinds_added(kinds_before, 0, 1, 0, 0, 0) && model.eager_unexpected() == kept_slots(),
              "slot freed by a claim taken by the eager miss of the next cycle");
      check_idle_registers();
      leave_overflow();

      phase("length errors are not searched and never set overflow");
      fill_unexpected(entries, 214, 1'b0);
      kinds_before = model.kind_count;
      at = soon(2);
      send_header(make_header(make_key(215, 0, 0), 1'b1, 0), at);
      send_post(make_post(make_key(215, 0, 0), 16'hffff, 1'b0), at);
      send_header(make_header(make_key(215, 0, 1), 1'b1, 700), at + 1);
      wait_quiet();
      require(!model.overflow && model.posted.size() == 1 &&
              kind_total(KIND_HEADER_LENGTH) == kinds_before[KIND_HEADER_LENGTH] + 2,
              "length errors against a full list leave overflow clear and take no part in the pair check");
      check_idle_registers();
      send_header(make_header(make_key(216, 0, 0), 1'b0, 0));
      wait_quiet();
      send_header(make_header(make_key(215, 0, 0), 1'b1, 0));
      wait_quiet();
      require(model.overflow && model.posted.size() == 1 &&
              kind_total(KIND_HEADER_LENGTH) == kinds_before[KIND_HEADER_LENGTH] + 3,
              "length error returned as such in overflow");
      leave_overflow();

      phase("returned headers sent again after new posts of the other stream");
      fill_unexpected(entries, 217, 1'b0);
      for (int i = 0; i < 3; i++) begin
        send_header(make_header(make_key(218, 0, i), 1'b0, 0));
      end
      wait_quiet();
      require(model.overflow, "three headers returned");
      clear_overflow_when_quiet();
      for (int i = 0; i < 3; i++) begin
        send_header(make_header(make_key(218, 0, i), 1'b0, 0));
      end
      wait_quiet();
      require(model.overflow, "returned headers sent again first are returned again");
      clear_overflow_when_quiet();
      kinds_before = model.kind_count;
      for (int i = 0; i < 3; i++) begin
        send_post(make_post(make_key(217, 0, i), 16'hffff, 1'b0));
      end
      wait_quiet();
      for (int i = 0; i < 3; i++) begin
        send_header(make_header(make_key(218, 0, i), 1'b0, 0));
      end
      wait_quiet();
      for (int i = 0; i < 3; i++) begin
        send_post(make_post(make_key(218, 0, i), 16'h0000, 1'b1));
      end
      wait_quiet();
      require(!model.overflow && kinds_added(kinds_before, 0, 6, 0, 0, 0),
              "returned headers inserted once posts drained the list");
      leave_overflow();
      accept_logging = 0;
    endtask

    // Send the commands that reach the software before edge A, posts first
    task automatic fill_lists(overflow_software software);
      software.arrive_until(-1);
      while (software.posts.fresh < software.posts.arrived) begin
        send_post(software.post(software.posts.fresh));
        software.post_sent(software.posts.fresh);
      end
      wait_quiet();
      while (software.headers.fresh < software.headers.arrived) begin
        send_header(software.header(software.headers.fresh));
        software.header_sent(software.headers.fresh);
      end
      wait_quiet();
    endtask

    // Run the software against the unit from edge A, one step an edge, until every message is matched or
    // `bound` edges have passed since the last arrival. A negative clear or held bound is not checked. The
    // run stops when a first return is clear_bound edges old and no clear has followed it, and the commands
    // on the pins then go on with their payloads.
    task automatic run_software(overflow_software software, longint clear_bound, longint held_bound,
                                longint bound);
      int h;
      int p;
      longint last_arrival;
      bit arrivals_ended;

      software.edge_a = edge_count + 1;
      software.header_accepts_at_a = header_accepts;
      last_arrival = software.last_arrival();
      while (!software.done() && edge_count - software.edge_a <= last_arrival + bound) begin
        software.arrive_until(edge_count + 1 - software.edge_a);
        software.take_results();
        if (last_arrival > 0 && !arrivals_ended && edge_count + 1 - software.edge_a >= last_arrival) begin
          arrivals_ended = 1;
          phase($sformatf("last arrival at edge A + %0d: %0d commands held, %0d of %0d messages matched", last_arrival,
                          software.held(), software.matched, software.messages()));
        end

        // Commands held and the age of the first return
        if (software.held() > software.held_peak) begin
          software.held_peak = software.held();
        end
        if (held_bound >= 0 && software.held() > held_bound && !software.held_over) begin
          software.held_over = 1;
          bench_fail($sformatf("software holds %0d commands at edge A + %0d, more than the %0d allowed", software.held(),
                               edge_count - software.edge_a, held_bound));
        end
        if (clear_bound >= 0 && software.overflow_seen && edge_count - software.first_return_edge > clear_bound) begin
          software.clear_late = 1;
          break;
        end

        // Each stream sends as the sequence allows
        h = software.headers.next(software.rule, software.overflow_seen);
        p = software.posts.next(software.rule, software.overflow_seen);
        if (h >= 0 && !header_busy && header_queue.size() == 0) begin
          send_header(software.header(h));
          software.header_sent(h);
        end
        if (p >= 0 && !post_busy && post_queue.size() == 0) begin
          send_post(software.post(p));
          software.post_sent(p);
        end

        // Take every result, poll drained and clear
        if (software.overflow_seen && h < 0 && p < 0 && stimulus_empty()) begin
          wait_quiet();
          if (software.log_next == model.taken_log.size()) begin
            clear_overflow_when_quiet();
            software.cleared(last_clear_edge);
            phase($sformatf("clear %0d at edge A + %0d: %0d returns before it, lists hold %0d posted and %0d unexpected, %0d of %0d matches out",
                            software.clear_edges.size(), last_clear_edge - software.edge_a, software.round_returns,
                            model.posted.size(), model.unexpected.size(), software.matched, software.messages()));
            if (clear_bound >= 0 && last_clear_edge - software.first_return_edge > clear_bound) begin
              bench_fail($sformatf("clear at edge A + %0d, more than %0d edges after the first return at edge A + %0d",
                                   last_clear_edge - software.edge_a, clear_bound,
                                   software.first_return_edge - software.edge_a));
            end
            software.round_returns = 0;
          end
        end
        if (!software.done()) begin
          @(tick);
        end
      end
    endtask

    // Both lists full, then a header and a post offered in every cycle. The misses at the head of each stream
    // outnumber the command groups that are accepted before software sees the first return, and the commands
    // that drain each list stand behind them. Every command reaches the software at edge A, so it notes all
    // it has not sent at the first return. With +stop_at_first_return it stops at the first return instead,
    // which makes no progress here, so the case must fail.
    task automatic both_lists_full(bit stop_at_first_return);
      overflow_software software;
      int group_count;
      longint bound;

      quiet_reset();
      learn_entries();
      model.log_taken = 1;
      model.taken_log.delete();
      software = new(stop_at_first_return ? SOFTWARE_STOP_AT_FIRST_RETURN : SOFTWARE_NOTED_THEN_CLEAR);

      // Build both streams: the fills, then per stream the misses, the commands that drain the other list and
      // the commands that match the other stream's misses. Every command has a key of its own.
      for (int i = 0; i < entries; i++) begin
        software.add_post(make_post(make_key(70, i, 16'h77), 16'hffff, 1'b0), -1);
        software.add_header(make_header(make_key(71, i, 16'h66), 1'b0, 0), -1);
      end
      for (int i = 0; i < FULL_CASE_MISSES; i++) begin
        software.add_header(make_header(make_key(72, i, 0), 1'b0, 0), 0);
        software.add_post(make_post(make_key(73, i, 0), 16'hffff, 1'b0), 0);
      end
      for (int i = 0; i < entries; i++) begin
        software.add_header(make_header(make_key(70, i, 16'h77), 1'b0, 0), 0);
        software.add_post(make_post(make_key(71, i, 16'h66), 16'hffff, 1'b0), 0);
      end
      for (int i = 0; i < FULL_CASE_MISSES; i++) begin
        software.add_header(make_header(make_key(73, i, 0), 1'b0, 0), 0);
        software.add_post(make_post(make_key(72, i, 0), 16'hffff, 1'b0), 0);
      end
      group_count = software.messages() - entries;

      // Fill both lists
      fill_lists(software);
      require(model.posted.size() == entries && model.unexpected.size() == entries && !model.overflow,
              "both lists full");
      check_idle_registers();

      // Each group gives up to two results, which leave at one a cycle, in the first round and in the round
      // that sends the misses again; allow 200 edges more for the clear and the results in flight
      bound = 2 * (group_count + 2 * FULL_CASE_MISSES) + 200;
      run_software(software, -1, -1, bound);

      // Both lists must empty and every match come out within the bound
      require(software.headers_before_return >= 0 && software.headers_before_return < FULL_CASE_MISSES,
              $sformatf("first return seen after %0d headers accepted, fewer than the %0d misses",
                        software.headers_before_return, FULL_CASE_MISSES));
      if (!software.done() || model.posted.size() != 0 || model.unexpected.size() != 0) begin
        bench_fail($sformatf("no progress with both lists full: %0d edges from edge A, %0d of %0d matches out, lists hold %0d posted and %0d unexpected, %0d clears, %0d returns",
                             edge_count - software.edge_a, software.matched, software.messages(), model.posted.size(),
                             model.unexpected.size(), software.clear_edges.size(), software.returns));
        flush_stimulus();
      end else begin
        phase($sformatf("both lists empty and %0d matches in MPI order by edge A + %0d (bound %0d), %0d clears, %0d returns, first return seen after %0d groups",
                        software.messages(), edge_count - software.edge_a, bound, software.clear_edges.size(),
                        software.returns, software.headers_before_return));
      end
      wait_quiet();
      check_idle_registers();
      model.log_taken = 0;
    endtask

    // A header returned before the last clear and a receive posted after it. While overflow is set again, the
    // header stream must send that header before a new one of the same key, or the new one claims the
    // receive out of MPI order. With +new_ahead_of_returns the new header goes first, so the case must fail.
    task automatic return_before_clear(bit new_ahead_of_returns);
      logic [127:0] returned_header;
      logic [127:0] new_header;
      logic [199:0] receive;
      logic [127:0] claimed_by;
      int kinds_before[KINDS];
      tmu_taken taken;

      phase("a header returned before the last clear, and a receive posted after it");
      quiet_reset();
      learn_entries();
      fill_unexpected(entries, 80, 1'b0);

      // Return H1 and clear, with no other command held
      returned_header = make_header(make_key(81, 0, 1), 1'b0, 0);
      new_header = make_header(make_key(81, 0, 1), 1'b0, 0);
      kinds_before = model.kind_count;
      send_header(returned_header);
      wait_quiet();
      require(model.overflow && kinds_added(kinds_before, 0, 0, 0, 1, 0), "H1 returned by the full list");
      clear_overflow_when_quiet();

      // Post R, which H1 matches, fill the posted list and return one more post
      receive = make_post(make_key(81, 0, 1), 16'hffff, 1'b0);
      send_post(receive);
      for (int i = 1; i < entries; i++) begin
        send_post(make_post(make_key(82, i, 0), 16'hffff, 1'b0));
      end
      wait_quiet();
      kinds_before = model.kind_count;
      send_post(make_post(make_key(83, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      require(model.overflow && model.posted.size() == entries && kinds_added(kinds_before, 0, 0, 0, 0, 1),
              "R held, posted list full, overflow set again by a post");

      // Send H1 again and then the new header H2 of the same key, in overflow
      kinds_before = model.kind_count;
      model.log_taken = 1;
      model.taken_log.delete();
      if (new_ahead_of_returns) begin
        send_header(new_header);
        send_header(returned_header);
      end else begin
        send_header(returned_header);
        send_header(new_header);
      end
      wait_quiet();
      require(kinds_added(kinds_before, 1, 0, 0, 1, 0), "one header claims R, the other is returned");
      claimed_by = 128'h0;
      foreach (model.taken_log[i]) begin
        taken = model.taken_log[i];
        if (taken.kind == KIND_HEADER_MATCH) begin
          claimed_by = header_by_seq[taken.command_seq];
        end
      end
      model.log_taken = 0;
      if (claimed_by !== returned_header) begin
        bench_fail("R claimed by the header sent after H1 was returned, out of MPI order");
      end else begin
        phase("R claimed by H1, which was returned before the last clear");
      end
      check_idle_registers();
      leave_overflow();
    endtask

    // Sustained arrivals with the posted list full. From edge A on, a header and a post reach the software in
    // every edge. In overflow every miss is returned, so each group gives two results and the unit takes a
    // group every second edge while one arrives every edge. With +clear_when_nothing_left the software sends
    // every command it holds and clears only with nothing left to send, which never happens here, so the
    // case must fail.
    task automatic sustained_arrivals(bit clear_when_nothing_left);
      overflow_software software;
      logic [47:0] unmatched_key;
      longint first_return_most;
      longint clear_most;
      longint clear_bound;
      longint held_bound;
      longint bound;
      string clears;
      int messages;
      bit eager;

      phase($sformatf("sustained arrivals: posted list full, then a header and a post reach software in each of %0d edges",
                      ARRIVAL_EDGES));
      quiet_reset();
      learn_entries();
      model.log_taken = 1;
      model.taken_log.delete();
      software = new(clear_when_nothing_left ? SOFTWARE_CLEAR_WHEN_NOTHING_LEFT : SOFTWARE_NOTED_THEN_CLEAR);

      // Build both streams: the receives that fill the posted list, the headers that claim them and then
      // message k, and a post that matches nothing followed by the receive of message k. The post stream
      // ends with the last message whose header arrives, so every receive has its message.
      unmatched_key = make_key(73, 0, 0);
      messages = ARRIVAL_EDGES - entries;
      for (int i = 0; i < entries; i++) begin
        software.add_post(make_post(make_key(70, i, 16'h77), 16'hffff, 1'b0), -1);
        software.add_header(make_header(make_key(70, i, 16'h77), 1'b0, 0), i);
      end
      software.add_post(make_post(unmatched_key, 16'hffff, 1'b0), 0);
      for (int k = 0; k < messages; k++) begin
        eager = k % 4 == 3;
        software.add_header(make_header(make_key(80, k, 7 * k), eager, eager ? random_length(2) : 0), entries + k);
        software.add_post(make_post(make_key(80, k, 7 * k), 16'hffff, 1'b0), 1 + k);
      end

      fill_lists(software);
      require(model.posted.size() == entries && model.unexpected.size() == 0 && !model.overflow, "posted list full");
      check_idle_registers();

      // The first return is the post that arrives at edge A. It is sampled at A + 1 and taken behind its
      // group's header match.
      first_return_most = RESULT_EDGES + 2;

      // Software notes at most first_return_most + 2 groups. They leave at one every second edge, two results
      // each, then come three waits of 17 edges for quiet, the STATUS read and the write.
      clear_most = 2 * (first_return_most + 2) + RESULT_EDGES + 3 * 17 + REG_ACK_LIMIT + 3;
      clear_bound = clear_most - first_return_most;

      // Software holds at most what arrives until its check of four registers after the clear. From then on it
      // sends a group every edge while one arrives, so each stream's share stays, and once arrivals end the
      // header stream sends its share at one an edge.
      held_bound = 2 * (clear_most + 4 * (REG_ACK_LIMIT + 2) + 2);
      bound = held_bound / 2 + RESULT_EDGES + 16;
      run_software(software, clear_bound, held_bound, bound);

      // Stop at the clear bound, or judge the whole run
      if (software.clear_late) begin
        bench_fail($sformatf("no clear within %0d edges of the first return while commands kept arriving: %0d commands held, %0d of %0d messages matched",
                             clear_bound, software.held(), software.matched, software.messages()));
      end else begin
        require(software.return_edges.size() != 0 && software.return_edges[0] <= first_return_most &&
                software.clear_edges.size() != 0, $sformatf("first return taken by edge A + %0d and a clear",
                                                            first_return_most));
        if (!software.done()) begin
          bench_fail($sformatf("%0d of %0d messages matched by edge A + %0d, %0d edges after the last arrival",
                               software.matched, software.messages(), edge_count - software.edge_a,
                               edge_count - software.edge_a - software.last_arrival()));
          software.done_edge = edge_count;
        end
        wait_quiet();
        if (model.posted.size() != 1 || model.posted[0].key != unmatched_key || model.unexpected.size() != 0) begin
          bench_fail($sformatf("lists hold %0d posted and %0d unexpected, expected only the post of context 73",
                               model.posted.size(), model.unexpected.size()));
        end
        clears = "";
        foreach (software.clear_edges[i]) begin
          if (i != 0) begin
            clears = {clears, ";"};
          end
          clears = {clears, $sformatf(" at A + %0d, %0d edges after the first return at A + %0d", software.clear_edges[i],
                                      software.clear_edges[i] - software.return_edges[i], software.return_edges[i])};
        end
        phase($sformatf("%0d clears%s (bound %0d edges); %0d of %0d messages matched in MPI order by edge A + %0d (bound A + %0d); %0d returns; peak of %0d commands held (bound %0d)",
                        software.clear_edges.size(), clears, clear_bound, software.matched, software.messages(),
                        software.done_edge - software.edge_a, software.last_arrival() + bound, software.returns,
                        software.held_peak, held_bound));
      end
      wait_quiet();
      check_idle_registers();
      model.log_taken = 0;
    endtask

    // DR-3: a write payload and one-beat read streams meeting in one bank

    task automatic quiet_reset();
      wait_quiet();
      rst_target = 1'b0;
      wait_cycles(3);
      rst_target = 1'b1;
      wait_cycles(3);
      expect_clear_refused = 0;
      expect_bist_refused = 0;
      expect_bist_done = 0;
      expect_bist_fail = 14'h0;
    endtask

    // A fill's messages take every slot but 30, or the lowest slots where the list keeps fewer than 31
    function automatic logic [31:0] lowest_slots();
      if (kept_slots() == UNEXPECTED_SLOT_LIMIT) begin
        return 32'hbfff_ffff;
      end
      return (32'h1 << kept_slots()) - 32'h1;
    endfunction

    // The four slots of bank 7 and the lowest others, as many messages as the list keeps
    function automatic logic [31:0] bank_seven_slots();
      logic [31:0] planned;
      planned = 32'h8080_8080;
      for (int s = 0; s < 32 && $countones(planned) < kept_slots(); s++) begin
        planned[s] = 1'b1;
      end
      return planned;
    endfunction

    // The slots that a fill gives its messages, in the order of the messages
    function automatic void planned_slots(logic [31:0] planned, output int slot[32]);
      int message;
      message = 0;
      for (int s = 0; s < 32; s++) begin
        if (planned[s]) begin
          slot[message] = s;
          message++;
        end
      end
    endfunction

    function automatic int first_free(int slot[32], int messages);
      bit kept[32];
      for (int i = 0; i < messages; i++) begin
        kept[slot[i]] = 1;
      end
      for (int s = 0; s < 32; s++) begin
        if (!kept[s]) begin
          return s;
        end
      end
      return 32;
    endfunction

    // Key of the held stream with the given number, in the context of keys[31], which no message uses
    function automatic logic [47:0] stream_key(logic [47:0] keys[32], int stream);
      return {keys[31][47:16], keys[31][15:0] + 16'(stream)};
    endfunction

    // Eager messages in the planned slots, one header a slot in slot order. Each slot between them is held by
    // a matched header whose long stream waits on payload_out_ready, so that the messages keep every planned
    // slot and the others are free once the streams have left. With every slot but 30 planned, that is
    // thirty messages, one stream and one more message.
    task automatic bank_fill(int beats[32], logic [47:0] keys[32], logic [31:0] planned);
      int message;
      int stream;
      int last;

      wait_quiet();
      last = 31;
      while (!planned[last]) begin
        last--;
      end
      stream = 0;
      for (int s = 0; s < last; s++) begin
        if (!planned[s]) begin
          send_post(make_post(stream_key(keys, stream), 16'hffff, 1'b0));
          stream++;
        end
      end

      // Headers in slot order, payload-out held from the first stream on
      message = 0;
      stream = 0;
      for (int s = 0; s <= last; s++) begin
        if (planned[s]) begin
          send_header(make_header(keys[message], 1'b1, beats[message] * BEAT_BYTES));
          message++;
        end else begin
          if (stream == 0) begin
            wait_quiet();
            payload_out_ready_rate = 0;
          end
          send_header(make_header(stream_key(keys, stream), 1'b1, 16 * BEAT_BYTES));
          wait_quiet_results();
          stream++;
        end
      end
      wait_quiet_results();
      payload_out_ready_rate = 100;
      wait_quiet();
    endtask

    // Learn the slot of each message of the fill from the claims
    task automatic bank_probe(logic [47:0] keys[32], logic [31:0] planned, output int slot[32], output bit probed);
      int beats[32];
      int messages;
      for (int i = 0; i < 32; i++) begin
        beats[i] = 1;
      end
      messages = $countones(planned);
      quiet_reset();
      bank_fill(beats, keys, planned);
      model.log_taken = 1;
      model.taken_log.delete();
      for (int i = 0; i < messages; i++) begin
        send_post(make_post(keys[i], 16'hffff, 1'b0));
      end
      wait_quiet();
      model.log_taken = 0;
      probed = model.taken_log.size() == messages;
      if (!probed) begin
        bench_fail("bank meeting probe: every message claimed once");
        return;
      end
      for (int i = 0; i < messages; i++) begin
        slot[i] = model.taken_log[i].slot;
      end
    endtask

    // DR-3 at the ports: the last beat of payload A, the one-beat payload B and the first beat of payload C all
    // fall on bank 7 while three read streams in a row use bank 7. Payload B's own stream follows those reads.
    task automatic run_bank_meeting();
      logic [47:0] keys[32];
      logic [47:0] key_a;
      logic [47:0] key_b;
      logic [47:0] key_c;
      int beats[32];
      int slot[32];
      int sevens[$];
      int message_a;
      int message_b;
      int message_c;
      int read_1;
      int read_2;
      int read_3;
      int beats_a;
      int beats_read_1;
      int filler;
      bit matched;
      longint at;
      longint stalls;
      int stalled_offsets;
      bit slots_right;
      bit probed;
      logic [31:0] planned;
      int messages;

      for (int i = 0; i < 32; i++) begin
        keys[i] = make_key(70 + i, i, i);
        beats[i] = 1;
      end
      planned = bank_seven_slots();
      messages = $countones(planned);
      bank_probe(keys, planned, slot, probed);
      if (!probed) begin
        return;
      end
      for (int i = 0; i < messages; i++) begin
        if (slot[i] % 8 == 7) begin
          sevens.push_back(i);
        end
      end

      // Free slots are taken lowest first: A below B and C, and B and C the lowest two on bank 7, below every
      // slot that the fill leaves free
      sevens.sort() with (slot[item]);
      message_a = 0;
      for (int i = 1; i < messages; i++) begin
        if (slot[i] < slot[message_a]) begin
          message_a = i;
        end
      end
      // The first read walks all eight banks, so that B's stream is queued before the reads reach bank 7
      read_1 = -1;
      for (int i = 0; i < messages; i++) begin
        if (slot[i] % 8 == 0 && i != message_a) begin
          read_1 = i;
        end
      end
      if (sevens.size() < 4 || read_1 < 0 || slot[message_a] >= slot[sevens[0]] ||
          slot[sevens[1]] > first_free(slot, messages)) begin
        bench_fail("bank meeting probe: slots do not give the case");
        return;
      end
      message_b = sevens[0];
      message_c = sevens[1];
      read_2 = sevens[2];
      read_3 = sevens[3];
      beats_a = (7 - slot[message_a]) % 8 + 1;
      beats_read_1 = 8;
      beats[read_1] = beats_read_1;
      key_a = make_key(90, 1, 1);
      key_b = make_key(90, 2, 2);
      key_c = make_key(90, 3, 3);
      $display("bank meeting: A in slot %0d with %0d beats, B in slot %0d, C in slot %0d, reads from slots %0d, %0d and %0d",
               slot[message_a], beats_a, slot[message_b], slot[message_c], slot[read_1], slot[read_2], slot[read_3]);

      // With every header taken well ahead, a held-back beat can only mean two beats waiting. With B matched
      // after the reads, its stream reads bank 7 right behind them while its beat may still wait.
      // The third pass gives one filler message a second beat, which moves every later beat to the other
      // holding place. The fourth ends A on bank 6, which the first read holds one cycle before bank 7, so
      // that B's beat waits in the second holding place on bank 7 while A's beat is written and B's stream
      // reaches bank 7 right after the reads.
      filler = 0;
      while (filler == message_a || filler == message_b || filler == message_c || filler == read_1 || filler == read_2 ||
             filler == read_3) begin
        filler++;
      end
      stalled_offsets = 0;
      for (int pass = 0; pass < 4; pass++) begin
        matched = pass > 0;
        beats[filler] = pass == 2 ? 2 : 1;
        beats_a = ((pass == 3 ? 14 : 15) - slot[message_a]) % 8 + 1;
        for (int offset = -2; offset <= 14; offset++) begin
          quiet_reset();
          bank_fill(beats, keys, planned);
          if (matched) begin
            send_post(make_post(key_b, 16'hffff, 1'b0));
          end
          send_post(make_post(keys[message_a], 16'hffff, 1'b0));
          send_post(make_post(keys[message_b], 16'hffff, 1'b0));
          send_post(make_post(keys[message_c], 16'hffff, 1'b0));
          wait_quiet();

          model.log_taken = 1;
          model.taken_log.delete();
          at = soon(24);
          push_header(make_header(key_a, 1'b1, beats_a * BEAT_BYTES), at - 20);
          push_header(make_header(key_b, 1'b1, BEAT_BYTES), matched ? at + 3 : at - 19);
          push_header(make_header(key_c, 1'b1, 4 * BEAT_BYTES), matched ? at + 4 : at - 18);
          send_post(make_post(keys[read_1], 16'hffff, 1'b0), at);
          send_post(make_post(keys[read_2], 16'hffff, 1'b0), at + 1);
          send_post(make_post(keys[read_3], 16'hffff, 1'b0), at + 2);
          push_beats(beats_a, at + offset);
          push_beats(1, at + offset + beats_a);
          push_beats(4, at + offset + beats_a + 1);
          stalls = payload_in_stalls;
          wait_quiet();
          stalls = payload_in_stalls - stalls;
          if (!matched) begin
            send_post(make_post(key_b, 16'hffff, 1'b0));
          end
          send_post(make_post(key_a, 16'hffff, 1'b0));
          send_post(make_post(key_c, 16'hffff, 1'b0));
          wait_quiet();
          model.log_taken = 0;

          // Results: three reads, then B, A and C in the order of their claims
          slots_right = model.taken_log.size() == 6 && model.taken_log[0].slot == slot[read_1] &&
                        model.taken_log[1].slot == slot[read_2] && model.taken_log[2].slot == slot[read_3] &&
                        model.taken_log[3].slot == slot[message_b] && model.taken_log[4].slot == slot[message_a] &&
                        model.taken_log[5].slot == slot[message_c];
          require(slots_right, $sformatf("bank meeting at offset %0d: every payload in its planned slot", offset));
          $display("bank meeting pass %0d: B %0s, payload A of %0d beats %0d cycles after the first read's post, payload-in held back %0d cycles",
                   pass, matched ? "matched after the reads" : "waiting", beats_a, offset, stalls);
          if (stalls > 0 && !matched) begin
            stalled_offsets++;
          end
        end
      end
      require(stalled_offsets > 0, "payload_in_ready dropped with a beat waiting in some bank meeting");
    endtask

    // Pick the messages of a held-beat case whose slots give it, or return 0 when the fill has none. C takes the
    // lowest slot that the fill leaves free, or the slot above it where B takes that one.
    function automatic bit held_beat_case(int target, int slot[32], int messages, output held_beat_case_t picked);
      int bank;
      int free_slot;

      bank = target % 8;
      free_slot = first_free(slot, messages);
      picked.message_a = -1;
      picked.message_b = -1;
      picked.message_c = -1;
      picked.read_1 = -1;
      picked.read_2 = -1;
      picked.read_3 = -1;
      picked.slot_c = target == free_slot ? target + 1 : free_slot;
      for (int i = 0; i < messages; i++) begin
        if (slot[i] == picked.slot_c) begin
          picked.message_c = i;
        end
      end
      for (int i = 0; i < messages; i++) begin
        if (slot[i] == target) begin
          picked.message_b = i;
        end else if (picked.message_a < 0 || slot[i] < slot[picked.message_a]) begin
          picked.message_a = i;
        end
      end
      for (int i = 0; i < messages; i++) begin
        if (i == picked.message_a || i == picked.message_b || i == picked.message_c) begin
          continue;
        end
        if (slot[i] % 8 == (bank + 1) % 8) begin
          picked.read_1 = i;
        end else if (slot[i] % 8 == bank && picked.read_2 < 0) begin
          picked.read_2 = i;
        end else if (slot[i] % 8 == bank) begin
          picked.read_3 = i;
        end
      end
      return (picked.message_b >= 0 || target == free_slot) && picked.message_a >= 0 && picked.read_1 >= 0 &&
             picked.read_3 >= 0 && slot[picked.message_a] < target && target < picked.slot_c && picked.slot_c < 32;
    endfunction

    // A one-beat payload B waits in the second holding place on its bank while three reads hold that bank, and its
    // own stream reaches the bank right after them. Payload A ends one bank earlier, on the bank that the first read
    // holds the cycle before, so that A's last beat takes the first holding place. B's stream must still return the
    // beat that arrived on payload-in, whichever slot B has.
    task automatic held_beat_meeting(int target, logic [47:0] keys[32], logic [31:0] planned, int slot[32],
                                     output bit built);
      logic [47:0] key_a;
      logic [47:0] key_b;
      logic [47:0] key_c;
      int beats[32];
      int bank;
      held_beat_case_t picked;
      int message_a;
      int message_b;
      int message_c;
      int read_1;
      int read_2;
      int read_3;
      int beats_a;
      int slot_c;
      int offset;
      longint at;
      bit slots_right;

      built = held_beat_case(target, slot, $countones(planned), picked);
      if (!built) begin
        return;
      end
      bank = target % 8;
      message_a = picked.message_a;
      message_b = picked.message_b;
      message_c = picked.message_c;
      read_1 = picked.read_1;
      read_2 = picked.read_2;
      read_3 = picked.read_3;
      slot_c = picked.slot_c;

      for (int i = 0; i < 32; i++) begin
        beats[i] = 1;
      end
      beats[read_1] = 8;
      key_a = make_key(95, 1, 1);
      key_b = make_key(95, 2, 2);
      key_c = make_key(95, 3, 3);

      // Sweep the edge of A's last beat. A takes two lengths that end on the same bank, because the holding place
      // that a beat takes depends on the beats before it.
      for (int sweep = 0; sweep < 18; sweep++) begin
        beats_a = (bank + 7 - slot[message_a]) % 8 + 1 + (sweep < 9 ? 0 : 8);
        offset = 8 + sweep % 9 - beats_a + 1;
        quiet_reset();
        bank_fill(beats, keys, planned);
        send_post(make_post(key_b, 16'hffff, 1'b0));
        send_post(make_post(keys[message_a], 16'hffff, 1'b0));
        if (message_b >= 0) begin
          send_post(make_post(keys[message_b], 16'hffff, 1'b0));
        end
        if (message_c >= 0) begin
          send_post(make_post(keys[message_c], 16'hffff, 1'b0));
        end
        wait_quiet();

        model.log_taken = 1;
        model.taken_log.delete();
        at = soon(24);
        push_header(make_header(key_a, 1'b1, beats_a * BEAT_BYTES), at - 20);
        push_header(make_header(key_b, 1'b1, BEAT_BYTES), at + 3);
        push_header(make_header(key_c, 1'b1, 4 * BEAT_BYTES), at + 4);
        send_post(make_post(keys[read_1], 16'hffff, 1'b0), at);
        send_post(make_post(keys[read_2], 16'hffff, 1'b0), at + 1);
        send_post(make_post(keys[read_3], 16'hffff, 1'b0), at + 2);
        push_beats(beats_a, at + offset);
        push_beats(1, at + offset + beats_a);
        push_beats(4, at + offset + beats_a + 1);
        wait_quiet();
        send_post(make_post(key_a, 16'hffff, 1'b0));
        send_post(make_post(key_c, 16'hffff, 1'b0));
        wait_quiet();
        model.log_taken = 0;

        // Results: three reads, then B, A and C
        slots_right = model.taken_log.size() == 6 && model.taken_log[0].slot == slot[read_1] &&
                      model.taken_log[1].slot == slot[read_2] && model.taken_log[2].slot == slot[read_3] &&
                      model.taken_log[3].slot == target && model.taken_log[4].slot == slot[message_a] &&
                      model.taken_log[5].slot == slot_c;
        require(slots_right, $sformatf("held beat in slot %0d, A of %0d beats from offset %0d: every payload in its planned slot",
                                       target, beats_a, offset));
      end
      $display("held beat: B in slot %0d, A in slot %0d with %0d or %0d beats, C in slot %0d, reads from slots %0d, %0d and %0d",
               target, slot[message_a], beats_a - 8, beats_a, slot_c, slot[read_1], slot[read_2], slot[read_3]);
    endtask

    // Payload lengths that disagree with their headers, and the eager buffer

    task automatic run_payload();
      logic [47:0] key;
      logic [31:0] count;
      int meeting_offset;
      longint at;
      int kinds_before[KINDS];
      beat_item_t beat_item;

      start_run();

      phase("DR-7: a payload longer than its header's length");
      key = make_key(90, 1, 1);
      send_post(make_post(key, 16'hffff, 1'b0));
      wait_quiet();
      push_header(make_header(key, 1'b1, 100), 0);
      push_beats(7, 0);
      send_matched(20, 1000, 70, 16);
      wait_quiet();
      require(model.mismatch_certain == 1, "long payload seen");

      phase("DR-7: a one-beat header whose payload runs long, its slot freed and taken again while the extra beats arrive");
      key = make_key(95, 1, 1);
      send_post(make_post(key, 16'hffff, 1'b0));
      send_post(make_post(make_key(96, 2, 2), 16'hffff, 1'b0));
      wait_quiet();
      at = soon(2);
      push_header(make_header(key, 1'b1, 32), at);
      for (int b = 0; b < 12; b++) begin
        beat_item.data = random256();
        beat_item.last = b == 11;
        beat_item.not_before = at + 4 + 8 * b;
        beat_queue.push_back(beat_item);
      end
      push_header(make_header(make_key(96, 2, 2), 1'b1, 64), at + 30);
      for (int b = 0; b < 2; b++) begin
        beat_item.data = random256();
        beat_item.last = b == 1;
        beat_item.not_before = at + 120 + b;
        beat_queue.push_back(beat_item);
      end
      wait_quiet();

      phase("DR-7: a payload shorter than its header's length");
      key = make_key(91, 1, 1);
      push_header(make_header(key, 1'b1, 200), 0);
      push_beats(3, 0);
      wait_quiet();
      send_post(make_post(key, 16'hffff, 1'b0));
      send_matched(20, 1100, 70, 16);
      wait_quiet();
      check_idle_registers();
      clear_status_when_quiet();

      phase("DR-7: an eager header of length 0 beside a receive of its key");
      kinds_before = model.kind_count;
      key = make_key(92, 1, 1);
      send_post(make_post(key, 16'hffff, 1'b0));
      wait_quiet();
      send_header(make_header(key, 1'b1, 0));
      wait_quiet();
      require(kind_total(KIND_HEADER_LENGTH) == kinds_before[KIND_HEADER_LENGTH] + 1 && model.posted.size() == 1,
              "length error returned and the receive kept");
      send_header(make_header(key, 1'b1, 1));
      send_matched(20, 1200, 70, 16);
      wait_quiet();

      phase("an eager header of 600 bytes whose 19 beats are dropped, then the next eager header");
      key = make_key(93, 1, 1);
      send_header(make_header(key, 1'b1, 600));
      at = soon(2);
      send_header(make_header(make_key(94, 1, 1), 1'b1, 96), at);
      send_post(make_post(make_key(94, 1, 1), 16'hffff, 1'b0), at);
      send_matched(20, 1300, 70, 16);
      wait_quiet();
      check_idle_registers();
      clear_status_when_quiet();

      phase("DR-3: a write payload and one-beat read streams meeting in one bank");
      run_bank_meeting();

      phase("short payloads at full rate through every slot and bank");
      send_matched(300, 2000, 90, 4);
      wait_quiet();

      phase("payloads of every length with payload-out held back at random");
      payload_out_ready_rate = 60;
      beat_rate = 90;
      send_matched(200, 3000, 80, 16);
      wait_quiet();
      all_rates(100);

      phase("MISMATCH_COUNT at 0x3FF read at its own address and the eight addresses one bit away");
      mismatch_count_neighbours();

      phase("CONTROL.clear_status first sampled from six edges after to four edges before a short payload ends, each with MISMATCH_COUNT at 3");
      for (int offset = -4; offset <= 6; offset++) begin
        clear_against_mismatch(offset, 3, count);
        if (count != 0) begin
          meeting_offset = offset;
        end
      end
      phase($sformatf("d = %0d is the last offset whose mismatch the clear left counted", meeting_offset));

      phase("reads and writes of the unlisted addresses next to the listed ones");
      unlisted_addresses();

      phase("32,768 mismatched payloads, one beat long and one beat short in turn, so MISMATCH_COUNT reaches 0x8000");
      long_mismatch_count(meeting_offset);
      finish_run();
    endtask

    // Mismatched payloads from the model's count on. Long and short payloads alternate, so that each payload
    // bus carries three beats for every two mismatches.
    task automatic mismatched_payloads(int count);
      logic [47:0] key;
      int first;

      wait_quiet();
      first = model.mismatch_certain;
      for (int i = first; i < first + count; i++) begin
        key = make_key(102 + i / 65536, 0, i % 65536);
        push_header(make_header(key, 1'b1, i % 2 == 0 ? 32 : 64), 0);
        push_post(make_post(key, 16'hffff, 1'b0), 0);
        push_beats(i % 2 == 0 ? 2 : 1, 0);
      end

      // Read registers at random along the way, MISMATCH_COUNT among them
      background_read_rate = 1;
      while (!stimulus_empty()) begin
        @(tick);
        if (edge_count % 8192 == 0) begin
          phase($sformatf("%0d mismatches counted by the model", model.mismatch_certain));
        end
      end
      background_read_rate = 0;
      wait_quiet();
      require(model.mismatch_certain == first + count, $sformatf("%0d mismatched payloads", first + count));
    endtask

    // Take MISMATCH_COUNT through bit 15 to its saturation at 0xFFFF and past it, then clear it against a
    // mismatch at the offset where the two met in one cycle
    task automatic long_mismatch_count(int meeting_offset);
      logic [31:0] data;

      mismatched_payloads(32768);
      check_register(ADDR_MISMATCH_COUNT, 32'h8000, "MISMATCH_COUNT after 32,768 mismatches");
      read_status(data);
      if (data[1] !== 1'b1) begin
        bench_fail("STATUS.payload_mismatch clear after the long count");
      end

      phase("32,767 more mismatched payloads, so MISMATCH_COUNT reaches 0xFFFF");
      mismatched_payloads(MISMATCH_COUNT_MAX - 32768);
      check_register(ADDR_MISMATCH_COUNT, 32'hffff, "MISMATCH_COUNT after 65,535 mismatches");

      phase("four mismatched payloads past the saturation");
      mismatched_payloads(4);
      check_register(ADDR_MISMATCH_COUNT, 32'hffff, "MISMATCH_COUNT after 65,539 mismatches");
      read_status(data);
      if (data[1] !== 1'b1) begin
        bench_fail("STATUS.payload_mismatch clear after the count saturated");
      end

      phase($sformatf("CONTROL.clear_status against a mismatch at d = %0d, with MISMATCH_COUNT saturated", meeting_offset));
      clear_against_mismatch(meeting_offset, 0, data);
      check_register(ADDR_MISMATCH_COUNT, 32'h0, "MISMATCH_COUNT after the clear");
    endtask

    // A clear of the status first sampled at edge E, and a one-beat payload for a two-beat header whose beat
    // is taken at E - offset. Either order of the clear and the count gives a count and a sticky bit of
    // 0 or of 1, together, and a beat taken after the clear's reg_ack must count. The count must not be 0
    // before the clear, so that a count that adds the mismatch to its old value shows.
    task automatic clear_against_mismatch(int offset, int standing, output logic [31:0] count);
      logic [47:0] key;
      logic [31:0] status;
      logic [31:0] count_before;
      longint clear_at;

      // Add mismatches to the count
      if (standing > 0) begin
        mismatched_payloads(standing);
      end
      background_read_rate = 0;
      wait_quiet();
      reg_read(ADDR_MISMATCH_COUNT, count_before);
      require(count_before > 0, "a count standing before the clear");
      key = make_key(97, 3, offset + 8);
      send_post(make_post(key, 16'hffff, 1'b0));
      wait_quiet();
      push_header(make_header(key, 1'b1, 64), 0);
      while (model.owners.size() == 0) begin
        @(tick);
      end
      clear_at = soon(12);
      push_beats(1, clear_at - offset);
      reg_issue_at(1'b1, ADDR_CONTROL, CONTROL_CLEAR_STATUS, clear_at);
      reg_wait(status);
      expect_clear_refused = 0;
      expect_bist_refused = 0;
      wait_quiet();
      require(model.mismatch_certain > 0 && beat_accept_edge == clear_at - offset, "short payload at its planned edge");
      model.clear_status();
      if (beat_accept_edge > foreground_ack_edge) begin
        model.mismatch_certain = 1;
      end else begin
        model.mismatch_open = 1;
      end

      reg_read(ADDR_MISMATCH_COUNT, count);
      read_status(status);
      if (count > 1 || status[1] !== count[0]) begin
        bench_fail($sformatf("clear of the status from a count of %0d with a mismatch %0d edges after it: MISMATCH_COUNT %0d, payload_mismatch %b",
                             count_before, -offset, count, status[1]));
      end
      if (model.mismatch_certain == 1 && count != 1) begin
        bench_fail("a mismatch taken after the clear's reg_ack was not counted");
      end
      model.clear_status();
      model.mismatch_certain = count;
      clear_status_when_quiet();
    endtask

    // Every address that differs from a listed one in one bit reads 0 and ignores writes, and the read-only
    // registers ignore writes. The reads and the first writes find every register holding something. The
    // second writes find the unit idle, so that a write taken as a test start would run.
    task automatic unlisted_addresses();
      logic [7:0] unlisted[$];
      logic [7:0] read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_STATUS, ADDR_MISMATCH_COUNT, ADDR_LEVELS};
      logic [7:0] address;
      logic [31:0] data;
      bit ran;
      longint cycles;

      for (int listed = ADDR_ID; listed <= ADDR_LEVELS; listed++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          address = 8'(listed) ^ (8'h1 << bit_index);
          if (address > ADDR_LEVELS && !(address inside {unlisted})) begin
            unlisted.push_back(address);
          end
        end
      end

      // Set up receives, messages with slots, a mismatch count, a refused start and overflow
      background_read_rate = 0;
      wait_quiet();
      fill_unexpected(5, 100, 1'b1);
      push_header(make_header(make_key(101, 0, 0), 1'b1, 64), 0);
      push_beats(1, 0);
      wait_quiet();
      fill_posted(entries, 98);
      send_post(make_post(make_key(99, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran && model.overflow && model.mismatch_certain > 0 && model.posted.size() == entries &&
              model.unexpected.size() >= 6, $sformatf("every register holding something (%s, overflow %b, mismatches %0d)",
                                                      model.describe(), model.overflow, model.mismatch_certain));
      check_idle_registers();

      // Read, write all ones, and read again
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], data);
      end
      foreach (unlisted[i]) begin
        reg_write_word(unlisted[i], 32'hffff_ffff);
      end
      wait_cycles(8);
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], data);
      end
      check_idle_registers();
      check_register(ADDR_CONTROL, 32'h0, "CONTROL");
      check_register(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL");

      // Write all ones to the read-only registers while none of them reads 0
      foreach (read_only[i]) begin
        reg_write_word(read_only[i], 32'hffff_ffff);
      end
      wait_cycles(8);
      check_register(ADDR_ID, {ID_TAG, 8'(entries), ID_VERSION}, "ID after a write of all ones");
      check_idle_registers();

      // Write all ones again with the lists empty and overflow still set
      drain_lists();
      wait_quiet();
      foreach (unlisted[i]) begin
        reg_write_word(unlisted[i], 32'hffff_ffff);
      end
      wait_cycles(8);
      check_idle_registers();
      phase($sformatf("%0d unlisted addresses read 0 before and after writes of all ones", unlisted.size()));

      clear_overflow_when_quiet();
      clear_status_when_quiet();
    endtask

    // Bring MISMATCH_COUNT to 0x3FF, so that every read-data bit from 0 to 9 carries a 1, and read it at its
    // own address and at the eight addresses one bit away
    task automatic mismatch_count_neighbours();
      logic [47:0] key;
      logic [7:0] address;
      logic [31:0] data;

      clear_status_when_quiet();
      for (int i = 0; i < 1023; i++) begin
        key = make_key(103, 0, i);
        push_header(make_header(key, 1'b1, i % 2 == 0 ? 32 : 64), 0);
        push_post(make_post(key, 16'hffff, 1'b0), 0);
        push_beats(i % 2 == 0 ? 2 : 1, 0);
      end
      wait_quiet();
      require(model.mismatch_certain == 1023 && model.mismatch_open == 0, "1,023 mismatched payloads");
      check_register(ADDR_MISMATCH_COUNT, 32'h3ff, "MISMATCH_COUNT after 1,023 mismatches");

      // Read the neighbours; every read of an unlisted address must give 0
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        address = ADDR_MISMATCH_COUNT ^ (8'h1 << bit_index);
        case (address)
          ADDR_STATUS: begin
            reg_read(address, data);
            if ({data[31:6], data[3:0]} !== {26'h0, model.parity_seen, expect_clear_refused, 1'b1, model.overflow}) begin
              bench_fail($sformatf("STATUS read %h with MISMATCH_COUNT at 0x3FF, expected overflow %b, payload_mismatch 1",
                                   data, model.overflow));
            end
          end
          ADDR_BIST_STATUS: begin
            check_register(address, {13'h0, expect_bist_refused, 1'b0, expect_bist_done, 2'b00, expect_bist_fail},
                           "BIST_STATUS with MISMATCH_COUNT at 0x3FF");
          end
          default: begin
            reg_read(address, data);
          end
        endcase
      end
      check_idle_registers();
      check_register(ADDR_MISMATCH_COUNT, 32'h3ff, "MISMATCH_COUNT after the reads of its neighbours");
      clear_status_when_quiet();
      check_register(ADDR_MISMATCH_COUNT, 32'h0, "MISMATCH_COUNT after the clear");
    endtask

    // Two results every cycle against a stalled result port

    task automatic double_hits(int count, int context_id, int ready_percent, int hold);
      longint at;
      int kinds_before[KINDS];
      longint accepted;

      for (int i = 0; i < count; i++) begin
        send_post(make_post(make_key(context_id, 1, i), 16'hffff, 1'b0));
        send_header(make_header(make_key(context_id + 1, 2, i), i % 3 == 0, random_length(2)));
      end
      wait_quiet();
      kinds_before = model.kind_count;
      header_stall_seen = 0;
      post_stall_seen = 0;
      result_ready_rate = ready_percent;
      at = soon(2);
      for (int i = 0; i < count; i++) begin
        send_header(make_header(make_key(context_id, 1, i), i % 4 == 1, random_length(2)), at + i);
        send_post(make_post(make_key(context_id + 1, 2, i), 16'hffff, 1'b0), at + i);
      end
      if (hold > 0) begin
        wait_cycles(hold);
        accepted = header_accepts + post_accepts;
        wait_cycles(20);
        require(header_accepts + post_accepts == accepted, "inputs stop while the result port is held");
        $display("double hits: %0d results waiting with result_ready low", model.results.size());
        require(result_valid === 1'b1, "a result waits on the port");
        result_ready_rate = 100;
      end
      wait_quiet();
      result_ready_rate = 100;
      require(kind_total(KIND_HEADER_MATCH) == kinds_before[KIND_HEADER_MATCH] + count &&
              kind_total(KIND_POST_MATCH) == kinds_before[KIND_POST_MATCH] + count, "every double hit returned");
    endtask

    task automatic run_burst();
      start_run();

      phase("seven double hits with the result port stalled");
      double_hits(7, 80, 0, 40);

      phase($sformatf("DR-6: %0d double hits, two results every cycle, result_ready low", entries / 2));
      double_hits(entries / 2, 82, 0, 60);
      require(header_stall_seen && post_stall_seen, "both inputs stall");

      phase("double hits with result_ready at random");
      for (int round = 0; round < 3; round++) begin
        double_hits(entries, 84 + 2 * round, 30 + 20 * round, 0);
      end

      phase("double hits with the result port always ready");
      double_hits(entries, 90, 100, 0);

      phase("DR-5: random valid and ready patterns on every port");
      for (int round = 0; round < 4; round++) begin
        header_rate = range(20, 100);
        post_rate = range(20, 100);
        beat_rate = range(20, 100);
        result_ready_rate = range(10, 100);
        payload_out_ready_rate = range(10, 100);
        send_matched(60, 4000 + 100 * round, 60, 16);
        wait_quiet();
      end
      all_rates(100);
      finish_run();
    endtask

    // Memory BIST

    // Name of each macro below dut, numbered as in BIST_STATUS.fail. Netlists keep it as one escaped name.
    function automatic string macro_key(int macro);
      string block;
      // Keep the suffix a string: an empty literal in the format would give a NUL character
      block = entries > 32 ? "gen_macro_64x64" : "gen_macro";
      if (macro < 8) begin
        return $sformatf("u_eager_buffer.gen_bank[%0d].u_collar.u_sram.u_macro", macro);
      end else if (macro < 11) begin
        return $sformatf("u_posted_desc.%s[%0d].u_collar.u_rf.u_macro", block, macro - 8);
      end
      return $sformatf("u_unexpected_desc.%s[%0d].u_collar.u_rf.u_macro", block, macro - 11);
    endfunction

    function automatic string macro_path(int macro);
      return {"tmu_tb.dut.", macro_key(macro)};
    endfunction

    // Macros whose name holds the text of +sram_fault, as the macro models choose them
    function automatic logic [13:0] expected_fail_bits();
      string fault;
      string path;
      logic [13:0] bits;
      bits = 14'h0;
      if (!$value$plusargs("sram_fault=%s", fault)) begin
        return bits;
      end
      for (int macro = 0; macro < 14; macro++) begin
        path = macro_path(macro);
        for (int i = 0; i + fault.len() <= path.len(); i++) begin
          if (path.substr(i, i + fault.len() - 1) == fault) begin
            bits[macro] = 1'b1;
          end
        end
      end
      if (bits == 14'h0) begin
        bench_fail($sformatf("+sram_fault=%s names no macro", fault));
      end
      return bits;
    endfunction

    // Claims of entry 5 read a flipped bit from a faulty descriptor macro and fail their parity check
    function automatic int apply_descriptor_faults();
      logic [13:0] bits;
      int count;
      bits = expected_fail_bits();
      count = 0;
      for (int macro = 8; macro < 14; macro++) begin
        if (bits[macro]) begin
          if (model.fault_on[macro < 11 ? LIST_POSTED : LIST_UNEXPECTED]) begin
            bench_fail("the model takes one faulty descriptor macro a list");
          end
          model.fault_on[macro < 11 ? LIST_POSTED : LIST_UNEXPECTED] = 1;
          model.fault_index[macro < 11 ? LIST_POSTED : LIST_UNEXPECTED] = 5;
          model.fault_bit[macro < 11 ? LIST_POSTED : LIST_UNEXPECTED] = 46 * ((macro - 8) % 3);
          count++;
        end
      end
      return count;
    endfunction

    function automatic bit ready_high_between(longint first, longint last);
      for (longint at_edge = first; at_edge <= last; at_edge++) begin
        if (ready_high_at[at_edge % 4096]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Write BIST_CONTROL.start and follow it to a refusal or to the end of the test
    task automatic bist_start(output bit ran, output longint cycles, input bit write_during, input bit header_during,
                              input longint start_at = 0);
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] expected;
      int start_idle;
      bit quiet;
      longint write_request;
      longint write_ack;
      longint last_running_request;
      bit idle_at_request;
      bit refused_before;
      bit done;
      int polls;

      ran = 0;
      done = 0;
      cycles = 0;
      polls = 0;
      last_running_request = -1;
      refused_before = expect_bist_refused;
      idle_at_request = model.idle() && edge_count - last_transfer_edge > 16;
      reg_issue_at(1'b1, ADDR_BIST_CONTROL, 32'h1, start_at);
      reg_wait(status);
      write_request = foreground_request_edge;
      write_ack = foreground_ack_edge;
      start_idle = idle_expected[(write_request + START_IDLE_EDGE) % PREDICTION_EDGES];

      while (!done) begin
        reg_read(ADDR_BIST_STATUS, status);
        polls++;
        if (status[17] === 1'b1) begin
          if (!ran) begin
            ran = 1;
            model.bist_reset();
            expect_bist_done = 0;
            if (status[16] !== 1'b0) begin
              bench_fail("BIST_STATUS.done still set while a new test runs");
            end
            bist_writes_ignored = 1;
            read_status(data);
            expect_status(data, 1'b1, 1'b1, "while BIST runs");
            if (write_during) begin
              reg_write_word(ADDR_CONTROL, CONTROL_CLEAR_STATUS | CONTROL_CLEAR_OVERFLOW);
            end
            if (header_during) begin
              send_header(make_header(make_key(500, 1, 1), 1'b1, 40));
            end
          end
          last_running_request = foreground_request_edge;
        end else if (status[16] === 1'b1 && (ran || !expect_bist_done)) begin
          if (!ran) begin
            ran = 1;
            model.bist_reset();
          end
          cycles = foreground_ack_edge - write_ack;
          done = 1;
          bist_writes_ignored = 0;
          expect_bist_done = 1;
          expect_bist_fail = expected_fail_bits();
        end else if (status[18] === 1'b1 && !ran && !refused_before) begin
          done = 1;
          expect_bist_refused = 1;
          if (idle_at_request && last_accept_edge < write_request) begin
            bench_fail("BIST start refused although the unit was idle and took nothing");
          end
        end else if (!ran && polls > 20) begin
          bench_fail("BIST start neither ran nor was refused");
          done = 1;
        end
        if (ran && !done && foreground_ack_edge - write_ack > 10000) begin
          bench_fail("BIST did not end within 10,000 cycles of the start write");
          done = 1;
        end
      end

      // Readies are low from edge E + 2 on while the start waits, and stay low when the test runs
      if (ready_high_at[(write_request + START_IDLE_EDGE) % 4096]) begin
        bench_fail($sformatf("a ready output was high while the start first sampled at edge %0d waited", write_request));
      end
      if (ran && ready_high_between(write_request + START_IDLE_EDGE, last_running_request)) begin
        bench_fail("a ready output was high while BIST ran");
      end
      expected = {13'h0, expect_bist_refused, 1'b0, expect_bist_done, 2'b00, expect_bist_fail};
      if (status !== expected) begin
        bench_fail($sformatf("BIST_STATUS read %h after the start, expected %h", status, expected));
      end
      if (start_idle == STATE_SET && !ran) begin
        bench_fail($sformatf("BIST start refused although STATUS.idle stood at 1 after edge %0d",
                             write_request + START_IDLE_EDGE));
      end
      if (start_idle == STATE_CLEAR && ran) begin
        bench_fail($sformatf("BIST ran although STATUS.idle stood at 0 after edge %0d", write_request + START_IDLE_EDGE));
      end
      if (ran) begin
        quiet = stimulus_empty();
        read_status(data);
        if (quiet) begin
          expect_status(data, 1'b1, 1'b1, "after BIST");
        end
        phase($sformatf("BIST ran, done %0d cycles after the start write was acknowledged, fail bits %h", cycles,
                        status[13:0]));
      end else begin
        phase($sformatf("BIST start refused, idle %s after edge %0d", state_name(start_idle),
                        write_request + START_IDLE_EDGE));
      end
    endtask

    // A start first sampled at edge E takes idle as it stands after edge E+3, so it runs when the only result
    // is taken at E+3 or earlier and is refused when it is taken later
    task automatic start_against_result(int lead);
      bit ran;
      longint cycles;
      longint take;

      wait_quiet();
      clear_status_when_quiet();
      model.taken_log.delete();
      hold_result(250 + lead, take);
      bist_start(ran, cycles, 1'b0, 1'b0, take - lead);
      wait_quiet();
      release_result(take);
      require(ran == (lead <= START_IDLE_EDGE),
              $sformatf("start first sampled %0d edges before the last result is taken runs only within 3", lead));
    endtask

    // A write of BIST_CONTROL with bit 0 low starts nothing: the readies stay high, and BIST_STATUS and
    // STATUS read as before
    task automatic start_bit_low(logic [31:0] value);
      logic [31:0] bist_before;
      logic [31:0] status_before;
      logic [31:0] data;
      longint write_request;

      wait_quiet(24);
      reg_read(ADDR_BIST_STATUS, bist_before);
      reg_read(ADDR_STATUS, status_before);
      expect_status(status_before, 1'b1, 1'b1, "idle before a write of BIST_CONTROL");
      reg_write_word(ADDR_BIST_CONTROL, value);
      write_request = foreground_request_edge;
      wait_cycles(8);
      for (longint at_edge = write_request; at_edge <= edge_count; at_edge++) begin
        if (!commands_ready_at[at_edge % 4096]) begin
          bench_fail($sformatf("header_ready or post_ready low after edge %0d, after a write of %h to BIST_CONTROL",
                               at_edge - 1, value));
          break;
        end
      end
      reg_read(ADDR_BIST_STATUS, data);
      if (data !== bist_before) begin
        bench_fail($sformatf("BIST_STATUS read %h after a write of %h to BIST_CONTROL, %h before", data, value,
                             bist_before));
      end
      reg_read(ADDR_STATUS, data);
      if (data !== status_before) begin
        bench_fail($sformatf("STATUS read %h after a write of %h to BIST_CONTROL, %h before", data, value,
                             status_before));
      end
      phase($sformatf("BIST_CONTROL written with %h: nothing started", value));
    endtask

    // A reset ends a running test. The next test must hold every ready low and ignore writes until it ends.
    task automatic bist_reset_mid_test(inout longint bist_cycles);
      logic [31:0] data;
      longint write_ack;
      bit ran;
      longint cycles;

      wait_quiet(24);
      reg_write_word(ADDR_BIST_CONTROL, 32'h1);
      write_ack = foreground_ack_edge;
      reg_read(ADDR_BIST_STATUS, data);
      require(data[17] === 1'b1, "test running before the reset");
      model.bist_reset();
      wait_cycles(200);
      if (ready_high_between(write_ack + 2, edge_count)) begin
        bench_fail("a ready output was high while BIST ran");
      end
      rst_target = 1'b0;
      wait_cycles(1);
      rst_target = 1'b1;
      wait_cycles(3);
      wait_quiet();
      check_idle_registers();
      check_register(ADDR_STATUS, 32'h30, "STATUS after a reset that ended a test");

      // Set a sticky bit that the write during the next test must leave alone
      send_post(make_post(make_key(118, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran && expect_bist_refused, "start refused with a receive held");
      drain_lists();
      wait_quiet(24);
      bist_start(ran, cycles, 1'b1, 1'b0);
      require(ran, "test after a reset that ended one");
      if (cycles > bist_cycles) begin
        bist_cycles = cycles;
      end
      check_idle_registers();
      clear_status_when_quiet();
    endtask

    // Lower reg_req with rst_n, as a management block that is reset together with the unit does
    function automatic void withdraw_request();
      reg_queue.delete();
      reg_state = 0;
      foreground_done = 1;
    endfunction

    // A start first sampled at edge E waits for its idle check from E + 1 to E + 4. A reset of one cycle first
    // sampled at E + lead acts at E + lead + 1, inside that wait, and withdraws the start. The unit must come
    // out of it as after any reset: readies up, no reg_ack, no test, STATUS and BIST_STATUS clean.
    task automatic reset_while_start_waits(int lead);
      logic [47:0] header_key;
      logic [47:0] post_key;
      longint start_at;
      longint released;

      // Start a test, then reset inside its wait
      wait_quiet(24);
      start_at = soon(2);
      reg_issue_at(1'b1, ADDR_BIST_CONTROL, 32'h1, start_at);
      while (edge_count < start_at + lead - 2) begin
        @(tick);
      end
      rst_target = 1'b0;
      withdraw_request();
      wait_cycles(1);
      require(foreground_request_edge == start_at, $sformatf("start first sampled at edge %0d", start_at));

      // Offer a header, a post and a STATUS read from the cycle that ends the reset
      flush_stimulus();
      header_key = make_key(260 + lead, 1, 1);
      post_key = make_key(264 + lead, 1, 1);
      first_access(header_key, post_key, 1'b1);
      rst_target = 1'b1;
      released = edge_count + 2;
      phase($sformatf("start first sampled at edge %0d, reset first sampled at %0d", start_at, start_at + lead));
      after_reset(header_key, post_key, released);
      check_register(ADDR_STATUS, 32'h30, "STATUS after a reset that withdrew a waiting start");
      check_register(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a reset that withdrew a waiting start");
    endtask

    task automatic run_bist();
      logic [31:0] data;
      bit ran;
      longint cycles;
      longint bist_cycles;
      logic [47:0] key;

      start_run();
      bist_cycles = 0;

      phase("DR-8: BIST start written mid-traffic");
      fill_posted(6, 110);
      fill_unexpected(6, 111, 1'b1);
      send_matched(150, 5000, 50, 8);
      wait_cycles(30);
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran, "mid-traffic start refused");
      read_status(data);
      wait_quiet();
      drain_lists();
      check_idle_registers();
      clear_status_when_quiet();

      phase("BIST start with payload-out beats waiting in the output registers");
      payload_out_ready_rate = 0;
      key = make_key(112, 1, 1);
      send_header(make_header(key, 1'b1, 90), soon(2));
      send_post(make_post(key, 16'hffff, 1'b0), soon(2));
      while (model.results.size() != 0 || model.owners.size() != 0 || model.receiving != null) begin
        @(tick);
      end
      wait_cycles(20);
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "payload-out stream held");
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran, "start refused while payload-out beats wait");
      payload_out_ready_rate = 100;
      wait_quiet();
      clear_status_when_quiet();

      phase("BIST start with a header on the pins in the start cycle");
      for (int offset = 0; offset < 4; offset++) begin
        wait_quiet(24);
        key = make_key(113, offset, 1);
        send_header(make_header(key, offset % 2, 64), soon(0) + offset);
        bist_start(ran, cycles, 1'b0, 1'b0);
        wait_quiet();
        send_post(make_post(key, 16'hffff, 1'b0));
        wait_quiet();
        require(model.unexpected.size() == 0 && model.posted.size() == 0, "header on the pins claimed afterwards");
        if (ran && cycles > bist_cycles) begin
          bist_cycles = cycles;
        end
        if (!ran) begin
          clear_status_when_quiet();
        end
      end

      phase("BIST when idle, with sticky status to keep and a header waiting on the pins");
      push_header(make_header(make_key(114, 1, 1), 1'b1, 64), 0);
      push_beats(4, 0);
      send_post(make_post(make_key(114, 1, 1), 16'hffff, 1'b0));
      wait_quiet();
      send_header(make_header(make_key(115, 1, 1), 1'b0, 0));
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran, "start refused with a held message");
      drain_lists();
      wait_quiet(24);
      bist_start(ran, cycles, 1'b1, 1'b1);
      require(ran, "idle start runs");
      if (cycles > bist_cycles) begin
        bist_cycles = cycles;
      end
      wait_quiet();
      check_idle_registers();
      send_post(make_post(make_key(500, 1, 1), 16'hffff, 1'b0));
      wait_quiet();
      require(model.unexpected.size() == 0, "header held on the pins during BIST taken afterwards");

      phase("BIST start after STATUS.idle read 0, then after it read 1 with overflow set");
      fill_posted(entries, 116);
      send_post(make_post(make_key(117, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      require(model.overflow, "overflow set by a post into a full list");
      clear_status_when_quiet();
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "receives held, nothing in flight");
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran, "start refused after idle read 0");
      read_status(data);
      expect_status(data, 1'b1, 1'b0, "after a refused start");
      drain_lists();
      clear_status_when_quiet();
      read_status(data);
      if (data !== 32'h31) begin
        bench_fail($sformatf("STATUS read %h with overflow set and the unit idle, expected 31", data));
      end
      bist_start(ran, cycles, 1'b1, 1'b0);
      require(ran, "start runs after idle read 1");
      require(clears_ignored > 0, "overflow clear written during the test");
      check_idle_registers();

      phase("reset in the middle of a test, then a test from the start");
      bist_reset_mid_test(bist_cycles);

      phase("BIST start first sampled two to five edges before the edge that takes the last result");
      model.log_taken = 1;
      for (int lead = 2; lead <= 5; lead++) begin
        start_against_result(lead);
      end
      model.log_taken = 0;

      phase("reset first sampled one to three edges after a start, while the start waits for its idle check");
      for (int lead = 1; lead <= 3; lead++) begin
        reset_while_start_waits(lead);
      end
      send_matched(40, 5400, 50, 16);
      wait_quiet();
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(ran, "start after the resets that withdrew waiting starts");
      if (cycles > bist_cycles) begin
        bist_cycles = cycles;
      end

      phase("second BIST after traffic");
      send_matched(40, 5500, 50, 16);
      wait_quiet();
      clear_status_when_quiet();
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(ran, "second idle start runs");
      if (cycles > bist_cycles) begin
        bist_cycles = cycles;
      end
      $display("FIGURE bist_cycles %0d", bist_cycles);

      phase("writes of BIST_CONTROL with the start bit low on an idle unit");
      start_bit_low(32'h0);
      start_bit_low(32'h2);
      start_bit_low(32'hffff_fffe);
      wait_cycles(BIST_DONE_EDGE + 8);
      check_idle_registers();

      phase("traffic after BIST");
      send_matched(60, 5600, 50, 16);
      wait_quiet();

      phase("macro faults, one at a time");
      clear_fault_counts();
      fault_sweep();
      fail_timing();
      print_fault_counts();
      finish_run();
    endtask

    // Every entry of both lists claimed in turn, three times over
    task automatic claim_every_entry(int context_id);
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < entries; i++) begin
          send_post(make_post(make_key(context_id + round, 1, i), 16'hffff, 1'b0));
          send_header(make_header(make_key(context_id + 10 + round, 1, i), i % 4 == 0, random_length(2)));
        end
        wait_quiet();
        for (int i = 0; i < entries; i++) begin
          send_header(make_header(make_key(context_id + round, 1, (i * coprime(7) + round) % entries), 1'b0, 0));
          send_post(make_post(make_key(context_id + 10 + round, 1, (i * coprime(5) + round) % entries), 16'hffff, 1'b0));
        end
        wait_quiet();
        check_idle_registers();
        if (round == 0) begin
          require(model.parity_results > 0, "a claim of the faulty entry");
          clear_status_when_quiet();
        end
      end
    endtask

    task automatic run_bist_fault();
      bit ran;
      longint cycles;
      logic [13:0] bits;

      start_run();
      bits = expected_fail_bits();
      phase($sformatf("macros with a fault: fail bits %h", bits));
      if (bits == 14'h0) begin
        bench_fail("bist_fault needs +sram_fault naming a macro");
        end_run();
      end
      phase("traffic without payloads before BIST");
      send_matched(30, 6000, 0, 1);
      wait_quiet();
      phase("BIST with faulty macros");
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(ran, "idle start runs");
      wait_quiet();
      check_idle_registers();
      phase("reset clears the BIST results");
      quiet_reset();
      check_idle_registers();
      if (apply_descriptor_faults() > 0) begin
        phase("claims of every entry with faulty descriptor macros");
        claim_every_entry(6200);
      end
      phase("traffic without payloads after BIST, then BIST again");
      send_matched(30, 6100, 0, 1);
      wait_quiet();
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(ran, "second idle start runs");
      finish_run();
    endtask

    task automatic run_parity();
      bit ran;
      longint cycles;

      start_run();
      phase("BIST with a faulty descriptor macro");
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(ran, "idle start runs");
      wait_quiet();
      if (apply_descriptor_faults() == 0) begin
        bench_fail("parity needs +sram_fault naming a descriptor macro");
        end_run();
      end
      phase("claims of every entry");
      claim_every_entry(8000);
      phase("traffic with a faulty descriptor macro");
      send_matched(200, 8100, 40, 8);
      wait_quiet();

      phase("reset of one cycle with STATUS.parity_error set");
      require(model.parity_seen, "parity error seen before the reset");
      check_idle_registers();
      rst_target = 1'b0;
      wait_cycles(1);
      rst_target = 1'b1;
      wait_cycles(3);
      wait_quiet();
      check_register(ADDR_STATUS, 32'h30, "STATUS after a reset with parity_error set");
      finish_run();
    endtask

    // Macro faults placed at run time

    // Counted in members, cleared and printed by functions of their own: the simulator printed a task's count
    // as it was set before loops that wait, ignoring the updates made inside them
    int fault_cases;
    int fault_caught;
    int fault_pinned;

    function automatic void clear_fault_counts();
      fault_cases = 0;
      fault_caught = 0;
      fault_pinned = 0;
    endfunction

    function automatic void print_fault_counts();
      $display("%s: macro faults: %0d cases run, %0d caught; fail bit rose exactly at the specified edge for %0d of 4",
               test_name, fault_cases, fault_caught, fault_pinned);
      if (fault_cases == 0 || fault_caught != fault_cases || fault_pinned != 4) begin
        bench_fail("macro faults missed");
      end
    endfunction

    function automatic int macro_words(int macro);
      return (macro < 8 || entries > 32) ? 64 : 32;
    endfunction

    function automatic int macro_width(int macro);
      if (macro < 8) begin
        return 256;
      end
      return entries > 32 ? 64 : 46;
    endfunction

    // Bit 0, a middle bit and the top bits; descriptor macro 2 of each list also holds parity bits 136 and 137
    function automatic void fault_bits(int macro, ref int bits[$]);
      bits.delete();
      if (macro < 8) begin
        bits = '{0, 128, 255};
        return;
      end
      bits = '{0, 23};
      if ((macro - 8) % 3 == 2) begin
        bits.push_back(43);
        bits.push_back(44);
        bits.push_back(45);
      end else begin
        bits.push_back(45);
      end
      if (macro_width(macro) > 46) begin
        bits.push_back(macro_width(macro) - 1);
      end
    endfunction

    function automatic string fault_name(tmu_macro_fault_pkg::macro_fault_t fault);
      case (fault.kind)
        tmu_macro_fault_pkg::FAULT_READ_STUCK: begin
          return $sformatf("read-port stuck-at-%0d, bit %0d, address %0d", fault.value, fault.bit_index, fault.address);
        end
        tmu_macro_fault_pkg::FAULT_WRITE_STUCK: begin
          return $sformatf("write-port stuck-at-%0d, bit %0d, address %0d", fault.value, fault.bit_index, fault.address);
        end
        tmu_macro_fault_pkg::FAULT_COUPLING: begin
          return $sformatf("coupling, bit %0d rising at address %0d %s it at address %0d", fault.bit_index,
                           fault.address, fault.invert ? "inverts" : (fault.value ? "sets" : "clears"), fault.victim);
        end
        default: begin
          return "no fault";
        end
      endcase
    endfunction

    // Walk March C- over one bit column with the fault in place. Returns the edge, counted from the edge that
    // ends the start write's reg_ack cycle, at which the fail bit rises: three edges after the step of the
    // first read that sees the fault. Returns -1 if no read sees it.
    function automatic int fault_rise_edge(tmu_macro_fault_pkg::macro_fault_t fault, int words);
      logic column [64];
      logic seen;
      logic written;
      int address;
      int step;

      foreach (column[i]) begin
        column[i] = 1'bx;
      end
      step = 0;
      for (int element = 0; element < 6; element++) begin
        for (int i = 0; i < 64; i++) begin
          address = (element == 3 || element == 4) ? 63 - i : i;

          // Read, expecting 1 in elements 2 and 4
          if (element > 0) begin
            seen = column[address];
            if (fault.kind == tmu_macro_fault_pkg::FAULT_READ_STUCK && fault.address == address) begin
              seen = fault.value;
            end
            if (address < words && seen !== 1'(element == 2 || element == 4)) begin
              return step + 3;
            end
            step++;
          end

          // Write, 1 in elements 1 and 3
          if (element < 5) begin
            written = element == 1 || element == 3;
            if (fault.kind == tmu_macro_fault_pkg::FAULT_WRITE_STUCK && fault.address == address) begin
              written = fault.value;
            end
            if (fault.kind == tmu_macro_fault_pkg::FAULT_COUPLING && fault.address == address &&
                column[address] === 1'b0 && written === 1'b1) begin
              column[fault.victim] = fault.invert ? ~column[fault.victim] : fault.value;
            end
            if (address < words) begin
              column[address] = written;
            end
            step++;
          end
        end
      end
      return -1;
    endfunction

    // Start BIST and read BIST_STATUS until done. Every read must show running, done and the fail bits as they
    // stand after the edge that first sampled its request: the bit of `macro` from edge `rise` on, no other.
    // `offset` (0 to 3) delays the first read, so that four runs read at every edge between them.
    task automatic bist_timed(int macro, int rise, int offset, output logic [13:0] fail, output longint first_seen,
                              output longint last_clear);
      logic [31:0] status;
      logic [31:0] expected;
      longint start;
      longint sampled;
      longint last_running;
      string mismatch;

      first_seen = -1;
      last_clear = -1;
      last_running = -1;
      mismatch = "";
      reg_issue(1'b1, ADDR_BIST_CONTROL, 32'h1);
      reg_wait(status);
      start = foreground_ack_edge;
      if (idle_expected[(foreground_request_edge + START_IDLE_EDGE) % PREDICTION_EDGES] != STATE_SET) begin
        bench_fail("BIST start of a fault case written while STATUS.idle stood at 0");
      end
      wait_cycles(offset + 1);

      do begin
        reg_read(ADDR_BIST_STATUS, status);
        sampled = foreground_request_edge - start;
        if (sampled < 0) begin
          bench_fail("BIST_STATUS read sampled before the start");
        end
        if (status[17] === 1'b1 && last_running < 0) begin
          model.bist_reset();
          expect_bist_done = 0;
        end
        if (status[17] === 1'b1) begin
          last_running = foreground_request_edge;
        end

        expected = {13'h0, expect_bist_refused, sampled < BIST_DONE_EDGE, sampled >= BIST_DONE_EDGE, 2'b00, 14'h0};
        if (macro >= 0 && rise >= 0 && sampled >= rise) begin
          expected[macro] = 1'b1;
        end
        if (status !== expected && mismatch == "") begin
          mismatch = $sformatf("BIST_STATUS read %h at edge %0d of the test, expected %h", status, sampled, expected);
        end
        if (macro >= 0 && status[macro] === 1'b1 && first_seen < 0) begin
          first_seen = sampled;
        end
        if (macro >= 0 && status[macro] !== 1'b1) begin
          last_clear = sampled;
        end
      end while (status[16] !== 1'b1 && status[18] !== 1'b1 && sampled <= 10000);

      if (mismatch != "") begin
        bench_fail(mismatch);
      end
      if (status[16] !== 1'b1) begin
        bench_fail($sformatf("BIST did not end: BIST_STATUS %h", status));
      end
      if (last_running > start + 2 && ready_high_between(start + 2, last_running)) begin
        bench_fail("a ready output was high while BIST ran");
      end
      fail = status[13:0];
      expect_bist_done = status[16] === 1'b1;
      expect_bist_fail = expected[13:0];
    endtask

    // Place one fault, run BIST and require the fail bit of its macro alone
    task automatic fault_case(int macro, tmu_macro_fault_pkg::macro_fault_t fault);
      logic [13:0] fail;
      longint first_seen;
      longint last_clear;
      int rise;

      rise = fault_rise_edge(fault, macro_words(macro));
      if (rise < 0) begin
        bench_fail($sformatf("macro %0d, %s: no March C- read sees this fault", macro, fault_name(fault)));
      end
      tmu_macro_fault_pkg::place(fault);
      bist_timed(macro, rise, fault_cases % 4, fail, first_seen, last_clear);
      tmu_macro_fault_pkg::remove();
      fault_cases++;
      if (fail === 14'(1) << macro) begin
        fault_caught++;
      end else begin
        bench_fail($sformatf("macro %0d, %s: fail bits %h", macro, fault_name(fault), fail));
      end
      if (verbose) begin
        phase($sformatf("macro %0d, %s: fail bits %h, rise at edge %0d, first read with it at edge %0d", macro,
                        fault_name(fault), fail, rise, first_seen));
      end
    endtask

    task automatic fault_sweep();
      tmu_macro_fault_pkg::macro_fault_t fault;
      logic [13:0] fail;
      longint first_seen;
      longint last_clear;
      int bits[$];
      int addresses[3];
      int words;
      int middle;
      int rotation;

      phase("fault-free BIST");
      bist_timed(-1, -1, 0, fail, first_seen, last_clear);
      require(fail === 14'h0, "fault-free BIST passes on all 14 macros");

      for (int macro = 0; macro < 14; macro++) begin
        phase($sformatf("faults in macro %0d", macro));
        fault_bits(macro, bits);
        words = macro_words(macro);
        middle = 1 + (7 * macro + 11) % (words - 2);
        addresses = '{0, words - 1, middle};
        fault.name = macro_key(macro);
        fault.invert = 1'b0;
        fault.victim = 0;

        // Stuck-at on every listed bit, rotating address, port and value
        foreach (bits[j]) begin
          rotation = macro + j;
          fault.kind = rotation % 2 ? tmu_macro_fault_pkg::FAULT_WRITE_STUCK : tmu_macro_fault_pkg::FAULT_READ_STUCK;
          fault.address = addresses[rotation % 3];
          fault.bit_index = bits[j];
          fault.value = 1'((rotation / 2) % 2);
          fault_case(macro, fault);
        end

        // Coupling upwards and downwards, forcing 0, forcing 1 or inverting
        fault.kind = tmu_macro_fault_pkg::FAULT_COUPLING;
        fault.address = macro % 2 ? middle : 0;
        fault.victim = fault.address + 1;
        fault.bit_index = bits[macro % bits.size()];
        fault.value = 1'(macro % 3 == 1);
        fault.invert = macro % 3 == 2;
        fault_case(macro, fault);

        fault.address = macro % 2 ? words - 1 : middle;
        fault.victim = fault.address - 1;
        fault.bit_index = bits[(macro + 1) % bits.size()];
        fault.value = 1'((macro + 1) % 3 == 1);
        fault.invert = (macro + 1) % 3 == 2;
        fault_case(macro, fault);
      end

      phase("fault-free BIST after the faults");
      bist_timed(-1, -1, 1, fail, first_seen, last_clear);
      require(fail === 14'h0, "fault-free BIST passes after the faults are removed");
    endtask

    // Run one fault four times with the reads shifted by one edge each time, so that together the reads see
    // every edge and pin the one at which the fail bit rises
    task automatic timing_case(int macro, tmu_macro_fault_pkg::macro_fault_t fault);
      logic [13:0] fail;
      longint first_seen;
      longint last_clear;
      longint earliest_seen;
      longint latest_clear;
      int rise;

      rise = fault_rise_edge(fault, macro_words(macro));
      earliest_seen = 1 << 30;
      latest_clear = -1;
      for (int offset = 0; offset < 4; offset++) begin
        tmu_macro_fault_pkg::place(fault);
        bist_timed(macro, rise, offset, fail, first_seen, last_clear);
        tmu_macro_fault_pkg::remove();
        if (first_seen >= 0 && first_seen < earliest_seen) begin
          earliest_seen = first_seen;
        end
        if (last_clear > latest_clear) begin
          latest_clear = last_clear;
        end
      end
      phase($sformatf("macro %0d, %s: fail bit read clear at edge %0d and set at edge %0d, specified %0d", macro,
                      fault_name(fault), latest_clear, earliest_seen, rise));
      if (earliest_seen == rise && latest_clear == rise - 1) begin
        fault_pinned++;
      end else begin
        bench_fail($sformatf("macro %0d, %s: fail bit not pinned to edge %0d", macro, fault_name(fault), rise));
      end
    endtask

    // Faults at the first and the last address, seen in March elements 1 and 2, in one payload and one
    // descriptor macro
    task automatic fail_timing();
      tmu_macro_fault_pkg::macro_fault_t fault;
      int macro;

      for (int c = 0; c < 4; c++) begin
        macro = c < 2 ? 5 : 10;
        fault.kind = c % 2 ? tmu_macro_fault_pkg::FAULT_WRITE_STUCK : tmu_macro_fault_pkg::FAULT_READ_STUCK;
        fault.name = macro_key(macro);
        fault.address = c == 0 || c == 3 ? 0 : macro_words(macro) - 1;
        fault.bit_index = c % 2 ? macro_width(macro) - 1 : 0;
        fault.value = c == 0 || c == 3;
        fault.invert = 1'b0;
        fault.victim = 0;
        timing_case(macro, fault);
      end
    endtask

    task automatic run_bist_faults();
      start_run();
      clear_fault_counts();
      fault_sweep();
      fail_timing();
      print_fault_counts();
      finish_run();
    endtask

    // Reset alone in mid-traffic

    task automatic busy_traffic(int context_id);
      logic [47:0] key;
      longint waited;
      fill_posted(entries, context_id);
      send_post(make_post(make_key(context_id + 1, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      require(model.overflow, "overflow set before the reset");
      key = make_key(context_id + 2, 0, 0);
      push_header(make_header(key, 1'b1, 64), 0);
      push_beats(4, 0);
      result_ready_rate = 50;
      payload_out_ready_rate = 50;
      for (int i = 0; i < 60; i++) begin
        send_header(make_header(make_key(context_id, 0, i % entries), 1'b1, random_length(16)));
        send_post(make_post(make_key(context_id + 3, i, 0), 16'hffff, 1'b0));
      end
      background_read_rate = 30;
      waited = 0;
      while (waited < 400 && !(model.receiving != null && model.receiving.received > 0 && model.streams.size() != 0 &&
                               model.streams[0].sent > 0 && model.results.size() > 2)) begin
        @(tick);
        waited++;
      end
      require(waited < 400, "payload half sent, a stream half out and results waiting");
      background_read_rate = 0;
      while (reg_state != 0) begin
        @(tick);
      end
    endtask

    task automatic first_access(logic [47:0] header_key, logic [47:0] post_key, bit with_register);
      push_header(make_header(header_key, 1'b1, 32), 0);
      push_beats(1, 0);
      push_post(make_post(post_key, 16'hffff, 1'b0), 0);
      if (with_register) begin
        reg_issue(1'b0, ADDR_STATUS, 32'h0);
      end
      all_rates(100);
    endtask

    task automatic after_reset(logic [47:0] header_key, logic [47:0] post_key, longint released);
      logic [31:0] data;
      reg_wait(data);
      if (data !== 32'h30) begin
        bench_fail($sformatf("STATUS read %h in the first access after reset, expected drained and idle alone", data));
      end
      if (foreground_request_edge > released) begin
        bench_fail($sformatf("first register request sampled at edge %0d, the edge that ends reset is %0d",
                             foreground_request_edge, released));
      end
      wait_quiet();

      // Edge f samples rst_n high again; the readies may rise at f+1, so f+2 is the first edge that can accept
      phase($sformatf("reset ended at edge %0d: header taken at %0d, post at %0d, payload beat at %0d, reg_ack at %0d",
                      released, header_accept_edge, post_accept_edge, beat_accept_edge, foreground_ack_edge));
      if (header_accept_edge != released + 2 || post_accept_edge != released + 2) begin
        bench_fail($sformatf("header and post offered from the first cycle after reset taken at %0d and %0d, expected %0d",
                             header_accept_edge, post_accept_edge, released + 2));
      end
      if (beat_accept_edge <= released + 2) begin
        bench_fail("payload beat taken before its header");
      end
      require(model.posted.size() == 1 && model.unexpected.size() == 1 && model.header_seq == 1 && model.post_seq == 1,
              "first header and post inserted with sequence counts 0");
      check_idle_registers();
      send_post(make_post(header_key, 16'hffff, 1'b0));
      send_header(make_header(post_key, 1'b0, 0));
      wait_quiet();
      check_idle_registers();
    endtask

    // Any message left by the reset would be claimed by this post, which matches every key of the context
    task automatic expect_no_trace(int context_id);
      send_post(make_post(make_key(context_id, 0, 0), 16'h0000, 1'b1));
      wait_quiet();
      require(model.posted.size() == 1, "catch-all post inserted after reset");
      send_header(make_header(make_key(context_id, 9, 9), 1'b0, 0));
      wait_quiet();
    endtask

    // Set overflow, payload_mismatch, clear_refused, BIST_STATUS.refused and MISMATCH_COUNT, then reset for one
    // cycle. Every one of them must read 0 afterwards.
    task automatic sticky_reset(int context_id);
      logic [31:0] data;
      logic [47:0] key;
      longint take;
      bit ran;
      longint cycles;

      // Overflow from a post into a full list, then a mismatch by a claim of one of its receives
      wait_quiet();
      fill_posted(entries, context_id);
      send_post(make_post(make_key(context_id + 1, 0, 0), 16'hffff, 1'b0));
      wait_quiet();
      key = make_key(context_id, 0, 0);
      push_header(make_header(key, 1'b1, 32), 0);
      push_beats(2, 0);
      wait_quiet();

      // A refused start with receives held, and a clear refused while a result waits on the port
      bist_start(ran, cycles, 1'b0, 1'b0);
      require(!ran, "start refused with receives held");
      model.log_taken = 1;
      model.taken_log.delete();
      hold_result(context_id + 2, take);
      reg_issue_at(1'b1, ADDR_CONTROL, CONTROL_CLEAR_OVERFLOW, take - 2);
      reg_wait(data);
      wait_quiet();
      release_result(take);
      model.log_taken = 0;
      require(model.overflow && model.mismatch_certain > 0 && expect_clear_refused && expect_bist_refused,
              $sformatf("sticky bits set before the reset (overflow %b, mismatches %0d, clear refused %b, start refused %b)",
                        model.overflow, model.mismatch_certain, expect_clear_refused, expect_bist_refused));
      check_idle_registers();
      read_status(data);
      if (data[3:0] !== 4'h7) begin
        bench_fail($sformatf("STATUS read %h before the reset, expected overflow, payload_mismatch and clear_refused", data));
      end

      rst_target = 1'b0;
      wait_cycles(1);
      rst_target = 1'b1;
      wait_cycles(3);
      wait_quiet();
      check_register(ADDR_STATUS, 32'h30, "STATUS after a reset with every sticky bit set");
      check_register(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a reset with refused set");
      check_register(ADDR_MISMATCH_COUNT, 32'h0, "MISMATCH_COUNT after a reset");
      check_register(ADDR_LEVELS, 32'h0, "LEVELS after a reset with receives held");
      check_idle_registers();
    endtask

    task automatic run_reset();
      longint released;
      int context_id;

      start_run();

      phase("reset of three cycles in mid-traffic, valids held through it");
      busy_traffic(120);
      rst_target = 1'b0;
      wait_cycles(2);
      flush_stimulus();
      push_header(make_header(make_key(125, 0, 0), 1'b0, 0), 0);
      push_post(make_post(make_key(125, 0, 0), 16'hffff, 1'b0), 0);
      push_beats(1, 0);
      reg_issue(1'b0, ADDR_STATUS, 32'h0);
      all_rates(100);
      wait_cycles(2);
      flush_stimulus();
      first_access(make_key(126, 1, 1), make_key(127, 1, 1), 1'b0);
      rst_target = 1'b1;
      released = edge_count + 2;
      after_reset(make_key(126, 1, 1), make_key(127, 1, 1), released);

      phase("reset of one cycle in mid-traffic, the first access in the cycle that ends it");
      busy_traffic(130);
      rst_target = 1'b0;
      wait_cycles(1);
      flush_stimulus();
      first_access(make_key(136, 1, 1), make_key(137, 1, 1), 1'b1);
      rst_target = 1'b1;
      released = edge_count + 2;
      after_reset(make_key(136, 1, 1), make_key(137, 1, 1), released);

      // A header and a post enter the search in every cycle, so the reset lands on every stage
      phase("reset with commands in every stage of the search pipeline");
      for (int round = 0; round < 10; round++) begin
        context_id = 140 + 4 * round;
        fill_posted(8, context_id);
        background_read_rate = 50;
        for (int i = 0; i < 24; i++) begin
          if (i % 3 == 0) begin
            send_header(make_header(make_key(context_id, 0, i % 8), i % 2, 40), soon(i));
          end else begin
            send_header(make_header(make_key(context_id + 1, 0, i), i % 2, 40), soon(i));
          end
          send_post(make_post(make_key(context_id + (i % 4 == 1 ? 2 : 1), 0, i), 16'hffff, 1'b0), soon(i));
        end
        wait_cycles(6 + round % 5);

        // Pulses of one cycle, then of two; the stimulus goes once the reset has acted
        rst_target = 1'b0;
        wait_cycles(1);
        if (round < 5) begin
          rst_target = 1'b1;
          wait_cycles(1);
          flush_stimulus();
        end else begin
          wait_cycles(1);
          flush_stimulus();
          rst_target = 1'b1;
        end
        background_read_rate = 0;
        wait_cycles(3);
        wait_quiet();
        check_idle_registers();
        require(model.posted.size() == 0 && model.header_seq == 0, "reset emptied the lists");
        expect_no_trace(context_id + 1);
        require(model.posted.size() == 0 && model.unexpected.size() == 0, "catch-all post claimed");
      end
      phase($sformatf("%0d cycles checked for low readies in and after reset, reg_ack at most %0d edges after the request",
                      reset_ready_checks, reg_ack_worst));

      phase("reset of one cycle with every sticky bit set and MISMATCH_COUNT above 0");
      sticky_reset(190);

      phase("traffic after the resets");
      send_matched(100, 7000, 50, 16);
      wait_quiet();
      finish_run();
    endtask

    // Long random traffic

    task automatic run_random();
      int phases;
      int commands;
      int seed;
      int seeds;
      logic [47:0] key;
      int length;
      int beats;

      phases = 12;
      commands = 500;
      seed = 1;
      seeds = 1;
      void'($value$plusargs("phases=%d", phases));
      void'($value$plusargs("commands=%d", commands));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("seeds=%d", seeds));
      start_run();

      // Each further seed starts from a reset of its own
      for (int round = 0; round < phases * seeds; round++) begin
        if (round > 0 && round % phases == 0) begin
          seed++;
          prng = 32'h9e37_79b9 * (seed + 1);
          phase($sformatf("seed %0d", seed));
          quiet_reset();
          check_idle_registers();
        end
        if (round % phases == 0) begin
          all_rates(100);
        end else begin
          header_rate = range(20, 100);
          post_rate = range(20, 100);
          beat_rate = range(30, 100);
          result_ready_rate = range(15, 100);
          payload_out_ready_rate = range(15, 100);
        end
        background_read_rate = range(0, 60);
        phase($sformatf("round %0d: valid %0d/%0d/%0d, ready %0d/%0d", round, header_rate, post_rate, beat_rate,
                        result_ready_rate, payload_out_ready_rate));
        for (int i = 0; i < commands; i++) begin
          key = make_key(range(0, 3), range(0, 3), range(0, 15));
          if (chance(50)) begin
            length = chance(60) ? range(1, 96) : range(97, 512);
            if (chance(4)) begin
              length = 0;
            end else if (chance(4)) begin
              length = range(513, 1023);
            end
            if (chance(40)) begin
              push_header(make_header(key, 1'b1, length), 0);
              beats = length > 0 ? beats_of_length(length) : 0;
              if (beats > 0 && chance(4)) begin
                beats = chance(50) ? beats + range(1, 3) : (beats > 1 ? range(1, beats - 1) : 2);
              end
              if (beats > 0) begin
                push_beats(beats, 0);
              end
            end else begin
              push_header(make_header(key, 1'b0, length), 0);
            end
          end else begin
            push_post(make_post(key, chance(70) ? 16'hffff : 16'(random32()), chance(20)), 0);
          end
        end
        wait_stimulus_sent();
        background_read_rate = 0;
        wait_quiet();
        all_rates(100);
        check_idle_registers();
        if (round % 2 == 1 || model.posted.size() + model.unexpected.size() > 40) begin
          drain_lists();
        end
        if (model.overflow) begin
          clear_overflow_when_quiet();
        end
        if (round % 3 == 2) begin
          clear_status_when_quiet();
        end
      end
      finish_run();
    endtask
  endclass

  tmu_steps steps;

  // Run selection
  initial begin
    rst_n = 1'b0;
    rst_target = 1'b0;
    post_valid = 1'b0;
    post_data = '0;
    header_valid = 1'b0;
    header_data = '0;
    payload_in_valid = 1'b0;
    payload_in_data = '0;
    payload_in_last = 1'b0;
    result_ready = 1'b0;
    payload_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    bench_errors = 0;
    header_busy = 0;
    post_busy = 0;
    beat_busy = 0;
    reg_state = 0;
    foreground_done = 1;
    background_read_rate = 0;
    expect_clear_refused = 0;
    expect_bist_refused = 0;
    expect_bist_done = 0;
    expect_bist_fail = 14'h0;
    rst_seen0 = 1'b0;
    rst_seen1 = 1'b0;
    rst_seen2 = 1'b0;
    judge_from = 3;
    result_held = 0;
    out_held = 0;
    last_transfer_edge = 0;
    last_accept_edge = 0;
    header_accepts = 0;
    post_accepts = 0;
    accept_logging = 0;
    header_accept_edge = -1;
    post_accept_edge = -1;
    beat_accept_edge = -1;
    reset_ready_checks = 0;
    reg_ack_worst = 0;
    window_from = -1;
    window_to = -1;
    header_stall_seen = 0;
    post_stall_seen = 0;
    payload_in_stalls = 0;
    result_ready_from = -1;
    for (int i = 0; i < PREDICTION_EDGES; i++) begin
      drained_expected[i] = STATE_EITHER;
      idle_expected[i] = STATE_EITHER;
    end
    status_reads = 0;
    status_undecided = 0;
    drained_read = '{0, 0};
    idle_read = '{0, 0};
    last_clear_drained = STATE_EITHER;
    last_clear_edge = -1;
    clears_honoured = 0;
    clears_refused = 0;
    clears_ignored = 0;
    bist_writes_ignored = 0;
    steps = new();
    steps.all_rates(100);

    entries = 32;
    model = new(entries);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    prng = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        prng = 32'h9e37_79b9 * (seed + 1);
      end
    end
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    model.verbose = verbose;
    max_edges = 400000;
    void'($value$plusargs("max_edges=%d", max_edges));
    $display("[0] %s: start", test_name);

    case (test_name)
      "workload": steps.run_workload();
      "chase": steps.run_chase();
      "latency": steps.run_latency();
      "match": steps.run_match();
      "overflow": steps.run_overflow();
      "payload": steps.run_payload();
      "burst": steps.run_burst();
      "bist": steps.run_bist();
      "bist_fault": steps.run_bist_fault();
      "bist_faults": steps.run_bist_faults();
      "reset": steps.run_reset();
      "parity": steps.run_parity();
      "random": steps.run_random();
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
