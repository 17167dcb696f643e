// The round store holds two sets of four SRAM macros, one filling and one
// processing. The fill-select flop starts on set 0 and toggles on every take.
// Fill writes go to port 0 of the fill set, and the engine reads port 1 and
// writes port 0 of the other set. Engine read data is registered here and is
// valid two cycles after the request.
module rre_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic        fill_wr_en,
  input  logic [1:0]  fill_wr_bank,
  input  logic [8:0]  fill_wr_addr,
  input  logic [31:0] fill_wr_data,
  input  logic        rd_en,
  input  logic [1:0]  rd_bank,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [1:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic        fill_set;
  logic [7:0]  write_select;
  logic [7:0]  read_select;
  logic [7:0]  read_pending;
  logic [8:0]  write_addr [2];
  logic [31:0] write_data [2];
  logic [31:0] read_word [8];
  logic [31:0] read_merged;
  logic        read_clk;

  // set ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
    end else if (take) begin
      fill_set <= ~fill_set;
    end
  end

  // port muxes
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic filling;

    assign filling         = (fill_set == 1'(set));
    assign write_addr[set] = filling ? fill_wr_addr : wr_addr;
    assign write_data[set] = filling ? fill_wr_data : wr_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign write_select[4 * set + bank] = filling ? (fill_wr_en & (fill_wr_bank == 2'(bank)))
                                                    : (wr_en & (wr_bank == 2'(bank)));
      assign read_select[4 * set + bank]  = ~filling & rd_en & (rd_bank == 2'(bank));
    end
  end

  // macros
  rre_sram u_set0_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[0]),
    .we0     (1'b1),
    .addr0   (write_addr[0]),
    .din0    (write_data[0]),
    .cs1     (read_select[0]),
    .addr1   (rd_addr),
    .dout1   (read_word[0])
  );

  rre_sram u_set0_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[1]),
    .we0     (1'b1),
    .addr0   (write_addr[0]),
    .din0    (write_data[0]),
    .cs1     (read_select[1]),
    .addr1   (rd_addr),
    .dout1   (read_word[1])
  );

  rre_sram u_set0_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[2]),
    .we0     (1'b1),
    .addr0   (write_addr[0]),
    .din0    (write_data[0]),
    .cs1     (read_select[2]),
    .addr1   (rd_addr),
    .dout1   (read_word[2])
  );

  rre_sram u_set0_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[3]),
    .we0     (1'b1),
    .addr0   (write_addr[0]),
    .din0    (write_data[0]),
    .cs1     (read_select[3]),
    .addr1   (rd_addr),
    .dout1   (read_word[3])
  );

  rre_sram u_set1_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[4]),
    .we0     (1'b1),
    .addr0   (write_addr[1]),
    .din0    (write_data[1]),
    .cs1     (read_select[4]),
    .addr1   (rd_addr),
    .dout1   (read_word[4])
  );

  rre_sram u_set1_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[5]),
    .we0     (1'b1),
    .addr0   (write_addr[1]),
    .din0    (write_data[1]),
    .cs1     (read_select[5]),
    .addr1   (rd_addr),
    .dout1   (read_word[5])
  );

  rre_sram u_set1_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[6]),
    .we0     (1'b1),
    .addr0   (write_addr[1]),
    .din0    (write_data[1]),
    .cs1     (read_select[6]),
    .addr1   (rd_addr),
    .dout1   (read_word[6])
  );

  rre_sram u_set1_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs0     (write_select[7]),
    .we0     (1'b1),
    .addr0   (write_addr[1]),
    .din0    (write_data[1]),
    .cs1     (read_select[7]),
    .addr1   (rd_addr),
    .dout1   (read_word[7])
  );

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_select;
    end
  end

  always_comb begin
    read_merged = '0;
    for (int macro = 0; macro < 8; macro++) begin
      read_merged = read_merged | (read_word[macro] & {32{read_pending[macro]}});
    end
  end

  rre_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (|read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_merged;
  end

endmodule
