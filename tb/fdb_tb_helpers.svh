// Testbench helpers

// This file is included in the body of each bench, which must declare clk, rst_n, period_ns, cycle,
// cycle_limit, errors, finished, test_name, reset_remaining, reset_high_cycle and random before it.

  // Clock from +period_ns
  initial begin
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  end

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void check_watchdog();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  endfunction

  // Drive rst_n low for the cycles still to go
  function automatic void drive_reset();
    if (reset_remaining > 0) begin
      rst_n = 1'b0;
      reset_remaining--;
      if (reset_remaining == 0)
        reset_high_cycle = cycle + 1;
    end else begin
      rst_n = 1'b1;
    end
  endfunction

  // Low 16 key bits for each change of the CRC. The CRC is affine in the key,
  // and its last 16 input bits reach all 16 CRC bits, so the table is complete.
  int tail_of[65536];
  bit tails_ready = 0;

  function automatic void build_tails();
    logic [15:0] column[16];
    logic [15:0] base;
    bit          seen[65536];
    int          filled;
    base = key_crc(60'd0);
    for (int i = 0; i < 16; i++)
      column[i] = key_crc(60'd1 << i) ^ base;
    foreach (seen[v])
      seen[v] = 0;
    filled = 0;
    for (int v = 0; v < 65536; v++) begin
      logic [15:0] change;
      change = 16'd0;
      for (int i = 0; i < 16; i++)
        if (v[i])
          change ^= column[i];
      if (!seen[change])
        filled++;
      seen[change] = 1;
      tail_of[change] = v;
    end
    if (filled != 65536)
      fail("CRC table for key placement is incomplete");
    tails_ready = 1;
  endfunction

  // A random key whose set number is set, with a given VLAN when vlan is not negative
  function automatic logic [59:0] placed_key(int set, int vlan);
    logic [59:0] key;
    logic [11:0] place;
    if (!tails_ready)
      build_tails();
    place = 12'(set);
    key = 60'(random.next());
    if (vlan >= 0)
      key[59:48] = 12'(vlan);
    key[15:0] = 16'd0;
    key[15:0] = 16'(tail_of[key_crc(key) ^ {4'(random.next()), place[7:0], place[8], place[11:9]}]);
    if (set_number(key) != set)
      fail($sformatf("key %h placed in set %0d, wanted %0d", key, set_number(key), set));
    return key;
  endfunction

  // First tag at or after start that no outstanding request holds
  function automatic int first_free_tag(int start, bit held[64]);
    for (int step = 0; step < 64; step++)
      if (!held[(start + step) % 64])
        return (start + step) % 64;
    return 0;
  endfunction
