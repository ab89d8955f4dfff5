`timescale 1ns / 1ps

module p2_unbuilt_tb;
  import vru_pkg::NUM_SLICES;

  localparam int LATENCY = 10;
  localparam int SETTLE_CYCLES = 30;
  localparam int WORD_TIMEOUT = 500;
  localparam int CYCLE_LIMIT = 20000;

  localparam logic [3:0] P2_ERRORS = 4'd3;
  localparam logic [3:0] LINK_ERRORS = 4'd2;
  localparam logic [3:0] BLOCK_ID = 4'd5;

  localparam logic [9:0] BIN = 10'd5;
  localparam logic [9:0] INDEX = 10'd1;
  localparam logic [5:0] BIN_TAG = 6'd0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pri_valid = 1'b0;
  logic [351:0] pri_data = '0;
  logic         pri_ready;
  logic         sur_valid;
  logic [63:0]  sur_data;
  logic         sur_ready = 1'b1;
  logic [63:0]  p2_req = '0;
  logic [7:0]   p2_mask;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  vru dut (
    .clk(clk),
    .rst_n(rst_n),
    .pri_valid(pri_valid),
    .pri_data(pri_data),
    .pri_ready(pri_ready),
    .sur_valid(sur_valid),
    .sur_data(sur_data),
    .sur_ready(sur_ready),
    .p2_req(p2_req),
    .p2_mask(p2_mask),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.357 clk = ~clk;

  // expectations that ride with each request
  logic [7:0] expect_mask = '0;
  bit         expect_counted = 0;
  bit         bin_answers = 1;

  int         cycle = 0;
  int         errors = 0;
  string      first_fault = "";
  logic [7:0] answers [LATENCY];
  int         requests = 0;
  int         refusals = 0;
  logic [63:0] words [$];
  bit         link_taken = 0;

  task automatic fault(input string reason);
    errors++;
    if (errors == 1) first_fault = reason;
    if (errors <= 20) $display("cycle %0d: %s", cycle, reason);
  endtask

  initial begin
    for (int k = 0; k < LATENCY; k++) answers[k] = '0;
  end

  // monitor, at the sampling edge
  always @(posedge clk) begin
    cycle++;

    // the reset reaches p2_mask three edges after the first edge that samples it, so checks start at the fifth
    if (cycle > 4 && p2_mask !== answers[LATENCY-1]) begin
      fault($sformatf("p2_mask %b, expected %b", p2_mask, answers[LATENCY-1]));
    end
    for (int k = LATENCY - 1; k > 0; k--) answers[k] = answers[k-1];
    answers[0] = p2_req[0] ? expect_mask : '0;
    if (p2_req[0]) begin
      requests++;
      if (expect_counted) refusals++;
    end

    if (sur_valid === 1'b1 && sur_ready) begin
      if ($isunknown(sur_data)) fault($sformatf("sur_data %h", sur_data));
      words.push_back(sur_data);
    end
    link_taken = pri_valid && pri_ready === 1'b1;
  end

  // driver steps, just after the edge
  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic link_send(input logic [351:0] packet);
    pri_valid = 1'b1;
    pri_data = packet;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      tick();
      if (link_taken) break;
      if (wait_cycles == WORD_TIMEOUT) begin
        fault($sformatf("link packet %h not taken", packet[63:0]));
        break;
      end
    end
    pri_valid = 1'b0;
    pri_data = '0;
  endtask

  task automatic next_word(output logic [63:0] word);
    for (int wait_cycles = 0; words.size() == 0; wait_cycles++) begin
      if (wait_cycles == WORD_TIMEOUT) begin
        fault("no word on the survivor stream");
        word = '0;
        return;
      end
      tick();
    end
    word = words.pop_front();
  endtask

  // link packets
  function automatic logic [351:0] whole_bin_primitive();
    logic [351:0] packet = '0;
    packet[1:0] = 2'd0;
    packet[2] = 1'b1;
    packet[3] = 1'b1;
    packet[13:4] = BIN;
    packet[23:14] = INDEX;
    packet[31:28] = 4'd15;
    packet[39:36] = 4'd15;
    packet[275:244] = 32'h0000_1000;
    return packet;
  endfunction

  function automatic logic [351:0] config_read(input logic [3:0] address);
    logic [351:0] packet = '0;
    packet[1:0] = 2'd3;
    packet[7:4] = address;
    return packet;
  endfunction

  function automatic logic [351:0] config_write(input logic [3:0] address, input logic [31:0] data);
    logic [351:0] packet = '0;
    packet[1:0] = 2'd2;
    packet[7:4] = address;
    packet[10:8] = 3'd4;
    packet[63:32] = data;
    return packet;
  endfunction

  task automatic check_register(input logic [3:0] address, input logic [31:0] expected, input string name);
    logic [63:0] word;
    logic [63:0] response;
    link_send(config_read(address));
    next_word(word);
    response = {expected, 20'd0, address, 8'h07};
    if (word !== response) begin
      fault($sformatf("%s read %h, expected %h", name, word, response));
    end
  endtask

  // pass-two requests, one a cycle
  function automatic logic [5:0] tag(input int slice, input int slot, input int generation);
    return {2'(generation), 1'(slot), 3'(slice)};
  endfunction

  task automatic request(input logic [5:0] request_tag, input bit release_bit, input int word, input int index,
                         input logic [7:0] coverage, input bit valid = 1);
    bit answered;
    answered = request_tag == BIN_TAG && bin_answers;
    p2_req = '0;
    p2_req[0] = valid;
    p2_req[1] = release_bit;
    p2_req[7:2] = request_tag;
    p2_req[12:8] = 5'(word);
    p2_req[22:13] = 10'(index);
    p2_req[30:23] = coverage;
    expect_mask = (answered && 10'(index) == INDEX) ? coverage : '0;
    expect_counted = !answered;
    tick();
    p2_req = '0;
    expect_mask = '0;
    expect_counted = 0;
  endtask

  task automatic check_refusals(input int expected);
    tick(SETTLE_CYCLES);
    check_register(P2_ERRORS, 32'(expected), "P2_ERRORS");
  endtask

  initial begin
    logic [63:0] word;
    logic [63:0] survivor;
    int first_count;

    if (NUM_SLICES >= 8) begin
      $display("FAIL p2_unbuilt: built at %0d slices, where every slice field names a built slice", NUM_SLICES);
      $fatal(1, "p2_unbuilt needs a build with fewer than eight slices");
    end

    // reset
    tick(16);
    rst_n = 1'b1;
    for (int wait_cycles = 0; pri_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 100) begin
        fault("pri_ready low 100 cycles after reset");
        break;
      end
      tick();
    end

    // one bin on slice 0, slot 0, generation 0
    link_send(whole_bin_primitive());
    next_word(word);
    survivor = {33'd0, 1'b1, INDEX, 1'b0, BIN, BIN_TAG, 3'b110};
    if (word !== survivor) fault($sformatf("survivor word %h, expected %h", word, survivor));

    // slice 4 in eight consecutive cycles
    repeat (8) request(tag(4, 0, 0), 0, 0, 1, 8'hFF);
    check_refusals(8);

    check_register(BLOCK_ID, {16'h5652, 12'd0, 4'(NUM_SLICES)}, "BLOCK_ID");
    check_register(LINK_ERRORS, 32'd0, "LINK_ERRORS");

    // every unbuilt slice field, both slots, every generation, between requests to the bin
    for (int slice = NUM_SLICES; slice < 8; slice++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int generation = 0; generation < 4; generation++) begin
          request(tag(slice, slot, generation), 0, slice * 4 + generation, 1, 8'hFF);
        end
        request(BIN_TAG, 0, slice * 4 + slot, 1, 8'h81 << slot);
      end
    end

    // owned by another index: zero, not counted
    request(BIN_TAG, 0, 3, 2, 8'hFF);
    request(BIN_TAG, 0, 31, 0, 8'hFF);

    // valid low: neither answered nor counted
    request(tag(NUM_SLICES, 0, 0), 1, 0, 1, 8'hFF, 0);
    request(tag(7, 1, 3), 0, 0, 1, 8'hFF, 0);
    request(BIN_TAG, 1, 0, 1, 8'hFF, 0);

    // built slots that hold no bin
    request(tag(0, 1, 0), 0, 0, 1, 8'hFF);
    for (int generation = 1; generation < 4; generation++) request(tag(0, 0, generation), 0, 0, 1, 8'hFF);
    for (int slice = 1; slice < NUM_SLICES; slice++) request(tag(slice, 0, 0), 0, 0, 1, 8'hFF);

    // releases with unbuilt slice fields, each ignored and counted
    for (int slice = NUM_SLICES; slice < 8; slice++) begin
      request(tag(slice, 0, 0), 1, 0, 1, 8'h00);
      request(tag(slice, 1, 3), 1, 7, 1, 8'hFF);
    end
    request(tag(NUM_SLICES, 0, 0), 1, 0, 1, 8'h00);

    // the bin must still answer
    tick(20);
    request(BIN_TAG, 0, 0, 1, 8'hFF);
    request(BIN_TAG, 0, 9, 1, 8'h5A);
    request(BIN_TAG, 0, 18, 1, 8'hC3);
    request(BIN_TAG, 0, 31, 1, 8'h01);
    check_refusals(refusals);
    first_count = refusals;

    // cleared, then counted again
    link_send(config_write(P2_ERRORS, 32'd0));
    refusals = 0;
    check_refusals(0);
    request(tag(NUM_SLICES, 1, 2), 0, 4, 1, 8'hFF);
    request(BIN_TAG, 0, 4, 1, 8'h3C);
    request(tag(7, 0, 1), 1, 5, 1, 8'h00);
    request(tag(7, 1, 0), 0, 6, 1, 8'h0F);
    request(tag(NUM_SLICES, 0, 3), 0, 7, 1, 8'hF0);
    request(tag(NUM_SLICES + 1, 0, 0), 0, 8, 1, 8'hFF);

    // the bin's own release is answered, and the freed slot then refuses
    request(BIN_TAG, 1, 12, 1, 8'hFF);
    bin_answers = 0;
    tick(SETTLE_CYCLES);
    request(BIN_TAG, 0, 12, 1, 8'hFF);
    check_refusals(refusals);
    check_register(LINK_ERRORS, 32'd0, "LINK_ERRORS");

    tick(LATENCY + 2);
    if (words.size() != 0) fault($sformatf("%0d unexpected words on the survivor stream", words.size()));

    if (errors == 0) begin
      $display("PASS p2_unbuilt: %0d slices, %0d requests, P2_ERRORS %0d, then %0d after a clear", NUM_SLICES,
               requests, first_count, refusals);
      $finish;
    end else begin
      $display("FAIL p2_unbuilt: %s (%0d errors)", first_fault, errors);
      $fatal(1, "p2_unbuilt failed");
    end
  end

  initial begin
    #(CYCLE_LIMIT * 0.714);
    $display("FAIL p2_unbuilt: no end after %0d cycles", CYCLE_LIMIT);
    $fatal(1, "p2_unbuilt timed out");
  end

endmodule
