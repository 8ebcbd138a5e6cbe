/* made-up timing view of tile_unit for busplan's tests, slow corner: clock-to-output 120 ps at every load, setup 30 ps, hold 20 ps, 0.5 fF on every input */
library (tile_flat_slow) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  default_max_transition : 320 ;

  lu_table_template (view_drive) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("10, 100") ;
    index_2 ("0, 40") ;
  }
  type (bus2) { base_type : array ; data_type : bit ; bit_width : 2 ; bit_from : 1 ; bit_to : 0 ; downto : true ; }

  cell (tile_unit) {
    area : 1600 ;
    pin (clk) { direction : input ; clock : true ; capacitance : 1.0 ; }
    bus (cfg_req_i) {
      bus_type : bus2 ;
      direction : input ;
      pin (cfg_req_i[0]) {
        direction : input ;
        capacitance : 0.5 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (scalar) { values ("30") ; }
          fall_constraint (scalar) { values ("30") ; }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (scalar) { values ("20") ; }
          fall_constraint (scalar) { values ("20") ; }
        }
      }
      pin (cfg_req_i[1]) {
        direction : input ;
        capacitance : 0.5 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (scalar) { values ("30") ; }
          fall_constraint (scalar) { values ("30") ; }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (scalar) { values ("20") ; }
          fall_constraint (scalar) { values ("20") ; }
        }
      }
    }
    bus (cfg_rsp_o) {
      bus_type : bus2 ;
      direction : output ;
      pin (cfg_rsp_o[0]) {
        direction : output ;
        timing () {
          related_pin : "clk" ;
          timing_type : rising_edge ;
          cell_rise (view_drive) { values ("120, 120", "120, 120") ; }
          cell_fall (view_drive) { values ("120, 120", "120, 120") ; }
          rise_transition (view_drive) { values ("20, 20", "20, 20") ; }
          fall_transition (view_drive) { values ("20, 20", "20, 20") ; }
        }
      }
      pin (cfg_rsp_o[1]) {
        direction : output ;
        timing () {
          related_pin : "clk" ;
          timing_type : rising_edge ;
          cell_rise (view_drive) { values ("120, 120", "120, 120") ; }
          cell_fall (view_drive) { values ("120, 120", "120, 120") ; }
          rise_transition (view_drive) { values ("20, 20", "20, 20") ; }
          fall_transition (view_drive) { values ("20, 20", "20, 20") ; }
        }
      }
    }
    pin (e_credit_o) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (view_drive) { values ("120, 120", "120, 120") ; }
        cell_fall (view_drive) { values ("120, 120", "120, 120") ; }
        rise_transition (view_drive) { values ("20, 20", "20, 20") ; }
        fall_transition (view_drive) { values ("20, 20", "20, 20") ; }
      }
    }
    pin (e_credit_i) {
      direction : input ;
      capacitance : 0.5 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("30") ; }
        fall_constraint (scalar) { values ("30") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("20") ; }
        fall_constraint (scalar) { values ("20") ; }
      }
    }
  }
}
