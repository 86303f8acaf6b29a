`timescale 1ns / 1ps

package reset_ports_pkg;

    // Every output of the partition but scan_out, which is free in func, with the value it must
    // show from R2 through the cycle that starts at E3
    localparam int PORTS = 21;

    localparam string PORT_NAMES [PORTS] = '{
        "fe_dfe_tap", "fe_slicer_ref", "fe_ctle", "fe_pi_code", "lk_data", "lk_k", "lk_valid", "lk_aligned",
        "lk_err", "es_busy", "es_done", "es_rd_valid", "es_rd_data", "sts_tap", "sts_ref", "sts_ctle", "sts_pi",
        "sts_freq", "sts_timing_lock", "sts_align_offset", "sts_err_count"
    };

    localparam bit [31:0] RESET_VALUES [PORTS] = '{
        0, 32, 8, 0, 0, 0, 0, 0,
        0, 0, 0, 0, 0, 0, 32, 8, 0,
        0, 0, 0, 0
    };

    typedef logic [31:0] port_values_t [PORTS];

endpackage
