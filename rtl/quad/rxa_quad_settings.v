// Receive settings bundle

module rxa_quad_settings (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       soft_reset,
    input  wire [3:0] lock_count_in,
    input  wire [7:0] marker_interval_in,
    input  wire [3:0] pol_override_in,
    input  wire [3:0] pol_invert_in,
    input  wire       rx_clk,
    input  wire       rx_rst_n,
    output reg  [3:0] lock_count,
    output reg  [7:0] marker_interval,
    output reg  [3:0] pol_override,
    output reg  [3:0] pol_invert
);

    reg [19:0] core_bundle;

    // load while the receive domain is held in reset
    always @(posedge core_clk) begin
        if (!core_rst_n || soft_reset) begin
            core_bundle <= {lock_count_in, marker_interval_in, pol_override_in, pol_invert_in};
        end
    end

    // copy into the receive domain during its reset
    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            {lock_count, marker_interval, pol_override, pol_invert} <= core_bundle;
        end
    end

    // Check that the core copy never moves while the receive domain runs. The bundle
    // crosses without synchronizers.
    settings_static : assert property (
        @(posedge rx_clk) disable iff (!rx_rst_n)
        {lock_count, marker_interval, pol_override, pol_invert} == core_bundle
    );

endmodule
