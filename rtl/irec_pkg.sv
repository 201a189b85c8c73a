// =============================================================================
// irec_pkg.sv         Lane count and shared types
// =============================================================================

package irec_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES         = 4;
  localparam int SAMPLE_BITS   = 10;
  localparam int RESIDUAL_BITS = 16;
  localparam int REF_LOWER     = 66;
  localparam int REF_UPPER     = 128;
  localparam int REF_CORNER    = REF_LOWER;
  localparam int REF_SIZE      = REF_LOWER + 1 + REF_UPPER;
  localparam int PRED_LATENCY  = 6;
  localparam int SEGMENT_BITS  = $clog2(64 / LANES);
  localparam int SEGMENT_LINES = (LANES == 8) ? 2 : 1;
  localparam int RLINE_DEPTH   = 16;
  localparam int OUTPUT_TILES  = 3;

  // ---------------------------------------------------------------------------
  // Revision
  // ---------------------------------------------------------------------------

  // Each bit of the metal revision is a kept tie cell in irec_registers, so
  // a metal-only change can rewire it.
  localparam logic [7:0] REVISION_BASE  = 8'h13;
  localparam logic [7:0] REVISION_METAL = 8'h00;

  typedef logic [SAMPLE_BITS-1:0]   sample_t;
  typedef logic [RESIDUAL_BITS-1:0] residual_t;

  // ---------------------------------------------------------------------------
  // Job parameters, carried with every segment
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0] mode;             // AVS3 luma intra mode
    logic [2:0] log2_width;       // job width, log2 (2 to 6)
    logic [2:0] log2_height;      // job height, log2 (2 to 6)
    logic       by_columns;       // lines are columns
    logic       ipf;              // intra prediction filter on
    logic       left_available;   // any left sample came from the picture
    logic       above_available;  // any above sample came from the picture
    logic       first_of_cu;
    logic       last_of_cu;
  } job_t;

  typedef struct packed {
    job_t       job;
    logic [5:0] line;             // first line of the segment
    logic [SEGMENT_BITS-1:0] segment;   // segment of LANES within the line
    logic       last_of_job;      // last segment of the job
  } segment_t;

  // ---------------------------------------------------------------------------
  // Residual allocation entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       picture_start;
    logic [3:0] picture;          // picture number, with picture_start
    logic [2:0] log2_width;       // CU size, log2
    logic [2:0] log2_height;
    logic [2:0] split;
    logic [3:0] by_columns;       // one bit per job
  } alloc_t;

  // ---------------------------------------------------------------------------
  // Events for the register bank
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       illegal_field;
    logic       reserved_kind;
    logic       marker;
    logic       picture_mismatch;
    logic       picture_start;
    logic       cu_done;
    logic       turnaround_valid;
    logic [7:0] turnaround;
    logic       active;
    logic       aligning;
  } events_t;

endpackage
