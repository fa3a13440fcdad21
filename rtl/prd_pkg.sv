// Detector sizing
package prd_pkg;

  // Correlator taps, 12 to 24, set from the first placed cell count
  localparam int TAPS = 12;

endpackage
