  // Delivered bytes a cycle against the configured rate, counted from core cycle 0 when every bucket
  // was empty. A backlogged bucket inside the depth rule ends within about two frames of rate times
  // time, which is under 2% of these runs, so 0.97 to 1.02 of the rate is accepted.
  function automatic void expect_rate(string what, longint unsigned bytes, longint cycles, real rate);
    real measured;
    measured = real'(bytes) / real'(cycles) / rate;
    $display("MEASURE %s delivers %0.4f of %0.1f B a cycle", what, measured, rate);
    if (measured < 0.97 || measured > 1.02)
      fail($sformatf("%s delivers %0.4f of its rate of %0.1f B a cycle", what, measured, rate));
  endfunction

  // SUSTAINED WORKLOAD
  // The full-load window is the 1,000 cycles that give the grant figure. The idle window follows with the link
  // up and every queue empty: each queue is deactivated, the frames still owed are dropped, and the port keeps
  // returning the credits of the frames that were sent. It starts 2,000 cycles after the last deactivation, when
  // the refills of the short buckets are done and the sweep walks its round-robin steps alone.
  task automatic run_workload();
    longint unsigned counted;
    longint unsigned figure;
    realtime full_load_from;
    realtime full_load_to;
    realtime idle_from;
    realtime idle_to;
    for (int q = 0; q < QUEUES; q++)
      open_queue(q);
    program_rates();
    start_clean();
    keep_queues_full(0, QUEUES - 1, 64, 1518);
    u_port.give(64);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(1000);
    counted = grants;
    full_load_from = $realtime;
    cycles(1000);
    full_load_to = $realtime;
    figure = grants - counted;
    $display("FIGURE grants_per_kcycle %0d", figure);
    if (figure < 750)
      fail($sformatf("sustained workload gives %0d grants in 1,000 cycles, the specification states 750", figure));
    if (u_fetch.late > 0)
      fail("feedback later than 16 cycles in the sustained workload");

    // idle window
    for (int q = 0; q < QUEUES; q++) begin
      u_queues.endless[q] = 1'b0;
      u_queues.backlog[q] = 0;
      u_queues.listed[q] = 1'b0;
      u_queues.send_raw(activation_word(q, 1'b0));
    end
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(2000);
    counted = grants;
    idle_from = $realtime;
    cycles(1000);
    idle_to = $realtime;
    if (grants != counted || gnt_valid !== 1'b0)
      fail($sformatf("%0d grants in the idle window, where every queue is inactive", grants - counted));
    if (u_fetch.pending() > 0 || !u_port.idle())
      fail("feedback or credits still due in the idle window");
    $display("FIGURE full_load_from_ns %0.3f", full_load_from);
    $display("FIGURE full_load_to_ns %0.3f", full_load_to);
    $display("FIGURE idle_from_ns %0.3f", idle_from);
    $display("FIGURE idle_to_ns %0.3f", idle_to);

    // Tenant cache filled after the windows: one frame to queue 8t of each of tenants 0 to 31 while gnt_ready is
    // low, so that the 32 picks in flight hold about as many tenant entries. Once they are corrected and retired,
    // the finish times that the write-backs left in memory are read back.
    u_fetch.stalled = 1'b1;
    for (int t = 0; t < 32; t++)
      u_queues.add(8 * t, 1);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);
    u_fetch.stalled = 1'b0;
    cycles(200);
    for (int t = 0; t < 32; t++) begin
      logic [31:0] word;
      read_reg(16'hA004 + 16'(8 * t), word);
    end
  endtask

  // CREDIT TO GRANT LATENCY
  // One credit at a time on an idle block, in each slot phase, twice over.
  task automatic run_latency();
    open_queue(0);
    open_queue(8);
    open_queue(672);
    return_nodes();
    program_rates();
    start_clean(128);
    u_port.returning = 1'b0;
    keep_queues_full(0, 0, 200, 200);
    keep_queues_full(8, 8, 200, 200);
    keep_queues_full(672, 672, 200, 200);
    until_core_cycle(2000);

    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < 4; phase++) begin
        longint credit_cycle;
        longint first;
        int latency;
        int wanted;
        credit_cycle = ((core_now() + 64) / 4) * 4 + phase;
        until_core_cycle(credit_cycle - 1);
        grant_starts.delete();
        u_port.give(1);
        first = -1;
        for (int wait_cycles = 0; wait_cycles < 40 && first < 0; wait_cycles++) begin
          @(negedge clk);
          if (grant_starts.size() > 0)
            first = grant_starts[0];
        end
        if (first < 0) begin
          fail($sformatf("no grant within 40 cycles of a credit in core cycle %0d", credit_cycle));
          continue;
        end
        latency = int'(first - credit_cycle);
        wanted = ((credit_cycle + 2) % 4 == 3) ? 13 : 12;
        $display("MEASURE latency credit in slot %0d: %0d cycles (specified %0d, limit %0d)", credit_cycle % 4,
                 latency, wanted, CREDIT_GRANT_LIMIT);
        if (latency != wanted || latency > CREDIT_GRANT_LIMIT)
          fail($sformatf("credit in core cycle %0d gave its grant after %0d cycles, specified %0d", credit_cycle,
                         latency, wanted));
        cycles(60);
      end
    end

    // A VP whose inverse weight changes while it idles takes its new finish increment from its next sweep step,
    // and the root charges that from the VP's first pick on. VPs 0 and 21, whose keys are at most one corrected
    // frame apart, both get four times their weight's increment, and four credits in a row give picks in
    // consecutive cycles, whose order holds only with the new increments.
    for (int v = 0; v < 32; v += 21)
      write_reg(16'h6404 + 16'(8 * v), {10'd0, 10'd1023, port_word1[v][11:0]});
    cycles(1000);
    u_port.give(4);
    cycles(200);

    // Returns after idling, on a block that gets its credits back again. NOMINAL is 128 in this run, the length
    // of the frames of the returns, so that the finish times of picks in flight need no correction.
    u_port.returning = 1'b1;
    u_port.give(32);
    idle_while(0, 0, 0);
    idle_while(8, 8, 0);
    idle_while(672, 672, 0);
    returns_after_idle();
  endtask

  // BYTE FAIRNESS
  // The shares swing by a few tens of kilobytes while a busy VP's entry stays held and unrefilled,
  // so they are measured over 40,000 cycles after 8,000 of warm-up.
  task automatic run_fairness();
    longint unsigned port_bytes [3];
    longint unsigned total;
    fast_queue(0);
    fast_queue(1);
    fast_queue(8);
    fast_queue(32);
    fast_queue(64, 128);
    fast_queue(65, 256);
    program_rates();
    start_clean();
    keep_queues_full(0, 0, 64, 64);
    keep_queues_full(1, 1, 1500, 1500);
    keep_queues_full(8, 8, 1500, 1500);
    keep_queues_full(32, 32, 64, 64);
    keep_queues_full(64, 65, 1000, 1000);
    u_port.give(14);
    until_core_cycle(8000);
    window_start();
    cycles(40000);

    port_bytes[0] = bytes_since(0) + bytes_since(1) + bytes_since(8);
    port_bytes[1] = bytes_since(32);
    port_bytes[2] = bytes_since(64) + bytes_since(65);
    total = port_bytes[0] + port_bytes[1] + port_bytes[2];
    expect_share("VP 0 byte share", share(port_bytes[0], total), 1.0 / 3.0, 0.03);
    expect_share("VP 1 byte share, 64-byte frames", share(port_bytes[1], total), 1.0 / 3.0, 0.03);
    expect_share("VP 2 byte share", share(port_bytes[2], total), 1.0 / 3.0, 0.03);
    expect_share("tenant 0 byte share in VP 0", share(bytes_since(0) + bytes_since(1), port_bytes[0]), 0.5, 0.03);
    expect_share("queue 0 byte share in tenant 0, 64 against 1,500-byte frames",
                 share(bytes_since(0), bytes_since(0) + bytes_since(1)), 0.5, 0.03);
    expect_share("queue 64 byte share in tenant 8, weight 2 against 1", share(bytes_since(64), port_bytes[2]),
                 2.0 / 3.0, 0.03);
    $display("MEASURE bytes q0 %0d q1 %0d q8 %0d q32 %0d q64 %0d q65 %0d; grants q0 %0d q1 %0d q32 %0d", bytes_since(0),
             bytes_since(1), bytes_since(8), bytes_since(32), bytes_since(64), bytes_since(65), grants_since(0),
             grants_since(1), grants_since(32));
  endtask

  // SHAPING INSIDE AND OUTSIDE THE DEPTH RULE
  task automatic run_shaping();
    longint end_cycle;
    logic [31:0] status;
    set_queue(0, 8.0, 72000, 256);
    set_queue(8, 8.0, 2048, 256);
    set_tenant(0, 16.0, 40, 0.0, 1, 256);
    set_tenant(1, 16.0, 40, 0.0, 1, 256);
    set_port(0, 48.0, 56, 0.0, 1, 256);
    set_queue(32, 8.0, 65536, 256);
    set_queue(33, 8.0, 65536, 256);
    set_queue(40, 8.0, 65536, 256);
    set_tenant(4, 6.0, 13, 0.0, 1, 256);
    set_tenant(5, 6.0, 1, 0.0, 1, 256);
    set_port(1, 48.0, 56, 0.0, 1, 256);
    open_queue(64);
    open_queue(72);
    set_port(2, 7.0, 8, 0.0, 1, 256);
    open_queue(96);
    set_port(3, 7.0, 1, 0.0, 1, 256);
    // tenant 94 alone in VP 23 at 2 B a cycle, so that VP 23 is ready exactly while tenant 94 has tokens
    set_port(23, 48.0, 56, 0.0, 1, 256);
    set_tenant(94, 2.0, 5, 0.0, 1, 256);
    set_queue(752, 8.0, 72000, 256);
    // tenant 117, member 1 of VP 29, likewise, so that only a tenant-group step makes it ready again
    set_port(29, 48.0, 56, 0.0, 1, 256);
    set_tenant(117, 2.0, 5, 0.0, 1, 256);
    set_queue(936, 8.0, 72000, 256);
    program_rates();
    start_clean();

    // one violation at each level, each seen in DEPTH_STATUS
    expect_reg(DEPTH_STATUS, 32'd0, 32'hFFFF_FFFF, "DEPTH_STATUS after reset");
    write_reg(16'h4000 + 16'(8 * 8), queue_word0[8]);
    expect_reg(DEPTH_STATUS, {6'd0, 10'd8, 13'd0, 3'b001}, 32'hFFFF_FFFF, "queue 8 breaks the depth rule");
    write_reg(DEPTH_STATUS, 32'd0);
    write_reg(16'h4000 + 16'(8 * 0), queue_word0[0]);
    expect_reg(DEPTH_STATUS, 32'd0, 32'hFFFF_FFFF, "queue 0 keeps the depth rule");
    write_reg(16'h6004 + 16'(8 * 5), tenant_word1[5]);
    expect_reg(DEPTH_STATUS, {6'd0, 10'd5, 13'd0, 3'b010}, 32'hFFFF_FFFF, "tenant 5 breaks the depth rule");
    write_reg(DEPTH_STATUS, 32'd0);
    write_reg(16'h6404 + 16'(8 * 3), port_word1[3]);
    expect_reg(DEPTH_STATUS, {6'd0, 10'd3, 13'd0, 3'b100}, 32'hFFFF_FFFF, "VP 3 breaks the depth rule");
    write_reg(DEPTH_STATUS, 32'd0);

    keep_queues_full(0, 0, 1000, 1000);
    keep_queues_full(8, 8, 1000, 1000);
    keep_queues_full(32, 33, 1000, 1000);
    keep_queues_full(40, 40, 1000, 1000);
    keep_queues_full(64, 64, 1000, 1000);
    keep_queues_full(72, 72, 1000, 1000);
    keep_queues_full(96, 96, 1000, 1000);
    keep_queues_full(752, 752, 1518, 1518);
    keep_queues_full(936, 936, 1518, 1518);
    u_port.give(32);
    window_start();
    end_cycle = 24000;
    until_core_cycle(end_cycle);

    expect_rate("queue 0 inside the rule", bytes_of(0, 0), end_cycle, 8.0);
    expect_rate("tenant 4 inside the rule", bytes_of(32, 33), end_cycle, 6.0);
    expect_rate("VP 2 inside the rule", bytes_of(64, 64) + bytes_of(72, 72), end_cycle, 7.0);
    $display("MEASURE queue 8 outside the rule delivers %0.3f of its rate",
             real'(bytes_of(8, 8)) / end_cycle / 8.0);
    $display("MEASURE tenant 5 outside the rule delivers %0.3f of its rate",
             real'(bytes_of(40, 40)) / end_cycle / 6.0);
    $display("MEASURE VP 3 outside the rule delivers %0.3f of its rate",
             real'(bytes_of(96, 96)) / end_cycle / 7.0);
    if (real'(bytes_of(8, 8)) / end_cycle > 8.0 * 1.02)
      fail("queue 8 outside the depth rule delivers more than its rate");
    if (real'(bytes_of(40, 40)) / end_cycle > 6.0 * 1.02)
      fail("tenant 5 outside the depth rule delivers more than its rate");
    if (real'(bytes_of(96, 96)) / end_cycle > 7.0 * 1.02)
      fail("VP 3 outside the depth rule delivers more than its rate");
  endtask

  // COMMITTED AND EXCESS SERVICE
  task automatic run_committed();
    longint end_cycle;
    // VP 0 at 56 B a cycle: tenant 0 committed 9 over one queue shaped to 8, tenant 1 committed 16
    // and excess 16, tenant 2 committed 16 alone
    set_port(0, 56.0, 57, 0.0, 1, 256);
    set_tenant(0, 9.0, 19, 0.0, 1, 256);
    set_queue(0, 8.0, 36000, 256);
    set_tenant(1, 16.0, 40, 16.0, 40, 256);
    set_queue(8, 40.0, 166400, 256);
    set_tenant(2, 16.0, 40, 0.0, 1, 256);
    set_queue(16, 40.0, 166400, 256);
    // VP 1 committed 8 and excess 8, VP 2 committed 8 alone
    set_port(1, 8.0, 9, 8.0, 9, 256);
    set_tenant(4, 40.0, 63, 0.0, 1, 256);
    set_queue(32, 40.0, 166400, 256);
    set_port(2, 8.0, 9, 0.0, 1, 256);
    set_tenant(8, 40.0, 63, 0.0, 1, 256);
    set_queue(64, 40.0, 166400, 256);
    // VP 5 committed 1 and excess 10 with a 252 KB excess bucket, idle until cycle 9,000, under tenant 20
    // committed 1 and excess 30 with a 2 KB excess bucket
    set_port(5, 1.0, 1, 10.0, 63, 256);
    set_tenant(20, 1.0, 1, 30.0, 1, 256);
    set_queue(160, 40.0, 166400, 256);
    // VP 6: tenant 25 (member 1) committed 1 and excess 6 with a 2 KB excess bucket, which binds
    set_port(6, 48.0, 56, 0.0, 1, 256);
    set_tenant(25, 1.0, 1, 6.0, 1, 256);
    set_queue(200, 40.0, 166400, 256);
    // queue 761 alone in its group
    open_queue(761);
    program_rates();
    start_clean();
    keep_queues_full(0, 0, 1000, 1000);
    keep_queues_full(8, 8, 1000, 1000);
    keep_queues_full(16, 16, 1000, 1000);
    keep_queues_full(32, 32, 1000, 1000);
    keep_queues_full(64, 64, 1000, 1000);
    keep_queues_full(200, 200, 1000, 1000);
    keep_queues_full(761, 761, 1000, 1000);
    u_port.give(48);
    window_start();
    // Tenant 0's finish time falls behind tenant 1's by 24 bytes a cycle, so the run ends before the
    // gap reaches the tenant compare window of 2^19.
    end_cycle = 18000;
    until_core_cycle(9000);

    // VP 5 spends the excess it saved while idle, over 64 KB of it
    keep_queues_full(160, 160, 1000, 1000);
    until_core_cycle(end_cycle);

    expect_rate("shaped queue 0 under committed tenant 0", bytes_of(0, 0), end_cycle, 8.0);
    expect_rate("tenant 1, committed and excess", bytes_of(8, 8), end_cycle, 32.0);
    expect_rate("tenant 2, committed only", bytes_of(16, 16), end_cycle, 16.0);
    expect_rate("VP 1, committed and excess", bytes_of(32, 32), end_cycle, 16.0);
    expect_rate("VP 2, committed only", bytes_of(64, 64), end_cycle, 8.0);
    $display("MEASURE VP 5 delivers %0d bytes in its last 9,000 cycles", bytes_of(160, 160));
    if (bytes_of(160, 160) < 9000 * 11 + 65536)
      fail("VP 5 did not spend the excess bucket it filled while idle");
    if (model.passes_refunded == 0)
      fail("no pass ended without a queue, so no refund was exercised");
  endtask

  // ACTIVATION AND DEACTIVATION WITH GRANTS IN FLIGHT
  task automatic run_activation();
    logic [31:0] word;
    for (int q = 0; q < 16; q++)
      fast_queue(q);
    for (int q = 40; q < 48; q++)
      fast_queue(q);
    fast_queue(100);
    program_rates();
    start_clean();
    for (int q = 0; q < 16; q++)
      u_queues.set_length(q, 64, 1518);
    for (int q = 40; q < 48; q++)
      u_queues.set_length(q, 64, 1518);
    u_queues.set_length(100, 500, 500);
    u_port.give(32);
    until_core_cycle(1200);

    // one frame, granted again and again until its deactivation lands, then one more behind it
    for (int round = 0; round < 6; round++) begin
      u_queues.add(100, 1);
      while (!(u_queues.grants[100] > 0 && !u_queues.listed[100]))
        @(negedge clk);
      u_queues.add(100, 1);
      cycles(200);
    end

    // random arrivals over 24 queues
    u_queues.arrival_first = 0;
    u_queues.arrival_last = 15;
    u_queues.arrival_percent = 3;
    cycles(5000);
    u_queues.arrival_first = 40;
    u_queues.arrival_last = 47;
    cycles(5000);
    u_queues.arrival_percent = 0;

    // every frame leaves and every queue ends inactive
    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      bit left;
      left = 1'b0;
      for (int q = 0; q < QUEUES; q++)
        left |= u_queues.backlog[q] > 0;
      if (!left && u_queues.quiet())
        break;
      @(negedge clk);
    end
    cycles(200);
    for (int q = 0; q < QUEUES; q++)
      if (u_queues.backlog[q] > 0)
        fail($sformatf("queue %0d still holds %0d frames", q, u_queues.backlog[q]));
    for (int i = 0; i < 32; i++) begin
      read_reg(16'h0100 + 16'(4 * i), word);
      if (word != 0)
        fail($sformatf("QUEUE_ACTIVE[%0d] reads %h after every queue emptied", i, word));
    end
    $display("MEASURE activation grants to emptied queues %0d, commands %0d", u_queues.empty_grants,
             u_queues.commands_sent);
    if (u_queues.empty_grants < 10)
      fail("too few grants reached an emptied queue to test zero-length feedback");
  endtask

  // PICKS IN FLIGHT AND SLOWER FEEDBACK
  task automatic run_inflight();
    longint unsigned counted;
    longint unsigned got;
    logic [31:0] status;
    real wanted;
    int phase_tenants [] = '{97, 105, 106, 107, 121, 122, 123};
    // Two queues in one tenant of each of 16 VPs, so that no VP rate binds at full rate. Each VP then takes about
    // 37 B a cycle, so its tenant is given 60 B a cycle: at the 40 of a fast queue's tenant, whether the bucket ran
    // dry in the measured window depended on when the sweep first refilled it.
    for (int v = 0; v < 16; v++) begin
      set_tenant(8 * v, 60.0, 63, 0.0, 1, 256);
      fast_queue(64 * v);
      fast_queue(64 * v + 1);
    end
    program_rates();

    // The queues of the last phase's groups get a rate of zero ahead of the core reset. Their words are otherwise
    // undefined until that phase, and the sweep would refill their buckets from them in every round before it.
    foreach (phase_tenants[i])
      for (int q = 8 * phase_tenants[i]; q < 8 * phase_tenants[i] + 8; q++)
        write_reg(16'h4000 + 16'(8 * q), 32'd0);
    start_clean();
    for (int v = 0; v < 16; v++)
      keep_queues_full(64 * v, 64 * v + 1, 64, 1518);
    u_port.give(96);
    until_core_cycle(2500);
    counted = grants;
    cycles(1000);
    $display("MEASURE grants in 1,000 cycles at 16-cycle feedback: %0d", grants - counted);
    if (grants - counted < 750)
      fail($sformatf("%0d grants in 1,000 cycles at 16-cycle feedback, specified 750", grants - counted));

    // the grant interface stalls until 32 picks are in flight, then no more are made
    u_fetch.stalled = 1'b1;
    cycles(200);
    counted = grants;
    read_reg(STATUS, status);
    if (status[13:8] != 32)
      fail($sformatf("STATUS shows %0d picks in flight with the grant interface stalled, expected 32", status[13:8]));
    if (gnt_valid !== 1'b1)
      fail("no grant offered while the grant interface is stalled");
    cycles(100);
    if (grants != counted)
      fail("grants transferred while gnt_ready was low");
    u_fetch.stalled = 1'b0;
    cycles(300);

    // 40-cycle feedback: 32 / (13 + 40) grants a cycle
    u_fetch.latency = 40;
    cycles(600);
    counted = grants;
    cycles(2000);
    got = grants - counted;
    wanted = 2000.0 * 32.0 / (13.0 + 40.0);
    $display("MEASURE grants in 2,000 cycles at 40-cycle feedback: %0d, bound %0.1f", got, wanted);
    if (real'(got) > wanted + 2.0 || real'(got) < 0.95 * wanted)
      fail($sformatf("%0d grants in 2,000 cycles at 40-cycle feedback, the specification gives %0.1f", got,
                     wanted));
    u_fetch.latency = 16;
    cycles(200);

    // The rate words of the nodes below are written only now, so that the phases above run as they did without
    // them: one-frame queues of VPs 26 and 30 with room for one pick each, and queues 780 and 781 of VP 24. The
    // sweep's round then gives their tenants tokens.
    // Word 1 of these tenants was never written, and the model takes its undefined power-up contents as zero. It is
    // cleared first, because word 0 turns a tenant's rate on one write before word 1 sets its bucket sizes.
    foreach (phase_tenants[i])
      write_reg(16'h6004 + 16'(8 * phase_tenants[i]), 32'd0);
    for (int q = 840; q < 992; q++)
      if (q < 864 || q >= 968) begin
        fast_queue(q);
        set_queue(q, 0.5, 64, 256);
      end
    fast_queue(780, 16);
    fast_queue(781);
    foreach (phase_tenants[i]) begin
      int t;
      t = phase_tenants[i];
      write_reg(16'h6000 + 16'(8 * t), tenant_word0[t]);
      write_reg(16'h6004 + 16'(8 * t), tenant_word1[t]);
      for (int q = 8 * t; q < 8 * t + 8; q++) begin
        write_reg(16'h4000 + 16'(8 * q), queue_set[q] ? queue_word0[q] : 32'd0);
        if (queue_set[q])
          write_reg(16'h4004 + 16'(8 * q), queue_word1[q]);
      end
    end
    cycles(1000);

    // Caches filled in a set order. The one-frame queues below may each take one pick, and their tokens come back
    // within a few hundred cycles. With the grant interface stalled, 16 picks of VP 30 are parked first, so that VP
    // 26 takes exactly the other 16 from 24 ready queues and then has nothing in flight but those. Next, 19
    // parked picks take queue cache entries 0 to 18, so that queue 780 (slot 4, weight 16) takes entry 19, and
    // once the grant interface runs its corrections meet its compare-stage charges in the same cycle. The node
    // state of 780 read in that traffic is the memory word, which stays as the last retire left it while the queue
    // is cached. Once every pick is corrected, the state of VP 26 and of queues 780 and 781 is read back.
    for (int v = 0; v < 16; v++)
      for (int k = 0; k < 2; k++) begin
        u_queues.endless[64 * v + k] = 1'b0;
        u_queues.backlog[64 * v + k] = 0;
        u_queues.listed[64 * v + k] = 1'b0;
        u_queues.send_raw(activation_word(64 * v + k, 1'b0));
      end
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);

    u_fetch.stalled = 1'b1;
    for (int q = 968; q < 984; q++)
      u_queues.add(q, 1);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);
    for (int q = 840; q < 864; q++)
      u_queues.add(q, 1);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);
    read_reg(STATUS, status);
    if (status[13:8] != 32)
      fail($sformatf("STATUS shows %0d picks in flight of VPs 26 and 30, expected 32", status[13:8]));
    u_fetch.stalled = 1'b0;
    cycles(300);

    u_fetch.stalled = 1'b1;
    for (int q = 968; q < 987; q++)
      u_queues.add(q, 1);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(40);
    keep_queues_full(780, 780, 64, 1518);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(20);
    keep_queues_full(781, 781, 64, 1518);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);
    read_reg(STATUS, status);
    if (status[13:8] != 32)
      fail($sformatf("STATUS shows %0d picks in flight before queue 780 runs, expected 32", status[13:8]));
    u_fetch.stalled = 1'b0;
    cycles(150);
    for (int k = 0; k < 4; k++) begin
      read_reg(16'h8000 + 16'(8 * 780), status);
      cycles(40);
    end
    cycles(100);

    for (int q = 780; q < 782; q++) begin
      u_queues.endless[q] = 1'b0;
      u_queues.backlog[q] = 0;
      u_queues.listed[q] = 1'b0;
      u_queues.send_raw(activation_word(q, 1'b0));
    end
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(100);
    for (int k = 0; k < 4; k++)
      read_reg(16'hA400 + 16'(16 * 26 + 4 * k), status);
    for (int q = 780; q < 782; q++) begin
      read_reg(16'h8000 + 16'(8 * q), status);
      read_reg(16'h8004 + 16'(8 * q), status);
    end

    // VP 26 holding 16 picks for a while. In the fill above, a pass of tenant 106 can come before the activation
    // of its last queue and be refunded a few cycles after VP 26 reaches 16, so the count does not stand at 16.
    // Here queue 840 gets a deep bucket and 16 frames, so every pass of VP 26 finds it eligible, and VP 26 takes
    // exactly the 16 picks that the 16 parked ones of VP 30 leave.
    set_queue(840, 40.0, 166400, 256);
    write_reg(16'h4000 + 16'(8 * 840), queue_word0[840]);
    write_reg(16'h4004 + 16'(8 * 840), queue_word1[840]);
    cycles(200);
    u_fetch.stalled = 1'b1;
    for (int q = 968; q < 984; q++)
      u_queues.add(q, 1);
    while (!u_queues.quiet())
      @(negedge clk);

    // The activations of tenant 122 are still in the intake when it goes quiet and are served one every 16 cycles
    // or so beside the sweep. Until the last one lands, the root keeps picking VP 30 for passes that find no queue
    // with tokens, and these count in STATUS until their refunds, so the read waits 200 cycles.
    cycles(200);
    read_reg(STATUS, status);
    if (status[13:8] != 16)
      fail($sformatf("STATUS shows %0d picks in flight of VP 30, expected 16", status[13:8]));
    u_queues.add(840, 16);
    while (!u_queues.quiet())
      @(negedge clk);
    cycles(60);
    read_reg(STATUS, status);
    if (status[13:8] != 32)
      fail($sformatf("STATUS shows %0d picks in flight with 16 of VP 26, expected 32", status[13:8]));
    u_fetch.stalled = 1'b0;
    cycles(300);
    for (int k = 0; k < 4; k++)
      read_reg(16'hA400 + 16'(16 * 26 + 4 * k), status);
  endtask

  // MAXIMUM AND NEAR-MAXIMUM LENGTHS
  task automatic run_lengths();
    longint end_cycle;
    // queue level: queue 0 at 8 B a cycle, frames of 2^26 - 1 bytes; queue 1 of 131,172
    set_queue(0, 8.0, 36000, 256);
    set_queue(1, 8.0, 36000, 256);
    set_tenant(0, 40.0, 63, 0.0, 1, 256);
    // tenant level: tenant 1 at 8 B a cycle, frames of 65,536 bytes
    set_tenant(1, 8.0, 17, 0.0, 1, 256);
    set_queue(8, 40.0, 166400, 256);
    set_port(0, 60.0, 63, 0.0, 1, 256);
    // VP level: VP 1 at 8 B a cycle, frames of 65,535 and 65,534 bytes
    set_port(1, 8.0, 9, 0.0, 1, 256);
    set_tenant(4, 40.0, 63, 0.0, 1, 256);
    set_queue(32, 40.0, 166400, 256);
    set_queue(33, 40.0, 166400, 256);
    // finish increments that saturate: inverse weights of 4,095 and 1,023
    fast_queue(64, 4095);
    fast_queue(65, 256);
    set_tenant(9, 40.0, 63, 0.0, 1, 1023);
    set_queue(72, 40.0, 166400, 256);
    program_rates();
    start_clean();
    keep_queues_full(0, 0, 26'h3ff_ffff, 26'h3ff_ffff);
    keep_queues_full(1, 1, 131172, 131172);
    keep_queues_full(8, 8, 65536, 65536);
    keep_queues_full(32, 32, 65535, 65535);
    keep_queues_full(33, 33, 65534, 65534);
    keep_queues_full(64, 64, 20000, 20000);
    keep_queues_full(65, 65, 1500, 1500);
    keep_queues_full(72, 72, 60000, 60000);
    u_port.give(32);
    window_start();
    end_cycle = 20000;
    until_core_cycle(end_cycle);

    // Each grant is charged 65,535 bytes, so a rate of 8 B a cycle allows this many, plus the picks
    // made while the bucket is still positive before the first correction lands. A charge that
    // wrapped to a gain would give many more.
    begin
      longint allowed;
      allowed = (8 * end_cycle + 65536) / 65535 + 2;
      $display("MEASURE grants of 2^26 - 1 %0d, 131,172 %0d, 65,536 %0d, 65,535 and 65,534 %0d, allowed %0d each",
               grants_since(0), grants_since(1), grants_since(8), grants_since(32) + grants_since(33), allowed);
      if (grants_since(0) > allowed)
        fail($sformatf("queue 0 with frames of 2^26 - 1 bytes got %0d grants, at most %0d", grants_since(0), allowed));
      if (grants_since(1) > allowed)
        fail($sformatf("queue 1 with frames of 131,172 bytes got %0d grants, at most %0d", grants_since(1), allowed));
      if (grants_since(8) > allowed)
        fail($sformatf("tenant 1 with frames of 65,536 bytes got %0d grants, at most %0d", grants_since(8), allowed));
      if (grants_since(32) + grants_since(33) > allowed + 1)
        fail($sformatf("VP 1 with frames near 65,535 bytes got %0d grants, at most %0d",
                       grants_since(32) + grants_since(33), allowed + 1));
      if (grants_since(0) == 0 || grants_since(8) == 0 || grants_since(32) == 0)
        fail("a queue with long frames was never granted");
    end
  endtask

  // REGISTER ACCESS AND A RATE WORD WRITE
  task automatic run_registers();
    logic [31:0] word;
    logic [31:0] first_rates [16];
    for (int j = 0; j < 8; j++)
      set_queue(40 + j, 8.0 + j, 65536 + 64 * j, 200 + j);
    fast_queue(0);
    fast_queue(1);
    program_rates();
    start_clean();

    // identification, reset values, unlisted and read-only addresses
    expect_reg(ID, 32'h4F47_0001, 32'hFFFF_FFFF, "ID");
    expect_reg(CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL");
    expect_reg(NOMINAL, 32'd1518, 32'hFFFF_FFFF, "NOMINAL after reset");
    expect_reg(SWEEP_INTERVAL, 32'd0, 32'hFFFF_FFFF, "SWEEP_INTERVAL after reset");
    expect_reg(STATUS, {4'd0, 4'(model.REFILL_MULTIPLIERS), 24'd1}, 32'h0F00_0001,
               "STATUS walk done and REFILL_MULTIPLIERS");
    expect_reg(16'h0030, 32'd0, 32'hFFFF_FFFF, "unlisted address");
    expect_reg(16'hFFFC, 32'd0, 32'hFFFF_FFFF, "unlisted address at the top");
    write_reg(ID, 32'h1234_5678);
    expect_reg(ID, 32'h4F47_0001, 32'hFFFF_FFFF, "ID after a write");
    write_reg(SWEEP_INTERVAL, 32'hFFFF_FF2A);
    expect_reg(SWEEP_INTERVAL, 32'h0000_002A, 32'hFFFF_FFFF, "SWEEP_INTERVAL keeps 8 bits");
    write_reg(SWEEP_INTERVAL, 32'd0);

    // sweep interval: on an idle block the walk steps one group every 3 service slots, so the
    // refill stamps of consecutive idle queue groups differ by 12 cycles
    write_reg(SWEEP_INTERVAL, 32'd3);
    cycles(2500);
    while (model.sweep_rr < 37 || model.sweep_rr > 157)
      @(negedge clk);
    begin
      int first_group;
      logic [15:0] stamps [8];
      first_group = model.sweep_rr - 37;
      for (int k = 0; k < 8; k++) begin
        read_reg(16'h8004 + 16'(64 * (first_group + k)), word);
        stamps[k] = word[31:16];
      end
      for (int k = 1; k < 8; k++)
        if (16'(stamps[k] - stamps[k - 1]) != 16'd12)
          fail($sformatf("queue groups %0d and %0d refilled %0d cycles apart with SWEEP_INTERVAL 3, expected 12",
                         first_group + k - 1, first_group + k, 16'(stamps[k] - stamps[k - 1])));
    end
    write_reg(SWEEP_INTERVAL, 32'd0);
    write_reg(NOMINAL, 32'hABCD_1000);
    expect_reg(NOMINAL, 32'h0000_1000, 32'hFFFF_FFFF, "NOMINAL keeps 16 bits");
    write_reg(NOMINAL, 32'd1518);
    write_reg(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL with ENABLE written 0");
    write_reg(CTRL, 32'd1);

    // the eight rate fields of queue group 5 as written
    for (int j = 0; j < 8; j++) begin
      read_reg(16'h4000 + 16'(8 * (40 + j)), first_rates[2 * j]);
      read_reg(16'h4004 + 16'(8 * (40 + j)), first_rates[2 * j + 1]);
      if (first_rates[2 * j] !== {4'd0, queue_word0[40 + j][27:0]} ||
          first_rates[2 * j + 1] !== {20'd0, queue_word1[40 + j][11:0]})
        fail($sformatf("queue %0d rate words read %h %h, written %h %h", 40 + j, first_rates[2 * j],
                       first_rates[2 * j + 1], queue_word0[40 + j], queue_word1[40 + j]));
    end

    // traffic on two other queues while queue 42's words are rewritten, light enough that no
    // bucket runs dry, so that the grants do not depend on when the sweep reaches a group
    keep_queues_full(0, 1, 64, 1518);
    u_port.return_delay = 200;
    u_port.give(4);
    until_core_cycle(core_now() + 1500);
    write_reg(16'h4000 + 16'(8 * 42), 32'h0ABC_5123);
    write_reg(16'h4004 + 16'(8 * 42), 32'hFFFF_F3C1);
    for (int j = 0; j < 8; j++) begin
      logic [31:0] word0;
      logic [31:0] word1;
      read_reg(16'h4000 + 16'(8 * (40 + j)), word0);
      read_reg(16'h4004 + 16'(8 * (40 + j)), word1);
      if (j == 2) begin
        if (word0 !== 32'h0ABC_5123 || word1 !== 32'h0000_03C1)
          fail($sformatf("queue 42 rate words read %h %h after the write", word0, word1));
      end else if (word0 !== first_rates[2 * j] || word1 !== first_rates[2 * j + 1]) begin
        fail($sformatf("neighbour queue %0d rate words changed to %h %h", 40 + j, word0, word1));
      end
    end

    // tenant and VP rate words read back
    expect_reg(16'h6000, {8'd0, tenant_word0[0][23:0]}, 32'hFFFF_FFFF, "tenant 0 rate word 0");
    expect_reg(16'h6004, {10'd0, tenant_word1[0][21:0]}, 32'hFFFF_FFFF, "tenant 0 rate word 1");
    expect_reg(16'h6400, {8'd0, port_word0[0][23:0]}, 32'hFFFF_FFFF, "VP 0 rate word 0");
    expect_reg(16'h6404, {10'd0, port_word1[0][21:0]}, 32'hFFFF_FFFF, "VP 0 rate word 1");

    // error counters: reserved bits, activation of an active queue, unmatched feedback,
    // credits beyond 255; each clears by a write
    u_queues.send_raw(32'h0010_0005);
    u_queues.send_raw(32'h0000_0400 | 32'd1);
    cycles(100);
    u_fetch.spurious_queue = 999;
    cycles(50);
    u_port.returning = 1'b0;
    write_reg(CTRL, 32'd0);
    cycles(200);
    u_port.give(270);
    cycles(320);
    expect_reg(ERR_ACT_RESERVED, 32'd1, 32'hFFFF_FFFF, "ERR_ACT_RESERVED");
    expect_reg(ERR_ACT_ACTIVE, 32'd1, 32'hFFFF_FFFF, "ERR_ACT_ACTIVE");
    expect_reg(ERR_FB_UNMATCHED, 32'd1, 32'hFFFF_FFFF, "ERR_FB_UNMATCHED");
    read_reg(STATUS, word);
    $display("MEASURE credits held %0d", word[23:16]);
    if (word[23:16] != 255)
      fail($sformatf("STATUS shows %0d credits held after 270 more were given, expected 255", word[23:16]));
    read_reg(ERR_CREDIT_OVERFLOW, word);
    if (word == 0)
      fail("ERR_CREDIT_OVERFLOW stays 0 with credits given beyond 255");
    write_reg(ERR_ACT_RESERVED, 32'd7);
    write_reg(ERR_ACT_ACTIVE, 32'd0);
    write_reg(ERR_FB_UNMATCHED, 32'd0);
    write_reg(ERR_CREDIT_OVERFLOW, 32'd0);
    expect_reg(ERR_ACT_RESERVED, 32'd0, 32'hFFFF_FFFF, "ERR_ACT_RESERVED cleared");
    expect_reg(ERR_CREDIT_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "ERR_CREDIT_OVERFLOW cleared");

    // a rate word of zero turns the bucket off, and the depth rule is checked all the same
    write_reg(DEPTH_STATUS, 32'd0);
    write_reg(16'h4000 + 16'(8 * 47), 32'd0);
    read_reg(DEPTH_STATUS, word);
    $display("MEASURE DEPTH_STATUS after a zero rate word %h", word);
    write_reg(16'h4000 + 16'(8 * 47), queue_word0[47]);
    write_reg(DEPTH_STATUS, 32'd0);

    // summaries and node state of an idle queue
    expect_reg(16'h0100, 32'h0000_0003, 32'hFFFF_FFFF, "QUEUE_ACTIVE[0]");
    read_reg(16'h0280, word);
    read_reg(16'h0200, word);
    read_reg(16'h8000 + 16'(8 * 45), word);
    read_reg(16'h8004 + 16'(8 * 45), word);
    read_reg(16'hA000, word);
    read_reg(16'hA408, word);

    // back-to-back accesses, each request raised in the cycle after reg_ack is seen low, then
    // with an idle cycle between them
    write_reg(NOMINAL, 32'd1500);
    expect_reg(ID, 32'h4F47_0001, 32'hFFFF_FFFF, "ID read right after a write");
    expect_reg(NOMINAL, 32'd1500, 32'hFFFF_FFFF, "NOMINAL read right after a read");
    write_reg(SWEEP_INTERVAL, 32'd3);
    write_reg(SWEEP_INTERVAL, 32'd0);
    expect_reg(SWEEP_INTERVAL, 32'd0, 32'hFFFF_FFFF, "SWEEP_INTERVAL after two back-to-back writes");
    u_register.eager = 1'b0;
    write_reg(NOMINAL, 32'd1518);
    expect_reg(NOMINAL, 32'd1518, 32'hFFFF_FFFF, "NOMINAL with idle cycles between accesses");
    u_register.eager = 1'b1;
  endtask

  // CORE RESET IN TRAFFIC
  task automatic run_core_reset();
    logic [31:0] word;
    int unsigned old_feedback;
    longint next_zero;
    for (int q = 0; q < 32; q++)
      open_queue(q);
    for (int q = 64; q < 96; q++)
      open_queue(q);
    program_rates();
    start_clean();
    keep_queues_full(0, 31, 64, 1518);
    keep_queues_full(64, 95, 64, 1518);
    u_port.give(48);
    until_core_cycle(3000);

    for (int round = 0; round < 2; round++) begin
      // first a register write on its way into the core when the reset comes, then a reset right
      // after a grant transfers, so that its feedback arrives after the reset
      if (round == 0) begin
        fork
          write_reg(CTRL, 32'd1);
        join_none
        while (!u_register.requesting())
          @(negedge clk);
      end else begin
        longint unsigned seen;
        seen = grants;
        while (grants == seen)
          @(negedge clk);
      end
      note($sformatf("core reset with %0d grants awaiting feedback", u_fetch.pending()));
      core_reset(5);

      // the first cycle after the reset: credits again, activations resent once act_ready rises
      until_reset_ends(next_zero);
      old_feedback = 0;
      for (int i = 0; i < u_fetch.schedule.size(); i++)
        if (longint'(u_fetch.schedule[i].due) >= next_zero)
          old_feedback++;
      u_port.reissue(u_fetch.pending());
      u_port.holding = 1'b0;
      u_queues.restart();
      until_core_cycle(WALK_END + 20);
      while (u_register.busy())
        @(negedge clk);
      if (round == 0)
        expect_reg(CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL after the access repeated across the reset");
      else
        expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after a core reset");
      read_reg(ERR_FB_UNMATCHED, word);
      $display("MEASURE feedback for grants before the reset counted %0d, expected %0d", word, old_feedback);
      if (word != old_feedback)
        fail($sformatf("ERR_FB_UNMATCHED is %0d after the reset, %0d feedback words for older grants arrived",
                       word, old_feedback));
      if (round == 1 && old_feedback == 0)
        fail("no feedback for a grant from before the reset arrived after it");
      write_reg(ERR_FB_UNMATCHED, 32'd0);
      write_reg(CTRL, 32'd1);
      until_core_cycle(3000);
    end
  endtask

  // REGISTER-DOMAIN RESET IN TRAFFIC
  task automatic run_register_reset();
    logic [31:0] word;
    for (int q = 0; q < 32; q++)
      open_queue(q);
    program_rates();
    start_clean();
    keep_queues_full(0, 31, 64, 1518);
    u_port.give(48);
    until_core_cycle(2000);

    for (int round = 0; round < 3; round++) begin
      longint unsigned before_grants;
      // an access cut short: a read, then an idempotent write, then one cut very early
      fork
        if (round == 1)
          write_reg(NOMINAL, 32'd1518);
        else
          read_reg(NOMINAL, word);
      join_none
      while (!u_register.requesting())
        @(negedge clk);
      if (round != 2)
        #(25.0);
      forget_reads();
      before_grants = grants;
      register_reset();
      disable fork;

      // a request in the first register clock cycle after the reset
      read_reg(ID, word);
      if (word !== 32'h4F47_0001)
        fail($sformatf("ID reads %h in the access after the register-domain reset", word));
      expect_reg(NOMINAL, 32'd1518, 32'hFFFF_FFFF, "NOMINAL after a register-domain reset");
      expect_reg(CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL after a register-domain reset");
      cycles(500);
      if (grants == before_grants)
        fail("no grants after a register-domain reset");
    end
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    int used [$];
    for (int n = 0; n < 6; n++) begin
      int v;
      v = $urandom_range(31, 0);
      if (port_set[v])
        continue;
      set_port(v, 8.0 + $urandom_range(50, 0), 63, $urandom_range(1, 0) * 8.0, 63, $urandom_range(1023, 64));
      for (int i = 0; i < 4; i++) begin
        int t;
        t = v * 4 + i;
        if ($urandom_range(2, 0) == 0)
          continue;
        set_tenant(t, 2.0 + $urandom_range(30, 0), 63, $urandom_range(1, 0) * 4.0, 40, $urandom_range(1023, 64));
        for (int j = 0; j < 8; j++) begin
          int q;
          q = t * 8 + j;
          if ($urandom_range(2, 0) == 0)
            continue;
          set_queue(q, 1.0 + $urandom_range(40, 0), 262080, $urandom_range(4095, 32));
          u_queues.set_length(q, $urandom_range(200, 0), $urandom_range(2000, 200));
          used.push_back(q);
        end
      end
    end
    program_rates();
    start_clean();
    u_port.give(40);
    u_port.return_delay = $urandom_range(20, 1);
    u_fetch.latency = $urandom_range(14, 2);
    u_fetch.latency_spread = 16 - u_fetch.latency;
    u_fetch.ready_percent = $urandom_range(100, 70);
    u_queues.gap_percent = $urandom_range(50, 0);
    for (int i = 0; i < used.size(); i++)
      if ($urandom_range(3, 0) == 0)
        u_queues.keep_full(used[i]);
    until_core_cycle(1000);

    for (int step = 0; step < 30; step++) begin
      int q;
      q = used[$urandom_range(used.size() - 1, 0)];
      u_queues.add(q, $urandom_range(6, 1));
      if ($urandom_range(9, 0) == 0)
        for (int candidate = 0; candidate < QUEUES; candidate++)
          if (!queue_set[candidate]) begin
            u_fetch.spurious_queue = candidate;
            break;
          end
      if ($urandom_range(4, 0) == 0) begin
        logic [31:0] word;
        read_reg(ID, word);
      end
      cycles($urandom_range(600, 100));
    end
  endtask


  // RETURN AFTER IDLING
  // A tenant and then a VP idle while their sibling is served, and must share equally with it once
  // back. The second idle of each is long enough for the sibling's finish time to move more than
  // half the compare range, 2^19 at the tenant level and 2^21 at the VP level.
  task automatic idle_while(int quiet, int busy, int unsigned busy_grants);
    longint unsigned start;
    u_queues.endless[quiet] = 1'b0;
    u_queues.backlog[quiet] = 1;
    while (u_queues.backlog[quiet] > 0 || !u_queues.quiet())
      @(negedge clk);
    start = u_queues.grants[busy];
    while (u_queues.grants[busy] < start + busy_grants)
      @(negedge clk);
  endtask

  task automatic expect_return(string what, int back, int other, int unsigned window);
    longint unsigned back_start;
    longint unsigned other_start;
    longint unsigned back_grants;
    back_start = u_queues.grants[back];
    other_start = u_queues.grants[other];
    u_queues.keep_full(back);
    while (u_queues.grants[back] + u_queues.grants[other] < back_start + other_start + window)
      @(negedge clk);
    back_grants = u_queues.grants[back] - back_start;
    expect_share(what, share(back_grants, window), 0.5, 0.1);
  endtask

  // Nodes of the returns, on VPs 10 to 12 that the latency run leaves free: 128-byte frames at an inverse
  // weight of 1,020 give finish increments of 510 a frame at every level, with rates that never bind. Queue 336
  // is shaped to 2 B a cycle beside queue 337, at an inverse weight of 4,095: 2,047 a frame.
  function automatic void return_nodes();
    set_port(10, 120.0, 63, 0.0, 1, 1020);
    set_tenant(40, 120.0, 63, 0.0, 1, 1020);
    set_tenant(41, 120.0, 63, 0.0, 1, 1020);
    set_queue(320, 120.0, 262080, 256);
    set_queue(328, 120.0, 262080, 256);
    set_port(11, 120.0, 63, 0.0, 1, 1020);
    set_port(12, 120.0, 63, 0.0, 1, 1020);
    set_tenant(44, 120.0, 63, 0.0, 1, 1020);
    set_tenant(48, 120.0, 63, 0.0, 1, 1020);
    set_queue(352, 120.0, 262080, 256);
    set_queue(384, 120.0, 262080, 256);
    set_tenant(42, 120.0, 63, 0.0, 1, 1020);
    set_queue(336, 2.0, 20000, 4095);
    set_queue(337, 120.0, 262080, 4095);
  endfunction

  task automatic returns_after_idle();
    // tenant 41 idles for 200 and then 1,200 frames of tenant 40
    keep_queues_full(320, 320, 128, 128);
    keep_queues_full(328, 328, 128, 128);
    cycles(500);
    idle_while(328, 320, 200);
    expect_return("tenant 41 grant share after 200 frames idle", 328, 320, 200);
    idle_while(328, 320, 1200);
    expect_return("tenant 41 grant share after 1,200 frames idle, past the window", 328, 320, 200);

    // VP 12 idles for 400 and then 4,400 frames of VP 11
    idle_while(320, 328, 1);
    idle_while(328, 320, 0);
    keep_queues_full(352, 352, 128, 128);
    keep_queues_full(384, 384, 128, 128);
    cycles(500);
    idle_while(384, 352, 400);
    expect_return("VP 12 grant share after 400 frames idle", 384, 352, 200);
    idle_while(384, 352, 4400);
    expect_return("VP 12 grant share after 4,400 frames idle, past the window", 384, 352, 200);

    // Queue 336, held to its rate, falls behind queue 337 by about 1,500 a cycle, past the queue compare window
    // of 2^21 within 1,400 cycles. It must still get its rate.
    idle_while(352, 384, 1);
    idle_while(384, 352, 0);
    keep_queues_full(336, 337, 128, 128);
    cycles(1000);
    window_start();
    cycles(5000);
    expect_share("queue 336 at 2 B a cycle beside a busy sibling, past the window",
                 real'(bytes_since(336)) / 10000.0, 1.0, 0.05);
  endtask
