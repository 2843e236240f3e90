/* Small abstract test block */
library (tiny_func_slow) {
  time_unit : "1ps";
  voltage_map ("VDD", 0.63);
  voltage_map ("VSS", 0.00);
  type ("data_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny") {
    pg_pin ("VDD") {
      voltage_name : "VDD";
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      voltage_name : "VSS";
      pg_type : primary_ground;
    }
    pin ("clk_i") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus ("data_i") {
      bus_type : data_i;
      direction : input;
      pin ("data_i[1]") {
        direction : input;
        capacitance : 0.4;
      }
      pin ("data_i[0]") {
        direction : input;
        capacitance : 0.4;
      }
    }
    pin ("ready_o") {
      direction : output;
      capacitance : 0.0;
    }
    pin ("result_o") {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk_i";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("20.0");
        }
      }
    }
  }
}
