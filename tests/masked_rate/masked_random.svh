  // The sustained workload of the mask run with slice 3 left out, but with the binner picking an open bin at random
  // for each packet, as the interleaved phase of the workload run does. The window and its 1% bound on the FIFO
  // contents are those of the interleaved figure, since bins in turn would give no start and end of a round.
  task automatic test_masked_random();
    int masked = NUM_SLICES / 2 - 1;
    bit [31:0] mask = BUILT_SLICES & ~(32'd1 << masked);
    int lanes = $countones(mask);
    int bin_count = 380;
    int base;
    int start;
    int last;
    longint window_positions;
    longint window_cycles;
    longint fifo_positions;
    longint stalls_by_slice [NUM_SLICES];
    longint opens_by_slice [NUM_SLICES];
    longint packets_by_slice [NUM_SLICES];
    longint unknown_stalls = 0;
    stream_item counted [$];
    bit seen [int];
    string text;
    real rate;
    cycle_limit = 120000;
    wait_ready();
    send_mask(mask);
    wait_link_sent();

    shader_enabled = 1;
    shader_release = 1;
    shader_random_pick = 0;
    shader_requests_min = 8;
    shader_requests_max = 8;
    ready_percent = 100;
    record_transfers = 1;
    base = transfer_cycles.size() + link_queue.size();
    send_traffic(bin_count, 32, 48, lanes, 0);
    while (transfer_cycles.size() < base + 256)
      @(posedge clk);
    count_stalls = 1;
    wait_link_sent(100000);
    count_stalls = 0;
    wait_drained(30000);
    record_transfers = 0;

    start = base + 256;
    last = transfer_cycles.size() - 1;
    window_positions = transfer_positions[last] - transfer_positions[start];
    window_cycles = transfer_cycles[last] - transfer_cycles[start];
    fifo_positions = longint'(lanes) * (FIFO_DEPTH + 2) * 8 * 16;
    rate = real'(window_positions) / real'(window_cycles);
    $display("FIGURE depth_pixels_per_clock_masked_random %0.2f", rate);
    $display("masked random window: slice %0d left out, %0d bins picked at random on %0d slices, %0d cycles, %0d transfers, %0d pixel positions, pri_ready high in %0.1f%% of cycles, FIFO contents at most %0.2f%% of the positions",
             masked, bin_count, lanes, window_cycles, last - start, window_positions,
             100.0 * real'(last - start) / real'(window_cycles), 100.0 * real'(fifo_positions) / real'(window_positions));
    if (fifo_positions * 100 > window_positions)
      fail("masked random window too short for a 1% figure");

    // link stalls by the slice that took the bin, as the workload run counts them
    for (int n = start; n <= last; n++)
      if (transfer_items[n] != null) begin
        stream_item item = transfer_items[n];
        if (item.first_visible >= 0)
          packets_by_slice[item.tag[2:0]]++;
        if (!seen.exists(item.serial)) begin
          seen[item.serial] = 1;
          counted.push_back(item);
        end
      end
    foreach (counted[n]) begin
      if (counted[n].first_visible < 0) begin
        unknown_stalls += counted[n].link_stalls + counted[n].open_stalls;
        continue;
      end
      stalls_by_slice[counted[n].tag[2:0]] += counted[n].link_stalls;
      opens_by_slice[counted[n].tag[2:0]] += counted[n].open_stalls;
    end
    text = "";
    for (int slice = 0; slice < NUM_SLICES; slice++)
      text = {text, $sformatf(" %0d/%0d/%0d", packets_by_slice[slice], stalls_by_slice[slice], opens_by_slice[slice])};
    $display("masked random packets by slice / stall cycles on primitives of open bins / on first packets:%s", text);

    shader_enabled = 0;
    send_mask(BUILT_SLICES);
    wait_drained();
  endtask
