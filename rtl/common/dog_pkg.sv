// ============================================================================
// dog_pkg.sv                 Shared record layouts and channel codes
// ============================================================================

package dog_pkg;

  // Tile geometry
  localparam int STRIPES          = 4;
  localparam int STRIPE_CELLS_X   = 32;
  localparam int TILE_CELLS_Y     = 64;
  localparam int STRIPE_CELLS     = STRIPE_CELLS_X * TILE_CELLS_Y;
  localparam int STRIPE_SLOTS     = 1024;
  localparam int TILE_PARTICLES   = 3072;
  localparam int POS_FRACTION     = 7;

  // Particle record
  localparam int P_X_LSB          = 0;
  localparam int P_Y_LSB          = 14;
  localparam int P_VX_LSB         = 28;
  localparam int P_VY_LSB         = 38;
  localparam int P_WEIGHT_LSB     = 48;
  localparam int P_VALID_BIT      = 60;
  localparam int P_EXIT_WEST_BIT  = 61;
  localparam int P_EXIT_EAST_BIT  = 62;
  localparam int P_NEWBORN_BIT    = 63;

  // Cell record
  localparam int C_OCC_LSB        = 0;
  localparam int C_FREE_LSB       = 12;
  localparam int C_SHARE_LSB      = 24;

  // Measurement
  localparam int M_OCC_LSB        = 0;
  localparam int M_FREE_LSB       = 8;

  // Channel flit kinds
  localparam logic [2:0] KIND_MARK     = 3'd0;
  localparam logic [2:0] KIND_CONFIG   = 3'd1;
  localparam logic [2:0] KIND_PARTICLE = 3'd2;
  localparam logic [2:0] KIND_MASS     = 3'd3;
  localparam logic [2:0] KIND_MEASURE  = 3'd4;
  localparam logic [2:0] KIND_NORM     = 3'd5;
  localparam logic [2:0] KIND_COUNT    = 3'd6;
  localparam logic [2:0] KIND_LEAVER   = 3'd7;

  // Channel and link depths
  localparam int CHANNEL_DEPTH    = 8;
  localparam int EXCHANGE_DEPTH   = 8;
  localparam int EXCHANGE_GROUP   = 16;

  // Configuration flit fields
  localparam int F_SEED_LSB       = 0;
  localparam int F_POS_SHIFT_LSB  = 32;
  localparam int F_VEL_SHIFT_LSB  = 36;
  localparam int F_BIRTH_SHIFT_LSB = 40;
  localparam int F_P_BIRTH_LSB    = 44;
  localparam int F_DECAY_LSB      = 52;
  localparam int F_TILE_SEQ_LSB   = 60;
  localparam int F_STRIPE_LSB     = 76;
  localparam int F_COUNT_LSB      = 78;

  // Quota flit fields
  localparam int Q_QUOTA_LSB      = 0;
  localparam int Q_SCALE_LSB      = 16;
  localparam int Q_UNIT_LSB       = 48;

  // Count flit fields
  localparam int N_DRAWN_LSB      = 0;
  localparam int N_DISCARD_LSB    = 16;

endpackage
