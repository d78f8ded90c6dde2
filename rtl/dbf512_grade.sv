// Speed grade of dbf512
// The choices that differ between the grades of dbf512. Each grade's design
// file lists one file that holds this package: this one for the 80 MHz grade
// of release 1.0.
package dbf512_grade;
  // in_ready from the input unit's registered state alone
  localparam bit READY_FROM_STATE = 1'b0;
endpackage
