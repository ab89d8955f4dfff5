`timescale 1ns / 1ps

module scan_shift_tb;
  import vru_pkg::*;

  `include "chains.svh"

  localparam int SHIFTS = 2 * CHAIN_LONGEST + 16;
  localparam int REPORTED = 5;
  localparam int LOOKS = 8;

  logic                   clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  logic                   pri_ready;
  logic                   sur_valid;
  logic [SUR_W-1:0]       sur_data;
  logic [NUM_LANES-1:0]   p2_mask;

  vru dut (
    .clk, .rst_n(1'b0), .pri_valid(1'b0), .pri_data('0), .pri_ready, .sur_valid, .sur_data,
    .sur_ready(1'b0), .p2_req('0), .p2_mask, .scan_en, .scan_in, .scan_out
  );
`else
  logic                   fifo_pop;
  logic                   p2_error;
  logic                   ready;
  logic                   slot_freed;
  logic                   slot_freed_slot;
  logic                   sur_valid;
  logic [7:0]             p2_mask;
  logic [SUR_W-1:0]       sur_data;

  vru_slice dut (
    .clk, .rst_n(1'b0), .bcast_valid(1'b0), .bcast_data('0), .grant_valid(1'b0), .grant_tag('0),
    .fifo_pop, .ready, .slot_freed, .slot_freed_slot, .sur_valid, .sur_data, .sur_ready(1'b0),
    .p2_req('0), .p2_mask, .p2_error, .slice_id('0), .scan_en, .scan_in, .scan_out
  );
`endif

  bit   stream   [CHAIN_COUNT][SHIFTS];
  logic observed [CHAIN_COUNT][SHIFTS];
  int   stage_checks = 0;
  int   stage_reports = 0;

  // one stage against the chain description
  function automatic int stage_miss(int chain, int index, int lag, bit invert, logic value, int shifted);
    logic expected = stream[chain][shifted - lag] ^ invert;
    stage_checks++;
    if (value === expected) return 0;
    if (stage_reports++ < REPORTED) begin
      $display("chain %0d stage %0d: holds %b after %0d shifts, expected %b", chain, index, value, shifted + 1,
               expected);
    end
    return 1;
  endfunction

  int errors = 0;

  initial begin
    automatic int load_misses = 0;

    foreach (stream[chain, shift]) stream[chain][shift] = $urandom_range(1);

    // load, look into every stage, unload
    // the stages are read after several shifts in a row, so that two exchanged stages are told apart unless
    // their bits agree in every look
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = stream[chain][shift];
      #2 clk = 1'b1;
      #5 clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) observed[chain][shift] = scan_out[chain];
      if (shift >= CHAIN_LONGEST - 1 && shift < CHAIN_LONGEST - 1 + LOOKS) load_misses += loaded_misses(shift);
    end

    if (load_misses != 0) begin
      errors++;
      $error("%0d stage values wrong in %0d looks from %0d shifts on", load_misses, LOOKS, CHAIN_LONGEST);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = 0;
      automatic int misses = 0;
      automatic int compared = 0;

      while (length < SHIFTS && $isunknown(observed[chain][length])) length++;
      length++;
      if (length > SHIFTS) begin
        errors++;
        $error("chain %0d: scan_out never known in %0d shifts", chain, SHIFTS);
        continue;
      end
      if (length != CHAIN_FLOPS[chain]) begin
        errors++;
        $error("chain %0d: first known bit after %0d shifts, the netlist puts %0d flops on it", chain, length,
               CHAIN_FLOPS[chain]);
      end

      for (int shift = CHAIN_FLOPS[chain] - 1; shift < SHIFTS; shift++) begin
        automatic logic expected = stream[chain][shift - CHAIN_FLOPS[chain] + 1] ^ CHAIN_INVERTS[chain];
        compared++;
        if (observed[chain][shift] !== expected) begin
          if (misses++ < REPORTED) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, observed[chain][shift],
                     shift + 1, expected);
          end
        end
      end
      if (misses != 0) begin
        errors++;
        $error("chain %0d: %0d of %0d unloaded bits wrong", chain, misses, compared);
      end
      $display("chain %0d: %0d flops, %0d latches, %s, length %0d, %0d bits unloaded, %0d wrong", chain,
               CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               length, compared, misses);
    end

    if (errors == 0) $display("PASS scan_shift: %0d chains, %0d shifts, %0d stage values checked", CHAIN_COUNT, SHIFTS,
                              stage_checks);
    else $display("FAIL scan_shift: %0d errors", errors);
    $finish;
  end

endmodule
