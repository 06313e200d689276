// Storage and upset injection shared by the SRAM simulation models
package l2_sram_sim_pkg;

  // macro index: 0..2 tag copies, 3..8 data copy0 lo/hi, copy1 lo/hi, copy2 lo/hi
  localparam int MACROS = 9;
  localparam int WORDS = 512;

  logic [31:0] contents [MACROS][WORDS];
  int unsigned collisions = 0;
  // reads of each word of tag copy 0 on its read-write port
  int unsigned tag_reads [256];

  function automatic int macro_index(string path, bit is_data);
    int copy;
    copy = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_copy") begin
        copy = path.getc(i + 6) - "0";
        if (!is_data) begin
          return copy;
        end
        if (i + 9 < path.len() && path.substr(i + 7, i + 9) == "_hi") begin
          return 3 + 2 * copy + 1;
        end
        return 3 + 2 * copy;
      end
    end
    return -1;
  endfunction

  function automatic void flip(int macro, int address, logic [31:0] mask);
    contents[macro][address] = contents[macro][address] ^ mask;
  endfunction

  function automatic logic [31:0] peek(int macro, int address);
    return contents[macro][address];
  endfunction

  function automatic void poke(int macro, int address, logic [31:0] value);
    contents[macro][address] = value;
  endfunction

  // power-up contents
  function automatic void fill_random(int unsigned seed);
    int unsigned state;
    state = seed | 1;
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        state = state * 1103515245 + 12345;
        contents[m][a][15:0] = state[31:16];
        state = state * 1103515245 + 12345;
        contents[m][a][31:16] = state[31:16];
      end
    end
  endfunction

  function automatic void fill_zero();
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        contents[m][a] = '0;
      end
    end
  endfunction

endpackage
