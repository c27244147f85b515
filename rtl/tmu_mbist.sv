// March C- controller

module tmu_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       running,
  output logic       done,

  output logic       bist_active,
  output logic       bist_write,
  output logic       bist_read,
  output logic [5:0] bist_addr,
  output logic       bist_pattern,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       stepping;
  logic [2:0] element;
  logic [5:0] count;
  logic       second;
  logic [1:0] tail;

  logic       pair;
  logic       step_read;
  logic       step_write;
  logic       step_pattern;
  logic       step_down;
  logic       address_last;
  logic       element_last;
  logic       begin_test;

  assign begin_test = start & ~running;

  // Decode the operation of this step
  assign pair         = (element != 3'd0) & (element != 3'd5);
  assign step_read    = (element != 3'd0) & ~second;
  assign step_write   = (element == 3'd0) | second;
  assign step_pattern = step_read ? (element == 3'd2) | (element == 3'd4)
                                  : (element == 3'd1) | (element == 3'd3);
  assign step_down    = (element == 3'd3) | (element == 3'd4);
  assign address_last = (count == 6'd63) & (second | ~pair);
  assign element_last = element == 3'd5;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      element  <= 3'd0;
      count    <= 6'd0;
      second   <= 1'b0;
    end else if (begin_test) begin
      stepping <= 1'b1;
      element  <= 3'd0;
      count    <= 6'd0;
      second   <= 1'b0;
    end else if (stepping) begin
      if (pair && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count  <= count + 6'd1;
        if (address_last) begin
          element <= element + 3'd1;
          if (element_last) begin
            stepping <= 1'b0;
          end
        end
      end
    end
  end

  // Drive the BIST bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_write <= stepping & step_write;
      bist_read  <= stepping & step_read;
      bist_check <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr    <= count ^ {6{step_down}};
    bist_pattern <= step_pattern;
    bist_expect  <= bist_pattern;
  end

  // Clear the fail flags in reset and at the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= begin_test;
    end
  end

  // Wait for the last compare, then report done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= 2'b00;
      running     <= 1'b0;
      done        <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      tail <= {tail[0], stepping & address_last & element_last};
      if (begin_test) begin
        running     <= 1'b1;
        done        <= 1'b0;
        bist_active <= 1'b1;
      end else if (tail[1]) begin
        running     <= 1'b0;
        done        <= 1'b1;
        bist_active <= 1'b0;
      end
    end
  end

endmodule
