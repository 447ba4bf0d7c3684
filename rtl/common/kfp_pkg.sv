// ----------------------------------------------------------------------------
// kfp_pkg.sv : shared sizes and record fields
// ----------------------------------------------------------------------------
package kfp_pkg;

  // Sizing
  localparam int NSUB         = 3;
  localparam int LANES        = 4;
  localparam int TRACE_WIDTH  = 20;
  localparam int WF_WIDTH     = 16;
  localparam int RECORD_WIDTH = 172;

  // Sub-ray record fields
  localparam int REC_EMPTY = 0;
  localparam int REC_IX    = 1;
  localparam int REC_IY    = 5;
  localparam int REC_IZ    = 9;
  localparam int REC_MX    = 13;
  localparam int REC_MY    = 14;
  localparam int REC_MZ    = 15;
  localparam int REC_NX    = 16;
  localparam int REC_NY    = 36;
  localparam int REC_NZ    = 56;
  localparam int REC_DX    = 76;
  localparam int REC_DY    = 96;
  localparam int REC_DZ    = 116;
  localparam int REC_TOUT  = 136;
  localparam int REC_WF    = 156;

  // Scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS  = 5;

endpackage
