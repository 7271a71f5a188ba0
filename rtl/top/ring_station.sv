// Configuration ring station and register file.
module ring_station
    import register_map_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       ring_in_valid,
    input  logic [7:0] ring_in_data,
    output logic       ring_out_valid,
    output logic [7:0] ring_out_data,

    output config_t    config_registers,
    output logic       config_written,     // one cycle after a configuration register changed
    output logic       bist_start,         // one cycle after BIST_CTRL was written with bit 0 set
    input  status_t    status
);

    localparam logic [7:0]  STATION_ADDRESS = 8'h2A;
    localparam logic [31:0] IDENTIFICATION  = 32'hBA6C_0001;
    localparam logic [7:0]  OPERATION_WRITE = 8'h01;
    localparam logic [7:0]  OPERATION_READ  = 8'h02;

    logic        in_valid;
    logic [7:0]  in_data;
    logic [2:0]  in_position;      // byte index of in_data within its packet
    logic [2:0]  next_position;
    logic        out_valid;
    logic        request;
    logic        claim;
    logic        own;
    logic        own_read;
    logic [7:0]  register_address;
    logic [23:0] write_low;
    logic [31:0] read_shift;
    logic [31:0] read_value;
    logic        write_strobe;
    logic [31:0] write_value;

    // INPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            in_data       <= 8'h00;
            in_position   <= 3'd0;
            next_position <= 3'd0;
        end else begin
            in_valid <= ring_in_valid;
            in_data  <= ring_in_data;
            if (ring_in_valid) begin
                in_position   <= next_position;
                next_position <= (next_position == 3'd6) ? 3'd0 : next_position + 3'd1;
            end
        end
    end

    // PACKET CLAIM
    // The operation byte leaves before the address byte can be registered, so the claim
    // looks at the address byte on the input pins. A packet is claimed only when its
    // address byte follows the operation byte in the next cycle.
    assign request = (in_data == OPERATION_WRITE) || (in_data == OPERATION_READ);
    assign claim   = in_valid && (in_position == 3'd0) && request
                     && ring_in_valid && (ring_in_data == STATION_ADDRESS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own      <= 1'b0;
            own_read <= 1'b0;
        end else if (in_valid && (in_position == 3'd0)) begin
            own      <= claim;
            own_read <= in_data == OPERATION_READ;
        end
    end

    // REGISTER READ
    always_comb begin
        case (in_data)
            8'h00: read_value = IDENTIFICATION;
            8'h04: read_value = {28'h0, config_registers.continuous, config_registers.track_enable,
                                 config_registers.match_enable, config_registers.enable};
            8'h08: read_value = {8'h0, config_registers.freq_init};
            8'h0C: read_value = {10'h0, config_registers.acq_min_valid, 4'h0, config_registers.acq_rp_shift,
                                 4'h0, config_registers.acq_rounds};
            8'h10: read_value = {config_registers.match_window, config_registers.match_settle, 2'h0,
                                 config_registers.match_threshold};
            8'h14: read_value = config_registers.header[31:0];
            8'h18: read_value = config_registers.header[63:32];
            8'h20: read_value = {status.bist_done, status.bist_running, 17'h0, status.bist_fail};
            8'h24: read_value = {8'h0, status.freq};
            8'h28: read_value = {status.peak_bin, status.rounds, 7'h0, status.matched, status.k, status.m, 1'b0, status.state};
            8'h2C: read_value = {16'h0, status.quad};
            8'h30: read_value = {16'h0, status.phase[15:0]};
            8'h34: read_value = {16'h0, status.phase[31:16]};
            8'h38: read_value = {16'h0, status.phase[47:32]};
            8'h3C: read_value = {16'h0, status.phase[63:48]};
            default: read_value = 32'h0;
        endcase
    end

    // PAYLOAD
    // The register value is taken when the register address byte passes, so the four
    // data bytes of a read come from one snapshot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            register_address <= 8'h00;
            write_low        <= 24'h0;
            read_shift       <= 32'h0;
        end else if (in_valid && own) begin
            if (in_position == 3'd2) begin
                register_address <= in_data;
                read_shift       <= read_value;
            end
            if (in_position >= 3'd3) begin
                read_shift <= {8'h00, read_shift[31:8]};
                write_low  <= {in_data, write_low[23:8]};
            end
        end
    end

    assign write_strobe = in_valid && own && !own_read && (in_position == 3'd6);
    assign write_value  = {in_data, write_low};

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            ring_out_data <= 8'h00;
        end else begin
            out_valid <= in_valid;
            if (claim) begin
                ring_out_data <= in_data | 8'h80;
            end else if (own && own_read && (in_position >= 3'd3)) begin
                ring_out_data <= read_shift[7:0];
            end else begin
                ring_out_data <= in_data;
            end
        end
    end

    // Nothing leaves while the reset is active, including its first cycle.
    assign ring_out_valid = out_valid && rst_n;

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_registers <= CONFIG_RESET;
            config_written   <= 1'b0;
            bist_start       <= 1'b0;
        end else begin
            config_written <= 1'b0;
            bist_start     <= 1'b0;
            if (write_strobe) begin
                case (register_address)
                    8'h04: begin
                        config_registers.enable       <= write_value[0];
                        config_registers.match_enable <= write_value[1];
                        config_registers.track_enable <= write_value[2];
                        config_registers.continuous   <= write_value[3];
                        config_written                <= 1'b1;
                    end
                    8'h08: begin
                        config_registers.freq_init <= write_value[23:0];
                        config_written             <= 1'b1;
                    end
                    8'h0C: begin
                        config_registers.acq_rounds    <= write_value[3:0];
                        config_registers.acq_rp_shift  <= write_value[11:8];
                        config_registers.acq_min_valid <= write_value[21:16];
                        config_written                 <= 1'b1;
                    end
                    8'h10: begin
                        config_registers.match_threshold <= write_value[5:0];
                        config_registers.match_settle    <= write_value[15:8];
                        config_registers.match_window    <= write_value[31:16];
                        config_written                   <= 1'b1;
                    end
                    8'h14: begin
                        config_registers.header[31:0] <= write_value;
                        config_written                <= 1'b1;
                    end
                    8'h18: begin
                        config_registers.header[63:32] <= write_value;
                        config_written                 <= 1'b1;
                    end
                    8'h1C: begin
                        bist_start <= write_value[0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
