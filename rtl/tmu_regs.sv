// Register port and register file
module tmu_regs #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // unit state
  input  logic        overflow,
  input  logic        parity_error_seen,
  input  logic        mismatch_pulse,
  input  logic [7:0]  posted_level,
  input  logic [7:0]  unexpected_level,
  input  logic [5:0]  slots_owned,
  input  logic        command_idle,
  input  logic        unit_idle,

  // memory test
  input  logic [13:0] bist_fail,
  input  logic        bist_running,
  input  logic        bist_done,
  output logic        bist_start,

  // control
  output logic        clear_overflow,
  output logic        hold
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h04;
  localparam logic [7:0] ADDRESS_MISMATCH_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_LEVELS         = 8'h06;

  // Capture the register port
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [1:0]  wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[1:0];
  end

  // ---------------------------------------------------------------------------
  // Decode the request

  logic        served_q;
  logic        quiesce_q;
  logic [1:0]  wait_q;
  logic        testing_q;
  logic        seen_running_q;
  logic        start_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        new_request;
  logic        writes_open;
  logic        write_control;
  logic        start_request;
  logic        clear_status;
  logic        clear_request;
  logic        decide;
  logic        clear_q;
  logic [31:0] read_data;

  logic        mismatch_q;
  logic        clear_refused_q;
  logic        parity_q;
  logic        refused_q;
  logic [15:0] mismatch_count_q;

  assign new_request   = req_q && !served_q && !quiesce_q;
  assign writes_open   = new_request && write_q && !testing_q;
  assign write_control = writes_open && (addr_q == ADDRESS_CONTROL);
  assign start_request = writes_open && (addr_q == ADDRESS_BIST_CONTROL) && wdata_q[0];
  assign clear_status  = write_control && wdata_q[1];
  assign clear_request = write_control && wdata_q[0];
  assign decide        = quiesce_q && (wait_q == 2'd2);

  // Select the read data
  always_comb begin
    read_data = '0;
    case (addr_q)
      ADDRESS_ID: begin
        read_data = {16'h544D, 8'(ENTRIES), 8'h02};
      end
      ADDRESS_STATUS: begin
        // drained and idle are the conditions that a clear and a test start take, sampled in the
        // same cycle as a write of either would be
        read_data[5:0] = {unit_idle, command_idle, parity_q, clear_refused_q, mismatch_q, overflow};
      end
      ADDRESS_BIST_STATUS: begin
        read_data[13:0]  = bist_fail;
        read_data[16]    = bist_done;
        read_data[17]    = bist_running;
        read_data[18]    = refused_q;
      end
      ADDRESS_MISMATCH_COUNT: begin
        read_data[15:0] = mismatch_count_q;
      end
      ADDRESS_LEVELS: begin
        read_data[23:0] = {2'b00, slots_owned, unexpected_level, posted_level};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Answer requests and start tests

  // Acknowledge a test start only after the idle check, so that a read that follows sees running or refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q       <= 1'b0;
      quiesce_q      <= 1'b0;
      wait_q         <= '0;
      testing_q      <= 1'b0;
      seen_running_q <= 1'b0;
      start_q        <= 1'b0;
      ack_q          <= 1'b0;
      clear_q        <= 1'b0;
    end else begin
      ack_q   <= 1'b0;
      start_q <= 1'b0;
      clear_q <= clear_request && command_idle;

      if (!req_q) begin
        served_q <= 1'b0;
      end

      if (new_request && !start_request) begin
        ack_q    <= 1'b1;
        served_q <= 1'b1;
      end

      if (start_request) begin
        quiesce_q <= 1'b1;
        wait_q    <= '0;
      end else if (quiesce_q) begin
        wait_q <= wait_q + 2'd1;
      end

      if (decide) begin
        quiesce_q <= 1'b0;
        ack_q     <= 1'b1;
        served_q  <= 1'b1;
        start_q   <= unit_idle;
        testing_q <= unit_idle;
      end

      if (testing_q && bist_running) begin
        seen_running_q <= 1'b1;
      end
      if (testing_q && seen_running_q && !bist_running) begin
        testing_q      <= 1'b0;
        seen_running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request && !write_q) begin
      rdata_q <= read_data;
    end else begin
      rdata_q <= '0;
    end
  end

  assign reg_ack        = ack_q;
  assign reg_rdata      = rdata_q;
  assign bist_start     = start_q;
  assign clear_overflow = clear_q;
  assign hold           = quiesce_q || testing_q;

  // ---------------------------------------------------------------------------
  // Keep sticky status and count

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q       <= 1'b0;
      clear_refused_q  <= 1'b0;
      parity_q         <= 1'b0;
      refused_q        <= 1'b0;
      mismatch_count_q <= '0;
    end else begin
      if (clear_status) begin
        mismatch_q       <= 1'b0;
        clear_refused_q  <= 1'b0;
        parity_q         <= 1'b0;
        refused_q        <= 1'b0;
        mismatch_count_q <= '0;
      end

      if (mismatch_pulse) begin
        mismatch_q <= 1'b1;
      end
      if (mismatch_pulse && (clear_status || (mismatch_count_q != 16'hFFFF))) begin
        mismatch_count_q <= (clear_status ? 16'h0000 : mismatch_count_q) + 16'h0001;
      end
      if (clear_request && !command_idle) begin
        clear_refused_q <= 1'b1;
      end
      if (parity_error_seen) begin
        parity_q <= 1'b1;
      end
      if (decide && !unit_idle) begin
        refused_q <= 1'b1;
      end
    end
  end

endmodule
