// Configuration copy from the ring registers to the core shadows.
module config_crossing
    import register_map_pkg::*;
(
    input  logic    ring_clk,
    input  logic    ring_rst_n,            // synchronized ring reset, also sent to the core
    input  config_t ring_config,
    input  logic    ring_config_written,
    input  logic    ring_bist_start,

    input  logic    clk,
    input  logic    rst_n,
    input  logic    hold,                  // memory test: a reload follows its end
    output config_t core_config,
    output logic    loaded,                // shadows were copied since the last reset or memory test
    output logic    bist_start
);

    // RING SIDE
    config_t held_config;                  // stable while a copy crosses
    logic    request_toggle;
    logic    acknowledge_sync;
    logic    reload_sync;
    logic    copy_pending;
    logic    copy_start;
    logic    bist_toggle;

    // CORE SIDE
    logic    request_sync;
    logic    ring_running_sync;
    logic    bist_sync;
    logic    ring_running_previous;
    logic    ring_running_settled;
    logic    ring_quiet;
    logic    acknowledge_toggle;
    logic    reload_request;
    logic    bist_seen;
    logic    hold_previous;

    // COPY START
    // A write during a copy sets copy_pending, so another copy follows once the core has
    // acknowledged. The held set never changes while a copy is unacknowledged.
    assign copy_start = (request_toggle == acknowledge_sync)
                        && (copy_pending || ring_config_written || reload_sync);

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            held_config    <= CONFIG_RESET;
            request_toggle <= 1'b0;
            copy_pending   <= 1'b0;
            bist_toggle    <= 1'b0;
        end else begin
            if (copy_start) begin
                held_config    <= ring_config;
                request_toggle <= !request_toggle;
            end
            copy_pending <= (copy_pending || ring_config_written) && !copy_start;
            if (ring_bist_start) begin
                bist_toggle <= !bist_toggle;
            end
        end
    end

    synchronizer u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    synchronizer u_reload_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (reload_request),
        .q     (reload_sync)
    );

    // CORE SYNCHRONIZERS
    synchronizer u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    synchronizer u_ring_running_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_running_sync)
    );

    synchronizer u_bist_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_toggle),
        .q     (bist_sync)
    );

    // RING RESET WINDOW
    // The ring reset and the toggles it clears can change on one ring edge, and their
    // synchronizers may resolve a cycle apart. The window is kept open for two cycles after
    // the ring reset is seen to end, so a toggle cleared by that reset is never taken as a copy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_running_previous <= 1'b0;
            ring_running_settled  <= 1'b0;
        end else begin
            ring_running_previous <= ring_running_sync;
            ring_running_settled  <= ring_running_previous;
        end
    end

    assign ring_quiet = !ring_running_sync || !ring_running_previous || !ring_running_settled;

    // SHADOWS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_config        <= CONFIG_RESET;
            acknowledge_toggle <= 1'b0;
            reload_request     <= 1'b1;
            loaded             <= 1'b0;
            bist_seen          <= 1'b0;
            bist_start         <= 1'b0;
            hold_previous      <= 1'b0;
        end else begin
            hold_previous <= hold;
            bist_start    <= 1'b0;
            if (ring_quiet) begin
                acknowledge_toggle <= request_sync;
                bist_seen          <= bist_sync;
            end else begin
                if (request_sync != acknowledge_toggle) begin
                    core_config        <= held_config;
                    acknowledge_toggle <= request_sync;
                    reload_request     <= 1'b0;
                    loaded             <= !hold;
                end
                if (bist_sync != bist_seen) begin
                    bist_seen  <= bist_sync;
                    bist_start <= 1'b1;
                end
            end
            if (hold) begin
                loaded <= 1'b0;
            end
            if (hold_previous && !hold) begin
                reload_request <= 1'b1;
            end
        end
    end

endmodule
