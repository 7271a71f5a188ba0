// Cosine and sine of a 10-bit angle index, folded onto the first-octant table.
module sine_cosine (
    input  logic [9:0]        index,
    output logic signed [8:0] cosine,
    output logic signed [8:0] sine
);

    logic [1:0] quadrant;
    logic       mirror;        // second octant of the quadrant
    logic [7:0] address;
    logic [7:0] table_cosine;
    logic [7:0] table_sine;
    logic [8:0] octant_cosine;
    logic [8:0] octant_sine;

    // OCTANT FOLD
    assign quadrant = index[9:8];
    assign mirror   = index[7];
    assign address  = mirror ? 8'(-index[7:0]) : index[7:0];

    cosine_table u_table (
        .address (address),
        .cosine  (table_cosine),
        .sine    (table_sine)
    );

    assign octant_cosine = {1'b0, mirror ? table_sine : table_cosine};
    assign octant_sine   = {1'b0, mirror ? table_cosine : table_sine};

    // QUADRANT
    always_comb begin
        case (quadrant)
            2'd0: begin
                cosine = octant_cosine;
                sine   = octant_sine;
            end
            2'd1: begin
                cosine = -octant_sine;
                sine   = octant_cosine;
            end
            2'd2: begin
                cosine = -octant_cosine;
                sine   = -octant_sine;
            end
            default: begin
                cosine = octant_sine;
                sine   = -octant_cosine;
            end
        endcase
    end

endmodule
