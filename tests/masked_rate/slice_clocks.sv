// Every slice's clocks while the bench counts link stalls, sorted by what the slice was doing. The probe reaches into
// the design, which the bench itself never does, so it stands outside the bench in a module of its own.
module slice_clocks;
  import vru_pkg::*;

  longint busy [NUM_SLICES];
  longint no_bin [NUM_SLICES];
  longint queued [NUM_SLICES];
  longint link_held [NUM_SLICES];
  longint link_elsewhere [NUM_SLICES];
  logic [NUM_SLICES-1:0] stamp_valid;
  logic [NUM_SLICES-1:0] head_valid;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign stamp_valid[s] = vru_tb.dut.g_slice[s].u_slice.stamp_valid;
    assign head_valid[s] = vru_tb.dut.g_slice[s].u_slice.u_fifo.head_valid;
  end

  always @(posedge vru_tb.clk)
    if (vru_tb.count_stalls)
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (stamp_valid[s])
          busy[s]++;
        else if (head_valid[s])
          queued[s]++;
        else if (!vru_tb.dut.u_spine.open_valid[s])
          no_bin[s]++;
        else if (vru_tb.pri_valid && !vru_tb.pri_ready)
          link_held[s]++;
        else
          link_elsewhere[s]++;
      end

  final begin
    $display("slice clocks: slice busy queued no_bin link_held link_elsewhere");
    for (int s = 0; s < NUM_SLICES; s++)
      $display("slice clocks: %0d %0d %0d %0d %0d %0d", s, busy[s], queued[s], no_bin[s], link_held[s],
               link_elsewhere[s]);
  end
endmodule
