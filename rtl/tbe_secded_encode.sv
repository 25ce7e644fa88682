// ------------------------------------------------------------------
// tbe_secded_encode.sv    SEC-DED encoder for staged records
// ------------------------------------------------------------------

module tbe_secded_encode (
  input  logic [119:0] data,
  output logic [127:0] word
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  function automatic logic [119:0][6:0] data_positions();
    int index;
    index = 0;
    data_positions = '0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_positions[index] = 7'(position);
        index++;
      end
    end
  endfunction

  localparam logic [119:0][6:0] POSITION = data_positions();

  logic [6:0] check;
  logic       parity;

  // Hamming check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 120; index++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (POSITION[index][bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
  end

  // Overall parity
  assign parity = (^data) ^ (^check);

  assign word = {parity, check, data};

endmodule
