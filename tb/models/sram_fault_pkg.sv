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

  // ---------------------------------------------------------------------------
  // March C- at the macro pins
  // ---------------------------------------------------------------------------

  // Each model registers at time zero. While the check is armed, every
  // operation at its pins must be the next one of March C- with solid
  // backgrounds over its rows: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0). A model whose array is initialized after a run must
  // then see the zero writes of that initialization, rows in ascending order.
  string march_path        [$];
  int    march_rows        [$];
  bit    march_initialized [$];
  int    march_step        [$];
  string march_error       [$];
  bit    march_armed = 1'b0;
  string march_failures    [$];

  function automatic int march_register(input string path, input int rows, input bit initialized);
    march_path.push_back(path);
    march_rows.push_back(rows);
    march_initialized.push_back(initialized);
    march_step.push_back(0);
    march_error.push_back("");
    return march_path.size() - 1;
  endfunction

  function automatic void march_arm();
    foreach (march_step[index]) begin
      march_step[index]  = 0;
      march_error[index] = "";
    end
    march_failures.delete();
    march_armed = 1'b1;
  endfunction

  function automatic void march_disarm();
    march_armed = 1'b0;
  endfunction

  function automatic int march_length(input int index);
    return (march_initialized[index] ? 11 : 10) * march_rows[index];
  endfunction

  // Element of one step: 0 to 5 for the march, 6 for the initialization
  function automatic int march_element(input int rows, input int step);
    if (step < rows)
      return 0;
    if (step < 9 * rows)
      return 1 + (step - rows) / (2 * rows);
    if (step < 10 * rows)
      return 5;
    return 6;
  endfunction

  function automatic string march_element_name(input int element);
    case (element)
      0:       return "up(w0)";
      1:       return "up(r0,w1)";
      2:       return "up(r1,w0)";
      3:       return "down(r0,w1)";
      4:       return "down(r1,w0)";
      5:       return "up(r0)";
      default: return "initialization";
    endcase
  endfunction

  function automatic void march_expected(input int rows, input int step, output bit write, output int address, output bit value);
    int element;
    int offset;
    element = march_element(rows, step);
    case (element)
      0: begin
        write   = 1'b1;
        address = step;
        value   = 1'b0;
      end
      5: begin
        write   = 1'b0;
        address = step - 9 * rows;
        value   = 1'b0;
      end
      6: begin
        write   = 1'b1;
        address = step - 10 * rows;
        value   = 1'b0;
      end
      default: begin
        offset  = step - rows - (element - 1) * 2 * rows;
        write   = offset % 2 == 1;
        address = (element >= 3) ? rows - 1 - offset / 2 : offset / 2;
        value   = write ? element % 2 == 1 : element % 2 == 0;
      end
    endcase
  endfunction

  function automatic string march_operation_text(input bit write, input int address, input logic [63:0] word);
    if (write)
      return $sformatf("write of %016h at row %0d", word, address);
    return $sformatf("read of row %0d", address);
  endfunction

  // One clock edge of one model; the read and the write port are given apart
  function automatic void march_observe(input int index, input logic read, input logic write,
                                        input logic [7:0] read_address, input logic [7:0] write_address,
                                        input logic [63:0] word, input logic [63:0] mask);
    int   step;
    bit   expect_write;
    int   expect_address;
    bit   expect_value;
    int   address;
    if (!march_armed || march_error[index] != "" || (read === 1'b0 && write === 1'b0))
      return;
    step = march_step[index];
    if ($isunknown(read) || $isunknown(write)) begin
      march_error[index] = $sformatf("operation %0d: read enable %b, write enable %b", step, read, write);
      return;
    end
    if (step >= march_length(index)) begin
      if (!march_initialized[index])
        march_error[index] = $sformatf("%s after the march", march_operation_text(write, write ? write_address : read_address, word));
      return;
    end
    march_expected(march_rows[index], step, expect_write, expect_address, expect_value);
    address = write ? int'(write_address) : int'(read_address);
    if (read && write)
      march_error[index] = $sformatf("operation %0d (%s): a read and a write in one cycle", step, march_element_name(march_element(march_rows[index], step)));
    else if (write != expect_write || address != expect_address || (write && (mask !== '1 || word !== {64{expect_value}})))
      march_error[index] = $sformatf("operation %0d (%s) is a %s%s, expected a %s", step, march_element_name(march_element(march_rows[index], step)),
                                     march_operation_text(write, address, word),
                                     (write && mask !== '1) ? $sformatf(" under mask %016h", mask) : "",
                                     march_operation_text(expect_write, expect_address, {64{expect_value}}));
    march_step[index] = step + 1;
  endfunction

  // Ends the check and lists the models that did not run the whole march
  function automatic void march_close();
    march_failures.delete();
    foreach (march_path[index]) begin
      if (march_error[index] != "")
        march_failures.push_back($sformatf("%s: %s", march_path[index], march_error[index]));
      else if (march_step[index] != march_length(index))
        march_failures.push_back($sformatf("%s: %0d of %0d operations, the last in %s", march_path[index], march_step[index], march_length(index),
                                           march_step[index] == 0 ? "none" : march_element_name(march_element(march_rows[index], march_step[index] - 1))));
    end
    march_armed = 1'b0;
  endfunction

endpackage
