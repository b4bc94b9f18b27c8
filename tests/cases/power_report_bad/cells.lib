/* cells.lib : stand-in cells for the power report's bad cases */
library (power_report_cells) {
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  cell (BUFx12_ASAP7_75t_L) {
    pin (A) {
      direction : input;
      capacitance : 2.0;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (ENA) {
      direction : input;
      capacitance : 0.4;
    }
    pin (SE) {
      direction : input;
      capacitance : 0.4;
    }
    pin (GCLK) {
      direction : output;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "(D&!SE)|(SI&SE)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
    }
    pin (SE) {
      direction : input;
      capacitance : 0.6;
    }
    pin (SI) {
      direction : input;
      capacitance : 0.6;
    }
    pin (QN) {
      direction : output;
    }
  }
}
