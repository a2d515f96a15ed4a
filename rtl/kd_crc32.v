// CRC-32 of IEEE 802.3, one byte per call, bit-reflected register.
module kd_crc32 (
  input  wire [31:0] crc,      // preset to all ones at frame start
  input  wire [7:0]  data,
  output wire [31:0] next
);

  function [31:0] step;
    input [31:0] value;
    input [7:0]  byte_in;
    integer i;
    begin
      step = value;
      for (i = 0; i < 8; i = i + 1)
        step = (step >> 1) ^ ((step[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
    end
  endfunction

  assign next = step(crc, data);

endmodule
