module sram_fault
  import top_bench_pkg::*;
;

  // Bound into every fakeram_256x64, so that the bench can give one macro a stuck
  // bit for part of a run. The path is matched as text because a netlist keeps the
  // macro's instance under a flattened name.
  always @(sram_force_on) begin
    if (sram_force_on && path_contains($sformatf("%m"), sram_force_target)) begin
      force fakeram_256x64.rd_out[0] = 1'b1;
      sram_force_matches++;
      $display("sram_fault %m: read data bit 0 forced to 1");
    end
    else begin
      release fakeram_256x64.rd_out[0];
    end
  end

endmodule

// Sign-off's design check allows no bench that reaches inside the design, so this
// file and its bind are built only by make bench-retest.
bind fakeram_256x64 sram_fault u_fault ();
