/* made-up fast-corner tables for the early model's tests: delay and slew linear in slew and load
   (exact under bilinear lookup), INV_E's delay falling and then rising with the input slew, and
   FF_E's hold time falling and then rising with the data slew */
library (early_fast) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  default_max_transition : 320 ;
  nom_process : 1 ;
  nom_voltage : 0.77 ;
  nom_temperature : 0 ;

  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("10, 40, 80") ;
    index_2 ("1, 21, 41") ;
  }
  lu_table_template (constraint_3x3) {
    variable_1 : constrained_pin_transition ;
    variable_2 : related_pin_transition ;
    index_1 ("10, 40, 80") ;
    index_2 ("10, 40, 80") ;
  }

  cell (DRV_E) {
    area : 0.1 ;
    pin (A) {
      direction : input ;
      capacitance : 1.5 ;
      rise_capacitance : 1.4 ;
      fall_capacitance : 1.6 ;
      rise_capacitance_range (1.2, 1.5) ;
      fall_capacitance_range (1.1, 1.7) ;
      max_transition : 90 ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
      timing () {
        related_pin : "A" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (delay_3x3) { values ("11.5, 21.5, 31.5", "14.5, 24.5, 34.5", "18.5, 28.5, 38.5") ; }
        cell_fall (delay_3x3) { values ("9.6, 21.6, 33.6", "12.6, 24.6, 36.6", "16.6, 28.6, 40.6") ; }
        rise_transition (delay_3x3) { values ("9, 29, 49", "15, 35, 55", "23, 43, 63") ; }
        fall_transition (delay_3x3) { values ("7.1, 29.1, 51.1", "13.1, 35.1, 57.1", "21.1, 43.1, 65.1") ; }
      }
    }
  }

  cell (INV_E) {
    area : 0.06 ;
    pin (A) { direction : input ; capacitance : 1.0 ; max_transition : 60 ; }
    pin (Y) {
      direction : output ;
      function : "!A" ;
      timing () {
        related_pin : "A" ;
        timing_sense : negative_unate ;
        timing_type : combinational ;
        cell_rise (delay_3x3) { values ("24.5, 34.5, 44.5", "16.5, 26.5, 36.5", "20.5, 30.5, 40.5") ; }
        cell_fall (delay_3x3) { values ("20.5, 30.5, 40.5", "12.5, 22.5, 32.5", "16.5, 26.5, 36.5") ; }
        rise_transition (delay_3x3) { values ("6, 26, 46", "6, 26, 46", "6, 26, 46") ; }
        fall_transition (delay_3x3) { values ("6, 26, 46", "6, 26, 46", "6, 26, 46") ; }
      }
    }
  }

  cell (FF_E) {
    area : 0.3 ;
    ff (IQ, IQN) {
      clocked_on : "CLK" ;
      next_state : "D" ;
    }
    pin (CLK) { direction : input ; clock : true ; capacitance : 0.8 ; }
    pin (D) {
      direction : input ;
      capacitance : 0.7 ;
      max_transition : 60 ;
      timing () {
        related_pin : "CLK" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_3x3) { values ("20, 20, 20", "20, 20, 20", "20, 20, 20") ; }
        fall_constraint (constraint_3x3) { values ("20, 20, 20", "20, 20, 20", "20, 20, 20") ; }
      }
      timing () {
        related_pin : "CLK" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_3x3) { values ("8, 8, 8", "5, 5, 5", "9, 9, 9") ; }
        fall_constraint (constraint_3x3) { values ("8, 8, 8", "5, 5, 5", "9, 9, 9") ; }
      }
    }
    pin (Q) {
      direction : output ;
      function : "IQ" ;
      timing () {
        related_pin : "CLK" ;
        timing_type : rising_edge ;
        cell_rise (delay_3x3) { values ("21.5, 31.5, 41.5", "24.5, 34.5, 44.5", "28.5, 38.5, 48.5") ; }
        cell_fall (delay_3x3) { values ("19.6, 31.6, 43.6", "22.6, 34.6, 46.6", "26.6, 38.6, 50.6") ; }
        rise_transition (delay_3x3) { values ("9, 29, 49", "15, 35, 55", "23, 43, 63") ; }
        fall_transition (delay_3x3) { values ("7.1, 29.1, 51.1", "13.1, 35.1, 57.1", "21.1, 43.1, 65.1") ; }
      }
    }
  }
}
