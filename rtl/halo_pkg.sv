// Halo relay shared definitions

package halo_pkg;

  // geometry
  localparam int COORD_W    = 24;
  localparam int BOX_LOG2   = 22;
  localparam int BOX_EDGE   = 1 << BOX_LOG2;
  localparam int HALO_WIDTH_DEFAULT = 838861;  // L/5 rounded up

  localparam int FACES      = 6;
  localparam int STEP_W     = 16;

  // record layout
  localparam int REC_W      = 108;

  typedef logic [REC_W-1:0] record_t;

  typedef enum logic [1:0] {
    KIND_IDLE  = 2'd0,
    KIND_ATOM  = 2'd1,
    KIND_BEGIN = 2'd2,
    KIND_END   = 2'd3
  } kind_t;

  localparam int KIND_MSB   = 107;
  localparam int X_LSB      = 82;
  localparam int Y_LSB      = 58;
  localparam int Z_LSB      = 34;
  localparam int INDEX_LSB  = 12;
  localparam int INDEX_W    = 22;
  localparam int TYPE_LSB   = 4;
  localparam int TYPE_W     = 8;
  localparam int FLAGS_LSB  = 0;
  localparam int FLAGS_W    = 4;

  // control record layout (begin and end)
  localparam int STEP_LSB   = 90;
  localparam int COUNT_LSB  = 74;
  localparam int COUNT_W    = 16;
  localparam int SUM_LSB    = 42;
  localparam int SUM_W      = 32;
  localparam int WIDTH_LSB  = 18;
  localparam int STATUS_W   = 18;
  localparam int TRAILER_STATUS_W = 42;

  // close record status bits
  localparam int CLOSE_INCOMPLETE = 0;

  // trailer status bits
  localparam int TS_INCOMPLETE     = 0;
  localparam int TS_BROKEN_LSB     = 1;
  localparam int TS_OVERFLOW_LSB   = 7;
  localparam int TS_TIMEOUT_LSB    = 13;
  localparam int TS_FACE_BAD_LSB   = 19;
  localparam int TS_HOME_COUNT     = 25;
  localparam int TS_HOME_SUM       = 26;
  localparam int TS_HOME_ECC       = 27;
  localparam int TS_CORE_RESET     = 28;
  localparam int TS_PROTOCOL       = 29;
  localparam int TS_BUS_ALIGN      = 30;
  localparam int TS_WIDTH_CHANGE   = 31;

  // home end-record status bits, as broadcast to the filters
  localparam int HS_INCOMPLETE     = 0;
  localparam int HS_COUNT          = 1;
  localparam int HS_SUM            = 2;
  localparam int HS_ECC            = 3;
  localparam int HS_BUS_ALIGN      = 4;
  localparam int HS_PROTOCOL       = 5;  // a lost step merged with a break in the step numbers

  // compute bus idle slot
  localparam logic [35:0] SYNC_BEAT0 = 36'h0_5A3C_96E1;
  localparam logic [35:0] SYNC_BEAT1 = 36'hC_3A5_F00F;
  localparam logic [35:0] SYNC_BEAT2 = 36'h6_1E2D_4B78;

  // Field accessors read a slice of a whole record, so the rest is unused by design.
  /* verilator lint_off UNUSEDSIGNAL */

  // face numbering
  function automatic int face_axis(input int face);
    return face / 2;
  endfunction

  function automatic bit face_positive(input int face);
    return face[0];
  endfunction

  function automatic int face_opposite(input int face);
    return face ^ 1;
  endfunction

  // field access
  function automatic kind_t rec_kind(input record_t r);
    return kind_t'(r[KIND_MSB -: 2]);
  endfunction

  function automatic logic signed [COORD_W-1:0] rec_coord(input record_t r, input int axis);
    case (axis)
      0:       return r[X_LSB +: COORD_W];
      1:       return r[Y_LSB +: COORD_W];
      default: return r[Z_LSB +: COORD_W];
    endcase
  endfunction

  function automatic logic [STEP_W-1:0] rec_step(input record_t r);
    return r[STEP_LSB +: STEP_W];
  endfunction

  function automatic logic [COUNT_W-1:0] rec_count(input record_t r);
    return r[COUNT_LSB +: COUNT_W];
  endfunction

  function automatic logic [SUM_W-1:0] rec_sum(input record_t r);
    return r[SUM_LSB +: SUM_W];
  endfunction

  function automatic logic [COORD_W-1:0] rec_width(input record_t r);
    return r[WIDTH_LSB +: COORD_W];
  endfunction

  function automatic logic [STATUS_W-1:0] rec_status(input record_t r);
    return r[STATUS_W-1:0];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // build a control record
  function automatic record_t make_control(input kind_t kind,
                                           input logic [STEP_W-1:0] step,
                                           input logic [COUNT_W-1:0] count,
                                           input logic [SUM_W-1:0] sum,
                                           input logic [COORD_W-1:0] width,
                                           input logic [STATUS_W-1:0] status);
    record_t r;
    r = '0;
    r[KIND_MSB -: 2] = kind;
    r[STEP_LSB +: STEP_W] = step;
    r[COUNT_LSB +: COUNT_W] = count;
    r[SUM_LSB +: SUM_W] = sum;
    r[WIDTH_LSB +: COORD_W] = width;
    r[STATUS_W-1:0] = status;
    return r;
  endfunction

  // step checksum term of one atom record
  function automatic logic [SUM_W-1:0] rec_sum_term(input record_t r);
    return SUM_W'(r[26:0]) + SUM_W'(r[53:27]) + SUM_W'(r[80:54]) + SUM_W'(r[107:81]);
  endfunction

endpackage
