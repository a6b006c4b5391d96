library (views_case_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("result") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("views_case") {
    area : 100.0 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("ready") {
      direction : output;
      capacitance : 0.5000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.5000;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[7]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[6]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[5]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[4]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[3]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[2]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[1]") {
        direction : input;
        capacitance : 0.5000;
      }
      pin("data[0]") {
        direction : input;
        capacitance : 0.5000;
      }
    }
    bus("result") {
      bus_type : result;
      direction : output;
      pin("result[3]") {
        direction : output;
        capacitance : 0.5000;
      }
      pin("result[2]") {
        direction : output;
        capacitance : 0.5000;
      }
      pin("result[1]") {
        direction : output;
        capacitance : 0.5000;
      }
      pin("result[0]") {
        direction : output;
        capacitance : 0.5000;
      }
    }
  }
}
