// Shared types, formats and register addresses of allalin-itm
package itm_pkg;

  // Channel count and pixel formats
  localparam int CHANNELS = 4;

  // LF15: unsigned float, e[14:10] m[9:0], value 2**(e-25) * (1 + m/1024), e == 0 is zero.
  // 1.0 is SDR nominal white before tone expansion and HDR reference white (203 cd/m2) after it.
  localparam int LF_BITS = 15;
  localparam int LF_EXP_BIAS = 25;
  typedef logic [14:0] lf15_t;

  // LOG16: log2 of an LF15 value, signed Q5.10. Zero light reads as -25.0.
  typedef logic signed [15:0] log16_t;
  localparam log16_t LOG16_FLOOR = -16'sd25600;

  // Base-layer loop format: signed Q5.7 (1/128 stop)
  typedef logic signed [12:0] logh_t;

  // Range table (phi): 2048 entries of signed 12-bit in LOG16 units, indexed by d in
  // loop steps (1/128 stop), -1024..1023
  localparam int PHI_ENTRIES = 2048;
  localparam int PHI_W = 576;              // support: phi(d) == 0 for abs(d) > PHI_W
  localparam int PHI_M = 192;              // bound in loop steps: abs(phi(d)) <= 8 * PHI_M LOG16
  localparam int PHI_ENTRY_MAX = 8 * PHI_M;
  localparam int PHI_DX_SAT = PHI_W + PHI_M + 1;
  localparam int PHI_RISE = 7;            // largest rise phi(d) - phi(d - 1), LOG16

  // Tone curve: 1024 entries of signed Q5.10 boost
  localparam int CURVE_ENTRIES = 1024;

  // Raster flags, valid on every processing clock
  typedef struct packed {
    logic frame;    // first active pair of a frame
    logic line;     // first active pair of a line
    logic last;     // last active pair of a line
    logic active;   // pair carries active picture
    logic vblank;   // pair lies in a line outside the active lines
  } raster_t;

  // 4:4:4 Y'CbCr pair, 10-bit narrow range
  typedef struct packed {
    logic [1:0][9:0] y;
    logic [1:0][9:0] cb;
    logic [1:0][9:0] cr;
  } yuv444_pair_t;

  // 4:2:2 Y'CbCr pair: Y0 Y1 with one Cb and one Cr, 10-bit narrow range
  typedef struct packed {
    logic [1:0][9:0] y;
    logic [9:0]      cb;
    logic [9:0]      cr;
  } yuv422_pair_t;

  // Channel bus between linearize, base layer and tone expansion
  typedef struct packed {
    raster_t                r;
    logic [1:0][2:0][14:0]  rgb;       // linear R, G, B per pixel, LF15
    logic [1:0][15:0]       logy;      // log2 luminance per pixel, LOG16
    logic [1:0][15:0]       base;      // base layer at this pixel, LOG16
    logic                   base_ok;   // base layer of the previous frame is valid
  } chan_bus_t;

  // Curve parameters from highlight statistics, held for one frame
  typedef struct packed {
    logic [15:0] knee;   // LOG16
    logic [15:0] peak;   // LOG16
    logic [15:0] mean;   // LOG16
    logic        valid;
  } curve_param_t;

  // Lock states
  typedef enum logic [1:0] {
    LOCK_LOST      = 2'd0,
    LOCK_SEARCHING = 2'd1,
    LOCK_LOCKED    = 2'd2
  } lock_state_t;

  // Register bus outcome codes
  typedef enum logic [2:0] {
    RB_OK        = 3'd0,
    RB_DECODE    = 3'd1,   // no register at this address
    RB_UNKNOWN   = 3'd2,   // target reset cut the request off
    RB_NOT_READY = 3'd3,   // target in reset, request not issued
    RB_REJECTED  = 3'd4    // write to a read-only register or a live table half
  } rb_status_t;

  // Register map (17-bit word address)
  localparam logic [16:0] RA_HOST_BASE   = 17'h00000;   // host domain
  localparam logic [16:0] RA_SDRAM_BASE  = 17'h00100;   // sdram domain
  localparam logic [16:0] RA_VOUT_BASE   = 17'h00200;   // vout domain
  localparam logic [16:0] RA_PROC_BASE   = 17'h00300;   // proc domain, global
  localparam logic [16:0] RA_I2C_BASE    = 17'h00400;   // host domain, I2C master
  localparam logic [16:0] RA_VIN_BASE    = 17'h01000;   // + c * 'h100, vin[c] domain
  localparam logic [16:0] RA_CHAN_BASE   = 17'h02000;   // + c * 'h100, proc domain
  localparam logic [16:0] RA_HIST_BASE   = 17'h03000;   // + c * 'h100, proc domain, histogram bins
  localparam logic [16:0] RA_CURVE_BASE  = 17'h08000;   // + c * 'h2000, idle half of tone curve
  localparam logic [16:0] RA_PHI_BASE    = 17'h09000;   // + c * 'h2000, idle half of range table

  // Packet format
  localparam logic [15:0] PKT_SYNC       = 16'hA5C3;
  localparam logic [3:0]  PT_REG_WRITE   = 4'd1;
  localparam logic [3:0]  PT_REG_READ    = 4'd2;
  localparam logic [3:0]  PT_REG_ACK     = 4'd3;
  localparam logic [3:0]  PT_CONTROL     = 4'd4;
  localparam logic [3:0]  PT_STATUS      = 4'd5;
  localparam logic [3:0]  PT_INTERRUPT   = 4'd6;
  localparam logic [3:0]  Q_REGISTER     = 4'd0;
  localparam logic [3:0]  Q_CURVE        = 4'd1;
  localparam logic [3:0]  Q_STATS        = 4'd2;
  localparam logic [3:0]  Q_INTERRUPT    = 4'd3;

endpackage
