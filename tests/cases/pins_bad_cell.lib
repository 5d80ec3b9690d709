/* ----------------------------------------------------------------------------
   pins_bad_cell.lib : toy block timing view, pin b left out, y reversed
   ---------------------------------------------------------------------------- */

library (toy_cell_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);

  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("toy_cell") {
    area : 9.331;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("y") {
      direction : input;
      capacitance : 0.5;
    }
    bus("a") {
      bus_type : a;
      direction : input;
      pin("a[1]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("a[0]") {
        direction : input;
        capacitance : 0.5;
      }
    }
  }
}
