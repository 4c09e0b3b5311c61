// Key hash

module fdb_hash (
  input  logic [59:0] key,
  output logic [2:0]  home,
  output logic        bank,
  output logic [7:0]  set
);

  // Run the bit-serial CRC-16 (0x1021, key bit 59 first) over a constant key
  function automatic logic [15:0] serial_crc(input logic [59:0] value, input logic [15:0] start);
    logic [15:0] crc;
    logic        feedback;
    crc = start;
    for (int i = 59; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Collect the key bits that flip the selected CRC bit
  function automatic logic [59:0] build_mask(input logic [15:0] crc_select);
    logic [59:0] mask;
    logic [15:0] column;
    mask = '0;
    for (int i = 0; i < 60; i++) begin
      column = serial_crc(60'd1 << i, 16'h0000);
      mask[i] = |(column & crc_select);
    end
    return mask;
  endfunction

  // The CRC is affine in the key, so each bit is a constant and a parity tree.
  localparam logic [15:0] OFFSET = serial_crc(60'd0, 16'hFFFF);

  logic [11:0] crc;

  // Reduce each CRC bit to one balanced parity tree
  for (genvar j = 0; j < 12; j++) begin : g_crc_bit
    localparam logic [59:0] MASK = build_mask(16'd1 << j);
    assign crc[j] = OFFSET[j] ^ (^(key & MASK));
  end

  // Split the home, bank and set
  assign home = crc[2:0];
  assign bank = crc[3];
  assign set = crc[11:4];

endmodule
