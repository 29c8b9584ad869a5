library (patch_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell (INVx1) {
    area : 0.04;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx1) {
    area : 0.06;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (NAND2x1) {
    area : 0.06;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (NOR2x1) {
    area : 0.06;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!(A + B)"; }
  }
  cell (AND2x1) {
    area : 0.08;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AO21x1) {
    area : 0.1;
    pin (A1) { direction : input; capacitance : 0.5; }
    pin (A2) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(A1 * A2) + B"; }
  }
  cell (TIELOx1) {
    area : 0.04;
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFQNx1) {
    area : 0.3;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
  }
  cell (SDFQNx1) {
    area : 0.35;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (SI) { direction : input; capacitance : 0.5; }
  }
}
