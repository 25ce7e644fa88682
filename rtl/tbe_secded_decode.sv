// ------------------------------------------------------------------
// tbe_secded_decode.sv    SEC-DED decoder and single-bit corrector
// ------------------------------------------------------------------

module tbe_secded_decode (
  input  logic [127:0] word,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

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

  logic [6:0] syndrome;
  logic       parity_error;

  // Syndrome
  always_comb begin
    syndrome = word[126:120];
    for (int index = 0; index < 120; index++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (POSITION[index][bit_index]) begin
          syndrome[bit_index] = syndrome[bit_index] ^ word[index];
        end
      end
    end
  end

  assign parity_error = ^word;

  // Correction
  // An odd error count with a zero syndrome is an error in the parity bit
  // itself, and a syndrome that is a power of two names a check bit, so in
  // both cases the data passes unchanged.
  always_comb begin
    for (int index = 0; index < 120; index++) begin
      data[index] = word[index] ^ (parity_error & (syndrome == POSITION[index]));
    end
  end

  assign corrected     = parity_error;
  assign uncorrectable = ~parity_error & (syndrome != 7'd0);

endmodule
