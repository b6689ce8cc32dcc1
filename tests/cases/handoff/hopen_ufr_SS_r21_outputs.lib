library (hopen_ufr_SS) {
  comment                        : "Output pins of the R21 view hopen_ufr_SS.lib as flow/handoff/views.tcl wrote it before its output tables were tabulated again";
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

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }

  cell ("hopen_ufr") {
    area : 45797.773 
    is_macro_cell : true;
    pin("err_protocol") {
      direction : output;
      capacitance : 2.4283;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("856.94696,861.65784,869.63715,884.50031,913.63751,972.27039,1089.37708");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("20.22428,27.20435,42.06005,73.51949,138.86436,270.86356,537.26373");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("846.79456,851.01489,857.87091,869.77277,892.32434,936.97064,1025.94385");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("18.29384,23.46057,33.84013,55.45712,100.37792,192.99767,380.93484");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 0.2201;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("780.78015,785.00122,792.66522,807.48083,836.85156,895.46729,1012.57703");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.72025,22.34919,38.17956,70.76253,136.97897,270.16110,536.88800");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("781.21649,784.96796,791.26361,802.82819,825.26129,869.81165,958.87695");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("13.07658,18.53273,29.54489,52.08387,98.29530,192.08264,380.58554");
        }
      }
    }
    pin("scan_out[25]") {
      direction : output;
      capacitance : 1.7459;
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("409.63950,413.89163,421.58237,436.39441,465.75931,524.37970,641.48529");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("15.08543,22.63142,38.35230,70.84360,137.00334,270.16797,536.88800");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("411.54160,415.33560,421.62360,433.18814,455.61902,500.11810,589.17377");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("13.64121,18.98649,29.85213,52.26482,98.37418,192.10020,380.57413");
        }
      }
    }
  }

}
