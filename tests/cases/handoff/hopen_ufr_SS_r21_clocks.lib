library (hopen_ufr_SS) {
  comment                        : "Clock pins of the R21 view hopen_ufr_SS.lib as flow/handoff/views.tcl wrote it before its clock tree path arcs were rewritten";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  cell ("hopen_ufr") {
    area : 45797.773 
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.9256;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("606.64301");
        }
        cell_fall(scalar) {
          values("652.20697");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("339.35443");
        }
        cell_fall(scalar) {
          values("366.75757");
        }
      }
    }
    pin("fab_clk") {
      direction : input;
      clock : true;
      capacitance : 1.9911;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("289.22571");
        }
        cell_fall(scalar) {
          values("316.67740");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("323.35968");
        }
        cell_fall(scalar) {
          values("354.48450");
        }
      }
    }
  }

}
