module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [20:0] wd_in,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  import qdec_sram_fault_pkg::*;

  logic [20:0] memory [64];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck_here(path, int'(addr_in)) && stuck_bit < 21) begin
        rd_out[stuck_bit] <= stuck_value;
      end
    end
  end

endmodule
