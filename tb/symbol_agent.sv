module symbol_agent
  import top_bench_pkg::*;
#(
  parameter int SUBCARRIER = 0
) (
  input  logic         clk,
  output logic         in_valid,
  output logic [127:0] in_data,
  input  logic         in_ready,
  input  logic         out_valid,
  input  logic [127:0] out_data,
  output logic         out_ready
);

  typedef struct {
    logic [15:0] decisions;
    bit          known;
    longint      advance;                  // advances up to the cycle of acceptance
    longint      entry;                    // advance in which it leaves the input queue
    bit          header_end;               // carries the last symbol of a header
  } entry_t;

  entry_t      pending [$];
  entry_t      offered;
  longint      stream_index;
  longint      advance;
  longint      last_entry;
  bit          stalled;
  bit          taken;
  int          reported;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    stream_index = 0;
    advance = 0;
    last_entry = 0;
    stalled = 1'b0;
    taken = 1'b0;
    reported = 0;
    offered.decisions = '0;
    offered.known = 1'b0;
    offered.advance = 0;
    offered.entry = 0;
    offered.header_end = 1'b0;
  end

  function automatic bit header_ends_in(longint word);
    longint period;
    longint position;
    period = longint'(case_parameter[P_PERIOD]);
    if (period == 0)
      return 1'b0;
    position = (4 * word - longint'(case_parameter[P_OFFSET])) % period;
    if (position < 0)
      position += period;
    return position <= 31 && position + 3 >= 31;
  endfunction

  function automatic void next_word();
    logic [15:0] decisions;
    offered.known = 1'b0;
    offered.decisions = '0;
    offered.header_end = 1'b0;
    case (source_mode[SUBCARRIER])
      SOURCE_RANDOM: in_data = {random_word(SUBCARRIER), random_word(SUBCARRIER), random_word(SUBCARRIER),
                                 random_word(SUBCARRIER)};
      SOURCE_ZERO: in_data = '0;
      default: begin
        in_data = stream_word(SUBCARRIER, stream_index, decisions);
        offered.decisions = decisions;
        offered.known = 1'b1;
        offered.header_end = header_ends_in(stream_index);
        stream_index++;
      end
    endcase
  endfunction

  function automatic void check_word(entry_t entry, logic [127:0] data);
    for (int instant = 0; instant < 4; instant++)
      for (int pol = 0; pol < 2; pol++) begin
        int slot;
        int polarization;
        int decision;
        int rotation;
        slot = 2 * instant + pol;
        polarization = 2 * SUBCARRIER + pol;
        decision = quadrant(data[16*slot +: 8], data[16*slot+8 +: 8]);
        rotation = (decision - int'(entry.decisions[2*slot +: 2])) & 3;
        record_rotation(polarization, rotation);
        checked_decisions[polarization]++;
        if (check_mode[SUBCARRIER] == CHECK_CONSTANT && reference_rotation[polarization] < 0)
          reference_rotation[polarization] = rotation;
        if ((check_mode[SUBCARRIER] == CHECK_ZERO && rotation != 0)
            || (check_mode[SUBCARRIER] == CHECK_CONSTANT && rotation != reference_rotation[polarization])) begin
          if (reported < 4)
            error($sformatf("subcarrier %0d slot %0d: decision %0d, transmitted %0d, mode %s",
                            SUBCARRIER, slot, decision, entry.decisions[2*slot +: 2],
                            check_mode[SUBCARRIER].name()));
          reported++;
        end
      end
  endfunction

  function automatic void deliver(logic [127:0] data);
    entry_t entry;
    int     latency;
    int     pipeline;
    if (pending.size() == 0) begin
      error($sformatf("subcarrier %0d delivered a word that was never accepted", SUBCARRIER));
      return;
    end
    entry = pending.pop_front();
    delivered[SUBCARRIER]++;
    if (entry.header_end)
      header_ends[SUBCARRIER]++;
    latency = int'(advance - entry.advance);
    pipeline = int'(advance - entry.entry);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency_fixed < 0)
      latency_fixed = pipeline;
    else if (pipeline != latency_fixed)
      error($sformatf("subcarrier %0d: %0d advances from the input queue to delivery, earlier words took %0d",
                      SUBCARRIER, pipeline, latency_fixed));
    if (latency > 96)
      error($sformatf("subcarrier %0d latency %0d advances is over 96", SUBCARRIER, latency));
    if (entry.known && check_mode[SUBCARRIER] != CHECK_NONE)
      check_word(entry, data);
    else if (entry.known)
      for (int instant = 0; instant < 4; instant++)
        for (int pol = 0; pol < 2; pol++) begin
          int slot;
          slot = 2 * instant + pol;
          record_rotation(2 * SUBCARRIER + pol,
                          (quadrant(data[16*slot +: 8], data[16*slot+8 +: 8]) - int'(entry.decisions[2*slot +: 2])) & 3);
        end
  endfunction

  // CYCLE
  // Outputs are sampled and inputs driven on the falling edge. A transfer is booked
  // here when valid and ready will both be 1 at the next rising edge.
  always @(negedge clk) begin
    if (!stalled)
      advance++;

    if (discard_request[SUBCARRIER]) begin
      pending.delete();
      discard_request[SUBCARRIER] = 1'b0;
    end
    if (restart_request[SUBCARRIER]) begin
      stream_index = 0;
      restart_request[SUBCARRIER] = 1'b0;
    end
    if (check_mode[SUBCARRIER] == CHECK_NONE)
      reported = 0;

    // source
    if (taken) begin
      in_valid = 1'b0;
      taken = 1'b0;
    end
    if (!in_valid) begin
      if (source_mode[SUBCARRIER] != SOURCE_OFF && random_range(SUBCARRIER, 99) >= bubble_percent[SUBCARRIER]) begin
        next_word();
        in_valid = 1'b1;
      end
    end
    if (in_valid && in_ready && ports_live) begin
      entry_t entry;
      entry = offered;
      entry.advance = advance;
      entry.entry = (last_entry > advance) ? last_entry + 1 : advance + 1;
      last_entry = entry.entry;
      pending.push_back(entry);
      accepted[SUBCARRIER]++;
      taken = 1'b1;
    end

    // sink
    if (!ports_live)
      out_ready = 1'b0;
    else if (stall_cycles[SUBCARRIER] > 0) begin
      out_ready = 1'b0;
      stall_cycles[SUBCARRIER]--;
    end
    else
      out_ready = (random_range(SUBCARRIER, 99) < ready_percent[SUBCARRIER]);
    if (out_valid && out_ready)
      deliver(out_data);
    stalled = ports_live && out_valid && !out_ready;
  end

endmodule
