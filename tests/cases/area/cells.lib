library (area_cells) {
  delay_model : table_lookup;
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.3645;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!((SE * SI) + (!SE * D))";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DHLx1_ASAP7_75t_L) {
    area : 0.2187;
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26244;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
    }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    area : 0.04374;
    pin (L) {
      direction : output;
      function : "0";
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    area : 0.04374;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (NAND2x1_ASAP7_75t_L) {
    area : 0.08748;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }
  cell (XOR2x2_ASAP7_75t_L) {
    area : 0.16038;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
}
