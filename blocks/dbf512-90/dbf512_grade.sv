// Speed grade of dbf512: dbf512-90
// The choices of the 90 MHz grade (specification, part Speed grade
// dbf512-90, section RTL for 90 MHz).
package dbf512_grade;
  // in_ready from the input unit's registered state alone, so that in_valid
  // reaches no adder
  localparam bit READY_FROM_STATE = 1'b1;
endpackage
