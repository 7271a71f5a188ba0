// Runs the eight radix-2 stages of one subcarrier's 256-point transform.
module fft_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  subcarrier,
    output logic        capture_read,
    output logic [7:0]  capture_address,
    input  logic [63:0] capture_read_data,
    output logic        memory_a_enable,
    output logic        memory_a_write,
    output logic [7:0]  memory_a_address,
    output logic [63:0] memory_a_write_data,
    input  logic [63:0] memory_a_read_data,
    output logic        memory_b_enable,
    output logic        memory_b_write,
    output logic [7:0]  memory_b_address,
    output logic [63:0] memory_b_write_data,
    input  logic [63:0] memory_b_read_data,
    output logic        done
);

    logic        running;
    logic        issuing;
    logic [2:0]  stage;
    logic [8:0]  count;                  // butterfly in bits 8..2, operand in bit 0
    logic        reading;
    logic [6:0]  butterfly;
    logic        half;
    logic [7:0]  read_address;
    logic [6:0]  exponent;
    logic        pipeline_busy;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            issuing <= 1'b0;
            stage   <= 3'd0;
            count   <= 9'd0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                issuing <= 1'b1;
                stage   <= 3'd0;
                count   <= 9'd0;
            end else if (issuing) begin
                count <= count + 9'd1;
                if (count == 9'd511) begin
                    issuing <= 1'b0;
                end
            end else if (running && !pipeline_busy) begin
                if (stage == 3'd7) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end else begin
                    stage   <= stage + 3'd1;
                    issuing <= 1'b1;
                end
            end
        end
    end

    // ADDRESS GENERATOR
    // A butterfly takes four cycles and reads its operands in the first two. Operand a
    // has a 0 in bit 7-stage, operand b a 1; the twiddle exponent is the butterfly's
    // position within its group times 2^stage.
    assign reading   = issuing && !count[1];
    assign butterfly = count[8:2];
    assign half      = count[0];
    assign exponent  = 7'(butterfly << stage);

    always_comb begin
        case (stage)
            3'd0: read_address = {half, butterfly};
            3'd1: read_address = {butterfly[6], half, butterfly[5:0]};
            3'd2: read_address = {butterfly[6:5], half, butterfly[4:0]};
            3'd3: read_address = {butterfly[6:4], half, butterfly[3:0]};
            3'd4: read_address = {butterfly[6:3], half, butterfly[2:0]};
            3'd5: read_address = {butterfly[6:2], half, butterfly[1:0]};
            3'd6: read_address = {butterfly[6:1], half, butterfly[0]};
            default: read_address = {butterfly, half};
        endcase
    end

    // BUTTERFLY
    fft_butterfly u_butterfly (
        .clk                (clk),
        .rst_n              (rst_n),
        .issue              (reading),
        .issue_half         (half),
        .issue_address      (read_address),
        .issue_exponent     (exponent),
        .stage              (stage),
        .capture_read_data  (capture_read_data),
        .memory_a_read_data (memory_a_read_data),
        .memory_b_read_data (memory_b_read_data),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .busy               (pipeline_busy)
    );

    // MEMORY PORTS
    // Stage 0 reads the capture buffer and writes A, odd stages read A and write B,
    // and even stages from 2 on read B and write A.
    assign capture_read    = reading && (stage == 3'd0);
    assign capture_address = {subcarrier, read_address[7:2]};

    assign memory_a_enable     = stage[0] ? reading : write_enable;
    assign memory_a_write      = !stage[0] && write_enable;
    assign memory_a_address    = stage[0] ? read_address : write_address;
    assign memory_a_write_data = write_data;

    assign memory_b_enable     = stage[0] ? write_enable : (reading && stage != 3'd0);
    assign memory_b_write      = stage[0] && write_enable;
    assign memory_b_address    = stage[0] ? write_address : read_address;
    assign memory_b_write_data = write_data;

endmodule
