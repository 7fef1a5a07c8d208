// Simulation model of the 256x64 SRAM macro with a plain overwrite on write.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] words [0:255];
  integer index;

  // Read data is defined only after a read edge. An unknown address or write
  // enable with the macro selected spoils the whole array, as the silicon may.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (index = 0; index < 256; index = index + 1) begin
        words[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (we_in) begin
      words[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else begin
      rd_out <= words[addr_in];
    end
  end

endmodule
