library (eco_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  type (din) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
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
    area : 0.06561;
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
      function : "(!A) + (!B)";
    }
  }
  cell (XOR2x2_ASAP7_75t_L) {
    area : 0.2187;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A ^ B";
    }
  }
  cell (AO21x1_ASAP7_75t_L) {
    area : 0.08748;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A1 A2) + B";
    }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    area : 0.04374;
    pin (L) {
      direction : output;
      function : "0";
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.37908;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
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
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26244;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, \
               L H - : - : H, \
               H - - : - : N";
    }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK & IQ";
    }
  }
  cell (blk) {
    area : 40.0;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (scan_en) {
      direction : input;
    }
    bus (din) {
      bus_type : din;
      direction : input;
    }
    pin (dout) {
      direction : output;
    }
  }
}
