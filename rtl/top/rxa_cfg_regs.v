// Configuration registers

module rxa_cfg_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register access
    input  wire        cmd_write,
    input  wire        cmd_read,
    input  wire        cmd_error,
    input  wire [11:0] cmd_select,
    input  wire [31:0] cmd_data,
    output reg         read_valid,
    output reg  [31:0] read_data,

    // settings
    output reg  [2:0]  bifurcation,
    output reg  [2:0]  link_shape,
    output reg  [3:0]  reverse,
    output reg         link_cfg_changed,
    output reg  [3:0]  soft_reset,
    output reg  [3:0]  soft_reset_rise,
    output reg  [3:0]  lock_count,
    output reg  [7:0]  marker_interval,
    output reg  [15:0] pol_override,
    output reg  [15:0] pol_invert,

    // status and events
    input  wire [15:0] lane_lock,
    input  wire [3:0]  link_up,
    input  wire [3:0]  flit_lock,
    input  wire [3:0]  quad_in_reset,
    input  wire [3:0]  flush_event,
    input  wire [3:0]  drop_event,
    input  wire [3:0]  error_event,

    // left unloaded for the respin's sticky flag
    (* keep *)
    input  wire [3:0]  flit_lock_lost
);

    localparam SEL_LINK_CFG   = 1;
    localparam SEL_SOFT_RESET = 2;
    localparam SEL_RX_CFG     = 3;
    localparam SEL_POLARITY   = 4;
    localparam SEL_LINK_COUNT = 6;
    localparam SEL_CFG_ERRORS = 10;
    localparam SEL_EVENTS     = 11;

    localparam [31:0] BLOCK_ID = 32'h4D52_5841;

    wire [11:0] write_select = cmd_select & {12{cmd_write}};

    // Keep the bifurcation decoded as well, written in the same cycle, so that the link
    // control starts each cycle from registered link masks. Bit 0 is x16, bit 1 an x8
    // link 0 and bit 2 an x8 link 2.
    reg [2:0] shape_written;

    always @(*) begin
        case (cmd_data[2:0])
            3'd1: shape_written = 3'b110;
            3'd2: shape_written = 3'b010;
            3'd3: shape_written = 3'b100;
            3'd4: shape_written = 3'b000;
            default: shape_written = 3'b001;
        endcase
    end

    // Flag a changed link shape and a newly set soft reset in the cycle after the write,
    // from registers, so that the link control's flush decision takes no compare.
    wire link_cfg_write   = write_select[SEL_LINK_CFG];
    wire soft_reset_write = write_select[SEL_SOFT_RESET];

    always @(posedge clk) begin
        if (!rst_n) begin
            link_cfg_changed <= 1'b0;
            soft_reset_rise  <= 4'd0;
        end else begin
            link_cfg_changed <= link_cfg_write & ((cmd_data[2:0] != bifurcation) | (cmd_data[7:4] != reverse));
            soft_reset_rise  <= {4{soft_reset_write}} & cmd_data[3:0] & ~soft_reset;
        end
    end

    // write the settings
    reg [3:0] link_l0;

    always @(posedge clk) begin
        if (!rst_n) begin
            bifurcation     <= 3'd0;
            link_shape      <= 3'b001;
            reverse         <= 4'd0;
            link_l0         <= 4'd0;
            soft_reset      <= 4'd0;
            lock_count      <= 4'd4;
            marker_interval <= 8'd32;
            pol_override    <= 16'd0;
            pol_invert      <= 16'd0;
        end else begin
            if (write_select[SEL_LINK_CFG]) begin
                bifurcation <= cmd_data[2:0];
                link_shape  <= shape_written;
                reverse     <= cmd_data[7:4];
                link_l0     <= cmd_data[11:8];
            end
            if (write_select[SEL_SOFT_RESET]) begin
                soft_reset <= cmd_data[3:0];
            end
            if (write_select[SEL_RX_CFG]) begin
                lock_count      <= cmd_data[3:0];
                marker_interval <= cmd_data[15:8];
            end
            if (write_select[SEL_POLARITY]) begin
                pol_override <= cmd_data[15:0];
                pol_invert   <= cmd_data[31:16];
            end
        end
    end

    // count flushes, drops and malformed packets
    wire [15:0] flush_count [0:3];
    wire [15:0] drop_count [0:3];
    wire [15:0] error_count;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : link

            rxa_cfg_counter u_flush_count (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (write_select[SEL_LINK_COUNT + k]),
                .increment (flush_event[k]),
                .count     (flush_count[k])
            );

            rxa_cfg_counter u_drop_count (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (write_select[SEL_LINK_COUNT + k]),
                .increment (drop_event[k]),
                .count     (drop_count[k])
            );

        end
    endgenerate

    rxa_cfg_counter u_error_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (write_select[SEL_CFG_ERRORS]),
        .increment (cmd_error),
        .count     (error_count)
    );

    // collect events, cleared by a read
    (* keep *)
    wire events_read = cmd_read & cmd_select[SEL_EVENTS];

    reg [7:0] events;

    // An event in the cycle of the read stays set for the next read.
    always @(posedge clk) begin
        if (!rst_n) begin
            events <= 8'd0;
        end else begin
            events <= (events & {8{~events_read}}) | {drop_event, error_event};
        end
    end

    // Bit 8 reads a tie kept as the respin's provision for a sticky flit-lock-loss flag.
    wire events_spare;

    (* keep *)
    TIELOx1_ASAP7_75t_R u_events_spare_tie (
        .L (events_spare)
    );

    // select the read data
    wire [32 * 12 - 1:0] read_values = {
        {23'd0, events_spare, events},
        {16'd0, error_count},
        {drop_count[3], flush_count[3]},
        {drop_count[2], flush_count[2]},
        {drop_count[1], flush_count[1]},
        {drop_count[0], flush_count[0]},
        {4'd0, quad_in_reset, flit_lock, link_up, lane_lock},
        {pol_invert, pol_override},
        {16'd0, marker_interval, 4'd0, lock_count},
        {28'd0, soft_reset},
        {20'd0, link_l0, reverse, 1'b0, bifurcation},
        BLOCK_ID
    };

    reg [31:0] read_mux;
    integer    index;

    always @(*) begin
        read_mux = 32'd0;
        for (index = 0; index < 12; index = index + 1) begin
            read_mux = read_mux | (read_values[32 * index +: 32] & {32{cmd_select[index]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_data  <= 32'd0;
        end else begin
            read_valid <= cmd_read;
            if (cmd_read) begin
                read_data <= read_mux;
            end
        end
    end

endmodule
