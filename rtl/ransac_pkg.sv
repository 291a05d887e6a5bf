// Shared sizes and constants of the verifier.
package ransac_pkg;

  localparam int LANES = 6;             // scoring lanes, 6 to 10, set from the placed count
  localparam int BANKS = 8;
  localparam logic [5:0] NODE_ID = 6'd5;

endpackage
