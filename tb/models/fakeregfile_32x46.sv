// Simulation model of the 32x46 two-port register file

// Every macro model carries this package, guarded, so that each model also compiles alone
`ifndef TMU_MACRO_FAULT_PKG
`define TMU_MACRO_FAULT_PKG
package tmu_macro_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_READ_STUCK,
    FAULT_WRITE_STUCK,
    FAULT_COUPLING
  } fault_kind_t;

  // A read-port fault replaces the bit read from the address. A write-port fault replaces the bit stored
  // when the address is written. A coupling fault acts when a write raises the bit at the address (the
  // aggressor) from 0 to 1, and forces or inverts the same bit at the victim address.
  typedef struct {
    fault_kind_t kind;
    string       name;
    int          address;
    int          bit_index;
    bit          value;
    bit          invert;
    int          victim;
  } macro_fault_t;

  macro_fault_t placed = '{kind: FAULT_NONE, name: "", address: 0, bit_index: 0, value: 1'b0, invert: 1'b0,
                           victim: 0};
  int unsigned  placed_serial = 0;

  function automatic bit contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Place one fault in the macros whose %m contains fault.name, replacing any other
  function automatic void place(macro_fault_t fault);
    placed = fault;
    placed_serial++;
  endfunction

  function automatic void remove();
    placed.kind = FAULT_NONE;
    placed_serial++;
  endfunction

  function automatic bit placed_in(string path);
    return placed.kind != FAULT_NONE && placed.name.len() > 0 && contains(path, placed.name);
  endfunction

endpackage
`endif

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

  import tmu_macro_fault_pkg::*;

  logic [45:0] memory [32];
  logic [45:0] write_word;
  logic [45:0] read_word;
  bit          fault;
  string       fault_text;
  string       path;
  int unsigned seen_serial;
  bit          target;

  // Invert bit 0 of reads from address 5 when +sram_fault names this instance
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    seen_serial = 0;
    target = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault = contains(path, fault_text);
      if (fault) begin
        $display("%m: fault injected at address 5, bit 0");
      end
    end
  end

  // Match a newly placed fault against this instance once
  function automatic bit targeted();
    if (seen_serial != placed_serial) begin
      seen_serial = placed_serial;
      target = placed_in(path) && placed.bit_index < 46 && placed.address < 32 && placed.victim < 32;
    end
    return target;
  endfunction

  // Write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || $isunknown(waddr_in)) begin
        for (int i = 0; i < 32; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        if (targeted() && placed.address == int'(waddr_in)) begin
          if (placed.kind == FAULT_WRITE_STUCK) begin
            write_word[placed.bit_index] = placed.value;
          end else if (placed.kind == FAULT_COUPLING && memory[waddr_in][placed.bit_index] === 1'b0 &&
                       write_word[placed.bit_index] === 1'b1) begin
            memory[placed.victim][placed.bit_index] <= placed.invert ? ~memory[placed.victim][placed.bit_index]
                                                                     : placed.value;
          end
        end
        memory[waddr_in] <= write_word;
      end
    end
  end

  // Read port, output held when not read
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        read_word = memory[raddr_in] ^ {45'b0, fault && raddr_in == 5'd5};
        if (targeted() && placed.kind == FAULT_READ_STUCK && placed.address == int'(raddr_in)) begin
          read_word[placed.bit_index] = placed.value;
        end
        rdata_out <= read_word;
      end
    end
  end

endmodule
