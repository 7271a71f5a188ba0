// Simulation model of the fakeram7_256x32 single-port macro.
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [31:0] memory [256];

    // FAULT INJECTION
    // +sram_fault=TEXT picks every instance whose path contains TEXT. Bit +sram_fault_bit
    // (default 0) of every stored word then reads as +sram_fault_value (default 1).
    string       fault_target;
    logic        fault_enable;
    int          fault_bit;
    int          fault_value;
    logic [31:0] fault_mask;
    logic [31:0] fault_data;

    function automatic logic path_contains(string path, string text);
        for (int start = 0; start + text.len() <= path.len(); start++) begin
            if (path.substr(start, start + text.len() - 1) == text) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        fault_enable = 1'b0;
        fault_bit    = 0;
        fault_value  = 1;
        if ($value$plusargs("sram_fault=%s", fault_target)) begin
            fault_enable = path_contains($sformatf("%m"), fault_target);
        end
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_value=%d", fault_value));
        fault_mask = fault_enable ? (32'd1 << fault_bit) : 32'd0;
        fault_data = (fault_value != 0) ? fault_mask : 32'd0;
        if (fault_enable) begin
            $display("fakeram7_256x32 %m: bit %0d stuck at %0d", fault_bit, fault_value);
        end
    end

    // READ AND WRITE
    // A write leaves rd_out unchanged, as does a cycle without ce_in.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= (memory[addr_in] & ~fault_mask) | fault_data;
        end
    end

endmodule
