// Beam count of the array, which is also the tile count (12, 14 or 16)
`ifndef QRD_PARAMS_VH
`define QRD_PARAMS_VH

`define QRD_N 12

`endif
