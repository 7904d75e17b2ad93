package release_pkg;

  localparam logic [15:0] RELEASE = 16'h0102;

endpackage
