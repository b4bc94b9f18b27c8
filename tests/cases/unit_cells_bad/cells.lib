/* ===========================================================================
   cells.lib : a flop, an inverter and an AND gate
   =========================================================================== */

library (unit_case) {
  cell (FLOP) {
    area : 0.29;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (INV) {
    area : 0.04;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (AND2) {
    area : 0.09;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
}
