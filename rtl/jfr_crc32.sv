module jfr_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected, least significant bit first
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 64; i++) begin
      if (crc_out[0] ^ data[i]) begin
        crc_out = {1'b0, crc_out[31:1]} ^ POLYNOMIAL;
      end else begin
        crc_out = {1'b0, crc_out[31:1]};
      end
    end
  end

endmodule
