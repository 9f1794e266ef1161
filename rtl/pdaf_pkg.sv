// PDAF engine parameters

package pdaf_pkg;

  // Half-quad shifts per partition and exposure
  localparam int SHIFTS = 24;

endpackage
