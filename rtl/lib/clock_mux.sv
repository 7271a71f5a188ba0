// Static clock select between the functional and the scan clock.
module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    // The kit has no mux cell. An AO22 gives both clocks one matched AND-OR arc, and the
    // select is static, so no glitch-free switching is needed.
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_cell (
        .A1 (functional_clk),
        .A2 (select_n),
        .B1 (test_clk),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
