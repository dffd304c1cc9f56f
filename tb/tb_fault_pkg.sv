// Stuck cell planted in one ring-buffer macro for the BIST fault run

package tb_fault_pkg;

  // Space-separated pieces that must all appear in the macro's instance path, compared on
  // letters and digits alone so that escaped and flattened netlist names match too
  string stuck_instance = "";
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  bit stuck_enable = 1'b0;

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

  function automatic bit is_stuck_instance(string path);
    string flat;
    string piece;
    flat = squeeze(unmangle(path));
    piece = "";
    for (int i = 0; i <= stuck_instance.len(); i++) begin
      if (i == stuck_instance.len() || stuck_instance.getc(i) == " ") begin
        if (piece.len() > 0 && !contains(flat, squeeze(piece)))
          return 1'b0;
        piece = "";
      end else begin
        piece = {piece, string'(stuck_instance.getc(i))};
      end
    end
    return 1'b1;
  endfunction

endpackage
