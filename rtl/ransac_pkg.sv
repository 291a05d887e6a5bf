// Shared sizes and constants of the verifier.
package ransac_pkg;

  localparam int LANES = 8;             // scoring lanes, 6 to 10
  localparam int BANKS = 8;
  localparam logic [5:0] NODE_ID = 6'd5;

endpackage
