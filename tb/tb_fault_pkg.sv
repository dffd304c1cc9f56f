// Bench hooks in the ring-buffer macro model: a stuck cell for the BIST fault run and a log of writes

package tb_fault_pkg;

  // Space-separated pieces that must all appear in the macro's instance path, compared on
  // letters and digits alone so that escaped and flattened netlist names match too
  string stuck_instance = "";
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  bit stuck_enable = 1'b0;

  // Writes seen by the macros since the bench last took them, macro 2b+1 being B of band b
  typedef struct {
    int macro;
    int address;
    bit [255:0] data;
  } macro_write_t;

  bit log_writes = 1'b0;
  macro_write_t write_log [$];

  function automatic string squeeze(string text);
    string kept;
    string lowered;
    kept = "";
    lowered = text.tolower();
    for (int i = 0; i < lowered.len(); i++) begin
      byte character;
      character = lowered.getc(i);
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9"))
        kept = {kept, string'(character)};
    end
    return kept;
  endfunction

  // Some simulators print the brackets and dots of escaped names as __BRA__, __KET__ and __DOT__
  function automatic string unmangle(string text);
    string result;
    int i;
    result = "";
    i = 0;
    while (i < text.len()) begin
      if (i + 7 <= text.len() && (text.substr(i, i + 6) == "__BRA__" || text.substr(i, i + 6) == "__KET__" ||
                                  text.substr(i, i + 6) == "__DOT__")) begin
        result = {result, "."};
        i += 7;
      end else begin
        result = {result, string'(text.getc(i))};
        i++;
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string piece);
    if (piece.len() == 0)
      return 1'b1;
    for (int i = 0; i + piece.len() <= text.len(); i++)
      if (text.substr(i, i + piece.len() - 1) == piece)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit path_matches(string path, string pieces);
    string flat;
    string piece;
    flat = squeeze(unmangle(path));
    piece = "";
    for (int i = 0; i <= pieces.len(); i++) begin
      if (i == pieces.len() || pieces.getc(i) == " ") begin
        if (piece.len() > 0 && !contains(flat, squeeze(piece)))
          return 1'b0;
        piece = "";
      end else begin
        piece = {piece, string'(pieces.getc(i))};
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_stuck_instance(string path);
    return path_matches(path, stuck_instance);
  endfunction

  // Macro number of an instance path, or -1 for a path that names no band's macro
  function automatic int macro_number(string path);
    for (int band = 0; band < 8; band++)
      for (int macro = 0; macro < 2; macro++)
        if (path_matches(path, $sformatf("g_band[%0d] u_ram_%s", band, macro ? "b" : "a")))
          return 2 * band + macro;
    return -1;
  endfunction

  function automatic void record_write(int macro, int address, bit [255:0] data);
    macro_write_t entry;
    if (!log_writes)
      return;
    entry.macro = macro;
    entry.address = address;
    entry.data = data;
    write_log.push_back(entry);
  endfunction

endpackage
