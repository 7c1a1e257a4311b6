// Sizes, formats and internal record types of the channel estimator.
package chest_pkg;

  // SIZES
  localparam int TRACKS = 12;             // tracks per context, 12 to 20
  localparam int CONTEXTS = 4;
  localparam int ANTENNAS = 8;
  localparam int SLOTS = 8;               // profile ring slots per context
  localparam int WINDOW = 32;             // delay bins kept per antenna
  localparam int POINTS = 256;            // transform size
  localparam int MAX_SC = 240;            // estimates per antenna at 40 PRB

  localparam int TRACK_INDEX_W = $clog2(TRACKS);
  localparam int TAP_COUNT_W = $clog2(TRACKS + 1);
  localparam int TRACK_WORDS = CONTEXTS * TRACKS;
  localparam int TRACK_MACROS = (TRACK_WORDS > 64) ? 2 : 1;

  // FORMATS
  localparam int SAMPLE_W = 16;           // I and Q, two's complement Q1.15
  localparam int GAIN_W = 12;             // I and Q, two's complement Q1.11
  localparam int PHASE_W = 16;            // full turn = 2^16
  localparam int BIN_W = 5;
  localparam int COUNT_W = 9;             // estimates in a frame, 0..256

  // Track store word, 256 bits: one track of one context
  localparam int TW_VALID = 0;
  localparam int TW_DELAY = 1;            // [5:1]
  localparam int TW_PRESENCE = 6;         // [13:6], bit 6 = latest occasion
  localparam int TW_SLOPE = 14;           // [29:14]
  localparam int TW_GAINS = 30;           // antenna a: I at [30+24a+23 -: 12], Q at [30+24a+11 -: 12]

  // Frame tag, carried through the transform with every frame
  typedef struct packed {
    logic                 forward;        // 1 = reconstruction frame
    logic [1:0]           occasion;       // occasion sequence number, modulo 4
    logic [2:0]           frame;          // frame index in the occasion
    logic                 last_frame;     // last frame of the occasion
    logic [2:0]           antenna;        // antenna tag of the frame's estimates
    logic [1:0]           context_tag;    // context tag of the frame's estimates
    logic [COUNT_W-1:0]   count;          // estimates in the frame; 0 marks an end-of-occasion frame
    logic [1:0]           region_context; // profile region written by this frame
    logic [2:0]           region_slot;
  } frame_tag_t;

  // Per-frame tags kept for reconstruction
  typedef struct packed {
    logic [2:0]           antenna;
    logic [1:0]           context_tag;
    logic [COUNT_W-1:0]   count;
  } frame_info_t;

  // Occasion record, written by the intake, complete once the occasion's input has ended
  typedef struct packed {
    logic                 bundled;        // bundled descriptor and no mismatch: tracks and history are updated
    logic                 mismatch;
    logic [1:0]           context_id;     // descriptor context
    logic [7:0]           subcarriers;    // descriptor estimates per antenna
    logic [3:0]           frames;         // 1..8
    logic [1:0]           region_context;
    logic [2:0]           region_slot;
    logic [3:0]           history;        // valid ring occasions including this one, 1..8
    logic [3:0]           gate;           // association gate width, bins
    logic                 narrow_missed;  // reserved enable, always 0 in revision A
    logic [7:0]           threshold;      // detection threshold, unsigned 4.4
    frame_info_t [ANTENNAS-1:0] frame_info;
  } occasion_t;

endpackage
