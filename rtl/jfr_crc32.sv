module jfr_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected, least significant bit first
  function automatic logic [31:0] serial_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      if (value[0] ^ word[i]) begin
        value = {1'b0, value[31:1]} ^ POLYNOMIAL;
      end else begin
        value = {1'b0, value[31:1]};
      end
    end
    return value;
  endfunction

  // inputs that reach output bit i, found from each input bit alone
  function automatic logic [95:0] input_mask(logic [4:0] i);
    logic [95:0] mask;
    logic [31:0] value;
    for (int j = 0; j < 96; j++) begin
      if (j < 32) begin
        value = serial_step(32'd1 << j, 64'd0);
      end else begin
        value = serial_step(32'd0, 64'd1 << (j - 32));
      end
      mask[j] = value[i];
    end
    return mask;
  endfunction

  // one balanced xor tree per bit
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [95:0] MASK = input_mask(5'(i));

    assign crc_out[i] = ^({data, crc_in} & MASK);
  end

endmodule
