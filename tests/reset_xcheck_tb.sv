`timescale 1ns / 1ps

module reset_xcheck_tb;
  import vru_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int SEND_CYCLE = 60;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   pri_valid;
  logic [PRI_W-1:0]       pri_data;
  logic                   pri_ready;
  logic                   sur_valid;
  logic [SUR_W-1:0]       sur_data;
  logic                   sur_ready;
  logic [P2_W-1:0]        p2_req;
  logic [NUM_LANES-1:0]   p2_mask;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vru dut (.*);

  always #0.5 clk = ~clk;

  // one bin of one primitive over the whole tile, with every edge value zero, so every pixel is covered
  function automatic logic [PRI_W-1:0] small_bin();
    logic [PRI_W-1:0] packet = '0;
    packet[PRI_KIND_LSB +: 2] = KIND_PRIMITIVE;
    packet[PRI_FIRST_BIT] = 1'b1;
    packet[PRI_LAST_BIT] = 1'b1;
    packet[PRI_BIN_LSB +: 4] = 4'd5;
    packet[PRI_XMAX_LSB +: 4] = 4'd7;
    packet[PRI_YMAX_LSB +: 4] = 4'd7;
    return packet;
  endfunction

  int errors = 0;
  int words = 0;
  bit sent = 0;

  // outputs and slice status after the reset
  task automatic check_known(int cycle);
    logic [4*NUM_SLICES-1:0] status;
    status = {dut.slice_fifo_pop, dut.slice_ready, dut.slice_slot_freed, dut.slice_sur_valid};
    if ($isunknown({pri_ready, sur_valid, p2_mask})) begin
      errors++;
      $error("cycle %0d: pri_ready %b, sur_valid %b, p2_mask %b", cycle, pri_ready, sur_valid, p2_mask);
    end
    if ($isunknown(status) || $isunknown(dut.slice_p2_mask) || $isunknown(dut.slice_p2_error)) begin
      errors++;
      $error("cycle %0d: slice status %h, slice p2_mask %h, p2_error %b", cycle, status, dut.slice_p2_mask,
             dut.slice_p2_error);
    end
    if (sur_valid === 1'b1 && $isunknown(sur_data)) begin
      errors++;
      $error("cycle %0d: sur_data %h with sur_valid", cycle, sur_data);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    pri_valid = 1'b0;
    pri_data = 'x;
    sur_ready = 1'b1;
    p2_req = '0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (pri_valid && pri_ready) begin
        sent = 1;
      end
      if (sur_valid === 1'b1 && sur_ready) begin
        words++;
      end
      check_known(cycle);
      if (errors > 20) break;

      #0.1;
      pri_valid = cycle >= SEND_CYCLE && !sent;
      pri_data = pri_valid ? small_bin() : 'x;
    end

    if (!sent) begin
      errors++;
      $error("the bin was never taken");
    end
    if (words == 0) begin
      errors++;
      $error("no survivor word came out of the bin");
    end
    if (errors == 0) begin
      $display("PASS reset_xcheck: no unknown in %0d cycles after reset, %0d words", RUN_CYCLES, words);
    end else begin
      $error("FAIL reset_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
