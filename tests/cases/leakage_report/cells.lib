library (cases) {
  leakage_power_unit : "1pW";
  cell (INVx1_ASAP7_75t_L) {
    leakage_power () {
      value : 1000;
      when : "A";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 1500;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
    pin (A) {
      direction : input;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    cell_leakage_power : 250;
    pin (A) {
      direction : input;
    }
  }
  cell (NAND2x1_ASAP7_75t_L) {
    leakage_power () {
      value : 2000;
      when : "A * B";
      related_pg_pin : VDD;
    }
    pin (A) {
      direction : input;
    }
  }
}
