// tonatiuh-ibc shared types
package tonatiuh_pkg;

  // block position in coding order
  typedef struct packed {
    logic       parity;
    logic [5:0] ctu_y;
    logic [5:0] ctu_x;
    logic [2:0] blk_y;
    logic [2:0] blk_x;
  } blk_pos_t;

  // slot tag of the reconstructed-block map
  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [5:0] ctu_y;
    logic [5:0] ctu_x;
  } slot_tag_t;

  // frame configuration sampled at a frame start
  typedef struct packed {
    logic [6:0] width_ctus;
    logic [8:0] height_blocks;
    logic [5:0] start_ctu_row;
  } frame_cfg_t;

  // result word of the vector port
  typedef struct packed {
    logic        found;
    logic        text;
    logic [13:0] sad;
    logic [7:0]  dy;
    logic [7:0]  dx;
  } result_t;

endpackage
