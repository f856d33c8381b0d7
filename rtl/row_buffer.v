// Row buffer

module row_buffer (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [127:0] read_data
);

    // Store the low half of each flit
    regfile_128x64 u_low (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data[63:0]),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data[63:0])
    );

    // Store the high half of each flit
    regfile_128x64 u_high (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data[127:64]),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data[127:64])
    );

endmodule
