// Configuration unit

module rxa_cfg_unit (
    input  wire        clk,
    input  wire        rst_n,

    // packets
    input  wire [31:0] cfg_in_data,
    input  wire        cfg_in_valid,
    input  wire        cfg_in_last,
    output wire        cfg_in_ready,
    output wire [31:0] cfg_out_data,
    output wire        cfg_out_valid,
    output wire        cfg_out_last,
    input  wire        cfg_out_ready,

    // settings
    output wire [2:0]  bifurcation,
    output wire [2:0]  link_shape,
    output wire [3:0]  reverse,
    output wire        link_cfg_changed,
    output wire [3:0]  soft_reset,
    output wire [3:0]  soft_reset_rise,
    output wire [3:0]  lock_count,
    output wire [7:0]  marker_interval,
    output wire [15:0] pol_override,
    output wire [15:0] pol_invert,

    // status and events
    input  wire [15:0] lane_lock,
    input  wire [3:0]  link_up,
    input  wire [3:0]  flit_lock,
    input  wire [3:0]  quad_in_reset,
    input  wire [3:0]  flush_event,
    input  wire [3:0]  drop_event,
    input  wire [3:0]  error_event,
    input  wire [3:0]  flit_lock_lost
);

    wire        cmd_write;
    wire        cmd_read;
    wire        cmd_error;
    wire [11:0] cmd_select;
    wire [31:0] cmd_data;
    wire        read_valid;
    wire [31:0] read_data;

    rxa_cfg_parser u_parser (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_data    (cfg_in_data),
        .in_valid   (cfg_in_valid),
        .in_last    (cfg_in_last),
        .in_ready   (cfg_in_ready),
        .out_data   (cfg_out_data),
        .out_valid  (cfg_out_valid),
        .out_last   (cfg_out_last),
        .out_ready  (cfg_out_ready),
        .cmd_write  (cmd_write),
        .cmd_read   (cmd_read),
        .cmd_error  (cmd_error),
        .cmd_select (cmd_select),
        .cmd_data   (cmd_data),
        .read_valid (read_valid),
        .read_data  (read_data)
    );

    rxa_cfg_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .cmd_write       (cmd_write),
        .cmd_read        (cmd_read),
        .cmd_error       (cmd_error),
        .cmd_select      (cmd_select),
        .cmd_data        (cmd_data),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .bifurcation     (bifurcation),
        .link_shape      (link_shape),
        .reverse         (reverse),
        .link_cfg_changed (link_cfg_changed),
        .soft_reset      (soft_reset),
        .soft_reset_rise (soft_reset_rise),
        .lock_count      (lock_count),
        .marker_interval (marker_interval),
        .pol_override    (pol_override),
        .pol_invert      (pol_invert),
        .lane_lock       (lane_lock),
        .link_up         (link_up),
        .flit_lock       (flit_lock),
        .quad_in_reset   (quad_in_reset),
        .flush_event     (flush_event),
        .drop_event      (drop_event),
        .error_event     (error_event),
        .flit_lock_lost  (flit_lock_lost)
    );

endmodule
