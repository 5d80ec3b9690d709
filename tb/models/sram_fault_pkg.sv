// -----------------------------------------------------------------------------
// sram_fault_pkg.sv : bit flips planted into the SRAM models
// -----------------------------------------------------------------------------

package sram_fault_pkg;

  typedef struct {
    string       scope_key;
    string       leaf_key;
    int          address;
    logic [63:0] mask;
  } flip_t;

  // Flips wait here until the model whose instance path holds scope_key and ends
  // in leaf_key takes them. A netlist flattened for simulation may rename the
  // levels between the two, so they are matched apart.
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

  // The suffix's first level (u_bank0, g_egress[1]) is the scope, the rest the leaf
  function automatic void plant(input string instance_suffix, input int address, input logic [63:0] mask);
    flip_t flip;
    int    dot;
    dot = 0;
    while (dot < instance_suffix.len() && instance_suffix[dot] != ".")
      dot++;
    flip.scope_key = squeeze(instance_suffix.substr(0, dot - 1));
    flip.leaf_key  = squeeze(instance_suffix.substr(dot + 1, instance_suffix.len() - 1));
    flip.address   = address;
    flip.mask      = mask;
    pending.push_back(flip);
  endfunction

  function automatic bit ends_with(input string path, input string key);
    if (key.len() > path.len())
      return 1'b0;
    return path.substr(path.len() - key.len(), path.len() - 1) == key;
  endfunction

  function automatic bit holds(input string path, input string key);
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit names(input string path, input flip_t flip);
    return ends_with(path, flip.leaf_key) && holds(path, flip.scope_key);
  endfunction

endpackage
