// ondatra_chest shared types

package ondatra_pkg;

  // configuration set, as committed and applied
  typedef struct packed {
    logic [2:0]  dmrs_count;
    logic [1:0]  ref_index;
    logic        comb;
    logic [15:0] dmrs_pos;
    logic        group_two;
    logic [3:0]  beam_count;
    logic [63:0] slope_weight;
    logic [63:0] icpt_weight;
    logic [15:0] noise_one;
    logic [15:0] noise_min;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);
  localparam int PILOTS = 396;
  localparam int BEATS_PER_SYMBOL = 396;
  localparam int SLOT_SYMBOLS = 14;
  localparam int LANES = 4;
  localparam int EGRESS_DEPTH = 24;

endpackage
