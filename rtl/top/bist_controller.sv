// March C- memory test over every SRAM of the block.
module bist_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,

    output logic        bist_mode,
    output logic        bist_write,
    output logic        bist_read,
    output logic [7:0]  bist_address,
    output logic        bist_data,
    output logic        partition_write,   // as bist_write, for the 128-word macros
    output logic        partition_read,
    input  logic [7:0]  partition_fail,    // u_sc0 X, u_sc0 Y, u_sc1 X and so on from bit 0
    input  logic [4:0]  estimator_fail,

    output logic        running,
    output logic        done,
    output logic [12:0] fail
);

    // A partition's comparison returns here at most 8 cycles after the read leaves this
    // controller: 6 cycles at the partition pins and one register stage each way. The
    // estimator's collars take 2. The drain leaves margin over both.
    localparam logic [3:0] DRAIN_CYCLES = 4'd12;

    typedef enum logic [1:0] {
        IDLE,
        MARCH,
        DRAIN
    } state_t;

    state_t     state;
    logic [2:0] element;           // 0 to 5: w0, r0w1, r1w0, r0w1 down, r1w0 down, r0
    logic       write_step;        // second operation of a read-write element
    logic [7:0] address;
    logic [3:0] drain_count;

    logic       element_reads;
    logic       element_writes;
    logic       element_down;
    logic       read_value;
    logic       write_value;
    logic       operation_write;
    logic       address_last;
    logic       step_last;

    // ELEMENT DECODE
    assign element_reads  = element != 3'd0;
    assign element_writes = element != 3'd5;
    assign element_down   = (element == 3'd3) || (element == 3'd4);
    assign read_value     = (element == 3'd2) || (element == 3'd4);
    assign write_value    = (element == 3'd1) || (element == 3'd3);

    assign operation_write = !element_reads || write_step;
    assign address_last    = element_down ? (address == 8'd0) : (address == 8'd255);
    assign step_last       = operation_write || !element_writes;

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            element     <= 3'd0;
            write_step  <= 1'b0;
            address     <= 8'd0;
            drain_count <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= MARCH;
                        element    <= 3'd0;
                        write_step <= 1'b0;
                        address    <= 8'd0;
                    end
                end
                MARCH: begin
                    if (!step_last) begin
                        write_step <= 1'b1;
                    end else begin
                        write_step <= 1'b0;
                        if (!address_last) begin
                            address <= element_down ? address - 8'd1 : address + 8'd1;
                        end else if (element == 3'd5) begin
                            state       <= DRAIN;
                            drain_count <= DRAIN_CYCLES;
                        end else begin
                            element <= element + 3'd1;
                            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                        end
                    end
                end
                default: begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // MACRO PORTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_mode       <= 1'b0;
            bist_write      <= 1'b0;
            bist_read       <= 1'b0;
            bist_address    <= 8'd0;
            bist_data       <= 1'b0;
            partition_write <= 1'b0;
            partition_read  <= 1'b0;
        end else begin
            bist_mode       <= state != IDLE;
            bist_write      <= (state == MARCH) && operation_write;
            bist_read       <= (state == MARCH) && !operation_write;
            bist_address    <= address;
            bist_data       <= operation_write ? write_value : read_value;
            partition_write <= (state == MARCH) && operation_write && !address[7];
            partition_read  <= (state == MARCH) && !operation_write && !address[7];
        end
    end

    // RESULT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            fail    <= 13'h0;
        end else if ((state == IDLE) && start) begin
            running <= 1'b1;
            done    <= 1'b0;
            fail    <= 13'h0;
        end else if ((state == DRAIN) && (drain_count == 4'd0)) begin
            running <= 1'b0;
            done    <= 1'b1;
            fail    <= {estimator_fail, partition_fail};
        end
    end

endmodule
