// Shared widths, configuration set and pipeline tag of the reprojection engine.
package reproject_pkg;

  localparam int PHASE_W = 24;   // phase, fraction of a turn
  localparam int STEP_W  = 32;   // phase step, 8 bits below the phase
  localparam int COORD_W = 13;   // output frame or face coordinate
  localparam int UNIT_W  = 18;   // Q1.16 unit values (sine, tangent, direction)
  localparam int DIR_W   = 20;   // rotated direction component
  localparam int POS_W   = 20;   // face position in 1/64 pixel
  localparam int ROT_W   = 18;   // orientation coefficient
  localparam int PIXEL_W = 32;

  localparam int LATENCY = 34;   // coordinate register to output pixel register

  // FRAME CONFIGURATION
  typedef struct packed {
    logic                  out_eac;         // 0 ERP output, 1 EAC output
    logic [12:0]           in_face_size;
    logic [39:5]           in_base;
    logic [23:5]           in_stride;
    logic [31:5]           in_plane_stride;
    logic [39:6]           out_base;
    logic [23:6]           out_stride;
    logic [39:2]           grad_base;
    logic [7:0]            out_tiles_x;
    logic [7:0]            out_tiles_y;
    logic [6:0]            out_face_tiles;
    logic [7:0]            win_x0;
    logic [7:0]            win_y0;
    logic [7:0]            win_cols;
    logic [7:0]            win_rows;
    logic [STEP_W-1:0]     step_x;
    logic [PHASE_W-1:0]    start_x;
    logic [STEP_W-1:0]     step_y;
    logic [PHASE_W-1:0]    start_y;
    logic [8:0][ROT_W-1:0] rot;             // row-major, rot[3*r+c]
    logic [23:0]           fp_lon;
    logic [23:0]           fp_lat;
  } frame_cfg_t;

  // PIPELINE TAG OF A SLOT
  typedef struct packed {
    logic               probe;       // probe slot, no output
    logic               mark;        // latency monitor's marked pair
    logic               row_last;    // last slot of a block row
    logic               block_last;  // last slot of a block
    logic               tile_last;   // last slot of an encoder tile
    logic               frame_last;  // last slot of the frame
    logic [COORD_W-1:0] x;           // frame column of lane 0
    logic [COORD_W-1:0] y;           // frame row
  } slot_tag_t;

endpackage
