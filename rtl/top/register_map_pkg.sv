// Field layout of the configuration and status registers.
package register_map_pkg;

    typedef struct packed {
        logic [63:0] header;
        logic [15:0] match_window;
        logic [7:0]  match_settle;
        logic [5:0]  match_threshold;
        logic [5:0]  acq_min_valid;
        logic [3:0]  acq_rp_shift;
        logic [3:0]  acq_rounds;
        logic [23:0] freq_init;
        logic        continuous;
        logic        track_enable;
        logic        match_enable;
        logic        enable;
    } config_t;

    // Same field order as config_t
    localparam config_t CONFIG_RESET = {
        64'h0,
        16'h0400,
        8'h04,
        6'h1C,
        6'h08,
        4'h5,
        4'h3,
        24'h0,
        4'h0
    };

    typedef struct packed {
        logic        bist_done;
        logic        bist_running;
        logic [12:0] bist_fail;
        logic [23:0] freq;
        logic [7:0]  peak_bin;
        logic [7:0]  rounds;
        logic        matched;
        logic [1:0]  k;
        logic [1:0]  m;
        logic [2:0]  state;
        logic [15:0] quad;       // QUAD register image
        logic [63:0] phase;      // PHASE0 to PHASE3 images, 16 bits each
    } status_t;

endpackage
