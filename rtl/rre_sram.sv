// 512 x 32 SRAM macro, port 0 read-write, port 1 read-only
module rre_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Both selects are held inactive during shift, so scan data never
  // reaches the array.
  logic csb0;
  logic csb1;

  assign csb0 = ~(cs0 & ~scan_en);
  assign csb1 = ~(cs1 & ~scan_en);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (~we0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
