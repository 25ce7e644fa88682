// ------------------------------------------------------------------
// tbe_read_buffer.sv    read-ahead buffer of decoded records
// ------------------------------------------------------------------

module tbe_read_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 122
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int IndexBits = $clog2(DEPTH);
  localparam int CountBits = $clog2(DEPTH + 1);

  typedef logic [IndexBits-1:0] index_t;

  function automatic index_t index_after(index_t index);
    if (index == index_t'(DEPTH - 1)) begin
      return '0;
    end
    return index + index_t'(1);
  endfunction

  // ---------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------

  index_t               write_index;
  index_t               read_index;
  logic [CountBits-1:0] count;

  assign full       = count == CountBits'(DEPTH);
  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= index_after(write_index);
      end
      if (pop) begin
        read_index <= index_after(read_index);
      end
      count <= count + CountBits'(push) - CountBits'(pop);
    end
  end

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------

  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == index_t'(entry)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Data only: the pointers say which entries hold records.
    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head_data = entry_data[read_index];

endmodule
