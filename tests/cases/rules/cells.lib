library (rules_case) {
  cell (NAND4xp25_CASE) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (D) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B) + (!C) + (!D)"; }
  }
  cell (AOI22xp5_CASE) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)"; }
  }
  cell (AOI21xp5_CASE) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A1 * !B) + (!A2 * !B)"; }
  }
  cell (FAx1_CASE) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
    pin (CON) { direction : output; function : "(!A * !B) + (!A * !CI) + (!B * !CI)"; }
    pin (SN) { direction : output; function : "(!A * !B * !CI) + (!A * B * CI) + (A * !B * CI) + (A * B * !CI)"; }
  }
  cell (SDFHx1_CASE) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQNx1_CASE) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
