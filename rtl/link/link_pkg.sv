// ============================================================================
// link_pkg.sv : link receiver internal types
// ============================================================================

package link_pkg;

  // ==========================================================================
  // Back-channel bundle, held in the core domain
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  id;
    logic [7:0]  kind;
    logic [7:0]  epoch;
    logic [63:0] acknowledged;
    logic [15:0] credit;
  } link_bundle_t;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int          MARKER_TIMEOUT = 8192;    // core cycles
  localparam int          TRAIN_WORDS    = 4;       // paired words before a frame may start
  localparam logic [15:0] CREDIT         = 16'd127; // every message, one slot kept free

endpackage
