// Status snapshots from the core to the ring registers.
module status_crossing
    import register_map_pkg::*;
(
    input  logic    clk,
    input  logic    rst_n,
    input  status_t core_status,

    input  logic    ring_clk,
    input  logic    ring_rst_n,
    output status_t ring_status
);

    // CORE SIDE
    status_t    held_status;               // stable while a snapshot crosses
    logic       snapshot_toggle;
    logic       acknowledge_sync;
    logic [1:0] settle_count;
    logic       snapshot_take;

    // RING SIDE
    logic       snapshot_sync;
    logic       acknowledge_toggle;

    // SNAPSHOT
    // After a core reset the acknowledge synchronizer shows its reset value for two
    // cycles. The first snapshot waits until it shows the ring's toggle.
    assign snapshot_take = (settle_count == 2'd3) && (snapshot_toggle == acknowledge_sync);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_status     <= '0;
            snapshot_toggle <= 1'b0;
            settle_count    <= 2'd0;
        end else begin
            if (settle_count != 2'd3) begin
                settle_count <= settle_count + 2'd1;
            end
            if (snapshot_take) begin
                held_status     <= core_status;
                snapshot_toggle <= !snapshot_toggle;
            end
        end
    end

    synchronizer u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    // RING COPY
    synchronizer u_snapshot_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (snapshot_toggle),
        .q     (snapshot_sync)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_status        <= '0;
            acknowledge_toggle <= 1'b0;
        end else if (snapshot_sync != acknowledge_toggle) begin
            ring_status        <= held_status;
            acknowledge_toggle <= snapshot_sync;
        end
    end

endmodule
