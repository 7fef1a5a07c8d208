// AHB-Lite slave for 32-bit register accesses.
module pim_ahb_slave (
  input  logic clk,
  input  logic rst,                    // synchronized hresetn, active high

  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  output logic reg_read,               // data phase of a read
  output logic reg_write,              // last cycle of a write data phase
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic reg_wait                // hold the read data phase
);

  // ADDRESS PHASE
  // No reset: AMBA keeps htrans at IDLE while hresetn is low, so the first
  // cycle after hresetn rises can carry a transfer. It is recorded here and
  // held with hreadyout low until the synchronized reset ends.
  logic active;
  logic write;
  logic size_ok;
  logic [11:0] addr;

  always_ff @(posedge clk) begin
    if (hready) begin
      active <= hsel & htrans[1];
    end
    if (hready && hsel && htrans[1]) begin
      write <= hwrite;
      size_ok <= hsize == 3'd2;
      addr <= haddr;
    end
  end

  // DATA PHASE
  logic good;
  logic bad;
  logic error_second;                  // second cycle of an ERROR response

  assign good = active & size_ok & ~rst;
  assign bad = active & ~size_ok & ~rst;

  always_ff @(posedge clk) begin
    error_second <= bad & ~error_second;
  end

  assign hreadyout = ~active | (good & ~(reg_wait & ~write)) | error_second;
  assign hresp = bad;

  assign reg_read = good & ~write;
  assign reg_write = good & write;
  assign reg_addr = addr;
  assign reg_wdata = hwdata;
  assign hrdata = reg_read ? reg_rdata : 32'd0;

endmodule
