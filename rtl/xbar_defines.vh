// Crossbar tile defines

`ifndef XBAR_DEFINES_VH
`define XBAR_DEFINES_VH

// Set the read-ahead depth (1 to 3 flits)
`ifndef XBAR_READ_AHEAD
`define XBAR_READ_AHEAD 1
`endif

`endif
