function automatic int unsigned stub_address(input logic [20:0] x, input logic [20:0] y,
                                             input logic [20:0] z, input int k, input int n,
                                             input int bank_words);
  int unsigned mixed;
  mixed = 32'(x) * 7 + 32'(y) * 13 + 32'(z) * 3 + 32'(k) * 29 + 32'(n) * 101;
  return bank_words == 0 ? mixed : mixed % 32'(bank_words);
endfunction

function automatic logic [31:0] stub_mix(input logic [31:0] hash, input logic [63:0] data);
  return (hash * 32'd33) ^ data[31:0] ^ (data[63:32] * 32'd7);
endfunction

function automatic logic [7:0] stub_pixel(input logic [31:0] hash, input logic [20:0] x,
                                          input logic [20:0] y, input logic [20:0] z,
                                          input logic [43:0] r2, input logic [43:0] g,
                                          input logic [43:0] dd, input logic [47:0] ray,
                                          input logic [55:0] volume, input logic [25:0] control);
  logic [63:0] folded;
  folded = {hash, hash} ^ 64'(r2) ^ (64'(g) << 7) ^ (64'(dd) << 3) ^ {1'b0, x, y, z}
         ^ 64'(ray) ^ (64'(volume) << 5) ^ (64'(control) << 17);
  return folded[7:0] ^ folded[15:8] ^ folded[23:16] ^ folded[31:24]
       ^ folded[39:32] ^ folded[47:40] ^ folded[55:48] ^ folded[63:56];
endfunction

// one result in sixteen stands for a ray without a valid sample, its pixel left as computed
function automatic logic stub_nodata(input logic [7:0] pixel);
  return pixel[2:0] == 3'd0 && pixel[6];
endfunction
