module ring_agent
  import top_bench_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam logic [7:0] STATION = 8'h2A;
  localparam int RESET_SYNC = 2;           // cycles the station's reset outlasts ring_rst_n

  typedef struct {
    bit         valid;
    logic [7:0] data;
    bit         expect_valid;
    logic [7:0] expect_data;
    bit         check;                     // 0 while a reset edge makes the output uncertain
    bit         capture;                   // a read result byte
    int         packet;
    int         index;
  } slot_t;

  slot_t      plan [$];
  slot_t      flight [$];
  longint     ring_cycle;
  longint     reset_fall;
  longint     reset_rise;
  bit         in_reset;
  int         packet_count;
  int         packet_done;
  int         reset_request;
  logic [7:0] captured [int][4];
  longint     forwarded;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_cycle = 0;
    reset_fall = 0;
    reset_rise = -100;
    in_reset = 1'b1;
    packet_count = 0;
    packet_done = -1;
    reset_request = 0;
    forwarded = 0;
  end

  // CYCLE
  // The byte driven at falling edge n leaves at falling edge n+2.
  always @(negedge ring_clk) begin
    slot_t slot;
    ring_cycle++;

    if (reset_request == 1) begin
      ring_rst_n = 1'b0;
      reset_fall = ring_cycle;
      in_reset = 1'b1;
    end
    else if (reset_request == 2) begin
      ring_rst_n = 1'b1;
      reset_rise = ring_cycle;
      in_reset = 1'b0;
    end
    reset_request = 0;

    if (flight.size() == 2) begin
      slot = flight.pop_front();
      if (slot.check) begin
        if (ring_out_valid !== slot.expect_valid)
          error($sformatf("ring cycle %0d: ring_out_valid %b, expected %b (packet %0d byte %0d)",
                          ring_cycle, ring_out_valid, slot.expect_valid, slot.packet, slot.index));
        else if (slot.expect_valid && slot.capture)
          captured[slot.packet][slot.index - 3] = ring_out_data;
        else if (slot.expect_valid && ring_out_data !== slot.expect_data)
          error($sformatf("ring cycle %0d: ring_out_data %02x, expected %02x (packet %0d byte %0d)",
                          ring_cycle, ring_out_data, slot.expect_data, slot.packet, slot.index));
      end
      if (slot.expect_valid)
        forwarded++;
      if (slot.valid && slot.index == 6)
        packet_done = slot.packet;
    end

    if (plan.size() > 0)
      slot = plan.pop_front();
    else begin
      slot.valid = 1'b0;
      slot.data = '0;
      slot.expect_valid = 1'b0;
      slot.expect_data = '0;
      slot.check = 1'b1;
      slot.capture = 1'b0;
      slot.packet = -1;
      slot.index = -1;
    end
    if (ring_cycle >= reset_fall && ring_cycle <= reset_fall + RESET_SYNC)
      slot.check = 1'b0;
    else if (in_reset || ring_cycle < reset_rise + RESET_SYNC) begin
      slot.expect_valid = 1'b0;
      slot.capture = 1'b0;
      slot.check = 1'b1;
    end
    ring_in_valid = slot.valid;
    ring_in_data = slot.valid ? slot.data : 8'(random_word(STREAM_RING_IDLE));
    flight.push_back(slot);
  end

  // PACKETS

  task automatic wait_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Queues one packet. Gaps may follow any byte. A gap after the first byte
  // (gap_percent below 0) makes the station pass the packet on unchanged.
  function automatic int queue_packet(logic [7:0] bytes [7], int gap_percent);
    int  id;
    bit  own;
    id = packet_count++;
    own = bytes[1] == STATION && (bytes[0] == 8'h01 || bytes[0] == 8'h02) && gap_percent >= 0;
    for (int index = 0; index < 7; index++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = bytes[index];
      slot.expect_valid = 1'b1;
      slot.expect_data = (own && index == 0) ? (bytes[0] | 8'h80) : bytes[index];
      slot.check = 1'b1;
      slot.capture = own && bytes[0] == 8'h02 && index >= 3;
      slot.packet = id;
      slot.index = index;
      plan.push_back(slot);
      if (index == 0 && gap_percent < 0) begin
        slot_t gap;
        gap.valid = 1'b0;
        gap.data = '0;
        gap.expect_valid = 1'b0;
        gap.expect_data = '0;
        gap.check = 1'b1;
        gap.capture = 1'b0;
        gap.packet = id;
        gap.index = -1;
        plan.push_back(gap);
      end
      if (index > 0 && gap_percent > 0)
        while (random_range(STREAM_RING_GAP, 99) < gap_percent) begin
          slot_t gap;
          gap.valid = 1'b0;
          gap.data = '0;
          gap.expect_valid = 1'b0;
          gap.expect_data = '0;
          gap.check = 1'b1;
          gap.capture = 1'b0;
          gap.packet = id;
          gap.index = -1;
          plan.push_back(gap);
        end
    end
    return id;
  endfunction

  task automatic wait_packet(int id);
    int limit;
    limit = 0;
    while (packet_done < id && limit < 400) begin
      @(negedge ring_clk);
      limit++;
    end
    if (packet_done < id)
      error($sformatf("ring packet %0d never came back", id));
  endtask

  // REQUESTS
  // One process serves every transfer, so that callers stay small.
  bit          request = 1'b0;
  logic [7:0]  request_operation = '0;
  logic [7:0]  request_station = '0;
  logic [7:0]  request_address = '0;
  logic [31:0] request_data = '0;
  int          request_gap = 0;
  logic [31:0] response = '0;

  initial begin
    request = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (request) begin
        logic [7:0] bytes [7];
        int         id;
        bytes[0] = request_operation;
        bytes[1] = request_station;
        bytes[2] = request_address;
        for (int i = 0; i < 4; i++)
          bytes[3 + i] = request_data[8*i +: 8];
        id = queue_packet(bytes, request_gap);
        wait_packet(id);
        response = '0;
        if (captured.exists(id)) begin
          response = {captured[id][3], captured[id][2], captured[id][1], captured[id][0]};
          captured.delete(id);
        end
        request = 1'b0;
      end
    end
  end

  // RESET
  // The station leaves reset RESET_SYNC cycles after ring_rst_n rises. Bytes
  // offered before that are neither forwarded nor counted.
  task automatic assert_reset();
    reset_request = 1;
    while (reset_request != 0)
      @(negedge ring_clk);
  endtask

  task automatic release_reset();
    reset_request = 2;
    while (reset_request != 0)
      @(negedge ring_clk);
  endtask

  // Releases the reset with bytes already queued, so that they meet the
  // station's first cycles out of reset exactly.
  task automatic release_reset_with(logic [7:0] bytes [7], int fillers, output logic [31:0] result);
    int id;
    for (int i = 0; i < fillers; i++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = 8'h5A;
      slot.expect_valid = 1'b0;
      slot.expect_data = '0;
      slot.check = 1'b1;
      slot.capture = 1'b0;
      slot.packet = -1;
      slot.index = -1;
      plan.push_back(slot);
    end
    id = queue_packet(bytes, 0);
    reset_request = 2;
    wait_packet(id);
    result = '0;
    if (captured.exists(id)) begin
      result = {captured[id][3], captured[id][2], captured[id][1], captured[id][0]};
      captured.delete(id);
    end
  endtask

  // Queues bytes that arrive while the station is held in reset.
  task automatic offer_during_reset(int count);
    for (int i = 0; i < count; i++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = 8'(random_word(STREAM_RING_OFFER));
      slot.expect_valid = 1'b0;
      slot.expect_data = '0;
      slot.check = 1'b1;
      slot.capture = 1'b0;
      slot.packet = -1;
      slot.index = -1;
      plan.push_back(slot);
    end
    while (plan.size() > 0)
      @(negedge ring_clk);
  endtask

  // Queues bytes that the station must neither execute nor forward.
  task automatic offer_bytes(logic [7:0] bytes [7]);
    for (int i = 0; i < 7; i++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = bytes[i];
      slot.expect_valid = 1'b0;
      slot.expect_data = '0;
      slot.check = 1'b1;
      slot.capture = 1'b0;
      slot.packet = -1;
      slot.index = -1;
      plan.push_back(slot);
    end
    while (plan.size() > 0)
      @(negedge ring_clk);
  endtask

  // Queues a packet without waiting for it, for a reset that cuts it short.
  task automatic send_unfinished(logic [7:0] bytes [7]);
    int id;
    id = queue_packet(bytes, 0);
    while (plan.size() > 3)
      @(negedge ring_clk);
  endtask

endmodule
