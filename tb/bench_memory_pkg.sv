package bench_memory_pkg;

  import link_pkg::*;

  logic [31:0] words[logic [29:0]];

  function automatic void clear();
    words.delete();
  endfunction

  function automatic logic [31:0] read_word(logic [31:0] address);
    if (words.exists(address[31:2]))
      return words[address[31:2]];
    return fill_word(address);
  endfunction

  function automatic void write_word(logic [31:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] value;
    value = read_word(address);
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane])
        value[lane*8 +: 8] = data[lane*8 +: 8];
    words[address[31:2]] = value;
  endfunction

  function automatic void load_image(logic [31:0] image[logic [31:0]]);
    foreach (image[address])
      words[address[31:2]] = image[address];
  endfunction

endpackage
