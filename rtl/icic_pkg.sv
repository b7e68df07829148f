// Shared sizes and number formats of the Scilly-ICIC detector.
package icic_pkg;

  // BAND
  parameter int Q = 1;                          // ICI neighbours on each side
  parameter int P = 2 * Q;                      // bandwidth of the Gram matrix
  parameter int TAPS = 2 * Q + 1;               // taps per antenna in a band column
  parameter int ANTENNAS = 2;

  // WINDOWS
  parameter int WINDOW = 256;
  parameter int STEP = 224;
  parameter int OVERLAP = WINDOW - STEP;
  parameter int GUARD = OVERLAP / 2;            // tones dropped at an inner window edge
  parameter int SLOT = 7;                       // cycles per tone in a factor lane
  parameter int TONE_BITS = 12;
  parameter int MAX_TONES = 3300;
  parameter int MIN_TONES = 64;

  // PORT FORMATS (fraction bits in the comment)
  parameter int Y_W = 16;                       // received tone, frac 12
  parameter int CH_W = 12;                      // channel mean and slope, frac 10
  parameter int OUT_LLR_W = 6;
  parameter int LLR_PER_BEAT = 8;

  // BAND COLUMN
  parameter int TAP_W = (Q == 1) ? 20 : 12;     // frac TAP_W - 2
  parameter int TAP_FRAC = TAP_W - 2;
  parameter int COLUMN_W = ANTENNAS * TAPS * 2 * TAP_W;
  parameter int GAMMA_FRAC = 12;                // leakage coefficient 1/(2 pi d)

  // GRAM ROW
  parameter int A_W = 24;                       // frac 16
  parameter int A_FRAC = 16;
  parameter int B_W = 24;                       // frac 16
  parameter int B_FRAC = 16;

  // FACTOR STORE WORD
  parameter int RM_W = 16;                      // reciprocal mantissa, value RM / 2^16, RM >= 2^15
  parameter int RE_W = 6;                       // reciprocal exponent, signed
  parameter int L_W = (Q == 1) ? 18 : 10;       // frac L_W - 3
  parameter int L_FRAC = L_W - 3;
  parameter int Z_W = (Q == 1) ? 17 : 13;       // frac Z_W - 5
  parameter int Z_FRAC = Z_W - 5;
  parameter int FACTOR_W = RM_W + RE_W + 2 * Z_W + P * 2 * L_W;

  // SOFT STORE WORD
  parameter int M_W = 12;                       // soft mean, frac 10
  parameter int M_FRAC = 10;
  parameter int VC_W = 8;                       // variance code, v = code / 256

  // EXTRINSIC OUTPUT
  parameter int XE_W = 16;                      // extrinsic mean, frac 12
  parameter int XE_FRAC = 12;
  parameter int PE_W = 16;                      // extrinsic precision 1/v, frac 6
  parameter int PE_FRAC = 6;
  parameter int LLR_W = 12;                     // internal LLR in nats, frac 4
  parameter int LLR_FRAC = 4;

  // UNIT TAGS
  parameter int TAG_W = 16;                     // low 8 bits are the tone's local index

  // CONFIGURATION
  parameter int NOISE_W = 16;                   // sigma^2, frac 16
  parameter int NOISE_MIN = 16;
  parameter int SYMBOL_W = 4;

  typedef enum logic [1:0] {
    MOD_QPSK = 2'd0,
    MOD_QAM16 = 2'd1,
    MOD_QAM64 = 2'd2,
    MOD_QAM256 = 2'd3
  } modulation_t;

  typedef struct packed {
    logic [TONE_BITS-1:0] tones;
    modulation_t modulation;
    logic [NOISE_W-1:0] noise;
    logic [VC_W-1:0] var_floor;
    logic [7:0] llr_scale;
  } config_t;

  typedef struct packed {
    logic [SYMBOL_W-1:0] symbol;
    logic first;                                // first window of the symbol
    logic last;                                 // last window of the symbol
    logic [7:0] deliver_begin;                  // first local tone sent to the egress
    logic [7:0] deliver_end;                    // last local tone sent to the egress
    config_t settings;                          // noise and floor already clamped
  } window_info_t;

endpackage
