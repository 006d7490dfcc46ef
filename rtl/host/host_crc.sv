// CRC-16 of the packet format, one 16-bit word at a time, most significant bit first
package host_crc;

  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

endpackage
