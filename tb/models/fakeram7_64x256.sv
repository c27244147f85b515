// Simulation model of the 64x256 single-port macro

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  bit           fault;
  string        fault_text;

  // Invert bit 0 of reads from address 5 when +sram_fault names this instance
  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault = path_contains($sformatf("%m"), fault_text);
      if (fault) begin
        $display("%m: fault injected at address 5, bit 0");
      end
    end
  end

  // Unknown controls corrupt what they could have touched
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || $isunknown(we_in)) begin
        for (int i = 0; i < 64; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 64; i++) begin
            memory[i] <= 'x;
          end
        end else begin
          memory[addr_in] <= wd_in;
        end
      end else if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in] ^ {255'b0, fault && addr_in == 6'd5};
      end
    end
  end

endmodule
