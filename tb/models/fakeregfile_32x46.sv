// Simulation model of the 32x46 two-port register file

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];
  bit          fault;
  string       fault_text;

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

  // Write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || $isunknown(waddr_in)) begin
        for (int i = 0; i < 32; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port, output held when not read
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in] ^ {45'b0, fault && raddr_in == 5'd5};
      end
    end
  end

endmodule
