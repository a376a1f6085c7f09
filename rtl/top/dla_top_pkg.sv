// Top-level register bundles

package dla_top_pkg;

  // Configuration sent from the AHB registers to the core domain
  typedef struct packed {
    logic [3:0] retrain;
    logic [7:0] open_syncs;
    logic [4:0] win_hi;
    logic [4:0] win_lo;
    logic [3:0] margin;
    logic [8:0] target;
    logic [7:0] arrival_bound;
    logic [7:0] frame_k;
    logic       auto_retrain;
    logic       rate_half;
    logic [3:0] link_en;
    logic       enable;
  } dla_config_t;

  // Per-link status, as LINK_STATUS, LINK_TRAIN and LINK_TRACK show it
  typedef struct packed {
    logic [8:0] mesh_arrival;
    logic [4:0] occupancy;
    logic [6:0] pad;
    logic [7:0] release_offset;
    logic [7:0] arrival;
    logic [7:0] flags;
    logic       open;
    logic       lock;
    logic [3:0] state;
  } dla_link_status_t;

  // Status snapshot sent from the core domain to the AHB registers
  typedef struct packed {
    dla_link_status_t [3:0] link;
    logic [8:0]             spread;
    logic                   off_period;
    logic [15:0]            sync_count;
    logic                   sync_err_event;
    logic [3:0]             link_up_event;
    logic [3:0]             link_err_event;
    logic                   config_valid;
  } dla_status_t;

  // Sequencer states, as LINK_STATUS.STATE reads them
  typedef enum logic [3:0] {
    STATE_IDLE         = 4'd0,
    STATE_RESET        = 4'd1,
    STATE_LOCK_WAIT    = 4'd2,
    STATE_MEASURE      = 4'd3,
    STATE_REARM        = 4'd4,
    STATE_RELEASE_WAIT = 4'd5,
    STATE_OPEN_WAIT    = 4'd6,
    STATE_RUN          = 4'd7,
    STATE_FAIL         = 4'd8
  } dla_link_state_t;

endpackage
