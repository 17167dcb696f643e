// Eight-entry record FIFO that drains on m_res_*
module rre_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic [3:0]  count,

  output logic [63:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready
);

  logic [7:0][63:0] entries;
  logic [7:0]       entry_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             pop;
  logic [3:0]       count_next;

  assign pop = m_res_tvalid && m_res_tready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      m_res_tvalid  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count        <= count_next;
      m_res_tvalid <= count_next != 4'd0;
    end
  end

  // one clock gate per entry, so an entry loads only when written
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    rre_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == 3'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entries[entry] <= push_data;
    end
  end

  assign m_res_tdata = entries[read_pointer];

  /* verilator lint_off SYNCASYNCNET */
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != 4'd8 || pop));
  /* verilator lint_on SYNCASYNCNET */

endmodule
