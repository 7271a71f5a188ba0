// Cosine and sine magnitudes and signs of a 10-bit angle index, from the first-octant table.
module sine_cosine (
    input  logic [9:0] index,
    output logic [7:0] cosine,         // magnitude
    output logic [7:0] sine,
    output logic       cosine_sign,    // 1: negative
    output logic       sine_sign
);

    logic [1:0] quadrant;
    logic       mirror;                // second octant of the quadrant
    logic [7:0] address;
    logic [7:0] table_cosine;
    logic [7:0] table_sine;

    // OCTANT FOLD
    assign quadrant = index[9:8];
    assign mirror   = index[7];
    assign address  = mirror ? 8'(-index[7:0]) : index[7:0];

    cosine_table u_table (
        .address (address),
        .cosine  (table_cosine),
        .sine    (table_sine)
    );

    // QUADRANT
    // Odd quadrants swap the magnitudes, and the signs follow the quadrant.
    assign cosine      = (mirror ^ quadrant[0]) ? table_sine : table_cosine;
    assign sine        = (mirror ^ quadrant[0]) ? table_cosine : table_sine;
    assign cosine_sign = quadrant[1] ^ quadrant[0];
    assign sine_sign   = quadrant[1];

endmodule
