/* Kept bad case of the views check: the clock pins of a top timing model
   whose core_clk max_clock_tree_path lies below its min arc and short of the
   latest register, and whose lane0_clk has no falling min arc. Written by
   hand for tests; not a view of the design. */
library (txs_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("txs") {
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("304.20000");
        }
        cell_fall(scalar) {
          values("309.80000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("195.70000");
        }
        cell_fall(scalar) {
          values("201.30000");
        }
      }
    }
    pin("eth_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("271.00000");
        }
        cell_fall(scalar) {
          values("276.40000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("327.10000");
        }
        cell_fall(scalar) {
          values("333.00000");
        }
      }
    }
    pin("lane0_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("190.20000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("236.50000");
        }
        cell_fall(scalar) {
          values("241.00000");
        }
      }
    }
  }
}
