// -----------------------------------------------------------------------------
// sram_fault_pkg.sv : bit flips planted into the SRAM models
// -----------------------------------------------------------------------------

package sram_fault_pkg;

  typedef struct {
    string       instance_key;
    int          address;
    logic [63:0] mask;
  } flip_t;

  // Flips wait here until the model whose instance path ends in instance_key takes them
  flip_t pending [$];

  // Keys compare letters and digits only, so "g_way[3].u_way_ram" and "g_way(3)" agree
  function automatic string squeeze(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text[index];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") || (character >= "0" && character <= "9"))
        result = {result, string'(character)};
    end
    return result;
  endfunction

  function automatic void plant(input string instance_suffix, input int address, input logic [63:0] mask);
    flip_t flip;
    flip.instance_key = squeeze(instance_suffix);
    flip.address      = address;
    flip.mask         = mask;
    pending.push_back(flip);
  endfunction

  function automatic bit ends_with(input string path, input string key);
    if (key.len() > path.len())
      return 1'b0;
    return path.substr(path.len() - key.len(), path.len() - 1) == key;
  endfunction

endpackage
