// Round-key store in distributed RAM, one write and one read port.
module kd_aes_key_ram #(
   parameter AW = 4
) (
   input              clk,
   input              write_enable,
   input  [AW-1:0]    write_addr,
   input  [127:0]     write_data,
   input  [AW-1:0]    read_addr,
   output [127:0]     read_data
);

   reg [127:0] store [0:(1<<AW)-1];

   always @(posedge clk)
      if (write_enable)
         store[write_addr] <= write_data;

   assign read_data = store[read_addr];

endmodule
