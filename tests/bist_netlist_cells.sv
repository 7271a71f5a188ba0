// SEQUENTIAL CELLS
// The kit's models of these cells are built on UDP tables and on the delayed
// nets of their timing checks, which Verilator cannot simulate. Each netlist
// cell of a family below is mapped onto one of these modules by name.
//
// +random_state starts every flop and latch at a random known value. A
// four-state simulator then sees unknowns only from inputs and macros, and not
// from the reconvergent reset logic that synthesis builds around unknown state.

module bist_netlist_scan_flop_rise (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    initial
        if ($test$plusargs("random_state"))
            QN <= 1'($urandom);

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);

endmodule

module bist_netlist_scan_flop_fall (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    initial
        if ($test$plusargs("random_state"))
            QN <= 1'($urandom);

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);

endmodule

module bist_netlist_flop_rise (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    initial
        if ($test$plusargs("random_state"))
            Q <= 1'($urandom);

    always @(posedge CLK)
        Q <= D;

endmodule

module bist_netlist_flop_fall (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    initial
        if ($test$plusargs("random_state"))
            Q <= 1'($urandom);

    always @(negedge CLK)
        Q <= D;

endmodule

// Transparent while CLK is 1 (DHL) or 0 (DLL).
module bist_netlist_latch #(
    parameter bit OPEN_HIGH = 1'b1
) (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    initial
        if ($test$plusargs("random_state"))
            Q <= 1'($urandom);

    always_latch
        if (CLK == OPEN_HIGH)
            Q = D;

endmodule

// The enable is caught while CLK is 0, as in the kit's ICG cells.
module bist_netlist_clock_gate (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch
        if (!CLK)
            enable_latched = ENA || SE;

    assign GCLK = CLK && enable_latched;

endmodule
